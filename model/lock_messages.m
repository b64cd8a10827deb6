-- SIZES
const
  LINE_COUNT: 5;        -- all map to one set of one bank
  WAY_COUNT: 4;
  ENTRY_COUNT: 4;
  QUAD_COUNT: 1;        -- 2 runs far past the time limit
  REQUEST_COUNT: 3;     -- requests in flight
  QUEUE_DEPTH: 2;       -- bank pending queue
  RELEASE_LIMIT: 2;     -- releases in flight, an eviction waits beyond it
  COUNT_LIMIT: QUEUE_DEPTH + REQUEST_COUNT + ENTRY_COUNT + RELEASE_LIMIT;

-- TYPES
type
  LineId: scalarset(LINE_COUNT);
  WayId: scalarset(WAY_COUNT);
  EntryId: scalarset(ENTRY_COUNT);
  QuadId: scalarset(QUAD_COUNT);
  RequestId: scalarset(REQUEST_COUNT);
  Position: 0..REQUEST_COUNT - 1;
  Occupancy: 0..REQUEST_COUNT;
  LockCount: 0..COUNT_LIMIT;
  ReleaseCount: 0..RELEASE_LIMIT;

  EntryState: enum { ENTRY_INVALID, ENTRY_PENDING, ENTRY_VALID };
  L0Entry: record
    state: EntryState;
    line: LineId;
    quad: QuadId;
    way: WayId;
  end;

  RequestState: enum { REQUEST_FREE, REQUEST_DISPATCHED, REQUEST_QUEUED, REQUEST_RETURNING };
  Request: record
    state: RequestState;
    line: LineId;
    quad: QuadId;
    install: boolean;
    entry: EntryId;
    way: WayId;
    ready: boolean;
  end;

  LineState: enum { LINE_INVALID, LINE_FILLING, LINE_VALID };
  FillState: enum { FILL_IDLE, FILL_REQUESTED, FILL_BEATS };
  Way: record
    state: LineState;
    tag: LineId;
    count: LockCount;
    data_whole: boolean;        -- every beat in the SRAM holds data_line
    data_line: LineId;
    fill: FillState;            -- the L2 side of this way's miss
    fill_line: LineId;
    releases: ReleaseCount;     -- releases in flight for this way
  end;

-- STATE
var
  entries: array[EntryId] of L0Entry;
  requests: array[RequestId] of Request;
  dispatch: array[Position] of RequestId;       -- request path into the bank, in order
  dispatch_count: Occupancy;
  ways: array[WayId] of Way;
  draining: boolean;                            -- no new traffic until idle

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

function release_total(): 0..WAY_COUNT * RELEASE_LIMIT;
var
  total: 0..WAY_COUNT * RELEASE_LIMIT;
begin
  total := 0;
  for w: WayId do
    total := total + ways[w].releases;
  end;
  return total;
end;

function holders(w: WayId): LockCount;
var
  count: LockCount;
begin
  count := ways[w].releases;
  for r: RequestId do
    if requests[r].state = REQUEST_QUEUED & requests[r].way = w then
      count := count + 1;
    end;
    if requests[r].state = REQUEST_RETURNING & requests[r].install & requests[r].way = w then
      count := count + 1;
    end;
  end;
  for e: EntryId do
    if entries[e].state = ENTRY_VALID & entries[e].way = w then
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

function entry_used(e: EntryId): boolean;
begin
  return entries[e].state != ENTRY_INVALID;
end;

-- Lines held by L0 (pending or valid), counted once each.
function l0_line_count(): 0..LINE_COUNT;
var
  count: 0..LINE_COUNT;
begin
  count := 0;
  for l: LineId do
    if exists e: EntryId do entry_used(e) & entries[e].line = l endexists then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Allocation rule 3: entries other than the victim that hold another line.
function other_line_entries(victim: EntryId; l: LineId): 0..ENTRY_COUNT;
var
  count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: EntryId do
    if e != victim & entry_used(e) & entries[e].line != l then
      count := count + 1;
    end;
  end;
  return count;
end;

function idle(): boolean;
begin
  return (forall r: RequestId do requests[r].state = REQUEST_FREE endforall)
       & release_total() = 0;
end;

function line_present(l: LineId): boolean;
begin
  return exists w: WayId do ways[w].state != LINE_INVALID & ways[w].tag = l endexists;
end;

procedure take_lock(w: WayId);
begin
  assert ways[w].count < COUNT_LIMIT "lock counter overflow";
  ways[w].count := ways[w].count + 1;
end;

procedure give_lock(w: WayId);
begin
  assert ways[w].count > 0 "lock counter underflow";
  ways[w].count := ways[w].count - 1;
end;

procedure pop_dispatch();
begin
  for p: Position do
    if p < dispatch_count - 1 then
      dispatch[p] := dispatch[p + 1];
    end;
  end;
  dispatch_count := dispatch_count - 1;
  undefine dispatch[dispatch_count];
end;

procedure retire(r: RequestId);
begin
  undefine requests[r];
  requests[r].state := REQUEST_FREE;
end;

