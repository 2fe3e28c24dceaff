-- ---------------------------------------------------------------------------
-- messages.m  Coherence messages between cores, stops and the node
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Size
-- ===========================================================================

const
  STOPS       : 2;
  PORTS       : 2;
  SETS        : 1;
  TAGS        : 1;
  CONTEXTS    : 2;
  RX_DEPTH    : 2;
  TX_DEPTH    : 2;
  OPEN        : 4;
  STORES      : 0;
  POISON      : 0;

  WAYS        : 2;
  QMAX        : 2;
  SENDS       : STOPS + 1;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  Stop     : scalarset(STOPS);
  Port     : scalarset(PORTS);
  SetIndex : scalarset(SETS);
  Tag      : scalarset(TAGS);
  Way      : 0 .. WAYS - 1;
  Context  : 0 .. CONTEXTS - 1;
  Value    : 0 .. 1;
  Count    : 0 .. STOPS;
  Offset   : 0 .. 7;

  Core : record
    stop : Stop;
    port : Port;
  end;

  Line : record
    set : SetIndex;
    tag : Tag;
  end;

  -- ERROR is a keyword, so the ERROR message is ERROR_MSG
  Kind : enum { GETS, GETM, PUTM, FWD_GETS, FWD_GETM, INV, RECALL,
                OWN_DATA_S, OWN_DATA_M, INV_ACK, RECALL_DATA,
                DATA_S, DATA_M, RETRY, WB_ACK, ERROR_MSG };

  -- core and stop name the far end: the sender of a message to the node,
  -- the receiver of a message from it
  Message : record
    kind  : Kind;
    line  : Line;
    core  : Core;
    stop  : Stop;
    req   : Core;
    home  : boolean;
    value : Value;
    acks  : Count;
  end;

  Queue : record
    count : 0 .. QMAX;
    slot  : array [0 .. QMAX - 1] of Message;
  end;

  CoreState : enum { C_I, C_S, C_M, C_IS, C_IM, C_MI };

  CoreLine : record
    state       : CoreState;
    value       : Value;
    late_inv    : boolean;
    has_data    : boolean;
    acks_needed : Count;
    acks_got    : Count;
    resend      : boolean;
    seen        : array [Value] of boolean;
  end;

  DirState : enum { D_INVALID, D_SHARED, D_OWNED, D_BUSY };
  Waiting  : enum { W_FWD_GETS, W_FWD_GETM, W_INV, W_RECALL };

  -- waiting is a checker field with no counterpart in the entry
  Entry : record
    state    : DirState;
    tag      : Tag;
    owner    : Core;
    sharers  : array [Stop] of boolean;
    poisoned : boolean;
    waiting  : Waiting;
  end;

  HandlerContext : record
    busy  : boolean;
    set   : SetIndex;
    count : 0 .. SENDS;
    send  : array [0 .. SENDS - 1] of Message;
  end;

  Lookup : record
    offset : Offset;
    way    : Way;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  cores    : array [Stop] of array [Port] of
               array [SetIndex] of array [Tag] of CoreLine;
  rx0      : Queue;
  rx1      : Queue;
  tx0      : Queue;
  tx1      : Queue;
  contexts : array [Context] of HandlerContext;
  dir      : array [SetIndex] of array [Way] of Entry;
  memory   : array [SetIndex] of array [Tag] of Value;
  latest   : array [SetIndex] of array [Tag] of Value;
  stores   : 0 .. STORES;
  poisons  : 0 .. POISON;

-- ===========================================================================
-- Queues
-- ===========================================================================

function full(q : Queue; depth : 0 .. QMAX) : boolean;
begin
  return q.count >= depth;
end;

procedure push(var q : Queue; m : Message);
begin
  assert q.count < QMAX "queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q : Queue);
begin
  for i : 0 .. QMAX - 2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function line_of(i : SetIndex; t : Tag) : Line;
var l : Line;
begin
  l.set := i;
  l.tag := t;
  return l;
end;

function core_of(s : Stop; p : Port) : Core;
var c : Core;
begin
  c.stop := s;
  c.port := p;
  return c;
end;

