module flc_counters (
  input  logic            clk,
  input  logic            reset_n,

  input  logic [1:0]      lookup_count,
  input  logic [1:0]      hit_count,
  input  logic            miss_event,
  input  logic            request_event,
  input  logic            drop_event,
  input  logic            flush_event,
  input  logic [3:0]      loss_count,

  input  logic            snapshot_request,
  output logic            snapshot_ack,
  output logic [6:0][31:0] snapshot
);

  logic [6:0][31:0] count;
  logic [6:0][3:0]  increment;
  logic             request_sync;
  logic             copy;

  // events are registered first, so they come from every unit flop to flop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {2'd0, lookup_count};
      increment[1] <= {2'd0, hit_count};
      increment[2] <= {3'd0, miss_event};
      increment[3] <= {3'd0, request_event};
      increment[4] <= {3'd0, drop_event};
      increment[5] <= {3'd0, flush_event};
      increment[6] <= loss_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 7; c++) begin
      if (!reset_n) begin
        count[c] <= 32'd0;
      end else if (increment[c] != 4'd0) begin
        count[c] <= count[c] + {28'd0, increment[c]};
      end
    end
  end

  // snapshot handshake with the ring
  flc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (reset_n),
    .async_in (snapshot_request),
    .sync_out (request_sync)
  );

  assign copy = request_sync & ~snapshot_ack;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot_ack <= 1'b0;
    end else if (copy) begin
      snapshot_ack <= 1'b1;
    end else if (!request_sync) begin
      snapshot_ack <= 1'b0;
    end
  end

  // the copy takes the counts before this cycle's events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot <= '0;
    end else if (copy) begin
      snapshot <= count;
    end
  end

endmodule
