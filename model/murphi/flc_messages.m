-- messages between the slice, the pending-miss table, the engine and the
-- reorder buffer, with flush and core reset

const
  KEYS: 2;
  ENTRIES: 2;
  ROBS: 4;
  LOOKUP_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  MISS_DEPTH: 1;   -- one register on the miss bus
  REQUEST_DEPTH: 2;
  INSERT_DEPTH: 2;
  DONE_DEPTH: 2;
  ENGINE_SLOTS: 4;
  FLUSH_BUDGET: 1;
  RESET_BUDGET: 1;

  -- false gives the rules exactly as first written, true the fixed rules
  FIXED_RESET_DRAIN: true;

type
  key_t: scalarset(KEYS);
  tag_t: 0..ENTRIES-1;
  rob_t: 0..ROBS-1;
  version_t: 0..FLUSH_BUDGET;

  class_t: record
    key: key_t;
    version: version_t;
  end;

  rob_state_t: enum { ROB_EMPTY, ROB_LOOKUP, ROB_PARKED, ROB_DONE };
  rob_entry_t: record
    state: rob_state_t;
    key: key_t;
    min_version: version_t;
    tag: tag_t;
    class: class_t;
  end;

  response_t: record
    hit: boolean;
    rob: rob_t;
    key: key_t;
    class: class_t;
  end;

  miss_t: record
    rob: rob_t;
    key: key_t;
  end;

  request_t: record
    tag: tag_t;
    key: key_t;
  end;

  insert_t: record
    tag: tag_t;
    key: key_t;
    class: class_t;
  end;

  entry_state_t: enum { FREE, REQUESTED, ANSWERED, FILLED, STALE };
  entry_t: record
    state: entry_state_t;
    key: key_t;
    class: class_t;
    rank: 0..ENTRIES-1;
  end;

  engine_slot_t: record
    busy: boolean;
    tag: tag_t;
    key: key_t;
    version: version_t;
    before_reset: boolean;
  end;

  cached_t: record
    copies: 0..2;
    class: class_t;
  end;

  phase_t: enum { RUN, DRAIN, WAIT_INSERTS, RESET_SWEEP };

var
  rules: version_t;
  flushes: 0..FLUSH_BUDGET;
  resets: 0..RESET_BUDGET;
  phase: phase_t;

  rob: array [rob_t] of rob_entry_t;
  rob_head: rob_t;
  rob_count: 0..ROBS;

  lookups: array [0..LOOKUP_DEPTH-1] of rob_t;
  lookup_count: 0..LOOKUP_DEPTH;
  responses: array [0..RESPONSE_DEPTH-1] of response_t;
  response_count: 0..RESPONSE_DEPTH;
  misses: array [0..MISS_DEPTH-1] of miss_t;
  miss_count: 0..MISS_DEPTH;
  requests: array [0..REQUEST_DEPTH-1] of request_t;
  request_count: 0..REQUEST_DEPTH;
  inserts: array [0..INSERT_DEPTH-1] of insert_t;
  insert_count: 0..INSERT_DEPTH;
  dones: array [0..DONE_DEPTH-1] of tag_t;
  done_count: 0..DONE_DEPTH;

  table: array [tag_t] of entry_t;
  engine: array [0..ENGINE_SLOTS-1] of engine_slot_t;
  cache: array [key_t] of cached_t;

-- idle fields are left undefined so that they do not split states

procedure clear_rob(r: rob_t);
begin
  rob[r].state := ROB_EMPTY;
  undefine rob[r].key;
  undefine rob[r].min_version;
  undefine rob[r].tag;
  undefine rob[r].class;
end;

procedure clear_entry(t: tag_t);
begin
  table[t].state := FREE;
  undefine table[t].key;
  undefine table[t].class;
  undefine table[t].rank;
end;

procedure clear_cached(k: key_t);
begin
  cache[k].copies := 0;
  undefine cache[k].class;
end;

procedure clear_core();
begin
  for r: rob_t do clear_rob(r); end;
  rob_head := 0;
  rob_count := 0;
  undefine lookups;
  lookup_count := 0;
  undefine responses;
  response_count := 0;
  undefine misses;
  miss_count := 0;
  undefine requests;
  request_count := 0;
  undefine inserts;
  insert_count := 0;
  undefine dones;
  done_count := 0;
  for t: tag_t do clear_entry(t); end;
  for k: key_t do clear_cached(k); end;
