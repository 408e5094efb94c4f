Plan
====

Tuttlingen-SYNP is one slice of the scrubbing chip. It is the TCP SYN proxy and
sequence translator for one 400GbE port, and the chip holds eight copies. The
slice answers SYNs with cookie SYN-ACKs, opens the server connection only for a
client that returns a valid cookie, and then translates sequence numbers and
timestamps of the established flow in both directions. It is built in ASAP7 at
1.2 GHz and closed at SS, 0.63 V, 100 C. The ports and registers are specified
in the interface notes (Interface). This page covers the microarchitecture,
floorplan, clocks, power and scan, with the sizes and margins behind them.

Rate and latency
----------------

A minimum 400GbE frame takes 84 byte times on the wire (64 bytes, preamble and
gap), so the port carries at most 400e9 / 672 = 595.2 Mpps. One header every two
1.2 GHz cycles gives 600 Mpps, 0.79% above line rate. The flow-manager
operations use slots that carry no table access; when none comes for 256 slots
one slot is forced empty, which costs at most 1/257 and leaves 597.7 Mpps.

The specification allows 25 cycles from input register to output register. We
use 23, the same for every header, because every header follows one schedule.

Pipeline
--------

The pipeline works in slots of two cycles. Beat 1 of a header is accepted only
in the first cycle of a slot, and that cycle is the header's c0.

========  =====================  ==========================================================
Cycles    Unit                   Work
========  =====================  ==========================================================
c0-c1     capture                both beats and the metadata in registers, framing check
c2-c3     field extraction       TCP window (60 bytes) and IPv4 fields at the offsets, key, class
c3        delay-line write       the raw 1,024-bit header into four 64x256 macros
c3-c6     option parser          40 option bytes walked in parallel
c4-c11    cookie                 SipHash-2-4, eight SipRounds on four round units
c12-c13   cookie check           ISN built for a SYN, cookie checked for an ACK
c14       table read             one bank of every way (A cycle)
c15       compare and bypass     four 96-bit key compares, write bypass, way select
c16       update                 new entry, victim, link message, verdict
c17       table write            one way (B cycle)
c15-c22   builder                SYN-ACK, server SYN, server ACK or translation, checksums
c20-c22   delay-line read        raw header back, merged with the rewritten fields
c23-c24   egress                 two beats in the output registers
========  =====================  ==========================================================

Single-port macros never see a read and a write in one cycle, because every
header starts in the same slot phase and each array's write and read are an odd
number of cycles apart (delay line c3 and c20, table c14 and c17).

The table is read after the cookie check, so one operation's read and write are
three cycles apart. The next header reads two cycles later and compares in the
cycle in which the previous write is in flight. The compare cycle therefore
takes the in-flight entry through a bypass, and no second write can be pending.
This is the loop that the known risk of the specification names: a delta
written for one packet is seen by the same flow's next packet.

The MAC runs for every TCP header, because the table lookup comes after it. Its
message (4-tuple and slot, 13 bytes) fits one compression block and the final
block, so eight SipRounds suffice. Each of four round units does two rounds of
a header in consecutive cycles, so at one header per two cycles every unit is
busy in every cycle. The client ISN is added outside the MAC.

Stall
-----

The stall is the registered (``hdr_out_valid`` and not ``hdr_out_ready``). It
freezes every pipeline register through the stage clock gates and pauses the
slot phase. A one-beat skid register at the output takes the beat that was
already moving. During a stall every SRAM repeats its last access as a read,
with writes held off, because the macro model returns unknown data after a
cycle with chip enable low.

Flow table and link
-------------------

A way is two banks selected by set bit 0. A bank is one 256x128 macro (96-bit
key and 32-bit sequence delta) and one 256x64 macro (timestamp delta, client
window, state, age, window scales and flags). At four ways that is eight macros
of each kind. An entry is 176 bits, so EVICT and INSERT take two link beats.

Ownership of a flow moves only when a write lands. The manager inserts only
established entries, always drains the block's transmit direction and returns
its credits. The block reserves two transmit beats for every slot between
capture and the update, so a message never waits for room. ESTABLISHED leaves
after the server ACK of its own slot has left ``hdr_out``, so every earlier hold
verdict of the flow has left first. Receivers grant credits 32 cycles after
their own reset ends, so the two ends may leave reset up to 32 cycles apart.

These rules were checked in two Murphi models before the table RTL was trusted
(Model checking).

Sizes
-----

The plan counted registers per stage and estimated cells from them. Trial
synthesis of each unit at SS (runs/, Trial synthesis) replaced the estimates.

