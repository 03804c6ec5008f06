const
  -- SIZES
  PORTS: 2;
  CORES_PER_PORT: 1;
  CORES: 2;              -- PORTS * CORES_PER_PORT
  SLICES: 1;
  QUEUES: 1;             -- queues per slice
  SLOTS: 2;              -- descriptor slots per slice
  TAGS: 2;               -- tags per slice
  FIFO_DEPTH: 1;         -- request FIFO, and request credits per port
  BUFFER_DEPTH: 1;       -- mesh stop response buffer
  ANSWER_DEPTH: 2;       -- answer buffer per port
  UNCLAIMED_LIMIT: 2;    -- slice response FIFO
  SEQ_MOD: 3;            -- issue and release counts wrap here, above the tag count

  -- DESIGN CHOICES
  -- Each of these is true in the design. Setting one to false gives a known
  -- bad variant that the checker must reject.
  OWNER_KEPT_UNTIL_DRAINED: true;
  TAG_FREED_ONLY_ON_OK: true;
  RETRY_RELEASE_IN_FLIGHT: true;
  RESERVE_RESPONSE_CREDIT: true;

  -- The late change drops a release whose sequence number is not the flow's
  -- release count and answers it with status 7.
  RELEASE_ORDER_CHECK: false;

  -- Cores also release tags that they do not hold.
  STRAY_RELEASES: true;

type
  PortId: 0..PORTS-1;
  CoreId: 0..CORES-1;
  SliceId: 0..SLICES-1;
  QueueId: 0..SLICES*QUEUES-1;
  SlotId: scalarset(SLOTS);
  TagId: 0..SLICES*TAGS-1;
  Seq: 0..SEQ_MOD-1;
  Value: 0..CORES-1;     -- producing core
  ModeCode: 0..3;        -- CFG mode field

  Opcode: enum { ENQ, DEQ, GDEQ, REL, CFG };
  Status: enum { OK, EMPTY, FULL, LOCKED, RETRY, BAD_TAG, BAD_OP, DROPPED };
  Mode: enum { PARALLEL, ORDERED, ATOMIC };

  Request: record
    opcode: Opcode;
    core: CoreId;
    queue: QueueId;      -- GDEQ uses it only for its slice
    tag: TagId;
    value: Value;
    cfg_mode: ModeCode;
    entry_queue: QueueId;
    entry_seq: Seq;
    entry_core: CoreId;
    entry_mode: Mode;
  end;

  Response: record
    opcode: Opcode;
    core: CoreId;
    status: Status;
    tag: TagId;
    queue: QueueId;
    value: Value;
    seq: Seq;
    count: Seq;
    mode: Mode;
  end;

  RequestFifo: record
    items: array [0..FIFO_DEPTH-1] of Request;
    count: 0..FIFO_DEPTH;
  end;

  AnswerFifo: record
    items: array [0..ANSWER_DEPTH-1] of Response;
    count: 0..ANSWER_DEPTH;
  end;

  SliceFifo: record
    items: array [0..UNCLAIMED_LIMIT-1] of Response;
    count: 0..UNCLAIMED_LIMIT;
  end;

  BufferFifo: record
    items: array [0..BUFFER_DEPTH-1] of Response;
    count: 0..BUFFER_DEPTH;
  end;

  Entry: record
    queue: QueueId;
    seq: Seq;
    core: CoreId;
    mode: Mode;
  end;

  QueueState: record
    head: SlotId;
    tail: SlotId;
    count: 0..SLOTS;
  end;

  FlowState: record
    mode: Mode;
    owner_valid: boolean;
    owner: CoreId;
    issue: Seq;
    release: Seq;
  end;

  GhostItem: record
    live: boolean;
    queue: QueueId;
    core: CoreId;
    seq: Seq;
    mode: Mode;
  end;

  GhostQueue: record
    items: array [0..SLOTS-1] of Value;
    count: 0..SLOTS;
  end;

