const
  HOMES: 2;
  DEFAULT_HOME: 0;
  REQUESTERS: 2;
  REQUESTS: 2;                   -- per requester
  TICKETS: 4;                    -- REQUESTERS * REQUESTS
  LINES: 2;
  SLOTS: 2;
  MOVE_REQUESTS: 3;
  DRAIN_PAGES: 2;
  QUEUE_DEPTH: 6;

type
  home_t: 0..HOMES-1;
  requester_t: 0..REQUESTERS-1;
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  ticket_t: 0..TICKETS-1;
  epoch_t: 0..MOVE_REQUESTS;
  value_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  list_index_t: 0..TICKETS-1;
  list_count_t: 0..TICKETS;

  phase_t: enum { FREE, ALLOC, FREEZE, DIR, DRAIN, COMMIT, RETIRE, REFUSE };
  decision_t: enum { PASS, REDIRECT, HOLD };
  holding_t: enum { ABSENT, OWNER, FROZEN, FILLING };
  command_kind_t: enum { REQUEST_COMMAND, FREEZE_COMMAND, GRANT_COMMAND };
  answer_kind_t: enum { FREEZE_ACK, DIR_ACK, DATA_ACK };
  flit_kind_t: enum { DIRECTORY_FLIT, DATA_FLIT };

  request_t: record
    line: line_t;
    ticket: ticket_t;
  end;

  -- CLASS 0, REQUESTER TO TRACKER
  request_queue_t: record
    count: 0..REQUESTS;
    line: array [0..REQUESTS-1] of line_t;
  end;

  -- CLASS 2, TRACKER TO HOME
  command_t: record
    kind: command_kind_t;
    request: request_t;
    slot: slot_t;
    epoch: epoch_t;
  end;

  command_queue_t: record
    count: queue_count_t;
    entry: array [queue_index_t] of command_t;
  end;

  -- CLASS 1, HOME TO TRACKER
  answer_t: record
    kind: answer_kind_t;
    slot: slot_t;
    epoch: epoch_t;
  end;

  answer_queue_t: record
    count: queue_count_t;
    entry: array [queue_index_t] of answer_t;
  end;

  -- DRAIN NETWORK
  flit_t: record
    kind: flit_kind_t;
    slot: slot_t;
    epoch: epoch_t;
    line: line_t;
    value: value_t;
  end;

  flit_queue_t: record
    count: queue_count_t;
    entry: array [queue_index_t] of flit_t;
  end;

  request_list_t: record
    count: list_count_t;
    entry: array [list_index_t] of request_t;
  end;

  lookup_t: record
    valid: boolean;
    request: request_t;
    decision: decision_t;
    home: home_t;
    slot: slot_t;
  end;

  entry_t: record
    valid: boolean;
    moving: boolean;
    home: home_t;
    epoch: epoch_t;
  end;

  slot_state_t: record
    phase: phase_t;
    new_home: home_t;
    old_home: home_t;
    release_home: home_t;
    epoch: epoch_t;
    early: array [requester_t] of boolean;
    freeze_sent: boolean;
    directory_in: boolean;
    directory_sent: boolean;
    granted: boolean;
    data_in: array [line_t] of boolean;
    data: array [line_t] of value_t;
    data_acked: boolean;
    held: request_list_t;
  end;

  home_state_t: record
    holding: holding_t;
    slot: slot_t;
    epoch: epoch_t;
    present: array [line_t] of boolean;
    data: array [line_t] of value_t;
    parked: request_list_t;
  end;

var
  issued: array [requester_t] of 0..REQUESTS;
  requests: array [requester_t] of request_queue_t;
  lane: array [requester_t] of lookup_t;
  next_ticket: 0..TICKETS;
  move_requests_left: 0..MOVE_REQUESTS;
  entry: entry_t;
  slot: array [slot_t] of slot_state_t;
  drain_pages_free: 0..DRAIN_PAGES;
  to_home: array [home_t] of command_queue_t;
  answers: array [home_t] of answer_queue_t;
  drain_in: array [home_t] of flit_queue_t;
  drain_out: array [home_t] of flit_queue_t;
  home: array [home_t] of home_state_t;

  -- checking state
  truth: array [line_t] of value_t;
  served: 0..TICKETS;
  held: array [ticket_t] of boolean;
  delivered: array [ticket_t] of boolean;

