const
  FLOWS: 2;
  WAYS: 2;
  SLOTS: 2;                  -- slots from capture to the table update
  OUT_SLOTS: 1;              -- slots from the table update to hdr_out
  TX_DEPTH: 4;               -- block transmit queue, beats
  RX_DEPTH: 2;               -- block receive queue, beats
  MGR_DEPTH: 1;              -- manager receive queue, beats
  CREDIT_WAIT: 2;            -- ticks from reset release to the first credit
  SKEW: 2;                   -- largest release skew between the two ends, ticks
  CLEAR_TICKS: 4;            -- table clear after release, longer than the credit wait
  RESETS: 1;
  HEADERS: 7;                -- headers admitted in one run
  DELETES: true;

  -- RULE CHOICES
  -- Each counterexample of the notes comes back with one of these changed.
  EST_WAITS: true;           -- ESTABLISHED waits until its header has left
  PUNT_SLOT_USABLE: false;   -- a punted SYN's slot may carry a manager operation
  RX_QUEUED_IN_CLEAR: true;  -- flm_rx beats are queued, not ignored, during the clear
  MGR_COMPLETES_PENDING: false; -- the manager completes an evicted pending entry
  FILTER_ON_PENDING: false;  -- displacing a pending entry also stamps the filter
  FILTER_AFTER_RESET: true;  -- the clear leaves every filter entry stamped
  ONE_RETURN: true;          -- one returned header per flow until the block reports it

type
  Flow: scalarset(FLOWS);
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;

  EntryState: enum { INVALID, PENDING, ESTAB };
  Entry: record
    st: EntryState;
    other: boolean;          -- a flow of the set that the model does not follow
    key: Flow;
  end;

  -- headers as the table sees them
  Kind: enum {
    H_NONE,                  -- no header in the slot
    H_SYN,                   -- needs no table access and sends nothing
    H_SYN_PUNT,              -- client SYN while ENABLE is clear, MISS
    H_OTHER,                 -- another flow's established entry takes a way
    H_COOKIE_ACK,            -- client ACK whose cookie checks
    H_RETURNED_ACK,          -- the same, returned by the manager with bit 19
    H_SYNACK,                -- server SYN-ACK
    H_DATA,                  -- any other segment of the flow
    H_RST
  };
  Slot: record
    kind: Kind;
    key: Flow;
  end;

  Verdict: enum { V_OTHER, V_HOLD, V_EST };
  Out: record
    valid: boolean;
    verdict: Verdict;
    key: Flow;
  end;

  MsgType: enum { MISS, EVICT, ESTABLISHED, INSERTED, INSERT, DELETE };
  Beat: record
    head: boolean;           -- beat 0 of a message
    mtype: MsgType;
    key: Flow;
    other: boolean;          -- EVICT of a flow that the model does not follow
    kind: Kind;              -- MISS: class of the punted header
    was_estab: boolean;      -- MISS: the flow was established when punted
    closed: boolean;         -- EVICT flags
    inserted: boolean;
    estab: boolean;          -- beat 1: entry state
    carries: boolean;        -- EVICT beat 0: the entry holds deltas (model only)
    waiting: boolean;        -- ESTABLISHED held until its header is taken
  end;

  EndState: enum { RUNNING, IN_RESET, CLEARING };
  Holding: enum { NOTHING, HOLDS_PENDING, HOLDS_ESTAB, INSERTING };

  TxCount: 0..TX_DEPTH;
  RxCount: 0..RX_DEPTH;
  MgrCount: 0..MGR_DEPTH;
  Messages: 0..3;