var
  -- CORES AND MESH STOPS
  busy: array [CoreId] of boolean;
  pending: array [CoreId] of Request;
  holds: array [CoreId] of array [TagId] of boolean;
  request_credits: array [PortId] of 0..FIFO_DEPTH;
  started: array [PortId] of boolean;
  initial_credits: array [PortId] of 0..BUFFER_DEPTH;
  buffer: array [PortId] of BufferFifo;
  withholding: boolean;  -- mesh stop 0 returns no more response credits

  -- TOP PORTS AND CROSSBAR
  request_fifo: array [PortId] of RequestFifo;
  credits_owed: array [PortId] of 0..FIFO_DEPTH;
  credits_free: array [PortId] of 0..BUFFER_DEPTH;
  credits_reserved: array [PortId] of 0..BUFFER_DEPTH;
  answers: array [PortId] of AnswerFifo;

  -- TAG MAPS AND IN-FLIGHT TABLE
  tag_free: array [TagId] of boolean;
  tag_valid: array [TagId] of boolean;
  release_in_flight: array [TagId] of boolean;
  entry: array [TagId] of Entry;

  -- SLICE RESPONSE FIFOS
  slice_fifo: array [SliceId] of SliceFifo;

  -- SLICE TABLES
  queue_state: array [QueueId] of QueueState;
  flow: array [QueueId] of FlowState;
  next: array [SliceId] of array [SlotId] of SlotId;
  descriptor: array [SliceId] of array [SlotId] of Value;
  free_head: array [SliceId] of SlotId;
  free_tail: array [SliceId] of SlotId;
  free_count: array [SliceId] of 0..SLOTS;

  -- GHOST STATE
  abstract_queue: array [QueueId] of GhostQueue;
  item: array [TagId] of GhostItem;
  expected_value: array [CoreId] of Value;

-- HELPERS

function PortOf(c: CoreId): PortId;
begin
  return c / CORES_PER_PORT;
end;

function SliceOfQueue(q: QueueId): SliceId;
begin
  return q / QUEUES;
end;

function SliceOfTag(t: TagId): SliceId;
begin
  return t / TAGS;
end;

function SliceOf(r: Request): SliceId;
begin
  if r.opcode = REL then
    return SliceOfTag(r.tag);
  else
    return SliceOfQueue(r.queue);
  end;
end;

function Advance(s: Seq): Seq;
begin
  return (s + 1) % SEQ_MOD;
end;

function StatusAllowed(op: Opcode; s: Status): boolean;
begin
  switch op
  case ENQ:
    return s = OK | s = FULL;
  case DEQ, GDEQ:
    return s = OK | s = EMPTY | s = LOCKED | s = RETRY;
  case REL:
    return s = OK | s = RETRY | s = BAD_TAG | (RELEASE_ORDER_CHECK & s = DROPPED);
  case CFG:
    return s = OK | s = BAD_OP;
  end;
end;

-- Responses still owed to port p, from X1 up to the mesh stop.
function ResponsesOwed(p: PortId): 0..255;
var n: 0..255;
begin
  n := answers[p].count;
  for s: SliceId do
    for i := 0 to UNCLAIMED_LIMIT - 1 do
      if i < slice_fifo[s].count then
        if PortOf(slice_fifo[s].items[i].core) = p then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function LiveItems(q: QueueId): 0..255;
var n: 0..255;
begin
  n := 0;
  for t: TagId do
    if item[t].live & item[t].queue = q & item[t].mode != PARALLEL then
      n := n + 1;
    end;
  end;
  return n;
end;

function QueuedSlots(s: SliceId): 0..255;
var n: 0..255;
begin
  n := 0;
  for q: QueueId do
    if SliceOfQueue(q) = s then
      n := n + queue_state[q].count;
    end;
  end;
  return n;
end;

function AllIdle(): boolean;
begin
  for c: CoreId do
    if busy[c] then
      return false;
    end;
  end;
  return true;
