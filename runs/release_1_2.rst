Release 1.2 run
===============

Release 1.2 adds spare cells to the base layout (A0, and the B0 timing ECO
on it) and stepping B1, a metal-only functional change of B0 (plan, Spare
cells and Stepping B1). One ``make signoff`` of commit 4e6c45c from a clean
checkout built all three and signed each off: A0 open only on release 1.1's
pending goals, B0 and B1 SIGNOFF PASS.

How it was run
--------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
4e6c45c, with an empty build folder, on 15 cores (47 GB), with nothing else
running beyond what this record names:

=============  ========================================================  ===========
Start          Stage                                                     Took
=============  ========================================================  ===========
14:48          synthesis, the A0 layout to GDS and the picture            8 min
14:56          A0 sign-off (signoff 1.6d, eight jobs)                     8,289 s
14:56          beside it: B0 ECO, B1 synthesis, patch and ECO, to GDS     11 min
17:15          B0 sign-off (eight jobs)                                   7,825 s
17:15          beside it: the project's own checks on A0, B0 and B1       17 min
19:26          B1 sign-off (eight jobs)                                   7,676 s
=============  ========================================================  ===========

The whole run took 6 hours 46 minutes and ended with make's exit status 0
(``signoff exit status: A0 0, B0 0, B1 0, own checks 0``). Its A0 layout
has the flow's figures of trial S7 and of the earlier release run of
commit e5555fb (runs table, row 1.2), and its B0 and B1 ECOs the same
counts (280 cells touched by B0; 34 spare cells and 58 nets in B1). The
check lines of the three runs are in ``signoff_18.txt`` (A0),
``signoff_19.txt`` (B0) and ``signoff_20.txt`` (B1) in this folder, and
their figures in ``signoff.csv``, which the run rewrote with the values it
already held.

While the B0 sign-off ran its clock audits, the same checkout also ran
``make views`` and ``make report-views`` on the three steppings (four
minutes and a few single-threaded sessions), ``make report-channels`` and
``make report-clock-tt`` on A0, and CI (``.ci/run``, in a checkout of its
own, 14 minutes, passed) ran during A0's audits.

Time. The plan of this run was eight sign-off jobs in place of four, and
the ECO builds and own checks beside the sign-off runs, which one after
another stay alone on the machine. It still took more than six hours: each
sign-off took about two hours, of which the clock audits (one session a
mode, single-threaded) took about 70 minutes after the parasitics were
ready, and the routing check about 15 minutes after them. Most other checks
had ended within 55 minutes. Release 1.1's levels took 87 and 97 minutes at
four jobs.

Verdicts
--------

