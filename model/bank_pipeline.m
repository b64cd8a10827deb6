-- SIZES
const
  LINE_COUNT: 5;        -- all map to the one modelled set
  WAY_COUNT: 4;
  BEAT_COUNT: 4;
  QUEUE_DEPTH: 2;       -- pending queue
  BUFFER_DEPTH: 2;      -- input buffer
  REQUEST_COUNT: 3;     -- requests in flight to this bank
  L0_ENTRIES: 4;        -- L0 entries that may hold lines of this set
  COUNT_LIMIT: QUEUE_DEPTH + L0_ENTRIES + 1;

-- TYPES
type
  LineId: scalarset(LINE_COUNT);
  WayId: scalarset(WAY_COUNT);
  RequestId: scalarset(REQUEST_COUNT);
  Beat: 0..BEAT_COUNT - 1;
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;
  BufferIndex: 0..BUFFER_DEPTH - 1;
  BufferCount: 0..BUFFER_DEPTH;
  LockCount: 0..COUNT_LIMIT;
  HeldCount: 0..L0_ENTRIES;

  LineState: enum { LINE_INVALID, LINE_FILLING, LINE_VALID };
  Sector: record
    known: boolean;             -- written by the fill of the way's current line
    line: LineId;
  end;
  Way: record
    state: LineState;
    tag: LineId;
    count: LockCount;
    locked: boolean;
    held: HeldCount;            -- valid L0 entries on this way
    data: array[Beat] of Sector;
    miss: boolean;              -- a miss for this way waits at the L2
    miss_line: LineId;
  end;

  PendingEntry: record
    request: RequestId;
    way: WayId;
    ready: boolean;
  end;

  Request: record
    busy: boolean;
    line: LineId;
    install: boolean;
  end;

  Outcome: enum { LOOKUP_NONE, LOOKUP_STALL, LOOKUP_FAST, LOOKUP_QUEUE, LOOKUP_ALLOCATE };

-- STATE
var
  requests: array[RequestId] of Request;
  buffer: array[BufferIndex] of RequestId;
  buffer_count: BufferCount;
  slot: boolean;                                -- this cycle owns a return slot
  queue: array[QueueIndex] of PendingEntry;     -- oldest first
  queue_count: QueueCount;
  ways: array[WayId] of Way;
  fill_valid: boolean;                          -- fill input register
  fill_way: WayId;
  fill_beat: Beat;
  fill_line: LineId;
  release_valid: boolean;                       -- release input register
  release_way: WayId;
  want: boolean;                                -- rsp_want
  l2_active: boolean;                           -- L2 is between the beats of one line
  l2_way: WayId;
  l2_next: Beat;
  draining: boolean;                            -- no new traffic until idle
  victim_chosen: boolean;
  victim: WayId;

-- LOOKUP DECISION
-- Everything here reads the registers before the edge.
function line_present(l: LineId): boolean;
begin
  return exists w: WayId do ways[w].state != LINE_INVALID & ways[w].tag = l endexists;
end;

function hit_way(l: LineId): WayId;
begin
  for w: WayId do
    if ways[w].state != LINE_INVALID & ways[w].tag = l then
      return w;
    end;
  end;
  error "no hit way";
end;

function free_invalid_way(): boolean;
begin
  return exists w: WayId do !ways[w].locked & ways[w].state = LINE_INVALID endexists;
end;

function free_way(): boolean;
begin
  return exists w: WayId do !ways[w].locked endexists;
end;

function outcome(): Outcome;
var
  w: WayId;
begin
  if buffer_count = 0 then
    return LOOKUP_NONE;
  end;
  if line_present(requests[buffer[0]].line) then
    w := hit_way(requests[buffer[0]].line);
    if ways[w].state = LINE_VALID & slot & !fill_valid then
      return LOOKUP_FAST;
    end;
    if queue_count < QUEUE_DEPTH then
      return LOOKUP_QUEUE;
    end;
    return LOOKUP_STALL;
  end;
  if queue_count < QUEUE_DEPTH & free_way() then
    return LOOKUP_ALLOCATE;
  end;
  return LOOKUP_STALL;
end;

-- Victim rule: an unlocked invalid way first. Among unlocked valid ways the
-- choice is free, which covers every pseudo-LRU state.
function victim_allowed(v: WayId): boolean;
begin
  if ways[v].locked then
    return false;
  end;
  if free_invalid_way() then
    return ways[v].state = LINE_INVALID;
  end;
  return true;
end;

-- A valid victim must be chosen in this cycle.
function choice_needed(): boolean;
begin
  return outcome() = LOOKUP_ALLOCATE & !free_invalid_way();
end;

