const
  -- SIZES
  QUEUES: 2;
  SLOTS: 3;
  CORES: 2;
  TAGS: 2;
  SEQ_MOD: 3;            -- issue and release counts wrap here, above the tag count
  COUNT_MAX: 2;          -- saturating work count, 7 in the design
  WEIGHT_MAX: 2;

  -- FORWARDING AND PICK PATHS
  -- Each of these is true in the design. Setting one to false removes the
  -- path, and the checker must then find a wrong response.
  FORWARD_WORDS_FROM_S2: true;
  FORWARD_WORDS_FROM_S3: true;
  FORWARD_HEAD_FROM_S2: true;
  FORWARD_FREE_HEAD_FROM_S2: true;
  FORWARD_FREED_SLOT_FROM_S2: true;
  FORWARD_FREE_TAIL_FROM_S2: true;
  CORRECT_FREE_COUNT_FROM_S2: true;
  FORWARD_NEXT_FROM_S2: true;
  FOLD_S1_WORK: true;
  FOLD_S1_HELD: true;
  ENQ_WORK_ONLY_WITH_SLOT: true;
  COUNT_FROM_QUEUE_WORD: true;
  RELOAD_WITHOUT_ELIGIBLE_CREDIT: true;

  -- Releases from the wrong core are answered BAD_TAG and write nothing.
  -- They double the state count, so they are off by default.
  WRONG_CORE_RELEASES: false;

  -- The scheduler keeps a held bit but no owner, so a GDEQ without a pick
  -- cannot tell its own ATOMIC flow from another core's. The reference
  -- answers LOCKED for any owner when this is true.
  LOCKED_FOR_ANY_OWNER: true;

  -- The held queue with work need not hold the group's only work. Work in a
  -- queue of weight 0 does not turn LOCKED into EMPTY.
  LOCKED_BESIDE_UNPICKABLE_WORK: true;

  -- LATE CHANGE
  -- The release-order check is off in the frozen design. Mode writes are
  -- left out of the frozen run for its state count, and the late run needs
  -- them for releases that meet a mode write.
  RELEASE_ORDER_CHECK: false;
  MODE_WRITES: false;
  MODE_WRITE_LIMIT: 1;           -- mode writes in one run

  -- Paths of the release-order check, true in its design.
  CHECK_FORWARDED_COUNT: true;   -- compare with the forwarded release count
  DROP_KEEPS_COUNT: true;        -- a dropped release leaves count and owner alone
  CHECK_IN_DEQUEUE_MODE: true;   -- judge a release only while its flow keeps the mode of its DEQ

type
  QueueId: 0..QUEUES-1;
  SlotId: scalarset(SLOTS);
  CoreId: scalarset(CORES);
  TagId: scalarset(TAGS);
  Seq: 0..SEQ_MOD-1;
  Value: QueueId;         -- the queue that the descriptor was written to
  Count: 0..SLOTS;
  Weight: 0..WEIGHT_MAX;

  Opcode: enum { NONE, ENQ, DEQ, GDEQ, REL, CFG };
  Status: enum { OK, EMPTY, FULL, LOCKED, BAD_TAG, BAD_SEQ };
  Mode: enum { PARALLEL, ORDERED, ATOMIC };
  TagState: enum { FREE, RESERVED, HELD, RELEASING };

  QueueWord: record
    head: SlotId;
    tail: SlotId;
    count: Count;
  end;

  FlowWord: record
    mode: Mode;
    owner_valid: boolean;
    owner: CoreId;
    issue: Seq;
    release: Seq;
  end;

  Response: record
    status: Status;
    queue: QueueId;
    value: Value;
    seq: Seq;
    count: Seq;
    mode: Mode;
  end;

  Operation: record
    opcode: Opcode;
    core: CoreId;
    queue: QueueId;          -- GDEQ: the queue picked in S0
    tag: TagId;
    value: Value;
    entry_seq: Seq;
    entry_core: CoreId;
    entry_mode: Mode;
    new_mode: Mode;          -- CFG
    picked: boolean;
    status: Status;
    raw_queue: QueueWord;    -- macro output in S1
    raw_flow: FlowWord;
    slot: SlotId;
    stamp: Seq;
    new_queue: QueueWord;
    new_flow: FlowWord;
    writes_queue: boolean;
    writes_flow: boolean;
    free_empty: boolean;     -- DEQ: the free list is empty once S2 is done
    link: boolean;           -- S2 writes next[link_address] := slot
    link_address: SlotId;
    next_data: SlotId;       -- macro output in S2
    descriptor_data: Value;
  end;

  Flags: array [QueueId] of boolean;
  Credits: array [QueueId] of Weight;

  Item: record
    queue: QueueId;
    seq: Seq;
    core: CoreId;
    mode: Mode;
  end;

  AbstractQueue: record
    items: array [0..SLOTS-1] of Value;
    count: Count;
  end;

