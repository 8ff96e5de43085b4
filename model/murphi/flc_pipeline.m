-- slice lookup and insert pipelines and the pending-miss table stage, one
-- rule firing per clock cycle

const
  KEYS: 3;
  WAYS: 2;
  STASH: 1;
  MAX_MOVES: 2;
  ENTRIES: 2;
  ROBS: 3;
  RESPONSE_DEPTH: 2;
  REQUEST_DEPTH: 2;
  INSERT_DEPTH: 2;
  ENGINE_SLOTS: 2;
  ENGINE_LATENCY: 2;
  STARVE_LIMIT: 2;
  SWEEP_CYCLES: 1;

  -- false gives the flush rule as first written: the stale marking wins
  -- over an answer to the same entry in the same cycle
  FIXED_ANSWER_FIRST: true;

type
  key_t: 0..KEYS-1;
  way_t: 0..WAYS-1;
  tag_t: 0..ENTRIES-1;
  rob_t: 0..ROBS-1;
  version_t: 0..1;

  class_t: record
    key: key_t;
    version: version_t;
  end;

  word_t: record
    valid: boolean;
    key: key_t;
    class: class_t;
  end;

  stage_t: record
    valid: boolean;
    rob: rob_t;
    key: key_t;
    hit: boolean;
    class: class_t;
  end;

  rob_state_t: enum { ROB_EMPTY, ROB_LOOKUP, ROB_PARKED, ROB_DONE };
  rob_entry_t: record
    state: rob_state_t;
    key: key_t;
    min_version: version_t;
    tag: tag_t;
    class: class_t;
  end;

  entry_state_t: enum { FREE, REQUESTED, ANSWERED, FILLED, STALE };
  entry_t: record
    state: entry_state_t;
    key: key_t;
    class: class_t;
    rank: 0..ENTRIES-1;
  end;

  request_t: record
    tag: tag_t;
    key: key_t;
  end;

  insert_t: record
    tag: tag_t;
    class: class_t;
  end;

  engine_slot_t: record
    busy: boolean;
    tag: tag_t;
    key: key_t;
    version: version_t;
    wait: 0..ENGINE_LATENCY;
  end;

  -- insert engine: IDLE, READ (address out), DECIDE (data back), and the
  -- moving entry's read
  insert_phase_t: enum { INSERT_IDLE, INSERT_READ, INSERT_DECIDE };
  flush_phase_t: enum { FLUSH_IDLE, FLUSH_DRAIN, FLUSH_WAIT, FLUSH_SWEEP };

var
  rules: version_t;
  flushes: 0..1;
  flush_phase: flush_phase_t;
  sweep_left: 0..SWEEP_CYCLES;

  -- slice
  table: array [way_t] of word_t;
  stash: array [0..STASH-1] of word_t;
  moving: word_t;
  stage_a: stage_t;
  stage_r: stage_t;
  stage_s: stage_t;
  responses: array [0..RESPONSE_DEPTH-1] of stage_t;
  response_count: 0..RESPONSE_DEPTH;
  inserts: array [0..INSERT_DEPTH-1] of insert_t;
  insert_count: 0..INSERT_DEPTH;
  insert_phase: insert_phase_t;
  insert_tag: tag_t;
  insert_word: word_t;
  insert_moves: 0..MAX_MOVES;
  insert_left: way_t;
  insert_has_left: boolean;
  insert_waited: 0..STARVE_LIMIT;
  pointer: way_t;
  done_valid: boolean;
  done_tag: tag_t;
  inserted: array [key_t] of boolean;

  -- top
  miss_valid: boolean;
  miss_rob: rob_t;
  miss_key: key_t;
  table_entries: array [tag_t] of entry_t;
  requests: array [0..REQUEST_DEPTH-1] of request_t;
  request_count: 0..REQUEST_DEPTH;
  request_gap: boolean;
  engine: array [0..ENGINE_SLOTS-1] of engine_slot_t;
  rob: array [rob_t] of rob_entry_t;
  rob_head: rob_t;
  rob_count: 0..ROBS;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.rob;
  undefine stage.key;
  undefine stage.hit;
  undefine stage.class;
end;

procedure clear_word(var word: word_t);
begin
  word.valid := false;
  undefine word.key;
  undefine word.class;