end;

-- queue pops

procedure pop_lookup();
begin
  for i := 0 to LOOKUP_DEPTH-2 do
    if i + 1 < lookup_count then lookups[i] := lookups[i+1]; else undefine lookups[i]; end;
  end;
  undefine lookups[LOOKUP_DEPTH-1];
  lookup_count := lookup_count - 1;
end;

procedure pop_response();
begin
  for i := 0 to RESPONSE_DEPTH-2 do
    if i + 1 < response_count then responses[i] := responses[i+1]; else undefine responses[i]; end;
  end;
  undefine responses[RESPONSE_DEPTH-1];
  response_count := response_count - 1;
end;

procedure pop_miss();
begin
  undefine misses[0];
  miss_count := miss_count - 1;
end;

procedure pop_request();
begin
  for i := 0 to REQUEST_DEPTH-2 do
    if i + 1 < request_count then requests[i] := requests[i+1]; else undefine requests[i]; end;
  end;
  undefine requests[REQUEST_DEPTH-1];
  request_count := request_count - 1;
end;

procedure pop_insert();
begin
  for i := 0 to INSERT_DEPTH-2 do
    if i + 1 < insert_count then inserts[i] := inserts[i+1]; else undefine inserts[i]; end;
  end;
  undefine inserts[INSERT_DEPTH-1];
  insert_count := insert_count - 1;
end;

procedure pop_done();
begin
  for i := 0 to DONE_DEPTH-2 do
    if i + 1 < done_count then dones[i] := dones[i+1]; else undefine dones[i]; end;
  end;
  undefine dones[DONE_DEPTH-1];
  done_count := done_count - 1;
end;

-- reorder buffer side of the in-order channel

-- The channel is in order and the reorder buffer takes a message every
-- cycle, so each message is applied where it is sent. Same-cycle order on
-- the channel is checked in the pipeline model.
procedure send_park(r: rob_t; t: tag_t);
begin
  assert rob[r].state = ROB_LOOKUP "park for a packet that is not waiting";
  rob[r].state := ROB_PARKED;
  rob[r].tag := t;
end;

procedure send_result(r: rob_t; c: class_t);
begin
  assert rob[r].state = ROB_LOOKUP "result for a packet that is not waiting";
  rob[r].state := ROB_DONE;
  rob[r].class := c;
end;

procedure send_broadcast(t: tag_t; c: class_t);
begin
  for r: rob_t do
    if rob[r].state = ROB_PARKED & rob[r].tag = t then
      rob[r].state := ROB_DONE;
      undefine rob[r].tag;
      rob[r].class := c;
    end;
  end;
end;

function live(t: tag_t): boolean;
begin
  return table[t].state = REQUESTED | table[t].state = ANSWERED | table[t].state = FILLED;
end;

-- filled entries are ranked by age, 0 the oldest

function filled_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for t: tag_t do
    if table[t].state = FILLED then n := n + 1; end;
  end;
  return n;
end;

procedure leave_filled(t: tag_t);
begin
  for u: tag_t do
    if table[u].state = FILLED & table[u].rank > table[t].rank then
      table[u].rank := table[u].rank - 1;
    end;
  end;
  undefine table[t].rank;
end;

startstate
begin
  rules := 0;
  flushes := 0;
  resets := 0;
  phase := RESET_SWEEP;
  clear_core();
  for s := 0 to ENGINE_SLOTS-1 do
    engine[s].busy := false;
    undefine engine[s].tag;
    undefine engine[s].key;
    undefine engine[s].version;
    undefine engine[s].before_reset;
  end;
end;

-- key intake

ruleset k: key_t do
  rule "accept key"
    phase = RUN & rob_count < ROBS & lookup_count < LOOKUP_DEPTH
  ==>
  var r: rob_t;
  begin
    r := (rob_head + rob_count) % ROBS;
    rob[r].state := ROB_LOOKUP;
    rob[r].key := k;
    rob[r].min_version := rules;
    lookups[lookup_count] := r;
    lookup_count := lookup_count + 1;
    rob_count := rob_count + 1;
  end;
end;

-- slice lookup, which reads the cache only with a response slot reserved

rule "slice lookup"
  lookup_count > 0 & response_count < RESPONSE_DEPTH
