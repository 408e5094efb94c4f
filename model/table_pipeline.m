const
  WAYS: 2;
  SETS: 2;
  PRE_SLOTS: 1;              -- slots from capture to the table read
  POST_SLOTS: 1;             -- slots from the table write to hdr_out
  RX_DEPTH: 1;               -- manager operations queued
  FORCE_SLOTS: 2;            -- waiting slots before a forced slot
  CLEAR_CYCLES: 4;           -- one word of every macro per cycle, longer than a slot
  HEADERS: 4;                -- headers admitted in one run
  MGR_OPS: 2;                -- manager operations in one run
  STALLS: 2;                 -- stalled cycles in one run
  EPOCH_MOVES: 1;
  WAIT_BOUND: FORCE_SLOTS + PRE_SLOTS;

  -- RULE CHOICES
  -- Each counterexample of the notes comes back with one of these changed.
  BYPASS: true;              -- c15 takes the c17 write of the slot before
  BYPASS_WHOLE_WAY: true;    -- the written way replaces the read way, key or not
  STALL_REPEATS_READ: true;  -- a stalled SRAM repeats its last access as a read
  FILTER_READ_AT_C16: true;  -- the filter flops are read in the update cycle
  CLEAR_BLOCKS_OPS: true;    -- no manager operation is taken while the clear runs
  FORCED_SLOT: true;         -- hdr_in_ready low for one slot after FORCE_SLOTS of waiting

type
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
  SetIndex: 0..SETS-1;

  -- K0 and KO share set 0 and K2 is alone in set 1. KO stands for every
  -- other flow of set 0.
  Key: enum { K0, K2, KO };
  EntryState: enum { INVALID, PENDING, ESTAB };
  Entry: record
    st: EntryState;
    key: Key;
    age: 0..1;
  end;
  SetData: array [Way] of Entry;

  Kind: enum {
    O_NONE,                  -- empty slot
    O_FREE,                  -- header that needs no table access and sends nothing
    O_ACK,                   -- client ACK with a valid cookie
    O_SYNACK,                -- also a hit on an established entry
    O_RST,
    O_OTHER,                 -- another flow of set 0 is written established
    O_INSERT,                -- manager operations
    O_DELETE
  };

  -- one slot: the header and the table operation that rides with it
  Slot: record
    hdr: Kind;               -- O_NONE, O_FREE or a header with table access
    op: Kind;                -- table operation, O_NONE when there is none
    key: Key;
    applied: boolean;
  end;

  Write: record
    valid: boolean;
    set: SetIndex;
    way: Way;
    e: Entry;
    stamp: boolean;          -- also stamp the set's filter entry
  end;

var
  phase: 0..1;
  epoch: 0..1;

  -- TABLES
  mem: array [SetIndex] of SetData;          -- one macro per way, word = set
  filter: array [SetIndex] of boolean;

  -- SRAM read port
  rd_out: SetData;
  rd_ok: boolean;                            -- rd_out is not unknown
  last_set: SetIndex;                        -- address of the last access
  last_ok: boolean;

  -- PIPELINE
  pre: array [0..PRE_SLOTS-1] of Slot;       -- pre[PRE_SLOTS-1] reads next
  rd: Slot;                                  -- c14 in phase 0, c15 in phase 1
  wr: Slot;                                  -- c16 in phase 0, c17 in phase 1
  cmp: SetData;                              -- compare result, c15 to c16
  filter_c15: boolean;
  write: Write;                              -- decided at c16, written at c17
  post: array [0..POST_SLOTS-1] of Slot;

  -- MANAGER OPERATIONS, FORCED SLOT, CLEAR
  rxq: array [0..RX_DEPTH-1] of Slot;
  rx_count: 0..RX_DEPTH;
  wait: 0..FORCE_SLOTS;
  force: boolean;
  op_wait: 0..WAIT_BOUND;
  clearing: 0..CLEAR_CYCLES;

  -- REFERENCE: the table with every operation applied in order at c16
  gold: array [SetIndex] of SetData;
  gold_filter: array [SetIndex] of boolean;
  headers_left: 0..HEADERS;
  ops_left: 0..MGR_OPS;
  stalls_left: 0..STALLS;
  epoch_moves_left: 0..EPOCH_MOVES;

