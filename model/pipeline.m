const
  -- VARIANTS (only SHIPPED must pass)
  SHIPPED: 0;
  PASS_COMPLETION: 1;           -- a request may issue past a waiting completion of its set
  NO_B2_INTERLOCK: 2;           -- the set interlock ignores B2
  NO_SLOT_CHECK: 3;             -- a request ignores the write plan of B3
  NO_INSTALL_MATCH: 4;          -- a miss on a tag being installed is not retried
  VARIANT: SHIPPED;

  -- SIZES
  CORES: 2;
  SETS: 1;
  WAYS: 2;                      -- both ways in one macro
  TAGS: 3;
  IDS: 2;
  COMPLETION_DEPTH: 2;
  RESPONSE_CREDITS: 2;
  SNOOP_CREDITS: 1;
  NO_WAY: WAYS;
  NO_ID: IDS;

type
  core_t: scalarset(CORES);
  set_t: scalarset(SETS);
  tag_t: scalarset(TAGS);
  way_t: 0..WAYS-1;
  way_search_t: 0..WAYS;
  id_t: 0..IDS-1;
  id_search_t: 0..IDS;
  count_t: 0..CORES;
  stage_t: 1..4;

  -- DIRECTORY
  directory_state_t: enum { INVALID, SHARED_ONE, SHARED_MANY, EXCLUSIVE, PENDING };

  entry_t: record
    state: directory_state_t;
    tag: tag_t;
    owner: core_t;              -- shared-one and exclusive
    count: count_t;             -- shared-one, shared-many and exclusive
    txn: id_t;                  -- pending
  end;

  word_t: array [way_t] of entry_t;

  -- TRANSACTION TABLE
  table_entry_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    install: boolean;
    new_tag: tag_t;             -- install only
    requester: core_t;
    exclusive: boolean;
  end;

  -- PIPELINE
  opcode_t: enum { READ_SHARED, READ_EXCLUSIVE, WRITEBACK };

  request_t: record
    opcode: opcode_t;
    core: core_t;
    set: set_t;
    tag: tag_t;
    after_grant: boolean;       -- sent after the grant of a completion still queued
  end;

  op_kind_t: enum { EMPTY, REQUEST, COMPLETION };
  response_t: enum { NO_RESPONSE, GRANT_SHARED, GRANT_EXCLUSIVE, WRITEBACK_ACK, RETRY };

  op_t: record
    kind: op_kind_t;
    set: set_t;
    request: request_t;         -- requests
    id: id_t;                   -- completions and starts
    data: word_t;               -- read word in B2 and B3, write word in B4
    installing: boolean;        -- B3, requests
    writes: boolean;            -- write plan, B3 and B4
    response: response_t;       -- B4
    start: boolean;             -- B4
  end;

  -- The engine's acknowledgment count is folded into its delay.
  engine_state_t: enum { ENGINE_IDLE, SNOOP_QUEUED, COUNTING };

var
  directory: array [set_t] of word_t;
  architecture: array [set_t] of word_t;        -- every op applied at B3 in order
  table: array [id_t] of table_entry_t;
  stage: array [stage_t] of op_t;
  request_valid: boolean;
  request: request_t;
  completions: record
    entry: array [0..COMPLETION_DEPTH-1] of id_t;
    count: 0..COMPLETION_DEPTH;
  end;
  response_credits: 0..RESPONSE_CREDITS;
  responses_waiting: 0..RESPONSE_CREDITS;
  snoop_credits: 0..SNOOP_CREDITS;
  engine: array [id_t] of engine_state_t;

-- HELPERS

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := EMPTY;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.state := INVALID;
end;

procedure set_entry(var entry: entry_t; tag: tag_t; exclusive: boolean; owner: core_t);
begin
  if exclusive then
    entry.state := EXCLUSIVE;
  else
    entry.state := SHARED_ONE;
  endif;
  entry.tag := tag;
  entry.owner := owner;
  entry.count := 1;
  undefine entry.txn;
end;

function completion_tag(id: id_t): tag_t;
begin
  if table[id].install then
    return table[id].new_tag;
  endif;
  return architecture[table[id].set][table[id].way].tag;
end;