end;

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
  table_entries[t].state := FREE;
  undefine table_entries[t].key;
  undefine table_entries[t].class;
  undefine table_entries[t].rank;
end;

procedure clear_insert_engine();
begin
  insert_phase := INSERT_IDLE;
  undefine insert_tag;
  undefine insert_word;
  undefine insert_moves;
  undefine insert_left;
  undefine insert_has_left;
  insert_waited := 0;
end;

procedure pop_response();
begin
  for i := 0 to RESPONSE_DEPTH-2 do
    if i + 1 < response_count then responses[i] := responses[i+1]; else clear_stage(responses[i]); end;
  end;
  clear_stage(responses[RESPONSE_DEPTH-1]);
  response_count := response_count - 1;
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

function live(t: tag_t): boolean;
begin
  return table_entries[t].state = REQUESTED | table_entries[t].state = ANSWERED |
         table_entries[t].state = FILLED;
end;

function copies(k: key_t): 0..WAYS+STASH+1;
var n: 0..WAYS+STASH+1;
begin
  n := 0;
  for w: way_t do
    if table[w].valid & table[w].key = k then n := n + 1; end;
  end;
  for i := 0 to STASH-1 do
    if stash[i].valid & stash[i].key = k then n := n + 1; end;
  end;
  if moving.valid & moving.key = k then n := n + 1; end;
  return n;
end;

function slice_empty(): boolean;
begin
  return !stage_a.valid & !stage_r.valid & !stage_s.valid & response_count = 0;
end;

-- reorder buffer side of the in-order channel, applied in channel order

procedure channel_park(r: rob_t; t: tag_t);
begin
  assert rob[r].state = ROB_LOOKUP "park for a packet that is not waiting";
  rob[r].state := ROB_PARKED;
  rob[r].tag := t;
end;

procedure channel_result(r: rob_t; c: class_t);
begin
  assert rob[r].state = ROB_LOOKUP "result for a packet that is not waiting";
  rob[r].state := ROB_DONE;
  rob[r].class := c;
end;

procedure channel_broadcast(t: tag_t; c: class_t);
begin
  for r: rob_t do
    if rob[r].state = ROB_PARKED & rob[r].tag = t then
      rob[r].state := ROB_DONE;
      undefine rob[r].tag;
      rob[r].class := c;
    end;
  end;
end;

procedure leave_filled(t: tag_t);
begin
  for u: tag_t do
    if table_entries[u].state = FILLED & table_entries[u].rank > table_entries[t].rank then
      table_entries[u].rank := table_entries[u].rank - 1;
    end;
  end;
  undefine table_entries[t].rank;
end;

function filled_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for t: tag_t do
    if table_entries[t].state = FILLED then n := n + 1; end;
  end;
  return n;
end;

startstate
begin
  rules := 0;
  flushes := 0;
  flush_phase := FLUSH_IDLE;
  sweep_left := 0;
  for w: way_t do clear_word(table[w]); end;
  for i := 0 to STASH-1 do clear_word(stash[i]); end;
  clear_word(moving);
  clear_stage(stage_a);
  clear_stage(stage_r);
  clear_stage(stage_s);
  for i := 0 to RESPONSE_DEPTH-1 do clear_stage(responses[i]); end;
  response_count := 0;
  undefine inserts;
  insert_count := 0;
  clear_insert_engine();
  pointer := 0;
  done_valid := false;
  undefine done_tag;
  for k: key_t do inserted[k] := false; end;
  miss_valid := false;
  undefine miss_rob;
  undefine miss_key;
  for t: tag_t do clear_entry(t); end;
  undefine requests;
  request_count := 0;
  request_gap := false;
  for s := 0 to ENGINE_SLOTS-1 do
    engine[s].busy := false;
    undefine engine[s].tag;
    undefine engine[s].key;
    undefine engine[s].version;
    undefine engine[s].wait;
  end;
  for r: rob_t do clear_rob(r); end;
  rob_head := 0;
  rob_count := 0;
end;