end;

-- FIFO HELPERS

procedure PushAnswer(p: PortId; r: Response);
begin
  assert answers[p].count < ANSWER_DEPTH "answer buffer overflow";
  answers[p].items[answers[p].count] := r;
  answers[p].count := answers[p].count + 1;
end;

procedure PopAnswer(p: PortId);
begin
  for i := 0 to ANSWER_DEPTH - 1 do
    if i > 0 & i < answers[p].count then
      answers[p].items[i - 1] := answers[p].items[i];
    end;
  end;
  undefine answers[p].items[answers[p].count - 1];
  answers[p].count := answers[p].count - 1;
end;

procedure PopRequest(p: PortId);
begin
  for i := 0 to FIFO_DEPTH - 1 do
    if i > 0 & i < request_fifo[p].count then
      request_fifo[p].items[i - 1] := request_fifo[p].items[i];
    end;
  end;
  undefine request_fifo[p].items[request_fifo[p].count - 1];
  request_fifo[p].count := request_fifo[p].count - 1;
end;

procedure PushSlice(s: SliceId; r: Response);
begin
  assert slice_fifo[s].count < UNCLAIMED_LIMIT "slice response FIFO overflow";
  slice_fifo[s].items[slice_fifo[s].count] := r;
  slice_fifo[s].count := slice_fifo[s].count + 1;
end;

procedure PopSlice(s: SliceId);
begin
  for i := 0 to UNCLAIMED_LIMIT - 1 do
    if i > 0 & i < slice_fifo[s].count then
      slice_fifo[s].items[i - 1] := slice_fifo[s].items[i];
    end;
  end;
  undefine slice_fifo[s].items[slice_fifo[s].count - 1];
  slice_fifo[s].count := slice_fifo[s].count - 1;
end;

procedure PopBuffer(p: PortId);
begin
  for i := 0 to BUFFER_DEPTH - 1 do
    if i > 0 & i < buffer[p].count then
      buffer[p].items[i - 1] := buffer[p].items[i];
    end;
  end;
  undefine buffer[p].items[buffer[p].count - 1];
  buffer[p].count := buffer[p].count - 1;
end;

-- Answers made by the top carry no queue, sequence or data.
procedure TopAnswer(p: PortId; r: Request; s: Status);
var a: Response;
begin
  undefine a;
  a.opcode := r.opcode;
  a.core := r.core;
  a.status := s;
  if r.opcode = REL then
    a.tag := r.tag;
  end;
  PushAnswer(p, a);
end;

procedure Issue(c: CoreId; r: Request);
var p: PortId;
begin
  p := PortOf(c);
  assert request_fifo[p].count < FIFO_DEPTH "request FIFO overflow";
  request_credits[p] := request_credits[p] - 1;
  request_fifo[p].items[request_fifo[p].count] := r;
  request_fifo[p].count := request_fifo[p].count + 1;
  busy[c] := true;
  pending[c] := r;
end;

-- SLICE OPERATIONS

procedure SliceEnq(s: SliceId; r: Request; var a: Response);
var slot: SlotId; q: QueueId;
begin
  q := r.queue;
  if free_count[s] = 0 then
    a.status := FULL;
    return;
  end;

  slot := free_head[s];
  free_count[s] := free_count[s] - 1;
  if free_count[s] = 0 then
    undefine free_head[s];
    undefine free_tail[s];
  else
    free_head[s] := next[s][slot];
  end;
  undefine next[s][slot];
  descriptor[s][slot] := r.value;

  if queue_state[q].count = 0 then
    queue_state[q].head := slot;
  else
    next[s][queue_state[q].tail] := slot;
  end;
  queue_state[q].tail := slot;
  queue_state[q].count := queue_state[q].count + 1;

  assert abstract_queue[q].count < SLOTS "abstract queue overflow";
  abstract_queue[q].items[abstract_queue[q].count] := r.value;
  abstract_queue[q].count := abstract_queue[q].count + 1;
  a.status := OK;
