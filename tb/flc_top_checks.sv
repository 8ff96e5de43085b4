package flc_checks_pkg;

  // quiet cycles at the ports after which no work is left inside, longer than eight inserts of
  // eight moves each take in one slice
  localparam int QUIET_CYCLES = 512;

  bit block_idle = 1'b0;

endpackage

module flc_idle_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic [1:0] key_valid,
  input logic       key_ready,
  input logic [1:0] res_valid,
  input logic       eng_req_valid,
  input logic       eng_rsp_valid,
  input logic       ring_in_valid,
  input logic       ring_out_valid
);

  import flc_checks_pkg::*;

  int quiet = 0;

  // key_ready is low in reset, during the sweep and during a flush or an epoch change
  always @(posedge clk) begin
    if (rst_n && !scan_en && key_ready && !key_valid[0] && res_valid == 2'b00 && !eng_req_valid
        && !eng_rsp_valid && !ring_in_valid && !ring_out_valid) begin
      if (quiet < QUIET_CYCLES) begin
        quiet++;
      end
    end else begin
      quiet = 0;
    end
    block_idle = quiet >= QUIET_CYCLES;
  end

endmodule

bind flc_top flc_idle_monitor u_idle_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .key_valid      (key_valid),
  .key_ready      (key_ready),
  .res_valid      (res_valid),
  .eng_req_valid  (eng_req_valid),
  .eng_rsp_valid  (eng_rsp_valid),
  .ring_in_valid  (ring_in_valid),
  .ring_out_valid (ring_out_valid)
);

// bound into the gate cell, so that one check covers every gate of both levels
module flc_gate_idle_check (
  input logic gated_clk
);

  import flc_checks_pkg::*;

  always @(posedge gated_clk) begin
    if (block_idle) begin
      $error("ERROR %m: gated clock runs after %0d quiet cycles at the ports", QUIET_CYCLES);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R flc_gate_idle_check u_idle_check (
  .gated_clk (GCLK)
);

module flc_slice_gate_check (
  input logic clk,
  input logic reset_n,
  input logic slice_clk,
  input logic slice_rst_n,
  input logic req_valid,
  input logic req_ready,
  input logic rsp_valid,
  input logic rsp_ready,
  input logic ins_valid,
  input logic ins_ready,
  input logic done_valid,
  input logic ctl_flush,
  input logic sweep_hold,
  input logic ctl_busy
);

  bit reset_seen = 1'b0;
  bit judged = 1'b0;
  int lookups = 0;
  int inserts = 0;
  bit work = 1'b0;
  bit work_before = 1'b0;
  bit expected = 1'b0;
  bit pulsed = 1'b0;

  // enable terms before the edge, and one more edge after they all fall
  always @(posedge clk) begin
    work = !reset_n || !slice_rst_n || ctl_flush || sweep_hold || req_valid || ins_valid || lookups > 0
           || inserts > 0 || ctl_busy;
    expected = work || work_before;
    judged = reset_seen;
    work_before = work;

    // lookups and inserts outstanding in the slice
    if (!reset_n) begin
      reset_seen = 1'b1;
      lookups = 0;
      inserts = 0;
    end else begin
      lookups = lookups + int'(req_valid && req_ready) - int'(rsp_valid && rsp_ready);
      inserts = inserts + int'(ins_valid && ins_ready) - int'(done_valid);
    end
  end

  always @(posedge slice_clk) begin
    pulsed = 1'b1;
  end

  // the gated clock rises in the same step as clk, so the edge is judged half a cycle later
  always @(negedge clk) begin
    if (judged && pulsed != expected) begin
      $error("ERROR %m: slice gate %0s, expected %0s from its terms and tail", pulsed ? "open" : "closed",
             expected ? "open" : "closed");
    end
    pulsed = 1'b0;
  end

endmodule

bind flc_slice_port flc_slice_gate_check u_slice_gate_check (
  .clk         (clk),
  .reset_n     (reset_n),
  .slice_clk   (slice_clk),
  .slice_rst_n (slice_rst_n),
  .req_valid   (req_valid),
  .req_ready   (req_ready),
  .rsp_valid   (rsp_valid),
  .rsp_ready   (rsp_ready),
  .ins_valid   (ins_valid),
  .ins_ready   (ins_ready),
  .done_valid  (done_valid),
  .ctl_flush   (ctl_flush),
  .sweep_hold  (sweep_hold),
  .ctl_busy    (ctl_busy)
);

module flc_flush_wait_check (
  input logic       clk,
  input logic       reset_n,
  input logic [7:0] ctl_busy,
  input logic       flush_pulse,
  input logic       intake_enable
);

  // edges from the last fall of ctl_busy to the edge at which intake runs again
  localparam int RESUME_CYCLES = 2;

  bit waiting = 1'b0;
  logic [7:0] risen = 8'd0;
  int quiet = 0;

  // after a reset or a flush pulse, intake resumes once every slice's ctl_busy has risen for the
  // sweep and fallen again
  always @(posedge clk) begin
    if (!reset_n) begin
      waiting = 1'b1;
      risen = 8'd0;
      quiet = 0;
    end else if (waiting) begin
      risen = risen | ctl_busy;
      if (intake_enable) begin
        if (risen != 8'hFF) begin
          $error("ERROR %m: intake resumed before slices %b raised ctl_busy for the sweep", ~risen);
        end
        if (ctl_busy != 8'd0) begin
          $error("ERROR %m: intake resumed while slices %b hold ctl_busy", ctl_busy);
        end
        waiting = 1'b0;
      end else if (risen == 8'hFF && ctl_busy == 8'd0) begin
        quiet++;
        if (quiet > RESUME_CYCLES) begin
          $error("ERROR %m: intake still stopped %0d cycles after every slice's ctl_busy fell", quiet);
        end
      end else begin
        quiet = 0;
      end
    end
    if (reset_n && flush_pulse) begin
      waiting = 1'b1;
      risen = 8'd0;
      quiet = 0;
    end
  end

endmodule

bind flc_flush_control flc_flush_wait_check u_flush_wait_check (
  .clk           (clk),
  .reset_n       (reset_n),
  .ctl_busy      (ctl_busy),
  .flush_pulse   (flush_pulse),
  .intake_enable (intake_enable)
);
