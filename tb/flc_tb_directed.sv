module flc_tb_directed;

  import flc_tb_pkg::*;

  localparam int SLICE_FLOWS = 16;
  localparam int SAME_SLICE = 3;
  localparam int TRANSFERS = 400;
  localparam int GROUP = 8;
  localparam int FILL_DELAY = 2600;
  localparam int FILL_GAP = 300;
  localparam int INSERT_CYCLES = 64;
  localparam logic [31:0] STATUS_FLUSH_BUSY = 32'h1;
  localparam logic [31:0] STATUS_CORE_READY = 32'h4;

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
  real ring_phase_ns;
  real reset_ns;
  int reset_clk_edges;
  int reset_ring_edges;
  longint watchdog_cycles;
  bit judged;

  // key driver, one transfer per entry, lane 1 unused where its flow is -1
  int queue_id0 [$];
  int queue_id1 [$];
  bit offering;
  int offer_id0;
  int offer_id1;
  logic [15:0] offer_seq;
  logic [15:0] next_seq;
  int transfers;
  longint first_transfer;
  longint last_transfer;

  // scoreboard
  int expect_id [$];
  logic [15:0] expect_seq [$];
  int lookups_since_reset;
  bit judging;
  bit want_hit;
  int want_generation;
  int results_judged;
  int results_wrong;

  // engine requests and answers as they cross the ports, in order
  int request_id [$];
  logic [2:0] request_tag [$];
  logic [2:0] answer_tag [$];
  longint answer_cycle [$];

  task automatic init();
    errors = 0;
    cycle = 0;
    judged = 0;
    queue_id0.delete();
    queue_id1.delete();
    offering = 0;
    offer_id0 = 0;
    offer_id1 = -1;
    offer_seq = '0;
    next_seq = 16'($urandom());
    transfers = 0;
    first_transfer = 0;
    last_transfer = 0;
    expect_id.delete();
    expect_seq.delete();
    lookups_since_reset = 0;
    judging = 0;
    want_hit = 0;
    want_generation = 0;
    results_judged = 0;
    results_wrong = 0;
    request_id.delete();
    request_tag.delete();
    answer_tag.delete();
    answer_cycle.delete();
    wide_keys = 1;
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

  // results

  task automatic check_result(input logic [15:0] seq, input logic [15:0] class_value, input logic hit);
    int id;
    logic [15:0] wanted_seq;
    logic [15:0] wanted_class;
    if (expect_id.size() == 0) begin
      fail("result offered with no key outstanding");
      return;
    end
    id = expect_id.pop_front();
    wanted_seq = expect_seq.pop_front();
    if (seq !== wanted_seq) begin
      fail($sformatf("result carries sequence %h, the oldest key outstanding has %h (flow %0d)", seq, wanted_seq, id));
    end
    if (hit !== 1'b0 && hit !== 1'b1) begin
      fail($sformatf("res_hit unknown on the result of flow %0d", id));
    end
    if (judging) begin
      results_judged++;
      wanted_class = class_of(id, want_generation);
      if (hit !== want_hit || class_value !== wanted_class) begin
        results_wrong++;
        if (results_wrong <= 5) begin
          fail($sformatf("flow %0d gave hit %b class %h, expected hit %b class %h", id, hit, class_value, want_hit,
                         wanted_class));
        end
      end
    end
  endtask

  task automatic take_results();
    if ($isunknown(res_valid)) begin
      fail("res_valid unknown out of core reset");
      return;
    end
    if (res_valid == 2'b10) begin
      fail("res_valid 2'b10 offered");
    end
    if (res_valid[0] && res_ready) begin
      check_result(res_seq0, res_class0, res_hit0);
      if (res_valid[1]) begin
        check_result(res_seq1, res_class1, res_hit1);
      end
    end
  endtask

  function automatic void accept(input int id, input logic [15:0] seq);
    expect_id.push_back(id);
    expect_seq.push_back(seq);
    lookups_since_reset++;
  endfunction

  // a transfer is taken at an edge with key_ready high, and the next one is offered at once
  task automatic drive_keys();
    if (offering && key_ready === 1'b1) begin
      accept(offer_id0, offer_seq);
      if (offer_id1 >= 0) begin
        accept(offer_id1, offer_seq + 16'd1);
      end
      if (transfers == 0) begin
        first_transfer = cycle;
      end
      last_transfer = cycle;
      transfers++;
      offering = 0;
    end
    if (!offering && queue_id0.size() > 0) begin
      offer_id0 = queue_id0.pop_front();
      offer_id1 = queue_id1.pop_front();
      offer_seq = next_seq;
      next_seq = next_seq + 16'd2;
      offering = 1;
      key_valid <= {offer_id1 >= 0, 1'b1};
      key_tuple0 <= make_key(offer_id0);
      key_tuple1 <= offer_id1 >= 0 ? make_key(offer_id1) : '0;
      key_seq0 <= offer_seq;
      key_seq1 <= offer_seq + 16'd1;
    end else if (!offering) begin
      key_valid <= 2'b00;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (judged && rst_n) begin
      take_results();
      drive_keys();
      if (eng_req_valid === 1'b1 && eng_req_ready === 1'b1) begin
        request_id.push_back(id_of_key(eng_req_key));
        request_tag.push_back(eng_req_tag);
      end
      if (eng_rsp_valid === 1'b1 && eng_rsp_ready === 1'b1) begin
        answer_tag.push_back(eng_rsp_tag);
        answer_cycle.push_back(cycle);
      end
    end
    if (errors > 20) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(input int id0, input int id1 = -1);
    queue_id0.push_back(id0);
    queue_id1.push_back(id1);
  endtask

  task automatic wait_results(input int limit = 20000);
    int waited;
    waited = 0;
    while ((queue_id0.size() > 0 || offering || expect_id.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d results still owed after %0d cycles", expect_id.size(), limit));
    end
  endtask

  // inserts can still be queued when the last result leaves
  task automatic settle();
    wait_results();
    while (engine.busy_slots() > 0) begin
      @(posedge clk);
    end
    wait_cycles(600);
  endtask

  task automatic judge_from(input bit hit, input int generation);
    judging = 1;
    want_hit = hit;
    want_generation = generation;
    results_judged = 0;
    results_wrong = 0;
  endtask

  task automatic expect_judged(input int wanted, input string what);
    if (results_wrong > 0 || results_judged != wanted) begin
      fail($sformatf("%s: %0d of %0d results wrong, %0d expected", what, results_wrong, results_judged, wanted));
    end
    judging = 0;
  endtask

  function automatic int flow_of(input int slice, input int n);
    return 8 * (n + 1) + slice;
  endfunction

  task automatic reset_both();
    int clk_edges;
    longint ring_start;
    rst_n = 0;
    ring_rst_n = 0;
    clk_edges = 0;
    ring_start = ring.edges;
    while (clk_edges < reset_clk_edges || ring.edges - ring_start < reset_ring_edges) begin
      @(posedge clk);
      clk_edges++;
    end
    #(0.37 * period_ns);
    judged = 1;
    engine.judge = 1;
    ring.judge = 1;
    rst_n = 1;
    ring_rst_n = 1;
    for (int waited = 0; waited < 400 && key_ready !== 1'b1; waited++) begin
      @(posedge clk);
    end
    if (key_ready !== 1'b1) begin
      fail("key_ready did not rise within 400 cycles of the reset");
    end
  endtask

  // A ring reset of the minimum length, at least 4 ring_clk plus 8 clk periods and 93 clk and
  // 5 ring_clk edges. It is asserted 4 ns before a ring_clk edge, so that the release, 0.37 of
  // a clk period after the last clk edge that it needs, falls early in a ring_clk cycle.
  task automatic ring_reset(output longint release_edge);
    int clk_edges;
    longint ring_start;
    real asserted_ns;
    @(posedge ring_clk);
    #(ring_period_ns - 4.0);
    ring_rst_n = 0;
    asserted_ns = $realtime;
    clk_edges = 0;
    ring_start = ring.edges;
    while (clk_edges < reset_clk_edges || ring.edges - ring_start < reset_ring_edges
           || $realtime < asserted_ns + reset_ns) begin
      @(posedge clk);
      clk_edges++;
    end
    #(0.37 * period_ns);
    ring_rst_n = 1;
    release_edge = ring.edges;
  endtask

  // Edges are counted from the first rising edge of ring_clk after ring_rst_n rises, as the
  // interface counts cycles, so the node takes its first flit at the third rising edge after
  // the release. The flits are posted after the second edge, and the driver puts the first of
  // them on the ring at the falling edge before the third.
  task automatic post_after_ring_reset(input longint release_edge, input bit write, input logic [7:0] addr,
                                       input logic [31:0] data, output int ticket);
    while (ring.edges < release_edge + 2) begin
      @(posedge ring_clk);
      #1;
    end
    ring.post_request(write, addr, data, ticket);
  endtask

  task automatic expect_ring_edge(input int ticket, input longint wanted, input string what);
    if (ring.ticket_edge[ticket] != wanted) begin
      fail($sformatf("%s taken at ring edge %0d, expected %0d", what, ring.ticket_edge[ticket], wanted));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ring.read(ADDR_STATUS, status);
  endtask

  task automatic snapshot(input logic [7:0] addr, output logic [31:0] value);
    logic [31:0] status;
    ring.write(ADDR_CTRL, 32'h2);
    status = 32'h2;
    for (int poll = 0; poll < 20 && status[1]; poll++) begin
      read_status(status);
    end
    if (status[1]) begin
      fail("SNAPSHOT_BUSY still set 20 reads after a snapshot");
    end
    ring.read(addr, value);
  endtask

  task automatic lookup_each(input int flows [$], input bit hit, input int generation, input string what);
    judge_from(hit, generation);
    foreach (flows[n]) begin
      send(flows[n]);
    end
    wait_results();
    expect_judged(flows.size(), what);
  endtask

  // runs

  // cycles from the first transfer to the last, one lost cycle allowed for each transfer with
  // both lanes in one slice
  task automatic check_span(input int paired, input string figure, input string what);
    int span;
    int bound;
    span = int'(last_transfer - first_transfer);
    bound = TRANSFERS + paired;
    $display("FIGURE %s %0d", figure, span);
    $display("%s: %0d transfers, %0d with both lanes in one slice, took %0d cycles, at most %0d allowed", what,
             transfers, paired, span, bound);
    if (transfers != TRANSFERS || span > bound) begin
      fail($sformatf("%s: %0d transfers took %0d cycles, more than %0d", what, transfers, span, bound));
    end
  endtask

  task automatic test_same_slice();
    int flows [8][SLICE_FLOWS];
    int paired;
    int first;
    int second;

    // warm-up, every flow missed once and inserted
    for (int slice = 0; slice < 8; slice++) begin
      for (int n = 0; n < SLICE_FLOWS; n++) begin
        flows[slice][n] = flow_of(slice, n);
      end
    end
    judge_from(0, engine.generation);
    for (int n = 0; n < SLICE_FLOWS; n++) begin
      for (int slice = 0; slice < 8; slice += 2) begin
        send(flows[slice][n], flows[slice + 1][n]);
      end
    end
    settle();
    expect_judged(8 * SLICE_FLOWS, "first lookups of 128 new flows");

    // every transfer with both lanes in slice 3
    judge_from(1, engine.generation);
    transfers = 0;
    for (int t = 0; t < TRANSFERS; t++) begin
      send(flows[SAME_SLICE][(2 * t) % SLICE_FLOWS], flows[SAME_SLICE][(2 * t + 1) % SLICE_FLOWS]);
    end
    wait_results();
    expect_judged(2 * TRANSFERS, "lookups of same-slice pairs");
    check_span(TRANSFERS, "same_slice_pair_cycles", "pairs in one slice");

    // One same-slice transfer in every eight, the others spread over two slices. The transfer
    // after the pair sends lane 0 to the pair's slice, so that it meets the lane left waiting.
    judge_from(1, engine.generation);
    transfers = 0;
    paired = 0;
    for (int t = 0; t < TRANSFERS; t++) begin
      if (t % GROUP == 0) begin
        first = (t / GROUP) % 8;
        send(flows[first][(2 * paired) % SLICE_FLOWS], flows[first][(2 * paired + 1) % SLICE_FLOWS]);
        paired++;
      end else begin
        first = t % GROUP == 1 ? (t / GROUP) % 8 : int'($urandom_range(7, 0));
        second = (first + int'($urandom_range(7, 1))) % 8;
        send(flows[first][$urandom_range(SLICE_FLOWS - 1, 0)], flows[second][$urandom_range(SLICE_FLOWS - 1, 0)]);
      end
    end
    wait_results();
    expect_judged(2 * TRANSFERS, "lookups of mixed transfers");
    check_span(paired, "mixed_pair_cycles", "mixed transfers");
  endtask

  task automatic test_ring_first_flit();
    int flows [$];
    longint release_edge;
    int tickets [2];
    logic [31:0] echo;
    logic [31:0] status;
    logic [31:0] flushes_before;
    logic [31:0] flushes_after;
    logic [31:0] lookups;
    logic [31:0] first_read;
    bit ok;

    // two cached flows in every slice
    for (int n = 0; n < 16; n++) begin
      flows.push_back(flow_of(n % 8, n / 8));
    end
    lookup_each(flows, 0, engine.generation, "first lookups");
    settle();
    lookup_each(flows, 1, engine.generation, "lookups of cached flows");

    // core idle and ready
    wait_cycles(3000);
    read_status(status);
    if (status !== STATUS_CORE_READY) begin
      fail($sformatf("STATUS reads %h after 3000 idle cycles, expected %h", status, STATUS_CORE_READY));
    end
    snapshot(ADDR_FLUSHES, flushes_before);

    // new rules, then FLUSH in the first flit after a ring reset and STATUS in the next
    engine.generation++;
    ring_reset(release_edge);
    post_after_ring_reset(release_edge, 1, ADDR_CTRL, 32'h1, tickets[0]);
    ring.post_request(0, ADDR_STATUS, '0, tickets[1]);
    ring.collect(tickets[0], echo, ok);
    if (!ok) begin
      fail("FLUSH write in the third ring cycle after the ring reset got no response");
    end
    ring.collect(tickets[1], status, ok);
    if (!ok) begin
      fail("STATUS read in the fourth ring cycle after the ring reset got no response");
    end
    expect_ring_edge(tickets[0], release_edge + 3, "FLUSH write");
    expect_ring_edge(tickets[1], release_edge + 4, "STATUS read");
    $display("STATUS after the FLUSH write in the first flit: %h", status);
    if (status !== (STATUS_CORE_READY | STATUS_FLUSH_BUSY)) begin
      fail($sformatf("STATUS reads %h in the flit after a FLUSH write in the first flit of a ring reset, expected %h",
                     status, STATUS_CORE_READY | STATUS_FLUSH_BUSY));
    end
    status = STATUS_FLUSH_BUSY;
    for (int poll = 0; poll < 60 && status[0]; poll++) begin
      read_status(status);
    end
    if (status[0]) begin
      fail("FLUSH_BUSY still set 60 reads after the flush");
    end
    lookup_each(flows, 0, engine.generation, "lookups after the flush");
    snapshot(ADDR_FLUSHES, flushes_after);
    $display("FLUSHES %0d before the ring reset, %0d after the flush", flushes_before, flushes_after);
    if (flushes_after !== flushes_before + 32'd1) begin
      fail($sformatf("FLUSHES went from %0d to %0d over one FLUSH write", flushes_before, flushes_after));
    end
    settle();

    // STATUS in the first flit
    ring_reset(release_edge);
    post_after_ring_reset(release_edge, 0, ADDR_STATUS, '0, tickets[0]);
    ring.collect(tickets[0], first_read, ok);
    expect_ring_edge(tickets[0], release_edge + 3, "STATUS read");
    $display("STATUS in the first flit after a ring reset: %h", first_read);
    if (!ok || first_read !== STATUS_CORE_READY) begin
      fail($sformatf("STATUS reads %h in the first flit after a ring reset, expected %h", first_read,
                     STATUS_CORE_READY));
    end

    // counter in the first flit
    snapshot(ADDR_LOOKUPS, lookups);
    if (lookups !== 32'(lookups_since_reset)) begin
      fail($sformatf("LOOKUPS reads %0d, the bench counted %0d", lookups, lookups_since_reset));
    end
    ring_reset(release_edge);
    post_after_ring_reset(release_edge, 0, ADDR_LOOKUPS, '0, tickets[0]);
    ring.collect(tickets[0], first_read, ok);
    expect_ring_edge(tickets[0], release_edge + 3, "LOOKUPS read");
    $display("LOOKUPS in the first flit after a ring reset: %0d, the bench counted %0d", first_read,
             lookups_since_reset);
    if (!ok || first_read !== 32'(lookups_since_reset)) begin
      fail($sformatf("LOOKUPS reads %0d in the first flit after a ring reset, the bench counted %0d", first_read,
                     lookups_since_reset));
    end
  endtask

  // sends one new flow with the engine's answer delay set for it, and returns the tag of the engine request it makes
  task automatic request_one(input int id, input int delay, output logic [2:0] tag);
    int start_count;
    int waited;
    start_count = request_id.size();
    engine.fixed_delay = delay;
    send(id);
    waited = 0;
    while (request_id.size() == start_count && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    tag = 'x;
    if (request_id.size() == start_count) begin
      fail($sformatf("no engine request within 500 cycles of new flow %0d", id));
    end else if (request_id.size() != start_count + 1 || request_id[start_count] != id) begin
      fail($sformatf("new flow %0d made %0d engine requests, the first for flow %0d", id, request_id.size() - start_count,
                     request_id[start_count]));
    end else begin
      tag = request_tag[start_count];
    end
  endtask

  // A miss with no free entry takes the oldest filled one. Eight new flows take the eight entries,
  // and the engine answers them in the reverse order of their requests, 300 cycles apart, so that
  // each insert finishes long before the next answer arrives (an insert of eight moves takes well
  // under 64 cycles). Eight more new flows, each answered and inserted before the next is sent,
  // must then take the entries in the order in which they were filled.
  task automatic test_fill_order();
    logic [2:0] tags [8];
    logic [2:0] filled_order [8];
    logic [2:0] tag;
    int answers;

    // every entry requested, the answers in reverse order
    judge_from(0, engine.generation);
    for (int n = 0; n < 8; n++) begin
      request_one(flow_of(n, 0), FILL_DELAY - n * FILL_GAP, tags[n]);
    end
    for (int n = 0; n < 8; n++) begin
      for (int m = 0; m < n; m++) begin
        if (tags[m] === tags[n]) begin
          fail($sformatf("new flows %0d and %0d were both requested on tag %0d with no entry filled", m, n, tags[n]));
        end
      end
    end
    settle();
    expect_judged(8, "first lookups of eight new flows");
    $display("tags of the first eight requests: %p", tags);

    // the answers came back one by one in the planned order, far enough apart
    answers = answer_tag.size();
    if (answers != 8) begin
      fail($sformatf("%0d engine answers to eight requests", answers));
    end
    for (int n = 0; n < 8 && n < answers; n++) begin
      filled_order[n] = answer_tag[n];
      if (answer_tag[n] !== tags[7 - n]) begin
        fail($sformatf("engine answer %0d on tag %0d, the plan answers tag %0d there", n, answer_tag[n], tags[7 - n]));
      end
      if (n > 0 && answer_cycle[n] - answer_cycle[n - 1] < INSERT_CYCLES) begin
        fail($sformatf("engine answers %0d and %0d only %0d cycles apart", n - 1, n,
                       answer_cycle[n] - answer_cycle[n - 1]));
      end
    end
    $display("entries in the order of their fill: %p", filled_order);

    // no entry is free now, so each new flow takes the oldest filled entry and becomes the newest
    engine.fixed_delay = 0;
    for (int r = 0; r < 8; r++) begin
      judge_from(0, engine.generation);
      request_one(flow_of(r, 1), 16, tag);
      $display("new flow %0d with every entry filled took tag %0d, the oldest filled entry is %0d", flow_of(r, 1), tag,
               filled_order[r]);
      if (tag !== filled_order[r]) begin
        fail($sformatf("new flow %0d with every entry filled took tag %0d, the oldest filled entry is %0d",
                       flow_of(r, 1), tag, filled_order[r]));
      end
      settle();
      expect_judged(1, $sformatf("lookup of new flow %0d", flow_of(r, 1)));
    end
  endtask

  initial begin
    init();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "same_slice";
    end
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_period_ns = 20.0;
    clk_low_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    ring_phase_ns = real'($urandom_range(9000, 1000)) / 1000.0;
    reset_ns = 4.0 * ring_period_ns + 8.0 * period_ns;
    reset_clk_edges = int'($ceil(reset_ns / period_ns));
    reset_ring_edges = int'($ceil(reset_ns / ring_period_ns));
    watchdog_cycles = 40000;
    $display("%s: seed %0d, clk %0.3f ns, ring_clk %0.3f ns, resets held %0d clk and %0d ring_clk cycles",
             test_name, seed, period_ns, ring_period_ns, reset_clk_edges, reset_ring_edges);

    fork
      forever begin
        #(clk_low_ns);
        clk = 1;
        #(period_ns - clk_low_ns);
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

    reset_both();

    // Foreign flits keep the ports from looking idle for 512 cycles. The bound idle gate check
    // would otherwise judge the gate that opens for the first key after a quiet spell in the
    // same edge as the monitor that sees the key.
    ring.foreign_percent = 25;
    case (test_name)
      "same_slice": test_same_slice();
      "ring_first_flit": test_ring_first_flit();
      "fill_order": test_fill_order();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    wait_results();
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
