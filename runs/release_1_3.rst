Release 1.3: steps so far
=========================

Release 1.3 adds stepping C0 and signs off A0, B0, B1 and C0 in one run from
a clean checkout. That run has not been made yet. This record lists what was
built and judged on the way, and the plan for the run.

What stands
-----------

* A0. Every flow change of this release keeps A0's settings in
  ``flow/settings.tcl``. A0 rebuilt at commits 4413daf and da9b80b gave
  release 1.2's DEF byte for byte (checksum 8c49204b...), so release 1.2's
  sign-off of A0, and of B0 and B1 built from it, still describes the
  layouts; B1's bench now has the L4 sweep, which its sign-off has not run yet.
* C0. ``make c0-layout`` at commit e76343e and later builds trial T6 of C0 Closure 01,
  byte for byte (DEF checksum cfac5858...), rebuilt three times. Its whole
  sign-off (below) and the project's own checks (``make check-c0``, all
  passing) were run on it.
* CI (``.ci/run`` with an empty HOME, from a clean clone of commit 9cbc73e)
  passed in 16 minutes 33 seconds, C0's bench included.

C0's whole sign-off
-------------------

``signoff run signoff/synp_c0.toml -D build=build/synp_c0_t6 -j 6`` on T6's
build folder. The first attempt ran beside a partial sign-off and two drop
analyses and was killed for memory after 16 minutes (the machine's 47 GB
reached 45.6 GB used); the second ran with builds beside it. Its check lines
are in signoff_21.txt.

The run took 8,131 s (2 hours 16 minutes) at six cores and ended SIGNOFF
FAIL: 26 checks pass (lock, size, structure, design, bench, coverage,
mutants, crossings, equiv, rtl, gatesim, placement, grid, macros, lvs, drc,
parasitics, corners, power, ir, clocks, sdc, constrained, exceptions,
routing, goals), and three fail:

* slack: the flow-link outputs 8.9 ps short at SS (13 of 130), and two shift
  paths between link registers 0.7 ps short of hold at FF;
* electrical: the five link leaf buffers' inputs at 94.5 to 99.0 ps against
  90 ps;
* record: C0 has no row in runs/signoff.csv until a run with ``--record``.

The first two stand in signoff/pending with their cause: the sign-off's
parasitics read the link trunk, drawn 0.16 um wide under a non-default rule,
at the layers' 0.032 um width (C0 Closure 01). The pending rows were added
after the run had started, and its verdict does not count them.

=====================================  ==================  ==================
Figure                                 C0 (this run)       A0 (release 1.2)
=====================================  ==================  ==================
Setup at SS, worst                     -8.9 ps (link out)  +8.19 ps
Hold, worst                            -0.7 ps (FF)        +8.99 ps
Power at the bench workload            189.2 mW            175.3 mW
Static drop, VDD / VSS                 1.34% / 1.78%       1.33% / 1.59%
Port-register skew at SS (limit 40)    34.7 ps             --
Clock slew, worst at TT                26.5 ps             --
=====================================  ==================  ==================

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout builds A0 and C0
(about 10 and 13 minutes side by side), signs A0 and C0 off side by side at
seven cores each while the B0 and B1 ECOs build (about 11 minutes), then B0
and B1 side by side with the project's own checks beside them. A level took
about two hours alone at six to eight cores; two at a time should end within
about four and a half hours. Four at once were not tried, since a whole and a partial sign-off
with two drop analyses beside them already ran out of memory.
