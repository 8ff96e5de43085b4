module flc_slice_checks (
  input logic clk,
  input logic rst_n,
  input logic req_valid,
  input logic req_ready,
  input logic rsp_valid,
  input logic rsp_ready,
  input logic ins_valid,
  input logic ins_ready,
  input logic done_valid,
  input logic ctl_flush,
  input logic ctl_busy
);

  // A sweep is in the slice for its port register's cycle and 256 more. Its start may wait a few
  // cycles behind the port register, so ctl_busy may stay high that much longer.
  localparam int SWEEP_CYCLES = 257;
  localparam int SWEEP_START = 4;

  bit reset_seen = 1'b0;
  int settling = 0;
  int lookups = 0;
  int inserts = 0;
  int sweep = 0;
  int sweep_allowed = 0;
  bit held = 1'b0;
  bit held_before = 1'b0;

  // ctl_busy is a register, so it is judged at the edge after the cycle that it describes
  always @(posedge clk) begin
    if (reset_seen && settling == 0) begin
      if (held && !ctl_busy) begin
        $error("ERROR %m: ctl_busy low with %0d lookups, %0d inserts and %0d sweep cycles in the slice",
               lookups, inserts, sweep);
      end
      if (ctl_busy && !held && !held_before && sweep_allowed == 0) begin
        $error("ERROR %m: ctl_busy high with no lookup, insert or sweep in the slice for two cycles");
      end
    end

    // work in the slice after this edge
    held_before = held;
    if (!rst_n) begin
      reset_seen = 1'b1;
      settling = 2;
      lookups = 0;
      inserts = 0;
      sweep = SWEEP_CYCLES;
      sweep_allowed = SWEEP_CYCLES + SWEEP_START;
    end else begin
      if (settling > 0) begin
        settling--;
      end
      lookups = lookups + int'(req_valid && req_ready) - int'(rsp_valid && rsp_ready);
      inserts = inserts + int'(ins_valid && ins_ready) - int'(done_valid);
      if (sweep > 0) begin
        sweep--;
      end
      if (sweep_allowed > 0) begin
        sweep_allowed--;
      end
      if (ctl_flush) begin
        sweep = SWEEP_CYCLES;
        sweep_allowed = SWEEP_CYCLES + SWEEP_START;
      end
    end
    held = lookups > 0 || inserts > 0 || sweep > 0;
  end

endmodule

bind flc_slice flc_slice_checks u_slice_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .req_valid  (req_valid),
  .req_ready  (req_ready),
  .rsp_valid  (rsp_valid),
  .rsp_ready  (rsp_ready),
  .ins_valid  (ins_valid),
  .ins_ready  (ins_ready),
  .done_valid (done_valid),
  .ctl_flush  (ctl_flush),
  .ctl_busy   (ctl_busy)
);