var
  -- BLOCK
  b_end: EndState;
  way: array [Way] of Entry;
  filter: boolean;                           -- the set's filter entry is recent
  pipe: array [0..SLOTS-1] of Slot;          -- pipe[SLOTS-1] updates next
  post: array [0..OUT_SLOTS-1] of Out;       -- post[OUT_SLOTS-1] is at hdr_out
  txq: array [0..TX_DEPTH-1] of Beat;
  tx_count: TxCount;
  tx_credit: 0..MGR_DEPTH;
  rxq: array [0..RX_DEPTH-1] of Beat;
  rx_count: RxCount;
  b_wait: 0..CREDIT_WAIT;
  b_grant: 0..RX_DEPTH;
  b_clear: 0..CLEAR_TICKS;

  -- MANAGER
  m_end: EndState;
  mq: array [0..MGR_DEPTH-1] of Beat;
  mq_count: MgrCount;
  m_credit: 0..RX_DEPTH;
  m_wait: 0..CREDIT_WAIT;
  m_grant: 0..MGR_DEPTH;
  m_head: Beat;                              -- beat 0 of a two-beat message
  m_head_valid: boolean;
  holding: array [Flow] of Holding;
  sent_inserts: array [0..FLOWS-1] of Flow;  -- INSERTs awaiting INSERTED, oldest first
  sent_count: 0..FLOWS;
  send: record
    active: boolean;
    mtype: MsgType;
    key: Flow;
    beat: 0..1;
  end;

  -- RESET
  skew: 0..SKEW;
  resets: 0..RESETS;
  budget: 0..HEADERS;

  -- FLOWS, as the outside world sees them
  syn_sent: array [Flow] of boolean;         -- a server SYN went out
  estab: array [Flow] of boolean;            -- deltas exist
  closed: array [Flow] of boolean;           -- RST, DELETE or lost in a reset
  returned: array [Flow] of boolean;         -- a header comes back with bit 19
  return_open: array [Flow] of boolean;      -- the manager waits for the block's report
  landed: array [Flow] of boolean;           -- INSERT written, INSERTED not yet seen

-- QUEUES

procedure PushTx(b: Beat);
begin
  assert tx_count < TX_DEPTH "transmit queue overflow";
  txq[tx_count] := b;
  tx_count := tx_count + 1;
end;

procedure PopTx();
begin
  for i := 0 to TX_DEPTH - 2 do
    txq[i] := txq[i + 1];
  end;
  undefine txq[TX_DEPTH - 1];
  tx_count := tx_count - 1;
end;

procedure PopRx(n: RxCount);
begin
  for k := 1 to n do
    for i := 0 to RX_DEPTH - 2 do
      rxq[i] := rxq[i + 1];
    end;
    undefine rxq[RX_DEPTH - 1];
    rx_count := rx_count - 1;
  end;
  if m_end = RUNNING then
    assert m_credit + n <= RX_DEPTH "receive credits above the queue depth";
    m_credit := m_credit + n;
  end;
end;

procedure PopMgr();
var i: 0..MGR_DEPTH;
begin
  i := 1;
  while i < MGR_DEPTH do
    mq[i - 1] := mq[i];
    i := i + 1;
  end;
  undefine mq[MGR_DEPTH - 1];
  mq_count := mq_count - 1;
end;

function Reserved(): 0..2 * SLOTS;
var n: 0..2 * SLOTS;
begin
  n := 0;
  for i := 0 to SLOTS - 1 do
    if pipe[i].kind != H_NONE then
      n := n + 2;
    end;
  end;
  return n;
end;

-- MESSAGES OF THE BLOCK

procedure SendMiss(s: Slot; var messages: Messages);
var b: Beat;
begin
  undefine b;
  b.head := true;
  b.mtype := MISS;
  b.kind := s.kind;
  b.waiting := false;
  if s.kind != H_SYN_PUNT then
    b.key := s.key;
    b.was_estab := estab[s.key] & !closed[s.key];
  end;
  PushTx(b);
  messages := messages + 1;
end;

procedure SendEvict(e: Entry; is_closed: boolean; is_inserted: boolean; var messages: Messages);
var b: Beat;
begin
  undefine b;
  b.head := true;
  b.mtype := EVICT;
  b.other := e.other;
  if !e.other then
    b.key := e.key;
  end;
  b.closed := is_closed;
  b.inserted := is_inserted;
  b.carries := e.st = ESTAB;
  b.waiting := false;
  PushTx(b);
  undefine b;
  b.head := false;
  b.estab := (e.st = ESTAB);
  b.waiting := false;
  PushTx(b);
  messages := messages + 1;
end;