-- Invalid ways are alike, so the first one stands for all.
function first_invalid_victim(): WayId;
begin
  for w: WayId do
    if !ways[w].locked & ways[w].state = LINE_INVALID then
      return w;
    end;
  end;
  error "no invalid way";
end;

-- ENVIRONMENT
function free_request(): boolean;
begin
  return exists r: RequestId do !requests[r].busy endexists;
end;

function first_free_request(): RequestId;
begin
  for r: RequestId do
    if !requests[r].busy then
      return r;
    end;
  end;
  error "no free request";
end;

-- L0 entries that hold or wait for a line of this set.
function l0_used(): 0..L0_ENTRIES + REQUEST_COUNT;
var
  count: 0..L0_ENTRIES + REQUEST_COUNT;
begin
  count := 0;
  for w: WayId do
    count := count + ways[w].held;
  end;
  for r: RequestId do
    if requests[r].busy & requests[r].install then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Allocation rule 3 with an invalid victim: entries of other lines.
function l0_other_lines(l: LineId): 0..L0_ENTRIES + REQUEST_COUNT;
var
  count: 0..L0_ENTRIES + REQUEST_COUNT;
begin
  count := 0;
  for w: WayId do
    if ways[w].state != LINE_INVALID & ways[w].tag != l then
      count := count + ways[w].held;
    end;
  end;
  for r: RequestId do
    if requests[r].busy & requests[r].install & requests[r].line != l then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The model's L0 frees an entry by a release before it allocates, so an
-- installing request needs an invalid entry.
function install_allowed(l: LineId): boolean;
begin
  return l0_used() < L0_ENTRIES & l0_other_lines(l) <= 2;
end;

function fill_allowed(w: WayId): boolean;
begin
  if l2_active then
    return w = l2_way;
  end;
  return ways[w].miss;
end;

function idle(): boolean;
begin
  return (forall r: RequestId do !requests[r].busy endforall)
       & !fill_valid & !release_valid & !l2_active
       & (forall w: WayId do !ways[w].miss endforall);
end;

-- CLOCK EDGE
-- One call is one edge of the bank clock. The first half works on the
-- registers as they were before the edge, the second loads the input
-- registers from the environment.
procedure clock(request_on: boolean; var line: LineId; install: boolean; grant: boolean;
                release_on: boolean; release_to: WayId;
                fill_on: boolean; fill_to: WayId);
var
  result: Outcome;
  head: RequestId;
  w: WayId;
  read_on: boolean;
  read_index: QueueIndex;
  read_request: RequestId;
  read_way: WayId;
  take: array[WayId] of 0..1;
  give: array[WayId] of 0..2;
  new_ready: boolean;
  r: RequestId;
