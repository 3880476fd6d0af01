const
  LANES: 2;
  REQUESTS: 4;                   -- lookups in a run
  MOVES: 2;
  OUTPUT_DEPTH: 3;
  HOLD_ENTRIES: 3;
  WRITEBACK_DEPTH: 2;
  ALLOC_READ: 2;
  FREEZE_WAIT: 3;
  RETIRE_WAIT: 3;
  SAMPLES: 6;                    -- profiler samples in a run
  COUNT_MAX: 3;
  DEFAULT_HOME: 0;
  NO_SOURCE: 0;
  RELEASE_SOURCE: 3;             -- LANES + 1
  COMMAND_SOURCE: 4;             -- LANES + 2

type
  lane_t: 0..LANES-1;
  home_t: 0..1;
  ticket_t: 0..REQUESTS-1;
  request_count_t: 0..REQUESTS;
  count_t: 0..COUNT_MAX;
  source_t: 0..COMMAND_SOURCE;

  page_t: enum { HOT, WARM, COLD };   -- one bank, only HOT moves, WARM only sampled
  arrival_t: enum { NO_ARRIVAL, HOT_ARRIVAL, COLD_ARRIVAL };
  sample_input_t: enum { NO_SAMPLE, HOT_SAMPLE, WARM_SAMPLE, COLD_SAMPLE };
  phase_t: enum { FREE, ALLOC, FREEZE, DIR, DRAIN, COMMIT, RETIRE };
  decision_t: enum { PASS, REDIRECT, HOLD };
  event_t: enum { NO_EVENT, ANSWER, MOVE };

  entry_t: record
    valid: boolean;
    moving: boolean;
    home: home_t;
  end;

  lookup_t: record
    valid: boolean;
    page: page_t;
    matched: boolean;
    entry: entry_t;
    phase: phase_t;
    new_home: home_t;
  end;

  decision_register_t: record
    valid: boolean;
    page: page_t;
    kind: decision_t;
    home: home_t;
    ticket: ticket_t;
  end;

  message_t: record
    page: page_t;
    home: home_t;
    ticket: ticket_t;
  end;

  output_queue_t: record
    count: 0..OUTPUT_DEPTH;
    entry: array [0..OUTPUT_DEPTH-1] of message_t;
  end;

  hold_list_t: record
    count: 0..HOLD_ENTRIES;
    ticket: array [0..HOLD_ENTRIES-1] of ticket_t;
  end;

  lane_state_t: record
    head: lookup_t;
    l2: lookup_t;
    l3: lookup_t;
    l4: lookup_t;
    decision: decision_register_t;
    output: output_queue_t;
  end;

  slot_state_t: record
    phase: phase_t;
    old_home: home_t;
    new_home: home_t;
    timer: 0..3;
    age: 0..FREEZE_WAIT;
    snapshot_taken: boolean;
    ahead: array [lane_t] of 0..OUTPUT_DEPTH;     -- output entries older than the snapshot
    freeze_written: boolean;
    freeze_queued: boolean;
    freeze_out: boolean;
  end;

  sample_t: record
    valid: boolean;
    page: page_t;
    value: count_t;
    expect: count_t;
  end;

  writeback_t: record
    page: page_t;
    value: count_t;
  end;

  writeback_queue_t: record
    count: 0..WRITEBACK_DEPTH;
    entry: array [0..WRITEBACK_DEPTH-1] of writeback_t;
  end;

  state_t: record
    lane: array [lane_t] of lane_state_t;
    priority: lane_t;
    table: entry_t;
    slot: slot_state_t;
    held: hold_list_t;
    moves_left: 0..MOVES;
    profiling: boolean;
    samples_left: 0..SAMPLES;
    p1: sample_t;
    p2: sample_t;
    writeback: writeback_queue_t;
    counts: array [page_t] of count_t;

    -- checking state
    accepted: request_count_t;
    tickets: request_count_t;
    finished: boolean;
    accepting: array [home_t] of boolean;
    waiting: array [ticket_t] of boolean;        -- held and not yet sent
    expected: array [page_t] of count_t;
  end;

