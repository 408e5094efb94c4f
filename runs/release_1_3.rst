Release 1.3: steps so far
=========================

Release 1.3 adds stepping C0, mends three defects seen at the ports in every
level, and holds the clock nets to 60 ps. It is to sign off A0, B0, B1 and C0
in one run from a clean checkout; that run has not been made. This record
lists what was built and judged on the way.

Before the mends
----------------

* A0 rebuilt at commits 4413daf and da9b80b, before the mends, gave release
  1.2's DEF byte for byte (checksum 8c49204b...), and did so again on this
  machine at commit 86bfb59. The mends change its RTL and its flow, so release
  1.3's A0 is layout A10 of Mend 01.
* C0 at commit e76343e to 86bfb59 built trial T6 of C0 Closure 01, byte for
  byte (DEF checksum cfac5858...). Its whole sign-off (below) and the
  project's own checks (``make check-c0``) were run on it. With the mended RTL
  ``make c0-layout`` no longer builds T6 (Mend 01, C0).
* CI (``.ci/run`` with an empty HOME, from a clean clone of commit 9cbc73e)
  passed in 16 minutes 33 seconds, C0's bench included.

C0's whole sign-off on release 1.2's RTL
----------------------------------------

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

Sign-offs of the mended RTL
---------------------------

The port defects' mends and the clock-net check changed every level, so A0
was laid out again (layout A10 of Mend 01, commit ea8d039) and B0 and B1
built from it by their ECOs (B1 at commit ea919a2, whose patch fallback the
B1 ECO needed). Each level was then signed off once with ``--record``, from the
build folder of those commits rather than by one ``make signoff`` from a
clean checkout, two at a time at seven cores each, since two whole runs
already held 38 of the 47 GB:

=============  ================================================  ===========
Start          Run                                               Took
=============  ================================================  ===========
13:08          A0 sign-off (``signoff_22.txt``)                   7,131 s
13:11          B0 sign-off (``signoff_23.txt``), after its ECO    about 2 hours
15:10          B1 sign-off (``signoff_24.txt``)                   about 2.5 hours
15:11          the project's own checks on A0, B0 and B1          about 25 min
15:15          CI (``.ci/run`` with an empty HOME, clean clone)   20 min 31 s
=============  ================================================  ===========

::

  SIGNOFF FAIL synp (not signed off): 26 passed; failed: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL synp_b0 (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL synp_b1 (not signed off): 26 passed; failed: slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults, record

A0 and B0 fail slack only, on the same five endpoints: three compare-cycle
paths from ``u_table/g_way[0].g_bank[0].u_ram_high`` into the lookup registers
(-6.24 ps on A0, -4.80 ps on B0) and two flow-link outputs (-0.67 and
-0.78 ps). A0's goals fail on the same setup figure and on release 1.1's two
pending goals (120,738 placed cells; 1.68% drop on VSS). Every other check
passes, among them the electrical limits (worst data slew 116.4 ps at SS on
A0, 83.6 ps on B0), the sign-off's clock check (26.4 ps at the clock pins at
TT, port skew 33.8 ps of 41.7 ps) and the drop (VDD 1.25%, VSS 1.68%).

=====================================  ================  ================  ================
Figure                                 A0                B0                B1
=====================================  ================  ================  ================
Setup at SS, worst                     -6.24 ps          -4.80 ps          -23.06 ps
Setup at SS, link outputs              -0.67 ps          -0.78 ps          -0.78 ps
Hold, worst                            +9.70 ps (FF)     +4.70 ps (FF)     +4.70 ps (FF)
Data slew, worst at SS                 116.4 ps          83.6 ps           143.6 ps
Clock nets, worst pin at SS/TT/FF      50.0/43.1/43.1    50.0/43.1/43.1    50.0/43.1/43.1
Power at the bench workload            176.4 mW          176.4 mW          176.4 mW
Static drop, VDD / VSS                 1.25% / 1.68%     1.25% / 1.68%     1.25% / 1.68%
=====================================  ================  ================  ================