-- QUEUES

procedure send_command(destination: home_t; kind: command_kind_t; request: request_t; slot_index: slot_t; epoch: epoch_t);
var message: command_t;
begin
  assert to_home[destination].count < QUEUE_DEPTH "class 2 queue overflow";
  undefine message;
  message.kind := kind;
  if kind = REQUEST_COMMAND then
    message.request := request;
  else
    message.slot := slot_index;
    message.epoch := epoch;
  endif;
  to_home[destination].entry[to_home[destination].count] := message;
  to_home[destination].count := to_home[destination].count + 1;
end;

procedure pop_command(source: home_t);
begin
  for i: queue_index_t do
    if i < to_home[source].count - 1 then
      to_home[source].entry[i] := to_home[source].entry[i + 1];
    endif;
  endfor;
  to_home[source].count := to_home[source].count - 1;
  undefine to_home[source].entry[to_home[source].count];
end;

procedure send_answer(source: home_t; kind: answer_kind_t; slot_index: slot_t; epoch: epoch_t);
var message: answer_t;
begin
  assert answers[source].count < QUEUE_DEPTH "class 1 queue overflow";
  message.kind := kind;
  message.slot := slot_index;
  message.epoch := epoch;
  answers[source].entry[answers[source].count] := message;
  answers[source].count := answers[source].count + 1;
end;

procedure pop_answer(source: home_t);
begin
  for i: queue_index_t do
    if i < answers[source].count - 1 then
      answers[source].entry[i] := answers[source].entry[i + 1];
    endif;
  endfor;
  answers[source].count := answers[source].count - 1;
  undefine answers[source].entry[answers[source].count];
end;

