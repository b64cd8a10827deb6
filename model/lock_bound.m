-- SIZES
const
  LINE_COUNT: 2;        -- lines of the bank, each resident in its own way
  QUAD_COUNT: 3;        -- quads of a line, 8 in the design
  ENTRY_COUNT: 4;       -- L0 entries, 12 in the design
  QUEUE_DEPTH: 3;       -- pending queue, PQ_DEPTH = 24 in the design
  REQUEST_COUNT: 4;     -- requests between the L0 lookup and their return
  BOUND: QUEUE_DEPTH + QUAD_COUNT;
  COUNT_LIMIT: QUEUE_DEPTH + ENTRY_COUNT + 2 * REQUEST_COUNT;

-- TYPES
type
  LineId: scalarset(LINE_COUNT);
  QuadId: scalarset(QUAD_COUNT);
  EntryId: scalarset(ENTRY_COUNT);
  RequestId: scalarset(REQUEST_COUNT);
  Position: 0..REQUEST_COUNT - 1;
  Occupancy: 0..REQUEST_COUNT;
  LockCount: 0..COUNT_LIMIT;

  EntryState: enum { ENTRY_INVALID, ENTRY_PENDING, ENTRY_VALID };
  L0Entry: record
    state: EntryState;
    line: LineId;
    quad: QuadId;
  end;

  RequestState: enum { REQUEST_FREE, REQUEST_PATH, REQUEST_QUEUED, REQUEST_RETURNING };
  Request: record
    state: RequestState;
    line: LineId;
    quad: QuadId;
    install: boolean;
    other_bank: boolean;        -- a request to another bank, which only carries its release here
    entry: EntryId;
    release: boolean;           -- the release of the entry that this request replaced is in flight
    release_line: LineId;
    release_quad: QuadId;
  end;

-- STATE
var
  entries: array[EntryId] of L0Entry;
  requests: array[RequestId] of Request;
  path: array[Position] of RequestId;           -- requests between L0 and the bank lookup, in order
  path_count: Occupancy;
  counts: array[LineId] of LockCount;

-- FUNCTIONS
function queue_count(): Occupancy;
var
  count: Occupancy;
begin
  count := 0;
  for r: RequestId do
    if requests[r].state = REQUEST_QUEUED then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_request(): boolean;
begin
  return exists r: RequestId do requests[r].state = REQUEST_FREE endexists;
end;

-- Free requests are alike, so the first one stands for all.
function first_free_request(): RequestId;
begin
  for r: RequestId do
    if requests[r].state = REQUEST_FREE then
      return r;
    end;
  end;
  error "no free request";
end;

function entry_held(l: LineId; q: QuadId): boolean;
begin
  return exists e: EntryId do
    entries[e].state != ENTRY_INVALID & entries[e].line = l & entries[e].quad = q
  endexists;
end;

-- Locks that L0 holds or has given back on the way to the bank for one quad:
-- a valid entry, an installing request past its lookup, or a release in flight.
function quad_locks(l: LineId; q: QuadId): 0..ENTRY_COUNT + 2 * REQUEST_COUNT;
var
  count: 0..ENTRY_COUNT + 2 * REQUEST_COUNT;
begin
  count := 0;
  for e: EntryId do
    if entries[e].state = ENTRY_VALID & entries[e].line = l & entries[e].quad = q then
      count := count + 1;
    end;
  end;
  for r: RequestId do
    if (requests[r].state = REQUEST_QUEUED | requests[r].state = REQUEST_RETURNING)
       & requests[r].install & requests[r].line = l & requests[r].quad = q then
      count := count + 1;
    end;
    if requests[r].state = REQUEST_PATH then
      if requests[r].release then
        if requests[r].release_line = l & requests[r].release_quad = q then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function plain_queued(l: LineId): Occupancy;
var
  count: Occupancy;
begin
  count := 0;
  for r: RequestId do
    if requests[r].state = REQUEST_QUEUED & !requests[r].install & requests[r].line = l then
      count := count + 1;
    end;
  end;
  return count;
end;

function holders(l: LineId): LockCount;
var
  count: LockCount;
begin
  count := plain_queued(l);
  for q: QuadId do
    count := count + quad_locks(l, q);
  end;
  return count;
end;

procedure take_lock(l: LineId);
begin
  assert counts[l] < COUNT_LIMIT "lock counter overflow";
  counts[l] := counts[l] + 1;
end;

procedure give_lock(l: LineId);
begin
  assert counts[l] > 0 "lock counter underflow";
  counts[l] := counts[l] - 1;
end;

procedure pop_path();
begin
  for p: Position do
    if p < path_count - 1 then
      path[p] := path[p + 1];
    end;
  end;
  path_count := path_count - 1;
  undefine path[path_count];
end;

procedure retire(r: RequestId);
begin
  undefine requests[r];
  requests[r].state := REQUEST_FREE;
  requests[r].release := false;
end;

procedure send(r: RequestId; l: LineId; q: QuadId; install: boolean);
begin
  requests[r].state := REQUEST_PATH;
  requests[r].line := l;
  requests[r].quad := q;
  requests[r].install := install;
  requests[r].other_bank := false;
  path[path_count] := r;
  path_count := path_count + 1;
end;

procedure replace_entry(r: RequestId; e: EntryId);
begin
  if entries[e].state = ENTRY_VALID then
    requests[r].release := true;
    requests[r].release_line := entries[e].line;
    requests[r].release_quad := entries[e].quad;
  end;
  undefine entries[e];
