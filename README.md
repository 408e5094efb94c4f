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

**A0 is signed off: SIGNOFF PASS.** The release run, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 98496ff, built layout
Q of Route 04 (the flow of commit 1eb5548, to the same DEF) and ran the
sign-off command (signoff 1.6d, four jobs): 28 checks pass, and frozen,
antenna, rebuilt, levels, faults and record have nothing to judge
(runs/signoff_05.txt). The same layout's first whole run (runs/signoff_04.txt)
had passed every item too, but failed on a pending row that nothing failed
under any more. runs/signoff.csv holds the release run's figures.

**B0 is signed off: SIGNOFF PASS.** In the same release run, after synp, the
sign-off command passed 29 checks on synp_b0 (the B0 ECO on layout Q, B0 ECO
02 in runs/eco_b0_02.rst), its [frozen] table among them, with antenna,
rebuilt, levels, faults and record left with nothing to judge
(runs/signoff_06.txt). The project's own checks passed on both databases, and
`make signoff` ended with exit 0 after 183 minutes (runs/release_1_0.rst).

**Release 1.0** is this state: A0 and B0 signed off in one clean-checkout run
of commit 98496ff. Both databases and their views are built by `make signoff`
and `make views`, and doc/integration.rst is the chip team's note on them.

**Release 1.0.1** keeps those databases and corrects the integration notes:
their known limits now state that both steppings are signed off, the supply
pins are given as the released DEF has them (a strap of each rail every
10.8 um), and the pin spans are read from that DEF. The notes also give the
static drop under a bump array twice as coarse in both directions as the
planned one, from the sign-off's drop check on the released A0 database
(`make ir-coarse`): 3.27% on VDD and 3.90% on VSS, over the 2% limit, so the
chip must keep the planned bump pitch over the block.

**Release 1.1 is not released yet.** It recovers cells and power on the same
block, outline, pins, macros and port budgets (runs/recovery_01.rst). The
flow and RTL changes are committed: global placement keeps no buffers of its
own, scan chains step by clock-gate units, a clustered scan-enable tree, scan
flops sized before design-rule repair, pipeline stages of the builder, IPv4
sum and TCP checksum that load only behind a valid header, and clock gates on
the 256x64 and 64x256 SRAMs. Every signal pin is frozen to release 1.0's
(flow/pin_places.tcl), so the abstract keeps each pin's place and layer. The
layout of commit 18a6a14 (trial T1 of Recovery 01, the same flow) gives:

| Item (release 1.1 goal) | Release 1.0 (release run of 98496ff) | Trial T1 | State |
|---|---|---|---|
| Placed standard cells (at most 105,000) | 127,584 | 115,029 (own, cells) | open, pending |
| Power at the bench workload (at most 190 mW) | 201.5 mW | 173.9 mW (sign-off, power, within its drop check) | met |
| Setup at SS, link outputs (at least +2.9 ps) | +2.9 ps | +7.1 ps (sign-off, slack) | met |
| Setup at SS, elsewhere (at least +9.2 ps) | +9.2 ps | +6.0 ps at the ``flm_rx_credit`` input (sign-off, slack) | missed by 3.2 ps |
| Hold (A0) | +8.1 ps | +8.1 ps (sign-off, slack) | met |
| Static drop (at most 1.49%) | 1.40% VDD, 1.49% VSS | 1.25% VDD, 1.54% VSS (sign-off, ir) | VSS open, pending |
| SLVT share (at most 22.6%) | 22.6% | 19.1% (own, slvt) | met |
| Hold-buffer area | 2.93% | 1.36% (own, hold) | met |
| Clock insertion, link branch at SS (own, clock) | 319.3 ps, 155.3 ps | 304.4 ps, 155.4 ps | met |
| Scan chains, shift, four-state (own) | 16 chains, 16 of 16, 0 unknown | 16 chains of 1,327 to 1,377, 16 of 16, 0 unknown | met |
| B0 ECO on that A0 (at most 4% of cells) | 0.034% (44 cells) | 0.25% (290 cells); B0 hold +4.8 ps (sign-off, slack), but B0's electrical check fails on two clock-tree buffer inputs at 100.5 and 90.0 ps against B0's 90 ps limit | open |
| Bench, coverage, mutants (sign-off) | 15 of 15, 99.9% / 99.8%, 96.7% / 100% | 15 of 15, 99.9% / 99.8%, 96.7% / 95% | met; a new control mutant survives |

