module flc_miss_bus (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [7:0]       miss_valid,
  input  logic [7:0][5:0]  miss_tag,
  input  logic [7:0][103:0] miss_key,
  output logic [7:0]       miss_grant,

  input  logic             head_pop,
  output logic             head_valid,
  output logic [5:0]       head_tag,
  output logic [103:0]     head_key,
  output logic             idle
);

  logic [7:0]   request;
  logic [7:0]   upper;
  logic [7:0]   candidates;
  logic [7:0]   grant;
  logic [7:0]   priority_mask;
  logic         granted;
  logic [5:0]   bus_tag;
  logic [103:0] bus_key;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   occupied;
  logic [5:0]   entry_tag [2];
  logic [103:0] entry_key [2];
  logic         unit_clk;

  // round-robin arbiter
  // a port granted in the last cycle still shows its miss until the grant reaches it, so it is masked
  assign request = miss_valid & ~miss_grant & {8{occupied != 2'b11}};
  assign upper = request & priority_mask;
  assign candidates = (upper != 8'd0) ? upper : request;
  assign grant = candidates & (~candidates + 8'd1);
  assign granted = grant != 8'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_grant <= 8'd0;
      priority_mask <= 8'hff;
    end else begin
      miss_grant <= grant;
      if (granted) begin
        priority_mask <= ~((grant << 1) - 8'd1);
      end
    end
  end

  // bus multiplexer
  always_comb begin
    bus_tag = '0;
    bus_key = '0;
    for (int s = 0; s < 8; s++) begin
      bus_tag = bus_tag | ({6{grant[s]}} & miss_tag[s]);
      bus_key = bus_key | ({104{grant[s]}} & miss_key[s]);
    end
  end

  // queue in front of the table stage
  flc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (granted | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (granted) begin
      entry_tag[write_pointer] <= bus_tag;
      entry_key[write_pointer] <= bus_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupied <= 2'b00;
    end else begin
      write_pointer <= write_pointer ^ granted;
      read_pointer <= read_pointer ^ head_pop;
      for (int e = 0; e < 2; e++) begin
        if (granted & (write_pointer == e[0])) begin
          occupied[e] <= 1'b1;
        end else if (head_pop & (read_pointer == e[0])) begin
          occupied[e] <= 1'b0;
        end
      end
    end
  end

  assign head_valid = occupied[read_pointer];
  assign head_tag = entry_tag[read_pointer];
  assign head_key = entry_key[read_pointer];
  assign idle = occupied == 2'b00;

endmodule
