-- Rosarno-SEQ message model: slice, early-header buffer, fetch, victim buffer and memory

const
  KEYS: 2;
  HEADERS: 2;
  ONE_HEADER_KEYS: 0;
  WAYS: 1;
  ENTRIES: 2;
  SLOTS: 3;
  SLOT_POOL: 2;
  VICTIMS: 1;
  MISS_CREDITS: 2;
  REPLAY_CREDITS: 1;
  LOOKUP_DEPTH: 4;
  STREAM_DEPTH: 3;
  FETCH_ERRORS: 1;
  FLUSHES: 1;

  -- Known faults, each false here and set true one at a time by run.sh to
  -- show that its counterexample is still found
  FAULT_RETRY_QUEUE_FIFO: false;
  FAULT_SLOT_FREED_AT_READ: false;
  FAULT_ERROR_ANSWERED_AT_ONCE: false;
  FAULT_NO_REPLAY_CONTINUATION: false;
  FAULT_CREDIT_AT_PICK: false;

type
  Key: 0..KEYS-1;
  Seq: 0..HEADERS-1;
  Count: 0..HEADERS;
  Slot: 0..SLOTS-1;
  Entry: 0..ENTRIES-1;
  Way: 0..WAYS-1;
  Victim: 0..VICTIMS-1;

  -- Top to slice
  OpKind: enum { OP_NEW, OP_REPLAY, OP_FILL, OP_FLUSH };
  Op: record
    kind: OpKind;
    key: Key;
    seq: Seq;
    resume: boolean;
    slot: Slot;
    entry: Entry;
    version: Count;
    failed: boolean;
  end;

  -- Slice to top, one stream in lookup order
  RespKind: enum { R_RESULT, R_PARK, R_RETRY, R_FILL_DONE, R_FILL_REFUSED,
                   R_FLUSH_DONE, R_REPLAY, R_MISS };
  Resp: record
    kind: RespKind;
    key: Key;
    seq: Seq;
    version: Count;
    failed: boolean;
    replayed: boolean;
    slot: Slot;
    has_link: boolean;
    link: Slot;
    entry: Entry;
    evict: boolean;
    head: Slot;
    tail: Slot;
  end;

  -- Slice tables
  EntryState: enum { M_FREE, M_SEND, M_FETCH, M_REQUEST, M_REPLAY };
  MissEntry: record
    state: EntryState;
    key: Key;
    way: Way;
    failed: boolean;
    head: Slot;
    tail: Slot;
    requested_tail: Slot;
    requested_before: boolean;
    has_newer: boolean;
    newer: Slot;
    hold: boolean;
  end;

  Line: record
    valid: boolean;
    key: Key;
    version: Count;
  end;

  -- Top tables
  SlotState: enum { S_FREE, S_GRANTED, S_HELD, S_REPLAYING };
  BufferSlot: record
    state: SlotState;
    key: Key;
    seq: Seq;
    has_link: boolean;
    link: Slot;
  end;

  ReplayRequest: record
    head: Slot;
    tail: Slot;
  end;

  Header: record
    key: Key;
    seq: Seq;
  end;

  FetchState: enum { F_IDLE, F_QUEUED, F_LOOKUP, F_READING, F_DATA, F_FILLING };
  Fetch: record
    state: FetchState;
    key: Key;
    version: Count;
    failed: boolean;
    -- Set only under FAULT_CREDIT_AT_PICK
    credited: boolean;
  end;

  VictimState: enum { V_FREE, V_RESERVED, V_HELD, V_WRITING };
  VictimEntry: record
    state: VictimState;
    key: Key;
    version: Count;
  end;

  FlushState: enum { FL_IDLE, FL_WAIT, FL_SENT, FL_FINISH };