var
  now: state_t;

-- COMMON FUNCTIONS

function bump(count: count_t): count_t;
begin
  if count = COUNT_MAX then
    return COUNT_MAX / 2 + 1;
  endif;
  return count + 1;
end;

function in_flight(l: lane_t): 0..4;
var count: 0..4;
begin
  count := 0;
  if now.lane[l].l2.valid then count := count + 1; endif;
  if now.lane[l].l3.valid then count := count + 1; endif;
  if now.lane[l].l4.valid then count := count + 1; endif;
  if now.lane[l].decision.valid then count := count + 1; endif;
  return count;
end;

function hold_in_decision(): boolean;
begin
  return exists l: lane_t do
    now.lane[l].decision.valid & now.lane[l].decision.kind = HOLD
  endexists;
end;

function sequencer_asks(): boolean;
begin
  switch now.slot.phase
  case ALLOC:
    return now.slot.timer = ALLOC_READ;
  case FREEZE:
    return !now.slot.freeze_written & now.slot.snapshot_taken
      & forall l: lane_t do now.slot.ahead[l] = 0 endforall;
  case COMMIT:
    return now.held.count = 0 & !hold_in_decision();
  else
    return false;
  endswitch;
end;

function wants(l: lane_t): boolean;
begin
  return now.lane[l].head.valid & OUTPUT_DEPTH - now.lane[l].output.count > in_flight(l);
end;

-- Lanes with one page share the read. Other pages of the bank lose to the sequencer
-- and to the lane that has priority.
function conflicts(l: lane_t): boolean;
begin
  return exists o: lane_t do
    o != l & wants(o) & now.lane[o].head.page != now.lane[l].head.page
  endexists;
end;

function granted(l: lane_t): boolean;
begin
  return wants(l) & !sequencer_asks() & !(conflicts(l) & l != now.priority);
end;

-- The hold reserve counts the lookups that issue in this cycle, because every lane
-- may issue at once and each may need an entry.
function hold_room(): boolean;
var reserved: 0..10;
begin
  reserved := 0;
  for l: lane_t do
    reserved := reserved + in_flight(l);
    if granted(l) then
      reserved := reserved + 1;
    endif;
  endfor;
  return HOLD_ENTRIES - now.held.count >= reserved;
end;

function issues(l: lane_t): boolean;
begin
  return granted(l) & hold_room();
end;

function arrivals_fit(first: arrival_t; second: arrival_t): boolean;
var count: 0..2;
begin
  count := 0;
  if first != NO_ARRIVAL then count := count + 1; endif;
  if second != NO_ARRIVAL then count := count + 1; endif;
  return now.accepted + count <= REQUESTS;
end;

function release_ready(): boolean;
begin
  return now.held.count > 0
    & (now.slot.phase = DRAIN | now.slot.phase = COMMIT | now.slot.phase = RETIRE);
end;

function answer_awaited(): boolean;
begin
  return now.slot.phase = FREEZE & now.slot.freeze_out
    | now.slot.phase = DIR | now.slot.phase = DRAIN;
end;

function source_ready(source: source_t): boolean;
begin
  if source = NO_SOURCE then
    return true;
  elsif source = RELEASE_SOURCE then
    return release_ready();
  elsif source = COMMAND_SOURCE then
    return now.slot.phase != FREE & now.slot.freeze_queued;
  endif;
  return now.lane[source - 1].output.count > 0;
end;

function in_writeback(page: page_t): boolean;
begin
  return exists i: 0..WRITEBACK_DEPTH-1 do
    i < now.writeback.count & now.writeback.entry[i].page = page
  endexists;
end;

function writeback_value(page: page_t): count_t;
begin
  for i: 0..WRITEBACK_DEPTH-1 do
    if i < now.writeback.count & now.writeback.entry[i].page = page then
      return now.writeback.entry[i].value;
    endif;
  endfor;
  error "no write-back entry for the page";
end;

-- CHECKS AT EGRESS