function queued_completion(core: core_t; set: set_t; tag: tag_t): boolean;
begin
  for i: 0..COMPLETION_DEPTH-1 do
    if i < completions.count then
      if table[completions.entry[i]].requester = core & table[completions.entry[i]].set = set
         & completion_tag(completions.entry[i]) = tag then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function completion_for_set(set: set_t): boolean;
begin
  for i: 0..COMPLETION_DEPTH-1 do
    if i < completions.count then
      if table[completions.entry[i]].set = set then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function install_match(set: set_t; tag: tag_t): boolean;
begin
  if VARIANT = NO_INSTALL_MATCH then
    return false;
  endif;
  for i: id_t do
    if table[i].valid then
      if table[i].install & table[i].set = set & table[i].new_tag = tag then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function free_id(): id_search_t;
begin
  for i: id_t do
    if !table[i].valid then
      return i;
    endif;
  end;
  return NO_ID;
end;

function hit_way(word: word_t; tag: tag_t): way_search_t;
begin
  for w: way_t do
    if word[w].state != INVALID & word[w].tag = tag then
      return w;
    endif;
  end;
  return NO_WAY;
end;

function invalid_way(word: word_t): way_search_t;
begin
  for w: way_t do
    if word[w].state = INVALID then
      return w;
    endif;
  end;
  return NO_WAY;
end;

function victim_way(word: word_t): way_search_t;
var
  best: way_search_t;
begin
  best := NO_WAY;
  for w: way_t do
    if word[w].state != PENDING then
      if best = NO_WAY then
        best := w;
      elsif word[w].count < word[best].count then
        best := w;
      endif;
    endif;
  end;
  return best;
end;

-- B0 ISSUE

function set_busy(set: set_t): boolean;
begin
  for s: stage_t do
    if stage[s].kind != EMPTY & stage[s].set = set then
      if s != 2 | VARIANT != NO_B2_INTERLOCK then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- One macro holds both ways, so every write holds the array for a cycle.
function write_next(): boolean;
begin
  return stage[3].kind != EMPTY & stage[3].writes;
end;

function completion_go(): boolean;
begin
  if completions.count = 0 then
    return false;
  endif;
  return !set_busy(table[completions.entry[0]].set) & !write_next();
end;

function request_go(): boolean;
begin
  if !request_valid | completion_go() | response_credits = 0 then
    return false;
  endif;
  if set_busy(request.set) then
    return false;
  endif;
  if write_next() & VARIANT != NO_SLOT_CHECK then
    return false;
  endif;
  if completion_for_set(request.set) & VARIANT != PASS_COMPLETION then
    return false;
  endif;
  return true;
end;

-- B2 WRITE PLAN

-- The plan assumes a transaction can start; a retry for lack of an id or
-- credit then leaves a write slot unused.
function plans_write(op: op_t): boolean;
var
  w: way_search_t;
begin
  if op.kind = COMPLETION then
    return true;
  endif;
  w := hit_way(op.data, op.request.tag);
  if op.request.opcode = WRITEBACK then
    return w != NO_WAY & op.data[w].state != PENDING;
  endif;
  if w != NO_WAY then
    return op.data[w].state != PENDING;
  endif;
  if op.installing then
    return false;
  endif;
  return invalid_way(op.data) != NO_WAY | victim_way(op.data) != NO_WAY;
end;

-- B3 NEXT STATE

procedure start(var op: op_t; w: way_t; install: boolean);
var
  id: id_search_t;
begin
  id := free_id();
  if id = NO_ID | snoop_credits = 0 then
    op.response := RETRY;
    return;
  endif;
  assert !table[id].valid "transaction id allocated twice";
  snoop_credits := snoop_credits - 1;

  table[id].valid := true;
  table[id].set := op.set;
  table[id].way := w;
  table[id].install := install;
  if install then
    table[id].new_tag := op.request.tag;
  else
    undefine table[id].new_tag;
  endif;
  table[id].requester := op.request.core;
  table[id].exclusive := op.request.opcode = READ_EXCLUSIVE;

  op.start := true;
  op.id := id;
  op.data[w].state := PENDING;
  op.data[w].txn := id;
  undefine op.data[w].owner;
  undefine op.data[w].count;
end;