procedure free_entry(e: EntryId);
begin
  undefine entries[e];
  entries[e].state := ENTRY_INVALID;
end;

procedure send(r: RequestId; l: LineId; q: QuadId; install: boolean);
begin
  requests[r].state := REQUEST_DISPATCHED;
  requests[r].line := l;
  requests[r].quad := q;
  requests[r].install := install;
  dispatch[dispatch_count] := r;
  dispatch_count := dispatch_count + 1;
end;

-- Reads the SRAM for r on way w and starts its return.
procedure read_way(r: RequestId; w: WayId);
begin
  assert ways[w].state = LINE_VALID "read of a line that is not valid";
  assert ways[w].data_whole & ways[w].data_line = requests[r].line "read returns another line's data";
  requests[r].state := REQUEST_RETURNING;
  requests[r].way := w;
  undefine requests[r].ready;
  if !requests[r].install then
    give_lock(w);
  end;
end;

-- L0 LOOKUP AND DISPATCH
-- The victim choice is free among the entries that rule 2 allows, so every LRU
-- order is covered. A request may always go plain, which also covers l0_enable
-- at 0 and an LRU victim that fails rule 3.
ruleset l: LineId; q: QuadId do

  rule "request plain"
    !draining & free_request()
  ==>
  begin
    send(first_free_request(), l, q, false);
  end;

  ruleset e: EntryId do
    rule "request installing"
      !draining
      & free_request()
      & !(exists o: EntryId do
            entry_used(o) & entries[o].line = l & entries[o].quad = q
          endexists)
      & entries[e].state != ENTRY_PENDING
      & other_line_entries(e, l) <= 2
      & (entries[e].state = ENTRY_INVALID | ways[entries[e].way].releases < RELEASE_LIMIT)
    ==>
    var
      r: RequestId;
    begin
      r := first_free_request();
      if entries[e].state = ENTRY_VALID then
        ways[entries[e].way].releases := ways[entries[e].way].releases + 1;
      end;
      free_entry(e);
      entries[e].state := ENTRY_PENDING;
      entries[e].line := l;
      entries[e].quad := q;
      send(r, l, q, true);
      requests[r].entry := e;
    end;
  end;

end;

-- BANK LOOKUP
-- The head of the request path is looked up. A request that finds no rule
-- below enabled stays at the head (stall). Return slots are not modelled, so
-- a hit on a valid line may read at once or queue as ready.
ruleset w: WayId do

  rule "lookup hit fast"
    dispatch_count > 0
    & ways[w].state = LINE_VALID
    & ways[w].tag = requests[dispatch[0]].line
  ==>
  var
    r: RequestId;
  begin
    r := dispatch[0];
    pop_dispatch();
    take_lock(w);
    read_way(r, w);
  end;

  rule "lookup hit queued"
    dispatch_count > 0
    & ways[w].state != LINE_INVALID
    & ways[w].tag = requests[dispatch[0]].line
    & queue_count() < QUEUE_DEPTH
  ==>
  var
    r: RequestId;
  begin
    r := dispatch[0];
    pop_dispatch();
    take_lock(w);
    requests[r].state := REQUEST_QUEUED;
    requests[r].way := w;
    requests[r].ready := ways[w].state = LINE_VALID;
  end;

  -- Any unlocked way may be the victim, which covers invalid-first and pseudo-LRU.
  rule "lookup miss"
    dispatch_count > 0
    & !line_present(requests[dispatch[0]].line)
    & queue_count() < QUEUE_DEPTH
    & ways[w].count = 0
  ==>
  var
    r: RequestId;
  begin
    r := dispatch[0];
    pop_dispatch();
    assert ways[w].state != LINE_FILLING "unlocked way is filling";
    assert ways[w].fill = FILL_IDLE "miss to a way with a fill outstanding";
    ways[w].state := LINE_FILLING;
    ways[w].tag := requests[r].line;
    ways[w].data_whole := false;
    undefine ways[w].data_line;
    take_lock(w);
    ways[w].fill := FILL_REQUESTED;
    ways[w].fill_line := requests[r].line;
    requests[r].state := REQUEST_QUEUED;
    requests[r].way := w;
    requests[r].ready := false;
  end;

end;

-- PENDING QUEUE READ
-- Any ready entry may be read, which covers oldest first.
ruleset r: RequestId do
  rule "pending read"
    requests[r].state = REQUEST_QUEUED & requests[r].ready
  ==>
  begin
    read_way(r, requests[r].way);
  end;
end;

-- RELEASE
ruleset w: WayId do
  rule "release"
    ways[w].releases > 0
  ==>
  begin
    assert ways[w].state = LINE_VALID "release of a line that is not valid";
    give_lock(w);
    ways[w].releases := ways[w].releases - 1;
  end;
end;

