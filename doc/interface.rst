Interface
=========

Tuttlingen-SYNP is one slice of the scrubbing chip: the TCP SYN proxy and
sequence translator for one 400GbE port. It takes one 128-byte header every two
``core_clk`` cycles from the parser, and returns it rewritten or replaced, with
a verdict, to the deparser after a fixed latency. This page gives everything
that is seen at the ports and registers. The testbench and the reference model
are written from it.

Clocks and resets
-----------------

``core_clk`` runs at 1.2 GHz (833.3 ps). ``cfg_clk`` is ``core_clk`` through a
clock gate whose enable is the ``cfg_clken`` input, which the chip's clock
generator asserts in every other ``core_clk`` cycle, so ``cfg_clk`` runs at
600 MHz. The AXI4-Lite port is timed on ``cfg_clk``. Every other port is timed
on ``core_clk``. Stepping C0 runs at 1.25 GHz and 625 MHz (Steppings).

Both resets are active low, and asynchronous only in that a pin may change at
any time. Each pin is sampled on its own clock and synchronized by three
register stages, so a reset takes effect three cycles after the pin falls and
ends three cycles after the pin rises. Each reset must be held low for at least
four cycles of its own clock (eight ``core_clk`` cycles for ``cfg_rst_n``),
because a shorter pulse can be missed. Only the synchronized reset matters
below.

Ports
-----

============================  ====  =====  ==========================================================
Port                          Dir   Width  Function
============================  ====  =====  ==========================================================
``core_clk``                  in    1      core clock, 833.3 ps
``core_rst_n``                in    1      core domain reset, active low
``cfg_rst_n``                 in    1      register domain reset, active low
``cfg_clken``                 in    1      enable of the ``cfg_clk`` gate, high in every other cycle
``hdr_in_valid``              in    1      header beat offered
``hdr_in_ready``              out   1      header beat accepted when valid and ready are both high
``hdr_in_data``               in    512    header bytes of the beat
``hdr_in_meta``               in    64     metadata, read on beat 0 only
``hdr_in_last``               in    1      set on beat 1
``hdr_out_valid``             out   1      header beat offered
``hdr_out_ready``             in    1      beat taken when valid and ready are both high
``hdr_out_data``              out   512    header bytes of the beat
``hdr_out_meta``              out   64     metadata with verdict, the same on both beats
``hdr_out_last``              out   1      set on beat 1
``flm_tx_valid``              out   1      link beat to the flow manager
``flm_tx_data``               out   128    link beat
``flm_tx_credit``             out   1      one credit returned for the receive queue
``flm_rx_valid``              in    1      link beat from the flow manager
``flm_rx_data``               in    128    link beat
``flm_rx_credit``             in    1      one credit returned for the transmit queue
``axi_*``                     both  --     AXI4-Lite slave, 12-bit address, 32-bit data, no PROT
``scan_en``                   in    1      scan shift enable, low in functional mode; holds ``flm_tx_*`` low
``scan_in``                   in    16     scan chain inputs
``scan_out``                  out   16     scan chain outputs
============================  ====  =====  ==========================================================

Header transfer
---------------

A header is exactly two beats of 64 bytes. Header byte ``k`` (0 to 127) is
``data[8*(k%64)+7 : 8*(k%64)]`` of beat ``k/64``. Fields inside the header are
in network byte order, so the first byte of a field has the lowest ``k``.
``last`` is low on beat 0 and high on beat 1.

The input port is valid/ready. ``hdr_in_ready`` depends only on registered
state. The pipeline works in slots of two advancing cycles. Beat 0 can be
accepted in any cycle. Beat 1 is accepted only in the first cycle of a slot. The
parser may leave gaps between beats: beat 0 waits in the capture register until
beat 1 is accepted, and the header's schedule starts with that acceptance. ``hdr_in_ready`` is also low

* while the core domain is in reset and for 257 cycles after it ends (the
  table clear of 256 cycles and one more),
* while the pipeline is stalled,
* while the transmit queue could not take two beats for every slot in flight
  (see Flow link),
* for one slot after a flow-manager operation has waited 256 slots for table
  access (a forced slot).

A header that breaks the framing (beat 0 with ``last`` high, or beat 1 with
``last`` low) is a framing error. A one-beat header is completed with a beat of
zeros, and it starts its schedule in the first slot after its acceptance that
none of the conditions listed for ``hdr_in_ready`` holds back.
After a beat 1 with ``last`` low, further beats are taken and discarded up to and
including the next one with ``last`` high. The header leaves with
verdict drop and is counted in ``FRAMING``.

