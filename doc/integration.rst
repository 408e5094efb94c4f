Integration notes
=================

Tuttlingen-SYNP (module ``synp``) is one slice of the scrubbing chip, and the
chip holds eight copies. Each copy is a hardened ASAP7 block of one flat level
with its own clock tree, power grid up to M9 and scan chains. Ports and registers
are specified in the interface notes (Interface), and the floorplan and clocking
are derived in the plan (Plan). These notes go with release 1.3: A0 with
its spare cells (layout A18 of Mend 01, commit 101b4d5), B0 the timing ECO on
it, and B1 the metal-only change of B0 (commit c7fa4d5), each signed off from
its build folder (Release 1.3 in the runs' records). Release 1.3 keeps
release 1.0's outline, signal pins, macros, supply grid and port budgets. The
figures below come from those databases and their views unless a line names
another source or release. Stepping C0, the
1.25 GHz speed grade of release 1.3, has a section of its own at the end.

Outline and pins
----------------

The block is 336.312 um (west to east) by 225.720 um (south to north), from
the DEF's die area. The core sits 2.16 um inside the die on every side. All
signal pins are on the die edge, on M4 to M7, and the supply pins are the M9
straps over the whole block. Nothing of the chip may route over the block,
because the abstract closes M1 to M9 over the outline.

==========================================  =====  ======  ==============  ======================
Ports                                       Edge   Pins    Layers          Span along the edge
==========================================  =====  ======  ==============  ======================
``hdr_in_*`` (``hdr_in_ready`` out)         west   579     M4, M6          y 2.2 to 223.5 um
``hdr_out_*`` (``hdr_out_ready`` in)        east   579     M4, M6          y 3.6 to 221.5 um
``flm_tx_*``                                north  130     M5, M7          x 156.3 to 180.1 um
``flm_rx_*``                                north  130     M5, M7          x 156.2 to 178.2 um
``axi_*``                                   south  106     M5, M7          x 2.2 to 53.2 um
``cfg_clken``, ``cfg_rst_n``                south  2       M5, M7          x 70.7 um
``core_rst_n``                              south  1       M5              x 130.4 um
``core_clk``                                south  1       M5              x 168.1 um
``scan_en``                                 south  1       M5              x 170.1 um
``scan_in[i]``, ``scan_out[i]``             south  32      M5              pairs 16.6 um apart, from
                                                                           x 77.9 (chain 0) to
                                                                           329.0 um (chain 15)
``VDD``                                     top    1       M9              30 straps, x 12.96 um + k * 10.8
``VSS``                                     top    1       M9              31 straps, x 7.56 um + k * 10.8
==========================================  =====  ======  ==============  ======================

Positions are the pins' locations in the released DEF. Every signal pin has
the place, layer and shape that it had in release 1.0 (Hand-off views,
Abstract). The supply straps are
2.0 um wide and run over the whole height of the core, so a rail has a strap
every 10.8 um and the two rails alternate every 5.4 um.

The link pins sit over the gap between the two middle ways of the flow table,
and the clock pin over the gap between the delay-line pairs, directly south of
them. The flow manager's route therefore leaves the block at about x = 170 um on
the north edge.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Rails on M1 and M2,
straps on M5 and M6, and a mesh on M8 and M9 joined to them through M7 carry
the current to the M9 straps, which are the block's supply pins. They run south
to north, 2.0 um wide, over the whole height of the core, and the two nets
alternate every 5.4 um (VDD at x = 12.96 + 10.8 k um, VSS at 7.56 + 10.8 k um).

The sign-off feeds the grid from the chip's power bumps above the block:
columns 43.2 um apart and rows 25 um apart, the rails in alternate rows,
centred on the die (40 VDD and 32 VSS bumps). A bump's 16 um pad feeds the
nearest M9 strap of its rail at three points 6 um apart. The chip's bump plan
must give the block at least this feed, or the block's drop rises. The plan
(doc/plan.rst, Power) derives the grid and the array.

=====================================  ===============================================
Item                                   Value
=====================================  ===============================================
Static drop limit, chip and block      2% of the supply on each rail, shared
Block's share of the limit             up to 1.7% from the bumps to the cells; 0.3% is left to the package
                                       and the bumps
Macro power for the drop analysis      3 mW per 256x128 and 64x256, 2 mW per 256x64
                                       (52 mW for the 20 macros)
Power at the bench workload            175.5 mW at TT (A0, release 1.3); 175.3 mW in release
                                       1.2, 201.5 mW in release 1.0
Static drop measured                   1.19% on VDD and 1.66% on VSS (same run); 1.33% and
                                       1.59% in release 1.2
Static drop, coarser bump array        2.73% on VDD and 3.59% on VSS (``make ir-coarse``,
                                       release 1.1)
=====================================  ===============================================

The last row shows the margin of the bump plan. It is the sign-off's drop
check on release 1.1's A0 database (built in a working copy, to the same DEF
as the release run's), fed from every other column and every other
row of each rail's bumps (86.4 um by 50 um, 12 VDD and 8 VSS bumps), with the
same pads and the same workload. Under such an array the block alone exceeds
the 2% limit, so the chip's bump plan must keep the planned pitch of 43.2 by
25 um over the block, or a finer one. The limit applies to the planned array.

Clocks
------

``core_clk`` runs at 833.3 ps (1.2 GHz). ``cfg_clk`` is ``core_clk`` through
a clock gate inside the block whose enable is the ``cfg_clken`` input, so it
runs at 1666.6 ps. The chip's clock generator must assert ``cfg_clken`` in
every other ``core_clk`` cycle. The port is timed like a data input on
``core_clk`` (333.3 ps), and it carries the phase of ``cfg_clk`` across the
boundary. The chip's AXI4-Lite master must be clocked on that same phase,
since the AXI4-Lite budgets count from ``cfg_clk``. There are no asynchronous
domains, and the only crossings are the two reset inputs.

One tree is built from the clock pin, on M5 to M7, with SLVT buffers, and
its nets are routed ahead of the signals. The SRAM clock pins are hung on it
about 35 ps ahead of the registers' mean: each 256x64 and 64x256 SRAM through
a clock gate on its chip enable and a buffer beside the macro, each 256x128
SRAM through a buffer alone. The
``flm_tx_`` output registers (130) take a branch of their own from a buffer at
the clock pin, straight north on M7 to a hub buffer and one level of leaf
buffers under the link pins. The 102 registers that capture the ``flm_rx_``
inputs take leaf buffers of their own, fed from the tree where their edge
comes about 15 ps before the registers' mean (Plan; Receive 01 in the runs'
records). The figures below are from release 1.3's A0 layout. Register arrivals are late arrivals without derates (the project's
clock check), link outputs are timed with the 5% derates (Hand-off views,
Timing models), and the clock-tree paths are those that the timing models
carry, on a rising edge at the smallest input slew. The register rows are
the project's clock check at SS and FF (runs/own_checks_a18.txt) and
``make report-clock-tt`` at TT; the other rows are from ``make views_of`` and
``make report-views`` on the same database.

