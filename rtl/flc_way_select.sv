module flc_way_select #(
  parameter int WAYS = 4
) (
  input  logic [WAYS-1:0]       way_hit,
  input  logic [WAYS-1:0][15:0] way_class,
  input  logic                  other_hit,
  input  logic [15:0]           other_class,
  output logic                  hit,
  output logic [15:0]           hit_class
);

  // lowest way first, then stash and moving entry
  always_comb begin
    hit = other_hit;
    hit_class = other_class;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit = 1'b1;
        hit_class = way_class[w];
      end
    end
  end

endmodule
