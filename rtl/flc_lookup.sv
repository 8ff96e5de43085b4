module flc_lookup #(
  parameter int WAYS = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   gate_force,
  input  logic                   scan_en,
  input  logic                   lookup_read,
  input  logic                   insert_read,
  input  logic [103:0]           request_key,
  input  logic [5:0]             request_tag,
  input  logic [103:0]           insert_key,
  output logic [WAYS-1:0][7:0]   lookup_index,
  input  logic                   stash_hit,
  input  logic [15:0]            stash_class,
  input  logic                   moving_valid,
  input  logic [119:0]           moving_entry,
  input  logic [WAYS-1:0][120:0] read_entry,
  output logic [WAYS-1:0]        way_hit,
  output logic                   result_valid,
  output logic                   result_hit,
  output logic [15:0]            result_class,
  output logic [5:0]             result_tag,
  output logic [103:0]           result_key
);

  logic                   moving_hit;
  logic                   other_hit;
  logic [15:0]            other_class;
  logic                   read_clk;
  logic                   read_lookup;
  logic                   read_insert;
  logic [103:0]           read_key;
  logic [5:0]             read_tag;
  logic                   read_other_hit;
  logic [15:0]            read_other_class;
  logic                   compare_clk;
  logic [WAYS-1:0][15:0]  way_class;
  logic                   select_valid;
  logic [103:0]           select_key;
  logic [5:0]             select_tag;
  logic                   select_other_hit;
  logic [15:0]            select_other_class;

  // address stage
  for (genvar w = 0; w < WAYS; w++) begin : g_hash
    flc_way_hash #(
      .WAY (w)
    ) u_hash (
      .key   (request_key),
      .index (lookup_index[w])
    );
  end

  // The stash and the moving entry change only at edges where no lookup reads, so comparing
  // them in the address cycle gives the same view as the SRAM read at the end of it.
  assign moving_hit = moving_valid && moving_entry[103:0] == request_key;
  assign other_hit = stash_hit || moving_hit;
  assign other_class = stash_hit ? stash_class : moving_entry[119:104];

  flc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lookup_read || insert_read || gate_force),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_key <= insert_read ? insert_key : request_key;
    read_tag <= request_tag;
    read_other_hit <= other_hit;
    read_other_class <= other_class;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_lookup <= 1'b0;
      read_insert <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      read_lookup <= lookup_read;
      read_insert <= insert_read;
      select_valid <= read_lookup;
    end
  end

  // read stage, compares beside each macro
  flc_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (read_lookup || read_insert || gate_force),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    flc_way_compare u_compare (
      .clk        (compare_clk),
      .read_entry (read_entry[w]),
      .key        (read_key),
      .hit        (way_hit[w]),
      .hit_class  (way_class[w])
    );
  end

  always_ff @(posedge compare_clk) begin
    select_key <= read_key;
    select_tag <= read_tag;
    select_other_hit <= read_other_hit;
    select_other_class <= read_other_class;
  end

  // select stage
  flc_way_select #(
    .WAYS (WAYS)
  ) u_select (
    .way_hit     (way_hit),
    .way_class   (way_class),
    .other_hit   (select_other_hit),
    .other_class (select_other_class),
    .hit         (result_hit),
    .hit_class   (result_class)
  );

  assign result_valid = select_valid;
  assign result_tag = select_tag;
  assign result_key = select_key;

endmodule
