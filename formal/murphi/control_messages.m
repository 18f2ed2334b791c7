-- =============================================================================
-- control_messages.m : control port messages, hosts and board
-- =============================================================================

const
  HOSTS:     2;
  NET_SLOTS: 2;
  SEQ_MOD:   4;
  SESS_MOD:  3;

  -- A host may skip this many sequence numbers between two executed
  -- requests, as it does for requests answered BAD_REQUEST.
  HOST_SKIPS: 0;

  -- A datagram is dropped by the network once the board has taken this many
  -- later datagrams. This stands in for the maximum datagram lifetime.
  MAX_AGE:   2;

  -- Design switches. The nominal values below pass. Each documented
  -- counterexample flips exactly one of them.
  KEY_HAS_HOST:      true;   -- replay lookup compares the source host
  KEY_HAS_SESSION:   true;   -- replay lookup compares the session number
  QUIET_AFTER_RESET: true;   -- port discards datagrams for one lifetime after reset
  HOST_WIDE_SEQ:     true;   -- host sequence runs on across sessions
  LEASE_EXPIRY:      true;   -- an idle session is released by the board
  OWNER_REOPENS:     true;   -- an OPEN from the owning host replaces its session
  SEQ_WINDOW:        (SEQ_MOD - 1) / 2;   -- new owner sequence numbers past the last executed

type
  Host:    scalarset(HOSTS);
  Slot:    scalarset(NET_SLOTS);
  Seq:     0..SEQ_MOD-1;
  Session: 0..SESS_MOD-1;
  Age:     0..MAX_AGE-1;
  Bit:     0..1;
  Skips:   0..HOST_SKIPS;

  Op:      enum { OPEN, WRITE, CLOSE };
  Status:  enum { OK, BUSY, NOT_OWNER };
  Phase:   enum { IDLE, OPENING, READY, WRITING, CLOSING };

  Message: record
    full:    boolean;
    reply:   boolean;
    host:    Host;
    op:      Op;
    session: Session;
    seq:     Seq;
    data:    Bit;
    status:  Status;
    age:     Age;
  end;

  HostState: record
    phase:    Phase;
    seq:      Seq;
    session:  Session;
    skipped:  Skips;     -- numbers skipped since the last OK reply
    executed: boolean;   -- ghost: current request executed by the board
    result:   Bit;       -- ghost: reply data of that execution
  end;

  CacheEntry: record
    valid:   boolean;
    host:    Host;
    op:      Op;
    session: Session;
    seq:     Seq;
    data:    Bit;
  end;

var
  network:      array [Slot] of Message;
  hosts:        array [Host] of HostState;

  owned:        boolean;
  owner:        Host;
  owner_session: Session;
  last_seq:     Seq;
  next_session: Session;
  cache:        CacheEntry;
  register:     Bit;

-- =============================================================================
-- Helpers
-- =============================================================================

procedure ClearSlot(s: Slot);
begin
  network[s].full := false;
  undefine network[s].reply;
  undefine network[s].host;
  undefine network[s].op;
  undefine network[s].session;
  undefine network[s].seq;
  undefine network[s].data;
  undefine network[s].status;
  undefine network[s].age;
end;

-- every other datagram ages by one for each datagram the board takes
procedure AgeNetwork(taken: Slot);
begin
  for s: Slot do
    if s != taken & network[s].full then
      if network[s].age = MAX_AGE - 1 then
        ClearSlot(s);
      else
        network[s].age := network[s].age + 1;
      end;
    end;
  end;
end;

procedure SendRequest(h: Host; s: Slot);
begin
  network[s].full    := true;
  network[s].reply   := false;
  network[s].host    := h;
  network[s].op      := OPEN;
  network[s].seq     := hosts[h].seq;
  network[s].age     := 0;
  undefine network[s].session;
  undefine network[s].data;
  undefine network[s].status;
  switch hosts[h].phase
    case OPENING:
      network[s].op := OPEN;
    case WRITING:
      network[s].op      := WRITE;
      network[s].session := hosts[h].session;
      network[s].data    := hosts[h].seq % 2;
    case CLOSING:
      network[s].op      := CLOSE;
      network[s].session := hosts[h].session;
  else
    error "host sends while not waiting";
  end;
end;

procedure NewRequest(h: Host; p: Phase);
begin
  if p = OPENING & !HOST_WIDE_SEQ then
    hosts[h].seq := 0;
  else
    hosts[h].seq := (hosts[h].seq + 1) % SEQ_MOD;
  end;
  hosts[h].phase    := p;
  hosts[h].executed := false;
  undefine hosts[h].result;
  if p = OPENING then
    undefine hosts[h].session;
  end;
