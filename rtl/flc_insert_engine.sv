module flc_insert_engine #(
  parameter int WAYS = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   gate_force,
  input  logic                   scan_en,
  input  logic                   hold,
  input  logic                   head_valid,
  input  logic [103:0]           head_key,
  input  logic [15:0]            head_class,
  input  logic [2:0]             head_tag,
  output logic                   pop,
  output logic [103:0]           current_key,
  output logic [15:0]            current_class,
  output logic                   step_request,
  output logic                   step_priority,
  output logic                   step_read,
  input  logic                   grant,
  output logic [WAYS-1:0][7:0]   index,
  output logic [WAYS-1:0]        write_way,
  output logic [127:0]           write_word,
  input  logic [WAYS-1:0][127:0] read_word,
  input  logic [WAYS-1:0]        way_hit,
  input  logic [7:0]             stash_match,
  input  logic                   stash_full,
  output logic                   stash_update,
  output logic [7:0]             stash_update_mask,
  output logic                   stash_place,
  output logic                   moving_valid,
  output logic [127:0]           moving_word,
  output logic                   idle,
  output logic                   done_valid,
  output logic                   done_lost,
  output logic [2:0]             done_tag
);

  localparam logic [3:0] MOVES = 4'd8;
  localparam logic [4:0] PATIENCE = 5'd16;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CHECK,
    DECIDE,
    WRITE
  } state_t;

  typedef enum logic [2:0] {
    UPDATE,
    FREE,
    MOVE,
    STASH_UPDATE,
    STASH_PLACE,
    DROP
  } action_t;

  state_t               state;
  action_t              action;
  logic                 first;
  logic [3:0]           moves;
  logic [4:0]           wait_count;
  logic [2:0]           pointer;
  logic [2:0]           age_counter;
  logic [6:0]           insert_count;
  logic [WAYS-1:0]      left_way;
  logic [7:0]           stash_present;
  logic [WAYS-1:0][127:0] word;
  logic [WAYS-1:0]      valid;
  logic [WAYS-1:0]      victim;
  logic [127:0]         victim_word;
  logic [WAYS-1:0][2:0] age;
  logic [103:0]         hash_key;
  logic [WAYS-1:0][7:0] index_next;
  logic [WAYS-1:0]      present_way;
  logic [WAYS-1:0]      free_way;
  logic [WAYS-1:0]      lowest_present;
  logic [WAYS-1:0]      lowest_free;
  logic [6:0]           present_meta;
  logic                 in_way;
  logic                 in_stash;
  logic                 has_free;
  logic                 to_stash;
  logic                 start;
  logic                 sram_action;
  logic                 write_step;
  logic                 move_step;
  logic                 finish;
  logic                 engine_clk;
  logic                 check_clk;

  assign start = state == IDLE && head_valid && !hold;
  assign pop = start;
  assign sram_action = action == UPDATE || action == FREE || action == MOVE;
  assign step_request = state == READ || (state == WRITE && sram_action);
  assign step_read = state == READ;
  assign step_priority = wait_count == PATIENCE;
  assign write_step = state == WRITE && sram_action && grant;
  assign move_step = write_step && action == MOVE;
  assign finish = state == WRITE && (!sram_action || (grant && action != MOVE));
  assign idle = state == IDLE;

  // decision on the captured read
  assign present_way = first ? way_hit : '0;
  assign free_way = ~valid;
  assign lowest_present = present_way & (~present_way + 1'b1);
  assign lowest_free = free_way & (~free_way + 1'b1);
  assign in_way = |present_way;
  assign in_stash = first && |stash_present;
  assign has_free = |free_way;
  assign to_stash = !in_way && !in_stash && !has_free && moves == MOVES;

  always_comb begin
    present_meta = 7'd0;
    victim_word = 128'd0;
    for (int w = 0; w < WAYS; w++) begin
      valid[w] = word[w][120];
      age[w] = word[w][123:121];
      present_meta = present_meta | ({7{lowest_present[w]}} & word[w][127:121]);
      victim_word = victim_word | ({128{write_way[w]}} & word[w]);
    end
  end

  // stash steps need no SRAM cycle
  assign stash_update = state == WRITE && action == STASH_UPDATE;
  assign stash_update_mask = stash_present;
  assign stash_place = state == WRITE && action == STASH_PLACE;

  // indexes of the new key, or of the entry just displaced
  assign hash_key = state == IDLE ? head_key : victim_word[103:0];

  for (genvar w = 0; w < WAYS; w++) begin : g_hash
    flc_way_hash #(
      .WAY (w)
    ) u_hash (
      .key   (hash_key),
      .index (index_next[w])
    );
  end

  flc_victim_select #(
    .WAYS (WAYS)
  ) u_victim (
    .age         (age),
    .age_counter (age_counter),
    .exclude     (first ? '0 : left_way),
    .pointer     (pointer),
    .victim      (victim)
  );

  // control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      first <= 1'b0;
      moves <= 4'd0;
      wait_count <= 5'd0;
      pointer <= 3'd0;
      age_counter <= 3'd0;
      insert_count <= 7'd0;
      moving_valid <= 1'b0;
      done_valid <= 1'b0;
      done_lost <= 1'b0;
    end else begin
      done_valid <= finish;
      done_lost <= finish && action == DROP;
      if (step_request && !grant) begin
        wait_count <= wait_count + {4'd0, !step_priority};
      end else begin
        wait_count <= 5'd0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            first <= 1'b1;
            moves <= 4'd0;
          end
        end
        READ: begin
          if (grant) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= WRITE;
        end
        WRITE: begin
          if (first && (move_step || finish) && (action == FREE || action == MOVE)) begin
            insert_count <= insert_count + 7'd1;
            if (&insert_count) begin
              age_counter <= age_counter + 3'd1;
            end
          end
          if (move_step) begin
            state <= READ;
            first <= 1'b0;
            moves <= moves + 4'd1;
            pointer <= pointer == 3'(WAYS - 1) ? 3'd0 : pointer + 3'd1;
            moving_valid <= 1'b1;
          end else if (finish) begin
            state <= IDLE;
            moving_valid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // datapath
  flc_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (start || state != IDLE || gate_force),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (start || move_step) begin
      index <= index_next;
    end
    if (start) begin
      current_key <= head_key;
      current_class <= head_class;
      done_tag <= head_tag;
    end
    if (state == DECIDE) begin
      if (in_way) begin
        action <= UPDATE;
      end else if (in_stash) begin
        action <= STASH_UPDATE;
      end else if (has_free) begin
        action <= FREE;
      end else if (!to_stash) begin
        action <= MOVE;
      end else if (!stash_full) begin
        action <= STASH_PLACE;
      end else begin
        action <= DROP;
      end
      if (in_way) begin
        write_way <= lowest_present;
      end else if (has_free) begin
        write_way <= lowest_free;
      end else begin
        write_way <= victim;
      end
      if (!first) begin
        write_word <= moving_word;
      end else if (in_way) begin
        write_word <= {present_meta, 1'b1, current_class, current_key};
      end else begin
        write_word <= {4'd0, age_counter, 1'b1, current_class, current_key};
      end
    end
    if (move_step) begin
      moving_word <= victim_word;
      left_way <= write_way;
    end
  end

  // Every word read by the step is kept whole, and the victim is chosen in the next
  // cycle, because choosing it from the SRAM outputs leaves too little of the cycle.
  flc_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (state == CHECK || gate_force),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    word <= read_word;
    stash_present <= stash_match;
  end

endmodule
