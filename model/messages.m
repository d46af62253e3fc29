const
  -- VARIANTS (only SHIPPED must pass)
  SHIPPED: 0;
  NO_FENCE: 1;                  -- snoops leave without waiting for earlier responses
  HOLD_OWN_REQUEST: 2;          -- a core holds an invalidation that meets its own request
  COUNT_FENCE: 3;               -- one mark against the responses sent from every queue
  EARLY_COMPLETION: 4;          -- completion does not wait for its snoop to leave
  NOTICE_DURING_REQUEST: 5;     -- a core evicts a line while its upgrade is outstanding
  VARIANT: SHIPPED;

  -- SIZES
  CORES: 2;
  LINES: 3;
  WAYS: 2;
  IDS: 2;
  OUTSTANDING: 1;               -- reads, upgrades and writebacks per core
  REQUEST_DEPTH: 2;             -- per core, into the slice
  CHANNEL_DEPTH: 3;             -- per core, out of the slice
  EGRESS_DEPTH: 1;              -- per response source
  SNOOP_DEPTH: 2;
  NO_WAY: WAYS;
  NO_ID: IDS;

type
  core_t: scalarset(CORES);
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  way_search_t: 0..WAYS;
  id_t: 0..IDS-1;
  id_search_t: 0..IDS;
  count_t: 0..CORES;

  -- DIRECTORY
  directory_state_t: enum { INVALID, SHARED_ONE, SHARED_MANY, EXCLUSIVE, PENDING };

  entry_t: record
    state: directory_state_t;
    tag: line_t;
    owner: core_t;              -- shared-one and exclusive
    count: count_t;             -- shared-one, shared-many and exclusive
    txn: id_t;                  -- pending
  end;

  transaction_t: record
    active: boolean;
    way: way_t;
    remaining: count_t;
    snoop_sent: boolean;
    requester: core_t;
    grant_exclusive: boolean;
    install: boolean;
    new_tag: line_t;            -- install only
  end;

  -- REQUESTS
  opcode_t: enum { READ_SHARED, READ_EXCLUSIVE, UPGRADE, WRITEBACK, NOTICE };

  request_t: record
    opcode: opcode_t;
    line: line_t;
  end;

  request_queue_t: record
    entry: array [0..REQUEST_DEPTH-1] of request_t;
    count: 0..REQUEST_DEPTH;
  end;

  -- RESPONSES AND SNOOPS
  message_kind_t: enum { GRANT_SHARED, GRANT_EXCLUSIVE, WRITEBACK_ACK, RETRY, INVALIDATE };

  message_t: record
    kind: message_kind_t;
    line: line_t;
    txn: id_t;                  -- invalidation only
  end;

  channel_t: record
    entry: array [0..CHANNEL_DEPTH-1] of message_t;
    count: 0..CHANNEL_DEPTH;
  end;

  source_t: enum { BANK, ENGINE };

  response_t: record
    kind: message_kind_t;
    core: core_t;
    line: line_t;
  end;

  egress_t: record
    entry: array [0..EGRESS_DEPTH-1] of response_t;
    count: 0..EGRESS_DEPTH;
  end;

  snoop_t: record
    txn: id_t;
    line: line_t;
    broadcast: boolean;
    target: core_t;                               -- directed only
    ahead: array [source_t] of 0..EGRESS_DEPTH;   -- earlier responses still in each queue
    ahead_total: 0..2*EGRESS_DEPTH;               -- COUNT_FENCE only
  end;

  snoop_queue_t: record
    entry: array [0..SNOOP_DEPTH-1] of snoop_t;
    count: 0..SNOOP_DEPTH;
  end;

  -- CORES
  cache_state_t: enum { CACHE_INVALID, CACHE_SHARED, CACHE_EXCLUSIVE };
  waiting_t: enum { NOTHING, WAIT_SHARED, WAIT_EXCLUSIVE, WAIT_WRITEBACK };

  core_line_t: record
    cache: cache_state_t;
    waiting: waiting_t;
    held: boolean;              -- HOLD_OWN_REQUEST only
    held_txn: id_t;
  end;