end;

procedure Pop(s: SliceId; q: QueueId; r: Request; var a: Response);
var slot: SlotId; stamp: Seq;
begin
  slot := queue_state[q].head;
  a.value := descriptor[s][slot];
  undefine descriptor[s][slot];
  queue_state[q].count := queue_state[q].count - 1;
  if queue_state[q].count = 0 then
    undefine queue_state[q].head;
    undefine queue_state[q].tail;
  else
    queue_state[q].head := next[s][slot];
  end;
  undefine next[s][slot];

  if free_count[s] = 0 then
    free_head[s] := slot;
  else
    next[s][free_tail[s]] := slot;
  end;
  free_tail[s] := slot;
  free_count[s] := free_count[s] + 1;

  -- descriptor checks
  assert abstract_queue[q].count > 0 "dequeued a descriptor that was never enqueued";
  assert a.value = abstract_queue[q].items[0] "descriptor out of FIFO order";
  for i := 0 to SLOTS - 1 do
    if i > 0 & i < abstract_queue[q].count then
      abstract_queue[q].items[i - 1] := abstract_queue[q].items[i];
    end;
  end;
  undefine abstract_queue[q].items[abstract_queue[q].count - 1];
  abstract_queue[q].count := abstract_queue[q].count - 1;

  -- flow update
  if flow[q].mode = PARALLEL then
    stamp := 0;
  else
    stamp := flow[q].issue;
    flow[q].issue := Advance(flow[q].issue);
  end;
  if flow[q].mode = ATOMIC then
    flow[q].owner_valid := true;
    flow[q].owner := r.core;
  end;

  a.status := OK;
  a.tag := r.tag;
  a.queue := q;
  a.seq := stamp;
  a.mode := flow[q].mode;

  assert !item[r.tag].live "tag reused while its item is live";
  item[r.tag].live := true;
  item[r.tag].queue := q;
  item[r.tag].core := r.core;
  item[r.tag].seq := stamp;
  item[r.tag].mode := flow[q].mode;
  expected_value[r.core] := a.value;
end;

function Locked(q: QueueId; c: CoreId): boolean;
begin
  return flow[q].mode = ATOMIC & flow[q].owner_valid & flow[q].owner != c;
end;

procedure SliceDeq(s: SliceId; r: Request; var a: Response);
var q: QueueId;
begin
  q := r.queue;
  a.tag := r.tag;
  if queue_state[q].count = 0 then
    a.status := EMPTY;
  elsif Locked(q, r.core) then
    a.status := LOCKED;
  else
    Pop(s, q, r, a);
  end;
end;

-- Every queue of the slice is in group 0. The pick is left free among the
-- eligible queues, because weights and credits belong to the pipeline model.
function Eligible(q: QueueId): boolean;
begin
  return queue_state[q].count > 0 & !(flow[q].mode = ATOMIC & flow[q].owner_valid);
end;

function AnyEligible(s: SliceId): boolean;
begin
  for k := 0 to QUEUES - 1 do
    if Eligible(s * QUEUES + k) then
      return true;
    end;
  end;
  return false;
end;

procedure SliceGdeq(s: SliceId; r: Request; pick: QueueId; var a: Response);
var locked: boolean;
begin
  a.tag := r.tag;
  if Eligible(pick) then
    Pop(s, pick, r, a);
    return;
  end;

  locked := false;
  for k := 0 to QUEUES - 1 do
    if queue_state[s * QUEUES + k].count > 0 & Locked(s * QUEUES + k, r.core) then
      locked := true;
    end;
  end;
  if locked then
    a.status := LOCKED;
  else
    a.status := EMPTY;
  end;
end;

