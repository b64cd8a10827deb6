-- SIZES
const
  REQUEST_COUNT: 2;     -- requests in flight
  RUN_LIMIT: 3;         -- reset edges in a row are counted up to this

-- TYPES
-- A request's place from the edge that accepts it. The top's stages and the spine station are cleared by the
-- core reset, the bank's input buffer and pending queue by the bank's own reset, two edges later.
type
  Place: enum { FREE, REQUEST_REGISTER, L0_LOOKUP, DISPATCH, STATION, BANK_BUFFER, PENDING, RETURNING, ROB };
  RequestId: 0..REQUEST_COUNT - 1;
  Run: 0..RUN_LIMIT;
  ResetPin: enum { PIN_HIGH, PIN_LOW, PIN_PULSE };   -- over one cycle, a pulse falls and rises between edges
  InvalidateState: enum { INVALIDATE_IDLE, INVALIDATE_DRAIN, INVALIDATE_SEND, INVALIDATE_WAIT };

-- STATE
var
  place: array[RequestId] of Place;
  stage1: boolean;                  -- reset synchronizer
  stage2: boolean;                  -- core_rst_n
  bank_rst_n: boolean;
  bank_reset_n: boolean;            -- the bank's registered copy
  core_run: Run;                    -- core reset edges in a row, up to the last one
  bank_run: Run;
  req_ready: boolean;
  inv_request: boolean;
  invalidate_state: InvalidateState;
  invalidate_pulse: boolean;
  station_invalidate: boolean;
  bank_invalidate: boolean;         -- the bank's invalidate register, the locks' clear

function rob_empty(): boolean;
begin
  return forall r: RequestId do place[r] = FREE endforall;
end;

function free_request(): boolean;
begin
  return exists r: RequestId do place[r] = FREE endexists;
end;

function accept_enable(): boolean;
begin
  return !inv_request & invalidate_state = INVALIDATE_IDLE;
end;

-- A plain read that gives back a lock comes from a pending entry.
function drop_possible(): boolean;
begin
  return exists r: RequestId do place[r] = PENDING endexists;
end;

function top_place(p: Place): boolean;
begin
  return p = REQUEST_REGISTER | p = L0_LOOKUP | p = DISPATCH | p = STATION | p = RETURNING | p = ROB;
end;

function bank_place(p: Place): boolean;
begin
  return p = BANK_BUFFER | p = PENDING;
end;

-- CLOCK EDGE
-- The request path may stall at every place, never go faster. A fast hit leaves the input buffer without a
-- pending entry. The fabric may move inv_request at any time, which only shortens the invalidate handshake.
procedure clock(pin: ResetPin; accept: boolean; moves: array[RequestId] of boolean; fast: boolean;
                request: boolean);
var
  core_reset: boolean;
  bank_reset: boolean;
  empty: boolean;
  start: boolean;
  accepted: boolean;
begin
  -- asynchronous assertion before the edge
  if pin != PIN_HIGH then
    stage1 := false;
    stage2 := false;
  end;
  core_reset := !stage2;
  bank_reset := !bank_reset_n;
  empty := rob_empty();
  start := invalidate_state = INVALIDATE_DRAIN & empty;

  -- request path
  for r: RequestId do
    if moves[r] then
      switch place[r]
        case REQUEST_REGISTER: place[r] := L0_LOOKUP;
        case L0_LOOKUP: place[r] := DISPATCH;
        case DISPATCH: place[r] := STATION;
        case STATION: place[r] := BANK_BUFFER;
        case BANK_BUFFER: place[r] := fast ? RETURNING : PENDING;
        case PENDING: place[r] := RETURNING;
        case RETURNING: place[r] := ROB;
        case ROB: place[r] := FREE;
      else
      endswitch;
    end;
  end;
  accepted := accept & req_ready & !core_reset;
  if accepted then
    for r: RequestId do
      if accepted & place[r] = FREE then
        place[r] := REQUEST_REGISTER;
        accepted := false;
      end;
    end;
  end;
  for r: RequestId do
    if (core_reset & top_place(place[r])) | (bank_reset & bank_place(place[r])) then
      place[r] := FREE;
    end;
  end;

  -- invalidate
  if core_reset then
    invalidate_state := INVALIDATE_IDLE;
    invalidate_pulse := false;
    station_invalidate := false;
    req_ready := false;
  else
    station_invalidate := invalidate_pulse;
    invalidate_pulse := start;
    switch invalidate_state
      case INVALIDATE_IDLE: if inv_request then invalidate_state := INVALIDATE_DRAIN; end;
      case INVALIDATE_DRAIN: if empty then invalidate_state := INVALIDATE_SEND; end;
      case INVALIDATE_SEND: invalidate_state := INVALIDATE_WAIT;
      case INVALIDATE_WAIT: if !inv_request then invalidate_state := INVALIDATE_IDLE; end;
    endswitch;
    req_ready := accept_enable();
  end;
  if bank_reset then
    bank_invalidate := false;
  else
    bank_invalidate := station_invalidate;
  end;
  inv_request := request;

  -- reset chain
  bank_reset_n := bank_rst_n;
  bank_rst_n := stage2;
  stage2 := stage1;
  stage1 := pin != PIN_LOW;

  if core_reset then
    if core_run < RUN_LIMIT then core_run := core_run + 1; end;
  elsif core_run > 0 then
    assert core_run >= 2 "a core reset of one edge";
    core_run := 0;
  end;
  if bank_reset then
    if bank_run < RUN_LIMIT then bank_run := bank_run + 1; end;
  elsif bank_run > 0 then
    assert bank_run >= 2 "a bank reset of one edge";
    bank_run := 0;
  end;
end;

ruleset pin: ResetPin; accept: boolean; move0: boolean; move1: boolean; fast: boolean; request: boolean do
  rule "cycle"
    (!accept | free_request())
  ==>
  var
    moves: array[RequestId] of boolean;
  begin
    moves[0] := move0;
    moves[1] := move1;
    clock(pin, accept, moves, fast, request);
  end;
end;

-- START
-- Power-up: the reset pin is low before the first edge.
startstate "reset"
begin
  for r: RequestId do
    place[r] := FREE;
  end;
  stage1 := false;
  stage2 := false;
  bank_rst_n := false;
  bank_reset_n := false;
  core_run := 0;
  bank_run := 0;
  req_ready := false;
  inv_request := false;
  invalidate_state := INVALIDATE_IDLE;
  invalidate_pulse := false;
  station_invalidate := false;
  bank_invalidate := false;
end;

-- PROPERTIES
-- The locks' clear meets a plain read only in the first edge of a bank reset, and the reset then holds for the
-- edge after it, in which the bank has no request left to look up.
invariant "no pending entry while the invalidate is in the bank"
  bank_invalidate -> !drop_possible();

invariant "a reset cycle with a pending entry is followed by another reset cycle"
  (!bank_reset_n & drop_possible()) -> !bank_rst_n;

-- COVERAGE
cover "invalidate in the bank"
  bank_invalidate;

cover "bank reset with a pending entry"
  !bank_reset_n & drop_possible();

cover "pending entry"
  drop_possible() & bank_reset_n;