-- One clock cycle. The parameters are the inputs of the cycle: the key
-- offered (KEYS for none), the engine slot that answers (ENGINE_SLOTS for
-- none), whether the result port takes a result, and a flush write.
ruleset offer: 0..KEYS do
ruleset answer: 0..ENGINE_SLOTS do
ruleset take_result: boolean do
ruleset flush_write: boolean do
  rule "cycle"
    (answer = ENGINE_SLOTS | engine[answer].busy) &
    -- an engine slot at its latency bound answers in this cycle
    !(exists s: 0..ENGINE_SLOTS-1 do
        engine[s].busy & engine[s].wait = ENGINE_LATENCY & s != answer endexists) &
    (!flush_write | (flush_phase = FLUSH_IDLE & flushes = 0)) &
    (offer = KEYS | (flush_phase = FLUSH_IDLE & !flush_write & rob_count < ROBS))
  ==>
  var
    next_a: stage_t;
    lookup_enters: boolean;
    insert_owns: boolean;
    answer_tag: tag_t;
    answer_class: class_t;
    answer_state: entry_state_t;
    matched: boolean;
    chosen: tag_t;
    found: boolean;
    free_at_start: array [tag_t] of boolean;
    filled_oldest: tag_t;
    has_filled: boolean;
    r: rob_t;
    victim: way_t;
    free_way: way_t;
    has_free: boolean;
  begin
    -- result port
    if take_result & rob_count > 0 & rob[rob_head].state = ROB_DONE then
      assert rob[rob_head].class.key = rob[rob_head].key "result of another flow";
      assert rob[rob_head].class.version >= rob[rob_head].min_version "result under rules older than the packet";
      clear_rob(rob_head);
      rob_head := (rob_head + 1) % ROBS;
      rob_count := rob_count - 1;
    end;

    -- table stage: start-of-cycle states decide allocation
    for t: tag_t do free_at_start[t] := table_entries[t].state = FREE; end;

    -- engine answer, taken in the cycle it is offered
    if answer != ENGINE_SLOTS then
      answer_tag := engine[answer].tag;
      answer_class.key := engine[answer].key;
      answer_class.version := engine[answer].version;
      answer_state := table_entries[answer_tag].state;
      engine[answer].busy := false;
      undefine engine[answer].tag;
      undefine engine[answer].key;
      undefine engine[answer].version;
      undefine engine[answer].wait;
    end;

    -- miss match or allocation, ahead of the answer on the channel
    if miss_valid then
      matched := false;
      for t: tag_t do
        if live(t) & table_entries[t].key = miss_key then
          matched := true;
          if answer != ENGINE_SLOTS & answer_tag = t & table_entries[t].state = REQUESTED then
            channel_result(miss_rob, answer_class);
          elsif table_entries[t].state = REQUESTED then
            channel_park(miss_rob, t);
          else
            channel_result(miss_rob, table_entries[t].class);
          end;
        end;
      end;
      if !matched then
        found := false;
        for t: tag_t do
          if !found & free_at_start[t] then chosen := t; found := true; end;
        end;
        has_filled := false;
        for t: tag_t do
          if table_entries[t].state = FILLED & table_entries[t].rank = 0 then
            filled_oldest := t;
            has_filled := true;
          end;
        end;
        if !found & has_filled then
          chosen := filled_oldest;
          found := true;
          leave_filled(chosen);
        end;
        if found & request_count < REQUEST_DEPTH then
          table_entries[chosen].state := REQUESTED;
          table_entries[chosen].key := miss_key;
          undefine table_entries[chosen].class;
          undefine table_entries[chosen].rank;
          requests[request_count].tag := chosen;
          requests[request_count].key := miss_key;
          request_count := request_count + 1;
          channel_park(miss_rob, chosen);
          matched := true;
        end;
      end;
      if matched then
        miss_valid := false;
        undefine miss_rob;
        undefine miss_key;
      end;
    end;

    -- answer into the table
    if answer != ENGINE_SLOTS then
      if answer_state = REQUESTED then
        table_entries[answer_tag].state := ANSWERED;
        table_entries[answer_tag].class := answer_class;
        channel_broadcast(answer_tag, answer_class);
        assert insert_count < INSERT_DEPTH "insert queue overflow";
        inserts[insert_count].tag := answer_tag;
        inserts[insert_count].class := answer_class;
        insert_count := insert_count + 1;
      elsif answer_state = STALE then
        channel_broadcast(answer_tag, answer_class);
        clear_entry(answer_tag);
      else
        error "answer on a tag with no request";
      end;
    end;

    -- insert-done from the slice's port register
    if done_valid then
      assert table_entries[done_tag].state = ANSWERED "insert-done on a tag that is not answered";
      table_entries[done_tag].state := FILLED;
      table_entries[done_tag].rank := filled_count() - 1;
      done_valid := false;
      undefine done_tag;
    end;

    -- flush control
    if flush_write then
      rules := rules + 1;
      flushes := 1;
      flush_phase := FLUSH_DRAIN;
    elsif flush_phase = FLUSH_DRAIN & slice_empty() & !miss_valid then
      for t: tag_t do
        if table_entries[t].state = REQUESTED then
          table_entries[t].state := STALE;
        elsif !FIXED_ANSWER_FIRST & answer != ENGINE_SLOTS & answer_tag = t & answer_state = REQUESTED then
          -- the marking overwrites the answer's state, and its insert is already sent
          table_entries[t].state := STALE;
        end;
      end;
      flush_phase := FLUSH_WAIT;
    elsif flush_phase = FLUSH_WAIT &
          !(exists t: tag_t do table_entries[t].state = ANSWERED endexists) then
      for t: tag_t do
        if table_entries[t].state = FILLED then
          leave_filled(t);
          clear_entry(t);
        end;
      end;
      flush_phase := FLUSH_SWEEP;
      sweep_left := SWEEP_CYCLES;
    elsif flush_phase = FLUSH_SWEEP then
      if sweep_left > 0 then
        for w: way_t do clear_word(table[w]); end;
        for i := 0 to STASH-1 do clear_word(stash[i]); end;
        clear_word(moving);
        for k: key_t do inserted[k] := false; end;
        sweep_left := sweep_left - 1;
      else
        flush_phase := FLUSH_IDLE;
      end;
    end;

    -- engine requests, one every two cycles
    for s := 0 to ENGINE_SLOTS-1 do
      if engine[s].busy & engine[s].wait < ENGINE_LATENCY then
        engine[s].wait := engine[s].wait + 1;
      end;
    end;
    if request_gap then
      request_gap := false;
    elsif request_count > 0 then
      found := false;
      for s := 0 to ENGINE_SLOTS-1 do
        if !found & !engine[s].busy then
          engine[s].busy := true;
          engine[s].tag := requests[0].tag;
          engine[s].key := requests[0].key;
          engine[s].version := rules;
          engine[s].wait := 1;
          found := true;
        end;
      end;
      if found then
        pop_request();
        request_gap := true;
      end;
    end;

    -- response queue head onto the hit path or the miss bus
    if response_count > 0 then
      if responses[0].hit then
        channel_result(responses[0].rob, responses[0].class);
        pop_response();
      elsif !miss_valid then
        miss_valid := true;
        miss_rob := responses[0].rob;
        miss_key := responses[0].key;
        pop_response();
      end;
    end;

    -- slice: stage S into the response queue, R into S
    if stage_s.valid then
      assert response_count < RESPONSE_DEPTH "lookup without a reserved response slot";
      responses[response_count] := stage_s;
      response_count := response_count + 1;
    end;
    stage_s := stage_r;
    stage_r := stage_a;
    clear_stage(stage_a);

    -- stage A: read and snapshot, with a response slot reserved
    lookup_enters := false;
    insert_owns := insert_phase != INSERT_IDLE & insert_waited = STARVE_LIMIT;
    if offer != KEYS & flush_phase = FLUSH_IDLE & sweep_left = 0 & !insert_owns &
       response_count + (stage_r.valid ? 1 : 0) + (stage_s.valid ? 1 : 0) < RESPONSE_DEPTH then
      lookup_enters := true;
      r := (rob_head + rob_count) % ROBS;
      rob[r].state := ROB_LOOKUP;
      rob[r].key := offer;
      rob[r].min_version := rules;
      rob_count := rob_count + 1;
      stage_a.valid := true;
      stage_a.rob := r;
      stage_a.key := offer;
      stage_a.hit := false;
      for w: way_t do
        if !stage_a.hit & table[w].valid & table[w].key = offer then
          stage_a.hit := true;
          stage_a.class := table[w].class;
        end;
      end;
      for i := 0 to STASH-1 do
        if !stage_a.hit & stash[i].valid & stash[i].key = offer then
          stage_a.hit := true;
          stage_a.class := stash[i].class;
        end;
      end;
      if !stage_a.hit & moving.valid & moving.key = offer then
        stage_a.hit := true;
        stage_a.class := moving.class;
      end;
      assert stage_a.hit | !inserted[offer] "present key missed";
      if !stage_a.hit then undefine stage_a.class; end;
    end;

    -- insert engine step, in a cycle that no lookup or sweep owns
    if insert_phase = INSERT_IDLE & insert_count > 0 & flush_phase != FLUSH_SWEEP then
      insert_phase := INSERT_READ;
      insert_tag := inserts[0].tag;
      insert_word.valid := true;
      insert_word.key := inserts[0].class.key;
      insert_word.class := inserts[0].class;
      insert_moves := 0;
      insert_has_left := false;
      undefine insert_left;
      insert_waited := 0;
      pop_insert();
    elsif insert_phase != INSERT_IDLE & (lookup_enters | flush_phase = FLUSH_SWEEP) then
      if insert_waited < STARVE_LIMIT then insert_waited := insert_waited + 1; end;
    elsif insert_phase = INSERT_READ then
      insert_phase := INSERT_DECIDE;
      insert_waited := 0;
    elsif insert_phase = INSERT_DECIDE then
      insert_waited := 0;
      -- presence check on the first read only
      found := false;
      if insert_moves = 0 & !insert_has_left then
        for w: way_t do
          if !found & table[w].valid & table[w].key = insert_word.key then
            table[w].class := insert_word.class;
            found := true;
          end;
        end;
        for i := 0 to STASH-1 do
          if !found & stash[i].valid & stash[i].key = insert_word.key then
            stash[i].class := insert_word.class;
            found := true;
          end;
        end;
      end;
      has_free := false;
      for w: way_t do
        if !has_free & !table[w].valid then free_way := w; has_free := true; end;
      end;
      if found then
        done_valid := true;
        done_tag := insert_tag;
        inserted[insert_word.key] := true;
        clear_insert_engine();
      elsif has_free then
        table[free_way] := insert_word;
        clear_word(moving);
        done_valid := true;
        done_tag := insert_tag;
        inserted[insert_word.key] := true;
        clear_insert_engine();
      elsif insert_moves = MAX_MOVES then
        found := false;
        for i := 0 to STASH-1 do
          if !found & !stash[i].valid then
            stash[i] := insert_word;
            found := true;
          end;
        end;
        -- three keys fit in two ways and one stash slot, so none is lost
        assert found "entry lost with the stash full";
        clear_word(moving);
        done_valid := true;
        done_tag := insert_tag;
        inserted[insert_word.key] := true;
        clear_insert_engine();
      else
        -- ages are equal here, so the pointer decides
        victim := pointer;
        if insert_has_left & victim = insert_left then victim := (victim + 1) % WAYS; end;
        moving := table[victim];
        table[victim] := insert_word;
        insert_word := moving;
        insert_left := victim;
        insert_has_left := true;
        insert_moves := insert_moves + 1;
        pointer := (pointer + 1) % WAYS;
        insert_phase := INSERT_READ;
      end;
    end;
  end;
