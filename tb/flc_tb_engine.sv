module flc_tb_engine
  import flc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eng_req_valid,
  output logic         eng_req_ready,
  input  logic [103:0] eng_req_key,
  input  logic [2:0]   eng_req_tag,
  output logic         eng_rsp_valid,
  input  logic         eng_rsp_ready,
  output logic [2:0]   eng_rsp_tag,
  output logic [15:0]  eng_rsp_class
);

  localparam int SLOTS = 32;

  // a request made this long before a flush may still be the stale one
  localparam real STALE_WINDOW_NS = 1000.0;

  int generation;
  int delay_min;
  int delay_max;
  int fixed_delay;
  int ready_percent;
  bit quiet;
  bit judge;
  longint cycle;
  int epoch;

  bit slot_busy [SLOTS];
  bit slot_orphan [SLOTS];
  bit slot_bogus [SLOTS];
  int slot_id [SLOTS];
  int slot_tag [SLOTS];
  int slot_generation [SLOTS];
  longint slot_due [SLOTS];
  real slot_ns [SLOTS];
  logic [15:0] slot_class [SLOTS];
  int offer;

  longint last_request_cycle;
  bit request_held;
  logic [103:0] held_key;
  logic [2:0] held_tag;

  int request_count [FLOWS];
  real request_ns [FLOWS];
  int request_epoch [FLOWS];
  int requests_since_reset;
  int dropped_since_reset;
  int orphans_delivered;
  int answered_epoch [FLOWS][GENERATIONS];
  longint answered_cycle [FLOWS][GENERATIONS];
  longint last_answer_cycle [FLOWS];
  int last_generation [FLOWS];
  real flush_ns [$];

  task automatic init();
    generation = 0;
    delay_min = 1;
    delay_max = 24;
    fixed_delay = 0;
    ready_percent = 100;
    quiet = 0;
    judge = 0;
    cycle = 0;
    epoch = 0;
    offer = -1;
    last_request_cycle = -10;
    request_held = 0;
    held_key = '0;
    held_tag = '0;
    requests_since_reset = 0;
    dropped_since_reset = 0;
    orphans_delivered = 0;
    flush_ns.delete();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = 0;
      slot_orphan[slot] = 0;
      slot_bogus[slot] = 0;
      slot_id[slot] = 0;
      slot_tag[slot] = 0;
      slot_generation[slot] = 0;
      slot_due[slot] = 0;
      slot_ns[slot] = 0.0;
      slot_class[slot] = '0;
    end
    for (int id = 0; id < FLOWS; id++) begin
      request_count[id] = 0;
      request_ns[id] = 0.0;
      request_epoch[id] = -1;
      last_answer_cycle[id] = -1;
      last_generation[id] = -1;
      for (int g = 0; g < GENERATIONS; g++) begin
        answered_epoch[id][g] = -1;
        answered_cycle[id][g] = 0;
      end
    end
    eng_req_ready = 0;
    eng_rsp_valid = 0;
    eng_rsp_tag = '0;
    eng_rsp_class = '0;
  endtask

  function automatic int busy_slots();
    int count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_busy[slot]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit answered_before(input int id, input int g, input longint until_cycle);
    return answered_epoch[id][g] == epoch && answered_cycle[id][g] < until_cycle;
  endfunction

  function automatic bit flush_near(input real earlier_ns, input real later_ns);
    foreach (flush_ns[index]) begin
      if (flush_ns[index] > earlier_ns - STALE_WINDOW_NS && flush_ns[index] <= later_ns) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int free_slot();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!slot_busy[slot]) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic bit due_taken(input longint due);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_busy[slot] && slot_due[slot] == due) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // an answer that the block must drop, on a free, answered or filled tag or one whose request is still queued
  task automatic inject_answer(input int tag);
    int slot;
    slot = free_slot();
    slot_busy[slot] = 1;
    slot_orphan[slot] = 0;
    slot_bogus[slot] = 1;
    slot_id[slot] = 0;
    slot_tag[slot] = tag;
    slot_generation[slot] = 0;
    slot_due[slot] = cycle + 1;
    slot_ns[slot] = $realtime;
    slot_class[slot] = 16'($urandom());
  endtask

  task automatic take_request();
    int id;
    int slot;
    int delay;
    longint due;
    id = id_of_key(eng_req_key);
    if (id < 0) begin
      fail($sformatf("engine request for a key that the bench never sent: %h", eng_req_key));
      return;
    end
    for (int other = 0; other < SLOTS; other++) begin
      if (slot_busy[other] && !slot_orphan[other] && !slot_bogus[other]) begin
        if (slot_tag[other] == int'(eng_req_tag)) begin
          fail($sformatf("engine request on tag %0d, which already has a request outstanding", eng_req_tag));
        end
        if (slot_id[other] == id && !flush_near(slot_ns[other], $realtime)) begin
          fail($sformatf("second engine request for flow %0d while its first is outstanding", id));
        end
      end
    end
    slot = free_slot();
    delay = fixed_delay > 0 ? fixed_delay : int'($urandom_range(delay_max, delay_min));
    due = cycle + delay;
    while (due_taken(due)) begin
      due++;
    end
    slot_busy[slot] = 1;
    slot_orphan[slot] = 0;
    slot_bogus[slot] = 0;
    slot_id[slot] = id;
    slot_tag[slot] = int'(eng_req_tag);
    slot_generation[slot] = generation;
    slot_due[slot] = due;
    slot_ns[slot] = $realtime;
    slot_class[slot] = class_of(id, generation);
    request_count[id]++;
    request_ns[id] = $realtime;
    request_epoch[id] = epoch;
    requests_since_reset++;
    last_request_cycle = cycle;
  endtask

  task automatic deliver(input int slot);
    int id;
    int g;
    if (slot_orphan[slot] || slot_bogus[slot]) begin
      dropped_since_reset++;
      if (slot_orphan[slot]) begin
        orphans_delivered++;
      end
    end else begin
      id = slot_id[slot];
      g = slot_generation[slot];
      if (answered_epoch[id][g] != epoch) begin
        answered_epoch[id][g] = epoch;
        answered_cycle[id][g] = cycle;
      end
      last_answer_cycle[id] = cycle;
      last_generation[id] = g;
    end
    slot_busy[slot] = 0;
  endtask

  // the engine is not reset with the core, so its open requests only lose their owner
  always @(negedge rst_n) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_busy[slot] && !slot_bogus[slot]) begin
        slot_orphan[slot] = 1;
      end
    end
    epoch++;
    requests_since_reset = 0;
    dropped_since_reset = 0;
    orphans_delivered = 0;
  end

  always @(posedge clk) begin
    int best;
    cycle++;

    // answer port
    if (eng_rsp_valid && eng_rsp_ready === 1'b1 && offer >= 0) begin
      deliver(offer);
      offer = -1;
    end

    // request port
    if (judge && rst_n) begin
      if ($isunknown(eng_req_valid)) begin
        fail("eng_req_valid unknown out of reset");
      end
      if (eng_req_valid === 1'b1 && last_request_cycle == cycle - 1) begin
        fail("engine request offered in the cycle after a request transfer");
      end
      if (request_held && (eng_req_valid !== 1'b1 || eng_req_key !== held_key || eng_req_tag !== held_tag)) begin
        fail("engine request withdrawn or changed before its transfer");
      end
      if (eng_req_valid === 1'b1 && eng_req_ready) begin
        take_request();
      end
      request_held = eng_req_valid === 1'b1 && !eng_req_ready;
      held_key = eng_req_key;
      held_tag = eng_req_tag;
    end else begin
      request_held = 0;
    end

    // next answer, those of a previous reset first
    if (offer < 0) begin
      best = -1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_busy[slot] && slot_due[slot] <= cycle + 1) begin
          if (best < 0) begin
            best = slot;
          end else if ((slot_orphan[slot] || slot_bogus[slot]) && !(slot_orphan[best] || slot_bogus[best])) begin
            best = slot;
          end else if ((slot_orphan[slot] || slot_bogus[slot]) == (slot_orphan[best] || slot_bogus[best])
                       && slot_due[slot] < slot_due[best]) begin
            best = slot;
          end
        end
      end
      offer = best;
    end
    eng_rsp_valid <= offer >= 0;
    if (offer >= 0) begin
      eng_rsp_tag <= 3'(slot_tag[offer]);
      eng_rsp_class <= slot_class[offer];
    end else if (!quiet) begin
      eng_rsp_tag <= 3'($urandom());
      eng_rsp_class <= 16'($urandom());
    end
    eng_req_ready <= int'($urandom_range(99, 0)) < ready_percent;
  end

endmodule