-- MISS AND FILL
-- Beats 0 to 2 are folded into one step. Lines never interleave, so at most
-- one way is between its first and last beat.
ruleset w: WayId do

  rule "fill first beats"
    ways[w].fill = FILL_REQUESTED
    & !(exists o: WayId do ways[o].fill = FILL_BEATS endexists)
  ==>
  begin
    assert ways[w].state = LINE_FILLING "fill beat for a way that is not filling";
    ways[w].fill := FILL_BEATS;
  end;

  rule "fill last beat"
    ways[w].fill = FILL_BEATS
  ==>
  begin
    assert ways[w].state = LINE_FILLING "last beat for a way that is not filling";
    assert ways[w].tag = ways[w].fill_line "fill for another line";
    ways[w].state := LINE_VALID;
    ways[w].data_whole := true;
    ways[w].data_line := ways[w].fill_line;
    ways[w].fill := FILL_IDLE;
    undefine ways[w].fill_line;
    for r: RequestId do
      if requests[r].state = REQUEST_QUEUED & requests[r].way = w then
        requests[r].ready := true;
      end;
    end;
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
    if requests[r].install then
      e := requests[r].entry;
      assert entries[e].state = ENTRY_PENDING "install into an entry that is not pending";
      assert entries[e].line = requests[r].line & entries[e].quad = requests[r].quad "install into another request's entry";
      entries[e].state := ENTRY_VALID;
      entries[e].way := requests[r].way;
    end;
    retire(r);
  end;
end;

-- INVALIDATE
rule "invalidate"
  !draining & idle()
==>
begin
  for e: EntryId do
    free_entry(e);
  end;
  for w: WayId do
    undefine ways[w];
    ways[w].state := LINE_INVALID;
    ways[w].count := 0;
    ways[w].data_whole := false;
    ways[w].fill := FILL_IDLE;
    ways[w].releases := 0;
  end;
end;

-- DRAIN
rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

rule "resume traffic"
  draining & idle()
==>
begin
  draining := false;
end;

-- START
startstate "reset"
begin
  undefine entries;
  undefine requests;
  undefine dispatch;
  undefine ways;
  for e: EntryId do
    entries[e].state := ENTRY_INVALID;
  end;
  for r: RequestId do
    requests[r].state := REQUEST_FREE;
  end;
  dispatch_count := 0;
  for w: WayId do
    ways[w].state := LINE_INVALID;
    ways[w].count := 0;
    ways[w].data_whole := false;
    ways[w].fill := FILL_IDLE;
    ways[w].releases := 0;
  end;
  draining := false;
end;

-- PROPERTIES
invariant "lock count equals its holders"
  forall w: WayId do ways[w].count = holders(w) endforall;

invariant "filling line is locked"
  forall w: WayId do ways[w].state = LINE_FILLING -> ways[w].count > 0 endforall;

invariant "locked line is allocated"
  forall w: WayId do ways[w].count > 0 -> ways[w].state != LINE_INVALID endforall;

invariant "line in one way only"
  forall w: WayId do forall o: WayId do
    (w != o & ways[w].state != LINE_INVALID & ways[o].state != LINE_INVALID) -> ways[w].tag != ways[o].tag
  endforall endforall;

invariant "queued request on its own line"
  forall r: RequestId do
    requests[r].state = REQUEST_QUEUED
    -> (ways[requests[r].way].state != LINE_INVALID & ways[requests[r].way].tag = requests[r].line)
  endforall;

invariant "ready request on a valid line"
  forall r: RequestId do
    (requests[r].state = REQUEST_QUEUED & requests[r].ready) -> ways[requests[r].way].state = LINE_VALID
  endforall;

invariant "valid L0 entry included in L1"
  forall e: EntryId do
    entries[e].state = ENTRY_VALID
    -> (ways[entries[e].way].state = LINE_VALID & ways[entries[e].way].tag = entries[e].line)
  endforall;

invariant "installing request owns its pending entry"
  forall r: RequestId do
    (requests[r].state != REQUEST_FREE & requests[r].install)
    -> (entries[requests[r].entry].state = ENTRY_PENDING
        & entries[requests[r].entry].line = requests[r].line
        & entries[requests[r].entry].quad = requests[r].quad)
  endforall;

invariant "at most three lines of one set in L0"
  l0_line_count() <= 3;

-- COVERAGE
cover "miss stalled on a fully locked set"
  dispatch_count > 0
  & !line_present(requests[dispatch[0]].line)
  & (forall w: WayId do ways[w].count > 0 endforall);

cover "three lines held by L0"
  l0_line_count() = 3;

cover "release in flight to a way that a request waits for"
  exists w: WayId do ways[w].releases > 0 & ways[w].count = 1 endexists
  & dispatch_count > 0 & !line_present(requests[dispatch[0]].line);

cover "lookup stalled on a full pending queue"
  dispatch_count > 0 & queue_count() = QUEUE_DEPTH
  & !(exists w: WayId do ways[w].state = LINE_VALID & ways[w].tag = requests[dispatch[0]].line endexists);

cover "two fills outstanding"
  exists v: WayId do exists w: WayId do
    v != w & ways[v].fill != FILL_IDLE & ways[w].fill != FILL_IDLE
  endexists endexists;

cover "install returns while L0 holds three lines"
  l0_line_count() = 3
  & exists r: RequestId do requests[r].state = REQUEST_RETURNING & requests[r].install endexists;