procedure SendEstablished(key: Flow; var messages: Messages);
var b: Beat;
begin
  undefine b;
  b.head := true;
  b.mtype := ESTABLISHED;
  b.key := key;
  b.waiting := EST_WAITS;
  PushTx(b);
  messages := messages + 1;
end;

procedure SendInserted(key: Flow; var messages: Messages);
var b: Beat;
begin
  undefine b;
  b.head := true;
  b.mtype := INSERTED;
  b.key := key;
  b.waiting := false;
  PushTx(b);
  messages := messages + 1;
end;

-- TABLE

function Lookup(key: Flow): WayOrNone;
begin
  for w: Way do
    if way[w].st != INVALID & !way[w].other then
      if way[w].key = key then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

function FreeWay(): WayOrNone;
begin
  for w: Way do
    if way[w].st = INVALID then
      return w;
    end;
  end;
  return WAYS;
end;

-- Write an entry into a new way: the lowest free one, else the victim.
-- Ages are left out, so any valid way may be the oldest.
procedure Place(e: Entry; victim: Way; is_inserted: boolean; var messages: Messages);
var w: WayOrNone;
begin
  w := FreeWay();
  if w = WAYS then
    w := victim;
    SendEvict(way[w], false, is_inserted, messages);
    if way[w].st = ESTAB | FILTER_ON_PENDING then
      filter := true;
    end;
  elsif is_inserted then
    SendInserted(e.key, messages);
  end;
  way[w] := e;
end;

-- One header's table operation, read to write, as one step.
procedure HeaderUpdate(s: Slot; victim: Way; var messages: Messages; var o: Out);
var hit: WayOrNone;
var e: Entry;
begin
  undefine o;
  o.valid := true;
  o.verdict := V_OTHER;
  undefine e;
  switch s.kind
  case H_NONE:
    undefine o;
    o.valid := false;
  case H_SYN:
  case H_SYN_PUNT:
    SendMiss(s, messages);
  case H_OTHER:
    e.st := ESTAB;
    e.other := true;
    Place(e, victim, false, messages);
  case H_COOKIE_ACK, H_RETURNED_ACK:
    hit := Lookup(s.key);
    if hit != WAYS then
      if way[hit].st = PENDING then
        o.verdict := V_HOLD;
        o.key := s.key;
      end;
    elsif s.kind = H_COOKIE_ACK & filter then
      SendMiss(s, messages);
    else
      e.st := PENDING;
      e.other := false;
      e.key := s.key;
      Place(e, victim, false, messages);
      syn_sent[s.key] := true;
    end;
  case H_SYNACK:
    hit := Lookup(s.key);
    if hit = WAYS then
      SendMiss(s, messages);
    elsif way[hit].st = PENDING then
      way[hit].st := ESTAB;
      estab[s.key] := true;
      SendEstablished(s.key, messages);
      o.verdict := V_EST;
      o.key := s.key;
    end;
  case H_DATA:
    hit := Lookup(s.key);
    if hit = WAYS then
      SendMiss(s, messages);
    elsif way[hit].st = PENDING then
      o.verdict := V_HOLD;
      o.key := s.key;
    end;
  case H_RST:
    hit := Lookup(s.key);
    if hit = WAYS then
      SendMiss(s, messages);
    elsif way[hit].st = PENDING then
      o.verdict := V_HOLD;
      o.key := s.key;
    else
      SendEvict(way[hit], true, false, messages);
      undefine way[hit];
      way[hit].st := INVALID;
      closed[s.key] := true;
    end;
  end;
end;