procedure decide_request(var op: op_t);
var
  w: way_search_t;
  exclusive: boolean;
begin
  w := hit_way(op.data, op.request.tag);

  -- writeback, counted by the engine when pending
  if op.request.opcode = WRITEBACK then
    if w != NO_WAY then
      if op.data[w].state != PENDING then
        op.data[w].count := op.data[w].count - 1;
        if op.data[w].count = 0 then
          clear_entry(op.data[w]);
        endif;
      endif;
    endif;
    op.response := WRITEBACK_ACK;
    return;
  endif;

  -- hit
  exclusive := op.request.opcode = READ_EXCLUSIVE;
  if w != NO_WAY then
    switch op.data[w].state
    case PENDING:
      op.response := RETRY;
    case SHARED_ONE, EXCLUSIVE:
      if op.data[w].owner = op.request.core then
        set_entry(op.data[w], op.request.tag, exclusive, op.request.core);
      elsif !exclusive & op.data[w].state = SHARED_ONE then
        op.data[w].state := SHARED_MANY;
        op.data[w].count := 2;
        undefine op.data[w].owner;
      else
        start(op, w, false);
      endif;
    case SHARED_MANY:
      if exclusive then
        start(op, w, false);
      elsif op.data[w].count < CORES then
        op.data[w].count := op.data[w].count + 1;
      endif;
    endswitch;
  else

    -- miss
    if op.installing then
      op.response := RETRY;
      return;
    endif;
    w := invalid_way(op.data);
    if w != NO_WAY then
      set_entry(op.data[w], op.request.tag, exclusive, op.request.core);
    else
      w := victim_way(op.data);
      if w = NO_WAY then
        op.response := RETRY;
      else
        start(op, w, true);
      endif;
    endif;
  endif;

  if op.response = NO_RESPONSE & !op.start then
    if exclusive then
      op.response := GRANT_EXCLUSIVE;
    else
      op.response := GRANT_SHARED;
    endif;
  endif;
end;

procedure decide_completion(var op: op_t);
begin
  alias entry: table[op.id] do
    if entry.install then
      set_entry(op.data[entry.way], entry.new_tag, entry.exclusive, entry.requester);
    else
      set_entry(op.data[entry.way], op.data[entry.way].tag, entry.exclusive, entry.requester);
    endif;
  end;
end;

-- CLOCK

rule "clock"
  request_valid | completions.count > 0
  | exists s: stage_t do stage[s].kind != EMPTY end
==>
var
  take_completion: boolean;
  take_request: boolean;
  issued: op_t;
begin
  take_completion := completion_go();
  take_request := request_go();

  -- B4 write back
  alias op: stage[4] do
    if op.kind != EMPTY then
      if op.writes then
        assert stage[1].kind = EMPTY "macro read and written in one cycle";
        directory[op.set] := op.data;
      endif;
      if op.kind = REQUEST then
        if op.response = NO_RESPONSE then
          response_credits := response_credits + 1;
        else
          responses_waiting := responses_waiting + 1;
        endif;
      endif;
      if op.start then
        engine[op.id] := SNOOP_QUEUED;
      endif;
    endif;
  end;

  -- B3 next state
  alias op: stage[3] do
    if op.kind != EMPTY then
      assert op.data = architecture[op.set] "lookup saw stale state";
      op.response := NO_RESPONSE;
      op.start := false;
      if op.kind = REQUEST then
        assert op.installing = install_match(op.set, op.request.tag) "stale install match";
        decide_request(op);
      else
        decide_completion(op);
        undefine table[op.id];
        table[op.id].valid := false;
      endif;
      if !op.writes then
        assert op.data = architecture[op.set] "write without a write plan";
      endif;
      architecture[op.set] := op.data;
      undefine op.request;
      undefine op.installing;
    endif;
  end;

  -- B2 tag compare
  alias op: stage[2] do
    if op.kind = REQUEST then
      op.installing := install_match(op.set, op.request.tag);
    endif;
    if op.kind != EMPTY then
      op.writes := plans_write(op);
    endif;
  end;

  -- B1 array read
  if stage[1].kind != EMPTY then
    stage[1].data := directory[stage[1].set];
  endif;

  -- B0 issue
  clear_op(issued);
  if take_completion then
    issued.kind := COMPLETION;
    issued.id := completions.entry[0];
    issued.set := table[issued.id].set;
    for i: 0..COMPLETION_DEPTH-2 do
      if i + 1 < completions.count then
        completions.entry[i] := completions.entry[i+1];
      endif;
    end;
    undefine completions.entry[completions.count-1];
    completions.count := completions.count - 1;
  elsif take_request then
    assert !(request.after_grant & queued_completion(request.core, request.set, request.tag))
      "request overtakes the completion of its own grant";
    issued.kind := REQUEST;
    issued.request := request;
    undefine issued.request.after_grant;
    issued.set := request.set;
    request_valid := false;
    undefine request;
    response_credits := response_credits - 1;
  endif;

  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := issued;
