module flc_request_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         gate_force,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [103:0] req_key,
  input  logic [5:0]   req_tag,
  input  logic         advance,
  output logic         head_valid,
  output logic [103:0] head_key,
  output logic [5:0]   head_tag,
  output logic         busy
);

  logic         transfer;
  logic         head_load;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [103:0] skid_key;
  logic [5:0]   skid_tag;
  logic         port_clk;

  assign transfer = req_valid && req_ready;
  assign head_load = !head_valid || advance;
  assign skid_valid_next = !head_load && (skid_valid || transfer);

  // ready is registered, so a request that arrives while the head waits goes to the skid register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      head_valid <= !head_load || skid_valid || transfer;
      skid_valid <= skid_valid_next;
      req_ready <= !skid_valid_next && !hold;
    end
  end

  flc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (req_ready || skid_valid || gate_force),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (head_load) begin
      head_key <= skid_valid ? skid_key : req_key;
      head_tag <= skid_valid ? skid_tag : req_tag;
    end
    if (!skid_valid) begin
      skid_key <= req_key;
      skid_tag <= req_tag;
    end
  end

  assign busy = head_valid || skid_valid;

endmodule