var
  directory: array [way_t] of entry_t;
  transaction: array [id_t] of transaction_t;
  snoops: snoop_queue_t;
  egress: array [source_t] of egress_t;
  acks: array [id_t] of array [core_t] of boolean;
  requests: array [core_t] of request_queue_t;
  channel: array [core_t] of channel_t;
  cores: array [core_t] of array [line_t] of core_line_t;
  holder: array [line_t] of array [core_t] of boolean;   -- whom the directory counts

-- LOOKUP

function present_way(line: line_t): way_search_t;
begin
  for w: way_t do
    if directory[w].state != INVALID & directory[w].tag = line then
      return w;
    endif;
  end;
  return NO_WAY;
end;

function installing(line: line_t): boolean;
begin
  for i: id_t do
    if transaction[i].active then
      if transaction[i].install & transaction[i].new_tag = line then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function free_way(): way_search_t;
begin
  for w: way_t do
    if directory[w].state = INVALID then
      return w;
    endif;
  end;
  return NO_WAY;
end;

function victim_way(): way_search_t;
var
  best: way_search_t;
begin
  best := NO_WAY;
  for w: way_t do
    if directory[w].state != PENDING then
      if best = NO_WAY then
        best := w;
      elsif directory[w].count < directory[best].count then
        best := w;
      endif;
    endif;
  end;
  return best;
end;

function free_id(): id_search_t;
begin
  for i: id_t do
    if !transaction[i].active then
      return i;
    endif;
  end;
  return NO_ID;
end;

