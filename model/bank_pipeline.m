-- ---------------------------------------------------------------------------
-- bank_pipeline.m  One directory bank, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Size
-- ===========================================================================

const
  SETS        : 1;
  WB_DEPTH    : 2;
  NEAR_FULL   : 1;
  MAX_STALL   : 5;

  WAYS        : 2;
  REQUESTERS  : 2;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  SetIndex  : scalarset(SETS);
  Way       : scalarset(WAYS);
  Requester : 0 .. REQUESTERS - 1;

  -- An entry has two fields, A and B. At most one write in a run stores a 1,
  -- always in A, so B is always 0 and only A is kept. A write that touches
  -- only B must carry A over from the merged word.
  Word      : 0 .. 1;
  SetWords  : array [Way] of Word;

  -- SCRUB is a read that corrected a bit and writes back the word it found
  Kind : enum { READ, SCRUB, WRITE };

  -- word is the macro word in cycle 3 and the word found there in cycle 4
  Request : record
    valid   : boolean;
    kind    : Kind;
    set     : SetIndex;
    way     : Way;
    write_a : boolean;
    data    : Word;
    expect  : Word;
    word    : Word;
  end;

  Update : record
    valid : boolean;
    set   : SetIndex;
    way   : Way;
    word  : Word;
  end;

  Buffer : record
    count : 0 .. WB_DEPTH;
    entry : array [0 .. WB_DEPTH - 1] of Update;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  hub        : array [Requester] of Request;
  older      : 0 .. REQUESTERS;
  round      : Requester;
  tracked    : boolean;
  stall      : 0 .. MAX_STALL;
  near_full  : boolean;

  -- stageN holds a request in its cycle N, stage2 being the bank input
  -- register. The macro word is taken at the end of cycle 2. result holds
  -- the update of the write that was in cycle 4 in the last cycle.
  stage2     : Request;
  stage3     : Request;
  stage4     : Request;
  result     : Update;
  wb         : Buffer;
  macro      : array [SetIndex] of SetWords;
  reference  : array [SetIndex] of SetWords;

-- ===========================================================================
-- Arbitration
-- ===========================================================================

-- Oldest first, round robin among equal ages from the pointer on. Nothing is
-- granted in a cycle in which the nearly-full flag is set. older names the
-- requester whose request arrived first, or is REQUESTERS for equal ages.
function grant() : 0 .. REQUESTERS;
var r : Requester;
begin
  if near_full then
    return REQUESTERS;
  end;
  if older < REQUESTERS then
    return older;
  end;
  for i : 0 .. REQUESTERS - 1 do
    r := (round + i) % REQUESTERS;
    if hub[r].valid then
      return r;
    end;
  end;
  return REQUESTERS;
end;

-- ===========================================================================
-- Merge
-- ===========================================================================

-- Cycle 3: the newest write-buffer word of the entry, else the macro word.
-- An entry that drains in this cycle is still in the buffer.
function found(q : Request) : Word;
var w : Word;
begin
  w := q.word;
  for i : 0 .. WB_DEPTH - 1 do
    if i < wb.count then
      if wb.entry[i].set = q.set & wb.entry[i].way = q.way then
        w := wb.entry[i].word;
      end;
    end;
  end;
  return w;
end;

-- Cycle 4: the update of the write one cycle ahead, if it wrote the entry
function ahead(q : Request) : boolean;
begin
  return result.valid & result.set = q.set & result.way = q.way;
end;

function masked(old : Word; q : Request) : Word;
begin
  if q.write_a then
    return q.data;
  end;
  return old;
end;

procedure clear_request(var q : Request);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_update(var u : Update);
begin
  undefine u;
  u.valid := false;
end;

-- ===========================================================================
-- Clock
-- ===========================================================================