end;

-- Reads the SRAM for r and starts its return. A plain request gives its lock back.
procedure read(r: RequestId);
begin
  if requests[r].install then
    requests[r].state := REQUEST_RETURNING;
  else
    give_lock(requests[r].line);
    retire(r);
  end;
end;

-- L0 LOOKUP
-- The victim is any entry that is not pending, which covers every LRU order.
-- A request may always go plain, which also covers l0_enable at 0, a pending
-- entry on its quad and an LRU victim that fails allocation rule 3.
ruleset l: LineId; q: QuadId do

  rule "request plain"
    free_request()
  ==>
  begin
    send(first_free_request(), l, q, false);
  end;

  ruleset e: EntryId do
    rule "request installing"
      free_request()
      & !entry_held(l, q)
      & entries[e].state != ENTRY_PENDING
    ==>
    var
      r: RequestId;
    begin
      r := first_free_request();
      replace_entry(r, e);
      entries[e].state := ENTRY_PENDING;
      entries[e].line := l;
      entries[e].quad := q;
      send(r, l, q, true);
      requests[r].entry := e;
    end;
  end;

end;

-- An installing request to another bank may replace an entry of this bank. Its
-- release keeps its place among this bank's requests, and its new entry counts
-- here as invalid, which also lets it be replaced while pending.
ruleset e: EntryId do
  rule "request to another bank"
    free_request() & entries[e].state = ENTRY_VALID
  ==>
  var
    r: RequestId;
  begin
    r := first_free_request();
    replace_entry(r, e);
    entries[e].state := ENTRY_INVALID;
    requests[r].state := REQUEST_PATH;
    requests[r].other_bank := true;
    path[path_count] := r;
    path_count := path_count + 1;
  end;
end;

-- RELEASE
-- The release leaves L0 with its request and runs one stage ahead of it, and the
-- bank takes a release every cycle. So it reaches the counter at any time before
-- that request's lookup, and before the lookup of every later request.
ruleset r: RequestId do
  rule "release"
    requests[r].state = REQUEST_PATH & requests[r].release
  ==>
  begin
    give_lock(requests[r].release_line);
    requests[r].release := false;
    undefine requests[r].release_line;
    undefine requests[r].release_quad;
  end;
end;

-- BANK LOOKUP
-- Both lines are valid, so the head hits. It reads at once in a slot cycle with
-- a free port and otherwise needs a pending entry, and stalls on a full queue.
rule "request leaves for another bank"
  path_count > 0 & requests[path[0]].other_bank & !requests[path[0]].release
==>
var
  r: RequestId;
begin
  r := path[0];
  pop_path();
  retire(r);
end;

rule "lookup fast"
  path_count > 0 & !requests[path[0]].other_bank & !requests[path[0]].release
==>
var
  r: RequestId;
begin
  r := path[0];
  pop_path();
  take_lock(requests[r].line);
  read(r);
end;

rule "lookup queued"
  path_count > 0 & !requests[path[0]].other_bank & !requests[path[0]].release & queue_count() < QUEUE_DEPTH
==>
var
  r: RequestId;
begin
  r := path[0];
  pop_path();
  take_lock(requests[r].line);
  requests[r].state := REQUEST_QUEUED;
end;

-- PENDING QUEUE READ
-- Any entry may be read, which covers the oldest ready one and entries that
-- wait for a fill.
ruleset r: RequestId do
  rule "pending read"
    requests[r].state = REQUEST_QUEUED
  ==>
  begin
    read(r);
  end;
end;

-- RETURN
ruleset r: RequestId do
  rule "return"
    requests[r].state = REQUEST_RETURNING
  ==>
  var
    e: EntryId;
  begin
    e := requests[r].entry;
    assert entries[e].state = ENTRY_PENDING "install into an entry that is not pending";
    assert entries[e].line = requests[r].line & entries[e].quad = requests[r].quad "install into another request's entry";
    entries[e].state := ENTRY_VALID;
    retire(r);
  end;
end;

-- START
startstate "reset"
begin
  undefine entries;
  undefine requests;
  undefine path;
  for e: EntryId do
    entries[e].state := ENTRY_INVALID;
  end;
  for r: RequestId do
    requests[r].state := REQUEST_FREE;
    requests[r].release := false;
  end;
  path_count := 0;
  for l: LineId do
    counts[l] := 0;
  end;
end;

-- PROPERTIES
invariant "lock count equals its holders"
  forall l: LineId do counts[l] = holders(l) endforall;

invariant "at most one L0 lock a quad"
  forall l: LineId do forall q: QuadId do quad_locks(l, q) <= 1 endforall endforall;

invariant "count within the queue depth and the quads of a line"
  forall l: LineId do counts[l] <= BOUND endforall;

invariant "count at the bound only with a full queue"
  forall l: LineId do counts[l] = BOUND -> queue_count() = QUEUE_DEPTH endforall;

-- COVERAGE
cover "count at the bound"
  exists l: LineId do counts[l] = BOUND endexists;

cover "count at the bound with a release in flight"
  exists l: LineId do
    counts[l] = BOUND
    & exists r: RequestId do
        requests[r].state = REQUEST_PATH & requests[r].release & requests[r].release_line = l
      endexists
  endexists;

cover "count at the bound with an install returning"
  exists l: LineId do
    counts[l] = BOUND
    & exists r: RequestId do requests[r].state = REQUEST_RETURNING & requests[r].line = l endexists
  endexists;