A whole A0 sign-off of T1 (runs/signoff_07.txt, run in a copy of the
repository without the lock folder) ended SIGNOFF OPEN: 26 checks pass, and
only the goals of placed cells and static drop fail, both on the pending
list. Release 1.1 is not signed off, because B0 fails: the clock tree of one
gated branch (behind ``u_cookie/clockgate$_187``) routes 209 um for a span of
about 65 um, and the B0 ECO may not touch the frozen tree. Release 1.1 still
needs that branch mended in the A0 tree step, its clean-checkout
`make signoff` run of both levels, views and integration notes rebuilt from
it, and the tag. The cell goal (115,049 placed against 105,000 in the sign-off's
count) and the drop goal (1.54% against 1.49%) stand in signoff/pending with
what limits them, and the setup margin inside the block is 3.2 ps below 1.0's
at the link receive credit input. doc/integration.rst and doc/views.rst
still describe release 1.0.1.

Rows marked "own" come from the project's checks (`make check-all`,
`check-eco-frozen`, `check-eco-cells`, `equiv_b0`) on the same layouts.
Figures that rest on the SRAM macros' typical-only timing views and their
stated power are estimates.

| Item | Target | A0 (layout Q, release run of 98496ff) | B0 (ECO on that A0, same run) | Source | State |
|---|---|---|---|---|---|
| Clock | 833.3 ps (1.2 GHz) at SS, 0.63 V, 100 C | setup +9.2 ps at SS, +95.7 ps at TT, +140.9 ps at FF | setup +8.7 ps at SS, +95.6 ps at TT, +141.1 ps at FF | sign-off, slack | met |
| Flow-link outputs | 542 ps budget from the pin | +2.9 ps at SS | +3.0 ps at SS | sign-off, slack | met |
| Hold | 0 ps; 5 ps uncertainty (A0), 10 ps (B0) | +8.1 ps worst (shift, FF), +8.4 ps (func, FF) | +3.8 ps worst (shift, FF), +4.4 ps (func, FF) | sign-off, slack | met |
| Header rate | 1 header per 2 cycles | 2.0 cycles per header | same RTL | sign-off, bench | met |
| Latency | at most 25 cycles | 23 cycles | same RTL | sign-off, bench | met |
| Bench, RTL | all runs pass | 15 of 15 | same RTL | sign-off, bench | met |
| Bench, netlists | all runs pass | 24 of 24 | 24 of 24 | sign-off, gatesim | met |
| Coverage | 90% of lines and branches | 99.9% lines, 99.8% branches | same RTL | sign-off, coverage | met |
| Mutants | 85% (all), 70% (control) | 96.7%, 100% | same RTL | sign-off, mutants | met |
| Equivalence | RTL to netlists; B0 to A0 | passes | B0 equal to A0 (equivalence tool) | sign-off, equiv, rtl; own, equiv_b0 | met |
| Cells | about 50,000 (planned size 100,000 in the locked limits) | 85,252 after synthesis, 127,584 placed (138,343 with taps) | 44 cells added (0.034% in the sign-off's goal, at most 4%) | sign-off, size; own, cells; ECO report | see below |
| Utilization | 52% at the start | 51.7% at floorplan | unchanged | own, utilization | met |
| Router violations, DRC | 0 | 0 and 0 | 0 and 0 | sign-off, routing, drc | met |
| LVS | clean | passes (metal traced to pins; the kit has no device deck) | passes | sign-off, lvs | met |
| Data slew | 120 ps (A0), 90 ps (B0) | 91.8 ps worst (SS) | 82.2 ps worst (SS) | sign-off, electrical | met |
| Clock slew | 60 ps | 27.4 ps worst (TT) | 27.3 ps worst (TT) | sign-off, clocks | met |
| Port-register skew | 5% of the period (41.7 ps) | 23.4 ps at SS, 0 of 1,814 registers over | 23.4 ps at SS | sign-off, clocks | met |
| Clock insertion at SS | plan: 300 ps + 10% (first planned 250 ps) | 319.3 ps latest register, 280 ps mean, main tree spread 59.2 ps | frozen | own, clock | met |
| Flow-link branch at SS | plan: 150 ps + 10% (first planned 140 ps) | 155.3 ps latest link register | frozen | own, clock | met |
| Static IR drop | 2% | 1.40% VDD, 1.49% VSS | 1.40% VDD, 1.49% VSS | sign-off, ir | met |
| Power | reported | 201.5 mW at the bench workload (TT) | 201.5 mW | sign-off, power | measured |
| SLVT share | at most 25% of cells | 22.6% | 22.6% | own, slvt | met |
| Hold-buffer area | under 10% of cell area | 2.93% | 2.93% | own, hold | met |
| Frozen in B0 | macros, pins, grid, clock tree | | sign-off: ports, pins, outline, logic, clock tree, V7 to M9 unchanged; own check: 20 macros and 156,593 supply shapes unchanged | sign-off, frozen; own, eco_frozen | met |
| Scan chains | 16, lengths within 10% | 16 chains of 1,366 to 1,370, all 21,916 flops; shift simulation 16 of 16 | unchanged | own, scan and shift | met |
| Control outputs after reset | never unknown | 0 unknown cycles of 352 (four-state simulation) | same RTL | own, xprop | met |
| Sign-off record | runs/signoff.csv | written by the release run | written by the release run | sign-off, record | written |

The placed A0 counts 127,584 standard cells, taps and fillers aside, against
the specification's estimate of about 50,000 (own check `check-cells`):
59,613 logic cells from synthesis and repair, 21,916 registers, 2,709 clock
gates, 1,657 clock-tree buffers, 33,242 timing and slew buffers, 6,950 hold
buffers, 1,396 port buffers and 101 tie cells, with 10,759 taps and row-end
cells on top. Synthesis alone gives 85,252 cells, 1.7 times the estimate,
because the pipeline holds 21,916 registers (runs/trial_synthesis.rst). Most
of the timing and slew buffers come from timing-driven global placement; a
layout without it missed setup by 186 ps after placement repair
(runs/route_03.rst), so it stays. The sign-off's size check (at most 1.5 times
the locked 100,000 planned cells) passes.