============================================  ==============  ==============  ==============
After the edge at ``core_clk``                SS              TT              FF
============================================  ==============  ==============  ==============
Main-tree registers, earliest to latest       238 to 294 ps   184 to 229 ps   154 to 196 ps
Main-tree registers, mean                     261 ps          201 ps          170 ps
Link outputs, clock to output                 193 to 237 ps   154 to 188 ps   132 to 162 ps
Clock tree paths in the timing model          129 to 277 ps   106 to 218 ps   95 to 188 ps
============================================  ==============  ==============  ==============

The timing models must be read with a propagated clock. With an ideal clock,
OpenSTA takes the model's clock-tree paths off every arc. OpenSTA also times
the flow-link outputs of the block up to 4.1 ps later (SS) than the models
say, because it carries the slew of the scan enable through the gate ahead of
each output buffer (Hand-off views, Timing models).

The port budgets of the header, receive and AXI4-Lite ports count from the
mean clock arrival at the block's registers. The written constraints name the
register nearest that mean as the reference pin of each budget. The neighbors
on these ports must therefore be clocked with the block's registers, which is
what a chip tree does when it balances the block by its insertion delay.

The ``flm_tx_`` outputs are timed from the clock pin instead. The block leaves
542 ps of the 833.3 ps period to the route to the flow manager, which holds
when the manager's registers see the edge no earlier than the block's clock
pin. A chip tree that balances the block by its main-tree insertion puts the
block's pin about 240 to 290 ps (SS) ahead of the manager's registers. The
link route gains that lead for setup. For hold at the manager, its minimum
delay must then cover the lead less the earliest clock to output, plus the
manager's own hold time: about 50 to 100 ps at SS and 20 to 65 ps at FF. A chip
tree that reads the clock-tree paths of the timing model must be told that the
shortest one (129 ps at SS) belongs to these 130 registers, not to the main
tree.