function message(k : Kind; l : Line) : Message;
var m : Message;
begin
  undefine m;
  m.kind := k;
  m.line := l;
  return m;
end;

function is_class1(k : Kind) : boolean;
begin
  return k = OWN_DATA_S | k = OWN_DATA_M | k = INV_ACK | k = RECALL_DATA |
         k = DATA_S | k = DATA_M | k = RETRY | k = WB_ACK | k = ERROR_MSG;
end;

function sharer_count(e : Entry) : Count;
var n : Count;
begin
  n := 0;
  for s : Stop do
    if e.sharers[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure set_invalid(var e : Entry);
begin
  e.state := D_INVALID;
  undefine e.tag;
  undefine e.owner;
  undefine e.sharers;
  undefine e.waiting;
end;

procedure clear_sharers(var e : Entry);
begin
  for s : Stop do
    e.sharers[s] := false;
  end;
end;

function set_poisoned(s : SetIndex) : boolean;
begin
  return exists w : Way do dir[s][w].poisoned end;
end;

-- ===========================================================================
-- Directory prefetch
-- ===========================================================================

-- A poisoned way never hits, is never free and is never offered.
function prefetch(l : Line) : Lookup;
var r : Lookup;
var found : boolean;
begin
  undefine r;
  found := false;

  for w : Way do
    alias e : dir[l.set][w] do
      if !found & !e.poisoned & e.state != D_INVALID & e.tag = l.tag then
        found := true;
        r.way := w;
        switch e.state
          case D_SHARED: r.offset := 1;
          case D_OWNED:  r.offset := 2;
          case D_BUSY:   r.offset := 3;
        end;
      end;
    end;
  end;
  if found then
    return r;
  end;

  if set_poisoned(l.set) then
    r.offset := 6;
    r.way := 0;
    return r;
  end;

  for w : Way do
    if !found & dir[l.set][w].state = D_INVALID then
      found := true;
      r.offset := 0;
      r.way := w;
    end;
  end;
  if found then
    return r;
  end;

  -- victim: shared before owned, way 0 first
  for w : Way do
    if !found & dir[l.set][w].state = D_SHARED then
      found := true;
      r.way := w;
    end;
  end;
  for w : Way do
    if !found & dir[l.set][w].state = D_OWNED then
      found := true;
      r.way := w;
    end;
  end;
  if found then
    r.offset := 4;
  else
    r.offset := 5;
    r.way := 0;
  end;
  return r;
end;

-- ===========================================================================
-- Handler contexts
-- ===========================================================================

function free_contexts() : 0 .. CONTEXTS;
var n : 0 .. CONTEXTS;
begin
  n := 0;
  for k : Context do
    if !contexts[k].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function held(s : SetIndex) : boolean;
begin
  return exists k : Context do contexts[k].busy & contexts[k].set = s end;
end;

procedure add_send(var c : HandlerContext; m : Message);
begin
  assert c.count < SENDS "handler send list overflow";
  c.send[c.count] := m;
  c.count := c.count + 1;
end;

procedure reply(var c : HandlerContext; k : Kind; l : Line; r : Core);
var m : Message;
begin
  m := message(k, l);
  m.core := r;
  add_send(c, m);
end;

procedure parked_reply(var c : HandlerContext; k : Kind; l : Line; r : Core;
                       acks : Count);
var m : Message;
begin
  m := message(k, l);
  m.core := r;
  m.value := memory[l.set][l.tag];
  if k = DATA_M then
    m.acks := acks;
  end;
  add_send(c, m);
end;

procedure forward(var c : HandlerContext; k : Kind; l : Line; o : Core;
                  r : Core);
var m : Message;
begin
  m := message(k, l);
  m.core := o;
  m.req := r;
  add_send(c, m);
end;

procedure recall(var c : HandlerContext; l : Line; o : Core);
var m : Message;
begin
  m := message(RECALL, l);
  m.core := o;
  add_send(c, m);
end;

-- one INV to every sharer stop, answered as inv says
procedure invalidate(var c : HandlerContext; e : Entry; inv : Message);
var m : Message;
begin
  for s : Stop do
    if e.sharers[s] then
      m := inv;
      m.stop := s;
      add_send(c, m);
    end;
  end;
end;

procedure evict_victim(var c : HandlerContext; var v : Entry; s : SetIndex);
var l : Line;
var inv : Message;
begin
  l := line_of(s, v.tag);
  switch v.state
    case D_SHARED:
      inv := message(INV, l);
      inv.home := true;
      invalidate(c, v, inv);
      v.waiting := W_INV;
    case D_OWNED:
      recall(c, l, v.owner);
      v.waiting := W_RECALL;
  else
    error "victim is neither shared nor owned";
  end;
  v.state := D_BUSY;
end;

-- ===========================================================================
-- Handlers
-- ===========================================================================

procedure handle_request(var c : HandlerContext; m : Message);
var p : Lookup;
var r : Core;
var inv : Message;
begin
  p := prefetch(m.line);
  r := m.core;

  alias e : dir[m.line.set][p.way] do

  if m.kind = GETS then
    switch p.offset
      case 0:
        e.state := D_SHARED;
        e.tag := m.line.tag;
        undefine e.owner;
        clear_sharers(e);
        e.sharers[r.stop] := true;
        parked_reply(c, DATA_S, m.line, r, 0);
      case 1:
        e.sharers[r.stop] := true;
        parked_reply(c, DATA_S, m.line, r, 0);
      case 2:
        forward(c, FWD_GETS, m.line, e.owner, r);
        e.state := D_BUSY;
        clear_sharers(e);
        e.sharers[r.stop] := true;
        e.waiting := W_FWD_GETS;
      case 3, 5:
        cover "request meets a busy entry" p.offset = 3;
        reply(c, RETRY, m.line, r);
      case 4:
        reply(c, RETRY, m.line, r);
        evict_victim(c, e, m.line.set);
      case 6:
        reply(c, ERROR_MSG, m.line, r);
    else
      error "GETS at an unused offset";
    end;

  elsif m.kind = GETM then
    switch p.offset
      case 0:
        e.state := D_OWNED;
        e.tag := m.line.tag;
        e.owner := r;
        undefine e.sharers;
        parked_reply(c, DATA_M, m.line, r, 0);
      case 1:
        parked_reply(c, DATA_M, m.line, r, sharer_count(e));
        inv := message(INV, m.line);
        inv.home := false;
        inv.req := r;
        invalidate(c, e, inv);
        e.state := D_OWNED;
        e.owner := r;
        undefine e.sharers;
      case 2:
        forward(c, FWD_GETM, m.line, e.owner, r);
        e.state := D_BUSY;
        e.owner := r;
        e.waiting := W_FWD_GETM;
      case 3, 5:
        reply(c, RETRY, m.line, r);
      case 4:
        reply(c, RETRY, m.line, r);
        evict_victim(c, e, m.line.set);
      case 6:
        reply(c, ERROR_MSG, m.line, r);
    else
      error "GETM at an unused offset";
    end;

  elsif m.kind = PUTM then
    switch p.offset
      case 2:
        cover "PUTM from a former owner" e.owner != r;
        if e.owner = r then
          set_invalid(e);
          memory[m.line.set][m.line.tag] := m.value;
        end;
        reply(c, WB_ACK, m.line, r);
      case 0, 1, 4:
        reply(c, WB_ACK, m.line, r);
      case 3, 5:
        reply(c, RETRY, m.line, r);
      case 6:
        reply(c, ERROR_MSG, m.line, r);
    else
      error "PUTM at an unused offset";
    end;

  else
    error "BAD_MSG: response kind in the request queue";
  end;

  end;
end;

procedure handle_response(var c : HandlerContext; m : Message);
var p : Lookup;
var d : Message;
begin
  p := prefetch(m.line);

  -- The entry was lost to an uncorrectable error while it was busy. The
  -- requester of a forward gets ERROR, to avoid a requester that waits for
  -- ever. Data is dropped as for PUTM at this offset.
  if p.offset = 6 then
    switch m.kind
      case OWN_DATA_S, OWN_DATA_M:
        reply(c, ERROR_MSG, m.line, m.req);
      case RECALL_DATA, INV_ACK:
    else
      error "BAD_MSG: request kind in the response queue";
    end;
    return;
  end;

  if p.offset != 3 then
    error "BAD_MSG: response to an entry that is not busy";
  end;

  alias e : dir[m.line.set][p.way] do

  switch m.kind
    case OWN_DATA_S:
      assert e.waiting = W_FWD_GETS & e.owner = m.core
        "OWN_DATA_S without its forward";
      memory[m.line.set][m.line.tag] := m.value;
      e.state := D_SHARED;
      e.sharers[m.core.stop] := true;
      undefine e.owner;
      undefine e.waiting;
      d := message(DATA_S, m.line);
      d.core := m.req;
      d.value := m.value;
      add_send(c, d);

    case OWN_DATA_M:
      assert e.waiting = W_FWD_GETM & e.owner = m.req
        "OWN_DATA_M without its forward";
      e.state := D_OWNED;
      undefine e.sharers;
      undefine e.waiting;
      d := message(DATA_M, m.line);
      d.core := m.req;
      d.value := m.value;
      d.acks := 0;
      add_send(c, d);

    case INV_ACK:
      assert e.waiting = W_INV & e.sharers[m.stop] "INV_ACK without its INV";
      e.sharers[m.stop] := false;
      if sharer_count(e) = 0 then
        set_invalid(e);
      end;

    case RECALL_DATA:
      assert e.waiting = W_RECALL & e.owner = m.core
        "RECALL_DATA without its RECALL";
      memory[m.line.set][m.line.tag] := m.value;
      set_invalid(e);

  else
    error "BAD_MSG: request kind in the response queue";
  end;

  end;
end;

-- ===========================================================================
-- Core side
-- ===========================================================================

procedure core_idle(var x : CoreLine);
begin
  undefine x;
  x.state := C_I;
end;

procedure try_complete(var x : CoreLine; l : Line);
begin
  if x.has_data & x.acks_got = x.acks_needed then
    assert x.value = latest[l.set][l.tag] "DATA_M is not the last written value";
    x.state := C_M;
    undefine x.has_data;
    undefine x.acks_needed;
    undefine x.acks_got;
  end;
end;

procedure core_receive(m : Message);
begin
  alias x : cores[m.core.stop][m.core.port][m.line.set][m.line.tag] do
    switch m.kind
      case DATA_S:
        if x.state != C_IS then
          error "DATA_S without a GETS";
        end;
        if x.late_inv then
          assert x.seen[m.value] "late DATA_S is older than the read";
          core_idle(x);
        else
          assert m.value = latest[m.line.set][m.line.tag]
            "DATA_S is not the last written value";
          undefine x;
          x.state := C_S;
          x.value := m.value;
        end;

      case DATA_M:
        if x.state != C_IM then
          error "DATA_M without a GETM";
        end;
        if x.has_data then
          error "second DATA_M";
        end;
        assert x.acks_got <= m.acks "more INV_ACK than ack_count";
        x.has_data := true;
        x.value := m.value;
        x.acks_needed := m.acks;
        try_complete(x, m.line);

      case RETRY:
        if x.state = C_IS then
          core_idle(x);
        elsif x.state = C_IM then
          assert !x.has_data & x.acks_got = 0 "RETRY after DATA_M or INV_ACK";
          core_idle(x);
        elsif x.state = C_MI then
          assert !x.resend "RETRY without a PUTM";
          x.resend := true;
        else
          error "RETRY without a request";
        end;

      case WB_ACK:
        if x.state != C_MI then
          error "WB_ACK without a PUTM";
        end;
        assert !x.resend "WB_ACK for a refused PUTM";
        core_idle(x);

      case ERROR_MSG:
        if x.state = C_IS then
          core_idle(x);
        elsif x.state = C_IM then
          assert !x.has_data "ERROR after DATA_M";
          core_idle(x);
        elsif x.state = C_MI then
          assert !x.resend "ERROR for a refused PUTM";
          core_idle(x);
        else
          error "ERROR without a request";
        end;

    else
      error "class-0 kind on class 1";
    end;
  end;
end;

function open_requests() : 0 .. STOPS * PORTS * SETS * TAGS;
var n : 0 .. STOPS * PORTS * SETS * TAGS;
begin
  n := 0;
  for s : Stop do for p : Port do for i : SetIndex do for t : Tag do
    switch cores[s][p][i][t].state
      case C_IS, C_IM, C_MI: n := n + 1;
    else
    end;
  end end end end;
  return n;
end;

procedure send_to_node(m : Message);
begin
  if is_class1(m.kind) then
    push(rx1, m);
  else
    push(rx0, m);
  end;
end;

-- ===========================================================================
-- Rules: cores
-- ===========================================================================

ruleset s : Stop; p : Port; i : SetIndex; t : Tag do
  alias x : cores[s][p][i][t] do

  rule "GETS"
    x.state = C_I & !full(rx0, RX_DEPTH) &
    open_requests() < OPEN
  ==>
  var m : Message;
  begin
    m := message(GETS, line_of(i, t));
    m.core := core_of(s, p);
    send_to_node(m);
    undefine x;
    x.state := C_IS;
    x.late_inv := false;
    for v : Value do
      x.seen[v] := v = latest[i][t];
    end;
  end;

  rule "GETM"
    (x.state = C_I | x.state = C_S) & !full(rx0, RX_DEPTH) &
    open_requests() < OPEN
  ==>
  var m : Message;
  begin
    m := message(GETM, line_of(i, t));
    m.core := core_of(s, p);
    send_to_node(m);
    undefine x;
    x.state := C_IM;
    x.has_data := false;
    x.acks_got := 0;
  end;

  rule "PUTM"
    x.state = C_M & !full(rx0, RX_DEPTH) &
    open_requests() < OPEN
  ==>
  var m : Message;
  begin
    m := message(PUTM, line_of(i, t));
    m.core := core_of(s, p);
    m.value := x.value;
    send_to_node(m);
    x.state := C_MI;
    x.resend := false;
  end;

  rule "PUTM again after RETRY"
    x.state = C_MI & x.resend & !full(rx0, RX_DEPTH)
  ==>
  var m : Message;
  begin
    m := message(PUTM, line_of(i, t));
    m.core := core_of(s, p);
    m.value := x.value;
    send_to_node(m);
    x.resend := false;
  end;

  rule "evict shared copy"
    x.state = C_S
  ==>
  begin
    core_idle(x);
  end;

  -- Every store changes the value. STORES of 0 leaves them unbounded.
  rule "store"
    x.state = C_M & (STORES = 0 | stores < STORES)
  ==>
  begin
    if STORES > 0 then
      stores := stores + 1;
    end;
    x.value := 1 - x.value;
    latest[i][t] := x.value;
    for s2 : Stop do
      for p2 : Port do
        if cores[s2][p2][i][t].state = C_IS then
          cores[s2][p2][i][t].seen[x.value] := true;
        end;
      end;
    end;
  end;

  -- A forwarded request to a core whose GETM is still open waits at the
  -- head of the class-0 queue and blocks every class-0 message behind it.
  rule "forwarded request"
    tx0.count > 0 & tx0.slot[0].kind != INV &
    tx0.slot[0].core.stop = s & tx0.slot[0].core.port = p &
    tx0.slot[0].line.set = i & tx0.slot[0].line.tag = t &
    x.state != C_IM & !full(rx1, RX_DEPTH)
  ==>
  var m : Message;
  var a : Message;
  begin
    m := tx0.slot[0];
    pop(tx0);

    -- Only an uncorrectable entry sends a forward to a core without the
    -- line: its PUTM met the error, got ERROR and freed the buffer. The
    -- core answers with an empty line.
    if x.state != C_M & x.state != C_MI then
      if !set_poisoned(i) then
        error "forwarded request to a core that does not own the line";
      end;
    end;
    switch m.kind
      case FWD_GETS: a := message(OWN_DATA_S, m.line);
      case FWD_GETM: a := message(OWN_DATA_M, m.line);
      case RECALL:   a := message(RECALL_DATA, m.line);
    else
      error "unexpected class-0 kind at a core";
    end;
    a.core := core_of(s, p);
    if m.kind != RECALL then
      a.req := m.req;
    end;
    if x.state = C_M | x.state = C_MI then
      a.value := x.value;
    else
      a.value := 0;
    end;
    send_to_node(a);

    if x.state = C_M then
      if m.kind = FWD_GETS then
        x.state := C_S;
      else
        core_idle(x);
      end;
    end;
  end;

  end;
end;

-- ===========================================================================
-- Rules: stop agents
-- ===========================================================================

-- The agent acts on shared copies and open reads only. A writeback buffer
-- and an open GETM are left alone.
ruleset s : Stop do
  rule "INV at the stop agent"
    tx0.count > 0 & tx0.slot[0].kind = INV & tx0.slot[0].stop = s &
    (!tx0.slot[0].home | !full(rx1, RX_DEPTH))
  ==>
  var m : Message;
  var a : Message;
  begin
    m := tx0.slot[0];
    pop(tx0);

    for p : Port do
      alias x : cores[s][p][m.line.set][m.line.tag] do
        switch x.state
          case C_S:
            core_idle(x);
          case C_IS:
            x.late_inv := true;
          case C_M:
            error "INV reaches a stop whose core owns the line";
        else
        end;
      end;
    end;

    if m.home then
      a := message(INV_ACK, m.line);
      a.stop := s;
      send_to_node(a);
    else
      alias x : cores[m.req.stop][m.req.port][m.line.set][m.line.tag] do
        if x.state != C_IM then
          error "INV_ACK to a core without a GETM";
        end;
        assert x.acks_got < STOPS "INV_ACK count overflow";
        x.acks_got := x.acks_got + 1;
        if x.has_data then
          assert x.acks_got <= x.acks_needed "more INV_ACK than ack_count";
        end;
        try_complete(x, m.line);
      end;
    end;
  end;
end;

-- ===========================================================================
-- Rules: mesh
-- ===========================================================================

rule "mesh delivers class 1"
  tx1.count > 0
==>
var m : Message;
begin
  m := tx1.slot[0];
  pop(tx1);
  core_receive(m);
end;

-- ===========================================================================
-- Rules: node
-- ===========================================================================

function first_free() : Context;
var k : Context;
begin
  k := 0;
  while contexts[k].busy do
    k := k + 1;
  end;
  return k;
end;

rule "dispatch request"
  rx0.count > 0 & !held(rx0.slot[0].line.set) & free_contexts() >= 2
==>
var m : Message;
var k : Context;
begin
  m := rx0.slot[0];
  pop(rx0);
  k := first_free();
  alias c : contexts[k] do
    c.count := 0;
    handle_request(c, m);
    if c.count > 0 then
      c.busy := true;
      c.set := m.line.set;
    else
      undefine c;
      c.busy := false;
    end;
  end;
end;

-- A response waits for a context on its set only until that context's
-- directory writes are granted, which here is at handler start. Holding it
-- until the context ends closes a loop through the class-0 credits.
rule "dispatch response"
  rx1.count > 0 & free_contexts() >= 1
==>
var m : Message;
var k : Context;
begin
  m := rx1.slot[0];
  pop(rx1);
  k := first_free();
  alias c : contexts[k] do
    c.count := 0;
    handle_response(c, m);
    if c.count > 0 then
      c.busy := true;
      c.set := m.line.set;
    else
      undefine c;
      c.busy := false;
    end;
  end;
end;

ruleset k : Context do
  alias c : contexts[k] do
  rule "handler send"
    c.busy &
    (is_class1(c.send[0].kind) -> !full(tx1, TX_DEPTH)) &
    (!is_class1(c.send[0].kind) -> !full(tx0, TX_DEPTH))
  ==>
  begin
    if is_class1(c.send[0].kind) then
      push(tx1, c.send[0]);
    else
      push(tx0, c.send[0]);
    end;

    for i : 0 .. SENDS - 2 do
      if i + 1 < c.count then
        c.send[i] := c.send[i + 1];
      end;
    end;
    c.count := c.count - 1;
    undefine c.send[c.count];

    if c.count = 0 then
      undefine c;
      c.busy := false;
    end;
  end;
  end;
end;

ruleset s : SetIndex; w : Way do
  rule "uncorrectable error"
    poisons < POISON & !dir[s][w].poisoned
  ==>
  begin
    poisons := poisons + 1;
    undefine dir[s][w];
    dir[s][w].poisoned := true;
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate
begin
  undefine cores;
  for s : Stop do
    for p : Port do
      for i : SetIndex do
        for t : Tag do
          cores[s][p][i][t].state := C_I;
        end;
      end;
    end;
  end;

  undefine rx0;
  rx0.count := 0;
  undefine rx1;
  rx1.count := 0;
  undefine tx0;
  tx0.count := 0;
  undefine tx1;
  tx1.count := 0;

  undefine contexts;
  for k : Context do
    contexts[k].busy := false;
  end;

  undefine dir;
  for i : SetIndex do
    for w : Way do
      dir[i][w].state := D_INVALID;
      dir[i][w].poisoned := false;
    end;
  end;

  for i : SetIndex do
    for t : Tag do
      memory[i][t] := 0;
      latest[i][t] := 0;
    end;
  end;
  stores := 0;
  poisons := 0;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "single writer or multiple readers"
  forall s : Stop do forall p : Port do forall i : SetIndex do forall t : Tag do
    cores[s][p][i][t].state = C_M ->
      forall s2 : Stop do forall p2 : Port do
        (s2 = s & p2 = p) |
        (cores[s2][p2][i][t].state != C_M & cores[s2][p2][i][t].state != C_S)
      end end
  end end end end;

invariant "every copy holds the last written value"
  forall s : Stop do forall p : Port do forall i : SetIndex do forall t : Tag do
    (cores[s][p][i][t].state = C_S | cores[s][p][i][t].state = C_M) ->
      cores[s][p][i][t].value = latest[i][t]
  end end end end;

invariant "memory is current for lines not owned"
  forall i : SetIndex do forall t : Tag do
    (!set_poisoned(i) &
     forall w : Way do
       dir[i][w].state = D_INVALID | dir[i][w].tag != t |
       dir[i][w].state = D_SHARED
     end) ->
      memory[i][t] = latest[i][t]
  end end;

-- ===========================================================================
-- Covers
-- ===========================================================================

cover "INV reaches a stop before its DATA_S"
  exists s : Stop do exists p : Port do exists i : SetIndex do exists t : Tag do
    cores[s][p][i][t].state = C_IS & cores[s][p][i][t].late_inv
  end end end end;

cover "forward waits behind an open GETM"
  tx0.count > 0 & tx0.slot[0].kind != INV &
  cores[tx0.slot[0].core.stop][tx0.slot[0].core.port]
       [tx0.slot[0].line.set][tx0.slot[0].line.tag].state = C_IM;

cover "forward reaches a writeback buffer"
  tx0.count > 0 & tx0.slot[0].kind != INV &
  cores[tx0.slot[0].core.stop][tx0.slot[0].core.port]
       [tx0.slot[0].line.set][tx0.slot[0].line.tag].state = C_MI;

cover "class-0 transmit queue full"
  tx0.count = TX_DEPTH;

cover "victim INV outstanding"
  TAGS <= WAYS |
  exists i : SetIndex do exists w : Way do
    dir[i][w].state = D_BUSY & dir[i][w].waiting = W_INV
  end end;

cover "victim RECALL outstanding"
  TAGS <= WAYS |
  exists i : SetIndex do exists w : Way do
    dir[i][w].state = D_BUSY & dir[i][w].waiting = W_RECALL
  end end;

cover "handlers of two sets overlap"
  SETS = 1 | CONTEXTS < 3 |
  (forall k : Context do contexts[k].busy end);

cover "uncorrectable entry"
  POISON = 0 | poisons > 0;

-- ===========================================================================
-- Liveness
-- ===========================================================================

liveness "every request is answered"
  rx0.count = 0 & rx1.count = 0 & tx0.count = 0 & tx1.count = 0 &
  (forall k : Context do !contexts[k].busy end) &
  (forall s : Stop do forall p : Port do
     forall i : SetIndex do forall t : Tag do
       cores[s][p][i][t].state = C_I | cores[s][p][i][t].state = C_S |
       cores[s][p][i][t].state = C_M
     end end
   end end);