begin
  for o: WayId do
    take[o] := 0;
    give[o] := 0;
  end;
  result := outcome();

  -- slot read
  read_on := false;
  if slot & !fill_valid & result != LOOKUP_FAST then
    for i: QueueIndex do
      if !read_on & i < queue_count then
        if queue[i].ready then
          read_on := true;
          read_index := i;
        end;
      end;
    end;
  end;
  if read_on then
    read_request := queue[read_index].request;
    read_way := queue[read_index].way;
    assert ways[read_way].state = LINE_VALID "read before the last beat is written";
    for b: Beat do
      assert ways[read_way].data[b].known & ways[read_way].data[b].line = requests[read_request].line
        "read returns another line's data";
    end;
    if requests[read_request].install then
      ways[read_way].held := ways[read_way].held + 1;
    else
      give[read_way] := give[read_way] + 1;
    end;
    undefine requests[read_request];
    requests[read_request].busy := false;
    for i: QueueIndex do
      if i >= read_index & i < queue_count - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;

  -- lookup of the buffer head
  if result = LOOKUP_FAST | result = LOOKUP_QUEUE | result = LOOKUP_ALLOCATE then
    head := buffer[0];
    if result = LOOKUP_ALLOCATE then
      if victim_chosen then
        w := victim;
      else
        w := first_invalid_victim();
      end;
      assert ways[w].count = 0 "victim is locked";
      assert ways[w].state != LINE_FILLING "victim is filling";
      ways[w].state := LINE_FILLING;
      ways[w].tag := requests[head].line;
      for b: Beat do
        undefine ways[w].data[b];
        ways[w].data[b].known := false;
      end;
      ways[w].miss := true;
      ways[w].miss_line := requests[head].line;
      new_ready := false;
    else
      w := hit_way(requests[head].line);
      -- last-beat bypass
      new_ready := ways[w].state = LINE_VALID
                 | (fill_valid & fill_way = w & fill_beat = BEAT_COUNT - 1);
    end;
    take[w] := 1;
    if result = LOOKUP_FAST then
      for b: Beat do
        assert ways[w].data[b].known & ways[w].data[b].line = requests[head].line
          "fast hit returns another line's data";
      end;
      if requests[head].install then
        ways[w].held := ways[w].held + 1;
      else
        give[w] := give[w] + 1;
      end;
      undefine requests[head];
      requests[head].busy := false;
    end;
    for i: BufferIndex do
      if i < buffer_count - 1 then
        buffer[i] := buffer[i + 1];
      end;
    end;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
  end;
  victim_chosen := false;
  undefine victim;

  -- fill write and line readiness
  if fill_valid then
    assert ways[fill_way].state = LINE_FILLING & ways[fill_way].tag = fill_line "fill beat for a way that is not filling";
    ways[fill_way].data[fill_beat].known := true;
    ways[fill_way].data[fill_beat].line := fill_line;
    if fill_beat = BEAT_COUNT - 1 then
      ways[fill_way].state := LINE_VALID;
      for i: QueueIndex do
        if i < queue_count then
          if queue[i].way = fill_way then
            queue[i].ready := true;
          end;
        end;
      end;
    end;
  end;

  -- new pending entry, after the match so that only the bypass readies it
  if result = LOOKUP_QUEUE | result = LOOKUP_ALLOCATE then
    queue[queue_count].request := head;
    queue[queue_count].way := w;
    queue[queue_count].ready := new_ready;
    queue_count := queue_count + 1;
  end;

  -- lock counters and flags
  if release_valid then
    give[release_way] := give[release_way] + 1;
  end;
  for o: WayId do
    assert ways[o].count + take[o] >= give[o] "lock counter underflow";
    assert ways[o].count + take[o] - give[o] <= COUNT_LIMIT "lock counter overflow";
    ways[o].count := ways[o].count + take[o] - give[o];
    ways[o].locked := ways[o].count != 0;
  end;

  want := exists i: QueueIndex do i < queue_count & queue[i].ready endexists;

  -- release input register
  release_valid := release_on;
  if release_on then
    release_way := release_to;
    ways[release_to].held := ways[release_to].held - 1;
  else
    undefine release_way;
  end;

  -- fill input register and L2
  fill_valid := fill_on;
  if fill_on then
    if !l2_active then
      l2_active := true;
      l2_way := fill_to;
      l2_next := 0;
    end;
    fill_way := fill_to;
    fill_beat := l2_next;
    fill_line := ways[fill_to].miss_line;
    if l2_next = BEAT_COUNT - 1 then
      l2_active := false;
      undefine l2_way;
      undefine l2_next;
      ways[fill_to].miss := false;
      undefine ways[fill_to].miss_line;
    else
      l2_next := l2_next + 1;
    end;
  else
    undefine fill_way;
    undefine fill_beat;
    undefine fill_line;
  end;

  -- input buffer and slot
  slot := request_on | grant;
  if request_on then
    r := first_free_request();
    requests[r].busy := true;
    requests[r].line := line;
    requests[r].install := install;
    buffer[buffer_count] := r;
    buffer_count := buffer_count + 1;
  end;
end;

-- VICTIM
-- When a miss must replace a valid line, the victim is chosen by a rule of its
-- own before the cycle, so the cycle rules need no victim parameter.
ruleset way: WayId do
  rule "choose victim"
    !victim_chosen & choice_needed() & victim_allowed(way)
  ==>
  begin
    victim_chosen := true;
    victim := way;
  end;
end;

-- CYCLES
-- A request is dispatched only with a credit, so only into a buffer entry that
-- is free before the edge. A grant comes only while rsp_want is high. Releases
-- and new requests stop while the model drains. Way parameters that a cycle
-- does not use are tied to the first way, so no cycle is fired twice.
function first_way(w: WayId): boolean;
begin
  for o: WayId do
    return o = w;
  end;
end;

function inputs_allowed(release_on: boolean; release_to: WayId; fill_on: boolean; fill_to: WayId): boolean;
begin
  if release_on then
    if draining | ways[release_to].held = 0 then
      return false;
    end;
  elsif !first_way(release_to) then
    return false;
  end;
  if fill_on then
    if !fill_allowed(fill_to) then
      return false;
    end;
  elsif !first_way(fill_to) then
    return false;
  end;
  return victim_chosen | !choice_needed();
end;

ruleset line: LineId; install: boolean; release_on: boolean; release_to: WayId; fill_on: boolean; fill_to: WayId do
  rule "cycle with request"
    !draining
    & buffer_count < BUFFER_DEPTH
    & free_request()
    & (!install | install_allowed(line))
    & inputs_allowed(release_on, release_to, fill_on, fill_to)
  ==>
  var
    request_line: LineId;
  begin
    request_line := line;
    clock(true, request_line, install, false, release_on, release_to, fill_on, fill_to);
  end;
