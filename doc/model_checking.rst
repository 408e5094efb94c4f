Model checking
==============

The flow link and the flow table pipeline were model-checked before their RTL,
in two Murphi models that rumur turns into C verifiers:

* ``model/flow_link.m`` holds the messages between the slice and the flow
  manager, with beats, credits, queues, the transmit reservation, ownership of
  each flow and a core reset of both link ends.
* ``model/table_pipeline.m`` holds the table pipeline cycle by cycle (read at
  c14, compare and bypass at c15, update at c16, write at c17), with the SRAM
  read port, the cookie filter, manager operations, the forced slot, the clear
  and the stall.

Both models pass with the rules of the Interface specification and the five
changes listed under the flow link's decided rules. Each model has constants
that select a rule as written, and every counterexample below was found by
switching one of them back.

============== ============ ============ ========= =====================
Model          State size   States       Run time  Result
============== ============ ============ ========= =====================
flow link      313 bits     2,865,898    125 s     no error
table pipeline 187 bits     8,660,747    53 s      no error
============== ============ ============ ========= =====================

Run times are for two verifier threads on the development machine.

Running
-------

``make model`` runs both models outside CI. It needs the Debian package
``rumur`` and installs nothing. Without rumur it stops with a message. For
each model it copies the model into ``build/model/``, generates the C
verifier with ``rumur --deadlock-detection stuck --threads 2``, compiles it
with ``gcc -O2 -mcx16`` and runs it under a five-minute limit. The verifier's
output, with the counterexample trace when there is one, is in
``build/model/NAME.log``. A run that finds an error or runs past five minutes
fails the target.

Model constants are changed with ``MODEL_SET``, for example::

  make model MODEL_SET="EST_WAITS=false OUT_SLOTS=2"

Flow link model
---------------

Contents
~~~~~~~~

The block side holds one set of the table, the slots from capture to the
table update, the slots from the update to ``hdr_out``, the transmit queue
and the receive queue, both counted in beats. A header's table operation
(lookup, decision, write and message) is one step at the update, since the
pipeline model checks that step cycle by cycle. The manager side holds its
receive queue, one two-beat message in the making, what it holds of each flow
(nothing, an established copy, or an INSERT waiting for its INSERTED) and the
INSERTs that it has sent, oldest first.

Two flows are followed in full and are symmetric (a scalarset). A third kind
of entry stands for every other flow of the set: it takes a way, it can be
displaced with an EVICT, and the manager ignores it. The headers are:

================  ==========================================================
Header            Table operation
================  ==========================================================
SYN               none and no message (any header that needs no table access)
SYN, punted       none, MISS (client SYN while ``CTRL.ENABLE`` is clear)
other flow        an established entry of another flow takes a way
client ACK        cookie valid: hit, or MISS when the filter is recent, or a
                  pending entry
returned ACK      the same with metadata bit 19, which skips the filter
server SYN-ACK    pending to established with ESTABLISHED, or MISS
data              translated, hold on a pending entry, or MISS
RST               established entry deleted with EVICT (closed), or MISS
================  ==========================================================

The manager takes every beat and returns its credit, sends INSERT only for a
flow it holds established, may send DELETE for an established flow that it
does not hold, returns a filtered client ACK with bit 19 when it holds nothing
of the flow, and takes back the flow when INSERTED (or an EVICT with the
inserted flag) tells it that its oldest INSERT was written.

One core reset of both ends can come at any point. Both ends enter reset
together, leave it up to ``SKEW`` ticks apart, grant credits one per tick from
``CREDIT_WAIT`` ticks after their own release, and the block clears its table
for ``CLEAR_TICKS`` ticks.

=========================  ============  =====
Size                       Design        Model
=========================  ============  =====
ways, sets                 4, 512        2, 1
capture to table update    8 slots       2
table update to hdr_out    3 slots       1
transmit queue             24 beats      4
receive queue              8 beats       2
manager receive queue      not stated    1
credit wait, reset skew    32, 32        2, 2
table clear                256 cycles    4 ticks
headers per run            unbounded     7
=========================  ============  =====

What it leaves out
~~~~~~~~~~~~~~~~~~

* Rates. Link beats, credits and manager actions interleave freely with the
  slots, so every rate of the manager is covered, a slow one included.
* Ages. Any valid way can be the victim.
* Time slots. A cookie stays valid, and a filter entry stays recent once
  stamped. We rely on the stamp of a displaced entry never being older than
  the cookie of its flow, because the entry was written after the cookie was
  issued. The model does not cover the wrap of the 2-bit slot, after which an
  old cookie checks again.
