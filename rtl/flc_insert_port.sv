module flc_insert_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         gate_force,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         ins_valid,
  output logic         ins_ready,
  input  logic [103:0] ins_key,
  input  logic [15:0]  ins_class,
  input  logic [2:0]   ins_tag,
  input  logic         pop,
  output logic         head_valid,
  output logic [103:0] head_key,
  output logic [15:0]  head_class,
  output logic [2:0]   head_tag,
  output logic         busy
);

  localparam int DEPTH = 8;

  logic                    port_valid;
  logic [122:0]            port_entry;
  logic [DEPTH-1:0][122:0] entry;
  logic [2:0]              read_pointer;
  logic [2:0]              write_pointer;
  logic [3:0]              count;
  logic [3:0]              count_next;
  logic [122:0]            head_entry;
  logic                    port_clk;
  logic                    queue_clk;

  assign count_next = count + {3'd0, port_valid} - {3'd0, pop};

  // Ready leaves room for the port register and one more transfer behind it, and ignores
  // the pop, so neither the pin nor the insert engine reaches the ready register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      ins_ready <= 1'b0;
      count <= 4'd0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      port_valid <= ins_valid && ins_ready;
      ins_ready <= count + {3'd0, port_valid} <= 4'(DEPTH - 2) && !hold;
      count <= count_next;
      if (port_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  flc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ins_ready || gate_force),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_entry <= {ins_tag, ins_class, ins_key};
  end

  flc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (port_valid || gate_force),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (port_valid && write_pointer == 3'(i)) begin
        entry[i] <= port_entry;
      end
    end
  end

  assign head_valid = count != 4'd0;
  always_comb begin
    head_entry = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == 3'(i)) begin
        head_entry = entry[i];
      end
    end
  end

  assign {head_tag, head_class, head_key} = head_entry;
  assign busy = port_valid || head_valid;

endmodule