Port budgets
------------

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF in the
constraints. The clock uncertainty is 25 ps for setup and 5 ps for hold, with
5% early and late derates on cells and wires (10% on the SRAM macros, which
have only a typical view). The limits are 120 ps transition on data, 60 ps on
clocks, and a fanout of 32. The timer applies the clock limit only to ideal
clocks, so the project's clock-net check holds it on the routed tree. In each row the budget is the time outside the
block, and the minimum is 0.

==============  ======================================================  ============  ============  ========
Group           Ports                                                   Clock         Counted from  Budget
==============  ======================================================  ============  ============  ========
header in       ``hdr_in_valid``, ``hdr_in_data``, ``hdr_in_meta``,     ``core_clk``  mean arrival  333 ps
                ``hdr_in_last``, ``hdr_out_ready`` (inputs)
header out      ``hdr_in_ready``, ``hdr_out_valid``, ``hdr_out_data``,  ``core_clk``  mean arrival  333 ps
                ``hdr_out_meta``, ``hdr_out_last`` (outputs)
link receive    ``flm_rx_valid``, ``flm_rx_data``, ``flm_rx_credit``    ``core_clk``  mean arrival  542 ps
link transmit   ``flm_tx_valid``, ``flm_tx_data``, ``flm_tx_credit``    ``core_clk``  clock pin     542 ps
registers       ``axi_*``, inputs and outputs                           ``cfg_clk``   mean arrival  833 ps
control, scan   ``cfg_clken``, ``scan_in``, ``scan_out``                ``core_clk``  mean arrival  333.3 ps
core reset      ``core_rst_n``                                          ``core_clk``  mean arrival  333.3 ps
register reset  ``cfg_rst_n``                                           ``cfg_clk``   mean arrival  666.6 ps
==============  ======================================================  ============  ============  ========

Both reset inputs may change at any time and enter only through their
synchronizers, which sample them on their own clocks. Their paths are bounded to
one period of the synchronizer's clock (``set_max_delay -ignore_clock_latency``)
and have no hold check.
``scan_en`` is held at 0 in the functional mode.

In the shift mode (``synp_shift.sdc``) the clock ``shift_clk`` is defined on
``core_clk`` at 10,000 ps, and every port has 4,000 ps (40%) against the mean
arrival. The resets are bounded to 10,000 ps.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low, and asynchronous only in that a
pin may change at any time. Each pin is sampled on its own clock and
synchronized by three register stages, so a reset acts three cycles after the
pin falls and ends three cycles after the pin rises. Each must be held low for
at least four cycles of its own clock (eight ``core_clk`` cycles for
``cfg_rst_n``), because a shorter pulse can be missed, and a core reset that the
block misses and the flow manager sees leaves the link's credits out of step.
The ``cfg_rst_n`` synchronizer runs on ``cfg_clk``, so ``cfg_clken`` must toggle
while that reset is held. No port accepts a transfer while the logic behind it
is in reset.

* ``core_rst_n``: every header in flight is lost, the link queues empty and the
  transmit credits return to zero, and the table is cleared in the 256 cycles
  after the reset ends. ``hdr_in_ready`` rises 257 cycles after the reset ends,
  one cycle after the clear, and ``flm_rx`` beats are ignored during the reset.
  Keys and settings keep their values.
* ``cfg_rst_n``: keys, MSS table and settings return to their reset values,
  so ENABLE is clear and every SYN and every ACK that misses is punted.
  ``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low until the reset
  ends and are high in the first ``cfg_clk`` cycle after it. Counters keep
  their values.