==>
var r: rob_t; k: key_t;
begin
  r := lookups[0];
  k := rob[r].key;
  responses[response_count].rob := r;
  responses[response_count].key := k;
  if cache[k].copies > 0 then
    responses[response_count].hit := true;
    responses[response_count].class := cache[k].class;
  else
    responses[response_count].hit := false;
    undefine responses[response_count].class;
  end;
  response_count := response_count + 1;
  pop_lookup();
end;

-- response collect

rule "hit to reorder buffer"
  response_count > 0 & responses[0].hit
==>
begin
  send_result(responses[0].rob, responses[0].class);
  pop_response();
end;

rule "miss onto miss bus"
  response_count > 0 & !responses[0].hit & miss_count < MISS_DEPTH
==>
begin
  misses[miss_count].rob := responses[0].rob;
  misses[miss_count].key := responses[0].key;
  miss_count := miss_count + 1;
  pop_response();
end;

-- pending-miss table, one match or allocation per miss

rule "miss matches entry"
  miss_count > 0 &
  exists t: tag_t do
    live(t) & table[t].key = misses[0].key
  endexists
==>
begin
  for t: tag_t do
    if live(t) & table[t].key = misses[0].key then
      if table[t].state = REQUESTED then
        send_park(misses[0].rob, t);
      else
        send_result(misses[0].rob, table[t].class);
      end;
    end;
  end;
  pop_miss();
end;

rule "miss allocates entry"
  miss_count > 0 & request_count < REQUEST_DEPTH &
  !(exists t: tag_t do
      live(t) & table[t].key = misses[0].key
    endexists) &
  exists t: tag_t do (table[t].state = FREE | table[t].state = FILLED) endexists
==>
var chosen: tag_t; found: boolean;
begin
  found := false;
  for t: tag_t do
    if !found & table[t].state = FREE then
      chosen := t;
      found := true;
    end;
  end;
  if !found then
    for t: tag_t do
      if table[t].state = FILLED & table[t].rank = 0 then
        chosen := t;
        found := true;
      end;
    end;
    leave_filled(chosen);
  end;
  assert found "no entry chosen";
  table[chosen].state := REQUESTED;
  table[chosen].key := misses[0].key;
  undefine table[chosen].class;
  requests[request_count].tag := chosen;
  requests[request_count].key := misses[0].key;
  request_count := request_count + 1;
  send_park(misses[0].rob, chosen);
  pop_miss();
end;

-- engine

ruleset s: 0..ENGINE_SLOTS-1 do
  rule "engine takes request"
    request_count > 0 & !engine[s].busy &
    !(exists u: 0..ENGINE_SLOTS-1 do u < s & !engine[u].busy endexists)
  ==>
  begin
    engine[s].busy := true;
    engine[s].tag := requests[0].tag;
    engine[s].key := requests[0].key;
    engine[s].version := rules;
    engine[s].before_reset := false;
    pop_request();
  end;

  -- eng_rsp_ready is high whenever the core is out of reset, and reset is
  -- one step here, so every answer is taken when offered
  rule "engine answer"
    engine[s].busy
  ==>
  var t: tag_t; c: class_t;
  begin
    t := engine[s].tag;
    c.key := engine[s].key;
    c.version := engine[s].version;
    switch table[t].state
    case REQUESTED:
      assert !engine[s].before_reset "answer from before the reset taken for a new request";
      assert table[t].key = c.key "answer for another key";
      table[t].state := ANSWERED;
      table[t].class := c;
      send_broadcast(t, c);
      assert insert_count < INSERT_DEPTH "insert queue overflow";
      inserts[insert_count].tag := t;
      inserts[insert_count].key := c.key;
      inserts[insert_count].class := c;
      insert_count := insert_count + 1;
    case STALE:
      assert !engine[s].before_reset "answer from before the reset on a stale entry";
      send_broadcast(t, c);
      clear_entry(t);
    else
      -- dropped and counted, which is expected only after a core reset
      assert engine[s].before_reset "answer on a tag with no request";
    end;
    engine[s].busy := false;
    undefine engine[s].tag;
    undefine engine[s].key;
    undefine engine[s].version;
    undefine engine[s].before_reset;
  end;
end;

-- slice insert engine

