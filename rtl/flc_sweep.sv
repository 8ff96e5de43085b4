module flc_sweep (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       ctl_flush,
  input  logic       engine_idle,
  output logic       active,
  output logic       pending,
  output logic [7:0] index,
  output logic       busy
);

  logic flush;

  // a sweep runs out of reset, and starts only once the insert engine is idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush <= 1'b0;
      pending <= 1'b0;
      active <= 1'b1;
      index <= 8'd0;
    end else begin
      flush <= ctl_flush;
      if (flush) begin
        pending <= 1'b1;
      end
      if (active) begin
        index <= index + 8'd1;
        if (index == 8'hFF) begin
          active <= 1'b0;
        end
      end else if (pending && engine_idle) begin
        active <= 1'b1;
        pending <= 1'b0;
      end
    end
  end

  assign busy = active || pending || flush;

endmodule