end;

-- REQUESTS AND RESPONSES

ruleset o: opcode_t; c: core_t; s: set_t; t: tag_t do
  rule "request arrives"
    !request_valid
  ==>
  begin
    request_valid := true;
    request.opcode := o;
    request.core := c;
    request.set := s;
    request.tag := t;
    request.after_grant := queued_completion(c, s, t);
  end;
end;

rule "response leaves"
  responses_waiting > 0
==>
begin
  responses_waiting := responses_waiting - 1;
  response_credits := response_credits + 1;
end;

-- ENGINE

ruleset i: id_t do
  rule "snoop leaves"
    engine[i] = SNOOP_QUEUED
  ==>
  begin
    engine[i] := COUNTING;
    snoop_credits := snoop_credits + 1;
  end;

  -- The grant leaves the engine together with the completion.
  rule "engine completes transaction"
    engine[i] = COUNTING & completions.count < COMPLETION_DEPTH
  ==>
  begin
    completions.entry[completions.count] := i;
    completions.count := completions.count + 1;
    engine[i] := ENGINE_IDLE;
  end;
end;

-- RESET

startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      clear_entry(directory[s][w]);
      clear_entry(architecture[s][w]);
    end;
  end;
  for i: id_t do
    undefine table[i];
    table[i].valid := false;
    engine[i] := ENGINE_IDLE;
  end;
  for s: stage_t do
    clear_op(stage[s]);
  end;
  request_valid := false;
  undefine request;
  undefine completions;
  completions.count := 0;
  response_credits := RESPONSE_CREDITS;
  responses_waiting := 0;
  snoop_credits := SNOOP_CREDITS;
end;

-- STATE

function in_flight(set: set_t): boolean;
begin
  return exists s: stage_t do stage[s].kind != EMPTY & stage[s].set = set end;
end;

function places(set: set_t; tag: tag_t): 0..WAYS+IDS;
var
  total: 0..WAYS+IDS;
begin
  total := 0;
  for w: way_t do
    if architecture[set][w].state != INVALID & architecture[set][w].tag = tag then
      total := total + 1;
    endif;
  end;
  for i: id_t do
    if table[i].valid then
      if table[i].install & table[i].set = set & table[i].new_tag = tag then
        total := total + 1;
      endif;
    endif;
  end;
  return total;
end;

invariant "array holds the architecture"
  forall s: set_t do
    !in_flight(s) -> directory[s] = architecture[s]
  end;

invariant "a tag has one way"
  forall s: set_t do
    forall t: tag_t do
      places(s, t) <= 1
    end
  end;

invariant "every transaction owns one pending way"
  forall i: id_t do
    table[i].valid
    -> (architecture[table[i].set][table[i].way].state = PENDING
        & architecture[table[i].set][table[i].way].txn = i)
  end
  & forall s: set_t do
      forall w: way_t do
        architecture[s][w].state = PENDING
        -> (table[architecture[s][w].txn].valid
            & table[architecture[s][w].txn].set = s
            & table[architecture[s][w].txn].way = w)
      end
    end;

invariant "the engine runs only allocated ids"
  forall i: id_t do
    engine[i] != ENGINE_IDLE -> table[i].valid
  end;

-- DEADLOCK

liveness "the bank drains"
  !request_valid & completions.count = 0
  & (forall s: stage_t do stage[s].kind = EMPTY end)
  & (forall i: id_t do !table[i].valid end);