* Flows end (RST, DELETE or a reset that loses their deltas) and are not
  opened again. A client sends no new SYN after its handshake ACK.
* A run admits at most 7 headers. With 8 the model has 9,090,000 states and
  the run goes past five minutes before its liveness check ends. One
  slot from the update to ``hdr_out`` is enough for every rule but the
  ESTABLISHED wait, which needs two and is checked in its counterexample run.

Properties
~~~~~~~~~~

====================  =====================================================
Property              Check
====================  =====================================================
ownership             A key holds at most one way. The deltas of an open
                      flow have at most one holder: an established way, an
                      EVICT on its way to the manager, or the manager's copy
                      until its INSERT is written.
data                  An established, open flow has exactly one holder, and
                      the block holds no pending entry for it.
order                 INSERTED and the inserted flag answer the oldest
                      INSERT. A MISS punted while its flow was established
                      reaches a manager that holds the deltas. ESTABLISHED
                      reaches the manager only after every hold verdict of
                      its flow has left ``hdr_out``.
unexpected messages   Beat 1 without beat 0 and beat 0 where beat 1 was due,
                      at both ends. A type that only the other end sends. An
                      INSERT of an entry that is not established. An EVICT
                      of a flow that the manager holds. ESTABLISHED for a
                      flow that the manager holds established.
queues and credits    No queue overflows, credits never exceed the queue
                      depth, and a slot sends at most one message.
deadlock              From every state the model can reach a state with every
                      queue and slot empty, no INSERT outstanding and every
                      credit back at its sender (rumur liveness). Deadlock
                      detection is also on.
====================  =====================================================

Rules we had to decide
~~~~~~~~~~~~~~~~~~~~~~

* ESTABLISHED enters the transmit queue at the table update, in slot order,
  and holds the head of the queue until its server ACK has been taken at
  ``hdr_out``. Messages of the direction then keep their order, and the
  messages behind it wait.
* Every admitted header reserves two transmit beats until its update. A
  manager operation in a header's slot uses that header's two beats. In an
  empty slot it needs two free beats beyond every reservation, and that
  reservation is counted before ``hdr_in_ready`` admits the next header.
* Ownership passes when the write lands. The manager keeps serving MISSes of
  a flow until INSERTED arrives, which is after every MISS punted before the
  write.
* After a core reset the manager treats every INSERT without its INSERTED as
  not written and keeps the flow. Flows whose deltas were only in the block
  are lost with the table, which is the purpose of the reset.
* The manager drops an EVICT of a pending entry and a MISS of the server
  SYN-ACK that follows it. The handshake restarts from the client's next ACK,
  and the server's repeated SYN-ACK completes it in the block.
* The manager returns at most one filtered ACK per flow, and returns the next
  only after the block has reported the flow with ESTABLISHED or an EVICT.
* ``flm_rx`` beats that arrive during the table clear are queued, and manager
  operations start after the clear.
* The clear leaves every filter entry stamped with the current slot.
* A punted SYN's slot carries no manager operation.

The last five are changes to the Interface specification. The release skew is
checked at its limit (skew equal to the credit wait).

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample is given as the directed test that it becomes. Keys F,
G1 to G4 fall in one set. "Fill the set" means that the other ways of F's set
hold established entries of other flows, so that the next new entry displaces
one of them or F.

1. **Manager INSERT during the table clear** (``RX_QUEUED_IN_CLEAR=false``,
   403,910 states, 8 s). The manager holds F established. Core reset of both
   ends. Credits come 32 cycles after release, while the clear runs for 256
   cycles, so the manager sends INSERT(F) at once. Its beat 0 arrives during
   the clear and is ignored, beat 1 arrives after the clear, and the receive
   queue starts with a beat 1. When both beats fall in the clear, INSERTED
   never comes and the manager's two credits never return. The test sends
   INSERT(F) as soon as the manager has two credits after the release and
   checks that F is written after the clear, INSERTED follows and all 8
   credits return.

2. **Two messages in one slot** (``PUNT_SLOT_USABLE=true``, 450,562 states,
   9 s). ``CTRL.ENABLE`` clear and the set full of established entries. The
   manager sends INSERT(F) for a key that is not in the set while client SYNs
   arrive back to back. The INSERT takes the slot of a punted SYN, which sends
   its MISS, and the INSERT displaces a victim with EVICT (inserted flag): two
   messages and three beats against a reservation of two, so a transmit queue
   filled to its reservations overflows. The test checks that the
   INSERT is written in a slot with no header or a header that sends nothing,
   or in the forced slot, and never next to a MISS.

