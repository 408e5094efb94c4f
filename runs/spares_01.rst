Spares 01: spare cells in the base layout
=========================================

Release 1.2 puts spare cells into the A0 layout (plan, Spare cells). These are
the trial layouts that placed them, each built to the final stage and taken
through the B0 ECO, with synthesis and the stages up to global placement those
of release 1.1 (commit f7fbeb2's RTL and flow up to that stage). The figures
are the flow's and the ECO's own reports, not the sign-off's, unless a line
says otherwise. Release 1.1's layout, built again from f7fbeb2 on this
machine, gave the same figures as its release run: the B0 ECO touched 290
cells and left no slew or hold miss, with setup at +7.24 ps by the flow's
timer.

Trials
------

========  ===========================================  ========  ==========  ===========  ==========
Layout    Spare placement                              Clusters  B0 ECO      B0 slew      Setup (ps)
                                                                 cells       misses       after ECO
========  ===========================================  ========  ==========  ===========  ==========
1.1       none                                         0         290         0            +7.24
S1        20 um grid at square centres, control logic  149       524         8            +1.06
          offset grid, flops kept from stitching
S2        S1, flops kept from placement on, no chain   149       270         2            +0.84
          ends on a spare
S3        grid rows 20 um from the core edge, 4 um     134       264         0            +0.81
          off macro halos and the core edge
S4        S3 with a 12 um grid over the control logic  162       274         0            +11.78
S5        S4 with an AOI22 in each cluster and the     162       278         0            +9.37
          flop at x2
========  ===========================================  ========  ==========  ===========  ==========

S1. The spare flops were kept from the repairs as soon as the chains were
stitched. The placement stage's port buffering then refused the scan-enable
port and four scan inputs (``Input scan_en can't be buffered due to dont-touch
fanout SE``), so the scan-enable tree was never built and design-rule repair
buffered the 24,800-pin net on its own. Slow scan-enable pins near the B0
limit doubled (6,192 against 2,839 on release 1.1), and the B0 ECO touched 524
cells. Four chains also ended on a spare flop, whose fixed x1 output drove the
scan output port at up to 372 ps. The flops are now kept only after the
placement stage has buffered their ports and built the scan-enable tree, and a
chain never ends on a spare flop.

S2. A grid row at 52 um lay in the band above the delay-line macros, whose
halo ends at 51 um, where every beat of the delay line is routed. Two nets
there kept a slew miss after the B0 ECO (104.6 ps at a buffer 10 um from
cluster ``spare_018``). The grid rows now lie on multiples of 20 um from the
core's edge, and no grid point stands within 4 um of a macro halo or the
core's edge. Registers the grid no longer reaches get a cluster from the
fill-in.

S3. B0 came out clean, but the first B1 trials on this grid (Eco B1 01) spread
their gates over clusters 10 to 45 um apart and missed setup by about 100 ps.
S4 puts the control logic's clusters on a 12 um grid, and S5 adds an AOI22 to
every cluster and makes the flop x2, after the B1 trials and the plan's
review. The flow's setup figure moved by 11 ps between S3 and S4, which the
spares alone do not explain (the repairs differ from run to run by that much).

S5 is the candidate for release 1.2. On its routed database the project's
spare check gives 162 clusters, 1,782 cells (1.53% of 116,636 placed cells),
every register within 23.0 um of a cluster by wire, no fault, and the scan
check 16 chains of 1,324 to 1,387 flops (4.8% spread).

Not done
--------

* The spare flops are not balanced against the gated registers by the tree
  step. Their arrival is measured, not set (Eco B1 01 gives the B1 paths).
* No trial placed the spares before global placement, where the placer would
  see them.