-- The slice may lose an entry at any time (stash overflow), and the lost
-- insert variant covers an insert whose own entry is dropped.
ruleset lost: boolean do
  rule "slice insert"
    insert_count > 0 & done_count < DONE_DEPTH
  ==>
  var k: key_t;
  begin
    k := inserts[0].key;
    if cache[k].copies > 0 then
      cache[k].class := inserts[0].class;
    elsif !lost then
      cache[k].copies := 1;
      cache[k].class := inserts[0].class;
    end;
    dones[done_count] := inserts[0].tag;
    done_count := done_count + 1;
    pop_insert();
  end;
end;

ruleset k: key_t do
  rule "slice loses entry"
    cache[k].copies > 0
  ==>
  begin
    clear_cached(k);
  end;
end;

rule "insert done"
  done_count > 0
==>
var t: tag_t;
begin
  t := dones[0];
  assert table[t].state = ANSWERED "insert-done on a tag that is not answered";
  table[t].state := FILLED;
  table[t].rank := filled_count() - 1;
  pop_done();
end;

-- flush

rule "flush write"
  phase = RUN & flushes < FLUSH_BUDGET
==>
begin
  rules := rules + 1;
  flushes := flushes + 1;
  phase := DRAIN;
end;

rule "flush drained"
  phase = DRAIN & lookup_count = 0 & response_count = 0 & miss_count = 0
==>
begin
  for t: tag_t do
    if table[t].state = REQUESTED then
      table[t].state := STALE;
    end;
  end;
  phase := WAIT_INSERTS;
end;

rule "flush sweep"
  phase = WAIT_INSERTS & !(exists t: tag_t do table[t].state = ANSWERED endexists)
==>
begin
  for t: tag_t do
    if table[t].state = FILLED then
      leave_filled(t);
      clear_entry(t);
    end;
  end;
  for k: key_t do clear_cached(k); end;
  phase := RUN;
end;

-- core reset, which the engine does not see

rule "core reset"
  resets < RESET_BUDGET
==>
begin
  resets := resets + 1;
  clear_core();
  for s := 0 to ENGINE_SLOTS-1 do
    if engine[s].busy then engine[s].before_reset := true; end;
  end;
  phase := RESET_SWEEP;
end;

-- Each answer is offered within 24 cycles of its request and reset lasts at
-- least 93 cycles, so every answer from before the reset is offered when
-- eng_rsp_ready rises, and at most 8 of them are taken long before the
-- 256-cycle sweep ends. The fixed rule makes that bound part of the model.
rule "sweep ends"
  phase = RESET_SWEEP &
  (!FIXED_RESET_DRAIN |
   !(exists s: 0..ENGINE_SLOTS-1 do engine[s].busy & engine[s].before_reset endexists))
==>
begin
  phase := RUN;
end;

-- result port

rule "retire result"
  rob_count > 0 & rob[rob_head].state = ROB_DONE
==>
begin
  assert rob[rob_head].class.key = rob[rob_head].key "result of another flow";
  assert rob[rob_head].class.version >= rob[rob_head].min_version "result under rules older than the packet";
  clear_rob(rob_head);
  rob_head := (rob_head + 1) % ROBS;
  rob_count := rob_count - 1;
end;

-- properties

invariant "one outstanding request per flow"
  forall t: tag_t do forall u: tag_t do
    (t != u & live(t) &
     live(u))
    -> table[t].key != table[u].key
  endforall endforall;

invariant "no key twice in the slice"
  forall k: key_t do cache[k].copies <= 1 endforall;

invariant "no old rules in the cache after a flush"
  (phase = RUN & flushes > 0) ->
  ((forall k: key_t do cache[k].copies > 0 -> cache[k].class.version = rules endforall) &
   (forall i: 0..INSERT_DEPTH-1 do i < insert_count -> inserts[i].class.version = rules endforall) &
   (forall t: tag_t do (table[t].state = ANSWERED | table[t].state = FILLED) -> table[t].class.version = rules endforall));

invariant "parked packets wait on a live request"
  forall r: rob_t do
    rob[r].state = ROB_PARKED ->
    ((table[rob[r].tag].state = REQUESTED | table[rob[r].tag].state = STALE) & table[rob[r].tag].key = rob[r].key)
  endforall;

invariant "stale entries only during or after a flush"
  forall t: tag_t do table[t].state = STALE -> flushes > 0 endforall;

liveness "every packet is answered and every request ends"
  rob_count = 0 &
  forall t: tag_t do (table[t].state = FREE | table[t].state = FILLED) endforall;
