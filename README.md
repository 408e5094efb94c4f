# Tuttlingen-SYNP

Tuttlingen-SYNP is one slice of a DDoS-scrubbing chip: the TCP SYN proxy and
sequence translator for one 400GbE port. It takes one 128-byte header every two
cycles (600 Mpps against 595.2 Mpps at line rate), answers SYNs with SipHash
cookie SYN-ACKs, opens the server connection for a client that returns a valid
cookie, and translates sequence numbers, SACK edges and timestamps of
established flows in both directions. It keeps 2,048 IPv4 flows in a four-way
table of sixteen SRAM macros, holds headers in four more, and talks to the
chip's flow manager over a 128-bit credit link. The target is ASAP7 at 1.2 GHz,
closed at SS, 0.63 V, 100 C. Three databases are delivered: A0, B0 after one
timing ECO (hold uncertainty 10 ps, data transition 90 ps), and, from release
1.2 on, B1: a functional change of B0 on metal masks alone, built from spare
cells that the base layout carries (a header that sets SYN with FIN or RST is
dropped as malformed; doc/interface.rst, Steppings). Release 1.3 adds C0, a
full-mask speed grade at 1.25 GHz with B1's function, B0's hold and transition
figures and a `REVISION` register, in A0's footprint pin for pin.

![Layout of synp after routing and fill](doc/layout.png)

The picture is of the A0 layout of release 1.3 (layout A18 of
runs/mend_01.rst, commit 101b4d5): the sixteen table macros in two rows across
the north, the four delay-line macros along the south edge, header input on
the west, header output on the east, the flow link on the north edge and the
register port and scan pins on the south edge. The 162 spare-cell clusters are
too small to show.

## State