procedure check_leaving(var next: state_t; message: message_t);
begin
  if message.page = HOT then
    if !now.accepting[message.home] then
      error "request reached a home that does not hold the page";
    endif;
    for t: ticket_t do
      if t < message.ticket & now.waiting[t] then
        error "held request overtaken by a newer one";
      endif;
    endfor;
    next.waiting[message.ticket] := false;
  endif;
end;

procedure reset();
begin
  undefine now;

  for l: lane_t do
    now.lane[l].head.valid := false;
    now.lane[l].l2.valid := false;
    now.lane[l].l3.valid := false;
    now.lane[l].l4.valid := false;
    now.lane[l].decision.valid := false;
    now.lane[l].output.count := 0;
  endfor;
  now.priority := 0;
  now.table.valid := false;
  now.slot.phase := FREE;
  now.held.count := 0;
  now.moves_left := MOVES;
  now.p1.valid := false;
  now.p2.valid := false;
  now.writeback.count := 0;

  now.accepted := 0;
  now.tickets := 0;
  now.finished := false;
  now.accepting[DEFAULT_HOME] := true;
  now.accepting[1 - DEFAULT_HOME] := false;
  for t: ticket_t do
    now.waiting[t] := false;
  endfor;
  for p: page_t do
    now.counts[p] := 0;
    now.expected[p] := 0;
  endfor;
end;

startstate "lookup lanes and move slot"
begin
  reset();
  now.profiling := false;
  now.samples_left := 0;
end;

-- The profiler takes any page in any cycle, which covers every order of samples
-- that the sampler can give it. The lanes stay idle meanwhile.
startstate "profiler bank"
begin
  reset();
  now.profiling := true;
  now.samples_left := SAMPLES;
  now.accepted := REQUESTS;
  now.moves_left := 0;
end;