end; end; end; end;

-- properties

invariant "one outstanding request per flow"
  forall t: tag_t do forall u: tag_t do
    (t != u & live(t) & live(u)) -> table_entries[t].key != table_entries[u].key
  endforall endforall;

invariant "no key twice in the slice"
  forall k: key_t do copies(k) <= 1 endforall;

invariant "no old rules in the slice after a flush"
  (flush_phase = FLUSH_IDLE & flushes > 0) ->
  ((forall w: way_t do table[w].valid -> table[w].class.version = rules endforall) &
   (forall i: 0..STASH-1 do stash[i].valid -> stash[i].class.version = rules endforall) &
   (moving.valid -> moving.class.version = rules) &
   (insert_phase != INSERT_IDLE -> insert_word.class.version = rules) &
   (forall i: 0..INSERT_DEPTH-1 do i < insert_count -> inserts[i].class.version = rules endforall));

invariant "parked packets wait on a live request"
  forall r: rob_t do
    rob[r].state = ROB_PARKED ->
    ((table_entries[rob[r].tag].state = REQUESTED | table_entries[rob[r].tag].state = STALE) &
     table_entries[rob[r].tag].key = rob[r].key)
  endforall;

liveness "every packet is answered and every request ends"
  rob_count = 0 & flush_phase = FLUSH_IDLE &
  forall t: tag_t do (table_entries[t].state = FREE | table_entries[t].state = FILLED) endforall;