=======================================  ============  ===============  ==========
Unit                                     Cells (plan)  Cells (trial)    Registers
=======================================  ============  ===============  ==========
capture, extraction and options          11,000        21,900           5,140
cookie pipeline and time base            13,000        14,100           1,580
flow table, filter and link queues       12,000        14,700           5,750
builder, delay-line fields and egress    17,500        31,100           8,570
registers and counters                   3,500         4,100            910
whole block (flat)                       57,000        86,200           22,300
=======================================  ============  ===============  ==========

Two things account for most of the difference. ASAP7's flops and scan flops
have only an inverted output, and synthesis keeps each register's polarity for
the equivalence proof, so about 17,000 inverters come with the registers. The
byte placement of rewritten fields at any L3, L4 and option offset costs the
builder about 11,500 cells of rotators and merges.

``WAYS`` (package ``synp_pkg``) is the size parameter: 4 is planned, 3 to 5 are
accepted. The way count moves the cell count by 0.5% per way, because the
entries live in the macros, so it stays at 4. Capacity follows it and
throughput does not.

Floorplan
---------

The macros take 23,078 um2: eight 256x128 (16.72 x 84 um), eight 256x64
(16.72 x 42 um) and four 64x256 (33.25 x 46.8 um). The outline is fixed at
RTL freeze, from the synthesis of the frozen RTL. Its cells take 15,126 um2,
with every flop counted as the scan flop that replaces it. Cells and macros
together at 52% utilization need a core of

  (15,126 + 23,078) / 0.52 = 73,470 um2,

which at 1.5:1 is 332.0 x 221.3 um. In whole ASAP7 sites (0.054 um) and rows
(0.27 um) that is 6,148 sites by 820 rows, a core of 331.99 x 221.40 um
(73,503 um2), with 2.16 um from core to die on every side. The floorplan
measured 51.7% at the start.

* The flow table lies along the north edge. A bank column is a 256x128 macro
  above a 256x64 macro (126 um). The two bank columns of a way face each other
  across a pin channel, one of them mirrored, and the way's bank select and key
  compare sit in that channel. A gap between ways 1 and 2 holds the hit select,
  bypass and update, with the link queues below it and the link pins on the
  north edge above it.
* The delay line lies along the south edge as two facing pairs of 64x256
  macros. The channels hold only hold buffers and drivers, because the write
  data comes from the capture registers and the read data goes from the macro
  outputs to the merge registers in the band above. The gap between the pairs
  takes the clock entry.
* The west strip holds capture, extraction, options and the cookie pipeline,
  which continues into the band between the two macro rows. The east strip holds
  the builder and the egress registers.
* Header in is on the west edge, header out on the east. The flow link is on
  the north edge over the gap between ways 1 and 2. Clock, resets, AXI and scan
  are on the south edge, the clock between the delay-line pairs.
* Macro pins are on one vertical edge (M4), so a macro is only R0 or mirrored.
  Halos are 2 um.

Clocks
------

``core_clk`` enters at the south edge and drives one tree, with the trunk on M5
and above. ``cfg_clk`` is a gated branch of it (the gate's enable is
``cfg_clken``) and is balanced with the rest. Synthesis maps each enable group
to a clock gate, and the flow sizes the 2,709 gates to ``ICGx2`` in SLVT, so
that each drives its eight registers without a buffer of its own. The
channels between the delay-line macros are kept free of registers by soft
placement blockages (design review R9), so that no leaf net reaches across a
macro there, and a clock net that crosses a macro gets the largest tree
buffer as its driver rather than a buffer of its own beyond the macro.

We first planned an insertion of about 250 ps at SS. The tree cannot reach
it: from the pin at the middle of the south edge, the registers in the north
corners lie about 330 um away, with the table's macros across the way, and the
tree has ten buffer levels and a clock gate on a typical path, at 25 to 30 ps
a level at SS (read on layout Q from the pin to ``u_back/u_builder/choice[16]``,
whose arrival is the mean). The routed
tree of layout Q of Route 04 reaches the registers at 260 to 319 ps (mean
280 ps) at SS, and spreads over 59 ps; Route 03 and Route 04 record the five
attempts that brought the latest register from 373 ps down to that. The plan's
figure is therefore 300 ps for the latest register at SS, which the project's
clock check holds with its 10% allowance. Every picosecond of insertion costs
5% OCV on both sides of a path; setup and hold repair take the figure as it
stands.