ruleset arrival0: arrival_t; arrival1: arrival_t; source: source_t; event: event_t do
  rule "lookup clock"
    !now.profiling
    & source_ready(source)
    & (event != ANSWER | answer_awaited())
    & (event != MOVE | now.slot.phase = FREE & now.moves_left > 0)
    & arrivals_fit(arrival0, arrival1)
    & (arrival0 = NO_ARRIVAL | !now.lane[0].head.valid | issues(0))
    & (arrival1 = NO_ARRIVAL | !now.lane[1].head.valid | issues(1))
  ==>
  var next: state_t;
  var arrival: array [lane_t] of arrival_t;
  var message: message_t;
  var conflict: boolean;
  begin
    next := now;
    arrival[0] := arrival0;
    arrival[1] := arrival1;

    -- EGRESS
    if source = RELEASE_SOURCE then
      undefine message;
      message.page := HOT;
      message.home := now.slot.new_home;
      message.ticket := now.held.ticket[0];
      check_leaving(next, message);
      for i: 0..HOLD_ENTRIES-2 do
        if i + 1 < now.held.count then
          next.held.ticket[i] := now.held.ticket[i + 1];
        endif;
      endfor;
      next.held.count := now.held.count - 1;
      undefine next.held.ticket[next.held.count];
    elsif source = COMMAND_SOURCE then
      next.accepting[now.slot.old_home] := false;
      next.slot.freeze_queued := false;
      next.slot.freeze_out := true;
    elsif source != NO_SOURCE then
      alias output: next.lane[source - 1].output do
        check_leaving(next, output.entry[0]);
        for i: 0..OUTPUT_DEPTH-2 do
          if i + 1 < output.count then
            output.entry[i] := output.entry[i + 1];
          endif;
        endfor;
        output.count := output.count - 1;
        undefine output.entry[output.count];
      endalias;
      if now.slot.phase != FREE & now.slot.snapshot_taken & !now.slot.freeze_written then
        if now.slot.ahead[source - 1] > 0 then
          next.slot.ahead[source - 1] := now.slot.ahead[source - 1] - 1;
        endif;
      endif;
    endif;

    -- L5: DECISION INTO OUTPUT QUEUE OR HOLD BUFFER
    for l: lane_t do
      alias decision: now.lane[l].decision do
        if decision.valid then
          if decision.kind = HOLD then
            assert next.held.count < HOLD_ENTRIES "hold decision found no free entry";
            next.held.ticket[next.held.count] := decision.ticket;
            next.held.count := next.held.count + 1;
          else
            alias output: next.lane[l].output do
              assert output.count < OUTPUT_DEPTH "output queue overflow";
              undefine message;
              message.page := decision.page;
              message.home := decision.home;
              if decision.page = HOT then
                message.ticket := decision.ticket;
              endif;
              output.entry[output.count] := message;
              output.count := output.count + 1;
            endalias;
          endif;
        endif;
      endalias;
    endfor;

    -- L4: DECISION
    for l: lane_t do
      alias lookup: now.lane[l].l4 do
      alias decision: next.lane[l].decision do
        undefine decision;
        decision.valid := lookup.valid;
        if lookup.valid then
          decision.page := lookup.page;
          if lookup.page != HOT then
            decision.kind := PASS;
            decision.home := DEFAULT_HOME;
          elsif lookup.matched & lookup.phase != FREE then
            switch lookup.phase
            case ALLOC, FREEZE, DIR:
              decision.kind := HOLD;
            else
              if now.held.count > 0 | hold_in_decision() then
                decision.kind := HOLD;
              else
                decision.kind := REDIRECT;
                decision.home := lookup.new_home;
              endif;
            endswitch;
          else
            assert !(lookup.entry.valid & lookup.entry.moving) "moving entry read without its slot";
            if lookup.entry.valid then
              decision.kind := REDIRECT;
              decision.home := lookup.entry.home;
            else
              decision.kind := PASS;
              decision.home := DEFAULT_HOME;
            endif;
          endif;

          if lookup.page = HOT then
            decision.ticket := next.tickets;
            next.waiting[next.tickets] := decision.kind = HOLD;
            next.tickets := next.tickets + 1;
          endif;

        endif;
      endalias;
      endalias;
    endfor;

    -- L3: SLOT PHASE AS OF THIS CYCLE
    for l: lane_t do
      alias lookup: next.lane[l].l4 do
        lookup := now.lane[l].l3;
        if lookup.valid & lookup.matched then
          lookup.phase := now.slot.phase;
          if now.slot.phase != FREE then
            lookup.new_home := now.slot.new_home;
          endif;
        endif;
      endalias;
    endfor;

    -- L2: TABLE READ AND MOVE TABLE COMPARE
    for l: lane_t do
      alias lookup: next.lane[l].l3 do
        lookup := now.lane[l].l2;
        if lookup.valid then
          lookup.matched := lookup.page = HOT & now.slot.phase != FREE;
          if lookup.page = HOT then
            lookup.entry := now.table;
          endif;
        endif;
      endalias;
    endfor;

    -- L1: ISSUE
    conflict := hold_room() & exists l: lane_t do granted(l) & conflicts(l) endexists;
    for l: lane_t do
      undefine next.lane[l].l2;
      next.lane[l].l2.valid := false;
      if issues(l) then
        next.lane[l].l2.valid := true;
        next.lane[l].l2.page := now.lane[l].head.page;
        undefine next.lane[l].head;
        next.lane[l].head.valid := false;
      endif;

      if arrival[l] != NO_ARRIVAL then
        next.lane[l].head.valid := true;
        if arrival[l] = HOT_ARRIVAL then
          next.lane[l].head.page := HOT;
        else
          next.lane[l].head.page := COLD;
        endif;
        next.accepted := next.accepted + 1;
      endif;
    endfor;
    if conflict then
      next.priority := LANES - 1 - now.priority;
    endif;

    -- SEQUENCER
    if event = MOVE then
      next.moves_left := now.moves_left - 1;
      next.slot.phase := ALLOC;
      next.slot.timer := ALLOC_READ;
      next.slot.age := 0;
      next.slot.snapshot_taken := false;
      next.slot.freeze_written := false;
      next.slot.freeze_queued := false;
      next.slot.freeze_out := false;
      if now.table.valid then
        next.slot.new_home := DEFAULT_HOME;
      else
        next.slot.new_home := 1 - DEFAULT_HOME;
      endif;
    endif;

    if now.slot.phase != FREE & !now.slot.snapshot_taken then
      if now.slot.age = FREEZE_WAIT then
        next.slot.snapshot_taken := true;
        for l: lane_t do
          next.slot.ahead[l] := now.lane[l].output.count;
          if source = l + 1 then
            next.slot.ahead[l] := now.lane[l].output.count - 1;
          endif;
        endfor;
      else
        next.slot.age := now.slot.age + 1;
      endif;
    endif;

    switch now.slot.phase
    case ALLOC:
      if now.slot.timer = ALLOC_READ then
        if now.table.valid then
          next.slot.old_home := now.table.home;
        else
          next.slot.old_home := DEFAULT_HOME;
        endif;
      endif;
      if now.slot.timer = 0 then
        next.slot.phase := FREEZE;
      else
        next.slot.timer := now.slot.timer - 1;
      endif;

    case FREEZE:
      if sequencer_asks() then
        next.table.valid := true;
        next.table.moving := true;
        next.table.home := now.slot.old_home;
        next.slot.freeze_written := true;
        undefine next.slot.ahead;
        next.slot.freeze_queued := true;
      elsif event = ANSWER then
        next.slot.phase := DIR;
      endif;

    case DIR:
      if event = ANSWER then
        next.slot.phase := DRAIN;
        next.accepting[now.slot.new_home] := true;
      endif;

    case DRAIN:
      if event = ANSWER then
        next.slot.phase := COMMIT;
      endif;

    case COMMIT:
      if sequencer_asks() then
        if now.slot.new_home = DEFAULT_HOME then
          undefine next.table;
          next.table.valid := false;
        else
          next.table.valid := true;
          next.table.moving := false;
          next.table.home := now.slot.new_home;
        endif;
        next.slot.phase := RETIRE;
        next.slot.timer := RETIRE_WAIT;
      endif;

    case RETIRE:
      if now.slot.timer > 0 then
        next.slot.timer := now.slot.timer - 1;
      elsif now.held.count = 0 & !hold_in_decision() then
        undefine next.slot;
        next.slot.phase := FREE;
      endif;
    endswitch;

    now := next;
  end;