::

  SIGNOFF OPEN synp (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS synp_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS synp_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A0's goals check failed on the two goals that signoff/pending lists, and on
nothing else::

  fail placed_cells: 1.161e+05 (at most 1.05e+05)
  fail ir_drop_pct: 1.5856 (at most 1.49)

Earlier runs
------------

Before this run, release 1.2 had been signed off in two parts: a clean
checkout of commit e5555fb (four jobs) gave the same A0 and B0 verdicts
(``signoff_15.txt``, ``signoff_16.txt``; 8,271 and 8,034 s, with trial runs
beside them) and was stopped at its B1 sign-off, because the B1 ECO of that
commit missed two limits (Eco B1 01) that commit 88a8f77 closed (Eco B1 02);
B1's whole sign-off then ran in a clean checkout of commit d163a1e on those
A0 and B0 databases (eight jobs, 7,780 s, SIGNOFF PASS, ``signoff_17.txt``).

Own checks
----------

Lines as the checks print them in the release run (make's own-check part):

::

  slvt_share_pct 20.0 (23199 of 116102 cells, at most 22.6)
  hold_buffer_area_pct 1.40 (3218 buffers, 256.5 of 18317.3 um2, under 10)
  cells total            126861 (standard cells, fillers aside)
  spares_clusters 162 (1782 cells, 0 of them in use)
  spares_share_pct 1.53 (1782 of 116102 standard cells, 1% to 2% planned)
  spares_reach_um 23.0 (u_back/u_delay/header[274]$_DFFE_PP_, at most 30)
  utilization_pct 51.7 (cells 14952.2, macros 23078.2, core 73503.0 um2, 52 +- 1)
  scan_chains 16 (of 16) lengths 1324 to 1387 spread_pct 4.8 flops 22078 of 22078 plain_flops 0
  scan_shift_chains_passed 16 (of 16, 1138 bits compared, 1451 cycles)
  clock_insertion_ff_ps 197.2 skew_ff_ps 31.6 link_ff_ps 110.5 (latest register, spread of the main tree, latest link register)
  clock_insertion_ss_ps 298.2 skew_ss_ps 43.0 link_ss_ps 155.0 (latest register, spread of the main tree, latest link register, targets 300 and 150 + 10%)
  xprop_unknown_cycles 0 (of 352 cycles after reset, 5 reads)
  frozen_macros 20 in the start database          (B0 against A0, and B1 against B0)
  frozen_supply 2 nets, 156593 shapes in the start database
  frozen_faults 0
  slvt_share_pct 19.9 (23199 of 116382 cells, at most 22.6)          (B0 and B1)
  hold_buffer_area_pct 1.40 (3232 buffers, 257.6 of 18341.1 um2, under 10)
  Verdict: EQUIVALENT (exit 0): ... register by register            (B0 netlist against A0's)
  spares_clusters 162 (1782 cells, 34 of them in use)               (B1)
  equiv_b1 PASS: B1 differs from B0 in the next state of 2 registers, those the ECO drives
  mask_layers PASS nothing below M1 differs; metal masks that differ: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 (13 metal layers)

The SLVT check counts the netlist's cells, so its totals differ a little from
the cell-class check's. The scan chains hold the 162 spare flops, and no
chain ends on one.

Cells by class
--------------

The cell-class check of A0 against release 1.1's release run:

=====================  ============  ============
Class                  Release 1.1   Release 1.2
=====================  ============  ============
logic                  60,440        59,879
registers              21,916        21,916
clock gates            2,731         2,731
clock-tree buffers     1,686         1,786
repair buffers         23,521        23,100
hold buffers           3,067         3,218
port buffers           1,521         1,521
ties                   169           169
spares                 none          1,782
placed standard cells  115,051       116,102
taps and row ends      10,759        10,759
=====================  ============  ============

The 100 more clock-tree buffers are mostly the receive registers' own leaf
buffers (Receive 01) and the tree's reach to the 162 spare flops.

Main figures
------------

=====================================  ==============  ==============  ==============  ==============
Figure (sign-off)                      1.1 A0 / B0     1.2 A0          1.2 B0          1.2 B1
=====================================  ==============  ==============  ==============  ==============
Setup at SS, inside / link outputs     +6.3 / +7.1 ps  +26.8 / +8.19   +27.0 / +8.23   +8.23 ps (worst,
                                       (A0)            ps              ps              link outputs)
Hold, worst (uncertainty)              +8.2 / +4.5 ps  +8.99 ps (5)    +5.28 ps (10)   +5.28 ps (10)
Data slew, worst at SS (limit)         94.2 / 83.5 ps  96.2 ps (120)   84.4 ps (90)    84.8 ps (90)
Clock slew, worst at TT                25.3 ps         25.8 ps         25.8 ps         25.8 ps
Port-register skew at SS               21.8 ps         19.1 ps         19.0 ps         19.0 ps
Static drop, VDD / VSS                 1.25% / 1.54%   1.33% / 1.59%   1.33% / 1.59%   VSS 1.59%
Power at the bench workload (TT)       173.9 mW        175.3 mW        175.3 mW        175.3 mW
Placed cells (sign-off's count)        115,049         116,102         116,382         116,382
Cells touched by the ECO               0.25% (B0)      n/a             0.24% (280)     none (34 spares
                                                                                       connected)
=====================================  ==============  ==============  ==============  ==============

The worst setup path inside the block at SS runs from a table SRAM's read
data into ``u_table/u_lookup/entry_high[18]``; the worst link output is
``flm_tx_data[65]``. The worst hold path of B0 is a scan path at FF
(``u_table/u_link_tx/flm_tx_data[79]/SI``).

Margins against release 1.1
---------------------------

Release 1.1's margins are kept: setup at SS inside the block +26.8 ps
(A0) and +27.0 ps (B0) against +6.3 ps, at the link outputs +8.19 and +8.23 ps
against +7.1 ps, and B0 hold +5.28 ps against +4.5 ps. The receive registers'
earlier clock (Receive 01) took the ``flm_rx_`` inputs from the block's worst
paths (+39.8 ps at SS on A0). The VSS drop moved from 1.54% to 1.59%, to the
south edge; Drop 01 gives the cause of both edges' drop.

Stepping B1
-----------

B1 is the metal-only ECO of Eco B1 02 (B1-13) on the release run's B0
database: 34 spare cells (18 gates, the flop, 9 buffers and 6 inverters in
10 clusters), 58 rerouted nets, all touched by the patch, and no cell added,
removed, moved or resized. Its whole sign-off in the release run gave SIGNOFF
PASS (``signoff_20.txt``): frozen, equivalence, structure, slack (setup
+8.23 ps, hold +5.28 ps), electrical (worst transition 84.8 ps against 90)
and the goals pass.

Views
-----

The views of all three steppings were written by ``make views`` in the
release run's checkout, from its databases, and checked as Hand-off views,
Release 1.2 views, describes: no abstract mismatch on A0, B0 or B1, B1's LEF
byte for byte B0's, and B1's models within 0.05 ps of B0's at the compared
ports.
