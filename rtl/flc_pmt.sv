module flc_pmt (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,

  input  logic            miss_valid,
  input  logic [5:0]      miss_rob_tag,
  input  logic [103:0]    miss_key,
  output logic            miss_pop,

  input  logic            answer_valid,
  input  logic [2:0]      answer_tag,
  input  logic [15:0]     answer_class,
  output logic            answer_dropped,

  output logic            request_push,
  output logic [2:0]      request_push_tag,
  input  logic [2:0]      request_tag,
  output logic [103:0]    request_key,
  input  logic            request_sent,
  input  logic [2:0]      request_sent_tag,

  output logic [7:0]      ins_valid,
  input  logic [7:0]      ins_ready,
  output logic [103:0]    ins_key,
  output logic [15:0]     ins_class,
  output logic [2:0]      ins_tag,
  input  logic [7:0]      done_valid,
  input  logic [7:0][2:0] done_tag,

  input  logic            mark_stale,
  input  logic            free_filled,
  output logic            answered_any,

  output logic            channel_miss_valid,
  output logic            channel_miss_direct,
  output logic [5:0]      channel_miss_rob_tag,
  output logic [2:0]      channel_miss_pmt_tag,
  output logic [15:0]     channel_miss_class,
  output logic            channel_answer_valid,
  output logic [2:0]      channel_answer_tag,
  output logic [15:0]     channel_answer_class
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] REQUESTED = 3'd1;
  localparam logic [2:0] ANSWERED = 3'd2;
  localparam logic [2:0] FILLED = 3'd3;
  localparam logic [2:0] STALE = 3'd4;

  function automatic logic [7:0] lowest(input logic [7:0] vector);
    lowest = vector & (~vector + 8'd1);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    encode = {|one_hot[7:4], |{one_hot[7:6], one_hot[3:2]}, |{one_hot[7], one_hot[5], one_hot[3], one_hot[1]}};
  endfunction

  function automatic logic [7:0] slice_select(input logic [103:0] key);
    logic [2:0] index;
    index = key[74:72] ^ key[42:40] ^ key[26:24] ^ key[10:8] ^ key[2:0];
    slice_select = 8'd1 << index;
  endfunction

  logic [2:0]   state  [8];
  logic [103:0] key    [8];
  logic [15:0]  class_q [8];
  logic [7:0]   sent;
  logic [7:0]   insert_issued;
  logic [7:0]   older  [8];

  logic [7:0]   requested;
  logic [7:0]   answered;
  logic [7:0]   filled;
  logic [7:0]   free;
  logic [7:0]   stale;
  logic [7:0]   match;
  logic [7:0]   answer_accept;
  logic [7:0]   done_hit;
  logic [7:0]   fill_now;
  logic [7:0]   oldest;
  logic [7:0]   victim;
  logic [7:0]   allocate;
  logic [7:0]   pending;
  logic [7:0]   pick;
  logic         match_any;
  logic         matched_requested;
  logic         matched_now;
  logic [15:0]  matched_class;
  logic [2:0]   matched_tag;
  logic         victim_any;
  logic         answer_taken;
  logic         unit_clk;
  logic         insert_busy;
  logic [7:0]   insert_slice;
  logic         insert_done;
  logic         insert_load;

  // entry decode
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      free[e] = state[e] == FREE;
      requested[e] = state[e] == REQUESTED;
      answered[e] = state[e] == ANSWERED;
      filled[e] = state[e] == FILLED;
      stale[e] = state[e] == STALE;
      match[e] = miss_valid & (requested[e] | answered[e] | filled[e]) & (key[e] == miss_key);
      answer_accept[e] = answer_valid & (answer_tag == e[2:0]) & sent[e] & (requested[e] | stale[e]);
    end
  end

  assign answer_taken = answer_accept != 8'd0;
  assign answer_dropped = answer_valid & ~answer_taken;

  // match
  always_comb begin
    matched_class = '0;
    for (int e = 0; e < 8; e++) begin
      matched_class = matched_class | ({16{match[e]}} & class_q[e]);
    end
  end

  assign match_any = match != 8'd0;
  assign matched_tag = encode(match);
  assign matched_requested = (match & requested) != 8'd0;
  assign matched_now = (match & answer_accept) != 8'd0;

  // allocation, a free entry first, else the oldest filled one
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      oldest[e] = filled[e];
      for (int j = 0; j < 8; j++) begin
        if (j != e) begin
          oldest[e] = oldest[e] & (~filled[j] | older[e][j]);
        end
      end
    end
  end

  assign victim = (free != 8'd0) ? lowest(free) : lowest(oldest);
  assign victim_any = victim != 8'd0;
  assign allocate = {8{miss_valid & ~match_any}} & victim;
  assign miss_pop = miss_valid & (match_any | victim_any);

  assign request_push = allocate != 8'd0;
  assign request_push_tag = encode(victim);
  assign request_key = key[request_tag];

  // entry state
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      done_hit[e] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        done_hit[e] = done_hit[e] | (done_valid[s] & (done_tag[s] == e[2:0]));
      end
      fill_now[e] = done_hit[e] & answered[e] & insert_issued[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (!reset_n) begin
        state[e] <= FREE;
      end else if (answer_accept[e]) begin
        state[e] <= requested[e] ? ANSWERED : FREE;
      end else if (allocate[e]) begin
        state[e] <= REQUESTED;
      end else if (fill_now[e]) begin
        state[e] <= FILLED;
      end else if (mark_stale & requested[e]) begin
        state[e] <= STALE;
      end else if (free_filled & (answered[e] | filled[e])) begin
        state[e] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (!reset_n | allocate[e]) begin
        sent[e] <= 1'b0;
      end else if (request_sent & (request_sent_tag == e[2:0])) begin
        sent[e] <= 1'b1;
      end
    end
  end

  // entries filled in one cycle are ordered by index
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      for (int j = 0; j < 8; j++) begin
        if (j != e) begin
          if (fill_now[e] & fill_now[j]) begin
            older[e][j] <= e < j;
          end else if (fill_now[e]) begin
            older[e][j] <= 1'b0;
          end else if (fill_now[j]) begin
            older[e][j] <= 1'b1;
          end
        end
      end
    end
  end

  // keys and classes
  flc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (miss_valid | answer_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    for (int e = 0; e < 8; e++) begin
      if (allocate[e]) begin
        key[e] <= miss_key;
      end
      if (answer_accept[e]) begin
        class_q[e] <= answer_class;
      end
    end
  end

  // channel to the reorder buffer
  // a miss that meets its entry's answer takes the class directly, so no park ever shares a word with its answer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      channel_miss_valid <= 1'b0;
      channel_answer_valid <= 1'b0;
    end else begin
      channel_miss_valid <= miss_pop;
      channel_answer_valid <= answer_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_pop) begin
      channel_miss_direct <= match_any & (~matched_requested | matched_now);
      channel_miss_rob_tag <= miss_rob_tag;
      channel_miss_pmt_tag <= match_any ? matched_tag : encode(victim);
      channel_miss_class <= matched_now ? answer_class : matched_class;
    end
    if (answer_taken) begin
      channel_answer_tag <= answer_tag;
      channel_answer_class <= answer_class;
    end
  end

  // inserts to the owning slice
  // the next insert loads only after the last has left, so the 123 data enables never wait for a slice's ins_ready
  assign pending = answered & ~insert_issued;
  assign pick = lowest(pending);
  assign insert_done = (ins_valid & ins_ready) != 8'd0;
  assign insert_load = (pending != 8'd0) & ~insert_busy;
  assign answered_any = answered != 8'd0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (!reset_n | answer_accept[e]) begin
        insert_issued[e] <= 1'b0;
      end else if (insert_load & pick[e]) begin
        insert_issued[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ins_valid <= 8'd0;
      insert_busy <= 1'b0;
    end else if (insert_load) begin
      ins_valid <= insert_slice;
      insert_busy <= 1'b1;
    end else if (insert_done) begin
      ins_valid <= 8'd0;
      insert_busy <= 1'b0;
    end
  end

  assign insert_slice = slice_select(key[encode(pick)]);

  always_ff @(posedge clk) begin
    if (insert_load) begin
      ins_key <= key[encode(pick)];
      ins_class <= class_q[encode(pick)];
      ins_tag <= encode(pick);
    end
  end

endmodule