procedure SliceRel(s: SliceId; r: Request; var a: Response);
var q: QueueId;
begin
  q := r.entry_queue;
  a.tag := r.tag;
  if r.core != r.entry_core then
    a.status := BAD_TAG;
    return;
  end;

  -- in-flight table check
  assert item[r.tag].live "release of an item that is not live";
  assert item[r.tag].queue = q & item[r.tag].seq = r.entry_seq & item[r.tag].core = r.entry_core & item[r.tag].mode = r.entry_mode "in-flight entry differs from the item";

  if RELEASE_ORDER_CHECK & r.entry_mode != PARALLEL & r.entry_seq != flow[q].release then
    a.status := DROPPED;
    return;
  end;

  a.status := OK;
  a.seq := r.entry_seq;
  if r.entry_mode != PARALLEL then
    flow[q].release := Advance(flow[q].release);
    if r.entry_mode = ATOMIC & (flow[q].release = flow[q].issue | !OWNER_KEPT_UNTIL_DRAINED) then
      flow[q].owner_valid := false;
      undefine flow[q].owner;
    end;
  end;
  a.count := flow[q].release;
  item[r.tag].live := false;
  undefine item[r.tag].queue;
  undefine item[r.tag].core;
  undefine item[r.tag].seq;
  undefine item[r.tag].mode;
end;

-- Mode writes are left out. A CFG either sets mode 3 or sets nothing.
procedure SliceCfg(s: SliceId; r: Request; var a: Response);
begin
  if r.cfg_mode = 3 then
    a.status := BAD_OP;
  else
    a.status := OK;
  end;
end;

-- CORES

ruleset c: CoreId; q: QueueId do
  rule "core sends ENQ"
    !busy[c] & request_credits[PortOf(c)] > 0
  ==>
  var r: Request;
  begin
    undefine r;
    r.opcode := ENQ;
    r.core := c;
    r.queue := q;
    r.value := c;
    Issue(c, r);
  end;

  rule "core sends DEQ"
    !busy[c] & request_credits[PortOf(c)] > 0
  ==>
  var r: Request;
  begin
    undefine r;
    r.opcode := DEQ;
    r.core := c;
    r.queue := q;
    Issue(c, r);
  end;
end;

ruleset c: CoreId; s: SliceId do
  rule "core sends GDEQ"
    !busy[c] & request_credits[PortOf(c)] > 0
  ==>
  var r: Request;
  begin
    undefine r;
    r.opcode := GDEQ;
    r.core := c;
    r.queue := s * QUEUES;
    Issue(c, r);
  end;
end;

ruleset c: CoreId; t: TagId do
  rule "core sends REL"
    !busy[c] & request_credits[PortOf(c)] > 0 & (STRAY_RELEASES | holds[c][t])
  ==>
  var r: Request;
  begin
    undefine r;
    r.opcode := REL;
    r.core := c;
    r.tag := t;
    Issue(c, r);
  end;
end;

ruleset c: CoreId; q: QueueId; refused: boolean do
  rule "core sends CFG"
    !busy[c] & request_credits[PortOf(c)] > 0
  ==>
  var r: Request;
  begin
    undefine r;
    r.opcode := CFG;
    r.core := c;
    r.queue := q;
    if refused then
      r.cfg_mode := 3;
    else
      r.cfg_mode := 0;
    end;
    Issue(c, r);
  end;
end;

