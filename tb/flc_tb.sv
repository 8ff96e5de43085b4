module flc_tb;

  import flc_tb_pkg::*;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;
  logic [3:0]   ring_node_id;

  logic [1:0]   key_valid;
  logic         key_ready;
  logic [103:0] key_tuple0;
  logic [103:0] key_tuple1;
  logic [15:0]  key_seq0;
  logic [15:0]  key_seq1;

  logic [1:0]   res_valid;
  logic         res_ready;
  logic [15:0]  res_seq0;
  logic [15:0]  res_seq1;
  logic [15:0]  res_class0;
  logic [15:0]  res_class1;
  logic         res_hit0;
  logic         res_hit1;

  logic         eng_req_valid;
  logic         eng_req_ready;
  logic [103:0] eng_req_key;
  logic [2:0]   eng_req_tag;
  logic         eng_rsp_valid;
  logic         eng_rsp_ready;
  logic [2:0]   eng_rsp_tag;
  logic [15:0]  eng_rsp_class;

  logic         ring_in_valid;
  logic         ring_in_resp;
  logic         ring_in_write;
  logic [3:0]   ring_in_node;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_resp;
  logic         ring_out_write;
  logic [3:0]   ring_out_node;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  flc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_tuple0     (key_tuple0),
    .key_tuple1     (key_tuple1),
    .key_seq0       (key_seq0),
    .key_seq1       (key_seq1),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_seq0       (res_seq0),
    .res_seq1       (res_seq1),
    .res_class0     (res_class0),
    .res_class1     (res_class1),
    .res_hit0       (res_hit0),
    .res_hit1       (res_hit1),
    .eng_req_valid  (eng_req_valid),
    .eng_req_ready  (eng_req_ready),
    .eng_req_key    (eng_req_key),
    .eng_req_tag    (eng_req_tag),
    .eng_rsp_valid  (eng_rsp_valid),
    .eng_rsp_ready  (eng_rsp_ready),
    .eng_rsp_tag    (eng_rsp_tag),
    .eng_rsp_class  (eng_rsp_class),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_resp   (ring_in_resp),
    .ring_in_write  (ring_in_write),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_resp  (ring_out_resp),
    .ring_out_write (ring_out_write),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  flc_tb_engine engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .eng_req_valid (eng_req_valid),
    .eng_req_ready (eng_req_ready),
    .eng_req_key   (eng_req_key),
    .eng_req_tag   (eng_req_tag),
    .eng_rsp_valid (eng_rsp_valid),
    .eng_rsp_ready (eng_rsp_ready),
    .eng_rsp_tag   (eng_rsp_tag),
    .eng_rsp_class (eng_rsp_class)
  );

  flc_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_resp   (ring_in_resp),
    .ring_in_write  (ring_in_write),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_resp  (ring_out_resp),
    .ring_out_write (ring_out_write),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real ring_period_ns;
  real clk_low_ns;
  real clk_high_ns;
  real ring_phase_ns;
  real intake_stop_ns;
  int reset_clk_edges;
  int reset_ring_edges;
  longint watchdog_cycles;

  // core reset state as the bench sees it
  bit judged;
  int since_release;
  int reset_edges;
  bit key_ready_seen;
  longint last_progress;
  int core_releases;
  int first_cycle_keys;
  int first_cycle_answers;

  // key driver
  int feed [$];
  bit offering;
  bit offer_two;
  int offer_id0;
  int offer_id1;
  logic [15:0] next_seq;
  int idle_percent;
  int pair_percent;
  int res_ready_percent;
  bit quiet;

  // scoreboard
  int expect_id [$];
  logic [15:0] expect_seq [$];
  longint expect_cycle [$];
  real expect_ns [$];
  int lookups_since_reset;
  int hits_since_reset;
  int flushes_since_reset;
  int phase_results;
  int phase_misses;
  bit report_misses;
  real stale_accept_ns [GENERATIONS];
  int stale_accept_id [GENERATIONS];
  int flush_generation [$];
  real flush_flit_ns [$];
  real quiet_from_ns [$];
  real quiet_to_ns [$];
  bit res_held;
  logic [1:0] held_valid;
  logic [15:0] held_seq0;
  logic [15:0] held_seq1;
  logic [15:0] held_class0;
  logic [15:0] held_class1;
  logic held_hit0;
  logic held_hit1;
  bit measure_latency;
  int max_latency;
  int results_total;

  // flows that must hit, and flows whose next lookup must miss
  bit strict_present;
  longint present_mark [FLOWS];
  int present_epoch [FLOWS];
  int present_flushes [FLOWS];
  bit never_mark [FLOWS];
  int hit_count [FLOWS];
  int miss_count [FLOWS];
  bit bounded [FLOWS];
  int insert_bound;
  int latest_after;
  real last_accept_ns [FLOWS];
  real clear_ns [$];
  int expected_losses;

  // reorder buffer occupancy while hits alone are offered
  bit rob_watch;
  int rob_low_in_use;

  // workload window
  bit window_armed;
  bit window_active;
  longint window_length;
  longint window_edges;
  longint window_keys;
  real window_start_ns;
  real window_end_ns;

  // background traffic
  bit traffic_on;
  int traffic_new_percent;
  int pool [$];
  int slice_next [8];

  logic [31:0] counter_value [7];

  task automatic init();
    errors = 0;
    cycle = 0;
    judged = 0;
    since_release = 0;
    reset_edges = 0;
    key_ready_seen = 0;
    last_progress = 0;
    core_releases = 0;
    first_cycle_keys = 0;
    first_cycle_answers = 0;
    feed.delete();
    offering = 0;
    offer_two = 0;
    offer_id0 = 0;
    offer_id1 = 0;
    next_seq = 16'($urandom());
    idle_percent = 0;
    pair_percent = 50;
    res_ready_percent = 100;
    quiet = 0;
    expect_id.delete();
    expect_seq.delete();
    expect_cycle.delete();
    expect_ns.delete();
    lookups_since_reset = 0;
    hits_since_reset = 0;
    flushes_since_reset = 0;
    phase_results = 0;
    phase_misses = 0;
    report_misses = 0;
    for (int g = 0; g < GENERATIONS; g++) begin
      stale_accept_ns[g] = -1.0;
      stale_accept_id[g] = -1;
    end
    flush_generation.delete();
    flush_flit_ns.delete();
    quiet_from_ns.delete();
    quiet_to_ns.delete();
    res_held = 0;
    held_valid = '0;
    held_seq0 = '0;
    held_seq1 = '0;
    held_class0 = '0;
    held_class1 = '0;
    held_hit0 = 0;
    held_hit1 = 0;
    measure_latency = 0;
    max_latency = 0;
    results_total = 0;
    strict_present = 1;
    for (int id = 0; id < FLOWS; id++) begin
      present_mark[id] = -1;
      present_epoch[id] = -1;
      present_flushes[id] = 0;
      never_mark[id] = 0;
      hit_count[id] = 0;
      miss_count[id] = 0;
      bounded[id] = 0;
      last_accept_ns[id] = -1.0;
    end
    clear_ns.delete();
    expected_losses = 0;
    insert_bound = 0;
    latest_after = -1;
    rob_watch = 0;
    rob_low_in_use = ROB_ENTRIES;
    window_armed = 0;
    window_active = 0;
    window_length = 0;
    window_edges = 0;
    window_keys = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    traffic_on = 0;
    traffic_new_percent = 20;
    pool.delete();
    for (int slice = 0; slice < 8; slice++) begin
      slice_next[slice] = 1;
    end
    for (int index = 0; index < 7; index++) begin
      counter_value[index] = '0;
    end
    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    ring_node_id = 4'h9;
    key_valid = 2'b00;
    key_tuple0 = '0;
    key_tuple1 = '0;
    key_seq0 = '0;
    key_seq1 = '0;
    res_ready = 1;
    engine.init();
    ring.init();
  endtask

  // core side, every rising edge

  task automatic check_readiness();
    if (!judged) begin
      return;
    end
    if (!rst_n) begin
      if (key_ready !== 1'b0 || eng_rsp_ready !== 1'b0) begin
        fail("key_ready or eng_rsp_ready not low in core reset");
      end
      if (res_valid !== 2'b00 || eng_req_valid !== 1'b0) begin
        fail("res_valid or eng_req_valid not low in core reset");
      end
      return;
    end
    if (since_release == 1) begin
      core_releases++;
      first_cycle_keys += offering ? 1 : 0;
      first_cycle_answers += eng_rsp_valid ? 1 : 0;
      if (key_ready !== 1'b0 || eng_rsp_ready !== 1'b0) begin
        fail("a transfer could be taken in the first cycle after the core reset");
      end
    end
    if (since_release >= 5 && eng_rsp_ready !== 1'b1) begin
      fail($sformatf("eng_rsp_ready %b at edge %0d after the core reset", eng_rsp_ready, since_release));
    end
    if ($isunknown(key_ready)) begin
      fail("key_ready unknown out of core reset");
    end
    if (key_ready === 1'b1) begin
      key_ready_seen = 1;
    end
    if (since_release == 300 && !key_ready_seen) begin
      fail("key_ready did not rise within 300 cycles of the core reset");
    end
    foreach (quiet_from_ns[index]) begin
      if ($realtime > quiet_from_ns[index] && $realtime < quiet_to_ns[index] && key_ready === 1'b1) begin
        fail("key_ready high while a flush must be sweeping");
      end
    end
  endtask

  function automatic void accept(input int id, input logic [15:0] seq);
    expect_id.push_back(id);
    expect_seq.push_back(seq);
    expect_cycle.push_back(cycle);
    expect_ns.push_back($realtime);
    lookups_since_reset++;
    last_progress = cycle;
    if (window_active) begin
      window_keys++;
    end
  endfunction

  // With hits alone, spread so that no slice gets two lookups in a cycle, intake may
  // stop only when the reorder buffer cannot take two more results. Keys accepted and
  // not yet retired into the result port count as in use, with two of slack because
  // key_ready is computed a cycle ahead.
  task automatic watch_rob();
    int in_use;
    if (!judged || !rst_n || $isunknown(res_valid)) begin
      return;
    end
    in_use = expect_id.size() - int'(res_valid[0]) - int'(res_valid[1]);
    if (key_ready !== 1'b1) begin
      if (in_use < rob_low_in_use) begin
        rob_low_in_use = in_use;
      end
      if (in_use <= ROB_ENTRIES - 4) begin
        fail($sformatf("key_ready low with %0d results in the reorder buffer and hits alone offered", in_use));
      end
    end
  endtask

  task automatic take_keys();
    if (key_valid == 2'b10) begin
      fail("bench drove key_valid 2'b10");
    end
    if (window_armed && offering && rst_n && key_ready === 1'b1) begin
      window_armed = 0;
      window_active = 1;
      window_edges = 0;
      window_keys = 0;
      window_start_ns = $realtime;
    end
    if (window_active) begin
      window_edges++;
    end
    if (offering && rst_n && key_ready === 1'b1) begin
      accept(offer_id0, key_seq0);
      if (offer_two) begin
        accept(offer_id1, key_seq1);
      end
      offering = 0;
    end
    if (window_active && window_edges == window_length) begin
      window_active = 0;
      window_end_ns = $realtime;
    end
  endtask

  task automatic check_result(input logic [15:0] seq, input logic [15:0] class_value, input logic hit);
    int id;
    int g;
    logic [15:0] wanted_seq;
    longint accepted_cycle;
    real accepted_ns;
    bit first_lookup;
    if (expect_id.size() == 0) begin
      fail("result offered with no key outstanding");
      return;
    end
    id = expect_id.pop_front();
    wanted_seq = expect_seq.pop_front();
    accepted_cycle = expect_cycle.pop_front();
    accepted_ns = expect_ns.pop_front();
    last_progress = cycle;
    results_total++;
    phase_results++;
    if (seq !== wanted_seq) begin
      fail($sformatf("result carries sequence %h, the oldest key outstanding has %h (flow %0d)", seq, wanted_seq, id));
    end
    g = generation_of(id, class_value);
    if (g < 0 || g > engine.generation) begin
      fail($sformatf("class %h for flow %0d is not the engine's answer under any rules so far", class_value, id));
    end else begin
      for (int newer = g + 1; newer <= engine.generation; newer++) begin
        if (accepted_ns > stale_accept_ns[newer]) begin
          stale_accept_ns[newer] = accepted_ns;
          stale_accept_id[newer] = id;
        end
      end
    end

    // the cache is empty for the first lookup of a flow after a core reset or a flush
    first_lookup = 0;
    foreach (clear_ns[index]) begin
      if (clear_ns[index] > last_accept_ns[id] && clear_ns[index] < accepted_ns) begin
        first_lookup = 1;
      end
    end
    last_accept_ns[id] = accepted_ns;
    if (first_lookup && hit === 1'b1) begin
      fail($sformatf("flow %0d hit on its first lookup after a core reset or a flush", id));
    end

    if (strict_present && hit === 1'b0 && present_mark[id] >= 0 && accepted_cycle > present_mark[id]
        && present_epoch[id] == engine.epoch && present_flushes[id] == ring.flush_writes) begin
      fail($sformatf("flow %0d missed, though its answer was inserted and no entry has been lost", id));
    end

    if (hit === 1'b1 && latest_after >= 0 && accepted_cycle > latest_after && g != engine.last_generation[id]) begin
      fail($sformatf("hit for flow %0d carries the class of rules %0d, its last answer was under rules %0d", id, g,
                     engine.last_generation[id]));
    end

    if (hit === 1'b1) begin
      hits_since_reset++;
      hit_count[id]++;
      if (g >= 0 && !engine.answered_before(id, g, cycle)) begin
        fail($sformatf("hit for flow %0d with a class that the engine had not answered since the core reset", id));
      end
    end else if (hit === 1'b0) begin
      phase_misses++;
      miss_count[id]++;
      if (bounded[id] && engine.last_answer_cycle[id] >= 0 && accepted_cycle > engine.last_answer_cycle[id] + insert_bound) begin
        fail($sformatf("flow %0d accepted %0d cycles after its answer missed, more than the %0d that an insert may take",
                       id, accepted_cycle - engine.last_answer_cycle[id], insert_bound));
      end
      if (report_misses && phase_misses <= 10) begin
        $display("flow %0d accepted in cycle %0d missed", id, accepted_cycle);
      end
    end else begin
      fail("res_hit unknown on a result");
    end
    if (measure_latency && cycle - accepted_cycle > max_latency) begin
      max_latency = int'(cycle - accepted_cycle);
    end
  endtask

  task automatic take_results();
    if (!judged || !rst_n) begin
      res_held = 0;
      return;
    end
    if ($isunknown(res_valid)) begin
      fail("res_valid unknown out of core reset");
      res_held = 0;
      return;
    end
    if (res_valid == 2'b10) begin
      fail("res_valid 2'b10 offered");
    end
    if (res_held) begin
      if (res_valid !== held_valid || res_seq0 !== held_seq0 || res_class0 !== held_class0 || res_hit0 !== held_hit0
          || (held_valid[1] && (res_seq1 !== held_seq1 || res_class1 !== held_class1 || res_hit1 !== held_hit1))) begin
        fail("result withdrawn or changed while res_ready was low");
      end
    end
    if (res_valid[0] && res_ready) begin
      check_result(res_seq0, res_class0, res_hit0);
      if (res_valid[1]) begin
        check_result(res_seq1, res_class1, res_hit1);
      end
    end
    res_held = res_valid[0] && !res_ready;
    held_valid = res_valid;
    held_seq0 = res_seq0;
    held_seq1 = res_seq1;
    held_class0 = res_class0;
    held_class1 = res_class1;
    held_hit0 = res_hit0;
    held_hit1 = res_hit1;
  endtask

  task automatic drive_keys();
    if (!offering && feed.size() > 0 && int'($urandom_range(99, 0)) >= idle_percent) begin
      offer_id0 = feed.pop_front();
      offer_two = feed.size() > 0 && int'($urandom_range(99, 0)) < pair_percent;
      if (offer_two) begin
        offer_id1 = feed.pop_front();
      end
      offering = 1;
      key_valid <= {offer_two, 1'b1};
      key_tuple0 <= make_key(offer_id0);
      if (offer_two) begin
        key_tuple1 <= make_key(offer_id1);
      end else if (!quiet) begin
        key_tuple1 <= {$urandom(), $urandom(), $urandom(), 8'($urandom())};
      end
      key_seq0 <= next_seq;
      key_seq1 <= next_seq + 16'd1;
      next_seq = next_seq + 16'd2;
    end else if (!offering) begin
      key_valid <= 2'b00;

      // idle lanes carry noise that the block must ignore
      if (!quiet) begin
        key_tuple0 <= {$urandom(), $urandom(), $urandom(), 8'($urandom())};
        key_seq0 <= 16'($urandom());
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (since_release < 1000000) begin
        since_release++;
      end
    end else begin
      since_release = 0;
      reset_edges++;
      key_ready_seen = 0;
      last_progress = cycle;
    end
    if (rob_watch) begin
      watch_rob();
    end
    check_readiness();
    take_keys();
    take_results();
    drive_keys();
    res_ready <= int'($urandom_range(99, 0)) < res_ready_percent;
    if (errors > 20) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
    if (!offering && expect_id.size() == 0) begin
      last_progress = cycle;
    end else if (cycle - last_progress > 5000) begin
      fail($sformatf("no key taken and no result given for 5000 cycles (%0d results owed, key_ready %b, %0d answers owed)",
                     expect_id.size(), key_ready, engine.busy_slots()));
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge clk) begin
    int id;
    if (traffic_on && feed.size() < 6) begin
      if (pool.size() == 0 || int'($urandom_range(99, 0)) < traffic_new_percent) begin
        id = new_flow(int'($urandom_range(7, 0)));
        pool.push_back(id);
      end else begin
        id = pool[$urandom_range(pool.size() - 1, 0)];
      end
      feed.push_back(id);
    end
  end

  // steps common to the runs

  function automatic int new_flow(input int slice);
    int id;
    id = 8 * slice_next[slice] + slice;
    slice_next[slice]++;
    if (id >= FLOWS) begin
      fail("bench ran out of flow numbers");
      id = slice;
    end
    return id;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(input int id);
    feed.push_back(id);
  endtask

  task automatic quiesce(input int limit = 30000);
    int waited;
    waited = 0;
    while ((feed.size() > 0 || offering || expect_id.size() > 0 || engine.busy_slots() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("block did not drain within %0d cycles (%0d results outstanding)", limit, expect_id.size()));
    end
    wait_cycles(64);
  endtask

  // inserts can still be queued when the last result leaves, and lookups of their slice starve them
  task automatic settle();
    quiesce();
    wait_cycles(500);
    mark_present();
  endtask

  // Every flow requested since the last flush ended has been answered and inserted by now.
  // A flush that a ring reset cut short may still run, so nothing is marked after one.
  task automatic mark_present();
    if (ring.flush_open || ring.flush_unknown) begin
      return;
    end
    for (int id = 0; id < FLOWS; id++) begin
      if (!never_mark[id] && engine.request_epoch[id] == engine.epoch && engine.request_ns[id] > ring.flush_clear_ns) begin
        present_mark[id] = cycle;
        present_epoch[id] = engine.epoch;
        present_flushes[id] = ring.flush_writes;
      end
    end
  endtask

  function automatic void phase(input string name);
    $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, name);
  endfunction

  task automatic wait_ring_edges(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // waits for every key sent so far to get its result
  task automatic wait_results();
    while (feed.size() > 0 || offering || expect_id.size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic snapshot();
    logic [31:0] status;
    int tickets [7];
    bit ok;
    ring.write(ADDR_CTRL, 32'h2);
    status = 32'h2;
    for (int poll = 0; poll < 20 && status[1]; poll++) begin
      ring.read(ADDR_STATUS, status);
    end
    if (status[1]) begin
      fail("SNAPSHOT_BUSY still set 20 reads after a snapshot");
    end
    for (int index = 0; index < 7; index++) begin
      ring.post_request(0, ADDR_LOOKUPS + 8'(index), '0, tickets[index]);
    end
    for (int index = 0; index < 7; index++) begin
      ring.collect(tickets[index], counter_value[index], ok);
      if (!ok) begin
        fail("counter read lost");
      end
    end
  endtask

  task automatic expect_counter(input string name, input int index, input int wanted);
    if (counter_value[index] !== 32'(wanted)) begin
      fail($sformatf("%s reads %0d, the bench counted %0d", name, counter_value[index], wanted));
    end
  endtask

  task automatic check_counters();
    quiesce();
    snapshot();
    expect_counter("LOOKUPS", 0, lookups_since_reset);
    expect_counter("HITS", 1, hits_since_reset);
    expect_counter("MISSES", 2, lookups_since_reset - hits_since_reset);
    expect_counter("ENGINE_REQUESTS", 3, engine.requests_since_reset);
    expect_counter("DROPPED_ANSWERS", 4, engine.dropped_since_reset);
    if (expected_losses >= 0) begin
      expect_counter("INSERT_LOSSES", 5, expected_losses);
    end
    expect_counter("FLUSHES", 6, flushes_since_reset);
    $display("counters: lookups %0d hits %0d misses %0d requests %0d dropped %0d losses %0d flushes %0d",
             counter_value[0], counter_value[1], counter_value[2], counter_value[3], counter_value[4],
             counter_value[5], counter_value[6]);
  endtask

  task automatic read_status(output logic [31:0] status);
    ring.read(ADDR_STATUS, status);
    if (status[31:3] !== '0) begin
      fail($sformatf("STATUS reads %h, bits 31:3 must be 0", status));
    end
  endtask

  task automatic wait_flush_done();
    logic [31:0] status;
    status = 32'h1;
    for (int poll = 0; poll < 60 && status[0]; poll++) begin
      read_status(status);
    end
    if (status[0]) begin
      fail("FLUSH_BUSY still set 60 reads after a flush");
    end
  endtask

  function automatic void new_rules();
    if (engine.generation + 1 >= GENERATIONS) begin
      fail("bench ran out of rules generations");
    end else begin
      engine.generation++;
    end
  endfunction

  // the control plane changes the rules, then writes FLUSH
  task automatic flush_rules(input bit certain, output real flit_ns);
    int ticket;
    logic [31:0] echo;
    logic [31:0] status;
    bit ok;
    new_rules();
    ring.post_request(1, ADDR_CTRL, 32'h1, ticket);
    ring.collect(ticket, echo, ok);
    flit_ns = ring.ticket_ns[ticket];
    engine.flush_ns.push_back(flit_ns);
    if (certain) begin
      confirm_flush(engine.generation, flit_ns);
      read_status(status);
      if (status[0] !== 1'b1) begin
        fail("FLUSH_BUSY not set just after a FLUSH write");
      end
    end
  endtask

  task automatic confirm_flush(input int g, input real flit_ns);
    flush_generation.push_back(g);
    flush_flit_ns.push_back(flit_ns);
    quiet_from_ns.push_back(flit_ns + intake_stop_ns);
    quiet_to_ns.push_back(flit_ns + 256.0 * period_ns);
    clear_ns.push_back(flit_ns + intake_stop_ns);
    flushes_since_reset++;
  endtask

  // a point inside a clk cycle that is clear of both clocks' edges
  task automatic mid_cycle(input real fraction);
    real half;
    real offset;
    @(posedge clk);
    #(fraction * period_ns);
    half = ring_period_ns / 2.0;
    offset = $realtime - ring_phase_ns - half * $floor(($realtime - ring_phase_ns) / half);
    if (offset < 0.02 || offset > half - 0.02) begin
      #0.05;
    end
  endtask

  task automatic assert_core_reset();
    rst_n = 0;
    expect_id.delete();
    expect_seq.delete();
    expect_cycle.delete();
    expect_ns.delete();
    lookups_since_reset = 0;
    hits_since_reset = 0;
    flushes_since_reset = 0;
    quiet_from_ns.delete();
    quiet_to_ns.delete();
    clear_ns.push_back($realtime);
    if (expected_losses > 0) begin
      expected_losses = 0;
    end
    res_held = 0;
    #0.001;
    if (judged) begin
      if (key_ready !== 1'b0 || eng_rsp_ready !== 1'b0) begin
        fail("key_ready or eng_rsp_ready did not fall as rst_n was asserted");
      end
      if (res_valid !== 2'b00 || eng_req_valid !== 1'b0) begin
        fail("res_valid or eng_req_valid did not fall as rst_n was asserted");
      end
    end
  endtask

  // holds the resets for the interface's minimum, then releases them early in a ring cycle
  task automatic reset_pulse(input bit core, input bit ring_side);
    longint clk_start;
    longint ring_start;
    clk_start = cycle;
    ring_start = ring.edges;
    if (ring_side) begin
      ring_rst_n = 0;
    end
    if (core) begin
      assert_core_reset();
    end
    while (cycle - clk_start < reset_clk_edges || ring.edges - ring_start < reset_ring_edges) begin
      @(posedge clk);
    end
    if (ring_side) begin
      @(posedge ring_clk);
    end
    mid_cycle(0.37);
    if (!judged) begin
      judged = 1;
      engine.judge = 1;
      ring.judge = 1;
    end
    rst_n = 1;
    ring_rst_n = 1;
  endtask

  // the runs that reset in mid-traffic must really offer keys and answers as each reset ends
  task automatic expect_first_cycle_accesses();
    $display("%0d core resets ended with a key offered in their first cycle, %0d with an engine answer",
             first_cycle_keys, first_cycle_answers);
    if (first_cycle_keys < core_releases - 1 || first_cycle_answers == 0) begin
      fail("core resets ended without keys or engine answers offered in their first cycle");
    end
  endtask

  task automatic wait_key_ready();
    int waited;
    waited = 0;
    while (key_ready !== 1'b1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic start();
    reset_pulse(1, 1);
    wait_key_ready();
    ring.foreign_percent = 25;
  endtask

  task automatic finish_run();
    real bound;
    wait_results();
    wait_cycles(8);
    foreach (flush_generation[index]) begin
      bound = flush_flit_ns[index] + intake_stop_ns;
      if (stale_accept_ns[flush_generation[index]] > bound) begin
        fail($sformatf("flow %0d accepted at %0.3f ns, after the flush at %0.3f ns had stopped intake, got a class of older rules",
                       stale_accept_id[flush_generation[index]], stale_accept_ns[flush_generation[index]],
                       flush_flit_ns[index]));
      end
    end
    if (expect_id.size() != 0) begin
      fail("keys left without results");
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d results, %0d errors", test_name, results_total, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs

  task automatic test_workload();
    int warm [8][$];
    int window = 2000;
    int probes;
    real idle_start_ns;
    real idle_end_ns;
    int id0;
    int id1;
    wide_keys = 1;
    engine.delay_min = 1;
    engine.delay_max = 24;
    pair_percent = 100;
    quiet = 1;
    engine.quiet = 1;
    ring.quiet = 1;

    // warm-up, slices in turn
    for (int slice = 0; slice < 8; slice++) begin
      for (int n = 0; n < 32; n++) begin
        warm[slice].push_back(new_flow(slice));
      end
    end
    for (int n = 0; n < 32; n++) begin
      for (int slice = 0; slice < 8; slice++) begin
        send(warm[slice][n]);
      end
    end
    settle();

    // hit latency without contention
    measure_latency = 1;
    for (probes = 0; probes < 24; probes++) begin
      pair_percent = probes < 16 ? 0 : 100;
      send(warm[probes % 8][$urandom_range(31, 0)]);
      if (probes >= 16) begin
        send(warm[(probes + 3) % 8][$urandom_range(31, 0)]);
      end
      wait_results();
      wait_cycles(6);
    end
    measure_latency = 0;
    $display("FIGURE hit_latency_cycles %0d", max_latency);
    if (max_latency > 16) begin
      fail($sformatf("hit latency %0d cycles, more than 16", max_latency));
    end

    // sustained hits, lanes of a transfer on different slices
    pair_percent = 100;
    phase_misses = 0;
    phase_results = 0;
    report_misses = 1;
    for (int c = 0; c < window + 64; c++) begin
      id0 = warm[(2 * c) % 8][$urandom_range(31, 0)];
      id1 = warm[(2 * c + 1) % 8][$urandom_range(31, 0)];
      send(id0);
      send(id1);
    end
    window_length = window;
    window_armed = 1;
    while (window_armed || window_active) begin
      @(posedge clk);
    end
    $display("FIGURE lookups_per_cycle %0.3f", real'(window_keys) / real'(window));
    $display("FIGURE load_start_ns %0.3f", window_start_ns);
    $display("FIGURE load_end_ns %0.3f", window_end_ns);
    if (window_keys != 2 * window) begin
      fail($sformatf("%0d keys taken in %0d cycles of spread hits, expected two per cycle", window_keys, window));
    end
    quiesce();
    if (phase_misses > 0) begin
      $display("%0d of %0d lookups of warmed flows missed", phase_misses, phase_results);
    end

    // power-save state, ports down and clocks running
    ring.foreign_percent = 0;
    wait_cycles(64);
    idle_start_ns = $realtime;
    wait_cycles(1000);
    idle_end_ns = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    ring.foreign_percent = 25;
    check_counters();
    if (phase_misses > int'(counter_value[5])) begin
      fail($sformatf("%0d warmed flows missed with %0d insert losses", phase_misses, counter_value[5]));
    end
  endtask

  task automatic expect_requests(input int id, input int wanted);
    if (engine.request_count[id] != wanted) begin
      fail($sformatf("flow %0d made %0d engine requests, expected %0d", id, engine.request_count[id], wanted));
    end
  endtask

  task automatic test_miss_park();
    int flows [$];
    int id;
    engine.delay_min = 1;
    engine.delay_max = 24;

    // back-to-back misses of one flow
    pair_percent = 0;
    for (int slice = 0; slice < 8; slice++) begin
      id = new_flow(slice);
      flows.push_back(id);
      repeat (6) send(id);
    end
    quiesce();

    // one key on both lanes
    pair_percent = 100;
    for (int slice = 0; slice < 8; slice++) begin
      id = new_flow(slice);
      flows.push_back(id);
      send(id);
      send(id);
    end
    quiesce();

    // answers out of order, later packets parked
    pair_percent = 50;
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 8; n++) begin
        if (round == 0) begin
          flows.push_back(new_flow(n));
        end
        send(flows[16 + n]);
      end
    end
    quiesce();

    // answer meets a miss of its flow at the table, over every answer delay
    pair_percent = 0;
    for (int delay = 1; delay <= 24; delay++) begin
      engine.fixed_delay = delay;
      id = new_flow(delay % 8);
      flows.push_back(id);
      repeat (40) send(id);
      quiesce(4000);
    end
    engine.fixed_delay = 0;

    foreach (flows[index]) begin
      expect_requests(flows[index], 1);
    end

    // every flow is in the cache now
    settle();
    pair_percent = 50;
    phase_misses = 0;
    report_misses = 1;
    foreach (flows[index]) begin
      send(flows[index]);
    end
    check_counters();
    if (phase_misses > int'(counter_value[5])) begin
      fail($sformatf("%0d inserted flows missed with %0d insert losses", phase_misses, counter_value[5]));
    end
  endtask

  task automatic test_pmt_full();
    int flows [$];
    int fresh [$];
    wide_keys = 1;
    engine.delay_min = 16;
    engine.delay_max = 24;
    pair_percent = 100;
    idle_percent = 0;
    for (int n = 0; n < 128; n++) begin
      flows.push_back(new_flow(n % 8));
      send(flows[n]);
    end
    settle();

    // again, mixed with new flows
    phase_misses = 0;
    for (int n = 0; n < 64; n++) begin
      fresh.push_back(new_flow((n * 3) % 8));
    end
    for (int n = 0; n < 128; n++) begin
      send(flows[n]);
      if (n % 2 == 1) begin
        send(fresh[n / 2]);
      end
    end
    quiesce();
    foreach (fresh[index]) begin
      expect_requests(fresh[index], 1);
    end
    foreach (flows[index]) begin
      expect_requests(flows[index], 1);
    end
    check_counters();
    if (phase_misses != 64 && phase_misses > 64 + int'(counter_value[5])) begin
      fail($sformatf("%0d misses in the second pass, 64 new flows and %0d insert losses", phase_misses, counter_value[5]));
    end
  endtask

  task automatic test_stash_load();
    int flows [$];
    int losses;
    strict_present = 0;
    expected_losses = -1;
    engine.delay_min = 1;
    engine.delay_max = 4;
    pair_percent = 50;

    // every flow that was not lost must hit, at 920 and at 1000 flows in one slice
    for (int stage = 0; stage < 2; stage++) begin
      report_misses = 0;
      while (flows.size() < 920 + 80 * stage) begin
        flows.push_back(new_flow(5));
        send(flows[flows.size() - 1]);
      end
      quiesce(60000);
      wait_cycles(500);
      snapshot();
      losses = int'(counter_value[5]);
      $display("%0d flows sent to slice 5, %0d insert losses", flows.size(), losses);
      phase_misses = 0;
      report_misses = 1;
      foreach (flows[index]) begin
        send(flows[index]);
      end
      settle();
      snapshot();
      if (phase_misses > int'(counter_value[5])) begin
        fail($sformatf("%0d of %0d flows missed in slice 5 with %0d insert losses", phase_misses, flows.size(),
                       counter_value[5]));
      end
    end
    $display("FIGURE slice_entries %0d", flows.size() - losses);
    $display("FIGURE slice_load_pct %0.1f", 100.0 * real'(flows.size() - losses) / 1024.0);
    $display("FIGURE insert_losses %0d", losses);
    check_counters();
  endtask

  task automatic test_flush();
    int warm [$];
    int fresh [$];
    real flit_ns;
    int release_cycles [6] = '{30, 70, 110, 160, 220, 300};
    wide_keys = 1;
    engine.delay_min = 1;
    engine.delay_max = 24;
    pair_percent = 50;
    for (int n = 0; n < 64; n++) begin
      warm.push_back(new_flow(n % 8));
      send(warm[n]);
    end
    quiesce();

    for (int round = 0; round < 6; round++) begin
      // fill the miss table and keep the engine from taking requests
      engine.ready_percent = 0;
      engine.delay_min = round % 2 == 0 ? 18 : 1;
      engine.delay_max = round % 2 == 0 ? 24 : 6;
      fresh.delete();
      for (int n = 0; n < 24; n++) begin
        fresh.push_back(new_flow((n + round) % 8));
      end
      foreach (fresh[index]) begin
        send(fresh[index]);
        send(warm[$urandom_range(63, 0)]);
      end
      foreach (fresh[index]) begin
        send(fresh[index]);
      end
      wait_cycles(60);

      flush_rules(1, flit_ns);
      for (int n = 0; n < 16; n++) begin
        send(new_flow(n % 8));
        send(warm[$urandom_range(63, 0)]);
      end
      while ($realtime < flit_ns + release_cycles[round] * period_ns) begin
        @(posedge clk);
      end
      engine.ready_percent = 100;
      wait_flush_done();
      quiesce();
    end

    // everything now answers under the last rules, first as misses and then as hits
    foreach (warm[index]) begin
      send(warm[index]);
    end
    settle();
    foreach (warm[index]) begin
      send(warm[index]);
    end
    check_counters();
  endtask

  task automatic test_backpressure();
    wide_keys = 1;
    engine.delay_min = 1;
    engine.delay_max = 24;
    engine.ready_percent = 50;
    res_ready_percent = 50;
    pair_percent = 50;
    idle_percent = 20;
    traffic_new_percent = 25;
    traffic_on = 1;
    wait_cycles(2500);
    engine.ready_percent = 30;
    res_ready_percent = 20;
    idle_percent = 0;
    wait_cycles(1500);
    traffic_on = 0;
    engine.ready_percent = 100;
    res_ready_percent = 100;
    check_counters();
  endtask

  task automatic test_reset_core();
    int ticket;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] command;
    longint ring_mark;
    real offset_ns;
    engine.delay_min = 16;
    engine.delay_max = 24;
    traffic_new_percent = 30;
    pair_percent = 50;
    ring.write(ADDR_SCRATCH, 32'h5ca1ab1e);
    traffic_on = 1;

    for (int round = 0; round < 8; round++) begin
      wait_cycles(150 + 37 * round);

      // a command crossing to the core and engine answers on their way when the reset asserts
      command = round % 4 == 3 ? 32'h2 : (round % 2 == 0 ? 32'h1 : 32'h3);
      if (command[0]) begin
        new_rules();
      end
      ring.post_request(1, ADDR_CTRL, command, ticket);
      while (ring.ticket_edge[ticket] == 0) begin
        @(posedge clk);
      end
      if (command[0]) begin
        engine.flush_ns.push_back(ring.ticket_ns[ticket]);
      end
      offset_ns = 0.3 + round * 12.0 + real'($urandom_range(100, 0)) / 100.0;
      while ($realtime < ring.ticket_ns[ticket] + offset_ns) begin
        #0.1;
      end
      mid_cycle(0.2 + 0.6 * real'($urandom_range(100, 0)) / 100.0);
      ring_mark = ring.edges;
      fork
        reset_pulse(1, 0);
        begin
          while (ring.edges < ring_mark + 3) begin
            @(posedge ring_clk);
          end
          read_status(status);
          if (status[1:0] !== 2'b00) begin
            fail($sformatf("STATUS %h shows a command busy 4 ring cycles into the core reset", status));
          end
          ring.read(ADDR_ID, data);
          ring.read(ADDR_SCRATCH, data);
        end
      join
      wait_key_ready();
      wait_cycles(200);
      if (round % 2 == 1) begin
        traffic_on = 0;
        check_counters();
        traffic_on = 1;
      end
    end
    traffic_on = 0;
    quiesce();
    expect_first_cycle_accesses();
  endtask

  // ring reset at a point swept across a command's handshake. The node must drop the
  // flits of the two cycles after release and serve the third.
  task automatic ring_reset_trial(input logic [31:0] command, input real offset_ns);
    int ticket;
    int probe [4];
    logic [31:0] data;
    real flit_ns;
    bit ok;
    ring.write(ADDR_SCRATCH, 32'h1000_0000 | 32'($urandom()));
    if (command[0]) begin
      new_rules();
    end
    ring.post_request(1, ADDR_CTRL, command, ticket);
    while (ring.ticket_edge[ticket] == 0) begin
      @(posedge clk);
    end
    flit_ns = ring.ticket_ns[ticket];
    if (command[0]) begin
      engine.flush_ns.push_back(flit_ns);
    end
    while ($realtime < flit_ns + offset_ns) begin
      #0.1;
    end
    mid_cycle(0.5);
    reset_pulse(0, 1);
    for (int n = 0; n < 3; n++) begin
      ring.post_request(0, ADDR_ID, '0, probe[n]);
    end
    ring.post_request(0, ADDR_SCRATCH, '0, probe[3]);
    for (int n = 0; n < 4; n++) begin
      ring.collect(probe[n], data, ok);
      if (ok != (n >= 2)) begin
        fail($sformatf("ring flit %0d cycles after the ring reset was %s", n + 1, ok ? "taken" : "lost"));
      end
    end
  endtask

  task automatic test_reset_ring();
    logic [31:0] flushes_before;
    logic [31:0] status;
    real offset_ns;
    engine.delay_min = 1;
    engine.delay_max = 24;
    traffic_new_percent = 15;
    pair_percent = 50;
    idle_percent = 40;
    traffic_on = 1;
    wait_cycles(100);
    snapshot();
    flushes_before = counter_value[6];

    // the flush either runs to its end or never starts
    for (int trial = 0; trial < 36; trial++) begin
      offset_ns = trial < 16 ? 0.3 + trial * 6.25 : 100.0 + (trial - 16) * 20.0;
      offset_ns += real'($urandom_range(100, 0)) / 100.0;
      ring_reset_trial(32'h1, offset_ns);
      wait_flush_done();
      wait_cycles(420);
      snapshot();
      if (counter_value[6] == flushes_before + 1) begin
        confirm_flush(engine.generation, engine.flush_ns[engine.flush_ns.size() - 1]);
        quiet_from_ns.delete();
        quiet_to_ns.delete();
      end else if (counter_value[6] != flushes_before) begin
        fail($sformatf("FLUSHES went from %0d to %0d over one FLUSH write", flushes_before, counter_value[6]));
      end
      flushes_before = counter_value[6];
    end

    // a snapshot cut short leaves neither command busy
    for (int trial = 0; trial < 8; trial++) begin
      ring_reset_trial(32'h2, 0.3 + trial * 20.0 + real'($urandom_range(100, 0)) / 100.0);
      wait_ring_edges(4);
      read_status(status);
      if (status[1:0] !== 2'b00) begin
        fail($sformatf("STATUS %h after a ring reset with no command written since", status));
      end
    end
    traffic_on = 0;
    check_counters();
  endtask

  task automatic test_reset_both();
    int probe [3];
    logic [31:0] data;
    bit ok;
    wide_keys = 1;
    engine.delay_min = 16;
    engine.delay_max = 24;
    traffic_new_percent = 30;
    pair_percent = 50;
    traffic_on = 1;
    for (int round = 0; round < 3; round++) begin
      ring.write(ADDR_SCRATCH, 32'hfeed_0000 | 32'(round));
      wait_cycles(250);
      mid_cycle(0.25 + 0.5 * real'($urandom_range(100, 0)) / 100.0);
      reset_pulse(1, 1);
      for (int n = 0; n < 3; n++) begin
        ring.post_request(0, ADDR_SCRATCH, '0, probe[n]);
      end
      for (int n = 0; n < 3; n++) begin
        ring.collect(probe[n], data, ok);
        if (ok != (n == 2)) begin
          fail($sformatf("ring flit %0d cycles after both resets was %s", n + 1, ok ? "taken" : "lost"));
        end
      end
      ring.read(ADDR_ID, data);
      wait_key_ready();
      wait_cycles(300);
      traffic_on = 0;
      check_counters();
      traffic_on = 1;
    end
    traffic_on = 0;
    quiesce();
    expect_first_cycle_accesses();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [7:0] unused [9] = '{8'h04, 8'h05, 8'h06, 8'h07, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'hFF};
    flit_t flit;
    int tickets [3];
    bit ok;
    real flit_ns;
    longint ring_mark;
    wide_keys = 1;
    engine.delay_min = 1;
    engine.delay_max = 24;
    traffic_new_percent = 30;

    phase("identity, scratch and unused addresses");
    ring.read(ADDR_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %h", data));
    end
    ring.read(ADDR_CTRL, data);
    foreach (unused[index]) begin
      ring.write(unused[index], 32'($urandom()));
      ring.read(unused[index], data);
    end
    for (int n = 0; n < 34; n++) begin
      data = n < 32 ? 32'h1 << n : (n == 32 ? 32'hffff_ffff : 32'($urandom()));
      ring.write(ADDR_SCRATCH, data);
      ring.read(ADDR_SCRATCH, data);
    end
    read_status(status);
    if (status[2:0] !== 3'b100) begin
      fail($sformatf("STATUS reads %h when idle and ready", status));
    end

    phase("foreign flits");
    flit = '{valid: 1, resp: 0, write: 1, node: ring_node_id ^ 4'h8, addr: ADDR_SCRATCH, data: 32'hbad0_0001};
    ring.post(flit, tickets[0]);
    flit = '{valid: 1, resp: 1, write: 1, node: ring_node_id, addr: ADDR_SCRATCH, data: 32'hbad0_0002};
    ring.post(flit, tickets[1]);
    flit = '{valid: 1, resp: 1, write: 0, node: ring_node_id, addr: ADDR_CTRL, data: 32'h0000_0001};
    ring.post(flit, tickets[2]);
    for (int n = 0; n < 3; n++) begin
      ring.collect(tickets[n], data, ok);
    end
    ring.read(ADDR_SCRATCH, data);

    phase("counters");
    traffic_on = 1;
    wait_cycles(400);
    traffic_on = 0;
    check_counters();

    phase("counters during a snapshot");
    traffic_on = 1;
    wait_cycles(150);
    traffic_on = 0;
    quiesce();
    ring.post_request(1, ADDR_CTRL, 32'h2, tickets[0]);
    ring.post_request(0, ADDR_LOOKUPS, '0, tickets[1]);
    ring.post_request(0, ADDR_STATUS, '0, tickets[2]);
    ring.collect(tickets[0], data, ok);
    ring.collect(tickets[1], data, ok);
    ring.collect(tickets[2], status, ok);
    if (status[1] === 1'b1 && data !== '0) begin
      fail($sformatf("LOOKUPS read %0d while SNAPSHOT_BUSY was set", data));
    end
    wait_cycles(200);
    check_counters();

    phase("second FLUSH while busy");
    flush_rules(1, flit_ns);
    ring.write(ADDR_CTRL, 32'h1);
    wait_flush_done();
    check_counters();

    phase("FLUSH and SNAPSHOT in one write");
    traffic_on = 1;
    wait_cycles(150);
    traffic_on = 0;
    quiesce();
    new_rules();
    ring.post_request(1, ADDR_CTRL, 32'h3, tickets[0]);
    ring.collect(tickets[0], data, ok);
    confirm_flush(engine.generation, ring.ticket_ns[tickets[0]]);
    engine.flush_ns.push_back(ring.ticket_ns[tickets[0]]);
    read_status(status);
    if (status[0] !== 1'b1) begin
      fail("FLUSH_BUSY not set after a write of FLUSH and SNAPSHOT");
    end
    wait_flush_done();
    status = 32'h2;
    for (int poll = 0; poll < 20 && status[1]; poll++) begin
      read_status(status);
    end
    ring.read(ADDR_LOOKUPS, data);
    if (data !== 32'(lookups_since_reset)) begin
      fail($sformatf("LOOKUPS after a write of FLUSH and SNAPSHOT reads %0d, the bench counted %0d", data, lookups_since_reset));
    end
    check_counters();

    phase("answers on free tags");
    for (int tag = 0; tag < 8; tag++) begin
      engine.inject_answer(tag);
      wait_cycles(1);
    end
    quiesce();

    // eight new flows take every table entry, and none of their requests is transferred
    phase("answers on requests not yet transferred");
    engine.ready_percent = 0;
    pair_percent = 50;
    for (int slice = 0; slice < 8; slice++) begin
      send(new_flow(slice));
    end
    wait_cycles(80);
    if (eng_req_valid !== 1'b1) begin
      fail("no engine request offered with eight new flows waiting");
    end
    for (int tag = 0; tag < 8; tag++) begin
      engine.inject_answer(tag);
      wait_cycles(1);
    end
    wait_cycles(20);
    engine.ready_percent = 100;
    quiesce();
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    check_counters();

    phase("long core reset");
    mid_cycle(0.5);
    ring_mark = ring.edges;
    fork
      begin
        assert_core_reset();
        while (ring.edges < ring_mark + 22) begin
          @(posedge ring_clk);
        end
        mid_cycle(0.4);
        rst_n = 1;
      end
      begin
        while (ring.edges < ring_mark + 6) begin
          @(posedge ring_clk);
        end
        read_status(status);
        if (status[2:0] !== 3'b000) begin
          fail($sformatf("STATUS reads %h six ring cycles into a core reset", status));
        end
        ring.read(ADDR_LOOKUPS, data);
        if (data !== '0) begin
          fail("LOOKUPS not 0 while the core is in reset");
        end
        ring.write(ADDR_CTRL, 32'h3);
        read_status(status);
        if (status[2:0] !== 3'b000) begin
          fail($sformatf("STATUS reads %h after a command written in core reset", status));
        end
      end
    join
    ring_mark = ring.edges;
    while (ring.edges < ring_mark + 2) begin
      @(posedge ring_clk);
    end
    read_status(status);
    if (status[2] !== 1'b0) begin
      fail("CORE_READY set before the sweep after the core reset could have ended");
    end
    wait_key_ready();
    status = '0;
    for (int poll = 0; poll < 10 && !status[2]; poll++) begin
      read_status(status);
    end
    if (status[2] !== 1'b1) begin
      fail("CORE_READY not set after the sweep");
    end
    traffic_on = 1;
    wait_cycles(200);
    traffic_on = 0;
    check_counters();
  endtask

  task automatic test_flow_burst();
    int others [8];
    int flows [$];
    int id;
    wide_keys = 1;
    engine.delay_min = 1;
    engine.delay_max = 24;
    pair_percent = 100;
    for (int slice = 0; slice < 8; slice++) begin
      others[slice] = new_flow(slice);
      send(others[slice]);
    end
    quiesce();

    // a packet of the flow in every cycle, lane 1 on another slice
    insert_bound = INSERT_BOUND;
    for (int slice = 0; slice < 8; slice++) begin
      id = new_flow(slice);
      flows.push_back(id);
      bounded[id] = 1;
      for (int n = 0; n < 64; n++) begin
        send(id);
        send(others[(slice + 1 + n % 7) % 8]);
      end
      quiesce(4000);
      expect_requests(id, 1);
    end

    // A lookup in every cycle to the slice, mostly of another flow, so that the insert's
    // steps wait for their turn and then take the SRAMs from lookups of other keys. The
    // answer comes at once, so that no packet parks and the reorder buffer keeps taking keys.
    engine.fixed_delay = 1;
    for (int slice = 0; slice < 8; slice++) begin
      id = new_flow(slice);
      flows.push_back(id);
      bounded[id] = 1;
      for (int n = 0; n < 140; n++) begin
        send(n == 0 || (n >= 100 && n % 4 == 0) ? id : others[slice]);
        send(others[(slice + 1 + n % 7) % 8]);
      end
      quiesce(4000);
      expect_requests(id, 1);
    end
    engine.fixed_delay = 0;

    // the flow on both lanes in every cycle
    for (int round = 0; round < 2; round++) begin
      id = new_flow(round * 5);
      flows.push_back(id);
      repeat (96) send(id);
      quiesce(4000);
      expect_requests(id, 1);
    end
    check_counters();
  endtask

  function automatic int sum_hits(input int flows [$]);
    int total = 0;
    foreach (flows[index]) begin
      total += hit_count[flows[index]];
    end
    return total;
  endfunction

  function automatic int sum_requests(input int flows [$]);
    int total = 0;
    foreach (flows[index]) begin
      total += engine.request_count[flows[index]];
    end
    return total;
  endfunction

  // waits until key_ready has stayed low for a while with a key offered
  task automatic wait_intake_stop();
    int low = 0;
    int waited = 0;
    while (low < 64 && waited < 2000) begin
      @(posedge clk);
      low = key_ready === 1'b1 ? 0 : low + 1;
      waited++;
    end
    if (low < 64) begin
      fail("key_ready did not fall with res_ready held low");
    end
  endtask

  // a step's inserts end before the next step starts, so that the model takes them in each slice's order
  task automatic insert_step(input int ids [$]);
    foreach (ids[n]) begin
      send(ids[n]);
    end
    quiesce();
    wait_cycles(40);
    foreach (ids[n]) begin
      void'(model_insert(ids[n] % 8, ids[n]));
    end
  endtask

  // Each key's late miss reaches the table after the key's entry has been taken by another
  // flow, so the key is requested again, and the answer under newer rules must update it in
  // place. The four movers are inserted in between and push the keys into the last stash slots.
  task automatic update_in_stash(input int keys [$], input int movers [$]);
    int others [$];
    int waited;
    bit asked;
    engine.fixed_delay = 24;
    pair_percent = 0;
    foreach (keys[n]) begin
      send(keys[n]);
    end
    foreach (keys[n]) begin
      while (engine.request_count[keys[n]] == 0) begin
        @(posedge clk);
      end
    end
    engine.ready_percent = 0;

    // the table fills with requests that the engine does not take, one more miss waits at its head and the late misses behind it
    foreach (movers[n]) begin
      send(movers[n]);
    end
    for (int n = keys.size() + movers.size(); n <= 8; n++) begin
      others.push_back(new_flow(0));
      send(others[others.size() - 1]);
    end
    foreach (keys[n]) begin
      send(keys[n]);
    end
    foreach (keys[n]) begin
      while (engine.last_answer_cycle[keys[n]] < 0) begin
        @(posedge clk);
      end
    end
    wait_cycles(150);

    // the waiting miss takes the first key's filled entry, and each late miss the next one to fill
    new_rules();
    engine.ready_percent = 100;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      asked = 1;
      foreach (keys[n]) begin
        asked = asked && engine.request_count[keys[n]] == 2;
      end
    end while (!asked && waited < 800);
    quiesce();
    wait_cycles(200);
    engine.fixed_delay = 0;
    pair_percent = 100;

    foreach (keys[n]) begin
      expect_requests(keys[n], 2);
      void'(model_insert(0, keys[n]));
    end
    foreach (movers[n]) begin
      void'(model_insert(0, movers[n]));
    end
    foreach (others[n]) begin
      void'(model_insert(0, others[n]));
    end
    foreach (keys[n]) begin
      if (model_stash[0].size() != STASH_ENTRIES || model_stash[0][STASH_ENTRIES - keys.size() + n] != keys[n]) begin
        fail($sformatf("flow %0d is not in stash slot %0d of slice 0 by the insert rules", keys[n],
                       STASH_ENTRIES - keys.size() + n));
      end
    end
  endtask

  function automatic int model_loss_total();
    int total = 0;
    for (int slice = 0; slice < 8; slice++) begin
      total += model_losses[slice];
    end
    return total;
  endfunction

  task automatic test_capacity();
    logic [103:0] base;
    logic [103:0] key;
    int groups = 8;
    logic [103:0] group_base;
    logic [255:0] used [WAYS];
    bit clash;
    int draws;
    int outside [8][$];
    int same [8][$];
    int probe [8][$];
    int tracked [$];
    int misses_before [FLOWS];
    int ids [$];
    int lost [$];
    int id;
    int hits;
    int in_use;
    wide_keys = 1;
    engine.delay_min = 1;
    engine.delay_max = 24;
    model_clear();

    // Per slice, 13 keys share one index in every way, and each group of four others shares
    // an index that no other group uses in that way. The first group sits on the complement
    // of every index of the 13. A last group of five, the probe, is kept out of the later phases.
    for (int slice = 0; slice < 8; slice++) begin
      for (int way = 0; way < WAYS; way++) begin
        used[way] = '0;
      end
      for (int group = 0; group <= groups + 1; group++) begin
        draws = 0;
        do begin
          if (group == 1) begin
            group_base = base ^ {48'd0, 8'hFF, 48'd0};
          end else begin
            group_base = {$urandom(), $urandom(), $urandom(), 8'($urandom())};
            group_base[2:0] = group_base[2:0] ^ slice_of_key(group_base) ^ 3'(slice);
          end

          // the seventh and eighth of the 13, which are updated in the stash, then have ones in bit 39, and the eighth in bit 71
          if (group == 0) begin
            group_base[39] = 1'b0;
            group_base[71] = 1'b1;
          end
          clash = 0;
          for (int way = 0; way < WAYS; way++) begin
            clash = clash | used[way][way_index(group_base, way)];
          end
          draws++;
        end while (clash && draws < 100);
        if (group == 0) begin
          base = group_base;
        end
        if (clash || (group == 1 && way_index(group_base, 0) != ~way_index(base, 0))) begin
          fail("bench could not build a set of way indexes");
        end
        for (int way = 0; way < WAYS; way++) begin
          used[way][way_index(group_base, way)] = 1'b1;
        end
        for (int variant = 0; variant < (group == 0 ? 13 : (group > groups ? WAYS + 1 : WAYS)); variant++) begin
          id = new_flow(slice);
          key = same_index_key(group_base, variant);
          fixed_key[id] = key;
          if (group == 0) begin
            same[slice].push_back(id);
            never_mark[id] = 1;
          end else if (group > groups) begin
            probe[slice].push_back(id);
            never_mark[id] = 1;
          end else begin
            outside[slice].push_back(id);
          end
          if (slice_of_key(key) != 3'(slice)) begin
            fail($sformatf("bench built a key for slice %0d that lands in slice %0d", slice, slice_of_key(key)));
          end
          for (int way = 0; way < WAYS; way++) begin
            if (way_index(key, way) != way_index(group_base, way)) begin
              fail($sformatf("bench built a key with the wrong index in way %0d", way));
            end
          end
        end
      end
    end

    // the n-th key of every group goes to way n
    phase("groups of four keys on one index in every way");
    pair_percent = 100;
    for (int variant = 0; variant < WAYS; variant++) begin
      ids.delete();
      for (int slice = 0; slice < 8; slice++) begin
        for (int group = 0; group < groups; group++) begin
          ids.push_back(outside[slice][group * WAYS + variant]);
        end
        ids.push_back(probe[slice][variant]);
      end
      insert_step(ids);
    end

    // Four ways and eight stash entries hold twelve of them, so exactly one is lost. Which
    // one depends only on the order of inserts while every age is equal.
    phase("thirteen keys on one index in every way");
    for (int n = 0; n < 13; n++) begin
      if (n == STASH_ENTRIES + WAYS) begin
        update_in_stash(same[0][6:7], same[0][8:11]);
      end
      ids.delete();
      for (int slice = 0; slice < 8; slice++) begin
        if (slice > 0 || n < 6 || n >= STASH_ENTRIES + WAYS) begin
          ids.push_back(same[slice][n]);
        end
      end
      insert_step(ids);
    end
    mark_present();
    latest_after = cycle;

    // two requests of slice 0 were updates in place
    expected_losses = -2;
    for (int slice = 0; slice < 8; slice++) begin
      expected_losses += sum_requests(same[slice]) - (WAYS + STASH_ENTRIES);
    end
    if (expected_losses != 8 || model_loss_total() != 8) begin
      fail($sformatf("%0d engine requests for 104 new flows, and %0d losses by the insert rules", expected_losses + 98,
                     model_loss_total()));
    end

    // With the stash full, the fifth probe key moves eight times within its group and drops
    // the key in the way two after the rotating pointer.
    phase("fifth key on the indexes of a group");
    ids.delete();
    for (int slice = 0; slice < 8; slice++) begin
      ids.push_back(probe[slice][WAYS]);
    end
    insert_step(ids);
    expected_losses = model_loss_total();
    snapshot();
    expect_counter("INSERT_LOSSES", 5, expected_losses);

    // The engine is held while a slice's keys are looked up, so that a lost key's new
    // request cannot be inserted before the last lookup. Exactly the keys that the model
    // has lost must miss. Their inserts then run one in each group, and those two commute,
    // since each moves eight times within its own indexes.
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < 8; slice++) begin
        engine.ready_percent = 0;
        hits = sum_hits(same[slice]);
        tracked = {same[slice], probe[slice]};
        foreach (tracked[n]) begin
          misses_before[tracked[n]] = miss_count[tracked[n]];
          send(tracked[n]);
        end
        foreach (outside[slice][n]) begin
          send(outside[slice][n]);
        end
        while (feed.size() > 0 || offering) begin
          @(posedge clk);
        end
        wait_cycles(40);
        engine.ready_percent = 100;
        quiesce();
        hits = sum_hits(same[slice]) - hits;
        if (hits != WAYS + STASH_ENTRIES) begin
          fail($sformatf("%0d of 13 keys that share their indexes hit in slice %0d, expected %0d", hits, slice,
                         WAYS + STASH_ENTRIES));
        end
        lost.delete();
        foreach (tracked[n]) begin
          if (!model_holds(slice, tracked[n])) begin
            lost.push_back(tracked[n]);
          end
          if ((miss_count[tracked[n]] != misses_before[tracked[n]]) == model_holds(slice, tracked[n])) begin
            fail($sformatf("flow %0d in slice %0d %0s, but the insert rules %0s it", tracked[n], slice,
                           miss_count[tracked[n]] != misses_before[tracked[n]] ? "missed" : "hit",
                           model_holds(slice, tracked[n]) ? "keep" : "have lost"));
          end
        end
        if (slice == 0) begin
          $display("slice 0, round %0d: the insert rules have dropped %0d of the tracked flows", round, lost.size());
        end
        foreach (lost[n]) begin
          void'(model_insert(slice, lost[n]));
        end
      end
    end
    settle();

    // the 13 keys keep twelve entries and the probe four, and every other request but the updates lost one
    expected_losses = -2;
    for (int slice = 0; slice < 8; slice++) begin
      expected_losses += sum_requests(same[slice]) + sum_requests(probe[slice]) - (2 * WAYS + STASH_ENTRIES);
    end
    if (expected_losses != model_loss_total()) begin
      fail($sformatf("%0d insert losses by the engine requests, %0d by the insert rules", expected_losses,
                     model_loss_total()));
    end
    check_counters();

    // results taken at random at light load, so that single results retire
    phase("reorder buffer");
    rob_watch = 1;
    idle_percent = 40;
    pair_percent = 50;
    res_ready_percent = 70;
    for (int n = 0; n < 1200; n++) begin
      send(outside[n % 8][$urandom_range(groups * WAYS - 1, 0)]);
    end
    wait_results();

    // res_ready held low until intake stops, with paired and then single transfers
    for (int lanes = 2; lanes > 0; lanes--) begin
      wait_cycles(8);
      idle_percent = 0;
      pair_percent = lanes == 2 ? 100 : 0;
      res_ready_percent = 0;
      for (int n = 0; n < 160; n++) begin
        send(outside[n % 8][$urandom_range(groups * WAYS - 1, 0)]);
      end
      wait_intake_stop();

      // the buffer cannot take two more at 63, and a pair taken at 62 fills it
      in_use = expect_id.size() - int'(res_valid[0]) - int'(res_valid[1]);
      $display("%0d keys taken %0s with res_ready low, %0d of them in the reorder buffer",
               expect_id.size(), lanes == 2 ? "in pairs" : "one at a time", in_use);
      if (in_use != ROB_ENTRIES - 1 && !(lanes == 2 && in_use == ROB_ENTRIES)) begin
        fail($sformatf("intake stopped with %0d results in the reorder buffer, expected 63%0s", in_use,
                       lanes == 2 ? " or 64" : ""));
      end
      feed.delete();
      res_ready_percent = 100;
      wait_results();
    end
    rob_watch = 0;
    $display("fewest results in the reorder buffer while key_ready was low: %0d", rob_low_in_use);
    check_counters();
  endtask

  initial begin
    init();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_period_ns = 20.0;
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    clk_low_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    ring_phase_ns = real'($urandom_range(9000, 1000)) / 1000.0;
    intake_stop_ns = 3.0 * ring_period_ns + 8.0 * period_ns;
    reset_clk_edges = int'($ceil((4.0 * ring_period_ns + 8.0 * period_ns) / period_ns));
    reset_ring_edges = int'($ceil((4.0 * ring_period_ns + 8.0 * period_ns) / ring_period_ns));
    watchdog_cycles = 40000;
    $display("%s: seed %0d, clk %0.3f ns, ring_clk %0.3f ns, resets held %0d clk and %0d ring_clk cycles",
             test_name, seed, period_ns, ring_period_ns, reset_clk_edges, reset_ring_edges);

    fork
      forever begin
        #(clk_low_ns);
        clk = 1;
        #(clk_high_ns);
        clk = 0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(ring_period_ns / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    start();
    case (test_name)
      "workload": begin
        watchdog_cycles = 20000;
        test_workload();
      end
      "miss_park": begin
        watchdog_cycles = 20000;
        test_miss_park();
      end
      "pmt_full": begin
        watchdog_cycles = 15000;
        test_pmt_full();
      end
      "stash_load": begin
        watchdog_cycles = 50000;
        test_stash_load();
      end
      "flush": begin
        watchdog_cycles = 25000;
        test_flush();
      end
      "backpressure": begin
        watchdog_cycles = 20000;
        test_backpressure();
      end
      "reset_core": begin
        watchdog_cycles = 30000;
        test_reset_core();
      end
      "reset_ring": begin
        watchdog_cycles = 90000;
        test_reset_ring();
      end
      "reset_both": begin
        watchdog_cycles = 15000;
        test_reset_both();
      end
      "registers": begin
        watchdog_cycles = 30000;
        test_registers();
      end
      "flow_burst": begin
        watchdog_cycles = 15000;
        test_flow_burst();
      end
      "capacity": begin
        watchdog_cycles = 40000;
        test_capacity();
      end
      default: begin
        fail($sformatf("no run named %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