endruleset;

ruleset input: sample_input_t do
  rule "profiler clock"
    now.profiling & (input = NO_SAMPLE | now.samples_left > 0)
  ==>
  var next: state_t;
  var result: count_t;
  var bank_read: boolean;
  begin
    next := now;

    -- PROFILER P2 AND WRITE-BACK QUEUE
    bank_read := now.p1.valid & !(now.p2.valid & now.p2.page = now.p1.page)
      & !in_writeback(now.p1.page) & now.writeback.count < WRITEBACK_DEPTH;

    if !bank_read & now.writeback.count > 0 then
      next.counts[now.writeback.entry[0].page] := now.writeback.entry[0].value;
      for i: 0..WRITEBACK_DEPTH-2 do
        if i + 1 < now.writeback.count then
          next.writeback.entry[i] := now.writeback.entry[i + 1];
        endif;
      endfor;
      next.writeback.count := next.writeback.count - 1;
      undefine next.writeback.entry[next.writeback.count];
    endif;

    if now.p2.valid then
      result := bump(now.p2.value);
      assert result = now.p2.expect "profiler update lost a count";
      if exists i: 0..WRITEBACK_DEPTH-1 do
           i < next.writeback.count & next.writeback.entry[i].page = now.p2.page
         endexists then
        for i: 0..WRITEBACK_DEPTH-1 do
          if i < next.writeback.count & next.writeback.entry[i].page = now.p2.page then
            next.writeback.entry[i].value := result;
          endif;
        endfor;
      else
        assert next.writeback.count < WRITEBACK_DEPTH "write-back queue overflow";
        next.writeback.entry[next.writeback.count].page := now.p2.page;
        next.writeback.entry[next.writeback.count].value := result;
        next.writeback.count := next.writeback.count + 1;
      endif;
    endif;

    -- PROFILER P1
    undefine next.p2;
    next.p2.valid := false;
    if now.p1.valid then
      if now.p2.valid & now.p2.page = now.p1.page then
        next.p2.value := bump(now.p2.value);
      elsif in_writeback(now.p1.page) then
        next.p2.value := writeback_value(now.p1.page);
      elsif bank_read then
        next.p2.value := now.counts[now.p1.page];
      endif;

      -- A sample whose write-back queue is full of other rows is dropped.
      if !isundefined(next.p2.value) then
        next.p2.valid := true;
        next.p2.page := now.p1.page;
        next.expected[now.p1.page] := bump(now.expected[now.p1.page]);
        next.p2.expect := next.expected[now.p1.page];
      endif;
    endif;

    -- SAMPLE REGISTER
    undefine next.p1;
    next.p1.valid := input != NO_SAMPLE;
    if input != NO_SAMPLE then
      next.samples_left := now.samples_left - 1;
      switch input
      case HOT_SAMPLE:
        next.p1.page := HOT;
      case WARM_SAMPLE:
        next.p1.page := WARM;
      else
        next.p1.page := COLD;
      endswitch;
    endif;

    now := next;
  end;