The flow link asks for an order between the block and the flow manager. Each
sender leaves reset with no credits, and each receiver grants its queue depth,
one credit a cycle, starting 32 cycles after its own reset ends. The block's
core domain and the manager's end of the link must therefore leave reset
within 32 ``core_clk`` cycles of each other, counted after the block's three
synchronizer stages. The manager is reset by the same ``core_rst_n``. It may
send on ``flm_rx`` only with credits, so it sends nothing until the block has
granted them. Each of the block's two resets may also be asserted alone
(Interface, Resets).

Scan and shift mode
-------------------

The block has 16 scan chains of 1,309 to 1,392 flops (22,147 in all, the 166
spare flops among them), stitched after placement. The flops behind one clock gate follow each other in a
chain, and these units are ordered by location, so that the shift path
changes clock gate only between units. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and both ports of a chain lie next to each other on the south
edge. ASAP7's scan flops have only an inverted output, so data is inverted
along a chain, and the pattern tool takes each chain's parity from the netlist.
The order of each chain is in ``scan_chains.txt`` in the flow's build folder.

Shift runs at 100 MHz on ``core_clk`` with ``scan_en`` high. Every clock gate
takes ``scan_en`` on its test enable, so ``cfg_clk`` equals ``core_clk`` in
shift and there is one shift clock. While ``scan_en`` is high the ``flm_tx_``
outputs are held low, so the flow manager sees no beats during shift. The
``flm_tx_`` output registers sit at the end of the chain of the middle strip.
The SRAM macros are not in the chains.

Views
-----

``make views`` builds the views of A0, B0, B1 and C0, each set from its own
routed database, and ``make views_of`` those of one database (Hand-off
views). Each set records the checksums of the database and the GDS it came
from.

=================================================  ==========================================================
View                                               Use
=================================================  ==========================================================
``synp.gds``                                       the block's layout; the SRAM macros are empty cells,
                                                   because the kit's SRAMs have no layout
``synp.lef``                                       placement and routing of the chip
``synp.v``                                         chip netlist and equivalence; no fillers, decaps or taps
``synp.spef``                                      flat timing of the chip; one RC corner for SS, TT and FF
``synp_func.sdc``, ``synp_shift.sdc``              block constraints by mode, reading without any other file
``synp_ss.lib``, ``synp_tt.lib``, ``synp_ff.lib``  timing models of the functional mode; output arcs at
                                                   nominal delay, input checks with the block's derates,
                                                   no clock uncertainty and no port drivers
=================================================  ==========================================================

Known limits
------------

* A0, B0 and B1 of release 1.3 meet every limit of the specification, each
  signed off from its build folder; the release run from one clean checkout
  was not made. B0 and B1 ended SIGNOFF PASS. A0 ended SIGNOFF OPEN on two of
  the project's own release goals, which stand open: 118,997 placed cells
  (1,826 of them spares) against a goal of 105,000, and a static drop of
  1.66% on VSS against release 1.0's 1.49% (the limit is 2%). Setup at SS
  closes by 5.1 ps at the ``flm_tx_`` outputs on all three levels (the
  compare cycle by about 18 ps on A0 and B0), and B0's and B1's hold by 5.7 ps at FF,
  against a flow whose timing moves by up to 20 ps between layouts.
* 50 delay-line registers stood in the channels between the delay-line
  macros on release 1.2's A0 (``make report-channels``; 47 in release 1.1,
  24 in release 1.0); the count was not read on release 1.3's A0. Every register of the main tree, these among them, is
  clocked within 23 ps of the mean arrival at SS, inside the port-register
  bound.
* The SRAM macros have only a typical timing view, which serves every corner
  with a 10% derate, and no layout.
* The kit's extraction rules have one RC corner, so SPEF and timing have no RC
  spread.
* The timing models cover the functional mode only, and carry no power data.
* The reference registers in the written constraints belong to the database
  that they were written from. The B0 database gets its own constraints.
* The views hold no scan-chain description beyond the netlist.

Stepping B1
-----------

B1 is a metal-only change of B0 that drops a TCP header setting SYN with FIN
or RST as malformed (Interface, Steppings). Its pins, outline, macros, cells,
clock tree and supply grid are those of B0, and its LEF is byte for byte B0's,
so a top built on B0's abstract and timing views takes B1 with the same pins;
B1's timing models differ from B0's by 0.28 ps at most at the compared ports
(``make report-views`` on both). The figures are those of release 1.3
(runs/release_1_3.rst; B1: SIGNOFF PASS).