ruleset c: CoreId do
  rule "core takes its response"
    !(withholding & PortOf(c) = 0) &
    buffer[PortOf(c)].count > 0 & buffer[PortOf(c)].items[0].core = c
  ==>
  var a: Response; p: PortId;
  begin
    p := PortOf(c);
    a := buffer[p].items[0];
    PopBuffer(p);
    credits_free[p] := credits_free[p] + 1;

    if !busy[c] then
      error "response without a request";
    end;
    if pending[c].opcode != a.opcode then
      error "response to another opcode";
    end;
    if !StatusAllowed(a.opcode, a.status) then
      error "status not allowed for the opcode";
    end;

    switch a.opcode
    case DEQ, GDEQ:
      if a.status = OK then
        assert a.value = expected_value[c] "descriptor delivered to the wrong core";
        assert !holds[c][a.tag] "tag delivered twice";
        holds[c][a.tag] := true;
        undefine expected_value[c];
      end;
    case REL:
      assert a.tag = pending[c].tag "REL answer for another tag";
      if a.status = OK then
        assert holds[c][a.tag] "release of a tag that the core does not hold";
        holds[c][a.tag] := false;
      end;
      if a.status = BAD_TAG then
        assert !holds[c][a.tag] "BAD_TAG for a tag that the core holds";
      end;
    case CFG:
      if PortOf(c) != 0 | pending[c].cfg_mode = 3 then
        assert a.status = BAD_OP "CFG accepted from a port other than 0 or with mode 3";
      else
        assert a.status = OK "legal CFG refused";
      end;
    end;

    busy[c] := false;
    undefine pending[c];
  end;
end;

-- MESH STOPS

ruleset p: PortId do
  rule "top returns a request credit"
    credits_owed[p] > 0
  ==>
  begin
    credits_owed[p] := credits_owed[p] - 1;
    request_credits[p] := request_credits[p] + 1;
    started[p] := true;
  end;

  rule "mesh stop returns an initial response credit"
    started[p] & initial_credits[p] > 0 & !(withholding & p = 0)
  ==>
  begin
    initial_credits[p] := initial_credits[p] - 1;
    credits_free[p] := credits_free[p] + 1;
  end;
end;

rule "mesh stop 0 withholds its response credits"
  !withholding
==>
begin
  withholding := true;
end;

-- X1

function FreeTag(s: SliceId): boolean;
begin
  for k := 0 to TAGS - 1 do
    if tag_free[s * TAGS + k] then
      return true;
    end;
  end;
  return false;
end;

-- OK when the request goes on to the slice, else the top's own answer.
function TopStatus(p: PortId; r: Request): Status;
begin
  switch r.opcode
  case DEQ, GDEQ:
    if !FreeTag(SliceOf(r)) then
      return RETRY;
    end;
  case REL:
    if !tag_valid[r.tag] then
      return BAD_TAG;
    elsif RETRY_RELEASE_IN_FLIGHT & release_in_flight[r.tag] then
      return RETRY;
    end;
  case CFG:
    if p != 0 then
      return BAD_OP;
    end;
  end;
  return OK;
end;

-- A GDEQ that reaches the slice may pop any eligible queue. Every other
-- request takes the slice's first queue as a placeholder.
function PickAllowed(p: PortId; s: SliceId; r: Request; pick: QueueId): boolean;
begin
  if r.opcode != GDEQ | TopStatus(p, r) != OK then
    return pick = s * QUEUES;
  end;
  return SliceOfQueue(pick) = s & (Eligible(pick) | (!AnyEligible(s) & pick = s * QUEUES));
end;

-- X1 AND SLICE