**B0 and B1 of release 1.3 are signed off (SIGNOFF PASS), and A0 is
SIGNOFF OPEN with only its two pending goals open; C0 of release 1.3 is not
signed off: its sign-off fails slack by 4.9 ps at the flow-link outputs and
electrical on one pin at 92.3 ps.** Release 1.2 is the last release signed off on every level it
had: its release run, `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit 4e6c45c, gave A0 SIGNOFF OPEN and B0 and B1 SIGNOFF PASS
(runs/release_1_2.rst).

Release 1.3 mends three defects seen at the ports in the RTL of every level (a
waiting INSERT now reserves its transmit beats, a built header's IPv4
checksum is summed over the IHL words, a cookie-filter stamp filters in its own
slot and the next only), stitches the flow-link output registers at the end of
the middle scan chain, and holds every clock net to 60 ps at SS, TT and FF by a
check of the project's own. A0 was laid out again (layout A18 of
runs/mend_01.rst: a 10 ps setup margin at the route stage, the clock-net step
repeated on the new routes, and a faster path from each flow-link register to
its port buffer), and B0 and B1 built from it by their ECOs (B1 again at
commit c7fa4d5, with a new second slew round). A0 and B0 were signed off with
`--record`, level by level from the build folder of commit 101b4d5, and B1
and C0 from those of commits c7fa4d5 and 11735c2, not by one `make signoff`
from a clean checkout (runs/release_1_3.rst); the project's own checks pass
on A0, B0, B1 (runs/own_checks_a18.txt) and C0 (runs/own_checks_c8.txt).

* A0: SIGNOFF OPEN, 27 checks passing; goals open on release 1.1's two
  pending goals (118,997 placed cells against 105,000; 1.66% drop on VSS
  against 1.49%). Setup +5.1 ps at SS (a flow-link output), hold +9.8 ps at
  FF, worst data slew 102.0 ps (runs/signoff_25.txt). The run exited with
  status 1 on that verdict.
* B0: SIGNOFF PASS, 29 checks passing. Setup +5.1 ps at SS, hold +5.7 ps at
  FF against its 10 ps uncertainty, worst data slew 87.2 ps against 90 ps
  (runs/signoff_26.txt).
* B1: SIGNOFF PASS, 29 checks passing, built from that B0 by the metal-only
  ECO of commit c7fa4d5 and signed off from its build folder. Setup +5.1 ps
  at SS (a flow-link output, as B0), hold +5.7 ps at FF, worst data slew
  87.2 ps, 64 nets routed again within the plan's bound of 65
  (runs/signoff_27.txt); the project's own checks pass on it.

CI (`.ci/run` with an empty HOME, from a clean clone of commit 910a8b3,
whose scripts, sources and configurations are those of this commit) passed in
17 minutes 38 seconds, with C0's bench and the early sign-off of all four
levels.

C0 (layout C8 of runs/c0_closure_02.rst, commit 11735c2) registers the
lookup key at c13 (an RTL patch of C0), keeps A0's flow-link branch with
leaves of sixteen, and takes SRAM clock sources up to 100 um away. The flow
reads setup +3.3 ps and hold +6.9 ps; its whole sign-off (runs/signoff_28.txt)
passes 26 checks and fails two: slack, the flow-link outputs 4.87 ps short at
SS (62 of 763 endpoints; the sign-off reads this branch about 8 ps worse than
the flow), and electrical, one repair buffer's input at 92.3 ps against
90 ps. The run printed them as open, since signoff/pending still held four
rows of an earlier C0 layout's wide link trunk; those rows were removed after
it. Hold +6.7 ps at FF, drop 1.48% / 1.70%, power 191.3 mW, clock nets 49.9 /
43.1 / 42.9 ps. Figures below are from the sign-offs named in the table's
Source column, of the commits named above.

## Targets and results

| Item | Target (A0 / B0, B1) | Release 1.3, A0 / B0 / B1 | Release 1.2, A0 / B0 / B1 | Source | State |
|---|---|---|---|---|---|
| Setup at SS, link outputs | budget from the pin: 542 ps | +5.1 / +5.1 / +5.1 ps | +8.19 / +8.23 / +8.23 ps | sign-off, slack | met |
| Setup at SS, inside | 0 ps at 833.3 ps | above +5.1 ps on all three (the sign-off's worst is a link output); compare cycle +18.3 / +18.8 ps in the router's timer on the sign-off's parasitics; B1's patch paths +56.9 ps (ECO report) | +26.8 / +27.0 / +27.0 ps | sign-off, slack; ECO report | met |
| Hold, worst | 0 ps; uncertainty 5 / 10 / 10 ps | +9.8 / +5.7 / +5.7 ps at FF | +8.99 / +5.28 / +5.28 ps | sign-off, slack | met |
| Data slew, worst at SS | 120 / 90 / 90 ps | 102.0 / 87.2 / 87.2 ps | 96.2 / 84.4 / 84.8 ps | sign-off, electrical | met |
| Clock nets, worst pin at SS / TT / FF | 60 ps | A0 49.9 / 42.4 / 42.2 ps; B0 and B1 49.9 / 42.8 / 42.2 ps | A0 55.2 ps at SS | own, clock-slew | met |
| Static drop, VDD / VSS | 2%; A0 goal 1.49% | 1.19% / 1.66% (A0) | 1.33% / 1.59% (A0) | sign-off, ir; goals | met; A0 goal open, pending |
| Power at the bench workload | reported | 175.5 mW (A0) | 175.3 mW (A0) | sign-off, power | |
| Spare cells | 1% to 2%, a cluster within 30 um of every register | 1,826 cells (1.53%), 22.0 um | 1,782 cells (1.53%), 23.0 um | own, spares | met |
| Placed cells | A0 goal 105,000 | 118,997 (utilization 51.9% at the floorplan) | 116,102 | sign-off, goals; own | A0 goal open, pending |
| SLVT share, hold buffers | 22.6%; hold buffers under 10% of cell area | 19.4%, 1.18% (A0) | met | own, slvt, hold | met |
| B0 ECO | at most 4% of cells | 0.23% (274 cells) | 0.24% (280 cells) | ECO report | met |
| B1 metal-only | no cell added, removed, moved or resized; nets within the plan's bound | 0, 0, 0, 0 (ECO report, frozen check); 64 nets within 65 | 0, 0, 0, 0; 58 nets | sign-off, frozen and goals; ECO report; own, frozen | met |
| Scan chains | 16 within 10% | 1,309 to 1,392 (6.3%), shifted through all 16; link registers close the middle chain | 1,324 to 1,387 (4.8%) | own, scan, shift | met |
| Clock insertion at SS | 300 ps + 10%; link branch 150 ps + 10% | 293.7 ps; link 155.6 ps | 298.2 ps; link 155.0 ps | own, clock | met |

Open: C0's two sign-off failures (the flow-link outputs 4.87 ps short at SS
and one data pin at 92.3 ps; runs/release_1_3.rst, Third sign-offs); the
release run of release 1.3 from a clean checkout (each level was signed off
from its build folder, and one level takes two to three hours); the two A0
goals (their causes in signoff/pending, runs/drop_01.rst and runs/drop_02.rst,
whose rail-end straps lower C0's drop on a held placement but are not in any
level yet). The integration notes (doc/integration.rst) and the hand-off views
(`make views`) are release 1.3's for all four levels; the delay-line channel
count there is still release 1.2's. The spare flops are not balanced by the
tree step. B1 costs 13 metal masks: its routes could not be kept to M2 to M4,
where the router finds no access to 539 port pins. The B1 ECO's scratch route
does not carry the clock nets' double spacing, so a new wire keeps only the
layer's spacing from a clock wire.

Known weaknesses: the mutants check passes at the seed that the sign-off
draws; a second draw on B1 (seed 2) caught 25 of 30 before B1's bench took a
sweep of every L4 offset, and 27 of 30 after it. Its survivors include a
mutant of the register reset synchronizer that lets the register port take a
second request while one is outstanding, which no bench master offers, and
control enables in the builder, options and checksum units; ``REVISION`` is
read in the registers run only, not during traffic. One mutant (the table's write enable held
high in the write phase) survives because it rewrites each word with the
value it already holds, and a second (the builder's c21 stage loading without
its valid bit) because an extra load copies the header that the stage already
holds; neither changes what the ports show, and no test was added for them; only the PASS, PUNT and
MISS counters are driven past 8,192 events by the bench; the flow-link
transmit queue holds 24 beats against 27 in the worst case; throughput loses
about one slot in 5,000 when manager operations come at six times the planned
rate; the flow's timing moves by up to 20 ps from one layout to the next on
small changes (runs/runs.rst), so the margins are thin; 50 delay-line
registers remain in the channels between the delay-line macros (review R9
wanted none); the timing models and the written shift constraints have the
limits that doc/views.rst gives; the sign-off reads the compare cycle about
8 ps worse than the flow's own extraction, which the route stage's 10 ps
setup margin stands in for, and the flow-link outputs about 10 ps worse, so
their 5 ps at sign-off rests on the flow's reading of about 14 ps; the link
branch (155.6 ps) lies 9 ps inside the clock check's allowance; the
B1 patch finder's ordered search finds no circuit on the mended RTL's B0, and
the ECO takes the first pass's patch; two weak registers that B1 reads
(`coarse_q[136]` and `coarse_q[104]`, SDFHx1) meet the 90 ps limit only with a
scan input moved behind a patch buffer and an inverter pair of two clusters;
the sign-off still reads a link trunk drawn wider under a non-default rule at
the layers' own width (retried in release 1.3 on C0's earlier layout), so C0
keeps the trunk at the layers' width; the project's clock checks read
a parasitics file of another session until release 1.3, which left the wires
of some nets out of their timing (release 1.2's figures read the same with
the corrected checks).

## RTL freeze

The RTL is frozen from commit c7630a4, with two changes since: the table
lookup compares the write in flight with the key beside its registers
(51e4b14), with the routed report of the compare cycle as its reason
(runs/route_03.rst), and, for release 1.1, pipeline stages that load only
behind a valid header and clock gates on the 256x64 and 64x256 SRAMs
(9c731df), with the power check's account of clock power as their reason
(runs/recovery_01.rst), and, for release 1.3, the mends of three defects seen
at the ports (63141f4: a waiting INSERT reserves its transmit beats, the IPv4
sum of a built header runs over the IHL words, a cookie-filter stamp dies after
the next slot), each with a bench test that failed before it; the bench,
coverage and mutants passed on it. The die outline is fixed in flow/floorplan.tcl at 6,148
sites by 820 rows (a die of 336.312 x 225.72 um, 1.5:1), derived in the plan
(doc/plan.rst) from 15,126 um2 of cells and 23,078 um2 of macros at 52%
utilization. After the freeze an RTL change needs a reason from a report, a
review finding or a failing test. Stepping B1's RTL change is a patch in eco/b1 that
make applies to a copy, so rtl/ stays that of A0 and B0. C0 applies B1's
patch and its own (eco/c0: the `REVISION` register and its tie cells, and,
from commit 3daf37e, the lookup key registered at c13, whose select missed
the compare cycle by 181.6 ps at global route; runs/c0_closure_02.rst) the
same way; the C0 bench passed on it.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file; `synp_pkg.sv` holds the size parameter `WAYS` |
| tb/ | self-checking top-level testbench, flow-manager model, SRAM and clock-gate models |
| model/ | reference model used by the testbench, and the Murphi models of the flow link and table pipeline |
| constraints/ | SDC by mode (`func`, `shift`), by clock and interface |
| flow/ | floorplan, scan, macro, pin, power grid, placement, spare cells, clock tree, routing and ECO scripts, the B1 patch finder, and the settings by level (`settings.tcl` for A0, `settings_c0.tcl` for C0) |
| eco/ | the patches of steppings B1 and C0 to the RTL, reference model and bench, applied to copies by make |
| checks/ | the project's own checks for what the sign-off command does not measure |
| signoff/ | sign-off configuration and locked limits |
| doc/ | plan, interface, design review, model checking, integration notes |
| runs/ | table of runs (runs.rst), records of the runs that decided something, sign-off excerpts and the sign-off record |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools in use |
| tests/ | inputs that the project's checks are seen to fail on |

## Building

The tools that the project needs are the `signoff` sign-off command, the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
Verilator 5, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, and rumur for the models.

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, bench, coverage and mutants in the sign-off command, C0's bench, A0 and C0 through placement, equivalence of A0's placed netlist with the RTL, the floorplan check, and the early sign-off of every level (A0, B0 and B1 on A0's placement, C0 on its own) |
| `make place` | RTL to the placed database under build/synp |
| `make signoff` | A0 and C0 to GDS, the B0 ECO and the B1 metal-only ECO, then the sign-off command on the four levels, two at a time at seven cores each, and the project's own checks beside the second pair |
| `make c0-layout`, `make c0-TARGET` | C0's flow (any flow target) in build/synp_c0, from C0's patched sources, constraints and settings |
| `make check-c0` | A0's own checks on C0's layout, and C0's LEF pins against A0's |
| `make check-clock-slew` | every pin of every clock net against 60 ps at SS, TT and FF, one corner a session (in `check-all`; `check-eco-clock` for B0, and in `check-b1`) |
| `make paths` | worst setup path of each path class on a stage's database (`PATHS_STAGE`), for the C0 plan's table |
| `make eco` | the B0 timing ECO on the routed A0 database, to its own database and GDS |
| `make b1_src`, `make eco_b1` | B1's patched sources and design description; the B1 metal-only ECO on the routed B0 database, to its own database and GDS |
| `make check-b1` | B1's own checks: spares, frozen macros and supply, SLVT, hold buffers, equivalence with B0 (`equiv_b1`) and the mask layers (`check-masks`; `check-masks-moved` shows the mask check failing on one moved cell) |
| `make ir-coarse` | the sign-off's drop check on the routed A0 database under a bump array twice as coarse as the planned one (a margin figure, not a sign-off) |
| `make views` | the hand-off views of A0, B0, B1 and C0 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) |
| `make model` | the Murphi models (outside CI) |

The test command of the project is `make test`, which `.ci/run` calls.