The specification's 60 ps transition on clock nets is held by the project's
clock-net check, on every pin of every net from the clock pin to the
registers' and macros' clock pins, at SS, TT and FF. The timer applies the
constraints' clock-path limit only to an ideal clock network, so with
propagated clocks it holds these pins to the data limit. The route repair
gives a clock net that reads over 50 ps at SS on the extracted routes the next
larger driver of its kind, and the pins that still read over 50 ps a buffer of
their own: beside the net's driver, on its input, where a tree buffer drives
that input, and otherwise in series halfway along the wire. Such a buffer
loads the parent net, so the step runs again on the new routes, up to three
more times, before the last rounds of timing repair.

The flow link leaves 833.3 - 542 - 25 = 266 ps inside the block for its outputs,
timed from the clock pin. Its output registers take a branch at the root that
runs straight north on M7 to a hub buffer among them and one leaf level, with
no clock gate (synthesis leaves these registers ungated). The registers are
``SDFHx4`` in SLVT, and the shift gate (``NOR2x1p5``) and port buffer
(``BUFx6f``) ahead of each pin are sized and kept. The sign-off wants a buffer
at every port, and without one the gate would drive the pin's 12 fF about
9 ps faster (Mend 01). Each register's output carries only the gate and one
buffer, behind which its enable feedback and the next register's scan input
lie. The budget then splits as follows (SS, routed; the worst output,
``flm_tx_data[0]``, of release 1.3's A0 in the router's timer on the
sign-off's parasitics, with the 5% derates; the sign-off itself reads it 5 ps
inside the budget):

=============================  ========
Term                           ps
=============================  ========
Pin, root and repeater         82
Hub and leaf                   89
Clock to output                48
Gate, port buffer and wire     40
Total                          258, 8 inside the budget
=============================  ========

The branch is thus about 170 ps on this reading (the project's clock check
reads the latest link register at 156 ps without derates, against the plan's
150 ps and its 10% allowance), above the 140 ps that we first planned, and
the outputs still fit their budget because the registers are fast, their
outputs carry two loads, and no clock gate sits in the branch. These
registers are clocked apart for pin timing and are fed by a staging register
on the main tree.

The gate ahead of each ``flm_tx_`` pin holds the output low while ``scan_en``
is high, and it costs about 15 ps of the budget. Holding ``flm_tx_valid`` low
alone would keep shift data from the manager as well, but the data bits need
the gate for the shift mode's own timing. In that mode every output is timed
against the mean clock arrival with a minimum delay of 0, and these registers,
on their short branch, are clocked well ahead of the mean, so that an ungated
output would change before the mean arrival at which shift-mode hold is
measured. With the gate, the data bits are constant in that mode.

The link receive registers take leaf buffers of their own that bring their
edge 15 ps before the mean arrival. Their ``flm_rx_`` inputs count from the
mean with a minimum delay of 0 and share the tree with the reference
register without credit for it, so on the plain tree (7 to 12 ps after the
mean) hold at FF, not setup, bound them, at three hold buffers an input. The
earlier edge removes most of those buffers and gives the inputs about 25 ps
of setup at SS; the registers' paths into the core have over 390 ps to give,
and the move stays well inside the port-register bound of 41.7 ps. The link
branch is legalized and held first, since the new buffers had pushed its hub
9 um away and cost the link outputs 2 ps (Receive 01).

SRAM clock pins are taken off before tree synthesis and joined to the register
tree after it, 30 to 40 ps early. That gives the compare cycle time and gives
the SRAM inputs (50 ps hold) their margin from skew rather than from buffers.
A macro's clock pin draws 1.3 pJ at every edge, with or without chip enable,
so each 256x64 and 64x256 SRAM has a clock gate on its chip enable, which the
tree step places beside the macro with a buffer that drives the pin. The
256x128 SRAMs of the table's north row keep an ungated buffer: the tree has no
net near them early enough to bring their edge ahead of the registers through
a gate as well.

Power
-----

The block draws about 200 mW in the bench's sustained workload at TT (sign-off's
power check, which counts the macros at 3 mW for each 256x128 and 64x256 and
2 mW for each 256x64). At 0.7 V that is 286 mA on each rail, or about
3.8 uA/um2 over the standard-cell area.

The chip feeds the block from a bump array above it. We take columns 43.2 um
apart (four M9 strap pitches) and rows 25 um apart, with the two rails in
alternate rows, so that each rail has one bump in 43.2 x 50 um. The array is
centred on the die, which gives 8 columns, 5 VDD rows and 4 VSS rows: 40 VDD
and 32 VSS bumps, 7.1 mA and 8.9 mA each. A pad is 16 um wide and lands on the
nearest M9 strap of its rail. Sign-off models it as three feed points 6 um
apart on that strap (``flow/bumps.py`` prints them for the configuration). The
drop from the bumps into the package is the chip's share and is not counted
here.

