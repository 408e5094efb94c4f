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

The picture is of the A0 layout of release 1.2, from its release run (built
from a clean checkout of commit 4e6c45c): the sixteen table macros in two rows across the north, the four
delay-line macros along the south edge, header input on the west, header
output on the east, the flow link on the north edge and the register port and
scan pins on the south edge. The 162 spare-cell clusters are too small to show.

## State

**Release 1.2 is signed off; release 1.3 is not yet.** Release 1.2's release
run, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
4e6c45c, gave A0 SIGNOFF OPEN (only release 1.1's two goals, placed cells and
VSS drop, open in signoff/pending; every limit of the specification met), B0
and B1 SIGNOFF PASS, and the project's own checks passed on all three
(runs/release_1_2.rst). A0 rebuilt at this release's scripts gives release
1.2's DEF byte for byte.

C0, release 1.3's 1.25 GHz stepping, is built by `make c0-layout` and was
signed off once, not in a release run: SIGNOFF FAIL, 26 checks passing and
slack, electrical and record failing (runs/signoff_21.txt,
runs/release_1_3.rst). The slack and electrical items all lie on the flow
link's clock trunk: the sign-off's parasitics read it at the layers' 0.032 um
width where the layout draws it 0.16 um wide, and the items stand in
signoff/pending with a `tool:` reason; the router's own extraction of the same
layout meets setup (+0.4 ps worst, link outputs +13.6 ps) and hold (+3.8 ps).
The project's own checks pass on C0. The release run of all four levels has
not been made. Figures for release 1.2 are from the release run of 4e6c45c,
for C0 from the layout of commit e76343e (trial T6 of runs/c0_closure_01.rst).

## Targets and results