-- One call is one clock cycle. load0 and load1 are what the requesters load
-- into their hub registers at the end of the cycle.
procedure clock(load0 : Request; load1 : Request);
var g : 0 .. REQUESTERS;
var drain : Update;
var insert : Update;
var word : Word;
var word3 : Word;
var next_result : Update;
var next_stage2 : Request;
var near : boolean;
begin

  -- drain when no request is in cycle 2
  clear_update(drain);
  if !stage2.valid & wb.count > 0 then
    drain := wb.entry[0];
    cover "drain while a request of its entry is in cycle 3"
      stage3.valid & stage3.set = drain.set & stage3.way = drain.way;
  end;

  -- cycle 4: merge, check, insert into the write buffer
  clear_update(insert);
  clear_update(next_result);
  if stage4.valid then
    if ahead(stage4) then
      word := result.word;
    else
      word := stage4.word;
    end;
    switch stage4.kind
      case READ:
        assert word = stage4.expect "read misses a write granted before it";
      case SCRUB:
        assert word = stage4.expect "read misses a write granted before it";
        -- The word found in cycle 3 is older than the update of a write one
        -- cycle ahead, so the scrub of that entry is dropped.
        cover "scrub of the entry that the write ahead wrote" ahead(stage4);
        if !ahead(stage4) then
          insert.valid := true;
          insert.set := stage4.set;
          insert.way := stage4.way;
          insert.word := stage4.word;
        end;
      case WRITE:
        insert.valid := true;
        insert.set := stage4.set;
        insert.way := stage4.way;
        insert.word := masked(word, stage4);
        next_result := insert;
    end;
  end;

  -- cycle 3: search of the write buffer
  if stage3.valid then
    word3 := found(stage3);
  end;

  -- cycle 1: arbitration in the hub
  g := grant();
  clear_request(next_stage2);
  if g < REQUESTERS then
    assert older = REQUESTERS | older = g "younger request granted first";
    next_stage2 := hub[g];
    if next_stage2.kind = WRITE then
      reference[next_stage2.set][next_stage2.way] :=
        masked(reference[next_stage2.set][next_stage2.way], next_stage2);
    else
      next_stage2.expect := reference[next_stage2.set][next_stage2.way];
    end;
    clear_request(hub[g]);
    round := (g + 1) % REQUESTERS;
  end;

  -- cycles in a row in which a request waits and nothing is granted
  if g = REQUESTERS & (hub[0].valid | hub[1].valid) then
    assert stall < MAX_STALL "request starves in the hub";
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- a request left waiting is older than one loaded now
  if !(hub[0].valid & hub[1].valid) then
    older := REQUESTERS;
    if hub[0].valid & load1.valid then
      older := 0;
    end;
    if hub[1].valid & load0.valid then
      older := 1;
    end;
  end;

  -- write buffer: drain at the head, insert at the tail
  if drain.valid then
    for i : 0 .. WB_DEPTH - 2 do
      if i + 1 < wb.count then
        wb.entry[i] := wb.entry[i + 1];
      end;
    end;
    wb.count := wb.count - 1;
    undefine wb.entry[wb.count];
    macro[drain.set][drain.way] := drain.word;
  end;
  if insert.valid then
    assert wb.count < WB_DEPTH "write buffer overflow";
    wb.entry[wb.count] := insert;
    wb.count := wb.count + 1;
  end;

  -- nearly-full flag, registered from the occupancy it leaves
  near := wb.count >= NEAR_FULL;

  -- pipeline registers
  result := next_result;
  stage4 := stage3;
  if stage4.valid then
    stage4.word := word3;
  end;
  stage3 := stage2;
  if stage3.valid then
    stage3.word := macro[stage3.set][stage3.way];
  end;
  stage2 := next_stage2;
  near_full := near;

  -- hub registers
  if load0.valid then
    hub[0] := load0;
  end;
  if load1.valid then
    hub[1] := load1;
  end;
end;

-- Requester 0 is a handler slot that writes: op 1 writes A := 0, 2 writes
-- A := 1 (once in a run), 3 writes B only.
function write_request(op : 1 .. 3; s : SetIndex; w : Way) : Request;
var q : Request;
begin
  undefine q;
  q.valid := true;
  q.kind := WRITE;
  q.set := s;
  q.way := w;
  q.write_a := op != 3;
  if op != 3 then
    q.data := op - 1;
  end;
  return q;
end;

-- Requester 1 is the prefetch: op 1 reads, 2 reads and scrubs.
function read_request(op : 1 .. 2; s : SetIndex; w : Way) : Request;
var q : Request;
begin
  undefine q;
  q.valid := true;
  q.set := s;
  q.way := w;
  if op = 1 then
    q.kind := READ;
  else
    q.kind := SCRUB;
  end;
  return q;
end;

function idle() : Request;
var q : Request;
begin
  clear_request(q);
  return q;
end;

function may_load(r : Requester) : boolean;
begin
  return !hub[r].valid | grant() = r;
end;

rule "cycle, no new request"
begin
  clock(idle(), idle());
end;

ruleset op0 : 1 .. 3; set0 : SetIndex; way0 : Way do
  rule "cycle, new write"
    may_load(0) & (op0 = 2 -> !tracked)
  ==>
  begin
    if op0 = 2 then
      tracked := true;
    end;
    clock(write_request(op0, set0, way0), idle());
  end;
end;

ruleset op1 : 1 .. 2; set1 : SetIndex; way1 : Way do
  rule "cycle, new read"
    may_load(1)
  ==>
  begin
    clock(idle(), read_request(op1, set1, way1));
  end;
end;

ruleset op0 : 1 .. 3; set0 : SetIndex; way0 : Way;
        op1 : 1 .. 2; set1 : SetIndex; way1 : Way do
  rule "cycle, new write and read"
    may_load(0) & may_load(1) & (op0 = 2 -> !tracked)
  ==>
  begin
    if op0 = 2 then
      tracked := true;
    end;
    clock(write_request(op0, set0, way0), read_request(op1, set1, way1));
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate
begin
  for r : Requester do
    clear_request(hub[r]);
  end;
  older := REQUESTERS;
  round := 0;
  tracked := false;
  stall := 0;
  near_full := false;
  clear_request(stage2);
  clear_request(stage3);
  clear_request(stage4);
  clear_update(result);
  undefine wb;
  wb.count := 0;
  for s : SetIndex do
    for w : Way do
      macro[s][w] := 0;
      reference[s][w] := 0;
    end;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "macros hold every write once the bank is idle"
  (!stage2.valid & !stage3.valid & !stage4.valid & wb.count = 0) ->
    forall s : SetIndex do macro[s] = reference[s] end;

cover "write one cycle ahead of a read of its entry"
  result.valid & stage4.valid & stage4.set = result.set &
  stage4.way = result.way & stage4.kind != WRITE;

cover "write waits while a younger read arrives"
  hub[0].valid & hub[1].valid & older = 0;

cover "request waits the longest stall"
  stall = MAX_STALL;

cover "write buffer full"
  wb.count = WB_DEPTH;

cover "nearly full"
  near_full;