-- HELPERS

function SetOf(k: Key): SetIndex;
begin
  if k = K2 then
    return 1;
  end;
  return 0;
end;

function IsTableOp(k: Kind): boolean;
begin
  return k != O_NONE & k != O_FREE;
end;

procedure EmptySlot(var s: Slot);
begin
  undefine s;
  s.hdr := O_NONE;
  s.op := O_NONE;
end;

function Busy(): boolean;
begin
  return exists i: 0..PRE_SLOTS-1 do pre[i].hdr != O_NONE end
       | rd.hdr != O_NONE | wr.hdr != O_NONE
       | exists i: 0..POST_SLOTS-1 do post[i].hdr != O_NONE end;
end;

procedure Invalidate(var d: SetData);
begin
  for w: Way do
    undefine d[w];
    d[w].st := INVALID;
  end;
end;

-- UPDATE, c16: the new entry and the way it goes to

function Hit(d: SetData; k: Key): WayOrNone;
begin
  for w: Way do
    if d[w].st != INVALID then
      if d[w].key = k then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

-- Lowest invalid way, else the oldest age, lowest way on a tie.
function Victim(d: SetData): Way;
var best: Way;
begin
  for w: Way do
    if d[w].st = INVALID then
      return w;
    end;
  end;
  best := 0;
  for w: Way do
    if d[w].age != epoch & d[best].age = epoch then
      best := w;
    end;
  end;
  return best;
end;

procedure WriteWay(set: SetIndex; w: Way; e: Entry; stamp: boolean; var out: Write);
begin
  out.valid := true;
  out.set := set;
  out.way := w;
  out.e := e;
  out.stamp := stamp;
end;

procedure Place(d: SetData; set: SetIndex; e: Entry; var out: Write);
var w: Way;
begin
  w := Victim(d);
  WriteWay(set, w, e, d[w].st = ESTAB, out);
end;

procedure Decide(op: Kind; k: Key; d: SetData; stamped: boolean; var out: Write);
var h: WayOrNone;
var e: Entry;
var set: SetIndex;
var refresh: boolean;
begin
  undefine out;
  out.valid := false;
  set := SetOf(k);
  h := Hit(d, k);
  refresh := false;
  if h != WAYS then
    refresh := d[h].st = ESTAB & d[h].age != epoch;
  end;
  e.st := ESTAB;
  e.key := k;
  e.age := epoch;
  switch op
  case O_ACK:
    if h != WAYS then
      if refresh then
        WriteWay(set, h, e, false, out);
      end;
    elsif !stamped then
      e.st := PENDING;
      Place(d, set, e, out);
    end;
  case O_SYNACK:
    if h != WAYS then
      if d[h].st = PENDING | refresh then
        WriteWay(set, h, e, false, out);
      end;
    end;
  case O_RST, O_DELETE:
    if h != WAYS then
      if d[h].st = ESTAB | op = O_DELETE then
        undefine e;
        e.st := INVALID;
        WriteWay(set, h, e, false, out);
      end;
    end;
  case O_OTHER:
    Place(d, set, e, out);
  case O_INSERT:
    if h != WAYS then
      WriteWay(set, h, e, false, out);
    else
      Place(d, set, e, out);
    end;
  end;
end;

-- START AND RESET

