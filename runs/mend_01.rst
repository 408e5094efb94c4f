Mend 01: one layout for the port defects
========================================

Release 1.3 mends three RTL defects seen at the ports (an INSERT that starves
while headers keep the transmit queue full, the IPv4 checksum of built headers
when the TCP header does not follow the IPv4 header, and a cookie-filter stamp
that filters again every four slots), stitches the flow-link output registers
at the end of the middle scan chain as the plan describes, and holds every
clock net to the specification's 60 ps. Every level carries the RTL changes,
so A0 and C0 were laid out again, and B0 and B1 built again from A0 by their
ECOs. These runs took A0 from the mended RTL to a layout that meets setup,
hold and the clock limits on the flow's own extraction. Every run built A0
with ``make layout`` at eight threads; figures are the flow's report at SS
(setup) and SS and FF (hold) on its extracted wires, and the project's clock
checks (``check-clock``, ``check-clock-slew``).

Runs
----

====  ==============================================================  =========  =========  ============  ==========
Run   What changed against the run before it                          WNS (ps)   Hold (ps)  Clock nets    Insertion
====  ==============================================================  =========  =========  ============  ==========
1.2   release 1.2's layout, rebuilt the same (reference)              +11.81     +8.42      55.2 ps       298.2 ps
A1    mended RTL, link registers found by the ports' fan-in and       -3.73      +10.54     not read      not read
      chained at the end of the middle chain, clock-net repair at 50
      ps
A2    A0 splits a link register's other loads off its pin path, link  -4.00      +9.22      not read      not read
      registers chained in the order of their pins
A3    a link gate takes its register's output past shared repeaters   +0.63      +9.77      66.2 ps (a)   not read
A4    a far link receive register takes a leaf of its own             +0.63      +8.63      52.2 ps (a)   not read
A5    an AND2 shift gate becomes the NOR2 of the other bits           +0.68      +9.71      76.1 ps       327.3 ps
A6    clock nets over 50 ps routed again on M5 to M7                  +0.41      +9.71      83.5 ps       not read
A7    clock pins over 50 ps get a buffer in series near them          +0.59      +9.71      50.0 ps       335.9 ps
A8    that buffer beside their driver, on its input, instead          +3.40      +9.71      141.5 ps      358.8 ps
A9    only where a tree buffer drives that input                      +4.06      +9.71      63.9 ps       325.9 ps
A10   under a clock gate, in series halfway along the wire            +2.15      +9.71      50.0 ps       323.6 ps
====  ==============================================================  =========  =========  ============  ==========

Clock nets: the worst clock-net pin at SS; insertion: the latest register at SS
(target 300 ps + 10%). (a) Read with the parasitics file of another session
(see Clock checks); the figure is short.

Cause and fix
-------------

Link outputs. With the scan fix the link registers chain to each other, so
each register's output also drives its successor's scan input. On A1 the
repairs at placement isolated that load behind an inverter pair on the pin
path (``flm_tx_data[33]``: register, INVx2, INVx2, NOR2x2, port buffer,
-3.7 ps). A0 now splits a link register's other loads off its pin path, as C0
did (A2); an inverter that synthesis had put ahead of the enable feedback then
stayed on five paths with a repair inverter behind it (-4.0 ps), so the tree
stage connects a link gate to its register's output where buffers or an
inverter pair between them also serve the split loads (A3). One bit's shift
gate came out of synthesis as an AND2 behind two inverters, 20 ps slower than
the NOR2 of the other 127 bits (``flm_tx_data[120]``, +0.6 ps); the tree stage
maps it to that NOR2 (A5).

::

  A5, before:  flm_tx_data[120]$_DFFE_PP_/QN   44.2  209.3
               _098484_/Y (INVx2)               8.7  218.0
               _111771_/Y (AND2x2)             22.7  240.7
               output181244/Y (BUFx6f)         22.9  263.6   slack +0.6
  A5, after:   128 of 128 bits: register, NOR2x2, BUFx6f, pin

