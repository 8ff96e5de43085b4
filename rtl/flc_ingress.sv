module flc_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  input  logic [1:0]   key_valid,
  output logic         key_ready,
  input  logic [103:0] key_tuple0,
  input  logic [103:0] key_tuple1,
  input  logic [15:0]  key_seq0,
  input  logic [15:0]  key_seq1,

  input  logic         intake_enable,
  input  logic [1:0]   retire_count,
  input  logic [7:0]   slice_pop,

  output logic [1:0]   lane_valid,
  output logic [103:0] lane_key0,
  output logic [103:0] lane_key1,
  output logic [15:0]  lane_seq0,
  output logic [15:0]  lane_seq1,
  output logic [5:0]   lane_tag0,
  output logic [5:0]   lane_tag1,
  output logic [7:0]   lane_slice0,
  output logic [7:0]   lane_slice1,

  output logic [1:0]   accepted_count,
  output logic         idle
);

  function automatic logic [2:0] slice_index(input logic [103:0] key);
    slice_index = key[74:72] ^ key[42:40] ^ key[26:24] ^ key[10:8] ^ key[2:0];
  endfunction

  logic         ready_q;
  logic         transfer;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   fill;
  logic [1:0]   fill_next;
  logic         slot_pair   [2];
  logic [103:0] slot_tuple0 [2];
  logic [103:0] slot_tuple1 [2];
  logic [15:0]  slot_seq0   [2];
  logic [15:0]  slot_seq1   [2];
  logic [2:0]   slot_slice0 [2];
  logic [2:0]   slot_slice1 [2];
  logic [7:0]   slot_need_one [2];
  logic [7:0]   slot_need_two [2];
  logic [7:0]   key_slice0;
  logic [7:0]   key_slice1;
  logic         head_valid;
  logic         head_pair;
  logic [103:0] head_tuple0;
  logic [103:0] head_tuple1;
  logic [7:0]   head_slice0;
  logic [7:0]   head_slice1;
  logic [1:0]   credit [8];
  logic [1:0]   credit_hold [8];
  logic [1:0]   credit_taken [8];
  logic [6:0]   rob_used_by_change [5];
  logic [7:0]   need_one;
  logic [7:0]   need_two;
  logic [7:0]   clear_hold;
  logic [7:0]   clear_pop;
  logic [7:0]   slice_clear;
  logic         advance;
  logic [5:0]   tail;
  logic [5:0]   tail_step;
  logic [6:0]   rob_used;
  logic [6:0]   rob_used_next;
  logic [2:0]   room_by_accepted;
  logic         rob_room;
  logic         skid_room_hold;
  logic         skid_room_advance;
  logic         unit_enable;
  logic         unit_clk;

  assign key_ready = ready_q & port_reset_n;
  assign transfer = key_ready & key_valid[0];
  assign accepted_count = transfer ? {key_valid[1], ~key_valid[1]} : 2'd0;

  // key port registers and skid slot
  // each slot keeps the dispatch queues that its pair needs, decoded as it is written, so the head's credit
  // check starts from registers
  assign unit_enable = transfer | (fill != 2'd0) | ~reset_n;

  flc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  assign key_slice0 = 8'd1 << slice_index(key_tuple0);
  assign key_slice1 = 8'd1 << slice_index(key_tuple1);

  always_ff @(posedge unit_clk) begin
    if (transfer) begin
      slot_pair[write_pointer] <= key_valid[1];
      slot_need_one[write_pointer] <= key_slice0 ^ ({8{key_valid[1]}} & key_slice1);
      slot_need_two[write_pointer] <= key_slice0 & {8{key_valid[1]}} & key_slice1;
      slot_tuple0[write_pointer] <= key_tuple0;
      slot_tuple1[write_pointer] <= key_tuple1;
      slot_seq0[write_pointer] <= key_seq0;
      slot_seq1[write_pointer] <= key_seq1;
      slot_slice0[write_pointer] <= slice_index(key_tuple0);
      slot_slice1[write_pointer] <= slice_index(key_tuple1);
    end
  end

  assign head_valid = fill != 2'd0;
  assign head_pair = slot_pair[read_pointer];
  assign head_tuple0 = slot_tuple0[read_pointer];
  assign head_tuple1 = slot_tuple1[read_pointer];
  assign head_slice0 = 8'd1 << slot_slice0[read_pointer];
  assign head_slice1 = 8'd1 << slot_slice1[read_pointer];

  // dispatch queue credits, one for each of the three entries of a queue
  // a credit is out from the advance into the lane registers until the slice takes the request, so a pair for one
  // slice can advance every second cycle while the slice takes one request a cycle
  // slice_pop comes from across the band, so it enters the credit check last
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      need_one[s] = slot_need_one[read_pointer][s];
      need_two[s] = slot_need_two[read_pointer][s];
      clear_hold[s] = (~need_one[s] | (credit[s] != 2'd0)) & (~need_two[s] | credit[s][1]);
      clear_pop[s] = ~need_two[s] | (credit[s] != 2'd0);
      slice_clear[s] = clear_hold[s] | (slice_pop[s] & clear_pop[s]);
    end
  end

  assign advance = head_valid & (&slice_clear);

  // both outcomes are formed ahead of advance, which selects last
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_hold[s] = credit[s] + {1'b0, slice_pop[s]};
      credit_taken[s] = credit_hold[s] - {need_two[s], need_one[s]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!reset_n) begin
        credit[s] <= 2'd3;
      end else begin
        credit[s] <= advance ? credit_taken[s] : credit_hold[s];
      end
    end
  end

  // skid control and intake
  assign fill_next = fill + {1'b0, transfer} - {1'b0, advance};
  always_comb begin
    for (int change = 0; change < 5; change++) begin
      rob_used_by_change[change] = rob_used + 7'(change) - 7'd2;
    end
  end

  assign rob_used_next = rob_used_by_change[3'd2 + {1'b0, accepted_count} - {1'b0, retire_count}];

  // key_valid and res_ready arrive late, so the bounds are compared first and selected after
  always_comb begin
    for (int accepted = 0; accepted < 3; accepted++) begin
      case (retire_count)
        2'd0:    room_by_accepted[accepted] = rob_used <= 7'(62 - accepted);
        2'd1:    room_by_accepted[accepted] = rob_used <= 7'(63 - accepted);
        default: room_by_accepted[accepted] = rob_used <= 7'(64 - accepted);
      endcase
    end
  end

  assign rob_room = accepted_count[1] ? room_by_accepted[2] : (accepted_count[0] ? room_by_accepted[1] : room_by_accepted[0]);
  assign skid_room_hold = (fill == 2'd0) | ((fill == 2'd1) & ~transfer);
  assign skid_room_advance = ~fill[1] | ~transfer;
  assign tail_step = tail + (head_pair ? 6'd2 : 6'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= 2'd0;
      rob_used <= 7'd0;
      tail <= 6'd0;
      ready_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ transfer;
      read_pointer <= read_pointer ^ advance;
      fill <= fill_next;
      rob_used <= rob_used_next;
      tail <= advance ? tail_step : tail;
      ready_q <= intake_enable & rob_room & (advance ? skid_room_advance : skid_room_hold);
    end
  end

  // lane registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 2'b00;
    end else begin
      lane_valid <= advance ? {head_pair, 1'b1} : 2'b00;
    end
  end

  // lane data follows the head while it waits, so only the valid bits see the stall
  always_ff @(posedge unit_clk) begin
    if (head_valid) begin
      lane_key0 <= head_tuple0;
      lane_key1 <= head_tuple1;
      lane_seq0 <= slot_seq0[read_pointer];
      lane_seq1 <= slot_seq1[read_pointer];
      lane_tag0 <= tail;
      lane_tag1 <= tail + 6'd1;
      lane_slice0 <= head_slice0;
      lane_slice1 <= head_slice1;
    end
  end

  assign idle = (fill == 2'd0) & (lane_valid == 2'b00);

endmodule
