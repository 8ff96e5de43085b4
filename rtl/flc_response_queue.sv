module flc_response_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         gate_force,
  input  logic         scan_en,
  input  logic         reserve,
  output logic         slot_free,
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic [15:0]  result_class,
  input  logic [5:0]   result_tag,
  input  logic [103:0] result_key,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_hit,
  output logic [15:0]  rsp_class,
  output logic [5:0]   rsp_tag,
  output logic [103:0] rsp_key,
  output logic         busy
);

  // Four lookups fill the loop from the read grant to the response transfer, so four
  // reservations keep one response per cycle. Three entries plus the port register hold them.
  localparam int SLOTS = 4;
  localparam int DEPTH = 3;

  logic [2:0]             used;
  logic [2:0]             used_next;
  logic [1:0]             count;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic [DEPTH-1:0][126:0] entry;
  logic [126:0]           result;
  logic [126:0]           head;
  logic                   taken;
  logic                   out_free;
  logic                   load;
  logic                   queue_clk;
  logic                   port_clk;

  assign result = {result_hit, result_class, result_tag, result_key};
  assign taken = rsp_valid && rsp_ready;
  assign out_free = !rsp_valid || rsp_ready;
  assign load = out_free && (count != 2'd0 || result_valid);
  assign used_next = used + {2'd0, reserve} - {2'd0, taken};

  // reservations and pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= 3'd0;
      slot_free <= 1'b1;
      count <= 2'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      rsp_valid <= 1'b0;
    end else begin
      used <= used_next;
      slot_free <= used_next < 3'(SLOTS);
      count <= count + {1'b0, result_valid} - {1'b0, load};
      if (result_valid) begin
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (load) begin
        read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
      end
      rsp_valid <= load || !out_free;
    end
  end

  // every result is written, and one that goes straight to the port is popped at once
  flc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (result_valid || gate_force),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (result_valid && write_pointer == 2'(i)) begin
        entry[i] <= result;
      end
    end
  end

  always_comb begin
    head = result;
    for (int i = 0; i < DEPTH; i++) begin
      if (count != 2'd0 && read_pointer == 2'(i)) begin
        head = entry[i];
      end
    end
  end

  // response port register
  flc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rsp_valid || count != 2'd0 || result_valid || gate_force),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (load) begin
      {rsp_hit, rsp_class, rsp_tag, rsp_key} <= head;
    end
  end

  assign busy = used != 3'd0;

endmodule