Output beats leave in order, beat 0 then beat 1, each held until taken. Both
beats carry the same metadata. Every header leaves exactly once.

Latency
-------

Beat 0 of a header is first valid at ``hdr_out`` exactly 23 advancing cycles
after the cycle in which its beat 1 was accepted at ``hdr_in`` (for a one-beat
header, after the first cycle of the slot in which it starts). A cycle in which
the pipeline is stalled does not count. The latency is the same for every
header and verdict. The bench reports it as ``FIGURE latency_cycles``.

Stall
-----

The pipeline stalls in the cycle after one in which ``hdr_out_valid`` is high and
``hdr_out_ready`` low, and in no other cycle. A stalled pipeline holds every
register, and the slot phase pauses. A sink that waits for valid before it
raises ready therefore never deadlocks the block. One beat that was already on
its way to the output is kept in a skid register, so no beat is lost or
repeated.

Metadata
--------

=========  =======================================================================
Bits       Input (beat 0)
=========  =======================================================================
[7:0]      L3 offset: byte of the IPv4 header within the header
[15:8]     L4 offset: byte of the TCP header within the header
[16]       the parser found IPv4
[17]       the parser found TCP in IPv4
[18]       direction: 0 from the client (outside) side, 1 from the server side
[19]       returned by the flow manager: the cookie filter is skipped (see Table)
[59:20]    opaque, passed through (packet buffer reference)
[63:60]    ignored
=========  =======================================================================

The output metadata is the input's with bits [63:60] set to the verdict. A
framing error with a one-beat header keeps that beat's metadata.

=====  ==========  =============================================================
Code   Verdict     Meaning for the deparser
=====  ==========  =============================================================
0      pass        send on unchanged
1      reflect     send the header (a SYN-ACK) back out of the port, drop the payload
2      to-server   send the header (a server SYN or server ACK) to the server, drop the payload
3      translated  send on with the rewritten header
4      punt        hand the packet to the flow manager (a MISS message went on the link)
5      hold        keep the packet until the flow manager releases it
6      drop        discard the packet
=====  ==========  =============================================================

A header with verdict pass, punt, hold or drop leaves unchanged but for the
verdict bits (a one-beat header with its zero beat).

Parsing
-------

A header is TCP when metadata bits 16 and 17 are both set. It is malformed
when the TCP data offset is below 5, when the TCP header (data offset times 4)
runs past byte 127, or when an option is cut off by the end of the TCP header
(a length below 2, or a kind other than 0 and 1 with its length past the end).
Option kind 0 ends the walk. Options are read from the first 40 bytes after the
20-byte TCP header.

================  ====  ==============  ==========================================
Option            Kind  Length          Used
================  ====  ==============  ==========================================
MSS               2     4               value
window scale      3     3               shift, values over 14 read as 14
SACK-permitted    4     2               present
SACK              5     10, 18, 26, 34  one to four blocks, edges translated
timestamps        8     10              TSval and TSecr
================  ====  ==============  ==========================================

An option of a known kind with another length is skipped as unknown. Where a
kind appears twice, the first with a valid length is used.

Flags give the class: SYN (SYN set, ACK clear), SYN-ACK (SYN and ACK set), ACK
(SYN clear, ACK set) and other (SYN and ACK clear).

The flow key is oriented to the client: ``{client IP, server IP, client port,
server port}`` (96 bits). From the client side that is ``{src IP, dst IP, src
port, dst port}``, from the server side ``{dst IP, src IP, dst port, src port}``.

Verdicts
--------

Decisions are taken in this order.

=============================================  =====================================================
Header                                         Action and verdict
=============================================  =====================================================
framing error                                  drop
not TCP                                        pass
TCP, malformed                                 drop
server side, SYN                               pass, no table access
client side, SYN, ``CTRL.ENABLE`` clear        punt, MISS
client side, SYN                               reflect as SYN-ACK with a cookie, no table access
any other TCP, table hit on an established     translated; an RST also deletes the entry and sends
entry                                          EVICT with the closed flag
server side SYN-ACK, hit on a pending entry    to-server as the server ACK; the entry becomes
                                               established; ESTABLISHED is sent
any other TCP, hit on a pending entry          hold
client side ACK, miss, cookie valid, enabled,  to-server as the server SYN; a pending entry is
not filtered                                   inserted (a valid victim sends EVICT)
any other miss                                 punt, MISS
=============================================  =====================================================