function holders(line: line_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for c: core_t do
    if holder[line][c] then
      total := total + 1;
    endif;
  end;
  return total;
end;

-- IN-FLIGHT SEARCHES

function is_grant(kind: message_kind_t): boolean;
begin
  return kind = GRANT_SHARED | kind = GRANT_EXCLUSIVE;
end;

function grant_in_egress(core: core_t; line: line_t): boolean;
begin
  for s: source_t do
    for i: 0..EGRESS_DEPTH-1 do
      if i < egress[s].count then
        if egress[s].entry[i].core = core & egress[s].entry[i].line = line
           & is_grant(egress[s].entry[i].kind) then
          return true;
        endif;
      endif;
    end;
  end;
  return false;
end;

function grant_in_flight(core: core_t; line: line_t): boolean;
begin
  if grant_in_egress(core, line) then
    return true;
  endif;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel[core].count then
      if channel[core].entry[i].line = line & is_grant(channel[core].entry[i].kind) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function answer_in_flight(core: core_t; line: line_t): boolean;
begin
  for i: 0..REQUEST_DEPTH-1 do
    if i < requests[core].count then
      if requests[core].entry[i].line = line
         & (requests[core].entry[i].opcode = WRITEBACK | requests[core].entry[i].opcode = NOTICE) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function ack_in_flight(core: core_t; line: line_t): boolean;
begin
  for i: id_t do
    if acks[i][core] & transaction[i].active then
      if directory[transaction[i].way].tag = line then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function snoop_in_channel(core: core_t; id: id_t): boolean;
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel[core].count then
      if channel[core].entry[i].kind = INVALIDATE & channel[core].entry[i].txn = id then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- A core that drops an invalidation must not be one that its transaction still
-- waits for. A later snoop with the same id in the channel means the dropped one
-- belongs to an earlier, completed use of the id.
function counted_drop(core: core_t; line: line_t; id: id_t): boolean;
begin
  if !transaction[id].active then
    return false;
  endif;
  if directory[transaction[id].way].tag != line | !transaction[id].snoop_sent then
    return false;
  endif;
  if snoop_in_channel(core, id) | answer_in_flight(core, line) then
    return false;
  endif;
  return holder[line][core];
end;

-- SLICE OUTPUTS

procedure respond(source: source_t; kind: message_kind_t; core: core_t; line: line_t);
begin
  assert egress[source].count < EGRESS_DEPTH "egress overflow";
  egress[source].entry[egress[source].count].kind := kind;
  egress[source].entry[egress[source].count].core := core;
  egress[source].entry[egress[source].count].line := line;
  egress[source].count := egress[source].count + 1;
  if is_grant(kind) then
    holder[line][core] := true;
  endif;
end;

procedure queue_snoop(id: id_t; w: way_t; broadcast: boolean);
var
  slot: 0..SNOOP_DEPTH-1;
begin
  slot := snoops.count;
  snoops.entry[slot].txn := id;
  snoops.entry[slot].line := directory[w].tag;
  snoops.entry[slot].broadcast := broadcast;
  if broadcast then
    undefine snoops.entry[slot].target;
  else
    snoops.entry[slot].target := directory[w].owner;
  endif;
  if VARIANT = COUNT_FENCE then
    snoops.entry[slot].ahead_total := egress[BANK].count + egress[ENGINE].count;
  elsif VARIANT != NO_FENCE then
    for s: source_t do
      snoops.entry[slot].ahead[s] := egress[s].count;
    end;
  endif;
  snoops.count := snoops.count + 1;
end;

function fence_open(): boolean;
begin
  if VARIANT = NO_FENCE then
    return true;
  elsif VARIANT = COUNT_FENCE then
    return snoops.entry[0].ahead_total = 0;
  else
    return snoops.entry[0].ahead[BANK] = 0 & snoops.entry[0].ahead[ENGINE] = 0;
  endif;
end;

procedure clear_way(w: way_t);
begin
  directory[w].state := INVALID;
  undefine directory[w].tag;
  undefine directory[w].owner;
  undefine directory[w].count;
  undefine directory[w].txn;
end;

procedure set_way(w: way_t; line: line_t; exclusive: boolean; owner: core_t);
begin
  if exclusive then
    directory[w].state := EXCLUSIVE;
  else
    directory[w].state := SHARED_ONE;
  endif;
  directory[w].tag := line;
  directory[w].owner := owner;
  directory[w].count := 1;
  undefine directory[w].txn;
end;

procedure grant(core: core_t; line: line_t; exclusive: boolean; source: source_t);
begin
  if exclusive then
    respond(source, GRANT_EXCLUSIVE, core, line);
  else
    respond(source, GRANT_SHARED, core, line);
  endif;
end;

-- Start a transaction on way w, or answer retry without resources.
procedure start(core: core_t; exclusive: boolean; w: way_t; expected: count_t;
                install: boolean; line: line_t);
var
  id: id_search_t;
  broadcast: boolean;
begin
  broadcast := directory[w].state = SHARED_MANY;
  id := free_id();
  if id = NO_ID | snoops.count = SNOOP_DEPTH then
    respond(BANK, RETRY, core, line);
  else
    transaction[id].active := true;
    transaction[id].way := w;
    transaction[id].remaining := expected;
    transaction[id].snoop_sent := false;
    transaction[id].requester := core;
    transaction[id].grant_exclusive := exclusive;
    transaction[id].install := install;
    if install then
      transaction[id].new_tag := line;
    else
      undefine transaction[id].new_tag;
    endif;
    queue_snoop(id, w, broadcast);
    directory[w].state := PENDING;
    directory[w].txn := id;
    undefine directory[w].owner;
    undefine directory[w].count;
  endif;
end;

-- A notice, writeback or acknowledgment that meets a pending line.
procedure count_answer(id: id_t; core: core_t; line: line_t);
begin
  assert transaction[id].active "answer for an idle transaction";
  assert holder[line][core] "answer from a core the transaction does not count";
  assert transaction[id].remaining > 0 "transaction counter underflow";
  transaction[id].remaining := transaction[id].remaining - 1;
  holder[line][core] := false;
end;

-- BANK REQUEST HANDLING

procedure handle_release(core: core_t; opcode: opcode_t; line: line_t);
var
  w: way_search_t;
begin
  w := present_way(line);
  assert w != NO_WAY "release for an absent line";
  if directory[w].state = PENDING then
    count_answer(directory[w].txn, core, line);
  else
    assert holder[line][core] "release from a core the directory does not count";
    if opcode = WRITEBACK then
      assert directory[w].state = EXCLUSIVE & directory[w].owner = core "writeback from a non-owner";
    elsif directory[w].state != SHARED_MANY then
      assert directory[w].owner = core "notice from a non-owner";
    endif;
    directory[w].count := directory[w].count - 1;
    holder[line][core] := false;
    if directory[w].count = 0 then
      clear_way(w);
    endif;
  endif;
  if opcode = WRITEBACK then
    respond(BANK, WRITEBACK_ACK, core, line);
  endif;
end;

procedure handle_read(core: core_t; opcode: opcode_t; line: line_t);
var
  w: way_search_t;
  exclusive: boolean;
begin
  exclusive := opcode != READ_SHARED;
  w := present_way(line);

  -- present
  if w != NO_WAY then
    switch directory[w].state
    case PENDING:
      respond(BANK, RETRY, core, line);
    case SHARED_ONE, EXCLUSIVE:
      if directory[w].owner = core then
        set_way(w, line, exclusive, core);
        grant(core, line, exclusive, BANK);
      elsif !exclusive & directory[w].state = SHARED_ONE then
        directory[w].state := SHARED_MANY;
        directory[w].count := 2;
        undefine directory[w].owner;
        grant(core, line, false, BANK);
      else
        start(core, exclusive, w, 1, false, line);
      endif;
    case SHARED_MANY:
      if exclusive then
        start(core, true, w, directory[w].count, false, line);
      else
        assert directory[w].count < CORES "sharer count overflow";
        directory[w].count := directory[w].count + 1;
        grant(core, line, false, BANK);
      endif;
    else
      error "lookup found an invalid way";
    endswitch;
    return;
  endif;

  -- absent
  if installing(line) then
    respond(BANK, RETRY, core, line);
    return;
  endif;
  w := free_way();
  if w != NO_WAY then
    set_way(w, line, exclusive, core);
    grant(core, line, exclusive, BANK);
    return;
  endif;
  w := victim_way();
  if w = NO_WAY then
    respond(BANK, RETRY, core, line);
  else
    start(core, exclusive, w, directory[w].count, true, line);
  endif;
end;

-- CORE SIDE

procedure send_request(core: core_t; opcode: opcode_t; line: line_t);
begin
  requests[core].entry[requests[core].count].opcode := opcode;
  requests[core].entry[requests[core].count].line := line;
  requests[core].count := requests[core].count + 1;
end;

procedure send_ack(core: core_t; id: id_t);
begin
  assert !acks[id][core] "acknowledgment sent twice";
  acks[id][core] := true;
end;

procedure take_invalidation(core: core_t; line: line_t; id: id_t);
begin
  if VARIANT = HOLD_OWN_REQUEST & cores[core][line].waiting != NOTHING then
    assert !cores[core][line].held "second invalidation held";
    cores[core][line].held := true;
    cores[core][line].held_txn := id;
  elsif cores[core][line].cache != CACHE_INVALID then
    send_ack(core, id);
    cores[core][line].cache := CACHE_INVALID;
  else
    assert !counted_drop(core, line, id) "invalidation dropped by a core that its transaction counts";
  endif;
end;

-- Old rule: a held invalidation is answered by what the core holds after its response.
procedure release_held(core: core_t; line: line_t);
begin
  if cores[core][line].held then
    if cores[core][line].cache != CACHE_INVALID then
      send_ack(core, cores[core][line].held_txn);
      cores[core][line].cache := CACHE_INVALID;
    else
      assert !counted_drop(core, line, cores[core][line].held_txn) "held invalidation dropped by a counted core";
    endif;
    cores[core][line].held := false;
    undefine cores[core][line].held_txn;
  endif;
end;

procedure take_response(core: core_t; kind: message_kind_t; line: line_t);
begin
  alias state: cores[core][line] do
    switch kind
    case GRANT_SHARED:
      assert state.waiting = WAIT_SHARED "grant-shared without a read-shared";
      state.cache := CACHE_SHARED;
    case GRANT_EXCLUSIVE:
      assert state.waiting = WAIT_EXCLUSIVE "grant-exclusive without a read-exclusive or upgrade";
      state.cache := CACHE_EXCLUSIVE;
    case WRITEBACK_ACK:
      assert state.waiting = WAIT_WRITEBACK "writeback-ack without a writeback";
    case RETRY:
      assert state.waiting = WAIT_SHARED | state.waiting = WAIT_EXCLUSIVE "retry without a request";
    else
      error "unexpected response kind";
    endswitch;
    state.waiting := NOTHING;
  end;
  release_held(core, line);
end;

-- CORE RULES

function idle(core: core_t): boolean;
var
  waiting: 0..LINES;
begin
  waiting := 0;
  for l: line_t do
    if cores[core][l].waiting != NOTHING then
      waiting := waiting + 1;
    endif;
  end;
  return waiting < OUTSTANDING;
end;

ruleset c: core_t; l: line_t do
  alias state: cores[c][l]; queue: requests[c] do

    rule "core sends read-shared"
      state.cache = CACHE_INVALID & state.waiting = NOTHING & idle(c) & queue.count < REQUEST_DEPTH
    ==>
    begin
      send_request(c, READ_SHARED, l);
      state.waiting := WAIT_SHARED;
    end;

    rule "core sends read-exclusive"
      state.cache = CACHE_INVALID & state.waiting = NOTHING & idle(c) & queue.count < REQUEST_DEPTH
    ==>
    begin
      send_request(c, READ_EXCLUSIVE, l);
      state.waiting := WAIT_EXCLUSIVE;
    end;

    rule "core sends upgrade"
      state.cache = CACHE_SHARED & state.waiting = NOTHING & idle(c) & queue.count < REQUEST_DEPTH
    ==>
    begin
      send_request(c, UPGRADE, l);
      state.waiting := WAIT_EXCLUSIVE;
    end;

    rule "core sends writeback"
      state.cache = CACHE_EXCLUSIVE & state.waiting = NOTHING & idle(c) & queue.count < REQUEST_DEPTH
    ==>
    begin
      send_request(c, WRITEBACK, l);
      state.cache := CACHE_INVALID;
      state.waiting := WAIT_WRITEBACK;
    end;

    rule "core sends notice"
      state.cache != CACHE_INVALID
      & (state.waiting = NOTHING | (VARIANT = NOTICE_DURING_REQUEST & state.waiting = WAIT_EXCLUSIVE))
      & queue.count < REQUEST_DEPTH
    ==>
    begin
      send_request(c, NOTICE, l);
      state.cache := CACHE_INVALID;
    end;

  end;
end;

ruleset c: core_t do
  rule "core takes message"
    channel[c].count > 0
  ==>
  var
    message: message_t;
  begin
    message := channel[c].entry[0];
    for i: 0..CHANNEL_DEPTH-2 do
      channel[c].entry[i] := channel[c].entry[i+1];
    end;
    undefine channel[c].entry[CHANNEL_DEPTH-1];
    channel[c].count := channel[c].count - 1;

    if message.kind = INVALIDATE then
      take_invalidation(c, message.line, message.txn);
    else
      take_response(c, message.kind, message.line);
    endif;
  end;
end;

-- SLICE RULES

ruleset c: core_t do
  -- The bank reserves an egress entry for every request it takes.
  rule "bank takes request"
    requests[c].count > 0 & egress[BANK].count < EGRESS_DEPTH
  ==>
  var
    request: request_t;
  begin
    request := requests[c].entry[0];
    for i: 0..REQUEST_DEPTH-2 do
      requests[c].entry[i] := requests[c].entry[i+1];
    end;
    undefine requests[c].entry[REQUEST_DEPTH-1];
    requests[c].count := requests[c].count - 1;

    if request.opcode = WRITEBACK | request.opcode = NOTICE then
      handle_release(c, request.opcode, request.line);
    else
      handle_read(c, request.opcode, request.line);
    endif;
  end;
end;

ruleset s: source_t do
  rule "slice sends response"
    egress[s].count > 0 & channel[egress[s].entry[0].core].count < CHANNEL_DEPTH
  ==>
  var
    response: response_t;
  begin
    response := egress[s].entry[0];
    for i: 0..EGRESS_DEPTH-1 do
      if i + 1 < egress[s].count then
        egress[s].entry[i] := egress[s].entry[i+1];
      endif;
    end;
    undefine egress[s].entry[egress[s].count-1];
    egress[s].count := egress[s].count - 1;

    alias target: channel[response.core] do
      target.entry[target.count].kind := response.kind;
      target.entry[target.count].line := response.line;
      undefine target.entry[target.count].txn;
      target.count := target.count + 1;
    end;

    -- fence marks
    for i: 0..SNOOP_DEPTH-1 do
      if i < snoops.count then
        if VARIANT = COUNT_FENCE then
          if snoops.entry[i].ahead_total > 0 then
            snoops.entry[i].ahead_total := snoops.entry[i].ahead_total - 1;
          endif;
        elsif VARIANT != NO_FENCE then
          if snoops.entry[i].ahead[s] > 0 then
            snoops.entry[i].ahead[s] := snoops.entry[i].ahead[s] - 1;
          endif;
        endif;
      endif;
    end;
  end;
end;

rule "slice sends snoop"
  snoops.count > 0
  & fence_open()
  & (snoops.entry[0].broadcast
     -> forall c: core_t do channel[c].count < CHANNEL_DEPTH end)
  & (!snoops.entry[0].broadcast
     -> channel[snoops.entry[0].target].count < CHANNEL_DEPTH)
==>
var
  snoop: snoop_t;
begin
  snoop := snoops.entry[0];
  for i: 0..SNOOP_DEPTH-2 do
    snoops.entry[i] := snoops.entry[i+1];
  end;
  undefine snoops.entry[SNOOP_DEPTH-1];
  snoops.count := snoops.count - 1;

  -- Every grant of this line still in the slice was made before the
  -- transaction started, since a pending line answers reads with retry.
  for c: core_t do
    if snoop.broadcast | snoop.target = c then
      assert !grant_in_egress(c, snoop.line) "snoop overtakes an earlier grant";
      channel[c].entry[channel[c].count].kind := INVALIDATE;
      channel[c].entry[channel[c].count].line := snoop.line;
      channel[c].entry[channel[c].count].txn := snoop.txn;
      channel[c].count := channel[c].count + 1;
    endif;
  end;

  if VARIANT != EARLY_COMPLETION then
    assert transaction[snoop.txn].active "snoop of an idle transaction";
  endif;
  if transaction[snoop.txn].active then
    transaction[snoop.txn].snoop_sent := true;
  endif;
end;

ruleset i: id_t; c: core_t do
  rule "engine takes acknowledgment"
    acks[i][c]
  ==>
  begin
    acks[i][c] := false;
    assert transaction[i].active "acknowledgment for an idle transaction";
    count_answer(i, c, directory[transaction[i].way].tag);
  end;
end;

ruleset i: id_t do
  rule "engine completes transaction"
    transaction[i].active
    & transaction[i].remaining = 0
    & (transaction[i].snoop_sent | VARIANT = EARLY_COMPLETION)
    & egress[ENGINE].count < EGRESS_DEPTH
  ==>
  var
    line: line_t;
  begin
    alias entry: transaction[i] do
      if entry.install then
        line := entry.new_tag;
      else
        line := directory[entry.way].tag;
      endif;
      set_way(entry.way, line, entry.grant_exclusive, entry.requester);
      grant(entry.requester, line, entry.grant_exclusive, ENGINE);

      entry.active := false;
      undefine entry.way;
      undefine entry.remaining;
      undefine entry.snoop_sent;
      undefine entry.requester;
      undefine entry.grant_exclusive;
      undefine entry.install;
      undefine entry.new_tag;
    end;
  end;
end;

-- RESET

startstate "reset"
begin
  for w: way_t do
    clear_way(w);
  end;
  for i: id_t do
    undefine transaction[i];
    transaction[i].active := false;
    for c: core_t do
      acks[i][c] := false;
    end;
  end;
  undefine snoops;
  snoops.count := 0;
  for s: source_t do
    undefine egress[s];
    egress[s].count := 0;
  end;
  for c: core_t do
    undefine requests[c];
    requests[c].count := 0;
    undefine channel[c];
    channel[c].count := 0;
    for l: line_t do
      cores[c][l].cache := CACHE_INVALID;
      cores[c][l].waiting := NOTHING;
      cores[c][l].held := false;
      undefine cores[c][l].held_txn;
      holder[l][c] := false;
    end;
  end;
end;

-- OWNERSHIP

invariant "single writer"
  forall l: line_t do
    forall c: core_t do
      cores[c][l].cache = CACHE_EXCLUSIVE
      -> forall d: core_t do d = c | cores[d][l].cache = CACHE_INVALID end
    end
  end;

invariant "exclusive copies are recorded"
  forall l: line_t do
    forall c: core_t do
      cores[c][l].cache = CACHE_EXCLUSIVE
      -> exists w: way_t do
           directory[w].state != INVALID & directory[w].tag = l
           & (directory[w].state = PENDING
              | (directory[w].state = EXCLUSIVE & directory[w].owner = c))
         end
    end
  end;

-- DATA

invariant "directory counts exactly the holders"
  forall l: line_t do
    forall c: core_t do
      holder[l][c] = (cores[c][l].cache != CACHE_INVALID
                      | grant_in_flight(c, l)
                      | answer_in_flight(c, l)
                      | ack_in_flight(c, l))
    end
  end;

invariant "count and owner match the holders"
  forall w: way_t do
    directory[w].state = INVALID
    | (directory[w].state = PENDING
       & transaction[directory[w].txn].remaining = holders(directory[w].tag))
    | ((directory[w].state = SHARED_ONE | directory[w].state = EXCLUSIVE)
       & directory[w].count = 1
       & holders(directory[w].tag) = 1
       & holder[directory[w].tag][directory[w].owner])
    | (directory[w].state = SHARED_MANY
       & directory[w].count = holders(directory[w].tag))
  end;

invariant "absent lines have no holders"
  forall l: line_t do
    present_way(l) = NO_WAY -> holders(l) = 0
  end;

invariant "a line has one way"
  forall l: line_t do
    forall v: way_t do
      forall w: way_t do
        (v < w & directory[v].state != INVALID & directory[w].state != INVALID)
        -> (directory[v].tag != l | directory[w].tag != l)
      end
    end
    & (installing(l) -> present_way(l) = NO_WAY)
  end;

invariant "pending ways and transactions agree"
  forall i: id_t do
    transaction[i].active
    = exists w: way_t do directory[w].state = PENDING & directory[w].txn = i end
  end;

-- DEADLOCK

liveness "every request is answered"
  forall c: core_t do
    forall l: line_t do
      cores[c][l].waiting = NOTHING
    end
  end;
