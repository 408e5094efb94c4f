B0 ECO 01: hold at 10 ps uncertainty and slews to 90 ps on the routed A0
==========================================================================

The ECO stage (``flow/eco_b0.tcl``, ``make eco``) ran on the routed A0
database of layout M (commit cd1394b) with the B0 constraints. Figures are the
stage's own reports at SS and FF on extracted wires.

Before: A0 under B0's limits
----------------------------

A0's hold repair already pads ends to 5 ps, so the extra 5 ps of uncertainty
leaves no hold miss: the worst hold slack under B0 constraints was +16.7 ps at
SS and +4.1 ps at FF. The 90 ps transition limit found 31 data pins over it,
all on nets that run round the delay-line macros in the south band::

  ECO before hold slow: worst 16.69 ps, 0 endpoints under 0
  ECO before hold fast: worst 4.08 ps, 0 endpoints under 0
  ECO before slew: 31 data pins and 2 clock pins over their limits
  ECO before setup: worst 6.54 ps, 0 endpoints under 0

Such a net joins a strong driver at one pin edge of a macro to a small buffer
at the other, 40 um away, and its route goes round the north end of the macro
(100 to 180 um of wire). A repair buffer placed by the straight line does not
shorten it.

The first version of the stage forced every net near the limit onto M5 to M7.
On this A0, whose M7 straps are every 10.8 um, that packed the channel at the
macro's pin edge: the router stopped at 88 violations in round 3 and extraction
refused the layout (65 shorts). The stage now keeps the layers of nets beside
the delay-line macros, gives a near-limit net across a macro a buffer placed
above the macro's middle, runs three rounds, and counts the router's violations
after each; a forced round that leaves violations gives its nets their layers
back.

After
-----

=====================================  ==========  ==========
Figure                                 A0          B0
=====================================  ==========  ==========
Worst hold at SS, 10 ps uncertainty    +16.7 ps    +17.0 ps
Worst hold at FF, 10 ps uncertainty    +4.1 ps     +5.2 ps
Data pins over 90 ps at SS             31          0
Clock pins over 60 ps at SS            2           3
Worst setup at SS                      +6.5 ps     +4.8 ps
Router violations                      0           0
=====================================  ==========  ==========

Cells changed: 179 slew buffers (116 of them above the macros) and 5 hold
buffers; nothing resized, moved or removed. That is 184 of 131,272 A0
standard cells (0.14%, taps and fillers aside), against 4%. The stage took
68 s with its GDS. The project's checks on B0: SLVT 19.1% of cells, hold
buffers 2.84% of cell area, macros and supply wires unchanged (20 macros,
156,593 supply shapes), and the B0 netlist proved equal to A0's register by
register.

Open: the clock tree is frozen, and three clock pins stay over 60 ps in the
flow's report, at buffers whose input nets cross a delay-line macro (68.8 ps
worst). They are A0's (two of them over in A0 too).