Link receive register. ``credit_in`` lies 80 um from the other receive
registers of its group, and its clock pin read 66 ps at SS behind a BUFx24.
A receive register farther than 40 um from its group's centre takes a leaf of
its own (A4).

Clock nets. The timer applies the constraints' clock-path limit only to an
ideal clock network, so nothing held the routed tree to 60 ps until the
clock-net check. On A5 four pins missed it: two clock gates in the crowded
compare logic at 76 ps, 25 um from their BUFx24 leaf driver, whose net ran
3.1 kohm on the lower layers, and two leaf buffers at 60.4 ps under a clock
gate of the cookie unit. A larger driver did not help, and routing the net
again on M5 to M7 made it worse (A6). A buffer in series at the far pins met
the slew but made those registers the latest at 335.9 ps (A7). A buffer beside
the leaf driver, on its input, keeps their arrival (A8), but on the clock
gate's output it drew that net to 141 ps, so it is used only where a tree
buffer drives the input (A9), and under a clock gate the series buffer goes
halfway along the wire, where its own input reads under the limit (A10).

Clock checks
------------

The clock checks first read a parasitics file written by another session.
``report_parasitic_annotation`` showed 9,863 drivers of A5 without wires and
24,440 with some missing, and the clock-net check read 52 ps where the clock
gates above read 76 ps. Both checks now extract the routes in their own
session and fail where a clock net has no wires in the timer (1,611 drivers
stay without, none of them on a clock net: half-adder carry outputs and the
like). Release 1.2's A0 reads the same with the corrected checks: 298.2 ps
for the latest register and 55.2 ps on the clock nets at SS. The clock-net
check fails on A5 (four pins over 60 ps, exit 1) and when the extraction
rules cannot be read (exit 2).

B0 and B1
---------

The B0 ECO on A10 touched 251 of 120,738 cells (0.21%) and left hold at
+4.71 ps at FF, setup at +3.33 ps, no pin over the 90 ps limit and the clock
nets at 50.0 ps at SS (its own report, extracted routes).

The B1 patch finder's second pass, which lets the latest nets enter the patch
at its last gate, found no circuit for the new ``malformed`` logic on this B0:
four cofactor splits left six inputs for a search of at most five gates. With
five splits it found 36 gates that the confirmation patterns (seed 2)
rejected. The first pass, without arrival times, had found and verified 18
gates and the spare flop in four clusters, and ``make eco_b1`` now takes that
patch where the ordered search finds none. Its ECO uses 36 spare cells,
touches 61 nets (the plan's bound, derived for release 1.2's patch, is 58),
adds, moves and resizes no cell, and leaves 0 router violations, but misses
setup by 35.7 ps on one path: the existing ``malformed`` logic arrives at
947 ps and then passes a repair buffer, the patch's OAI21 and an inverter
pair's second stage on its way to the register::

  _138350_/Y (AO32x1)                          946.6
  spare_095_buf/Y (BUFx3)                      996.4
  spare_046_oai21/Y (OAI21x1)                 1021.4
  spare_046_inv1/Y (INVx2)                    1061.6
  u_front/u_extract/malformed$_DFFE_PP_/D     1068.4   slack -35.65

C0
--

C0 was built from the mended sources with T6's settings (C0 Closure 01) and
each script change above. None came near closure:

========  ====================================================  ============  =============
Run       Scripts                                               Global route  Final
========  ====================================================  ============  =============
C0 T6     release 1.2's RTL (C0 Closure 01, for comparison)     -34.6 ps      +0.42 ps
C1        mended RTL, scan fix (as A2)                          -176.8 ps     -107.3 ps
C2        as A4, with the tree stage's link path changes        -172.9 ps     -336.6 ps
C3        the scripts of A10 (commit 04abddd)                   -172.9 ps     -169.3 ps
========  ====================================================  ============  =============