==========  ==========  ==========  ==========  ==============  ===========
Layer       Direction   Width (um)  Pitch (um)  Sheet (ohm/sq)  Ohm per um
==========  ==========  ==========  ==========  ==============  ===========
M1, M2      rails       0.018       0.54        1.27, 0.83      70, 46
M5          vertical    0.12        5.4         0.46            3.9
M6          horizontal  0.288       5.4         0.38            1.3
M7          vertical    0.544       10.8        0.40            0.74
M8          horizontal  2.0         10.8        0.40            0.20
M9          vertical    2.0         10.8        0.40            0.20
==========  ==========  ==========  ==========  ==============  ===========

The pitch is that of one rail; the other rail's strap lies half a pitch away.
The sheet resistances are sign-off's. M5 and M6 cross the macros' M4 supply
pins, M7 joins M6 to M8 at every crossing, and M8 and M9 stay free of signals.

The estimate per rail, from the cell rows up:

* a rail segment of 5.4 um between M5 straps carries 11 uA, so the rails and
  the M2 to M5 via stacks lose under 1 mV;
* an M6 strap between two M7 straps carries 0.22 mA over 10.8 um (0.4 mV),
  and an M7 strap between two M8 straps the same (0.4 mV);
* around a bump, the M8 and M9 mesh has an effective sheet resistance of
  0.40 x 10.8 / 2.0 = 2.2 ohm per square on each layer. Spreading from the
  pad (8 um) to half the distance to the next bump (25 um) gives about
  0.2 ohm, or 1.5 to 2 mV at 7 to 9 mA.

That is 3 to 4 mV in the open rows. The macros take up a quarter of the core
and leave the cells beside them fed from one side, so we expect two to three
times that near them, and sign-off's figure decides. The limit is 2% (14 mV)
on each rail.

The first grid had M7 straps at 21.6 um and 1.6 um straps on M8 and M9 at
21.6 um, with the bumps on every other strap of a coarser array. Its drop was
3.3% on VDD and 3.6% on VSS, spread evenly over the core (10 to 17 mV) with the
worst at the west edge, 40 um from the nearest VDD bump. The mesh, not the
lower layers, set the drop, so the M7, M8 and M9 pitches were halved and the
M8 and M9 straps widened to the layers' 2 um limit. The record is in the runs'
folder (Route 03).

Scan
----

Sixteen chains of equal length within 10% are stitched by location after
global placement and shift at 100 MHz. The registers behind one clock gate
form one unit of a chain, so that the shift path changes clock gate only
between units; stitched flop by flop, 3,852 shift paths needed hold buffers. Clock gates take ``scan_en`` on their
test enable, so in shift mode ``cfg_clk`` equals ``core_clk``. The
``flm_tx_`` output registers close the chain of the middle strip, in the order
of their pins, so that each shifts into its neighbour on the link branch.

B0 timing ECO
-------------

B0 raises hold uncertainty to 10 ps and cuts the data transition limit to
90 ps, within 4% of cells changed on the routed A0 database. A0 leaves room for
it: density well below the router's limit beside every channel and port
group, a repair slew target chosen from the trial runs' distribution of net
slews, and a hold-repair margin chosen from the trial runs' hold-slack
histogram.

Spare cells
-----------

A functional change after tape-out must go on metal masks alone, so the base
layout (A0, and B0 with it) carries spare cells. They are derived as follows.

* Count. Release 1.2 asks for 1% to 2% of the placed standard cells.
  Release 1.1 placed 115,051, so 1,150 to 2,300 spare cells, or 105 to 210
  clusters of eleven cells. The grids below give about 160 clusters (1.5%), in
  the middle of the range, since every spare adds area, leakage and, for the
  flop, a clock sink.
* Grid. Clusters stand on a 20 um grid over the rows, in rows 20 um apart from
  the core's bottom edge and columns at the centres of 20 um squares. In an
  open row a register is then at most 20 um from a cluster by wire. A grid
  point over a macro, or within 4 um of a macro's halo or the core's edge, is
  dropped, because routes crowd there. The rows fall 11 um above the delay-line
  macros, so that none lies in the band along their top edge through which
  every beat of the delay line runs (a first trial with a row in that band
  left two slew misses after the B0 ECO).
