-- SIZES
const
  DEPTH: 8;             -- IB_DEPTH, and the dispatcher's credits for the bank
  TAGS: 16;             -- requests are numbered modulo TAGS
  JUNK: TAGS;           -- what the port carries without dsp_valid

-- TYPES
type
  Pointer: 0..DEPTH - 1;
  Count: 0..DEPTH;
  Tag: 0..TAGS;

-- STATE
-- The registers of bank_input, and the credit loop of the dispatcher.
var
  arrived: boolean;
  last_write: Pointer;
  read_pointer: Pointer;
  stored: Count;
  buffer: array[Pointer] of Tag;
  head: Tag;
  tokens: Count;        -- credits that the dispatcher holds
  owed: Count;          -- credits on their way back
  next_in: Tag;         -- number of the next request sent
  next_out: Tag;        -- number of the request that the head must hold

function occupancy(): Count;
begin
  return stored + (arrived ? 1 : 0);
end;

function write_pointer(): Pointer;
begin
  if arrived then
    return (last_write + 1) % DEPTH;
  end;
  return last_write;
end;

function next_read(): Pointer;
begin
  return (read_pointer + 1) % DEPTH;
end;

function next_tag(t: Tag): Tag;
begin
  return (t + 1) % TAGS;
end;

-- CLOCK EDGE
-- The port carries a request when the dispatcher has a credit, else junk. The lookup may take the head in any
-- cycle. A credit comes back at the earliest one edge after the pop that freed it.
procedure clock(valid: boolean; pop: boolean; give_back: boolean);
var
  port: Tag;
  full: boolean;
  take_port: boolean;
  pointer: Pointer;
  count: Count;
begin
  if valid then
    port := next_in;
  else
    port := JUNK;
  end;
  full := occupancy() = DEPTH;
  assert !(valid & full) "request sent into a full buffer";
  if pop then
    assert head = next_out "the head is not the oldest request";
    next_out := next_tag(next_out);
  end;

  if pop then
    take_port := occupancy() = 1;
  else
    take_port := occupancy() = 0;
  end;
  pointer := write_pointer();
  count := occupancy() - (pop ? 1 : 0);

  if !full then
    buffer[pointer] := port;
  end;
  if take_port then
    head := port;
  elsif pop then
    head := buffer[next_read()];
  end;
  if pop then
    read_pointer := next_read();
  end;
  last_write := pointer;
  stored := count;
  arrived := valid;

  -- credits
  if give_back then
    owed := owed - 1;
    tokens := tokens + 1;
  end;
  if pop then
    owed := owed + 1;
  end;
  if valid then
    tokens := tokens - 1;
    next_in := next_tag(next_in);
  end;
end;

ruleset valid: boolean; pop: boolean; give_back: boolean do
  rule "cycle"
    (!valid | tokens > 0) & (!pop | occupancy() > 0) & (!give_back | owed > 0)
  ==>
  begin
    clock(valid, pop, give_back);
  end;
end;

-- START
-- Reset clears the pointers and counts and leaves the entries and the head unknown.
startstate "reset"
begin
  arrived := false;
  last_write := 0;
  read_pointer := 0;
  stored := 0;
  for p: Pointer do
    buffer[p] := JUNK;
  end;
  head := JUNK;
  tokens := DEPTH;
  owed := 0;
  next_in := 0;
  next_out := 0;
end;

-- PROPERTIES
invariant "credits account for every entry"
  tokens + owed + occupancy() = DEPTH;

invariant "the head holds the oldest request"
  occupancy() > 0 -> head = next_out;

invariant "the entries behind the head hold the next requests in order"
  forall i: Pointer do
    (i > 0 & i < occupancy()) -> buffer[(read_pointer + i) % DEPTH] = (next_out + i) % TAGS
  endforall;

-- With all entries in use, the write slot is the head's own entry, which is never read again: a pop loads the
-- head from the entry after it.
invariant "a full buffer's write slot is the head's entry"
  occupancy() = DEPTH -> write_pointer() = read_pointer;

-- COVERAGE
cover "buffer full"
  occupancy() = DEPTH;

cover "full after the pointers wrapped"
  occupancy() = DEPTH & read_pointer != 0 & arrived;