The worst paths are the compare cycle's, from the table SRAMs through the
key compare and way select into the lookup registers. On C1 the path to
``entry_high[58]`` ran 315 um of wire through 17 buffers for start and end
points 6 um apart, and the incremental routing after the global-route repair
left an overflow of 25,249 (none on T6). The routed slack before that repair
was -106.7 ps (T6: -77.6 ps), and the repair made it worse. The SRAM that
launches it is clocked 46 ps after the registers' mean on the tree's
estimate, as it was 24 ps late on T6, and the cookie unit's registers lie
37 um further north than on T6, next to the table. The RTL change is small
(the filter's 64 live bits, the admission's reserve, the IPv4 sum's end), so
the placement's sensitivity, not the logic, sets C0's result; C0 Closure 01
saw the same when the grid change of T8 moved the placement (-105 ps). No
setting was changed for C0 in this series. C3, with A10's scripts, was built
beside the B1 sign-off; it was not signed off.

A trial after the sign-offs
---------------------------

A11 is A10 with the route stage's setup margin at 10 ps in place of 0, set
by a level settings file outside the tree (``set setup_margins {place 20
tree 15 global_route 10 route 10}``), in a build folder of its own. The flow
reads +6.51 ps worst (a link output) and hold +9.71 ps. A partial sign-off
(``--only slack``, 2,049 s at four cores) reads the compare cycle at
+8.74 ps, where A10 missed by 6.24 ps, hold at +9.70 ps, and the same two
link outputs 0.76 ps short: the link paths are kept from the repairs, so the
margin does not reach them. A11 is not the release's A0, and its other
checks were not run.

Second series: A12 to A16
-------------------------

After release 1.3's sign-offs, five more A0 layouts, one C0 layout and a
change of the B1 ECO. Figures as in the first table (flow's final report;
clock nets by ``check-clock-slew``).

====  ==============================================================  =========  =========  ============
Run   What changed against the run before it                          WNS (ps)   Hold (ps)  Clock nets
====  ==============================================================  =========  =========  ============
A12   A10 with the route stage's setup margin at 10 ps (as A11), and  +11.21     +8.62      66.6 ps
      the link port buffers taken out: the NOR2x2 shift gate drives
      each ``flm_tx_`` pin itself (commit 6045989)
A13   an SRAM's clock source sought in the next radius while the      +15.83     +5.26      not read
      best one misses its aim by over 10 ps (working copy)
A14   as A13, each SRAM ending on the source that came nearest its    stopped    stopped    not read
      aim over four passes (working copy)
A15   A12 with the route stage's clock step run again after the       -14.90     +4.79      50.0 ps
      timing rounds, up to three more times (working copy)
A16   the same passes before the timing rounds (commit 66f4b42)       +5.33      +8.62      50.0 ps
A17   A16 with port buffers again and the link branch without a hub:  +14.26     +5.42      87.7 ps
      five BUFx24 leaves of 26 registers on the trunk (working copy)
A18   A16 with port buffers again, a NOR2x1p5 shift gate, and the     +11.62     +9.92      49.9 ps
      next register's scan input behind the split buffer (commit
      101b4d5)
====  ==============================================================  =========  =========  ============

Link outputs. On A11's sign-off parasitics the path to ``flm_tx_data[80]``
spent 15.0 ps in the NOR2x2 shift gate and 25.3 ps in the BUFx6f port
buffer, 1.6 ps inside its budget in the router's timer and 0.8 ps outside it
at sign-off. Larger port buffers (BUFx8 to BUFx16f) and a larger leaf buffer
were each worse in the same timer, by up to 8 ps. With the gate driving the
pin, the same timer read +13.3 ps (the gate 30.9 ps into the pin's 12 fF,
transition 51 ps at SS), and A12 and A16 were built so. The sign-off's
electrical check then failed on A16 (``port_buffers``: 130 ports meet logic
with no buffer or pad between), since it wants a buffer at every port that
switches; its slack check passed (+3.7 ps at SS, hold +8.5 ps at FF), as did
every other check that ran before the run was stopped at 3,982 s for A18. B0
from A16 read the same setup (+3.7 ps) and hold +3.5 ps at FF before it was
stopped too.