procedure Restart();
begin
  phase := 0;
  for i := 0 to PRE_SLOTS - 1 do
    EmptySlot(pre[i]);
  end;
  EmptySlot(rd);
  EmptySlot(wr);
  for i := 0 to POST_SLOTS - 1 do
    EmptySlot(post[i]);
  end;
  undefine cmp;
  undefine filter_c15;
  undefine write;
  write.valid := false;
  undefine rd_out;
  rd_ok := false;
  undefine last_set;
  last_ok := false;
  for i := 0 to RX_DEPTH - 1 do
    EmptySlot(rxq[i]);
  end;
  rx_count := 0;
  wait := 0;
  force := false;
  op_wait := 0;
  for s: SetIndex do
    Invalidate(gold[s]);
    gold_filter[s] := false;
    filter[s] := false;
  end;
end;

-- The run starts as a core reset ends: the macros hold old data and the
-- clear has not run.
startstate "reset ends"
begin
  Restart();
  for s: SetIndex do
    for w: Way do
      mem[s][w].st := ESTAB;
      mem[s][w].key := KO;
      mem[s][w].age := 0;
    end;
  end;
  clearing := CLEAR_CYCLES;
  epoch := 0;
  headers_left := HEADERS;
  ops_left := MGR_OPS;
  stalls_left := STALLS;
  epoch_moves_left := EPOCH_MOVES;
end;

-- A CYCLE: read at c14, update at c16

rule "A cycle"
  phase = 0
==>
var d: SetData;
begin
  -- The clear writes one word of every way per cycle and reads nothing.
  if clearing > 0 then
    Invalidate(mem[(CLEAR_CYCLES - clearing) % SETS]);
    last_set := (CLEAR_CYCLES - clearing) % SETS;
    last_ok := true;
    undefine rd_out;
    rd_ok := false;
    clearing := clearing - 1;
    assert !IsTableOp(rd.op) "table read during the clear";
  elsif IsTableOp(rd.op) then
    rd_out := mem[SetOf(rd.key)];
    rd_ok := true;
    last_set := SetOf(rd.key);
    last_ok := true;
  else
    undefine rd_out;
    rd_ok := false;
  end;

  if IsTableOp(wr.op) then
    assert !wr.applied "operation applied twice";
    if FILTER_READ_AT_C16 then
      assert filter[SetOf(wr.key)] = gold_filter[SetOf(wr.key)] "update reads a stale filter entry";
      Decide(wr.op, wr.key, cmp, filter[SetOf(wr.key)], write);
    else
      assert filter_c15 = gold_filter[SetOf(wr.key)] "update reads a stale filter entry";
      Decide(wr.op, wr.key, cmp, filter_c15, write);
    end;
    if write.valid then
      gold[write.set][write.way] := write.e;
      if write.stamp then
        gold_filter[write.set] := true;
      end;
    end;
    wr.applied := true;
  end;
  phase := 1;
end;

-- B CYCLE: compare at c15, write at c17, then every slot moves on