end;

procedure GoIdle(h: Host);
begin
  hosts[h].phase := IDLE;
  undefine hosts[h].session;
  undefine hosts[h].result;
  hosts[h].skipped  := 0;
  hosts[h].executed := false;
end;

function Waiting(h: Host): boolean;
begin
  return hosts[h].phase = OPENING | hosts[h].phase = WRITING
       | hosts[h].phase = CLOSING;
end;

function PhaseOp(p: Phase): Op;
begin
  switch p
    case OPENING: return OPEN;
    case WRITING: return WRITE;
    case CLOSING: return CLOSE;
  else
    error "no request in this phase";
  end;
end;

-- the board may only ever execute the current request of its host
function Current(s: Slot): boolean;
var h: Host;
begin
  h := network[s].host;
  return Waiting(h) & PhaseOp(hosts[h].phase) = network[s].op
       & hosts[h].seq = network[s].seq
       & (network[s].op = OPEN | hosts[h].session = network[s].session)
;
end;

-- An OPEN changes no register, so a stale copy may open an orphan session that
-- nobody uses until the lease expires. Requests inside a session execute at
-- most once and only while current.
procedure CheckExecution(s: Slot);
var h: Host;
begin
  h := network[s].host;
  if network[s].op != OPEN then
    assert Current(s) "stale request executed";
    assert !hosts[h].executed "request executed twice";
  end;
end;

procedure MakeReply(s: Slot; status: Status);
begin
  network[s].reply  := true;
  network[s].status := status;
  network[s].age    := 0;
  if status != OK then
    undefine network[s].data;
    if network[s].op = OPEN then
      undefine network[s].session;
    end;
  end;
end;

-- =============================================================================
-- Board
-- =============================================================================

procedure Execute(s: Slot);
var h: Host;
begin
  h := network[s].host;
  CheckExecution(s);

  switch network[s].op
    case OPEN:
      owned         := true;
      owner         := h;
      owner_session := next_session;
      next_session  := (next_session + 1) % SESS_MOD;
      network[s].session := owner_session;
      undefine network[s].data;
    case WRITE:
      hosts[h].result := register;
      register        := network[s].data;
      network[s].data := hosts[h].result;
    case CLOSE:
      owned := false;
      undefine owner;
      undefine owner_session;
      undefine network[s].data;
  end;
  if Current(s) then
    hosts[h].executed := true;
  end;
  last_seq := network[s].seq;

  cache.valid   := true;
  cache.host    := h;
  cache.op      := network[s].op;
  cache.session := network[s].session;
  cache.seq     := network[s].seq;
  if network[s].op = WRITE then
    cache.data := network[s].data;
  else
    undefine cache.data;
  end;
  if !owned then
    undefine last_seq;
  end;
  MakeReply(s, OK);
end;

function Duplicate(s: Slot): boolean;
begin
  return cache.valid
       & (!KEY_HAS_HOST | cache.host = network[s].host)
       & cache.seq = network[s].seq
       & cache.op = network[s].op
       & (network[s].op = OPEN | !KEY_HAS_SESSION
          | cache.session = network[s].session);
end;

procedure BoardReceive(s: Slot);
begin
  AgeNetwork(s);
  if network[s].op != OPEN & isundefined(network[s].session) then
    error "request without session";
  end;

  if Duplicate(s) then
    network[s].session := cache.session;
    if cache.op = WRITE then
      network[s].data := cache.data;
    end;
    MakeReply(s, OK);

  elsif network[s].op = OPEN then
    if owned & (owner != network[s].host | !OWNER_REOPENS) then
      MakeReply(s, BUSY);
    else
      Execute(s);
    end;

  elsif owned & owner = network[s].host & owner_session = network[s].session then
    if (network[s].seq + SEQ_MOD - last_seq) % SEQ_MOD >= 1
       & (network[s].seq + SEQ_MOD - last_seq) % SEQ_MOD <= SEQ_WINDOW then
      Execute(s);
    else
      -- stale copy of an older request of the owner, dropped without reply
      if Current(s) then
        error "current request dropped as stale";
      end;
      ClearSlot(s);
    end;

  else
    MakeReply(s, NOT_OWNER);
  end;
end;

-- =============================================================================
-- Host
-- =============================================================================