So the port buffer stays, and the path ahead of it is made faster. In the
same timer, on A11's sign-off parasitics, a smaller port buffer was worse
(by 6.4 ps for BUFx5, 3.6 ps for BUFx4f), a NOR2x1p5 gate in place of the NOR2x2 gained
0.6 ps, and taking the next register's scan input off the register's output
gained 1.3 ps: the link registers chain to one another, so that input is a
kept cell and stayed on the pin path when the tree stage split the other
loads off. A18 moves the scan input behind the split buffer and uses the
NOR2x1p5. On the flow's extraction its link outputs read +14.4 ps, where A10
read +8.9 ps (0.8 ps short at sign-off). A branch without a hub, as C0's, read
+17.2 ps (A17) but left its five BUFx24 leaf inputs at 87.7 ps at SS on the
repeater's net, which the clock-net check fails and the clock step does not
touch (the branch is built by hand).

SRAM clock sources (A13, A14). On A10 and A12 the first table SRAM (way 0,
bank 0, high), which launches the worst compare-cycle paths, came 64 ps after
the registers' mean on the tree's estimate: within 60 um of its pin the
earliest ungated tree net arrived at 247 ps where the aim was 198 ps, and
the search stops at the first radius that holds any source. Widening the
search while the best source misses by over 10 ps brought all 20 of C0's
SRAMs within 14 ps of their aim (C4 below), but on A0 the re-picks
oscillated: after three passes the SRAMs spread from 89 ps before the
registers' mean to 21 ps after it, against an aim of 35 ps before (A13), and routing read -139 ps and hold -31 ps before repair.
Keeping each SRAM on its nearest source over the passes (A14) left two of
them about 90 and 100 ps late on the tree's estimate, since the other SRAMs' moves changed the loads of the
tree nets that they share. Both were dropped; the search stands as in A10.

Clock nets (A12, A15, A16). The route stage's clock step runs once, and a
buffer that it puts beside a sibling loads the parent net: A12 left five pins
of four upper tree nets (``clknet_3_1__f``, ``clknet_3_2_0``,
``clknet_4_2__f``, ``clknet_4_4__f``) at 61 to 67 ps at SS, which its B0 ECO
reported too. Running the step again until no net reads over 50 ps took three
more passes (four nets split and three drivers sized, then two drivers, then
one). After the timing rounds the moved arrivals left A15 14.9 ps short of
setup; before them (A16) the rounds repair it, and A16 reads +5.33 ps on a
``flm_rx_`` input and 50.0, 45.7 and 45.1 ps on its clock nets at SS, TT and
FF.