var
  -- PIPELINE REGISTERS
  s0: Operation;
  s1: Operation;
  s2: Operation;
  s3: Operation;                    -- write in progress

  -- MACROS
  queue_mem: array [QueueId] of QueueWord;
  flow_mem: array [QueueId] of FlowWord;
  next_mem: array [SlotId] of SlotId;
  descriptor_mem: array [SlotId] of Value;

  -- FREE LIST
  free_head: SlotId;
  free_tail: SlotId;
  free_count: Count;

  -- SCHEDULER
  weight: array [QueueId] of Weight;
  work_count: array [QueueId] of 0..COUNT_MAX;
  held: Flags;
  credit: Credits;
  last_pick: QueueId;

  -- TOP
  tag_state: array [TagId] of TagState;
  item: array [TagId] of Item;

  -- REFERENCE
  abstract_queue: array [QueueId] of AbstractQueue;
  abstract_flow: array [QueueId] of FlowWord;
  abstract_credit: Credits;
  abstract_last: QueueId;
  mode_writes_done: 0..MODE_WRITE_LIMIT;

-- QUEUE CONFIGURATION

-- One group. Queue 0 is ATOMIC with weight 2, queue 1 ORDERED with the
-- weight chosen at reset.
function ModeOf(q: QueueId): Mode;
begin
  if q = 0 then
    return ATOMIC;
  else
    return ORDERED;
  end;
end;

function WeightOf(q: QueueId): Weight;
begin
  return weight[q];
end;

function Advance(s: Seq): Seq;
begin
  return (s + 1) % SEQ_MOD;
end;

function Saturate(n: 0..255): Count;
begin
  if n > COUNT_MAX then
    return COUNT_MAX;
  else
    return n;
  end;
end;

function Pops(o: Operation): boolean;
begin
  return (o.opcode = DEQ | o.opcode = GDEQ) & o.status = OK;
end;

-- GROUP PICK

-- The design flag selects the paths under test. The reference always
-- follows the rule as specified.
procedure GroupPick(work: Flags; owned: Flags; design: boolean;
                    var credits: Credits; var last: QueueId;
                    var found: boolean; var pick: QueueId);
var q: QueueId; eligible: Flags; reload: boolean;
begin
  for k: QueueId do
    eligible[k] := work[k] & !owned[k] & WeightOf(k) > 0;
  end;

  -- eligible queue with credit
  found := false;
  for k := 0 to QUEUES - 1 do
    q := (last + k) % QUEUES;
    if !found & eligible[q] & credits[q] > 0 then
      found := true;
      pick := q;
    end;
  end;

  -- reload in the same cycle
  if !found then
    reload := true;
    if design & !RELOAD_WITHOUT_ELIGIBLE_CREDIT then
      for k: QueueId do
        if credits[k] > 0 then
          reload := false;
        end;
      end;
    end;
    for k := 0 to QUEUES - 1 do
      q := (last + k) % QUEUES;
      if reload & !found & eligible[q] then
        found := true;
        pick := q;
      end;
    end;
    if found then
      for k: QueueId do
        credits[k] := WeightOf(k);
      end;
    end;
  end;

  if found then
    credits[pick] := credits[pick] - 1;
    last := pick;
  end;
end;

-- REFERENCE

function AbstractFree(): Count;
var n: 0..255;
begin
  n := SLOTS;
  for q: QueueId do
    n := n - abstract_queue[q].count;
  end;
  return n;
end;