3. **Filter cleared by a core reset** (``FILTER_AFTER_RESET=false``,
   2,967,238 states, 62 s). Handshake of F (client ACK, server SYN-ACK, server
   ACK and ESTABLISHED), then fill the set so that F is displaced: EVICT(F,
   established) and the manager holds F. Core reset of both ends. After the
   clear, a client segment of F whose ack is still the cookie ISN plus one,
   within the cookie's slots. The block finds a valid cookie and no recent
   filter entry and starts a second server handshake (verdict to-server, a
   pending entry) while the manager holds F's deltas. Client data of F is then
   held with no ESTABLISHED to come. The test expects verdict punt and a MISS.
   The handshake must fall in the first time slot after an earlier core reset,
   so that its cookie's slot (0) still checks after the second reset.

4. **Manager completes an evicted pending entry**
   (``MGR_COMPLETES_PENDING=true``, 130,419 states, 2 s). Client ACK of F
   gives a pending entry, a second client segment of F is held, and the set
   fills so that F's pending entry is displaced: EVICT(F, pending). The server
   SYN-ACK of F misses and is punted, and a manager that keeps the pending
   entry completes the handshake. A third client segment of F with the cookie
   ack then misses, the filter is not stamped because the displaced entry was
   pending, and the block makes a new pending entry and a second server SYN
   while the manager holds the deltas. The test drives this sequence and
   checks the block's side: after EVICT(F, pending) and the MISS of the
   SYN-ACK, the next client ACK of F goes to the server as a SYN. A manager
   model that follows the proposed rule drops both and lets the repeated
   SYN-ACK complete F in the block.

5. **Two returned ACKs** (``ONE_RETURN=false``, 354,877 states, 7 s). With a
   recent filter entry in F's set (after a core reset, or after an
   established displacement), client ACKs A1 and A2 of F arrive back to back,
   both with valid cookies, and both are punted. The manager holds nothing of
   F and returns both with bit 19. A1 makes a pending entry, the server
   SYN-ACK establishes F, and the set fills so that F is displaced:
   EVICT(F, established). A2 then arrives, skips the filter because of bit
   19, misses, and the block starts a second handshake for F while the
   manager holds its deltas. The test checks that the manager model returns
   A1 only and drops A2, and that the block then translates every later
   segment of F through the manager.

6. **ESTABLISHED ahead of a hold** (``EST_WAITS=false OUT_SLOTS=2``, 4,771
   states, under 1 s). Client ACK of F (pending), a client segment of F (hold),
   and the server SYN-ACK right behind it. Without the wait, ESTABLISHED
   reaches the manager while the hold header is still before ``hdr_out``,
   and the manager would release the held packets before the held one is in
   the buffer. The test holds ``hdr_out_ready`` low while the hold header is
   at the output and checks that ESTABLISHED leaves ``flm_tx`` only after the
   server ACK has been taken.

7. **Release skew beyond the credit wait** (``SKEW=3 HEADERS=2``, 1,573
   states, under 1 s). The block leaves reset, the manager end three ticks
   later with a credit wait of two. The block's first credit arrives while the
   manager end is still in reset, and the manager never reaches its full
   credit count, which the liveness property reports. The test releases the
   two ends exactly 32 cycles apart, in both orders, and checks that the
   manager model counts all 8 credits of the receive queue and the block
   sends as many beats as the manager model granted.

The alternative to change 4, stamping the filter also when a pending entry is
displaced and letting the manager complete the handshake, also passes
(``MGR_COMPLETES_PENDING=true FILTER_ON_PENDING=true``, 3,327,928 states,
134 s).

Table pipeline model
--------------------

Contents
~~~~~~~~

The model steps one ``core_clk`` cycle at a time. In an A cycle (phase 0) the
slot at c14 reads its set and the slot at c16 takes its decision. In a B
cycle (phase 1) the slot at c15 compares, with the bypass from the write in
flight, and the slot at c16 moves to c17 and writes. Slots move on at the end
of every advancing B cycle, so headers are two cycles apart. A stalled cycle
moves nothing and every SRAM repeats its last access as a read.

The tables are the ways' SRAM words (key, state and age, both macros of a way
as one word) with registered read data, and the cookie filter entries in
flops. The read port's output is unknown after a cycle without chip enable, as
in the macro model. A reference table, updated at c16 in header order, gives
the value that every compare must see.