B1 ECO. The patch of release 1.3's B1 put the gates of the malformed flag in
cluster 046, at the patch's one middle (73.4, 93.8 um), while the register
and its latest input lie at x = 105 um: the late net ran 34 um west to the
OAI21 and back through an inverter and a repair buffer (-35.7 ps). Slew
round 1 put a net's patch loads behind the free buffer nearest its driver,
which for ``net192753`` was 20 um on the far side of the driver from its
loads, so the second round's inverter pair drove them over 40 um (146 ps).
Each gate now aims at the middle of its own cone (the register that the cone
drives and the cells that drive the cone's inputs), and round 1's buffer at
the middle between the driver and its patch loads. On release 1.3's B0 with
the same patch (run from a scratch B1 folder), the malformed path reads
+52.9 ps, no pin is over 90 ps and 58 nets are routed again (61 before).
An ordered patch search at six gates a step (``--max-gates 6``) found and
verified a 22-gate patch in 8 clusters in 1,128 s, whose malformed cone is the
same OAI21 and inverter; it was not taken.

On A16's B0 (279 cells touched, 0.23%; hold +3.62 ps at FF, setup +5.34 ps,
clock nets 50.0 ps in the ECO's report) the ordered search again found no
circuit within four splits, and ``make eco_b1`` took the first pass's patch:
21 gates and the spare flop. The ECO added 15 repair cells (11 buffers, 2
inverter pairs) in two slew rounds, leaves no pin over 90 ps, reads the
malformed path at +28.0 ps (hold +67.2 ps) and the new flag register at
+197.8 ps, and routes 63 nets again. That is the plan's bound for this patch
(21 gates + 15 repair cells + 14 nets of B0 + 12 clusters + 1), against 58
for release 1.2's patch, and B1's configuration now holds the count to 63.

On A18's B0 (274 cells touched, 0.23%; hold +5.74 ps at FF, setup +11.63 ps,
clock nets 49.9 ps in the ECO's report) the ordered search failed the same
way, and the first pass's patch came out at 18 gates and the spare flop. The
ECO reads the malformed path at +56.9 ps (hold +111.8 ps) and the new flag
register at +189.2 ps (hold +48.6 ps), adds 18 repair cells in 15 clusters
and routes 66 nets again, the plan's bound for this patch (18 + 18 + 14 + 15
+ 1) but 3 over the 63 that B1's configuration holds. Two nets stay over the
90 ps limit: ``u_front/u_extract/coarse_q[136]`` (``SDFHx1`` in RVT) at
120.5 ps and ``coarse_q[104]`` at 91.7 ps at SS. Round 1 put their patch loads
behind a buffer 8 um away, and the register still read over the limit with
its two loads of B0 and that buffer; round 2 then moved all three loads
behind the nearest free inverter pair, which lay 23 um from the register
(the nearer clusters' buffers were in use), so the weak output now drives 23
um of wire alone. Round 2 should take an isolator only where it shortens the
driver's wire, and otherwise keep the register's loads and find the patch
another net; that was not built. This B1 was checked by the project's own
checks but not signed off.

Round 2 was then changed (commit c7fa4d5), on the same B0 and patch. A first
version took the complement from the register's own inverter of B0
(``_105929_``, INVx1, 1.5 um from the driver) through a free spare inverter;
that inverter's net then read 120.1 ps, as weak as the register's, and the
version was dropped. The change kept has three parts. An isolator is taken
only where it lies nearer the driver than the span of the net's pins. A pair
is the free inverter nearest the driver and the free one nearest that, in any
cluster, and a net of more than three loads takes a buffer (with pairs of any
cluster and no such rule, the five loads of ``coarse_q[120]`` behind an INVx2
read 104 ps). Where no spare lies near enough, a scan input of B0 moves behind
the net's patch buffer. On A18's B0, ``coarse_q[136]``'s scan input
(``coarse_q[137]/SI``, 7.5 um west of the driver) moved behind its patch
buffer, and ``coarse_q[104]``'s three loads behind two inverters 12.2 um from
the driver and 6.2 um apart (``spare_092_inv0``, ``spare_030_inv0``). No pin
is over its limit; the ECO adds 17 repair cells (13 buffers, 2 pairs) in 14
clusters, reads setup +11.63 ps and hold +5.74 ps as before, and routes 64
nets again, within the plan's bound for this patch (18 gates + 17 repair cells
+ 15 nets read, 14 of B0 and the new flop's output, + 14 clusters + 1 = 65),
which B1's configuration now holds. The project's own checks pass on it, and
its whole sign-off passed (release 1.3's record, signoff_27.txt).

C4. C0 with A13's SRAM search (working copy): every SRAM within 14 ps of its
aim, and the flow reads -133.6 ps (C3: -169.3 ps). The worst path now starts
at ``u_table/op14``, the one-bit select of the lookup key (operation key or
slot key), whose clock comes 86 ps after the registers' mean behind a clock
gate and a 64 ps tree stage, and which fans out through a key multiplexer
and the compare into the lookup registers: about 900 ps of logic and buffers
from its clock pin for an 800 ps cycle. No C0 change was made for it.

Not done
--------

* C0's closure on the mended RTL went on in C0 Closure 02.
* A post-route ECO stage of A0 on the sign-off's parasitics was not built;
  the route stage's 10 ps margin stands in for the sign-off's reading of the
  compare cycle, about 8 ps worse than the flow's.