procedure AbstractPop(q: QueueId; core: CoreId; var r: Response);
begin
  r.status := OK;
  r.queue := q;
  r.mode := abstract_flow[q].mode;
  r.value := abstract_queue[q].items[0];
  for i := 0 to SLOTS - 1 do
    if i > 0 & i < abstract_queue[q].count then
      abstract_queue[q].items[i - 1] := abstract_queue[q].items[i];
    end;
  end;
  undefine abstract_queue[q].items[abstract_queue[q].count - 1];
  abstract_queue[q].count := abstract_queue[q].count - 1;

  if abstract_flow[q].mode = PARALLEL then
    r.seq := 0;
  else
    r.seq := abstract_flow[q].issue;
    abstract_flow[q].issue := Advance(abstract_flow[q].issue);
  end;
  if abstract_flow[q].mode = ATOMIC then
    abstract_flow[q].owner_valid := true;
    abstract_flow[q].owner := core;
  end;
end;

function AbstractLocked(q: QueueId; core: CoreId): boolean;
begin
  return abstract_flow[q].mode = ATOMIC & abstract_flow[q].owner_valid & abstract_flow[q].owner != core;
end;

procedure Reference(o: Operation; var r: Response);
var q: QueueId; work: Flags; owned: Flags; found: boolean; locked: boolean;
begin
  undefine r;
  switch o.opcode
  case ENQ:
    q := o.queue;
    if AbstractFree() = 0 then
      r.status := FULL;
    else
      r.status := OK;
      abstract_queue[q].items[abstract_queue[q].count] := o.value;
      abstract_queue[q].count := abstract_queue[q].count + 1;
    end;

  case DEQ:
    q := o.queue;
    if abstract_queue[q].count = 0 then
      r.status := EMPTY;
    elsif AbstractLocked(q, o.core) then
      r.status := LOCKED;
    else
      AbstractPop(q, o.core, r);
    end;

  case GDEQ:
    for k: QueueId do
      work[k] := abstract_queue[k].count > 0;
      owned[k] := abstract_flow[k].mode = ATOMIC & abstract_flow[k].owner_valid;
    end;
    GroupPick(work, owned, false, abstract_credit, abstract_last, found, q);
    if found then
      AbstractPop(q, o.core, r);
    else
      locked := false;
      for k: QueueId do
        if work[k] & owned[k] & (LOCKED_FOR_ANY_OWNER | abstract_flow[k].owner != o.core) then
          locked := true;
        end;
      end;
      if !LOCKED_BESIDE_UNPICKABLE_WORK then
        for k: QueueId do
          if work[k] & !owned[k] then
            locked := false;
          end;
        end;
      end;
      if locked then
        r.status := LOCKED;
      else
        r.status := EMPTY;
      end;
    end;

  case REL:
    q := o.queue;
    if o.core != o.entry_core then
      r.status := BAD_TAG;
    elsif RELEASE_ORDER_CHECK & o.entry_mode != PARALLEL & o.entry_mode = abstract_flow[q].mode &
          o.entry_seq != abstract_flow[q].release then
      r.status := BAD_SEQ;
      r.seq := o.entry_seq;
      r.count := abstract_flow[q].release;
    else
      r.status := OK;
      r.seq := o.entry_seq;
      if o.entry_mode != PARALLEL then
        abstract_flow[q].release := Advance(abstract_flow[q].release);
        if o.entry_mode = ATOMIC & abstract_flow[q].release = abstract_flow[q].issue then
          abstract_flow[q].owner_valid := false;
          undefine abstract_flow[q].owner;
        end;
      end;
      r.count := abstract_flow[q].release;
    end;

  case CFG:
    r.status := OK;
    abstract_flow[o.queue].mode := o.new_mode;
    abstract_flow[o.queue].owner_valid := false;
    undefine abstract_flow[o.queue].owner;
    abstract_flow[o.queue].issue := 0;
    abstract_flow[o.queue].release := 0;
  end;
end;

function SameResponse(opcode: Opcode; a: Response; b: Response): boolean;
begin
  if a.status != b.status then
    return false;
  end;
  if a.status = BAD_SEQ then
    return a.seq = b.seq & a.count = b.count;
  end;
  if a.status != OK then
    return true;
  end;
  switch opcode
  case DEQ, GDEQ:
    return a.queue = b.queue & a.value = b.value & a.seq = b.seq & a.mode = b.mode;
  case REL:
    return a.seq = b.seq & a.count = b.count;
  else
    return true;
  end;
end;

-- FORWARDING

-- Queue word written by the operation in S2, with a DEQ's new head taken
-- from the next-pointer output.
function FinalQueue(o: Operation): QueueWord;
var w: QueueWord;
begin
  w := o.new_queue;
  if Pops(o) & w.count > 0 then
    w.head := o.next_data;
  end;
  return w;