endruleset;

-- A run that ends with every lookup gone, the slot free and the profiler idle
-- toggles this bit, so that only a stuck run is a state that repeats itself.
rule "run ends"
  now.accepted = REQUESTS & now.slot.phase = FREE & now.held.count = 0
  & forall l: lane_t do
      !now.lane[l].head.valid & !now.lane[l].l2.valid & !now.lane[l].l3.valid & !now.lane[l].l4.valid
      & !now.lane[l].decision.valid & now.lane[l].output.count = 0
    endforall
  & now.samples_left = 0 & !now.p1.valid & !now.p2.valid & now.writeback.count = 0
==>
begin
  now.finished := !now.finished;
end;

-- PROPERTIES

invariant "held requests have a slot"
  now.slot.phase = FREE -> now.held.count = 0 & !hold_in_decision();

invariant "profiler counts settle"
  !now.p1.valid & !now.p2.valid & now.writeback.count = 0
  -> forall p: page_t do now.counts[p] = now.expected[p] endforall;

-- COVERAGE

cover "freeze waits for an output queue"
  now.slot.phase = FREEZE & now.slot.snapshot_taken & !now.slot.freeze_written
  & exists l: lane_t do now.slot.ahead[l] > 0 endexists;

cover "lookup reads a moving entry"
  exists l: lane_t do
    now.lane[l].l4.valid & now.lane[l].l4.page = HOT & now.lane[l].l4.entry.valid & now.lane[l].l4.entry.moving
  endexists;

cover "slot freed between compare and phase read"
  exists l: lane_t do
    now.lane[l].l4.valid & now.lane[l].l4.matched & now.lane[l].l4.phase = FREE
  endexists;

cover "two lanes share one read"
  now.lane[0].l2.valid & now.lane[1].l2.valid;

cover "hold reserve stops L1"
  now.held.count > 0 & !hold_room();

cover "hold decision waits while the list drains"
  now.slot.phase = DRAIN & now.held.count > 0 & hold_in_decision();

cover "redirect during retire"
  now.slot.phase = RETIRE
  & exists l: lane_t do now.lane[l].decision.valid & now.lane[l].decision.kind = REDIRECT endexists;

cover "page moves back to its default home"
  now.slot.phase = RETIRE & now.slot.new_home = DEFAULT_HOME;

cover "same row in consecutive samples"
  now.p1.valid & now.p2.valid & now.p1.page = now.p2.page;

cover "A, B, A in one bank"
  now.p1.valid & now.p2.valid & now.p2.page != now.p1.page & in_writeback(now.p1.page);

cover "sample dropped"
  now.p1.valid & now.writeback.count = WRITEBACK_DEPTH & !in_writeback(now.p1.page)
  & !(now.p2.valid & now.p2.page = now.p1.page);