var
  -- Slice port
  lookups: array [0..LOOKUP_DEPTH-1] of Op;
  lookup_count: 0..LOOKUP_DEPTH;
  stream: array [0..STREAM_DEPTH-1] of Resp;
  stream_count: 0..STREAM_DEPTH;

  -- Slice
  lines: array [Way] of Line;
  entries: array [Entry] of MissEntry;
  pool: array [0..SLOT_POOL-1] of Slot;
  pool_count: 0..SLOT_POOL;
  stopped: boolean;
  miss_credits: 0..MISS_CREDITS;
  replay_credits: 0..REPLAY_CREDITS;

  -- Dispatch
  accepted: array [Key] of Count;
  retries: array [0..KEYS*HEADERS-1] of Header;
  retry_count: 0..KEYS*HEADERS;
  retry_sent: 0..KEYS*HEADERS;
  retry_seen: 0..KEYS*HEADERS;
  resent_in_flight: 0..KEYS*HEADERS;
  need_resume: boolean;
  new_in_flight: 0..KEYS*HEADERS;

  -- Early-header buffer and replay engine
  slots: array [Slot] of BufferSlot;
  replay_queue: array [0..REPLAY_CREDITS-1] of ReplayRequest;
  replay_count: 0..REPLAY_CREDITS;
  replay_started: boolean;
  replay_next: Slot;

  -- Context fetch, victim buffer, host memory
  fetches: array [Entry] of Fetch;
  fetch_queue: array [0..MISS_CREDITS-1] of Entry;
  fetch_count: 0..MISS_CREDITS;
  victims: array [Victim] of VictimEntry;
  memory: array [Key] of Count;
  errors_left: 0..FETCH_ERRORS;
  flush: FlushState;
  flushes_left: 0..FLUSHES;

  -- Reference: headers checked and answered per key, updates applied
  checked: array [Key] of Count;
  answered: array [Key] of Count;
  applied: array [Key] of Count;

-- Queues

procedure push_lookup(op: Op);
begin
  assert lookup_count < LOOKUP_DEPTH "lookup queue overflow";
  lookups[lookup_count] := op;
  lookup_count := lookup_count + 1;
end;

procedure pop_lookup();
begin
  for i: 0..LOOKUP_DEPTH-1 do
    if i < lookup_count-1 then
      lookups[i] := lookups[i+1];
    end;
  end;
  lookup_count := lookup_count - 1;
  undefine lookups[lookup_count];
end;

procedure respond(r: Resp);
begin
  assert stream_count < STREAM_DEPTH "response stream overflow";
  stream[stream_count] := r;
  stream_count := stream_count + 1;
end;

procedure pop_stream();
begin
  for i: 0..STREAM_DEPTH-1 do
    if i < stream_count-1 then
      stream[i] := stream[i+1];
    end;
  end;
  stream_count := stream_count - 1;
  undefine stream[stream_count];
end;

procedure pop_pool(var s: Slot);
begin
  s := pool[0];
  for i: 0..SLOT_POOL-1 do
    if i < pool_count-1 then
      pool[i] := pool[i+1];
    end;
  end;
  pool_count := pool_count - 1;
  undefine pool[pool_count];
end;

procedure pop_retry();
begin
  for i: 0..KEYS*HEADERS-1 do
    if i < retry_count-1 then
      retries[i] := retries[i+1];
    end;
  end;
  retry_count := retry_count - 1;
  undefine retries[retry_count];
end;

