module flc_victim_select #(
  parameter int WAYS = 4
) (
  input  logic [WAYS-1:0][2:0] age,
  input  logic [2:0]           age_counter,
  input  logic [WAYS-1:0]      exclude,
  input  logic [2:0]           pointer,
  output logic [WAYS-1:0]      victim
);

  logic [WAYS-1:0][2:0] distance;

  // true when way a comes before way b counting up from the pointer
  function automatic logic comes_first(int a, int b, logic [2:0] start);
    if (a < b) begin
      return !(start > 3'(a) && start <= 3'(b));
    end
    return start > 3'(b) && start <= 3'(a);
  endfunction

  // oldest candidate wins, ties go to the first way at or after the pointer
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      distance[w] = age_counter - age[w];
    end
    for (int w = 0; w < WAYS; w++) begin
      victim[w] = !exclude[w];
      for (int v = 0; v < WAYS; v++) begin
        if (v != w && !exclude[v]) begin
          if (distance[v] > distance[w]) begin
            victim[w] = 1'b0;
          end else if (distance[v] == distance[w] && !comes_first(w, v, pointer)) begin
            victim[w] = 1'b0;
          end
        end
      end
    end
  end

endmodule