-- X2 is folded into the slice step, because nothing that the slice reads
-- changes between X1 and S0.
ruleset s: SliceId; p: PortId; pick: QueueId do
  rule "X1 takes a request"
    request_fifo[p].count > 0 & SliceOf(request_fifo[p].items[0]) = s &
    answers[p].count < ANSWER_DEPTH &
    (!RESERVE_RESPONSE_CREDIT | credits_free[p] > 0) &
    (TopStatus(p, request_fifo[p].items[0]) != OK | slice_fifo[s].count < UNCLAIMED_LIMIT) &
    PickAllowed(p, s, request_fifo[p].items[0], pick)
  ==>
  var r: Request; status: Status; found: boolean; a: Response;
  begin
    r := request_fifo[p].items[0];
    status := TopStatus(p, r);
    PopRequest(p);
    credits_owed[p] := credits_owed[p] + 1;
    if RESERVE_RESPONSE_CREDIT then
      credits_free[p] := credits_free[p] - 1;
      credits_reserved[p] := credits_reserved[p] + 1;
    end;

    if status != OK then
      TopAnswer(p, r, status);
      return;
    end;

    -- tag reservation and in-flight read
    switch r.opcode
    case DEQ, GDEQ:
      found := false;
      for k := 0 to TAGS - 1 do
        if !found & tag_free[s * TAGS + k] then
          found := true;
          r.tag := s * TAGS + k;
        end;
      end;
      tag_free[r.tag] := false;
    case REL:
      release_in_flight[r.tag] := true;
      r.entry_queue := entry[r.tag].queue;
      r.entry_seq := entry[r.tag].seq;
      r.entry_core := entry[r.tag].core;
      r.entry_mode := entry[r.tag].mode;
    end;

    -- slice operation
    undefine a;
    a.opcode := r.opcode;
    a.core := r.core;
    switch r.opcode
    case ENQ:
      a.queue := r.queue;
      SliceEnq(s, r, a);
    case DEQ:
      SliceDeq(s, r, a);
    case GDEQ:
      SliceGdeq(s, r, pick, a);
    case REL:
      SliceRel(s, r, a);
    case CFG:
      a.queue := r.queue;
      SliceCfg(s, r, a);
    end;
    PushSlice(s, a);
  end;
end;

-- R1 AND R2

procedure Send(p: PortId; a: Response);
begin
  if RESERVE_RESPONSE_CREDIT then
    assert credits_reserved[p] > 0 "response sent without a reserved credit";
    credits_reserved[p] := credits_reserved[p] - 1;
  else
    credits_free[p] := credits_free[p] - 1;
  end;
  assert buffer[p].count < BUFFER_DEPTH "mesh stop buffer overflow";
  buffer[p].items[buffer[p].count] := a;
  buffer[p].count := buffer[p].count + 1;
end;

-- R2 is folded into R1. Without the reservation R1 waits for a free credit.
ruleset p: PortId; s: SliceId do
  rule "R1 takes a slice response"
    slice_fifo[s].count > 0 & PortOf(slice_fifo[s].items[0].core) = p &
    (RESERVE_RESPONSE_CREDIT | credits_free[p] > 0)
  ==>
  var a: Response; t: TagId;
  begin
    a := slice_fifo[s].items[0];
    PopSlice(s);

    switch a.opcode
    case DEQ, GDEQ:
      t := a.tag;
      if a.status = OK then
        tag_valid[t] := true;
        entry[t].queue := a.queue;
        entry[t].seq := a.seq;
        entry[t].core := a.core;
        entry[t].mode := a.mode;
      else
        tag_free[t] := true;
        undefine a.tag;
      end;
    case REL:
      t := a.tag;
      release_in_flight[t] := false;
      if a.status = OK | !TAG_FREED_ONLY_ON_OK then
        tag_valid[t] := false;
        tag_free[t] := true;
        undefine entry[t];
      end;
    end;

    -- client response fields
    undefine a.queue;
    undefine a.mode;
    if !(a.opcode = REL & a.status = OK) then
      undefine a.seq;
      undefine a.count;
    end;
    Send(p, a);
  end;
end;

ruleset p: PortId do
  rule "R1 takes a top answer"
    answers[p].count > 0 & (RESERVE_RESPONSE_CREDIT | credits_free[p] > 0)
  ==>
  var a: Response;
  begin
    a := answers[p].items[0];
    PopAnswer(p);
    Send(p, a);
  end;
end;

-- START