=====================================  ===============================================
Item                                   Value (release 1.3)
=====================================  ===============================================
Masks that B1 changes                  13: M1 to M7 and V1 to V6 (mask check)
Masks that B1 keeps                    everything below M1, V7, M8, V8, M9
Spare cells that B1 uses               36 of 1,826 in 14 of the 166 clusters: 18
                                       gates, the flop, 13 buffers and 4 inverters
Nets that B1 reroutes                  64, all of them nets that the patch touches
Registers whose function changes       ``u_front/u_extract/malformed``; a spare flop
                                       (``spare_030_flop``) holds the FIN bit of the
                                       TCP flags
Timing against B0                      same limits as B0; setup +5.1 ps and hold +5.7 ps
                                       at the block's worst paths, as B0 (whole
                                       sign-off)
=====================================  ===============================================

Software cannot tell B1 from B0 by its registers: ``ID`` reads the same.

Stepping C0
-----------

C0 is a full-mask base for a core clock of 1.25 GHz (800 ps) and a
``cfg_clk`` of 625 MHz, with B1's parsing rule and the ``REVISION`` register
(Interface, Steppings). It drops into the chip's slice footprint unchanged:
its outline, macros and pins are A0's, pin for pin, which the project's check
``make check-c0-pins`` compares on the two abstracts. The chip's clock
generator asserts ``cfg_clken`` in every other cycle as before. The figures
are those of C0's layout of release 1.3 (trial C8 of C0 Closure 02, commit
11735c2, which ``make c0-layout`` rebuilds byte for byte).

=====================================  ===========================================================
Item                                   C0 against A0 and B1
=====================================  ===========================================================
Clock                                  800 ps; ``cfg_clk`` 1,600 ps (A0, B1: 833.3 and 1,666.6 ps)
Port budgets outside the block         header 320 ps, flow link 520 ps each way (transmit from
                                       the clock pin), AXI4-Lite 800 ps; control, scan and resets
                                       40% of their clock, as A0
Hold uncertainty, data transition      10 ps and 90 ps, as B0 and B1 (A0: 5 ps and 120 ps)
``REVISION`` at 0x018                  reads 0x000000C0 (A0, B0 and B1 answer 0, unmapped)
SYN with FIN or RST                    malformed, as B1
Masks                                  a full set of its own
Standard cells                         145,047 placed, fillers aside (A0: 129,756), among them
                                       38,416 repair buffers (A0: 25,086) and 4,228 hold buffers
                                       (A0: 2,613)
Spare cells                            185 clusters, 2,035 cells (1.52%), farthest register 24.0 um
Utilization at the floorplan           52.0% (reported, not held)
Power at the bench workload            191.3 mW at TT (A0: 175.5 mW)
Static drop, VDD / VSS                 1.48% / 1.70% (A0: 1.19% / 1.66%), limit 2%
Clock nets, worst pin at SS/TT/FF      49.9 / 43.1 / 42.9 ps, limit 60 ps (project's check)
Sign-off                               not passed: the ``flm_tx_`` outputs 4.87 ps short at SS
                                       (62 of 763 endpoints) and one data pin at 92.3 ps against
                                       90 ps (runs/signoff_28.txt)
=====================================  ===========================================================

The ``flm_tx_`` registers take A0's branch from the clock pin: a root
buffer, one repeater, a hub and nine leaf buffers of sixteen registers, on
M6 and M7 at the layers' own width; they are clocked at about 158 ps at SS.
The 192 compare registers of the flow table (``u_table/u_lookup/entry_*``)
are clocked through two buffers of their own behind the tree, about 30 ps
after their neighbours; a chip that times the block flat sees this as
designed skew. C0's views (``make views_c0``) have LEF pins equal to A0's and
no abstract mismatch (``make report-views``).

``REVISION``'s code comes from sixteen tie cells, a high and a low one for
each bit (``u_regs/u_revision_bitN_hi`` and ``_lo``), which stand side by
side in one row at (37.2, 141.2) um. A later metal-only stepping changes a
code bit by moving the bit's wire from one cell of its pair to the other; the
code in bits [3:0] names the metal stepping.