The clock-net figures are the project's check (``make check-clock-slew`` and
its B0 and B1 targets), which holds every pin of every clock net to 60 ps at
each corner; the sign-off's clock check reads the registers' clock pins at TT
only. B1 fails slack (setup 23.1 ps short on four paths through the patch
into ``malformed``, and the same two link outputs), electrical (eight pins of
the patch's spare gates over 90 ps at SS, worst ``spare_031_xor2/A`` at
143.6 ps, seven at TT and three at FF) and goals (61 rerouted nets against
the plan's 58). The
project's own checks passed on all three levels (``own_checks_1_3.txt``), and
CI passed on commit ea919a2 with the early sign-off of all four levels. C0 was
not signed off on the mended RTL (Mend 01, C0).

Second sign-offs: layout A18
----------------------------

Mend 01's second series (A12 to A18) gave A0 a 10 ps setup margin at the
route stage, repeated the clock-net step on the new routes, and made the path
from each flow-link register to its port buffer faster (a NOR2x1p5 shift gate,
and the next register's scan input behind the split buffer). A0 is layout A18
(commit 101b4d5); B0 and B1 were built from it by their ECOs at the same
commit. A0 and B0 were signed off with ``--record`` from that build folder,
side by side, A0 at seven cores and B0 at five:

=============  ================================================  ===========
Start          Run                                               Took
=============  ================================================  ===========
22:08          A0 sign-off (``signoff_25.txt``)                   8,445 s
22:15          B0 sign-off (``signoff_26.txt``), after its ECO    9,424 s
22:16          the project's own checks on A0, B0 and B1          about 30 min
00:29          CI (``.ci/run`` with an empty HOME, clean clone)   21 min 10 s
=============  ================================================  ===========

::

  SIGNOFF OPEN synp (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS synp_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0 is signed off. A0's only open items are release 1.1's two pending goals
(118,997 placed cells against 105,000; 1.662% drop on VSS against 1.49%),
whose causes signoff/pending gives; the run exited with status 1 on that
verdict. Every check passes on both otherwise, among them slack, whose worst
setup is a flow-link output on both levels, and the electrical limits with a
buffer at every port.

=====================================  ================  ================  ================
Figure                                 A0                B0                B1 (not signed off)
=====================================  ================  ================  ================
Setup at SS, worst                     +5.12 ps          +5.08 ps          +11.63 ps (ECO)
Setup, compare cycle (a)               +18.3 ps          +18.8 ps          --
Hold, worst                            +9.82 ps (FF)     +5.66 ps (FF)     +5.74 ps (ECO)
Data slew, worst at SS                 102.0 ps          87.2 ps           120.5 ps (ECO)
Clock nets, worst pin at SS/TT/FF      49.9/42.4/42.2    49.9/42.8/42.2    49.9/42.8/42.2
Power at the bench workload            175.5 mW          175.5 mW          --
Static drop, VDD / VSS                 1.19% / 1.66%     --                --
=====================================  ================  ================  ================

(a) The router's timer on the sign-off's SS parasitics, with the sign-off's
constraints; the sign-off's own report lists only each group's worst paths.
B1's figures are its ECO's report on its own extraction; B1 was not signed
off, since its ECO leaves two nets over 90 ps and routes 66 nets against the
63 of its configuration (Mend 01, B0 and B1). The clock-net figures are the
project's check (``own_checks_a18.txt``). CI passed on commit ecce6be, whose
flow is that of 101b4d5, with the early sign-off of all four levels. C0 was not
signed off on the mended RTL.

Third sign-offs: B1 and C0
--------------------------

B1's ECO took a new second slew round (commit c7fa4d5; Mend 01, B0 and B1),
and C0 a registered lookup key, A0's flow-link branch with leaves of sixteen
and a wider SRAM clock search (C0 Closure 02; C0's layout is trial C8, commit
11735c2, which ``make c0-layout`` at that commit rebuilds byte for byte). A0
and B0 stand as signed off above. B1 and C0 were signed off with
``--record``, side by side at seven cores each:

=============  ================================================  ===========
Start          Run                                               Took
=============  ================================================  ===========
02:33          B1 sign-off (``signoff_27.txt``)                   about 9,400 s
03:30          C0 sign-off (``signoff_28.txt``) on C8's folder    about 11,000 s
03:33          C0's own checks (``own_checks_c8.txt``)            about 25 min
05:13          C0 rebuilt from commit 11735c2 in its own folder   about 20 min
05:33          hand-off views of A0, B0, B1 and C0                about 40 min
=============  ================================================  ===========

::

  SIGNOFF PASS synp_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN synp_c0 (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

B1 is signed off. C0 is not: its slack and electrical items fail. The run
printed them as open because signoff/pending still held the four rows of
trial T6's wide link trunk when it started; C8 has no wide trunk, the rows'
reason does not apply to it, and they were removed after the run. C0's
failures:

* slack: the flow-link outputs 4.87 ps short at SS (62 of 763 endpoints
  miss, 118 ps in all; worst ``flm_tx_data[41]``). The flow's own
  extraction read them at +3.3 ps; the sign-off reads this branch about 8 ps
  worse, as it did on A0 (A18: +14.4 ps in the flow, +5.1 ps at sign-off).
* electrical: one repair buffer's input, ``load_slew363883/A``, at 92.25 ps
  against 90 ps at SS, in both modes.

Every other check passes on C0, among them hold (+6.7 ps at FF against the
10 ps uncertainty), the sign-off's clock check, drop and power.

=====================================  ================  ================
Figure                                 B1                C0
=====================================  ================  ================
Setup at SS, worst                     +5.08 ps          -4.87 ps (link out)
Hold, worst                            +5.66 ps (FF)     +6.72 ps (FF)
Data slew, worst at SS                 87.2 ps           92.3 ps
Clock nets, worst pin at SS/TT/FF      49.9/42.8/42.2    49.9/43.1/42.9
Power at the bench workload            175.5 mW          191.3 mW
Static drop, VDD / VSS                 --                1.48% / 1.70%
=====================================  ================  ================

The clock-net figures are the project's check (``own_checks_a18.txt`` for
B1, ``own_checks_c8.txt`` for C0). The release run of release 1.3, all four
levels from one clean checkout, was not made.