-- A manager operation in a slot whose header needs no table access.
procedure ManagerUpdate(s: Slot; victim: Way; var messages: Messages);
var hit: WayOrNone;
var e: Entry;
var room: -2 * SLOTS..TX_DEPTH;
begin
  if rx_count = 0 then
    return;
  end;
  assert rxq[0].head "receive queue does not start with beat 0";
  if rxq[0].mtype = DELETE then
    hit := Lookup(rxq[0].key);
    if hit != WAYS then
      undefine way[hit];
      way[hit].st := INVALID;
    end;
    PopRx(1);
  elsif rxq[0].mtype = INSERT then
    if rx_count < 2 then
      return;
    end;
    -- A header's slot brings its own two beats; an empty slot must find them.
    room := TX_DEPTH - tx_count - Reserved();
    if s.kind = H_NONE & room < 2 then
      return;
    end;
    assert !rxq[1].head "INSERT without its second beat";
    assert rxq[1].estab "INSERT of an entry that is not established";
    e.st := ESTAB;
    e.other := false;
    e.key := rxq[0].key;
    hit := Lookup(e.key);
    if hit != WAYS then
      way[hit] := e;
      SendInserted(e.key, messages);
    else
      Place(e, victim, true, messages);
    end;
    landed[e.key] := true;
    PopRx(2);
  else
    error "block received a message type that only it sends";
  end;
end;

-- MANAGER

procedure TakeSentInsert(key: Flow);
begin
  assert sent_count > 0 "INSERT reported that was never sent";
  assert sent_inserts[0] = key "INSERT reported out of order";
  for i := 0 to FLOWS - 1 do
    if i + 1 < sent_count then
      sent_inserts[i] := sent_inserts[i + 1];
    else
      undefine sent_inserts[i];
    end;
  end;
  sent_count := sent_count - 1;
  assert holding[key] = INSERTING "INSERT reported for a flow not being inserted";
  holding[key] := NOTHING;
  landed[key] := false;
end;

procedure ManagerMiss(b: Beat);
begin
  if b.kind = H_SYN_PUNT then
    return;
  end;
  switch holding[b.key]
  case HOLDS_ESTAB:
    if b.kind = H_RST then
      closed[b.key] := true;
      holding[b.key] := NOTHING;
    end;
  case INSERTING:
    if b.kind = H_RST then
      closed[b.key] := true;
    end;
  case HOLDS_PENDING:
    if b.kind = H_SYNACK & MGR_COMPLETES_PENDING then
      holding[b.key] := HOLDS_ESTAB;
      estab[b.key] := true;
    elsif b.kind = H_RST then
      closed[b.key] := true;
      holding[b.key] := NOTHING;
    end;
  case NOTHING:
    if !closed[b.key] then
      assert !b.was_estab "MISS of an established flow reached a manager without its deltas";
    end;
    if b.kind = H_COOKIE_ACK & !(ONE_RETURN & return_open[b.key]) then
      returned[b.key] := true;
      return_open[b.key] := true;
    end;
  end;
end;

procedure ManagerEvict(h: Beat; body: Beat);
var g: Flow;
begin
  if h.inserted then
    assert sent_count > 0 "EVICT reports an INSERT that was never sent";
    g := sent_inserts[0];
    TakeSentInsert(g);
  end;
  if h.other then
    return;
  end;
  return_open[h.key] := false;
  if !closed[h.key] then
    assert holding[h.key] = NOTHING "EVICT of a flow that the manager holds";
  end;
  if h.closed then
    closed[h.key] := true;
  elsif closed[h.key] then
    -- deleted or lost in a reset, dropped
  elsif body.estab then
    holding[h.key] := HOLDS_ESTAB;
  elsif MGR_COMPLETES_PENDING then
    holding[h.key] := HOLDS_PENDING;
  end;
end;

procedure ManagerEstablished(b: Beat);
begin
  for i := 0 to OUT_SLOTS - 1 do
    if post[i].valid then
      if post[i].verdict = V_HOLD & !closed[b.key] then
        assert post[i].key != b.key "ESTABLISHED released before a hold of its flow left";
      end;
    end;
  end;
  if !closed[b.key] then
    assert holding[b.key] = NOTHING | holding[b.key] = HOLDS_PENDING "ESTABLISHED for a flow that the manager holds established";
  end;
  if holding[b.key] = HOLDS_PENDING then
    holding[b.key] := NOTHING;
  end;
  return_open[b.key] := false;
end;

-- OWNERSHIP