Set 0 holds key K0 and the other flows of the set, set 1 holds key K2, so
consecutive operations fall on one set or on two. Headers are a client ACK
with a valid cookie, a server SYN-ACK (which also stands for any hit that
refreshes the age), an RST, an entry of another flow, and a header that needs
no table access. Manager operations are INSERT and DELETE, from a one-entry
receive queue, taken into a slot whose header needs no table access. The
epoch can move on once, so ages differ and the victim choice depends on them.
The run starts as a core reset ends, with old data in the macros: the clear
writes one word of every way per cycle, and nothing is admitted until it ends.

==============================  ============  =====
Size                            Design        Model
==============================  ============  =====
ways, sets                      4, 512        2, 2
c0 to c14                       7 slots       1
c17 to hdr_out                  3 slots       1
forced slot after               256 slots     2
table clear                     256 cycles    4
headers, manager operations     unbounded     4, 2
stalled cycles, epoch changes   unbounded     2, 1
==============================  ============  =====

What it leaves out
~~~~~~~~~~~~~~~~~~

* Banks. A way's two banks (set bit 0) are one macro, because reads fall in A
  cycles and writes in B cycles whichever bank they use.
* Link messages and transmit reservations. A waiting manager operation is
  taken as soon as a slot allows, as if its two transmit beats were always
  there. The flow link model covers the reservations.
* Time slots of the filter. A stamped entry stays recent.
* A reset in mid-traffic. The pipeline empties at the reset, so the run
  starts at its end.
* A stall may come in any cycle while a header is in the pipeline, which
  covers every stall that ``hdr_out`` can cause and more.

Properties
~~~~~~~~~~

==========================  ================================================
Property                    Check
==========================  ================================================
data                        At c15 every compare, after the bypass, equals
                            the reference set. At c16 every update reads the
                            filter entry that the reference holds.
unknown data                No compare uses read data after a cycle without
                            chip enable.
operations                  Every table operation is applied exactly once, at
                            c16, before it leaves c17.
clear                       No table read while the clear writes.
forced slot                 A manager operation waits at most
                            ``FORCE_SLOTS`` slots plus the slots from c0 to
                            c14, 263 slots at full size. The bound is exact:
                            one less fails.
deadlock                    Deadlock detection. The cycle rules are always
                            enabled, so progress is the wait bound and the
                            applied-once check.
==========================  ================================================

Rules we had to decide
~~~~~~~~~~~~~~~~~~~~~~

* The bypass replaces the read data of the way being written with the
  written entry whenever the sets match, whatever the keys. A new entry
  written into an invalid way, a deletion and a displacement all need it.
* The filter flops are read at c16. The write of the slot before lands at
  the end of that slot's c17, which is the cycle before, so no bypass is
  needed for them.
* During a stall every SRAM repeats its last access as a read, as the
  pipeline conventions require. The compare then finds the data of its own
  read even when the stall falls between c14 and c15.
* The clear writes in both phases and reads nothing. Manager operations are
  not taken until it ends, and the first read comes in the A cycle after its
  last write.
* A hit rewrites the age only on an established entry, with the epoch as it
  is at c16.
* The waiting count behind the forced slot counts advancing slots only and
  restarts when an operation is taken. A forced slot is an empty slot that
  reaches c14 seven slots later.

Counterexamples
~~~~~~~~~~~~~~~

These runs take one rule away and show that the properties catch its loss.
None is a fault of the specification. Each becomes a directed test.

========================================  =========  ====================================
Rule taken away                           States     Directed test
========================================  =========  ====================================
bypass (``BYPASS=false``)                 7,315      two client ACKs of one flow in
                                                     consecutive slots: the second must
                                                     hit the pending entry (hold)
bypass on a key match only                1,498      INSERT(F) into an empty way, a
(``BYPASS_WHOLE_WAY=false``)                         header of F in the next slot must
                                                     hit it
SRAM repeat in a stall                    733        a header with table access, then
(``STALL_REPEATS_READ=false``)                       ``hdr_out_ready`` low so that the
                                                     cycle after its c14 stalls
filter read at c16                        125,371    an established entry displaced in
(``FILTER_READ_AT_C16=false``)                       one slot, a client ACK with a valid
                                                     cookie in the same filter entry in
                                                     the next slot must be punted
no manager operation during the clear     25         INSERT queued as the clear starts,
(``CLEAR_BLOCKS_OPS=false``)                         written only after it
forced slot (``FORCED_SLOT=false``)       318,924    INSERT waiting under back-to-back
                                                     headers that all need the table:
                                                     written within 263 slots, with
                                                     ``FORCED`` counting one
========================================  =========  ====================================