end;

ruleset grant: boolean; release_on: boolean; release_to: WayId; fill_on: boolean; fill_to: WayId do
  rule "cycle"
    (!grant | want)
    & inputs_allowed(release_on, release_to, fill_on, fill_to)
  ==>
  var
    request_line: LineId;
  begin
    undefine request_line;
    clock(false, request_line, false, grant, release_on, release_to, fill_on, fill_to);
  end;
end;

-- INVALIDATE
-- Issued only with the bank idle. L0 is cleared at the same time without releases.
rule "invalidate"
  !draining & idle()
==>
begin
  for w: WayId do
    undefine ways[w];
    ways[w].state := LINE_INVALID;
    ways[w].count := 0;
    ways[w].locked := false;
    ways[w].held := 0;
    ways[w].miss := false;
    for b: Beat do
      ways[w].data[b].known := false;
    end;
  end;
  want := false;
  slot := false;
end;

-- DRAIN
rule "stop traffic"
  !draining & !victim_chosen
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
  undefine requests;
  undefine buffer;
  undefine queue;
  undefine ways;
  for r: RequestId do
    requests[r].busy := false;
  end;
  buffer_count := 0;
  queue_count := 0;
  slot := false;
  for w: WayId do
    ways[w].state := LINE_INVALID;
    ways[w].count := 0;
    ways[w].locked := false;
    ways[w].held := 0;
    ways[w].miss := false;
    for b: Beat do
      ways[w].data[b].known := false;
    end;
  end;
  fill_valid := false;
  undefine fill_way;
  undefine fill_beat;
  undefine fill_line;
  release_valid := false;
  undefine release_way;
  want := false;
  l2_active := false;
  undefine l2_way;
  undefine l2_next;
  draining := false;
  victim_chosen := false;
  undefine victim;
end;

-- PROPERTIES
function holders(w: WayId): LockCount;
var
  count: LockCount;
begin
  count := ways[w].held;
  for i: QueueIndex do
    if i < queue_count then
      if queue[i].way = w then
        count := count + 1;
      end;
    end;
  end;
  if release_valid then
    if release_way = w then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "lock count equals its holders"
  forall w: WayId do ways[w].count = holders(w) endforall;

invariant "locked flag follows the count"
  forall w: WayId do ways[w].locked = (ways[w].count != 0) endforall;

invariant "filling line is locked"
  forall w: WayId do ways[w].state = LINE_FILLING -> ways[w].count > 0 endforall;

invariant "line in one way only"
  forall w: WayId do forall o: WayId do
    (w != o & ways[w].state != LINE_INVALID & ways[o].state != LINE_INVALID) -> ways[w].tag != ways[o].tag
  endforall endforall;

invariant "pending entry on its own line"
  forall i: QueueIndex do
    i < queue_count
    -> (ways[queue[i].way].state != LINE_INVALID & ways[queue[i].way].tag = requests[queue[i].request].line)
  endforall;

invariant "ready entry on a valid line"
  forall i: QueueIndex do
    (i < queue_count & queue[i].ready) -> ways[queue[i].way].state = LINE_VALID
  endforall;

invariant "L0 holds only valid lines"
  forall w: WayId do ways[w].held > 0 -> ways[w].state = LINE_VALID endforall;

invariant "fill register on a filling way"
  fill_valid -> (ways[fill_way].state = LINE_FILLING & ways[fill_way].tag = fill_line);

liveness "every request returns without new traffic"
  !draining | idle();

-- COVERAGE
cover "lookup in the cycle of the last beat"
  buffer_count > 0 & fill_valid & fill_beat = BEAT_COUNT - 1
  & line_present(requests[buffer[0]].line) & ways[fill_way].tag = requests[buffer[0]].line
  & queue_count < QUEUE_DEPTH;

cover "miss stalled on a fully locked set"
  buffer_count > 0 & !line_present(requests[buffer[0]].line) & !free_way();

cover "miss waits for a release in flight"
  buffer_count > 0 & !line_present(requests[buffer[0]].line) & !free_way()
  & release_valid & ways[release_way].count = 1;

cover "lookup stalled on a full pending queue"
  buffer_count > 0 & queue_count = QUEUE_DEPTH & outcome() = LOOKUP_STALL;

cover "slot lost to a fill beat"
  slot & fill_valid & want;

cover "fast hit"
  outcome() = LOOKUP_FAST;

cover "three lines held by L0"
  (exists a: WayId do exists b: WayId do exists c: WayId do
     a != b & b != c & a != c & ways[a].held > 0 & ways[b].held > 0 & ways[c].held > 0
   endexists endexists endexists);

cover "valid victim chosen"
  victim_chosen;