-- Holders of a flow's deltas are an established way, an EVICT on its way and
-- the manager's copy until its INSERT lands. Two pending copies may meet for
-- a while, and the ESTABLISHED settles them.
function OwnershipHolds(): boolean;
var n: array [Flow] of 0..16;
var pend: array [Flow] of boolean;
begin
  for f: Flow do
    n[f] := 0;
    pend[f] := false;
    if holding[f] = HOLDS_ESTAB | (holding[f] = INSERTING & !landed[f]) then
      n[f] := 1;
    end;
  end;
  for w: Way do
    if way[w].st != INVALID & !way[w].other then
      if way[w].st = PENDING then
        pend[way[w].key] := true;
      else
        n[way[w].key] := n[way[w].key] + 1;
      end;
    end;
  end;
  for i := 0 to TX_DEPTH - 1 do
    if i < tx_count then
      if txq[i].head then
        if txq[i].mtype = EVICT & !txq[i].other & txq[i].carries then
          n[txq[i].key] := n[txq[i].key] + 1;
        end;
      end;
    end;
  end;
  for i := 0 to MGR_DEPTH - 1 do
    if i < mq_count then
      if mq[i].head then
        if mq[i].mtype = EVICT & !mq[i].other & mq[i].carries then
          n[mq[i].key] := n[mq[i].key] + 1;
        end;
      end;
    end;
  end;
  if m_head_valid then
    if !m_head.other & m_head.carries then
      n[m_head.key] := n[m_head.key] + 1;
    end;
  end;
  for f: Flow do
    if !closed[f] then
      if n[f] > 1 then
        return false;
      end;
      if estab[f] & (n[f] = 0 | pend[f]) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- RESET

procedure Empty();
begin
  for w: Way do
    undefine way[w];
    way[w].st := INVALID;
  end;
  filter := false;
  for i := 0 to SLOTS - 1 do
    undefine pipe[i];
    pipe[i].kind := H_NONE;
  end;
  for i := 0 to OUT_SLOTS - 1 do
    undefine post[i];
    post[i].valid := false;
  end;
  undefine txq;
  tx_count := 0;
  undefine rxq;
  rx_count := 0;
  b_wait := 0;
  b_grant := 0;
  b_clear := 0;
  undefine mq;
  mq_count := 0;
  m_wait := 0;
  m_grant := 0;
  undefine m_head;
  m_head_valid := false;
  undefine send;
  send.active := false;
  undefine sent_inserts;
  sent_count := 0;
  skew := 0;
end;

function Timing(): boolean;
begin
  return (b_end != IN_RESET & (b_wait > 0 | b_grant > 0 | b_clear > 0))
       | (m_end != IN_RESET & (m_wait > 0 | m_grant > 0))
       | (b_end = IN_RESET) != (m_end = IN_RESET);
end;

-- START

startstate "idle"
begin
  Empty();
  b_end := RUNNING;
  m_end := RUNNING;
  tx_credit := MGR_DEPTH;
  m_credit := RX_DEPTH;
  for f: Flow do
    holding[f] := NOTHING;
    syn_sent[f] := false;
    estab[f] := false;
    closed[f] := false;
    returned[f] := false;
    return_open[f] := false;
    landed[f] := false;
  end;
  resets := 0;
  budget := HEADERS;
end;

-- SLOT: update the oldest slot, move every slot on, admit a header

procedure Advance(n: Slot; victim: Way);
var s: Slot;
var o: Out;
var messages: Messages;
var admit: boolean;
var i: 0..SLOTS + OUT_SLOTS;
begin
  messages := 0;
  s := pipe[SLOTS - 1];
  HeaderUpdate(s, victim, messages, o);
  if s.kind = H_NONE | s.kind = H_SYN | (PUNT_SLOT_USABLE & s.kind = H_SYN_PUNT) then
    ManagerUpdate(s, victim, messages);
  end;
  assert messages <= 1 "a slot sent more than one message";

  i := OUT_SLOTS - 1;
  while i > 0 do
    post[i] := post[i - 1];
    i := i - 1;
  end;
  post[0] := o;
  i := SLOTS - 1;
  while i > 0 do
    pipe[i] := pipe[i - 1];
    i := i - 1;
  end;
  undefine pipe[0];
  pipe[0].kind := H_NONE;

  -- hdr_in_ready sees the reservations left after this update
  switch n.kind
  case H_NONE:
    admit := false;
  case H_SYN, H_SYN_PUNT, H_OTHER:
    admit := true;
  case H_COOKIE_ACK:
    admit := !closed[n.key];
  case H_RETURNED_ACK:
    admit := returned[n.key];
  case H_SYNACK, H_DATA, H_RST:
    admit := syn_sent[n.key] & !closed[n.key];
  end;
  if admit & budget > 0 & TX_DEPTH - tx_count - Reserved() >= 2 then
    pipe[0] := n;
    budget := budget - 1;
    if n.kind = H_RETURNED_ACK then
      returned[n.key] := false;
    end;
  end;