procedure push_flit(var queue: flit_queue_t; kind: flit_kind_t; slot_index: slot_t; epoch: epoch_t; line: line_t; value: value_t);
var message: flit_t;
begin
  assert queue.count < QUEUE_DEPTH "drain queue overflow";
  undefine message;
  message.kind := kind;
  message.slot := slot_index;
  message.epoch := epoch;
  if kind = DATA_FLIT then
    message.line := line;
    message.value := value;
  endif;
  queue.entry[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop_flit(var queue: flit_queue_t);
begin
  for i: queue_index_t do
    if i < queue.count - 1 then
      queue.entry[i] := queue.entry[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure push_request(var list: request_list_t; request: request_t);
begin
  assert list.count < TICKETS "request list overflow";
  list.entry[list.count] := request;
  list.count := list.count + 1;
end;

procedure pop_request(var list: request_list_t);
begin
  for i: list_index_t do
    if i < list.count - 1 then
      list.entry[i] := list.entry[i + 1];
    endif;
  endfor;
  list.count := list.count - 1;
  undefine list.entry[list.count];
end;

-- CHECKS AT A HOME

function holders(): 0..HOMES;
var count: 0..HOMES;
begin
  count := 0;
  for h: home_t do
    if home[h].holding = OWNER | home[h].holding = FILLING then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure serve(h: home_t; request: request_t);
begin
  assert holders() = 1 "page served while two homes hold it";
  assert home[h].present[request.line] "line served before its data arrived";
  assert home[h].data[request.line] = truth[request.line] "line served with stale data";

  truth[request.line] := 1 - truth[request.line];
  home[h].data[request.line] := truth[request.line];
  served := served + 1;
end;

procedure deliver(request: request_t);
begin
  for t: ticket_t do
    if t < request.ticket & held[t] & !delivered[t] then
      error "held request overtaken by a newer one";
    endif;
  endfor;
  delivered[request.ticket] := true;
end;

-- TRACKER STATE

function slot_for_page(): 0..SLOTS;
begin
  for s: slot_t do
    if slot[s].phase != FREE then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function hold_pending(s: slot_t): boolean;
begin
  return exists r: requester_t do
    lane[r].valid & lane[r].decision = HOLD & lane[r].slot = s
  endexists;
end;

function current_home(): home_t;
begin
  if entry.valid then
    return entry.home;
  endif;
  return DEFAULT_HOME;
end;

procedure free_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].phase := FREE;
  slot[s].held.count := 0;
end;

startstate
begin
  undefine requests;
  undefine lane;
  undefine entry;
  undefine slot;
  undefine to_home;
  undefine answers;
  undefine drain_in;
  undefine drain_out;
  undefine home;

  for r: requester_t do
    issued[r] := 0;
    requests[r].count := 0;
    lane[r].valid := false;
  endfor;
  next_ticket := 0;
  move_requests_left := MOVE_REQUESTS;
  entry.valid := false;
  for s: slot_t do
    free_slot(s);
  endfor;
  drain_pages_free := DRAIN_PAGES;

  for h: home_t do
    to_home[h].count := 0;
    answers[h].count := 0;
    drain_in[h].count := 0;
    drain_out[h].count := 0;
    home[h].holding := ABSENT;
    home[h].parked.count := 0;
  endfor;

  home[DEFAULT_HOME].holding := OWNER;
  for l: line_t do
    home[DEFAULT_HOME].present[l] := true;
    home[DEFAULT_HOME].data[l] := 0;
    truth[l] := 0;
  endfor;

  served := 0;
  for t: ticket_t do
    held[t] := false;
    delivered[t] := false;
  endfor;
end;

-- REQUESTERS

ruleset r: requester_t; l: line_t do
  rule "requester sends"
    issued[r] < REQUESTS
  ==>
  begin
    requests[r].line[requests[r].count] := l;
    requests[r].count := requests[r].count + 1;
    issued[r] := issued[r] + 1;
  end;
endruleset;

-- TRACKER LOOKUP

-- A lookup compares the move table and reads the entry in one step, and reaches
-- egress or the hold buffer in a later one. The gap stands for L2 to L5.
ruleset r: requester_t do
  rule "lookup decides"
    requests[r].count > 0 & !lane[r].valid
  ==>
  var hit: 0..SLOTS;
  begin
    lane[r].request.line := requests[r].line[0];
    lane[r].request.ticket := next_ticket;
    next_ticket := next_ticket + 1;
    for i: 0..REQUESTS-1 do
      if i < requests[r].count - 1 then
        requests[r].line[i] := requests[r].line[i + 1];
      endif;
    endfor;
    requests[r].count := requests[r].count - 1;
    undefine requests[r].line[requests[r].count];

    hit := slot_for_page();
    if hit = SLOTS then
      assert !(entry.valid & entry.moving) "moving entry without a slot";
      lane[r].home := current_home();
      if current_home() = DEFAULT_HOME then
        lane[r].decision := PASS;
      else
        lane[r].decision := REDIRECT;
      endif;
    else
      switch slot[hit].phase
      case ALLOC, FREEZE, DIR, REFUSE:
        lane[r].decision := HOLD;
      case DRAIN, COMMIT, RETIRE:
        if slot[hit].held.count > 0 | hold_pending(hit) then
          lane[r].decision := HOLD;
        else
          lane[r].decision := REDIRECT;
          lane[r].home := slot[hit].new_home;
        endif;
      else
        error "lookup met a slot in an unknown phase";
      endswitch;
      if lane[r].decision = HOLD then
        lane[r].slot := hit;
      endif;
    endif;

    lane[r].valid := true;
    held[lane[r].request.ticket] := lane[r].decision = HOLD;
  end;

  -- L4 to L5 is a fixed cycle, so decisions leave the lanes in the order they were made.
  rule "lookup leaves"
    lane[r].valid
    & !(exists o: requester_t do lane[o].valid & lane[o].request.ticket < lane[r].request.ticket endexists)
  ==>
  begin
    if lane[r].decision = HOLD then
      push_request(slot[lane[r].slot].held, lane[r].request);
    else
      send_command(lane[r].home, REQUEST_COMMAND, lane[r].request, 0, 0);
    endif;

    for s: slot_t do
      if slot[s].phase != FREE then
        slot[s].early[r] := false;
      endif;
    endfor;
    undefine lane[r];
    lane[r].valid := false;
  end;
endruleset;

-- SEQUENCER

ruleset target: home_t do
  rule "profiler asks for a move"
    move_requests_left > 0
  ==>
  var s: 0..SLOTS;
  begin
    move_requests_left := move_requests_left - 1;
    if slot_for_page() = SLOTS & !(exists i: slot_t do slot[i].phase = ALLOC endexists) then
      s := SLOTS;
      for i: slot_t do
        if s = SLOTS & slot[i].phase = FREE then
          s := i;
        endif;
      endfor;
      if s != SLOTS then
        slot[s].phase := ALLOC;
        slot[s].new_home := target;
        for r: requester_t do
          slot[s].early[r] := lane[r].valid;
        endfor;
      endif;
    endif;
  end;
endruleset;

ruleset s: slot_t do
  -- The old home comes from the entry read here, not from the request, because the
  -- profiler's level can be older than the last commit.
  rule "alloc reserves a way"
    slot[s].phase = ALLOC & current_home() != slot[s].new_home
  ==>
  begin
    slot[s].phase := FREEZE;
    slot[s].old_home := current_home();
    if entry.valid then
      slot[s].epoch := entry.epoch + 1;
    else
      slot[s].epoch := 1;
    endif;
    slot[s].freeze_sent := false;
    slot[s].directory_in := false;
    slot[s].directory_sent := false;
    slot[s].granted := false;
    slot[s].data_acked := false;
    for l: line_t do
      slot[s].data_in[l] := false;
    endfor;
  end;

  rule "alloc finds the set full"
    slot[s].phase = ALLOC & !entry.valid
  ==>
  begin
    slot[s].phase := REFUSE;
    slot[s].release_home := current_home();
  end;

  rule "alloc drops a move to the current home"
    slot[s].phase = ALLOC & current_home() = slot[s].new_home
  ==>
  begin
    slot[s].phase := REFUSE;
    slot[s].release_home := current_home();
  end;

  rule "freeze is sent"
    slot[s].phase = FREEZE & !slot[s].freeze_sent
    & !(exists r: requester_t do slot[s].early[r] endexists)
  ==>
  var nothing: request_t;
  begin
    undefine nothing;
    entry.valid := true;
    entry.moving := true;
    entry.home := slot[s].old_home;
    entry.epoch := slot[s].epoch;
    send_command(slot[s].old_home, FREEZE_COMMAND, nothing, s, slot[s].epoch);
    slot[s].freeze_sent := true;
  end;

  rule "grant is sent"
    (slot[s].phase = DIR | slot[s].phase = DRAIN) & !slot[s].granted & drain_pages_free > 0
  ==>
  var nothing: request_t;
  begin
    undefine nothing;
    drain_pages_free := drain_pages_free - 1;
    send_command(slot[s].old_home, GRANT_COMMAND, nothing, s, slot[s].epoch);
    slot[s].granted := true;
  end;

  rule "directory leaves on drain out"
    slot[s].phase = DIR & slot[s].directory_in & !slot[s].directory_sent
  ==>
  begin
    push_flit(drain_out[slot[s].new_home], DIRECTORY_FLIT, s, slot[s].epoch, 0, 0);
    slot[s].directory_sent := true;
  end;

  rule "page leaves on drain out"
    slot[s].phase = DRAIN & forall l: line_t do slot[s].data_in[l] endforall
  ==>
  begin
    for l: line_t do
      push_flit(drain_out[slot[s].new_home], DATA_FLIT, s, slot[s].epoch, l, slot[s].data[l]);
    endfor;
    drain_pages_free := drain_pages_free + 1;
    slot[s].phase := COMMIT;
    undefine slot[s].data;
  end;

  rule "held request is released"
    slot[s].held.count > 0
    & (slot[s].phase = DRAIN | slot[s].phase = COMMIT | slot[s].phase = RETIRE | slot[s].phase = REFUSE)
  ==>
  begin
    if slot[s].phase = REFUSE then
      send_command(slot[s].release_home, REQUEST_COMMAND, slot[s].held.entry[0], 0, 0);
    else
      send_command(slot[s].new_home, REQUEST_COMMAND, slot[s].held.entry[0], 0, 0);
    endif;
    pop_request(slot[s].held);
  end;

  rule "commit writes the entry"
    slot[s].phase = COMMIT & slot[s].data_acked & slot[s].held.count = 0 & !hold_pending(s)
  ==>
  begin
    if slot[s].new_home = DEFAULT_HOME then
      undefine entry;
      entry.valid := false;
    else
      entry.valid := true;
      entry.moving := false;
      entry.home := slot[s].new_home;
      entry.epoch := slot[s].epoch;
    endif;
    slot[s].phase := RETIRE;
  end;

  rule "slot is freed"
    (slot[s].phase = RETIRE | slot[s].phase = REFUSE) & slot[s].held.count = 0 & !hold_pending(s)
  ==>
  begin
    free_slot(s);
  end;
endruleset;

-- TRACKER INPUTS

ruleset h: home_t do
  rule "tracker takes an answer"
    answers[h].count > 0
  ==>
  var message: answer_t;
  begin
    message := answers[h].entry[0];
    pop_answer(h);
    alias s: slot[message.slot] do
      if s.phase = FREE | s.epoch != message.epoch then
        error "answer for a slot or epoch that does not expect it";
      endif;
      switch message.kind
      case FREEZE_ACK:
        assert s.phase = FREEZE & s.freeze_sent & h = s.old_home "unexpected freeze answer";
        s.phase := DIR;
      case DIR_ACK:
        assert s.phase = DIR & s.directory_sent & h = s.new_home "unexpected directory answer";
        s.phase := DRAIN;
      case DATA_ACK:
        assert s.phase = COMMIT & !s.data_acked & h = s.new_home "unexpected data answer";
        s.data_acked := true;
      endswitch;
    endalias;
  end;

  rule "tracker takes a drain flit"
    drain_in[h].count > 0
  ==>
  var message: flit_t;
  begin
    message := drain_in[h].entry[0];
    pop_flit(drain_in[h]);
    alias s: slot[message.slot] do
      if s.phase = FREE | s.epoch != message.epoch | h != s.old_home then
        error "drain flit for a slot or epoch that does not expect it";
      endif;
      switch message.kind
      case DIRECTORY_FLIT:
        assert (s.phase = FREEZE & s.freeze_sent | s.phase = DIR) & !s.directory_in "unexpected directory flit";
        s.directory_in := true;
      case DATA_FLIT:
        assert (s.phase = DIR | s.phase = DRAIN) & s.granted & !s.data_in[message.line] "unexpected data flit";
        s.data_in[message.line] := true;
        s.data[message.line] := message.value;
      endswitch;
    endalias;
  end;
endruleset;

-- HOMES

ruleset h: home_t do
  rule "home takes a command"
    to_home[h].count > 0
    & !(to_home[h].entry[0].kind = FREEZE_COMMAND & home[h].parked.count > 0)
  ==>
  var message: command_t;
  begin
    message := to_home[h].entry[0];
    pop_command(h);
    switch message.kind
    case REQUEST_COMMAND:
      deliver(message.request);
      switch home[h].holding
      case OWNER:
        if home[h].parked.count = 0 then
          serve(h, message.request);
        else
          push_request(home[h].parked, message.request);
        endif;
      case FILLING:
        if home[h].parked.count = 0 & home[h].present[message.request.line] then
          serve(h, message.request);
        else
          push_request(home[h].parked, message.request);
        endif;
      else
        error "request reached a home that does not hold the page";
      endswitch;

    case FREEZE_COMMAND:
      assert home[h].holding = OWNER "freeze reached a home that does not own the page";
      home[h].holding := FROZEN;
      home[h].slot := message.slot;
      home[h].epoch := message.epoch;
      send_answer(h, FREEZE_ACK, message.slot, message.epoch);
      push_flit(drain_in[h], DIRECTORY_FLIT, message.slot, message.epoch, 0, 0);

    case GRANT_COMMAND:
      assert home[h].holding = FROZEN & home[h].slot = message.slot & home[h].epoch = message.epoch
        "grant reached a home that is not frozen for it";
      for l: line_t do
        push_flit(drain_in[h], DATA_FLIT, message.slot, message.epoch, l, home[h].data[l]);
      endfor;
      undefine home[h];
      home[h].holding := ABSENT;
      home[h].parked.count := 0;
    endswitch;
  end;

  rule "home serves a parked request"
    home[h].parked.count > 0
    & (home[h].holding = OWNER | home[h].holding = FILLING & home[h].present[home[h].parked.entry[0].line])
  ==>
  begin
    serve(h, home[h].parked.entry[0]);
    pop_request(home[h].parked);
  end;

  rule "home takes a drain flit"
    drain_out[h].count > 0
  ==>
  var message: flit_t;
  begin
    message := drain_out[h].entry[0];
    pop_flit(drain_out[h]);
    switch message.kind
    case DIRECTORY_FLIT:
      assert home[h].holding = ABSENT "directory reached a home that holds the page";
      home[h].holding := FILLING;
      home[h].slot := message.slot;
      home[h].epoch := message.epoch;
      for l: line_t do
        home[h].present[l] := false;
      endfor;
      send_answer(h, DIR_ACK, message.slot, message.epoch);

    case DATA_FLIT:
      assert home[h].holding = FILLING & home[h].slot = message.slot & home[h].epoch = message.epoch
        & !home[h].present[message.line] "data reached a home that does not expect it";
      home[h].present[message.line] := true;
      home[h].data[message.line] := message.value;
      if forall l: line_t do home[h].present[l] endforall then
        home[h].holding := OWNER;
        undefine home[h].slot;
        undefine home[h].epoch;
        send_answer(h, DATA_ACK, message.slot, message.epoch);
      endif;
    endswitch;
  end;
endruleset;

-- END OF A RUN

rule "all requests are done"
  forall r: requester_t do issued[r] = REQUESTS & requests[r].count = 0 & !lane[r].valid endforall
  & forall s: slot_t do slot[s].phase = FREE endforall
  & forall h: home_t do
      to_home[h].count = 0 & answers[h].count = 0 & drain_in[h].count = 0 & drain_out[h].count = 0
      & home[h].parked.count = 0
    endforall
==>
begin
  assert served = TICKETS "a request was lost";
  assert home[current_home()].holding = OWNER "page is not at the home that the entry names";
  assert holders() = 1 "page has no single home at rest";
end;

-- INVARIANTS

invariant "one home for the page"
  holders() <= 1;

invariant "one slot for the page"
  forall i: slot_t do forall j: slot_t do
    i = j | slot[i].phase = FREE | slot[j].phase = FREE
  endforall endforall;

invariant "moving entry is owned by a slot"
  entry.valid & entry.moving
  -> exists s: slot_t do slot[s].phase != FREE & slot[s].phase != ALLOC & slot[s].phase != REFUSE endexists;

-- COVERAGE

cover "directory flit ahead of the freeze answer"
  exists s: slot_t do slot[s].phase = FREEZE & slot[s].directory_in endexists;

cover "freeze waits for an early lookup"
  exists s: slot_t do
    slot[s].phase = FREEZE & !slot[s].freeze_sent & exists r: requester_t do slot[s].early[r] endexists
  endexists;

cover "page data ahead of the directory answer"
  exists s: slot_t do slot[s].phase = DIR & forall l: line_t do slot[s].data_in[l] endforall endexists;

cover "held requests wait into the drain"
  exists s: slot_t do slot[s].phase = DRAIN & slot[s].held.count > 1 endexists;

cover "redirected request waits at a filling home"
  exists h: home_t do home[h].holding = FILLING & home[h].parked.count > 0 endexists;

cover "hold decision in flight when the data answer arrives"
  exists s: slot_t do
    slot[s].phase = COMMIT & slot[s].data_acked
    & exists r: requester_t do lane[r].valid & lane[r].decision = HOLD endexists
  endexists;

cover "refused move releases held requests"
  exists s: slot_t do slot[s].phase = REFUSE & slot[s].held.count > 0 endexists;

cover "page moves back to its default home"
  exists s: slot_t do slot[s].phase = RETIRE & slot[s].new_home = DEFAULT_HOME endexists;