Cookie
------

The MAC is SipHash-2-4 with a 128-bit key over 13 bytes: client IP, server IP,
client port, server port (network order) and the slot number as one byte. Key
word 0 holds key bytes 0 to 3, with byte 0 in bits [7:0]; the 128-bit key is
``{KEYn_3, KEYn_2, KEYn_1, KEYn_0}`` read as a little-endian byte string, as in
the algorithm's paper.

The ISN of the SYN-ACK is built from the MAC ``m`` (64 bits), the current slot
``s``, the MSS index ``i`` and the client's ISN ``c``:

* ``isn[31:30] = s``
* ``isn[29:0] = ({i ^ m[29:27], m[26:0]} + c[29:0]) mod 2^30``

The MSS index is the highest ``i`` whose ``MSS[i]`` is at most the client's
MSS, or 0 when none is, or when the client sent no MSS option. When the SYN
has timestamps, the SYN-ACK's TSval is ``{ts[31:6], w[3:0], p, e}`` with ``ts``
the block's timestamp counter, ``w`` the client's window scale (15 when absent),
``p`` SACK-permitted and ``e`` ECN (the SYN had ECE and CWR set).

An ACK of the client side that misses carries ``ack - 1`` as the cookie and
``seq - 1`` as the client ISN. Its slot ``s = cookie[31:30]`` must be the
current slot or the one before it. The MAC is computed with the key that was
current in slot ``s`` (see KEY_PTR). With ``v = (cookie[29:0] - isn[29:0]) mod
2^30`` the cookie is valid when ``v[26:0] = m[26:0]``, and then ``i = v[29:27] ^
m[29:27]``. Window scale, SACK-permitted and ECN come from the low six bits of
the ACK's TSecr when it has timestamps; otherwise the server SYN offers the MSS
alone.

Built headers
-------------

Every built header keeps the bytes that it does not name. In the TCP header the
data offset byte carries zero reserved bits, and a built TCP header that runs
past byte 127 is cut there, while its checksum covers the whole header. Swapping the L2
addresses means exchanging bytes 0 to 5 with 6 to 11, and is done only when the
L3 offset is 14 or more. IPv4 and TCP checksums are correct for the new header
(the TCP checksum covers the pseudo-header and the new TCP header, with no
payload).

SYN-ACK (reflect), from the client's SYN:

* L2 swapped, IPv4 addresses swapped, TTL 64, total length IHL*4+40
* ports swapped, seq = cookie ISN, ack = SYN seq + 1, data offset 10, flags
  SYN and ACK (and ECE when ECN), window 65535, urgent 0