end;

function ForwardQueue(q: QueueId): QueueWord;
var w: QueueWord;
begin
  w := s1.raw_queue;
  if FORWARD_WORDS_FROM_S3 & s3.opcode != NONE & s3.writes_queue & s3.queue = q then
    w := s3.new_queue;
  end;
  if FORWARD_WORDS_FROM_S2 & s2.opcode != NONE & s2.writes_queue & s2.queue = q then
    if FORWARD_HEAD_FROM_S2 then
      w := FinalQueue(s2);
    else
      w := s2.new_queue;
    end;
  end;
  return w;
end;

function ForwardFlow(q: QueueId): FlowWord;
var w: FlowWord;
begin
  w := s1.raw_flow;
  if FORWARD_WORDS_FROM_S3 & s3.opcode != NONE & s3.writes_flow & s3.queue = q then
    w := s3.new_flow;
  end;
  if FORWARD_WORDS_FROM_S2 & s2.opcode != NONE & s2.writes_flow & s2.queue = q then
    w := s2.new_flow;
  end;
  return w;
end;

-- Next-pointer read issued in S1. A write of the same word by S2 at the
-- same edge is not seen by the macro, so its data is taken instead.
function ReadNext(address: SlotId): SlotId;
begin
  if FORWARD_NEXT_FROM_S2 & s2.opcode != NONE & s2.link & s2.link_address = address then
    return s2.slot;
  end;
  return next_mem[address];
end;

-- ONE CYCLE

procedure Cycle(input: Operation);
var
  into_s1: Operation;
  into_s2: Operation;
  into_s3: Operation;
  response: Response;
  expected: Response;
  q: QueueId;
  word: QueueWord;
  flow: FlowWord;
  read_next: boolean;
  next_address: SlotId;
  freed: boolean;
  available: Count;
  head_update: boolean;
  fold_queue: QueueId;
  fold_count: 0..COUNT_MAX;
  fold_held: boolean;
  fold: boolean;
  refused: boolean;
  work: Flags;
  owned: Flags;
  found: boolean;
  locked: boolean;
  compared: Seq;
  judged: boolean;
  dropped: boolean;