The clock tree's insertion stands above the 250 ps that was first planned.
The plan (doc/plan.rst, Clocks) gives the reason and the corrected figure, and
runs/route_04.rst the attempts that brought the latest register from 373 ps
to 319 ps.

Known weaknesses: one mutant (the table's write enable held high in the write
phase) survives because it rewrites each word with the value it already holds,
and since the valid-qualified loads of release 1.1 a second one (the builder's
c21 stage loading without its valid bit, rtl/synp_builder.sv) survives too,
because an extra load copies the header that the stage already holds, so no
output sees it (the bench is locked, so no test was added);
only the PASS, PUNT and MISS counters are driven past 8,192 events by the
bench; the flow-link transmit queue holds 24 beats against 27 in the worst
case; throughput loses about one slot in 5,000 when manager operations come at
six times the planned rate; the flow's timing moves by up to 20 ps from one
layout to the next on small changes (runs/runs.rst), so A0's setup margin of
2.9 ps at the link outputs and B0's hold margin of 3.8 ps (shift, FF) are thin; 24 delay-line registers remain in the
channels between the delay-line macros, where review R9 wanted none (their
clock arrivals are within the port-register bound); OpenSTA times the
flow-link outputs up to 4.1 ps later than the timing models, and the written
shift constraints, read in plain OpenSTA with the scan enable held at 1, lose
the gated registers' clocks and with them the port paths (doc/views.rst).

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
| `make ir-coarse` | the sign-off's drop check on the routed A0 database under a bump array twice as coarse as the planned one (a margin figure, not a sign-off) |
| `make views` | the hand-off views of A0 and B0 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) |
| `make model` | the Murphi models (outside CI) |

The test command of the project is `make test`, which `.ci/run` calls.
