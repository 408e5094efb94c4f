B0 ECO 02: the ECO on layout Q
==============================

The ECO stage (``flow/eco_b0.tcl``, ``make eco``) ran unchanged on the routed
A0 database of layout Q of Route 04 (commit 1eb5548) with the B0 constraints.
The release run built the same B0 database from a clean checkout (its DEF is
byte for byte the one below). Figures are the stage's own reports at SS and
FF on extracted wires.

Before: A0 under B0's limits
----------------------------

No hold end misses at 10 ps of uncertainty. Four data pins are over 90 ps and
no clock pin is over 60 ps, since the clock tree of layout Q has no leaf net
across a delay-line macro::

  ECO before hold slow: worst 11.33 ps, 0 endpoints under 0
  ECO before hold fast: worst 3.65 ps, 0 endpoints under 0
  ECO before slew: 4 data pins and 0 clock pins over their limits
  ECO before setup: worst 6.35 ps, 0 endpoints under 0

The hold repair's own margin found five scan-input ends under it at FF
(``u_front/u_extract/ack_q[20]`` the worst, +3.6 ps), and gave them five
buffers.

Rounds
------

=====  ======================  ==============  =============  ==========
Round  Nets near or over the   Forced onto     Cells changed  Router
       slew limit              M5 to M7                       violations
=====  ======================  ==============  =============  ==========
1      55                      53              5              0
2      39                      37              0              0
3      36                      kept            39             0
=====  ======================  ==============  =============  ==========

After
-----

=====================================  ==========  ==========
Figure                                 A0          B0
=====================================  ==========  ==========
Worst hold at SS, 10 ps uncertainty    +11.3 ps    +11.3 ps
Worst hold at FF, 10 ps uncertainty    +3.6 ps     +5.2 ps
Data pins over 90 ps at SS             4           0
Clock pins over 60 ps at SS            0           0
Worst setup at SS                      +6.4 ps     +6.5 ps
Router violations                      0           0
=====================================  ==========  ==========

Cells changed: 39 slew buffers and 5 hold buffers, nothing resized, moved or
removed. That is 44 of 127,584 A0 standard cells (0.03%, taps and fillers
aside), against 4%. The stage took 90 s with its GDS. The project's checks on
B0: SLVT 22.6% of cells, hold buffers 2.93% of cell area, macros and supply
wires unchanged (20 macros, 156,593 supply shapes, 0 faults), and the B0
netlist proved equal to A0's register by register by the equivalence tool.