begin
  undefine into_s1;
  undefine into_s2;
  undefine into_s3;

  -- S2: WRITES AND RESPONSE

  into_s3.opcode := s2.opcode;
  if s2.opcode != NONE then
    if s2.writes_queue | s2.writes_flow then
      into_s3.queue := s2.queue;
    end;
    into_s3.writes_queue := s2.writes_queue;
    into_s3.writes_flow := s2.writes_flow;
    if s2.writes_queue then
      into_s3.new_queue := FinalQueue(s2);
    end;
    if s2.writes_flow then
      into_s3.new_flow := s2.new_flow;
    end;

    undefine response;
    response.status := s2.status;
    if Pops(s2) then
      response.queue := s2.queue;
      response.value := s2.descriptor_data;
      response.seq := s2.stamp;
      response.mode := s2.new_flow.mode;
    end;
    if s2.opcode = REL & (s2.status = OK | s2.status = BAD_SEQ) then
      response.seq := s2.entry_seq;
      response.count := s2.new_flow.release;
    end;
    Reference(s2, expected);
    assert SameResponse(s2.opcode, response, expected) "response differs from the reference";

    -- top bookkeeping
    if s2.opcode = DEQ | s2.opcode = GDEQ then
      if s2.status = OK then
        tag_state[s2.tag] := HELD;
        item[s2.tag].queue := s2.queue;
        item[s2.tag].seq := s2.stamp;
        item[s2.tag].core := s2.core;
        item[s2.tag].mode := s2.new_flow.mode;
      else
        tag_state[s2.tag] := FREE;
      end;
    end;
    if s2.opcode = REL then
      if s2.status = OK then
        tag_state[s2.tag] := FREE;
        undefine item[s2.tag];
      else
        tag_state[s2.tag] := HELD;
      end;
    end;
  end;

  -- S1: FORWARDED WORDS AND STATUS

  into_s2 := s1;
  undefine into_s2.raw_queue;
  undefine into_s2.raw_flow;
  into_s2.writes_queue := false;
  into_s2.writes_flow := false;
  into_s2.link := false;
  read_next := false;
  freed := false;
  fold := false;
  refused := false;

  -- free count with the operation in S2 added
  available := free_count;
  if CORRECT_FREE_COUNT_FROM_S2 then
    if s2.opcode = ENQ & s2.status = OK then
      available := available - 1;
    end;
    if Pops(s2) then
      available := available + 1;
    end;
  end;

  switch s1.opcode
  case ENQ:
    q := s1.queue;
    word := ForwardQueue(q);
    if available = 0 then
      into_s2.status := FULL;
      refused := true;
    else
      into_s2.status := OK;
      if FORWARD_FREE_HEAD_FROM_S2 & s2.opcode = ENQ & s2.status = OK then
        into_s2.slot := s2.next_data;
      elsif FORWARD_FREED_SLOT_FROM_S2 & Pops(s2) & s2.free_empty then
        into_s2.slot := s2.slot;
      else
        into_s2.slot := free_head;
      end;
      into_s2.new_queue := word;
      if word.count = 0 then
        into_s2.new_queue.head := into_s2.slot;
      else
        into_s2.link := true;
        into_s2.link_address := word.tail;
      end;
      into_s2.new_queue.tail := into_s2.slot;
      into_s2.new_queue.count := word.count + 1;
      into_s2.writes_queue := true;
      if available > 1 then
        read_next := true;
        next_address := into_s2.slot;
      end;
      fold := true;
      fold_queue := q;
      if COUNT_FROM_QUEUE_WORD then
        fold_count := Saturate(into_s2.new_queue.count);
      else
        fold_count := Saturate(work_count[q] + 1);
      end;
      fold_held := held[q];
    end;

  case DEQ, GDEQ:
    if s1.opcode = DEQ | s1.picked then
      q := s1.queue;
      word := ForwardQueue(q);
      flow := ForwardFlow(q);
      if word.count = 0 then
        into_s2.status := EMPTY;
      elsif flow.mode = ATOMIC & flow.owner_valid & flow.owner != s1.core then
        into_s2.status := LOCKED;
      else
        into_s2.status := OK;
        into_s2.slot := word.head;
        into_s2.new_queue := word;
        into_s2.new_queue.count := word.count - 1;
        if word.count = 1 then
          undefine into_s2.new_queue.head;
          undefine into_s2.new_queue.tail;
        else
          read_next := true;
          next_address := word.head;
        end;
        into_s2.writes_queue := true;

        into_s2.new_flow := flow;
        if flow.mode = PARALLEL then
          into_s2.stamp := 0;
        else
          into_s2.stamp := flow.issue;
          into_s2.new_flow.issue := Advance(flow.issue);
        end;
        if flow.mode = ATOMIC then
          into_s2.new_flow.owner_valid := true;
          into_s2.new_flow.owner := s1.core;
        end;
        into_s2.writes_flow := true;

        -- slot goes to the free-list tail
        freed := true;
        into_s2.free_empty := available = 0;
        if available > 0 then
          into_s2.link := true;
          if FORWARD_FREE_TAIL_FROM_S2 & Pops(s2) then
            into_s2.link_address := s2.slot;
          else
            into_s2.link_address := free_tail;
          end;
        end;

        fold := true;
        fold_queue := q;
        if COUNT_FROM_QUEUE_WORD then
          fold_count := Saturate(into_s2.new_queue.count);
        elsif work_count[q] > 0 then
          fold_count := work_count[q] - 1;
        else
          fold_count := 0;
        end;
        fold_held := held[q] | flow.mode = ATOMIC;
      end;
    end;

  case REL:
    q := s1.queue;
    flow := ForwardFlow(q);
    if CHECK_FORWARDED_COUNT then
      compared := flow.release;
    else
      compared := s1.raw_flow.release;
    end;
    judged := RELEASE_ORDER_CHECK & s1.entry_mode != PARALLEL &
              (!CHECK_IN_DEQUEUE_MODE | s1.entry_mode = flow.mode);
    dropped := judged & s1.entry_seq != compared;
    if s1.core != s1.entry_core then
      into_s2.status := BAD_TAG;
    elsif dropped & DROP_KEEPS_COUNT then
      -- the unchanged word is written, so the next REL is forwarded the
      -- same count
      into_s2.status := BAD_SEQ;
      into_s2.new_flow := flow;
      into_s2.writes_flow := true;
    else
      if dropped then
        into_s2.status := BAD_SEQ;
      else
        into_s2.status := OK;
      end;
      into_s2.new_flow := flow;
      if s1.entry_mode != PARALLEL then
        into_s2.new_flow.release := Advance(flow.release);
        if s1.entry_mode = ATOMIC & into_s2.new_flow.release = flow.issue then
          into_s2.new_flow.owner_valid := false;
          undefine into_s2.new_flow.owner;
          fold := true;
          fold_queue := q;
          fold_count := work_count[q];
          fold_held := false;
        end;
      end;
      into_s2.writes_flow := true;
    end;

  case CFG:
    q := s1.queue;
    into_s2.status := OK;
    into_s2.new_flow.mode := s1.new_mode;
    into_s2.new_flow.owner_valid := false;
    undefine into_s2.new_flow.owner;
    into_s2.new_flow.issue := 0;
    into_s2.new_flow.release := 0;
    into_s2.writes_flow := true;
    fold := true;
    fold_queue := q;
    fold_count := work_count[q];
    fold_held := false;
  end;

  -- S0: GROUP PICK

  into_s1 := s0;
  if s0.opcode = GDEQ then
    for k: QueueId do
      work[k] := work_count[k] > 0;
      owned[k] := held[k];
    end;
    if fold then
      if FOLD_S1_WORK then
        work[fold_queue] := fold_count > 0;
      end;
      if FOLD_S1_HELD then
        owned[fold_queue] := fold_held;
      end;
    end;
    if refused & FOLD_S1_WORK & !ENQ_WORK_ONLY_WITH_SLOT then
      work[s1.queue] := true;
    end;
    GroupPick(work, owned, true, credit, last_pick, found, q);
    into_s1.picked := found;
    if found then
      into_s1.queue := q;
    else
      locked := false;
      for k: QueueId do
        if work[k] & owned[k] then
          locked := true;
        end;
      end;
      if locked then
        into_s1.status := LOCKED;
      else
        into_s1.status := EMPTY;
      end;
    end;
  end;

  -- EDGE: MACRO READS

  if into_s1.opcode = ENQ | into_s1.opcode = DEQ | (into_s1.opcode = GDEQ & into_s1.picked) then
    into_s1.raw_queue := queue_mem[into_s1.queue];
  end;
  if into_s1.opcode = DEQ | into_s1.opcode = REL | (into_s1.opcode = GDEQ & into_s1.picked) then
    into_s1.raw_flow := flow_mem[into_s1.queue];
  end;
  if read_next then
    into_s2.next_data := ReadNext(next_address);
  end;
  if freed then
    into_s2.descriptor_data := descriptor_mem[into_s2.slot];
  end;

  -- EDGE: MACRO WRITES

  if s2.opcode != NONE then
    if s2.writes_queue then
      queue_mem[s2.queue] := into_s3.new_queue;
    end;
    if s2.writes_flow then
      flow_mem[s2.queue] := s2.new_flow;
    end;
    if s2.link then
      next_mem[s2.link_address] := s2.slot;
    end;
  end;
  if s1.opcode = ENQ & into_s2.status = OK then
    descriptor_mem[into_s2.slot] := s1.value;
    undefine next_mem[into_s2.slot];
  end;
  if freed then
    undefine descriptor_mem[into_s2.slot];
    undefine next_mem[into_s2.slot];
  end;

  -- EDGE: FREE LIST

  if s2.opcode = ENQ & s2.status = OK then
    free_count := free_count - 1;
    if free_count = 0 then
      undefine free_head;
      undefine free_tail;
    else
      free_head := s2.next_data;
    end;
  end;
  if Pops(s2) then
    assert s2.free_empty = (free_count = 0) "free list state differs from S1's view";
    free_count := free_count + 1;
    if s2.free_empty then
      free_head := s2.slot;
    end;
    free_tail := s2.slot;
  end;

  -- EDGE: SCHEDULER

  if fold then
    work_count[fold_queue] := fold_count;
    held[fold_queue] := fold_held;
  end;

  -- EDGE: PIPELINE

  s3 := into_s3;
  s2 := into_s2;
  s1 := into_s1;
  s0 := input;