* Control logic. Over the control logic the clusters stand on a 12 um grid,
  so that a register there is within 12 um of a cluster and a change of a
  dozen gates finds its clusters within about 15 um. The control logic is taken
  from global placement, as the box of the middle 90% of the registers of
  header classification (``u_front/u_extract``, ``u_front/u_options``), the
  table's decision (``u_table/u_lookup``, ``u_update``, ``u_admit``,
  ``u_filter``), the counters (``u_counters``) and the register port
  (``u_regs``).
* Fill-in. Beside macros a register can still be far from the grid. Each
  register farther than 24 um by wire from every cluster gets a cluster next
  to it, in the table's channels and the delay-line channels too, where
  delay-line registers stand. The 6 um left to the 30 um that release 1.2 asks
  for cover the legalizer's moves, and the project's spare check measures the
  reach on the routed database.
* Place and protection. The clusters are created right after global
  placement, each abutted in one row segment that no macro halo, tap or hard
  blockage crosses, and are placed fixed. Gates, ties and tie nets are kept
  from the repairs. The flops are kept once placement has buffered their ports
  and scan enable (a kept load stops both), since design-rule repair would
  size them for their scan outputs, and are freed only while the tree builder
  runs, because it stops at a kept sink. A chain never ends on a spare flop,
  whose fixed size could not drive the scan output.
  Detailed placement, the repairs and the tree then leave them where they
  are, and fill closes the gaps around them.

A cluster holds what a change of a few gates needs, with every input tied low
through the cluster's own tie cell (20 inputs, against a fanout limit of 32)
and every output open. A constant 1 costs one of the inverters.

=============  =======================  ===  =========
Cell           Master                   Vt   um2
=============  =======================  ===  =========
tie            TIELOx1                  R    0.044
NAND2          NAND2x1p5                L    0.117
NOR2           NOR2x1                   L    0.087
inverter (2)   INVx2                    L    0.058 each
AOI21          AOI21x1                  L    0.117
OAI21          OAI21x1                  L    0.117
AOI22          AOI22x1                  L    0.146
XOR2           XOR2x1                   L    0.175
buffer         BUFx3                    L    0.087
scan flop      SDFHx2                   R    0.379
=============  =======================  ===  =========

The cluster is 5.13 um long and takes 1.39 um2. The AOI22 was added after
the first B1 trials: a 2:1 multiplexer took four cells of a cluster without
it (inverter, NOR2, AOI21, inverter), so that a byte-wide selection spread over
seven clusters, and with it a multiplexer is one gate (AOI22 on the select and
its complement, with both data inputs inverted).

Vt and drive. The gates must reach a register 30 um away. That is about 36 um
of routed wire and 7 fF with the pin, which at SS a spare must drive within
the B0 limit of 90 ps. From the kit's SS tables (30 ps input transition, 7 fF),
the x1 AOI21 gives 109 ps in RVT, 89 ps in LVT and 77 ps in SLVT, and the
smaller xp5 and xp33 sizes give 128 to 238 ps in LVT. Leakage decides
nothing: a cluster leaks 0.4 nW (RVT), 4.1 nW (LVT) or 42 nW (SLVT) at TT,
under 7 uW for all clusters in any Vt, against the block's 174 mW. SLVT would
count against the SLVT share and the ECO's rule that new cells take no SLVT.
The gates are therefore LVT of x1 drive or more, the NAND2 at x1p5. The AOI21,
OAI21, AOI22 and XOR2 then stand at the limit for a full 30 um (with a 90 ps
input transition they reach 30 to 31 um), so a change that must drive farther
ends on the cluster's NAND2, inverter or buffer (59, 46 and 32 ps at 7 fF).
The flop is RVT like 88% of the block's registers, at x2: its output drives
its scan neighbour, and a patch that uses it as well, where an x1 flop reaches
90 ps at about 5 fF.

The spare flop. An unclocked flop would be an unconstrained endpoint, and a
clocked one off the chains a load that buys nothing. Each spare flop is
clocked by the ungated core tree, takes ``scan_en`` on SE, has D tied low, and
joins a chain by location as a unit of one flop. The shift test then tests it,
and a change that needs a register wires only its D and QN, with its clock and
scan path in place. The clusters add about 0.7% to the 21,916 clock sinks. The
chains are cut by count with the spare flops among the others, so the 16 stay
within 10% of each other (the scan check measures them).

Sign-off. The spare gates drive nothing, and a spare flop drives only its
scan neighbour, which equivalence holds at ``scan_en`` low, so equivalence
compares no new point. The structure check may name their open outputs
(allowed with a reason where it fires). LVS sees them as cells of the layout. The project's cell-class check
counts them as a class of their own, and its spare check holds each cluster
to the table above, fixed, with the share and the reach measured on the
routed database.