procedure HostReceive(s: Slot);
var h: Host;
begin
  h := network[s].host;

  if !Waiting(h) | network[s].seq != hosts[h].seq then
    -- reply to an earlier request, or a second copy of one already taken
    ClearSlot(s);
    return;
  end;

  if network[s].op != PhaseOp(hosts[h].phase) then
    error "reply to another operation";
  end;
  if network[s].op != OPEN & network[s].session != hosts[h].session then
    error "reply from another session";
  end;

  switch network[s].status
    case OK:
      assert hosts[h].executed "OK for a request never executed";
      hosts[h].skipped := 0;
      switch hosts[h].phase
        case OPENING:
          hosts[h].session := network[s].session;
          hosts[h].phase   := READY;
        case WRITING:
          assert network[s].data = hosts[h].result "wrong reply data";
          hosts[h].phase := READY;
        case CLOSING:
          GoIdle(h);
      end;
    case BUSY:
      if hosts[h].phase != OPENING then
        error "BUSY for a request inside a session";
      end;
      GoIdle(h);
    case NOT_OWNER:
      if hosts[h].phase = OPENING then
        error "NOT_OWNER for OPEN";
      end;
      -- the outcome of the request is unknown to the host from here on
      GoIdle(h);
  end;
  ClearSlot(s);
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for s: Slot do
    ClearSlot(s);
  end;
  for h: Host do
    hosts[h].seq := 0;
    GoIdle(h);
  end;
  owned := false;
  undefine owner;
  undefine owner_session;
  undefine last_seq;
  next_session := 0;
  cache.valid := false;
  undefine cache.host;
  undefine cache.op;
  undefine cache.session;
  undefine cache.seq;
  undefine cache.data;
  register := 0;
end;

-- =============================================================================
-- Rules
-- =============================================================================

ruleset h: Host; s: Slot do

  rule "host opens"
    hosts[h].phase = IDLE & !network[s].full
  ==>
  begin
    NewRequest(h, OPENING);
    if !network[s].full then
      SendRequest(h, s);
    end;
  end;

  rule "host writes"
    hosts[h].phase = READY & !network[s].full
  ==>
  begin
    NewRequest(h, WRITING);
    if !network[s].full then
      SendRequest(h, s);
    end;
  end;

  rule "host closes"
    hosts[h].phase = READY & !network[s].full
  ==>
  begin
    NewRequest(h, CLOSING);
    if !network[s].full then
      SendRequest(h, s);
    end;
  end;

  -- A malformed request changes no board state, and its BAD_REQUEST reply
  -- matters only to its waiting host, so the request, the board taking it and
  -- the reply are one step. The board takes just that one datagram, which
  -- ages every other datagram once, the least aging that lets the host move on.
  rule "host sends a malformed request"
    hosts[h].phase = READY & hosts[h].skipped < HOST_SKIPS & !network[s].full
  ==>
  begin
    hosts[h].seq     := (hosts[h].seq + 1) % SEQ_MOD;
    hosts[h].skipped := hosts[h].skipped + 1;
    AgeNetwork(s);
  end;

  rule "host retries"
    Waiting(h) & !network[s].full
  ==>
  begin
    SendRequest(h, s);
  end;

end;

ruleset s: Slot do

  rule "board receives"
    network[s].full & !network[s].reply
  ==>
  begin
    BoardReceive(s);
  end;

  rule "host receives"
    network[s].full & network[s].reply
  ==>
  begin
    HostReceive(s);
  end;

  rule "network loses"
    network[s].full
  ==>
  begin
    ClearSlot(s);
  end;

end;

ruleset s: Slot; t: Slot do
  rule "network duplicates"
    s != t & network[s].full & !network[t].full
  ==>
  begin
    network[t] := network[s];
  end;
end;

rule "board reset"
  true
==>
begin
  owned := false;
  undefine owner;
  undefine owner_session;
  undefine last_seq;
  next_session := 0;
  cache.valid := false;
  undefine cache.host;
  undefine cache.op;
  undefine cache.session;
  undefine cache.seq;
  undefine cache.data;
  register := 0;
  if QUIET_AFTER_RESET then
    for s: Slot do
      ClearSlot(s);
    end;
  end;
end;

rule "lease expires"
  LEASE_EXPIRY & owned
==>
begin
  owned := false;
  undefine owner;
  undefine owner_session;
  undefine last_seq;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "owner holds a session number"
  owned -> (!isundefined(owner) & !isundefined(owner_session)
            & !isundefined(last_seq));

invariant "empty slots carry no fields"
  forall s: Slot do
    !network[s].full -> (isundefined(network[s].host)
                         & isundefined(network[s].seq))
  end;