end;

-- INPUTS

rule "no operation"
  true
==>
var o: Operation;
begin
  undefine o;
  o.opcode := NONE;
  Cycle(o);
end;

ruleset q: QueueId do
  rule "ENQ"
    true
  ==>
  var o: Operation;
  begin
    undefine o;
    o.opcode := ENQ;
    o.queue := q;
    o.value := q;
    Cycle(o);
  end;
end;

-- Any free tag is taken, because tag numbers make no difference to the slice.
ruleset q: QueueId; c: CoreId; t: TagId do
  rule "DEQ"
    tag_state[t] = FREE
  ==>
  var o: Operation;
  begin
    undefine o;
    o.opcode := DEQ;
    o.queue := q;
    o.core := c;
    o.tag := t;
    tag_state[t] := RESERVED;
    Cycle(o);
  end;
end;

ruleset c: CoreId; t: TagId do
  rule "GDEQ"
    tag_state[t] = FREE
  ==>
  var o: Operation;
  begin
    undefine o;
    o.opcode := GDEQ;
    o.core := c;
    o.tag := t;
    tag_state[t] := RESERVED;
    Cycle(o);
  end;
end;

ruleset t: TagId; c: CoreId do
  rule "REL"
    tag_state[t] = HELD & (WRONG_CORE_RELEASES | c = item[t].core)
  ==>
  var o: Operation;
  begin
    undefine o;
    o.opcode := REL;
    o.core := c;
    o.tag := t;
    o.queue := item[t].queue;
    o.entry_seq := item[t].seq;
    o.entry_core := item[t].core;
    o.entry_mode := item[t].mode;
    tag_state[t] := RELEASING;
    Cycle(o);
  end;