| Item | Target (A0 / B0, B1 / C0) | Release 1.2, A0 / B0 / B1 | C0 | Source | State |
|---|---|---|---|---|---|
| Setup at SS, link outputs | budget from the pin: 542 ps / 542 ps / 520 ps | +8.19 / +8.23 / +8.23 ps | -8.9 ps (router's extraction +13.6 ps) | sign-off, slack | A0, B0, B1 met; C0 open, pending (tool) |
| Setup at SS, inside | 0 ps at 833.3 ps / 833.3 ps / 800 ps | +26.8 / +27.0 / +27.0 ps | met; worst path is a link output | sign-off, slack | met |
| Hold, worst | 0 ps; uncertainty 5 / 10 / 10 ps | +8.99 / +5.28 / +5.28 ps | -0.7 ps, two link shift paths at FF (router's extraction +3.8 ps) | sign-off, slack | A0, B0, B1 met; C0 open, pending (tool) |
| Data slew, worst at SS | 120 / 90 / 90 ps | 96.2 / 84.4 / 84.8 ps | 94.9 ps at five link leaf inputs | sign-off, electrical | A0, B0, B1 met; C0 open, pending (tool) |
| Static drop, VDD / VSS | 2%; A0 goal 1.49% | 1.33% / 1.59% (A0) | 1.34% / 1.78% | sign-off, ir; goals | met; A0 goal open, pending |
| Power at the bench workload | reported | 175.3 mW (A0) | 189.2 mW | sign-off, power | |
| Spare cells | 1% to 2%, a cluster within 30 um of every register | 1,782 cells (1.53%), 23.0 um | 1,903 cells (1.44%), 24.0 um | own, spares | met |
| Placed cells | A0 goal 105,000 | 116,102 | 132,437 (utilization 51.9% at the floorplan, reported) | sign-off, goals; own | A0 goal open, pending |
| SLVT share, hold buffers | 22.6% (A0) / 25% (C0); hold buffers under 10% of cell area | met (release 1.2) | 20.7%; 2.12% | own, slvt, hold | met |
| B0 ECO | at most 4% of cells | 0.24% (280 cells) | | ECO report | met |
| B1 metal-only | no cell added, removed, moved or resized; nothing below M1 changed | 0, 0, 0, 0; 13 metal masks | | sign-off, frozen, goals; own, masks | met |
| C0 pins | A0's, pin for pin | | 1,563 pins, 0 differences | own, check-c0-pins | met |
| C0 function | B1's function and REVISION | | bench, equivalence and mutants (29 of 30) pass | sign-off | met |
| Scan chains | 16 within 10% | 1,324 to 1,387 (4.8%) | 1,324 to 1,387 (4.8%), shifted through all 16 | own, scan, shift | met |
| Clock insertion at SS | 300 ps + 10%; link branch 150 ps + 10% | 298.2 ps; link as the plan | 329.4 ps; link 128.5 ps | own, clock | met |

Open: C0's three sign-off items above, the release run of release 1.3 (the
four levels, two at a time, from a clean checkout; B1's bench has gained the
L4 sweep since its last sign-off), the two A0 goals (their causes in
signoff/pending, runs/drop_01.rst and runs/drop_02.rst, whose rail-end straps
lower C0's drop on a held placement but are not in any level yet), and a
release run within six hours (release 1.2's took 6 hours 46 minutes). C0's
timing models were not compared with its own timing (make report-views). The spare flops are not balanced by the tree step. B1 costs 13
metal masks: its routes could not be kept to M2 to M4, where the router finds
no access to 539 port pins. The B1 ECO's scratch route does not carry the
clock nets' double spacing, so a new wire keeps only the layer's spacing from
a clock wire.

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
holds (the bench is locked, so no test was added); only the PASS, PUNT and
MISS counters are driven past 8,192 events by the bench; the flow-link
transmit queue holds 24 beats against 27 in the worst case; throughput loses
about one slot in 5,000 when manager operations come at six times the planned
rate; the flow's timing moves by up to 20 ps from one layout to the next on
small changes (runs/runs.rst), so the margins are thin; 50 delay-line
registers remain in the channels between the delay-line macros (review R9
wanted none); the timing models and the written shift constraints have the
limits that doc/views.rst gives.

## RTL freeze

The RTL is frozen from commit c7630a4, with two changes since: the table
lookup compares the write in flight with the key beside its registers
(51e4b14), with the routed report of the compare cycle as its reason
(runs/route_03.rst), and, for release 1.1, pipeline stages that load only
behind a valid header and clock gates on the 256x64 and 64x256 SRAMs
(9c731df), with the power check's account of clock power as their reason
(runs/recovery_01.rst); the bench, coverage and mutants passed on it. The die outline is fixed in flow/floorplan.tcl at 6,148
sites by 820 rows (a die of 336.312 x 225.72 um, 1.5:1), derived in the plan
(doc/plan.rst) from 15,126 um2 of cells and 23,078 um2 of macros at 52%
utilization. After the freeze an RTL change needs a reason from a report, a
review finding or a failing test. Stepping B1's RTL change is a patch in eco/b1 that
make applies to a copy, so rtl/ stays that of A0 and B0. C0 applies B1's
patch and its own (eco/c0: the `REVISION` register and its tie cells) the same
way; C0 needed no RTL change for timing.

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
| `make test` | the landing checks: lock, bench, coverage and mutants in the sign-off command, C0's bench, the flow through placement, equivalence of the placed netlist with the RTL, early sign-off on the placed design, and the floorplan check |
| `make place` | RTL to the placed database under build/synp |
| `make signoff` | A0 and C0 to GDS, the B0 ECO and the B1 metal-only ECO, then the sign-off command on A0, B0, B1 and C0 side by side, four cores each, and the project's own checks beside them |
| `make c0-layout`, `make c0-TARGET` | C0's flow (any flow target) in build/synp_c0, from C0's patched sources, constraints and settings |
| `make check-c0` | A0's own checks on C0's layout, and C0's LEF pins against A0's |
| `make paths` | worst setup path of each path class on a stage's database (`PATHS_STAGE`), for the C0 plan's table |
| `make eco` | the B0 timing ECO on the routed A0 database, to its own database and GDS |
| `make b1_src`, `make eco_b1` | B1's patched sources and design description; the B1 metal-only ECO on the routed B0 database, to its own database and GDS |
| `make check-b1` | B1's own checks: spares, frozen macros and supply, SLVT, hold buffers, equivalence with B0 (`equiv_b1`) and the mask layers (`check-masks`; `check-masks-moved` shows the mask check failing on one moved cell) |
| `make ir-coarse` | the sign-off's drop check on the routed A0 database under a bump array twice as coarse as the planned one (a margin figure, not a sign-off) |
| `make views` | the hand-off views of A0, B0, B1 and C0 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) |
| `make model` | the Murphi models (outside CI) |

The test command of the project is `make test`, which `.ci/run` calls.