procedure pop_replay();
begin
  for i: 0..REPLAY_CREDITS-1 do
    if i < replay_count-1 then
      replay_queue[i] := replay_queue[i+1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay_queue[replay_count];
  replay_started := false;
  undefine replay_next;
end;

procedure push_fetch(e: Entry);
begin
  assert fetch_count < MISS_CREDITS "fetch queue overflow";
  fetch_queue[fetch_count] := e;
  fetch_count := fetch_count + 1;
  fetches[e].state := F_QUEUED;
end;

procedure pop_fetch();
begin
  for i: 0..MISS_CREDITS-1 do
    if i < fetch_count-1 then
      fetch_queue[i] := fetch_queue[i+1];
    end;
  end;
  fetch_count := fetch_count - 1;
  undefine fetch_queue[fetch_count];
end;

-- Slice helpers

function slice_hold(): boolean;
begin
  return exists e: Entry do entries[e].state != M_FREE & entries[e].hold end;
end;

function miss_idle(): boolean;
begin
  return forall e: Entry do entries[e].state = M_FREE end;
end;

function matching_entry(k: Key): boolean;
begin
  return exists e: Entry do entries[e].state != M_FREE & entries[e].key = k end;
end;

function entry_of(k: Key): Entry;
begin
  for e: Entry do
    if entries[e].state != M_FREE & entries[e].key = k then
      return e;
    end;
  end;
  error "no entry for key";
end;

function hit_way(k: Key): boolean;
begin
  return exists w: Way do lines[w].valid & lines[w].key = k end;
end;

function way_of(k: Key): Way;
begin
  for w: Way do
    if lines[w].valid & lines[w].key = k then
      return w;
    end;
  end;
  error "no line for key";
end;

function excluded(w: Way): boolean;
begin
  return exists e: Entry do
    (entries[e].state = M_REQUEST | entries[e].state = M_REPLAY)
    & !entries[e].failed & entries[e].way = w
  end;
end;

function has_invalid_way(): boolean;
begin
  return exists w: Way do !lines[w].valid end;
end;

function fill_way_allowed(w: Way): boolean;
begin
  if has_invalid_way() then
    return !lines[w].valid & forall v: Way do v < w -> lines[v].valid end;
  end;
  return !excluded(w);
end;

procedure free_entry(e: Entry);
begin
  undefine entries[e];
  entries[e].state := M_FREE;
end;

procedure answer(op: Op; failed: boolean);
var r: Resp;
begin
  assert op.seq = checked[op.key] "header checked out of arrival order";
  checked[op.key] := checked[op.key] + 1;
  undefine r;
  r.kind := R_RESULT;
  r.key := op.key;
  r.seq := op.seq;
  r.failed := failed;
  r.replayed := op.kind = OP_REPLAY;
  if op.kind = OP_REPLAY then
    r.slot := op.slot;
  end;
  if !failed then
    alias line: lines[way_of(op.key)] do
      assert line.version = applied[op.key] "header checked against a stale context";
      r.version := line.version;
      line.version := line.version + 1;
      applied[op.key] := applied[op.key] + 1;
    end;
  end;
  respond(r);
end;

procedure retry(op: Op);
var r: Resp;
begin
  stopped := true;
  undefine r;
  r.kind := R_RETRY;
  r.key := op.key;
  r.seq := op.seq;
  respond(r);
end;

procedure park(op: Op; s: Slot; has_link: boolean; link: Slot);
var r: Resp;
begin
  undefine r;
  r.kind := R_PARK;
  r.key := op.key;
  r.seq := op.seq;
  r.slot := s;
  r.has_link := has_link;
  if has_link then
    r.link := link;
  end;
  respond(r);
end;

-- Slice operations

procedure take_new(op: Op);
var e: Entry;
var s: Slot;
begin
  if op.resume then
    cover "resume after a stop" stopped;
    stopped := false;
  end;
  if stopped then
    retry(op);
    return;
  end;

  if matching_entry(op.key) then
    e := entry_of(op.key);
    if FAULT_ERROR_ANSWERED_AT_ONCE & entries[e].failed then
      answer(op, true);
      return;
    end;
    if pool_count = 0 then
      retry(op);
      return;
    end;
    pop_pool(s);
    park(op, s, true, entries[e].tail);
    entries[e].tail := s;
    if entries[e].state = M_REPLAY & !entries[e].has_newer then
      entries[e].has_newer := true;
      entries[e].newer := s;
      cover "park behind a list that is replaying" true;
    end;
    return;
  end;

  if hit_way(op.key) then
    answer(op, false);
    return;
  end;

  if pool_count = 0 | forall i: Entry do entries[i].state != M_FREE end then
    retry(op);
    return;
  end;
  for i: Entry do
    if entries[i].state = M_FREE then
      e := i;
    end;
  end;
  pop_pool(s);
  undefine entries[e];
  entries[e].state := M_SEND;
  entries[e].key := op.key;
  entries[e].failed := false;
  entries[e].head := s;
  entries[e].tail := s;
  entries[e].requested_before := false;
  entries[e].has_newer := false;
  entries[e].hold := false;
  park(op, s, false, s);
end;

procedure take_replay(op: Op);
var e: Entry;
begin
  assert matching_entry(op.key) "replayed header without a miss entry";
  e := entry_of(op.key);
  assert entries[e].state = M_REPLAY "replayed header for an entry that is not replaying";
  if entries[e].failed then
    cover "header answered after a failed fetch" true;
    answer(op, true);
  else
    assert lines[entries[e].way].valid & lines[entries[e].way].key = op.key
      "replayed header finds no line";
    answer(op, false);
  end;

  if op.slot = entries[e].requested_tail then
    if entries[e].has_newer & !FAULT_NO_REPLAY_CONTINUATION then
      entries[e].head := entries[e].newer;
      entries[e].has_newer := false;
      undefine entries[e].newer;
      undefine entries[e].requested_tail;
      entries[e].state := M_REQUEST;
    else
      free_entry(e);
    end;
  end;
end;

procedure take_failed_fill(op: Op);
var r: Resp;
begin
  assert entries[op.entry].state = M_FETCH "fill for an entry that is not fetching";
  entries[op.entry].failed := true;
  entries[op.entry].state := M_REQUEST;
  undefine r;
  r.kind := R_FILL_DONE;
  r.entry := op.entry;
  r.failed := true;
  r.evict := false;
  respond(r);
end;

procedure take_fill(op: Op; w: Way);
var r: Resp;
begin
  alias entry: entries[op.entry] do
    assert entry.state = M_FETCH "fill for an entry that is not fetching";
    assert op.version = applied[entry.key] "fill carries a stale context";
    undefine r;
    r.kind := R_FILL_DONE;
    r.entry := op.entry;
    r.failed := false;
    r.evict := lines[w].valid;
    cover "fill evicts a context" r.evict;
    if lines[w].valid then
      r.key := lines[w].key;
      r.version := lines[w].version;
    end;
    lines[w].valid := true;
    lines[w].key := entry.key;
    lines[w].version := op.version;
    entry.way := w;
    entry.state := M_REQUEST;
  end;
  respond(r);
end;

procedure take_flush();
var r: Resp;
begin
  assert miss_idle() "flush while a miss entry is in use";
  undefine r;
  r.kind := R_FLUSH_DONE;
  r.evict := false;
  for w: Way do
    if !r.evict & lines[w].valid then
      cover "flush evicts a context" true;
      r.evict := true;
      r.key := lines[w].key;
      r.version := lines[w].version;
      undefine lines[w];
      lines[w].valid := false;
    end;
  end;
  respond(r);
end;

-- Top helpers

-- The highest ONE_HEADER_KEYS peers send one header each, which keeps runs
-- with three peers small.
function headers_of(k: Key): Count;
begin
  if k >= KEYS - ONE_HEADER_KEYS then
    return 1;
  end;
  return HEADERS;
end;

function victim_holds(k: Key): boolean;
begin
  return exists v: Victim do
    (victims[v].state = V_HELD | victims[v].state = V_WRITING) & victims[v].key = k
  end;
end;

function victim_free(): boolean;
begin
  return exists v: Victim do victims[v].state = V_FREE end;
end;

procedure reserve_victim();
var done: boolean;
begin
  done := false;
  for v: Victim do
    if !done & victims[v].state = V_FREE then
      victims[v].state := V_RESERVED;
      done := true;
    end;
  end;
  assert done "no victim entry to reserve";
end;

procedure take_victim(evict: boolean; k: Key; version: Count);
var done: boolean;
begin
  done := false;
  for v: Victim do
    if !done & victims[v].state = V_RESERVED then
      if evict then
        victims[v].state := V_HELD;
        victims[v].key := k;
        victims[v].version := version;
      else
        victims[v].state := V_FREE;
      end;
      done := true;
    end;
  end;
  assert done "eviction without a reserved victim entry";
end;

function all_answered(): boolean;
begin
  return forall k: Key do answered[k] = accepted[k] end;
end;

function done(): boolean;
begin
  return forall k: Key do answered[k] = headers_of(k) end
    & miss_idle() & flush = FL_IDLE & lookup_count = 0 & stream_count = 0;
end;

procedure send_header(h: Header; resume: boolean);
var op: Op;
begin
  undefine op;
  op.kind := OP_NEW;
  op.key := h.key;
  op.seq := h.seq;
  op.resume := resume;
  push_lookup(op);
  new_in_flight := new_in_flight + 1;
end;

procedure append_retry(r: Resp);
begin
  retries[retry_count].key := r.key;
  retries[retry_count].seq := r.seq;
  retry_count := retry_count + 1;
  need_resume := true;
end;

-- A resent header leaves the queue only when it is answered with something
-- other than retry, because a header retried again must stay ahead of the
-- queued headers that were not resent yet.
procedure header_answered(r: Resp);
begin
  new_in_flight := new_in_flight - 1;
  if FAULT_RETRY_QUEUE_FIFO then
    if r.kind = R_RETRY then
      append_retry(r);
    end;
    return;
  end;

  if resent_in_flight > 0 then
    resent_in_flight := resent_in_flight - 1;
    assert retries[retry_seen].key = r.key & retries[retry_seen].seq = r.seq
      "resent header answered out of order";
    if r.kind = R_RETRY then
      retry_seen := retry_seen + 1;
      need_resume := true;
    else
      assert retry_seen = 0 "resent header passes a stopped slice";
      pop_retry();
      retry_sent := retry_sent - 1;
    end;
  elsif r.kind = R_RETRY then
    append_retry(r);
  end;
end;

procedure free_slot(s: Slot);
begin
  undefine slots[s];
  slots[s].state := S_FREE;
end;

startstate
begin
  undefine lookups;
  lookup_count := 0;
  undefine stream;
  stream_count := 0;

  for w: Way do
    undefine lines[w];
    lines[w].valid := false;
  end;
  for e: Entry do
    free_entry(e);
  end;
  undefine pool;
  pool_count := 0;
  stopped := false;
  miss_credits := MISS_CREDITS;
  replay_credits := REPLAY_CREDITS;

  for k: Key do
    accepted[k] := 0;
    checked[k] := 0;
    answered[k] := 0;
    applied[k] := 0;
    memory[k] := 0;
  end;
  undefine retries;
  retry_count := 0;
  retry_sent := 0;
  retry_seen := 0;
  resent_in_flight := 0;
  need_resume := false;
  new_in_flight := 0;

  for s: Slot do
    free_slot(s);
  end;
  undefine replay_queue;
  replay_count := 0;
  replay_started := false;
  undefine replay_next;

  for e: Entry do
    undefine fetches[e];
    fetches[e].state := F_IDLE;
  end;
  undefine fetch_queue;
  fetch_count := 0;
  for v: Victim do
    undefine victims[v];
    victims[v].state := V_FREE;
  end;
  errors_left := FETCH_ERRORS;
  flush := FL_IDLE;
  flushes_left := FLUSHES;
end;

-- Dispatch

ruleset k: Key do
  rule "accept a header"
    accepted[k] < headers_of(k) & flush = FL_IDLE
    & (FAULT_RETRY_QUEUE_FIFO -> retry_count = 0)
    & (!FAULT_RETRY_QUEUE_FIFO -> retry_sent = retry_count & !need_resume)
    & lookup_count < LOOKUP_DEPTH & !slice_hold()
  ==>
  var h: Header;
  begin
    h.key := k;
    h.seq := accepted[k];
    accepted[k] := accepted[k] + 1;
    send_header(h, false);
  end;
end;

-- After a retry the dispatch waits until every header that it sent has
-- answered, so that the queue holds every retried header, and then resends
-- the queue from its head.
rule "send a retried header"
  retry_count > 0 & lookup_count < LOOKUP_DEPTH & !slice_hold()
  & (FAULT_RETRY_QUEUE_FIFO
     | need_resume & new_in_flight = 0
     | !need_resume & retry_sent < retry_count)
==>
begin
  if FAULT_RETRY_QUEUE_FIFO then
    send_header(retries[0], need_resume);
    need_resume := false;
    pop_retry();
  else
    if need_resume then
      assert retry_seen = retry_sent "retried headers still in flight";
      retry_sent := 0;
      retry_seen := 0;
    end;
    cover "retried header resent with resume" need_resume;
    send_header(retries[retry_sent], need_resume);
    need_resume := false;
    retry_sent := retry_sent + 1;
    resent_in_flight := resent_in_flight + 1;
  end;
end;

-- The lowest free slot is granted first, which is enough for a slot to be
-- reused as soon as it is freed.
ruleset s: Slot do
  rule "grant a slot"
    slots[s].state = S_FREE & pool_count < SLOT_POOL
    & forall t: Slot do t < s -> slots[t].state != S_FREE end
  ==>
  begin
    slots[s].state := S_GRANTED;
    pool[pool_count] := s;
    pool_count := pool_count + 1;
  end;
end;

-- Replay engine

rule "replay a header"
  replay_count > 0 & lookup_count < LOOKUP_DEPTH
==>
var s: Slot;
var op: Op;
begin
  if replay_started then
    s := replay_next;
  else
    s := replay_queue[0].head;
  end;
  assert slots[s].state = S_HELD "replay reads a slot that holds no header";

  undefine op;
  op.kind := OP_REPLAY;
  op.key := slots[s].key;
  op.seq := slots[s].seq;
  op.slot := s;
  push_lookup(op);

  if s = replay_queue[0].tail then
    pop_replay();
    replay_credits := replay_credits + 1;
  else
    assert slots[s].has_link "replay follows a link that was never written";
    replay_started := true;
    replay_next := slots[s].link;
  end;

  if FAULT_SLOT_FREED_AT_READ then
    free_slot(s);
  else
    slots[s].state := S_REPLAYING;
  end;
end;

-- Slice

rule "slice takes a header or flush"
  lookup_count > 0 & stream_count < STREAM_DEPTH
  & (lookups[0].kind != OP_FILL | lookups[0].failed)
==>
var op: Op;
begin
  op := lookups[0];
  pop_lookup();
  switch op.kind
  case OP_NEW:
    take_new(op);
  case OP_REPLAY:
    take_replay(op);
  case OP_FILL:
    take_failed_fill(op);
  case OP_FLUSH:
    take_flush();
  end;
end;

ruleset w: Way do
  rule "slice installs a fill"
    lookup_count > 0 & stream_count < STREAM_DEPTH
    & lookups[0].kind = OP_FILL & !lookups[0].failed & fill_way_allowed(w)
  ==>
  var op: Op;
  begin
    op := lookups[0];
    pop_lookup();
    take_fill(op, w);
  end;
end;

rule "slice refuses a fill"
  lookup_count > 0 & stream_count < STREAM_DEPTH
  & lookups[0].kind = OP_FILL & !lookups[0].failed
  & forall w: Way do !fill_way_allowed(w) end
==>
var r: Resp;
begin
  assert entries[lookups[0].entry].state = M_FETCH "fill for an entry that is not fetching";
  cover "fill refused" true;
  undefine r;
  r.kind := R_FILL_REFUSED;
  r.entry := lookups[0].entry;
  pop_lookup();
  respond(r);
end;

ruleset e: Entry do
  rule "slice sends a miss request"
    entries[e].state = M_SEND & miss_credits > 0 & stream_count < STREAM_DEPTH
  ==>
  var r: Resp;
  begin
    miss_credits := miss_credits - 1;
    entries[e].state := M_FETCH;
    undefine r;
    r.kind := R_MISS;
    r.entry := e;
    r.key := entries[e].key;
    respond(r);
  end;

  rule "slice sends a replay request"
    entries[e].state = M_REQUEST & replay_credits > 0 & stream_count < STREAM_DEPTH
  ==>
  var r: Resp;
  begin
    replay_credits := replay_credits - 1;
    alias entry: entries[e] do
      entry.state := M_REPLAY;
      entry.requested_tail := entry.tail;
      entry.has_newer := false;
      if entry.requested_before then
        entry.hold := true;
        cover "second replay request of one entry" true;
      end;
      entry.requested_before := true;
      undefine r;
      r.kind := R_REPLAY;
      r.head := entry.head;
      r.tail := entry.tail;
    end;
    respond(r);
  end;
end;

-- Merge

rule "top takes a response"
  stream_count > 0
==>
var r: Resp;
begin
  r := stream[0];
  pop_stream();
  switch r.kind
  case R_RESULT:
    assert r.seq = answered[r.key] "results of one key out of arrival order";
    answered[r.key] := answered[r.key] + 1;
    if r.replayed then
      if !FAULT_SLOT_FREED_AT_READ then
        assert slots[r.slot].state = S_REPLAYING "result frees a slot that is not replaying";
        free_slot(r.slot);
      end;
    else
      header_answered(r);
    end;

  case R_PARK:
    assert slots[r.slot].state = S_GRANTED "park into a slot that was not granted";
    slots[r.slot].state := S_HELD;
    slots[r.slot].key := r.key;
    slots[r.slot].seq := r.seq;
    slots[r.slot].has_link := false;
    if r.has_link then
      assert (slots[r.link].state = S_HELD | slots[r.link].state = S_REPLAYING)
        & slots[r.link].key = r.key "park links behind a slot of another list";
      slots[r.link].has_link := true;
      slots[r.link].link := r.slot;
    end;
    header_answered(r);

  case R_RETRY:
    header_answered(r);

  case R_FILL_DONE:
    assert fetches[r.entry].state = F_FILLING "fill done without a fill";
    if !r.failed then
      take_victim(r.evict, r.key, r.version);
    end;
    undefine fetches[r.entry];
    fetches[r.entry].state := F_IDLE;

  case R_FILL_REFUSED:
    assert fetches[r.entry].state = F_FILLING "fill refused without a fill";
    fetches[r.entry].state := F_DATA;
    take_victim(false, 0, 0);

  case R_FLUSH_DONE:
    assert flush = FL_SENT "flush done without a flush";
    take_victim(r.evict, r.key, r.version);
    if r.evict then
      flush := FL_WAIT;
    else
      flush := FL_FINISH;
    end;

  case R_REPLAY:
    assert replay_count < REPLAY_CREDITS "replay request without a credit";
    replay_queue[replay_count].head := r.head;
    replay_queue[replay_count].tail := r.tail;
    replay_count := replay_count + 1;

  case R_MISS:
    assert fetches[r.entry].state = F_IDLE "miss request for an entry that is fetching";
    fetches[r.entry].key := r.key;
    if FAULT_CREDIT_AT_PICK then
      fetches[r.entry].credited := false;
    end;
    push_fetch(r.entry);
  end;
end;

-- Context fetch

-- One miss at a time goes from the head of the queue to the lookup stage,
-- where it either leaves for AR or goes back to the end of the queue.
rule "pick a miss"
  fetch_count > 0 & !exists i: Entry do fetches[i].state = F_LOOKUP end
==>
var e: Entry;
begin
  e := fetch_queue[0];
  pop_fetch();
  fetches[e].state := F_LOOKUP;
  if FAULT_CREDIT_AT_PICK & !fetches[e].credited then
    fetches[e].credited := true;
    miss_credits := miss_credits + 1;
  end;
end;

ruleset e: Entry do
  rule "issue a read"
    fetches[e].state = F_LOOKUP & !victim_holds(fetches[e].key)
  ==>
  begin
    assert forall i: Entry do
      i != e & fetches[i].state != F_IDLE & fetches[i].state != F_QUEUED
      -> fetches[i].key != fetches[e].key
    end "two reads of one key";
    fetches[e].state := F_READING;
    if !FAULT_CREDIT_AT_PICK then
      miss_credits := miss_credits + 1;
    end;
  end;

  -- The miss keeps its credit while it goes round, so the queue has room
  -- for it even when the slice sent a new miss in the meantime.
  rule "requeue a miss"
    fetches[e].state = F_LOOKUP & victim_holds(fetches[e].key)
  ==>
  begin
    cover "miss requeued behind a write-back of its key" true;
    cover "requeued miss goes behind another" fetch_count > 0;
    push_fetch(e);
  end;

  rule "memory answers a read"
    fetches[e].state = F_READING
  ==>
  begin
    fetches[e].state := F_DATA;
    fetches[e].version := memory[fetches[e].key];
    fetches[e].failed := false;
  end;

  rule "memory fails a read"
    fetches[e].state = F_READING & errors_left > 0
  ==>
  begin
    errors_left := errors_left - 1;
    fetches[e].state := F_DATA;
    fetches[e].failed := true;
  end;

  rule "send a fill"
    fetches[e].state = F_DATA & lookup_count < LOOKUP_DEPTH
    & (fetches[e].failed | victim_free())
  ==>
  var op: Op;
  begin
    if !fetches[e].failed then
      reserve_victim();
    end;
    fetches[e].state := F_FILLING;
    undefine op;
    op.kind := OP_FILL;
    op.entry := e;
    op.failed := fetches[e].failed;
    if !fetches[e].failed then
      op.version := fetches[e].version;
    end;
    push_lookup(op);
  end;
end;

-- Victim buffer and write-back

ruleset v: Victim do
  rule "write back a victim"
    victims[v].state = V_HELD
  ==>
  begin
    assert victims[v].version = applied[victims[v].key] "write-back of a stale context";
    assert forall u: Victim do
      u != v & victims[u].state = V_WRITING -> victims[u].key != victims[v].key
    end "two writes of one key";
    assert forall e: Entry do
      fetches[e].state = F_READING -> fetches[e].key != victims[v].key
    end "write of a key that is being read";
    victims[v].state := V_WRITING;
  end;

  rule "memory answers a write"
    victims[v].state = V_WRITING
  ==>
  begin
    memory[victims[v].key] := victims[v].version;
    undefine victims[v];
    victims[v].state := V_FREE;
  end;
end;

-- Flush

rule "start a flush"
  flush = FL_IDLE & flushes_left > 0
==>
begin
  flushes_left := flushes_left - 1;
  flush := FL_WAIT;
end;

rule "send a flush"
  flush = FL_WAIT & all_answered() & miss_idle() & retry_count = 0
  & lookup_count < LOOKUP_DEPTH & victim_free()
==>
var op: Op;
begin
  reserve_victim();
  flush := FL_SENT;
  undefine op;
  op.kind := OP_FLUSH;
  push_lookup(op);
end;

rule "end a flush"
  flush = FL_FINISH & forall v: Victim do victims[v].state = V_FREE end
==>
begin
  flush := FL_IDLE;
end;

rule "all headers answered"
  done()
==>
begin
end;

-- Properties

invariant "one writable copy per key"
  forall k: Key do
    (exists w: Way do lines[w].valid & lines[w].key = k end)
    -> !victim_holds(k)
      & !exists i: 0..STREAM_DEPTH-1 do
          i < stream_count & (stream[i].kind = R_FILL_DONE | stream[i].kind = R_FLUSH_DONE)
          & stream[i].evict & stream[i].key = k
        end
  end;

invariant "cached context is the newest"
  forall w: Way do
    lines[w].valid -> lines[w].version = applied[lines[w].key]
  end;

invariant "memory is the newest when nothing else holds the key"
  forall k: Key do
    (!exists w: Way do lines[w].valid & lines[w].key = k end)
    & !victim_holds(k)
    & !exists i: 0..STREAM_DEPTH-1 do
        i < stream_count & (stream[i].kind = R_FILL_DONE | stream[i].kind = R_FLUSH_DONE)
        & stream[i].evict & stream[i].key = k
      end
    -> memory[k] = applied[k]
  end;

invariant "one miss entry per key"
  forall e: Entry do forall f: Entry do
    e != f & entries[e].state != M_FREE & entries[f].state != M_FREE
    -> entries[e].key != entries[f].key
  end end;

liveness "every header is answered"
  done();
