module flc_way_compare (
  input  logic         clk,
  input  logic [120:0] read_entry,
  input  logic [103:0] key,
  output logic         hit,
  output logic [15:0]  hit_class
);

  always_ff @(posedge clk) begin
    hit <= read_entry[120] && read_entry[103:0] == key;
    hit_class <= read_entry[119:104];
  end

endmodule
