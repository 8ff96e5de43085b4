module flc_way_hash #(
  parameter int WAY = 0
) (
  input  logic [103:0] key,
  output logic [7:0]   index
);

  localparam logic [39:0] SEEDS = 40'h3C_C3_A5_5A_00;

  function automatic logic [7:0] rotate_left(logic [7:0] value, int amount);
    logic [15:0] doubled;
    doubled = {value, value};
    return doubled[15 - amount -: 8];
  endfunction

  always_comb begin
    index = SEEDS[8 * WAY +: 8];
    for (int j = 0; j < 13; j++) begin
      index = index ^ rotate_left(key[8 * j +: 8], (j * (2 * WAY + 1) + (j / 8) * (WAY + 1)) % 8);
    end
  end

endmodule
