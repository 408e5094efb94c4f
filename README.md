# Tuttlingen-SYNP

Tuttlingen-SYNP is one slice of a DDoS-scrubbing chip: the TCP SYN proxy and
sequence translator for one 400GbE port. It takes one 128-byte header every two
cycles (600 Mpps against 595.2 Mpps at line rate), answers SYNs with SipHash
cookie SYN-ACKs, opens the server connection for a client that returns a valid
cookie, and translates sequence numbers, SACK edges and timestamps of
established flows in both directions. It keeps 2,048 IPv4 flows in a four-way
table of sixteen SRAM macros, holds headers in four more, and talks to the
chip's flow manager over a 128-bit credit link. The target is ASAP7 at 1.2 GHz,
closed at SS, 0.63 V, 100 C. Two databases are delivered: A0, and B0 after one
timing ECO (hold uncertainty 10 ps, data transition 90 ps).

![Layout of synp after routing and fill](doc/layout.png)

The picture is of the A0 layout of commit 1eb5548 (layout Q of Route 04 in the
runs' folder): the sixteen table macros in two rows across the north, the four
delay-line macros along the south edge, header input on the west, header
output on the east, the flow link on the north edge and the register port and
scan pins on the south edge.

## Targets and results

**A0 is not signed off.** The last whole run of the sign-off command (`signoff run signoff/synp.toml -D build=build/synp2 --record`, version 1.6d, on layout M of Route 03, from commit cd1394b) ends SIGNOFF FAIL with 27 checks passing: only the clock check fails, on the skew of 10 of 1,813 port registers (71.8 ps against 41.7 ps at SS). Setup, hold, slews, static drop, DRC, LVS, the gate-level bench (24 of 24) and the rest pass. Excerpts are in runs/signoff_03.txt and the causes in runs/route_03.rst. That run's figures are in runs/signoff.csv (written by `--record`, although the run did not pass).

**B0 is not signed off.** The ECO (runs/eco_b0_01.rst) ran on that A0 database; its sign-off configuration (signoff/synp_b0.toml) was run only in part (frozen, slack, electrical and goals were started on it and had not reported when this README was written), and no whole run of it has been made. The project's checks on B0 pass: macros and supply wires unchanged, SLVT 19.1%, hold buffers 2.84%, and the B0 netlist proved equal to A0's.

Rows marked "own" come from the project's checks (`make check-all`) on the same
layout. Figures that rest on the SRAM macros' typical-only timing views and
their stated power are estimates.

| Item | Target | A0 (layout M, cd1394b) | B0 (ECO on that A0) | Source | State |
|---|---|---|---|---|---|
| Clock | 833.3 ps (1.2 GHz) at SS, 0.63 V, 100 C | setup +9.1 ps at SS, +100.8 ps at TT, +147.9 ps at FF | +4.8 ps at SS in the ECO stage's report (no sign-off figure) | sign-off, slack | A0 closed |
| Flow-link outputs | 542 ps budget from the pin | +2.5 ps at SS | see clock | sign-off, slack | A0 closed |
| Hold | 0 ps; 5 ps uncertainty (A0), 10 ps (B0) | +8.8 ps worst (shift, FF) | +17.0 ps at SS, +5.2 ps at FF in the ECO stage's report | sign-off, slack | A0 closed |
| Header rate | 1 header per 2 cycles | 2.0 cycles per header | same RTL | sign-off, bench | closed |
| Latency | at most 25 cycles | 23 cycles | same RTL | sign-off, bench | closed |
| Bench, RTL | all runs pass | 15 of 15 | same RTL | sign-off, bench | closed |
| Bench, netlists | all runs pass | 24 of 24 | not run | sign-off, gatesim | A0 closed |
| Coverage | 90% of lines and branches | 99.9% lines, 99.8% branches | same RTL | sign-off, coverage | closed |
| Mutants | 85% (all), 70% (control) | 96.7%, 100% | same RTL | sign-off, mutants | closed |
| Equivalence | RTL to netlists; B0 to A0 | passes | B0 equal to A0 (equivalence tool) | sign-off, equiv, rtl; own, equiv_b0 | closed |
| Cells | about 50,000 (planned size 100,000 in the locked limits) | 85,252 after synthesis, 131,272 placed (142,031 with taps) | 184 cells changed (0.14%, at most 4%) | sign-off, size; own, cells; ECO report | see below |
| Utilization | 52% at the start | 51.7% at floorplan | unchanged | own, utilization | closed |
| Router violations, DRC | 0 | 0 and 0 | 0 (router), DRC not run | sign-off, routing, drc | A0 closed |
| LVS | clean | passes (metal traced to pins; the kit has no device deck) | not run | sign-off, lvs | A0 closed |
| Data slew | 120 ps (A0), 90 ps (B0) | no pin over 120 ps | no data pin over 90 ps in the ECO stage's report; 3 clock pins of the frozen tree over 60 ps there (68.8 ps) | sign-off, electrical | A0 closed |
| Clock slew | 60 ps | 34.5 ps worst (TT) | not run | sign-off, clocks | A0 closed |
| Port-register skew | 5% of the period (41.7 ps) | 71.8 ps at SS, 10 of 1,813 registers over | not run | sign-off, clocks | open |
| Clock insertion at SS | 250 ps + 10% | 373.2 ps latest register, 283 ps mean | frozen | own, clock | open |
| Flow-link branch at SS | 140 ps + 10% | 157.9 ps latest link register | frozen | own, clock | open (budget met) |
| Static IR drop | 2% | 1.29% VDD, 1.63% VSS | not run | sign-off, ir | A0 closed |
| Power | reported | 203.1 mW at the bench workload | not run | sign-off, power | measured |
| SLVT share | at most 25% of cells | 19.1% | 19.1% | own, slvt | closed |
| Hold-buffer area | under 10% of cell area | 2.85% | 2.84% | own, hold | closed |
| Frozen in B0 | macros, pins, grid, clock tree | | own check: 20 macros and 156,593 supply shapes unchanged; sign-off's frozen check not reported | sign-off, frozen; own, eco_frozen | own check: 20 macros and 156,593 supply shapes unchanged; sign-off's frozen check not reported_STATE |
| Scan chains | 16, lengths within 10% | 16 chains of 1,366 to 1,370, all 21,916 flops; shift simulation 16 of 16 | unchanged | own, scan and shift | closed |
| Control outputs after reset | never unknown | 0 unknown cycles of 352 (four-state simulation) | same RTL | own, xprop | closed |
| Sign-off record | runs/signoff.csv | written by the run above | none | sign-off, record | written |

The placed A0 counts 131,272 standard cells, taps and fillers aside, against
the specification's estimate of about 50,000 (own check `check-cells`):
58,961 logic cells from synthesis and repair, 21,916 registers, 2,709 clock
gates, 1,894 clock-tree buffers, 37,495 timing and slew buffers, 6,878 hold
buffers, 1,318 port buffers and 101 tie cells, with 10,759 taps and row-end
cells on top. Synthesis alone gives 85,252 cells, 1.7 times the estimate,
because the pipeline holds 21,916 registers (runs/trial_synthesis.rst). About
28,000 of the timing and slew buffers come from timing-driven global
placement; a layout without it missed setup by 186 ps after placement repair
(runs/route_03.rst), so it stays. The sign-off's size check (at most 1.5 times
the locked 100,000 planned cells) passes.

