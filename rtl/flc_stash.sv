module flc_stash (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         gate_force,
  input  logic         scan_en,
  input  logic         clear,
  input  logic [103:0] key,
  output logic         hit,
  output logic [15:0]  hit_class,
  input  logic [103:0] insert_key,
  output logic [7:0]   insert_match,
  input  logic         update,
  input  logic [7:0]   update_mask,
  input  logic [15:0]  update_class,
  input  logic         place,
  input  logic [127:0] place_word,
  output logic         full
);

  logic [7:0][127:0] entry;
  logic [7:0]        valid;
  logic [7:0]        match;
  logic [7:0]        free_slot;
  logic              stash_clk;

  // The insert engine has its own compare, so that the lookup key reaches these
  // comparators without passing the SRAM arbitration.
  always_comb begin
    hit_class = 16'd0;
    for (int i = 0; i < 8; i++) begin
      valid[i] = entry[i][120];
      match[i] = valid[i] && entry[i][103:0] == key;
      insert_match[i] = valid[i] && entry[i][103:0] == insert_key;
      hit_class = hit_class | ({16{match[i]}} & entry[i][119:104]);
    end
  end

  assign hit = |match;
  assign full = &valid;
  assign free_slot = ~valid & (valid + 8'd1);

  flc_clock_gate u_stash_gate (
    .clk         (clk),
    .enable      (update || place || gate_force),
    .test_enable (scan_en),
    .gated_clk   (stash_clk)
  );

  always_ff @(posedge stash_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (place && free_slot[i]) begin
        entry[i] <= place_word;
      end else if (update && update_mask[i]) begin
        entry[i][119:104] <= update_class;
      end
      if (!reset_n || clear) begin
        entry[i][120] <= 1'b0;
      end
    end
  end

endmodule