* options, 20 bytes: MSS ``MSS[i]``; then with timestamps SACK-permitted (or
  two NOPs), timestamps (TSval as above, TSecr the SYN's TSval), a NOP and window
  scale ``CTRL.WSCALE`` (or four NOPs when the SYN had none); without timestamps
  16 NOPs follow the MSS.

Server SYN (to-server), from the client's ACK with a valid cookie:

* L2, addresses and ports unchanged, total length IHL*4+40
* seq = ACK seq - 1, ack 0, data offset 10, flags SYN (and ECE and CWR when
  ECN), window from the ACK, urgent 0
* options: MSS ``MSS[i]``; with timestamps SACK-permitted (or two NOPs),
  timestamps (TSval the ACK's TSval, TSecr 0), NOP and window scale ``w`` (or
  four NOPs when ``w`` is 15); without timestamps 16 NOPs.

Server ACK (to-server), from the server's SYN-ACK on a pending entry:

* L2, addresses and ports swapped, TTL 64, total length IHL*4+20 (IHL*4+32 when
  the SYN-ACK has timestamps)
* seq = SYN-ACK ack, ack = SYN-ACK seq + 1, data offset 5 (8), flags ACK,
  window the client window held in the entry, urgent 0
* when the SYN-ACK has timestamps: two NOPs and timestamps, TSval the SYN-ACK's
  TSecr and TSecr the SYN-ACK's TSval.

Translation (translated), on an established entry with sequence delta ``d`` and
timestamp delta ``t``:

* client side: ack + d (when ACK is set), every SACK edge + d, TSecr + t
* server side: seq - d, TSval - t
* the TCP checksum is updated incrementally for every changed word. Nothing
  else changes.

Flow table
----------

The table holds ``WAYS`` ways of 512 sets (2,048 flows at four ways). The set
is the low nine bits of the key's hash, an XOR fold of the 96-bit key into 9
bits (bit ``j`` is the XOR of key bits ``j``, ``j+9``, ``j+18`` and so on). A key
is in at most one way. An entry holds the key, a state (invalid, pending,
established), the sequence and timestamp deltas, both window scales, SACK and
timestamp flags, the client window and a four-bit age. A pending entry holds
the cookie ISN in place of the sequence delta and the cookie TSval (the ACK's
TSecr, or 0 when the ACK has no timestamps) in place of the timestamp delta. On completion ``d = server ISN - cookie ISN`` and ``t =
server TSval - cookie TSval`` (0 without timestamps).

A new entry takes the lowest invalid way, else the way with the oldest age
(largest ``epoch - age`` modulo 16, lowest way on a tie). A valid victim is sent
in an EVICT. The age is set to the epoch when an entry is written, and a hit on
a pending or established entry rewrites it only when the epoch has moved on.
A completed handshake keeps the entry's SACK and timestamp flags; the timestamp
delta is 0 unless both the entry and the SYN-ACK have timestamps. An INSERT
writes its entry as sent, with the age set to the epoch.

The table clear marks every filter entry with the current slot, because the
flow manager may hold flows of any set whose cookies still check. For two
slots after a core reset every client ACK with a valid cookie that misses is
therefore punted.

Cookie filter. When an established entry is displaced as a victim (not when it
is closed or deleted), the set's filter entry
(64 entries, indexed by set bits [5:0]) takes the current slot as its stamp.
A stamp filters in its own slot and in the next one, and never again. A client
ACK whose cookie is valid and whose set's filter entry filters is punted with a
MISS instead of starting a server handshake, unless metadata bit 19 is set. The flow manager returns such a header through
``hdr_in`` with bit 19 set when it does not hold the flow.

One header and one flow-manager operation never meet on one entry in a way
that changes the outcome: every table operation reads, compares against the
write of the slot before it, and writes within its own slot, in header order.

Flow link
---------

Each direction carries 128-bit beats with a credit per beat. A sender starts
with no credits. Each receiver grants its queue depth, one credit per cycle,
starting 32 cycles after its own reset ends, so that the two ends may leave
reset up to 32 cycles apart. The block's receive queue holds 8 beats and its
transmit queue 24.

============  =====  ======  ====================================================
Message       Type   Beats   Direction
============  =====  ======  ====================================================
MISS          1      1       block to manager: a punted header
EVICT         2      2       block to manager: an entry displaced or closed
ESTABLISHED   3      1       block to manager: the server handshake completed
INSERTED      4      1       block to manager: an INSERT has been written
INSERT        8      2       manager to block: write an entry
DELETE        9      1       manager to block: remove a key
============  =====  ======  ====================================================

Beat 0 of every message is ``{type[3:0], flags[3:0], class[1:0], dir, 21'b0,
key[95:0]}``. Class (0 other, 1 SYN, 2 SYN-ACK, 3 ACK) and direction are filled
in MISS and are zero in the other messages. Flags: bit 3 closed (EVICT of an
RST), bit 2 inserted (EVICT that also reports an INSERT written in the same
slot). Beat 1 of EVICT and INSERT is
``{32'b0, seq_delta[31:0], entry_low[63:0]}``, with ``entry_low`` laid out as
below.

=======  ==============================================================
Bits     ``entry_low`` field
=======  ==============================================================
[63:32]  timestamp delta (the cookie TSval while pending)
[31:16]  client window
[15:14]  state: 0 invalid, 1 pending, 2 established (2 in an INSERT)
[13:10]  age (the block writes the epoch in its place on an INSERT)
[9:6]    client window scale, 15 when absent
[5:2]    server window scale, 15 when absent
[1]      SACK permitted
[0]      timestamps
=======  ==============================================================

Rules:

* A slot sends at most one message. ``hdr_in_ready`` falls while the transmit
  queue, less the beats already reserved, has fewer than two beats free for
  every slot between capture and the table update, so no message is dropped.
* ESTABLISHED leaves only after beat 1 of the server ACK of its own slot has
  been taken at ``hdr_out``, so it follows every hold verdict of its flow. It
  waits at the head of the transmit queue, and the messages behind it wait with
  it, so the order of messages is kept.
* An INSERT is taken from the receive queue only when two transmit beats are
  reserved for it. An INSERT whose key is in the set overwrites that way. The
  manager inserts only established entries.
* A DELETE of a key that is not present does nothing. No message answers it.
* Manager operations are applied in the order in which they arrive, in slots
  whose header needs no table access. An INSERT
  takes only a slot that sends no message of its own (no header, a client SYN
  while ENABLE is set for it, server-side SYN, not TCP, framing error,
  malformed); a DELETE may take any client SYN slot. An INSERT reserves its
  two transmit beats from the cycle after it reaches the head of the receive
  queue, so headers admitted while it waits leave room for it. After 256
  slots of waiting, ``hdr_in_ready`` is held low for one slot, and the waiting
  operation takes the empty slot that this makes.
  Operations that arrive during the table clear wait in the receive queue until
  it ends. Every type but INSERT and DELETE is dropped on ``flm_rx`` and its
  credit returned.
* The manager takes every ``flm_tx`` beat for which it has granted a credit and
  returns its credits, whether or not it can send on ``flm_rx``. It postpones
  INSERTs instead.
* The manager drops the EVICT of a pending entry and does not complete that
  handshake; the client's next ACK starts it again.
* The manager returns at most one filtered client ACK of a flow (with metadata
  bit 19) until ESTABLISHED or an EVICT of that flow arrives.
* A waiting INSERT reserves its two transmit beats beyond the reservations
  already held, and ``hdr_in_ready`` counts them before it admits the next
  header. The filter is read in the update cycle (c16). An operation
  waits at most 263 slots (256 and the slots already in flight).
* Messages of one direction keep the order of the slots that made them.

Registers
---------

The AXI4-Lite port has 12-bit addresses and 32-bit data. It takes one read and
one write at a time; a write's address and data may come in either order.
Address bits [1:0] are ignored, and the byte strobes select the bytes of every
writable register. An address that is not listed reads 0 and ignores writes,
with OKAY, and so do the bits that the table below does not name. Registers
marked core are in the ``core_clk`` domain; a read of one while the core domain
is in reset returns 0 with SLVERR. A read returns the value written to its
register when it is accepted after both channels of the write, and the old value
when it is accepted no later than the later of the two.

=======  ============  ====  =============  ====================================================
Offset   Name          Acc   Reset          Function
=======  ============  ====  =============  ====================================================
0x000    ID            RO    0x53594E50     block identifier
0x004    CTRL          RW    0x00000070     [0] ENABLE, [7:4] WSCALE offered in SYN-ACKs
0x008    KEY_PTR       RW    0              [0] current MAC key
0x00C    SLOT_LEN      RW    0x00000400     [15:0] timestamp ticks per time slot, 0 reads as 1
0x010    TS_PRESCALE   RW    0x00124F7F     [23:0] core cycles per timestamp tick, less one
0x014    STATUS        RO    core           [1:0] slot, [5:2] epoch, [8] table clear running
0x018    REVISION      RO    stepping       [7:4] base layers, [3:0] metal stepping (C0 only)
0x020    KEY0_0..3     RW    0              MAC key 0, words 0 to 3 (0x020 to 0x02C)
0x030    KEY1_0..3     RW    0              MAC key 1, words 0 to 3 (0x030 to 0x03C)
0x040    MSS0..7       RW    see below      [15:0] MSS table (0x040 to 0x05C)
0x080    PASS          RO    core           verdict counters, 32 bits, wrap
0x084    REFLECT       RO    core
0x088    TO_SERVER     RO    core
0x08C    TRANSLATED    RO    core
0x090    PUNT          RO    core
0x094    HOLD          RO    core
0x098    DROP          RO    core
0x09C    MISS          RO    core           MISS messages queued
0x0A0    EVICT         RO    core           EVICT messages queued
0x0A4    INSERT        RO    core           INSERTs written
0x0A8    FRAMING       RO    core           framing errors
0x0AC    FORCED        RO    core           forced slots
=======  ============  ====  =============  ====================================================

MSS reset values, index 0 to 7: 536, 1220, 1360, 1400, 1440, 1452, 1460, 8960.
A read of ``STATUS`` or of a counter returns the value held in the last
``core_clk`` cycle of the ``cfg_clk`` cycle after its address handshake. A
verdict counter and ``FRAMING`` count a header when its beat 0 is taken at
``hdr_out``, and hold the new count from the third ``core_clk`` cycle after the
one in which the beat is taken. ``MISS`` and ``EVICT`` count a message when the
table update of its slot (c16, 16 advancing cycles after the slot's beat 1 is
accepted) queues it, before it is sent, and ``INSERT`` counts in the update that
writes the entry. These three hold the new count from the second ``core_clk``
cycle after the update. ``FORCED`` holds it from the cycle after the forced slot
starts.

Time. The timestamp counter ``ts`` (32 bits) counts in steps of ``TS_PRESCALE +
1`` core cycles. The slot (2 bits) and the epoch (4 bits) advance together every
``SLOT_LEN`` ticks. At each slot boundary ``KEY_PTR`` is latched into a
four-entry table indexed by the new slot, so a pointer write takes effect at a
slot boundary after its data is accepted and no later than the first boundary
after its response. A SYN uses the key of the current slot, an ACK the key of
its cookie's slot. While the core domain is in reset, all four entries take
``KEY_PTR``. Software keeps a replaced key for two slot lengths.

A header that is inside the block while its key is written may use either
value, and one whose beat 1 is accepted after the write's response uses the new
key. Likewise a header that is inside the block while ENABLE, WSCALE or an MSS
entry changes, by a write or by ``cfg_rst_n``, may use the old or the new value
of that setting, and its MSS index and MSS value may come from different
versions of the table.

Resets
------

``core_rst_n`` alone: the pipeline empties and every header in flight is lost,
both link queues empty and the transmit credits return to zero, the time
counters restart, the counters return to zero, and the table is cleared in the
256 cycles after the reset ends. ``hdr_in_ready`` rises 257 cycles after the
reset ends, because admission is registered one cycle behind the clear.
``flm_rx`` beats are ignored during the reset; credits are granted as above, and
operations received during the clear wait for its end. Core registers read
SLVERR during the reset. Keys, MSS table and settings keep their values.

``cfg_rst_n`` alone: keys, MSS table and settings return to their reset values,
so ENABLE is clear, every SYN and every ACK that misses is punted, and
established flows are still translated. The AXI port accepts nothing
(``axi_awready``, ``axi_wready`` and ``axi_arready`` low) until the reset ends,
and the three readies are high in the first ``cfg_clk`` cycle after it.
Counters keep their values.

Steppings
---------

A0 and B0 behave as this page describes. B1 is a metal-only change of B0 with
one more parsing rule, and differs from it in this alone:

=========================================  ============================  =============================================
Header                                     A0 and B0                     B1
=========================================  ============================  =============================================
TCP, SYN set with FIN or RST (ACK either)  classed by SYN and ACK as in  malformed: drop, counted in ``DROP``, from
                                           Parsing and Verdicts          either side
=========================================  ============================  =============================================

In B1 such a header is handled exactly as any other malformed header. It gets
no cookie, makes no table access and sends no link message, so an entry of its
flow is left as it was, age included. A pending entry stays pending: a server
SYN-ACK with RST set does not complete the handshake, and the next header of the
flow, one slot later, meets the pending entry (a server SYN-ACK without FIN and
RST completes it, any other header that reaches the table is held). An established entry is not
closed by SYN with RST, no EVICT is sent, and the next header of the flow is
translated with the entry's deltas. A header with RST and without SYN keeps the
A0 rule on an established entry. The ``ID`` register reads the same on every
stepping.

C0 is a full-mask stepping for a core clock of 1.25 GHz. It has B1's parsing
rule and one more register, ``REVISION`` at 0x018, which reads the stepping
code: bits [7:4] name the base layers (0xC for C) and bits [3:0] the metal
stepping (0 for the base), so C0 reads 0x000000C0. Bits [31:8] read 0. The code
is wired from tie cells and has no reset: a read accepted in the first
``cfg_clk`` cycle after ``cfg_rst_n`` ends returns it, and so does a read while
the core domain is in reset, with OKAY, since ``REVISION`` is not a core
register. Writes to it are ignored with OKAY. In A0, B0 and B1 the address is not listed and reads 0. C0 keeps every
other reset value, so ``TS_PRESCALE`` counts a tick of 0.96 ms at 1.25 GHz;
software that wants 1 ms writes 0x001312CF.

============================  ==========  ==========  ==========  ==========
Item                          A0          B0          B1          C0
============================  ==========  ==========  ==========  ==========
``core_clk``                  1.2 GHz     1.2 GHz     1.2 GHz     1.25 GHz
``cfg_clk``                   600 MHz     600 MHz     600 MHz     625 MHz
``REVISION`` (0x018)          0           0           0           0x000000C0
SYN with FIN or RST           A0 rule     A0 rule     malformed   malformed
Masks                         base        base        metal ECO   base
============================  ==========  ==========  ==========  ==========