Open items stand in signoff/pending with their figures: the port-register
skew of A0 (delay-line registers in the channels between the macros, whose
clock wires cross a macro) and the clock insertion that the project's check
measures. The next step is to keep registers out of those channels by a
placement blockage, as the plan intended (design review R9), and to judge it at
placement by the port registers' arrivals. B0 needs a whole sign-off run.
Known weaknesses: one mutant (the table's write enable held high in the write
phase) survives because it rewrites each word with the value it already holds;
only the PASS, PUNT and MISS counters are driven past 8,192 events by the
bench; the flow-link transmit queue holds 24 beats against 27 in the worst
case; throughput loses about one slot in 5,000 when manager operations come at
six times the planned rate; the flow's timing moves by up to 20 ps from one
layout to the next on small changes (runs/runs.rst), so A0's setup margin of
2.5 ps at the link outputs is thin; the hand-off views were checked against
their source on an earlier layout (doc/views.rst).

## RTL freeze

The RTL is frozen from commit c7630a4, with one change since: the table
lookup compares the write in flight with the key beside its registers
(51e4b14), with the routed report of the compare cycle as its reason
(runs/route_03.rst). The die outline is fixed in flow/floorplan.tcl at 6,148
sites by 820 rows (a die of 336.312 x 225.72 um, 1.5:1), derived in the plan
(doc/plan.rst) from 15,126 um2 of cells and 23,078 um2 of macros at 52%
utilization. After the freeze an RTL change needs a reason from a report, a
review finding or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file; `synp_pkg.sv` holds the size parameter `WAYS` |
| tb/ | self-checking top-level testbench, flow-manager model, SRAM and clock-gate models |
| model/ | reference model used by the testbench, and the Murphi models of the flow link and table pipeline |
| constraints/ | SDC by mode (`func`, `shift`), by clock and interface |
| flow/ | floorplan, scan, macro, pin, power grid, placement, clock tree, routing and ECO scripts |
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
| `make test` | the landing checks: lock, bench, coverage and mutants in the sign-off command, the flow through placement, equivalence of the placed netlist with the RTL, early sign-off on the placed design, and the floorplan check |
| `make place` | RTL to the placed database under build/synp |
| `make signoff` | every stage to GDS and the B0 ECO, then the sign-off command on A0 and B0 (one whole run after the other) and the project's own checks |
| `make eco` | the B0 timing ECO on the routed A0 database, to its own database and GDS |
| `make views` | the hand-off views of A0 and B0 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) |
| `make model` | the Murphi models (outside CI) |

The test command of the project is `make test`, which `.ci/run` calls.