end;

-- The victim matters only when the set is full.
ruleset k: Kind; victim: Way do
  rule "slot"
    b_end = RUNNING & !post[OUT_SLOTS - 1].valid
    & (k = H_NONE | k = H_SYN | k = H_SYN_PUNT | k = H_OTHER)
    & (victim = 0 | FreeWay() = WAYS)
  ==>
  var n: Slot;
  begin
    undefine n;
    n.kind := k;
    Advance(n, victim);
  end;
endruleset;

ruleset f: Flow; k: Kind; victim: Way do
  rule "slot"
    b_end = RUNNING & !post[OUT_SLOTS - 1].valid & budget > 0
    & k != H_NONE & k != H_SYN & k != H_SYN_PUNT & k != H_OTHER
    & (victim = 0 | FreeWay() = WAYS)
  ==>
  var n: Slot;
  begin
    n.kind := k;
    n.key := f;
    Advance(n, victim);
  end;
endruleset;

-- HEADER OUT

rule "hdr_out taken"
  post[OUT_SLOTS - 1].valid
==>
var found: boolean;
begin
  if post[OUT_SLOTS - 1].verdict = V_EST & EST_WAITS then
    found := false;
    for i := 0 to TX_DEPTH - 1 do
      if !found & i < tx_count then
        if txq[i].waiting then
          assert txq[i].key = post[OUT_SLOTS - 1].key "released the ESTABLISHED of another flow";
          txq[i].waiting := false;
          found := true;
        end;
      end;
    end;
    assert found "server ACK left without its ESTABLISHED";
  end;
  undefine post[OUT_SLOTS - 1];
  post[OUT_SLOTS - 1].valid := false;
end;

-- LINK, BLOCK TO MANAGER

rule "flm_tx beat"
  b_end != IN_RESET & tx_count > 0 & tx_credit > 0 & !txq[0].waiting
==>
begin
  assert m_end = RUNNING "beat sent to a manager in reset";
  assert mq_count < MGR_DEPTH "manager queue overflow";
  mq[mq_count] := txq[0];
  mq_count := mq_count + 1;
  tx_credit := tx_credit - 1;
  PopTx();
end;

rule "manager takes beat"
  m_end = RUNNING & mq_count > 0
==>
var b: Beat;
begin
  b := mq[0];
  PopMgr();
  if b_end != IN_RESET then
    assert tx_credit < MGR_DEPTH "transmit credits above the manager queue depth";
    tx_credit := tx_credit + 1;
  end;
  if b.head then
    assert !m_head_valid "beat 0 where beat 1 was due";
    switch b.mtype
    case EVICT:
      m_head := b;
      m_head_valid := true;
    case MISS:
      ManagerMiss(b);
    case ESTABLISHED:
      ManagerEstablished(b);
    case INSERTED:
      TakeSentInsert(b.key);
    else
      error "manager received a message type that only it sends";
    end;
  else
    assert m_head_valid "beat 1 without its beat 0";
    ManagerEvict(m_head, b);
    undefine m_head;
    m_head_valid := false;
  end;
end;

-- LINK, MANAGER TO BLOCK

ruleset f: Flow do
  rule "manager starts INSERT"
    m_end = RUNNING & !send.active & holding[f] = HOLDS_ESTAB
  ==>
  begin
    send.active := true;
    send.mtype := INSERT;
    send.key := f;
    send.beat := 0;
    holding[f] := INSERTING;
    sent_inserts[sent_count] := f;
    sent_count := sent_count + 1;
  end;

  rule "manager starts DELETE"
    DELETES & m_end = RUNNING & !send.active & holding[f] = NOTHING & estab[f] & !closed[f]
  ==>
  begin
    send.active := true;
    send.mtype := DELETE;
    send.key := f;
    send.beat := 0;
    closed[f] := true;
  end;
