Release run
===========

The release run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout
of commit 98496ff, with an empty build folder, on 15 cores. It synthesizes the
RTL, builds layout Q of Route 04 to GDS (the same DEF as the flow of commit
1eb5548 gave before), runs the B0 ECO on it (the same DEF as B0 ECO 02), and
then runs the sign-off command (signoff 1.6d, four jobs) on synp and on
synp_b0, one after the other, and the project's own checks.

Verdicts
--------

::

  SIGNOFF PASS synp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS synp_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The check lines of the two runs are in ``signoff_05.txt`` and
``signoff_06.txt`` in this folder, and their figures in ``signoff.csv``.

Own checks
----------

The own checks ran at the end of the same ``make signoff`` on its build
folder, and ``make signoff`` ended with exit 0 after 183 minutes. Lines as
the checks print them:

::

  slvt_share_pct 22.6 (28798 of 127584 cells, at most 25)
  hold_buffer_area_pct 2.93 (6950 buffers, 560.6 of 19136.2 um2, under 10)
  cells total            138343 (standard cells, fillers aside)
  utilization_pct 51.7 (cells 14951.5, macros 23078.2, core 73503.0 um2, 52 +- 1)
  scan_chains 16 (of 16) lengths 1366 to 1370 spread_pct 0.3 flops 21916 of 21916 plain_flops 0
  scan_shift_chains_passed 16 (of 16, 1028 bits compared, 1434 cycles)
  clock_insertion_ss_ps 319.3 skew_ss_ps 59.2 link_ss_ps 155.3 (latest register, spread of the main tree, latest link register, targets 300 and 150 + 10%)
  xprop_unknown_cycles 0 (of 352 cycles after reset, 5 reads)
  frozen_macros 20 in the start database
  frozen_supply 2 nets, 156593 shapes in the start database
  frozen_faults 0
  slvt_share_pct 22.6 (28798 of 127628 cells, at most 25)
  hold_buffer_area_pct 2.93 (6955 buffers, 560.9 of 19139.5 um2, under 10)
  Verdict: EQUIVALENT (exit 0): ... register by register (B0 netlist against A0's)

The second SLVT and hold-buffer lines are those of B0. The views
(``make views``) are not part of this run; they were built and checked from
the same two databases, built in the working tree (Hand-off views).

Main figures
------------

=====================================  ==============  ==============
Figure (sign-off)                      synp (A0)       synp_b0 (B0)
=====================================  ==============  ==============
Setup at SS, inside / link outputs     +9.2 / +2.9 ps  +8.7 / +3.0 ps
Hold, worst (uncertainty)              +8.1 ps (5 ps)  +3.8 ps (10 ps)
Data slew, worst at SS (limit)         91.8 ps (120)   82.2 ps (90)
Clock slew, worst at TT                27.4 ps         27.3 ps
Port-register skew at SS               23.4 ps         23.4 ps
Static drop, VDD / VSS                 1.40% / 1.49%   1.40% / 1.49%
Power at the bench workload (TT)       201.5 mW        201.5 mW
Placed cells                           127,584         127,628
Cells touched by the ECO               n/a             0.034%
=====================================  ==============  ==============

Release 1.0.1: drop under a coarser bump array
-----------------------------------------------

Release 1.0.1 changes no database. Its one run is the sign-off's drop check on
the release run's A0 database, with a configuration that ``flow/bumps.py``
writes from the sign-off's own, in which only the bump feed points differ:
every other column and every other row of each rail (86.4 by 50 um, 36 VDD
and 24 VSS feed points against 120 and 96). ``make ir-coarse`` runs it::

  FAIL  ir           0 of 2 items passed, 1176 s
        fail drop/VDD: 3.2716 % (at most 2), 22.9 mV at rebuffer26475 (3.51, 79.11)
        fail drop/VSS: 3.9007 % (at most 2), 27.3 mV at hold84103 (68.985, 119.88)

=====================  =============  =============
Bump array             VDD drop       VSS drop
=====================  =============  =============
Planned, 43.2 x 25 um  1.40%          1.49%
Coarse, 86.4 x 50 um   3.27%          3.90%
=====================  =============  =============

The worst points move to the west edge and between the coarse rows, where the
nearest bump of the rail is now 50 um or more away. The block's grid leaves
no room for a coarser array, so the integration notes ask the chip for the
planned pitch over the block. The 2% limit is judged on the planned array
only.