ruleset k: Kind; key: Key do
  rule "B cycle"
    phase = 1
    & (k = O_NONE | (headers_left > 0 & clearing = 0 & !force))
    & k != O_INSERT & k != O_DELETE
    & ((k = O_NONE | k = O_FREE) -> key = K0)
    & (k = O_OTHER -> key = KO)
    & (k != O_OTHER -> key != KO)
    & (key = K2 -> k = O_ACK)
  ==>
  var d: SetData;
  var taken: boolean;
  var i: 0..PRE_SLOTS + POST_SLOTS + RX_DEPTH;
  begin
    -- compare
    if IsTableOp(rd.op) then
      assert rd_ok "compare on unknown read data";
      d := rd_out;
      if BYPASS & write.valid then
        if write.set = SetOf(rd.key) then
          if BYPASS_WHOLE_WAY then
            d[write.way] := write.e;
          elsif write.e.st != INVALID then
            if d[write.way].st != INVALID then
              if d[write.way].key = write.e.key then
                d[write.way] := write.e;
              end;
            end;
          end;
        end;
      end;
      assert d = gold[SetOf(rd.key)] "compare does not see the latest write of its set";
      filter_c15 := filter[SetOf(rd.key)];
    end;

    -- write
    if clearing > 0 then
      Invalidate(mem[(CLEAR_CYCLES - clearing) % SETS]);
      last_set := (CLEAR_CYCLES - clearing) % SETS;
      last_ok := true;
      clearing := clearing - 1;
      undefine rd_out;
      rd_ok := false;
    elsif write.valid then
      rd_out := mem[write.set];
      rd_ok := true;
      mem[write.set][write.way] := write.e;
      if write.stamp then
        filter[write.set] := true;
      end;
      last_set := write.set;
      last_ok := true;
    else
      undefine rd_out;
      rd_ok := false;
    end;
    if IsTableOp(wr.op) then
      assert wr.applied "operation left the table unapplied";
    end;

    -- every slot moves on
    i := POST_SLOTS - 1;
    while i > 0 do
      post[i] := post[i - 1];
      i := i - 1;
    end;
    EmptySlot(post[0]);
    post[0].hdr := wr.hdr;
    wr := rd;
    cmp := d;
    if !IsTableOp(wr.op) then
      undefine cmp;
      undefine filter_c15;
    end;
    undefine write;
    write.valid := false;

    -- a manager operation takes a slot whose header needs no table access
    rd := pre[PRE_SLOTS - 1];
    taken := false;
    if rx_count > 0 & !IsTableOp(rd.op) & !(CLEAR_BLOCKS_OPS & clearing > 0) then
      rd.op := rxq[0].op;
      rd.key := rxq[0].key;
      taken := true;
      i := 0;
      while i + 1 < RX_DEPTH do
        rxq[i] := rxq[i + 1];
        i := i + 1;
      end;
      EmptySlot(rxq[RX_DEPTH - 1]);
      rx_count := rx_count - 1;
    end;
    if IsTableOp(rd.op) then
      rd.applied := false;
    end;

    -- admission, held off in a forced slot
    i := PRE_SLOTS - 1;
    while i > 0 do
      pre[i] := pre[i - 1];
      i := i - 1;
    end;
    EmptySlot(pre[0]);
    if k != O_NONE then
      pre[0].hdr := k;
      if k != O_FREE then
        pre[0].op := k;
        pre[0].key := key;
      end;
      headers_left := headers_left - 1;
    end;
    force := false;

    -- waiting for table access
    if taken | rx_count = 0 then
      wait := 0;
      op_wait := 0;
    else
      assert op_wait < WAIT_BOUND "manager operation waited past its bound";
      op_wait := op_wait + 1;
      if wait + 1 = FORCE_SLOTS then
        wait := 0;
        force := FORCED_SLOT;
      else
        wait := wait + 1;
      end;
    end;
    phase := 0;
  end;
endruleset;

-- STALL: nothing moves, and every SRAM repeats its last access as a read

rule "stall"
  Busy() & stalls_left > 0
==>
begin
  stalls_left := stalls_left - 1;
  if STALL_REPEATS_READ & last_ok then
    rd_out := mem[last_set];
    rd_ok := true;
  else
    undefine rd_out;
    rd_ok := false;
  end;
end;

-- ENVIRONMENT

ruleset k: Kind; key: Key do
  rule "manager operation arrives"
    (k = O_INSERT | k = O_DELETE) & key = K0 & ops_left > 0 & rx_count < RX_DEPTH
  ==>
  begin
    rxq[rx_count].hdr := O_NONE;
    rxq[rx_count].op := k;
    rxq[rx_count].key := key;
    rx_count := rx_count + 1;
    ops_left := ops_left - 1;
  end;
endruleset;

rule "epoch moves on"
  epoch_moves_left > 0
==>
begin
  epoch_moves_left := epoch_moves_left - 1;
  epoch := 1 - epoch;
end;

-- PROPERTIES

-- The cycle rules are always enabled, so the run cannot stop. Progress is
-- checked by the wait bound of manager operations and by the check that
-- every operation is applied before it leaves the table stages, both
-- assertions above.
