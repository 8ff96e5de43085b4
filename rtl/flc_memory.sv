module flc_memory #(
  parameter int WAYS = 4
) (
  input  logic                   clk,
  input  logic                   sweep,
  input  logic [7:0]             sweep_index,
  input  logic                   lookup_read,
  input  logic [WAYS-1:0][7:0]   lookup_index,
  input  logic                   insert_read,
  input  logic                   insert_write,
  input  logic [WAYS-1:0]        write_way,
  input  logic [WAYS-1:0][7:0]   insert_index,
  input  logic [127:0]           write_word,
  output logic [WAYS-1:0][127:0] read_word
);

  logic [WAYS-1:0]       chip_enable;
  logic [WAYS-1:0]       write_enable;
  logic [WAYS-1:0][7:0]  address;
  logic [127:0]          write_data;

  // the lookup grant arrives last, so it takes the final mux level
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      chip_enable[w] = sweep || lookup_read || insert_read || (insert_write && write_way[w]);
      write_enable[w] = sweep || (insert_write && write_way[w]);
      address[w] = lookup_read ? lookup_index[w] : (sweep ? sweep_index : insert_index[w]);
    end
  end

  assign write_data = sweep ? 128'd0 : write_word;

  flc_sram u_way_0 (
    .clk   (clk),
    .ce    (chip_enable[0]),
    .we    (write_enable[0]),
    .addr  (address[0]),
    .wdata (write_data),
    .rdata (read_word[0])
  );

  flc_sram u_way_1 (
    .clk   (clk),
    .ce    (chip_enable[1]),
    .we    (write_enable[1]),
    .addr  (address[1]),
    .wdata (write_data),
    .rdata (read_word[1])
  );

  flc_sram u_way_2 (
    .clk   (clk),
    .ce    (chip_enable[2]),
    .we    (write_enable[2]),
    .addr  (address[2]),
    .wdata (write_data),
    .rdata (read_word[2])
  );

  if (WAYS > 3) begin : g_way_3
    flc_sram u_way_3 (
      .clk   (clk),
      .ce    (chip_enable[3]),
      .we    (write_enable[3]),
      .addr  (address[3]),
      .wdata (write_data),
      .rdata (read_word[3])
    );
  end

  if (WAYS > 4) begin : g_way_4
    flc_sram u_way_4 (
      .clk   (clk),
      .ce    (chip_enable[4]),
      .we    (write_enable[4]),
      .addr  (address[4]),
      .wdata (write_data),
      .rdata (read_word[4])
    );
  end

endmodule