Stepping B1
-----------

B1 adds the parsing rule of Interface, Steppings: a header that sets SYN with
FIN or RST is malformed. It is a metal-only change of B0's routed database. The
RTL change is one term of the malformed flag, but the flag reads FIN, which no
A0 logic reads, so synthesis built no register for it. The change therefore
reaches two registers:

* ``u_front/u_extract/malformed`` (c4), whose next state gains the term, and
* the FIN bit of the TCP flags register (c3), which B0 lacks. A spare flop
  takes its place. It stays on the ungated core tree, since moving it to the
  extraction's gated clock would change the frozen tree, so the clock gate's
  enable becomes a data input: the flop loads the window's FIN bit when the
  enable is high and its own output otherwise. Its scan path stays as it is.

The patch is found, not written by hand. The patch finder simulates B0's
routed netlist and B1's synthesized one on 4,096 random patterns (and a second
set to confirm), cut at registers, macros and ports, lists the next-state
functions that differ, and walks back from each through B1's logic until it
meets nets of B0 with the same function. The logic between is rebuilt from the
spare cells' functions (NAND2, NOR2, inverter, AOI21, OAI21, XOR2, buffer)
and checked on both pattern sets (a simulation; the proof is the sign-off's
equivalence of B1's netlist with B1's RTL). The router's timer gives the
arrival and transition of each B0 net that the patch may read, and the finder
splits the function on the latest input first, so that it enters at the
patch's last gate. Of equal nets in a buffer tree it takes the earliest. The ECO script then takes, for each
gate, the nearest free spare of its function to a point halfway between the
cells that drive its inputs and the middle of its own cone (the register that
the cone drives and the cells that drive the cone's inputs), rewires only the
spare pins and the two register
pins, and routes the touched nets again with every cell, fill and supply wire
left in place. The router moves wires that are already there to make way for
new ones, and the first trials moved five nets that the patch did not touch,
among them a clock leaf. The touched nets are therefore routed in a scratch
copy of the design in which every other routed net is a special net with its
exact shapes (each segment at its layer's width with its end extensions, each
via and patch), which the router cannot move; their routes are written back
into the design with the database's wire encoder. The clock nets' double
spacing is not carried into the scratch copy, so a new wire keeps only the
layer's own spacing from a clock wire.

Nets. A patch of G gates and B repair cells (buffers and inverters) in C
clusters that reads I nets of B0 touches at most G + B + I + C + 1 nets: the
new gate, buffer and inverter outputs,
the nets that gain a load, the tie nets that lose one, and the old D net of the
malformed register, which may also be among the I. The new flop's old D net is
its cluster's tie net, and its output is among the I. The sign-off counts the
nets that the router changed, and B1's goal holds that count to this bound
for the patch that the ECO reports.

Masks. The new wires join cells within about 30 um, which the router does on
M2 to M4 with V1 to V3, and on M1 at the pins. M5 to M7 may take a few
crossings. Nothing below M1 and nothing above M7 may change, and the mask
check lists what did.

Timing. The FIN bit comes from an 8-to-1 byte-alignment multiplexer whose
selects fan out to about 500 loads and leave their last buffers 600 to 680 ps
after the edge at SS, and the clock gate's enable arrives at about 610 ps. The
flop's clock arrives about 227 ps after the edge, so its input must be ready at
about 1,008 ps (less 48 ps setup and 25 ps uncertainty, plus 21 ps of common
path). That leaves three or four spare gates with their wires after the last
buffer of a select, where the first patches needed nine. The patch therefore
takes each select from the first buffers of its tree (about 400 ps), and each
cluster holds an AOI22, so that a select costs one gate: the patch is a tree
of AOI22 multiplexers with the enable's at its root. Eco B1 01 records the
trials.

Transitions. A patch input adds a load and up to 25 um of wire to a net of
B0. Of equal nets the finder prefers one under 75 ps, and after routing the
patch loads of any net that breaks the 90 ps limit move behind the free spare
buffer nearest the middle between its driver and those loads, which the ECO
then routes too. Some drivers are too
weak for any branch: the FIN bit's multiplexer reads two OAI22x1 outputs that
drive 3.1 and 4.0 fF at 70 ps in B0, and about 15 ps/fF (11 for the
low-threshold one) leaves 1.3 to 1.9 fF, less than a spare's input (0.6 to
1.5 fF) and the 10 um of wire to the nearest cluster. Where a net stays over
the limit, a second round therefore moves all its loads, those of B0 too,
behind the free spare buffer or inverter pair nearest its driver, so that the
driver sees one input and a short wire; it does so only where every load of
B0 has 50 ps of setup slack at SS for the extra stage (these have over
250 ps), and only where that spare lies nearer the driver than the span of the
net's pins, since a farther one would leave the driver more wire than before.
The pair's first inverter is the free one nearest the driver and its second
the free one nearest the first, of any cluster; its input (1.15 fF against the
buffer's 0.61 fF) counts as 4 um of wire in that choice, and a net of more
than three loads takes a buffer, since the second inverter has two thirds of
the buffer's drive. Where no spare lies near enough, a scan input among the
net's loads of B0 moves behind the net's patch buffer: it has no functional
path, and the shift path takes the buffer's delay. The weak registers of the
incrementer that B1 changes (``coarse_q``, SDFHx1, whose QN reaches the
nearest spare cluster over 9 um) need the last two.

Hold. The spare flop is on the ungated tree, and the register it feeds is
gated, so hold at FF is read from the routed B1 database rather than assumed;
a miss could be repaired only from spare buffers and inverter pairs.

Stepping C0
-----------

C0 is a full-mask base of the block for a core clock of 1.25 GHz (800 ps),
with B1's parsing rule and the ``REVISION`` register of Interface, Steppings.
It keeps A0's die, pins and macros, and it is closed at B0's stricter figures
from its first run: 10 ps of hold uncertainty at SS and FF, and a data
transition limit of 90 ps. The chip keeps the split of the period that it gives
each interface at 1.2 GHz:

===========================  ==============  =================================
Interface                    Outside         Inside the block
===========================  ==============  =================================
Header in and out            320 ps (40%)    480 ps less setup and uncertainty
Flow link in                 520 ps (65%)    280 ps to the first register
Flow link out                520 ps (65%)    800 - 520 - 25 = 255 ps from the
                                             clock pin, tree included
AXI4-Lite (625 MHz)          800 ps (half)   800 ps
===========================  ==============  =================================

The flow link's 255 ps is 11 ps less than A0's 266 ps. A0's output path used
about 250 ps of its budget, 155 to 161 ps of that in the clock branch.

C0's settings are the flow's settings file for the level
(``flow/settings_c0.tcl``), read by the same scripts as A0's; ``make
c0-layout`` builds it in its own folder. Its other targets are the
specification's: at most 25% of the cells in SLVT, hold buffers under 10% of
the cell area, 2% drop on each rail, 16 scan chains within 10%, one header
every two cycles and a fixed latency of 23 cycles (at most 25). Utilization is
reported, not held.

Baseline
~~~~~~~~

We first ran the release 1.2 flow unchanged on C0's sources and constraints,
from synthesis to the routed database (A0's settings), and read the worst
setup path of each class with ``make paths`` at SS: after placement repair,
after the tree and its repair, and on the routed database with the flow's own
extraction. The run is recorded in the runs' folder (C0 Closure 01).

=========================  ============  ============  ============
Class (worst path, ps)     Placed        Tree          Routed
=========================  ============  ============  ============
SRAM read to compare       31.3          17.6          -13.1
Into a table SRAM          --            --            82.4
Flow link out              54.7          -23.4         -14.3
Flow link in               135.9         65.0          16.6
Header in                  92.7          20.4          62.2
Header out                 125.3         65.6          77.8
AXI in / out               607 / 472     544 / 470     543 / 476
cfg_clk to core_clk        43.3          20.8          10.4
Option walk                54.2          41.6          31.5
MAC (SipHash rounds)       11.8          17.3          -2.0
Builder and checksums      29.7          17.9          -2.6
=========================  ============  ============  ============

Placement repair aims 20 ps past the period, so the placed column is read
against 20 ps. The sign-off's timing of the same layout agreed within 3 ps:
-16.9 ps at the link outputs, -11.7 ps at the compare, hold +4.4 ps at FF, and
two pins at 91.6 ps against the 90 ps transition limit. Four classes miss on
the routed layout:

* Flow link out (-14.3 ps). The branch reaches the link registers at 161 ps
  at SS: the pin and root buffer 39 ps, the repeater halfway 42 ps, the hub
  50 ps (it drives seventeen leaves, 46 fF) and a leaf 29 ps. Clock to output
  is 47 ps. The route repair had put an inverter pair (21 ps) between each
  register and the gate ahead of its pin, because the register's output also
  feeds its own enable multiplexer and the scan chain. The gate and port
  buffer take 38 ps.
* SRAM read to compare (-13.1 ps). The failing endpoints are the table's
  compare registers (``u_table/u_lookup/entry_*``), 39 of them. Every path
  out of them had at least 59 ps of setup to give, and hold into them had at
  least 65 ps at SS. The macros' edges spread over 89 ps at SS (199 to
  288 ps against a register mean of 265 ps): the ungated 256x128 macros of the
  north row find only late tree nets within reach.
* MAC and builder (-2 and -3 ps). These are long paths between registers,
  within the layouts' noise of about 20 ps from one run to the next.

What C0 changes
~~~~~~~~~~~~~~~

Trials followed on release 1.2's RTL (C0 Closure 01) and on the mended RTL
(C0 Closure 02). C0 keeps these changes:

* Lookup key. The compare reads a register that holds the slot's lookup key,
  chosen at c13 between the claimed operation's key and the header's, as the
  set already is (an RTL patch of C0, ``eco/c0/key_select.patch``). Chosen
  after the registers, the select fanned out from one register to 96 key
  multiplexers ahead of the four ways' compare, and with the SRAMs on their
  aim that path missed by 181.6 ps at global route. A claimed operation's key
  cannot change before its update at c16, because ``op_key`` loads only while
  no operation is staged, so the compare sees the same key. The patch adds 96
  registers.
* Flow link branch. A0's branch with leaves of sixteen registers: the pin and
  root buffer, one repeater halfway along the trunk at the layers' width, a
  hub, and nine leaves, which halve the hub's load against A0's seventeen.
  Its nets meet the 60 ps clock-net limit at SS, TT and FF in the project's
  check (49.9, 43.1 and 42.9 ps at the worst clock pin of C0), and they run at
  the layers' own width, which the sign-off's parasitics read as drawn. Five
  leaves of 26 straight on a trunk 0.16 um wide reached the
  registers 48 ps sooner on the flow's extraction, but the sign-off reads that
  trunk at the layers' own width (2,202 ohm against 899), and there the five
  leaf inputs read 95 to 99 ps. Each link register's path to its pin is kept
  from the repairs, as in A0. On the chosen layout the output path is:

  ===================================  ========
  Term (SS, routed)                    ps
  ===================================  ========
  Pin and root buffer                  39.0
  Repeater and trunk                   43.3
  Hub (nine leaves)                    47.6
  Leaf (sixteen registers), its wire   27.6
  Clock to output (SDFHx4, SLVT)       52.2
  Shift gate (NOR2x1p5)                13.6
  Port buffer and wire to the pin      28.3
  Total                                251.7
  ===================================  ========

  against 255 ps, so 3.3 ps remain on the router's extraction.
* Compare registers. They take their clock through two BUFx4f buffers of
  their own behind the tree (about 30 ps later), which is useful skew paid
  by the paths out of them.
* SRAM clock sources. An SRAM's clock gate or buffer may hang on a tree net up
  to 100 um away, where A0 stops at the first radius of 60 um that holds a
  source, and each um of the branch counts as 0.25 ps of its aim. Within
  60 um the first two 256x128 SRAMs, which launch the compare cycle, found
  only nets that brought their edge 57 ps after the registers' mean; at
  0.02 ps/um within 150 um, long SRAM branches on upper tree nets took those
  nets to 99 ps, and the route stage's clock repair moved the tree on each
  pass.
* Floorplan, pins and macros stay as A0's: C0 must drop into the chip's slice
  footprint, and no class missed for distance.
* Repairs. Hold repair aims at the 10 ps uncertainty and the design rules at
  90 ps in every stage, from the constraints, so no B0-style ECO is needed.
  The stage margins stay A0's.
* Spares. C0 carries A0's spare clusters (1% to 2% of the cells, a cluster
  within 30 um of every register).
* REVISION. Its sixteen tie cells (a high and a low one for each of the eight
  code bits, named ``u_regs/u_revision_bitN_hi`` and ``_lo``) are kept
  through synthesis, which does not fold their constants, so each used tie
  drives a gate of the read multiplexer. The spares stage places them in one
  row, each pair side by side, where the gates that read them were placed. A
  later metal-only stepping changes a code bit by moving the bit's wire to the
  other tie of its pair, on M1 and M2 within a micron.
* Power grid. C0 draws about 4% more than A0. Drop 01 left one cause untried,
  the channels beside the SRAMs beyond the outer VSS bump rows; C0's grid was
  tried with straps in those channels (Drop 02).