endruleset;

rule "flm_rx beat"
  m_end = RUNNING & send.active & m_credit > 0
==>
var b: Beat;
begin
  undefine b;
  b.head := send.beat = 0;
  b.waiting := false;
  if send.beat = 0 then
    b.mtype := send.mtype;
    b.key := send.key;
  else
    b.estab := true;
  end;
  m_credit := m_credit - 1;
  if b_end = RUNNING | (b_end = CLEARING & RX_QUEUED_IN_CLEAR) then
    assert rx_count < RX_DEPTH "receive queue overflow";
    rxq[rx_count] := b;
    rx_count := rx_count + 1;
  end;
  if send.mtype = INSERT & send.beat = 0 then
    send.beat := 1;
  else
    undefine send;
    send.active := false;
  end;
end;

-- CORE RESET

rule "core reset"
  resets < RESETS & b_end = RUNNING & m_end = RUNNING
==>
begin
  Empty();
  b_end := IN_RESET;
  m_end := IN_RESET;
  tx_credit := 0;
  m_credit := 0;
  -- The manager keeps every flow whose INSERTED it has not seen.
  for f: Flow do
    if holding[f] = INSERTING then
      holding[f] := HOLDS_ESTAB;
    end;
    landed[f] := false;
    if estab[f] & holding[f] != HOLDS_ESTAB then
      closed[f] := true;
    end;
  end;
  resets := resets + 1;
end;

rule "block leaves reset"
  b_end = IN_RESET
==>
begin
  b_end := CLEARING;
  b_wait := CREDIT_WAIT;
  b_grant := RX_DEPTH;
  b_clear := CLEAR_TICKS;
  skew := 0;
  filter := FILTER_AFTER_RESET;
end;

rule "manager leaves reset"
  m_end = IN_RESET
==>
begin
  m_end := RUNNING;
  m_wait := CREDIT_WAIT;
  m_grant := MGR_DEPTH;
  skew := 0;
end;

-- One cycle of the reset timers. The second end leaves reset at most SKEW
-- ticks after the first.
rule "tick"
  Timing() & ((b_end = IN_RESET) = (m_end = IN_RESET) | skew < SKEW)
==>
begin
  if (b_end = IN_RESET) != (m_end = IN_RESET) then
    skew := skew + 1;
  else
    skew := 0;
  end;
  if b_end != IN_RESET then
    if b_clear > 0 then
      b_clear := b_clear - 1;
      if b_clear = 0 then
        b_end := RUNNING;
      end;
    end;
    if b_wait > 0 then
      b_wait := b_wait - 1;
    elsif b_grant > 0 then
      b_grant := b_grant - 1;
      if m_end = RUNNING then
        assert m_credit < RX_DEPTH "receive credits above the queue depth";
        m_credit := m_credit + 1;
      end;
    end;
  end;
  if m_end != IN_RESET then
    if m_wait > 0 then
      m_wait := m_wait - 1;
    elsif m_grant > 0 then
      m_grant := m_grant - 1;
      if b_end != IN_RESET then
        assert tx_credit < MGR_DEPTH "transmit credits above the queue depth";
        tx_credit := tx_credit + 1;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "a key holds at most one way"
  forall v: Way do
    forall w: Way do
      (v < w & way[v].st != INVALID & way[w].st != INVALID & !way[v].other & !way[w].other)
      -> way[v].key != way[w].key
    end
  end;

invariant "a flow has one owner and an established flow keeps its deltas"
  OwnershipHolds();

liveness "the link drains with every credit back"
  b_end = RUNNING & m_end = RUNNING
  & forall i: 0..SLOTS-1 do pipe[i].kind = H_NONE end
  & forall i: 0..OUT_SLOTS-1 do !post[i].valid end
  & tx_count = 0 & rx_count = 0 & mq_count = 0
  & !send.active & sent_count = 0
  & tx_credit = MGR_DEPTH & m_credit = RX_DEPTH;