end;

-- Mode writes meet items that are still out, which the interface allows
-- only for a drained flow. The model lets them come at any time, but only
-- to the last queue and only once, which keeps the state count down.
ruleset q: QueueId; m: Mode do
  rule "CFG"
    MODE_WRITES & q = QUEUES - 1 & mode_writes_done < MODE_WRITE_LIMIT
  ==>
  var o: Operation;
  begin
    mode_writes_done := mode_writes_done + 1;
    undefine o;
    o.opcode := CFG;
    o.queue := q;
    o.new_mode := m;
    Cycle(o);
  end;
end;

-- RESET

-- A queue of weight 0 is never picked but can be popped by DEQ.
ruleset last_weight: 0..1 do
startstate "weight of queue 1"
begin
  undefine s0;
  undefine s1;
  undefine s2;
  undefine s3;
  s0.opcode := NONE;
  s1.opcode := NONE;
  s2.opcode := NONE;
  s3.opcode := NONE;

  undefine queue_mem;
  undefine next_mem;
  undefine descriptor_mem;
  undefine item;
  undefine abstract_queue;

  weight[0] := 2;
  weight[1] := last_weight;
  for q: QueueId do
    queue_mem[q].count := 0;
    flow_mem[q].mode := ModeOf(q);
    flow_mem[q].owner_valid := false;
    undefine flow_mem[q].owner;
    flow_mem[q].issue := 0;
    flow_mem[q].release := 0;
    work_count[q] := 0;
    held[q] := false;
    credit[q] := WeightOf(q);
    abstract_queue[q].count := 0;
    abstract_flow[q] := flow_mem[q];
    abstract_credit[q] := WeightOf(q);
  end;
  last_pick := 0;
  abstract_last := 0;
  mode_writes_done := 0;

  -- every slot in the free list
  undefine free_head;
  for k: SlotId do
    if isundefined(free_head) then
      free_head := k;
    else
      next_mem[free_tail] := k;
    end;
    free_tail := k;
  end;
  free_count := SLOTS;

  for t: TagId do
    tag_state[t] := FREE;
  end;
end;
end;

-- INVARIANTS

function TablesMatch(): boolean;
begin
  if free_count != AbstractFree() then
    return false;
  end;
  for q: QueueId do
    if queue_mem[q].count != abstract_queue[q].count |
       flow_mem[q].issue != abstract_flow[q].issue |
       flow_mem[q].release != abstract_flow[q].release |
       flow_mem[q].mode != abstract_flow[q].mode |
       flow_mem[q].owner_valid != abstract_flow[q].owner_valid then
      return false;
    end;
    if flow_mem[q].owner_valid then
      if flow_mem[q].owner != abstract_flow[q].owner then
        return false;
      end;
    end;
  end;
  return true;
end;

-- The scheduler registers are left to the GDEQ responses.
invariant "an idle slice holds the reference tables"
  !(s0.opcode = NONE & s1.opcode = NONE & s2.opcode = NONE) | TablesMatch();
