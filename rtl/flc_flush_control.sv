module flc_flush_control (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       flush_request,
  output logic       flush_ack,

  input  logic       ingress_idle,
  input  logic [7:0] port_idle,
  input  logic       miss_idle,
  input  logic       answered_any,
  input  logic [7:0] ctl_busy,

  output logic       core_ready,
  output logic       intake_enable,
  output logic       mark_stale,
  output logic       free_filled,
  output logic       flush_pulse,
  output logic       sweep_hold,
  output logic       flush_done
);

  typedef enum logic [2:0] {
    SETTLE,
    SWEEP,
    RUN,
    DRAIN,
    MARK,
    INSERTS,
    RELEASE
  } state_t;

  state_t     state;
  logic [3:0] settle_count;
  logic       request_sync;
  logic       slices_busy;

  flc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (reset_n),
    .async_in (flush_request),
    .sync_out (request_sync)
  );

  assign slices_busy = ctl_busy != 8'd0;

  // ctl_busy rises a few cycles after the slice leaves reset or sees ctl_flush, so it is read only after the settle count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= SETTLE;
      settle_count <= 4'd0;
      core_ready <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 4'd1;
          if (settle_count == 4'd15) begin
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (!slices_busy) begin
            state <= RUN;
            core_ready <= 1'b1;
          end
        end
        RUN: begin
          if (request_sync & ~flush_ack) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (ingress_idle & (&port_idle) & miss_idle) begin
            state <= MARK;
          end
        end
        MARK: begin
          state <= INSERTS;
        end
        INSERTS: begin
          if (!answered_any) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          state <= SETTLE;
          settle_count <= 4'd0;
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  assign flush_done = (state == SWEEP) & ~slices_busy & core_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_ack <= 1'b0;
    end else if (flush_done) begin
      flush_ack <= 1'b1;
    end else if (!request_sync) begin
      flush_ack <= 1'b0;
    end
  end

  assign intake_enable = state == RUN;
  assign mark_stale = state == MARK;
  assign free_filled = state == RELEASE;
  assign flush_pulse = state == RELEASE;
  assign sweep_hold = (state == SETTLE) | (state == SWEEP);

endmodule
