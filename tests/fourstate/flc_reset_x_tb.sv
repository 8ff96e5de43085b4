`timescale 1ns/1ps

module flc_reset_x_tb;

  localparam real CORE_HALF_NS = 0.4715;
  localparam real RING_HALF_NS = 10.0;
  localparam int  RESET_CYCLES = 100;
  localparam int  SETTLE_CYCLES = 400;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [1:0]   key_valid = '0;
  logic         key_ready;
  logic [103:0] key_tuple0 = '0;
  logic [103:0] key_tuple1 = '0;
  logic [15:0]  key_seq0 = '0;
  logic [15:0]  key_seq1 = '0;
  logic [1:0]   res_valid;
  logic         res_ready = 1'b1;
  logic [15:0]  res_seq0;
  logic [15:0]  res_seq1;
  logic [15:0]  res_class0;
  logic [15:0]  res_class1;
  logic         res_hit0;
  logic         res_hit1;
  logic         eng_req_valid;
  logic         eng_req_ready = 1'b1;
  logic [103:0] eng_req_key;
  logic [2:0]   eng_req_tag;
  logic         eng_rsp_valid = 1'b0;
  logic         eng_rsp_ready;
  logic [2:0]   eng_rsp_tag = '0;
  logic [15:0]  eng_rsp_class = '0;
  logic [3:0]   ring_node_id = 4'd3;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_resp = 1'b0;
  logic         ring_in_write = 1'b0;
  logic [3:0]   ring_in_node = '0;
  logic [7:0]   ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_resp;
  logic         ring_out_write;
  logic [3:0]   ring_out_node;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;

  flc_top dut (.*);

  always #(CORE_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // control outputs, which must be known in every cycle once both resets have acted
  logic [6:0] control;
  assign control = {key_ready, res_valid, eng_req_valid, eng_rsp_ready, ring_out_valid, ring_out_resp};

  int unknown = 0;
  int cycle = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (checking && $isunknown(control)) begin
      unknown++;
      if (unknown <= 5) begin
        $display("unknown control output in clk cycle %0d: key_ready %b res_valid %b eng_req_valid %b eng_rsp_ready %b ring_out_valid %b ring_out_resp %b",
                 cycle, key_ready, res_valid, eng_req_valid, eng_rsp_ready, ring_out_valid, ring_out_resp);
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // readies and valids are judged from the first edge after release
    @(posedge clk);
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    if (key_ready !== 1'b1) begin
      $error("key_ready is %b after the sweep", key_ready);
    end
    if (unknown != 0) begin
      $error("%0d cycles with an unknown control output after reset", unknown);
    end else begin
      $display("no control output unknown in %0d cycles after reset", SETTLE_CYCLES);
    end
    $finish;
  end

endmodule