ruleset m: Mode do
startstate "flow mode"
begin
  undefine pending;
  undefine request_fifo;
  undefine answers;
  undefine slice_fifo;
  undefine buffer;
  undefine entry;
  undefine queue_state;
  undefine next;
  undefine descriptor;
  undefine abstract_queue;
  undefine item;
  undefine expected_value;

  for c: CoreId do
    busy[c] := false;
    for t: TagId do
      holds[c][t] := false;
    end;
  end;
  withholding := false;

  for p: PortId do
    request_credits[p] := 0;
    started[p] := false;
    initial_credits[p] := BUFFER_DEPTH;
    buffer[p].count := 0;
    request_fifo[p].count := 0;
    credits_owed[p] := FIFO_DEPTH;
    credits_free[p] := 0;
    credits_reserved[p] := 0;
    answers[p].count := 0;
  end;

  for t: TagId do
    tag_free[t] := true;
    tag_valid[t] := false;
    release_in_flight[t] := false;
    item[t].live := false;
  end;

  for s: SliceId do
    slice_fifo[s].count := 0;
    free_count[s] := SLOTS;
    undefine free_head[s];
    for k: SlotId do
      if isundefined(free_head[s]) then
        free_head[s] := k;
      else
        next[s][free_tail[s]] := k;
      end;
      free_tail[s] := k;
    end;
  end;

  for q: QueueId do
    queue_state[q].count := 0;
    abstract_queue[q].count := 0;
    flow[q].mode := m;
    flow[q].owner_valid := false;
    undefine flow[q].owner;
    flow[q].issue := 0;
    flow[q].release := 0;
  end;
end;
end;

-- SAFETY

invariant "request credits are conserved"
  forall p: PortId do
    request_credits[p] + request_fifo[p].count + credits_owed[p] = FIFO_DEPTH
  end;

invariant "response credits are conserved"
  forall p: PortId do
    initial_credits[p] + credits_free[p] + credits_reserved[p] + buffer[p].count = BUFFER_DEPTH
  end;

invariant "every owed response has a reserved credit"
  !RESERVE_RESPONSE_CREDIT |
  forall p: PortId do
    credits_reserved[p] = ResponsesOwed(p)
  end;

invariant "an ATOMIC flow has one owner"
  forall t1: TagId do forall t2: TagId do
    !(item[t1].live & item[t2].live & item[t1].mode = ATOMIC & item[t2].mode = ATOMIC &
      item[t1].queue = item[t2].queue) |
    item[t1].core = item[t2].core
  end end;

invariant "the owner holds every live item of its ATOMIC flow"
  forall t: TagId do
    !(item[t].live & item[t].mode = ATOMIC) |
    (flow[item[t].queue].owner_valid & flow[item[t].queue].owner = item[t].core)
  end;

invariant "an ATOMIC owner holds a live item"
  forall q: QueueId do
    !(flow[q].mode = ATOMIC & flow[q].owner_valid) | LiveItems(q) > 0
  end;

invariant "issue minus release counts the live items"
  forall q: QueueId do
    flow[q].mode = PARALLEL |
    (flow[q].issue + SEQ_MOD - flow[q].release) % SEQ_MOD = LiveItems(q)
  end;

-- Releases in any order let the issue count wrap past an item that is still
-- held, so stamps of live items are unique only with the release-order check.
invariant "live stamps lie between the release and issue counts"
  !RELEASE_ORDER_CHECK |
  forall t: TagId do
    !(item[t].live & item[t].mode != PARALLEL) |
    (item[t].seq + SEQ_MOD - flow[item[t].queue].release) % SEQ_MOD <
    (flow[item[t].queue].issue + SEQ_MOD - flow[item[t].queue].release) % SEQ_MOD
  end;

invariant "a live item keeps its tag"
  forall t: TagId do
    !item[t].live | !tag_free[t]
  end;

invariant "descriptor slots are conserved"
  forall s: SliceId do
    free_count[s] + QueuedSlots(s) = SLOTS
  end;

-- PROGRESS

liveness "every request is answered except on a withholding port"
  forall c: CoreId do
    !busy[c] | (withholding & PortOf(c) = 0)
  end;

liveness "every item can be released"
  withholding |
  (AllIdle() & forall c: CoreId do forall t: TagId do !holds[c][t] end end)
