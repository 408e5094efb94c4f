# Tuttlingen-SYNP

Tuttlingen-SYNP is one slice of a DDoS-scrubbing chip: the TCP SYN proxy and
sequence translator for one 400GbE port. It takes one 128-byte header every two
cycles (600 Mpps against 595.2 Mpps at line rate), answers SYNs with SipHash
cookie SYN-ACKs, opens the server connection for a client that returns a valid
cookie, and translates sequence numbers, SACK edges and timestamps of
established flows in both directions. It keeps 2,048 IPv4 flows in a four-way
table of sixteen SRAM macros, holds headers in four more, and talks to the
chip's flow manager over a 128-bit credit link. The target is ASAP7 at 1.2 GHz,
closed at SS, 0.63 V, 100 C.

![Layout of synp after routing and fill](doc/layout.png)

The picture is of layout D of route 02 (runs/route_02.rst), built from the RTL
and flow of commit c7630a4: the sixteen table macros in two rows across the
north, the four delay-line macros along the south edge, header input on the
west, header output on the east, the flow link on the north edge and the
register port and scan pins on the south edge.

## Targets and results

**The block is not signed off.** The last whole run of the sign-off command
(`signoff run signoff/synp.toml`, version 1.6d, on layout D of route 02, from
commit c7630a4) ends SIGNOFF FAIL: 21 checks pass, setup timing at SS, static
IR drop and slews fail, and the run is not recorded. The gate-level bench
failed on a bench fault, since fixed and passed alone on the same layout.
Excerpts are in runs/signoff_02.txt and the causes in runs/route_02.rst. Rows
marked "own" come from the project's checks (`make check-all`) on the same
layout.

| Item | Target | Measured | Source | State |
|---|---|---|---|---|
| Clock | 833.3 ps (1.2 GHz) at SS, 0.63 V, 100 C | setup slack -26.2 ps at SS (48 of 49,190 endpoints), +53.0 ps at TT, +88.0 ps at FF | sign-off, slack | open |
| Flow-link outputs | 542 ps budget from the pin | -12.8 ps at SS on 84 of 763 endpoints | sign-off, slack | open |
| Hold | 0 ps, 5 ps uncertainty | +10.4 ps worst (FF), both modes | sign-off, slack | closed |
| Header rate | 1 header per 2 cycles | 2.0 cycles per header | sign-off, bench | closed |
| Latency | at most 25 cycles | 23 cycles | sign-off, bench | closed |
| Bench, RTL | all runs pass | 15 of 15 | sign-off, bench | closed |
| Bench, netlists | all runs pass | 0 of 24 in the whole run, where the bench judged the AXI readies before the reset synchronizer had reached them; 24 of 24 with the bench of efb9929 on the same layout (`--only gatesim`) | sign-off, gatesim | closed, to be confirmed in the next whole run |
| Coverage | 90% of lines and branches | 99.9% lines, 99.8% branches | sign-off, coverage | closed |
| Mutants | 85% caught | 93.3% (all), 95.0% (control) | sign-off, mutants | closed |
| Equivalence | RTL to netlists | passes | sign-off, equiv, rtl | closed |
| Cells | about 50,000 (planned size 100,000 in the locked limits) | 84,684 after synthesis, 134,826 placed | sign-off, size | closed against the locked size |
| Utilization | 52% at the start | 51.7% at floorplan, 59.1% routed | own, utilization; sign-off | closed |
| Router violations, DRC | 0 | 0 and 0 | sign-off, routing, drc | closed |
| LVS | clean | passes (metal traced to pins; the kit has no device deck) | sign-off, lvs | closed |
| Slew | 120 ps | 63 pins over at SS, worst 214 ps | sign-off, electrical | open |
| Clock slew | 60 ps | 36.9 ps worst | sign-off, clocks | closed |
| Clock insertion at SS | 250 ps + 10% | 358.8 ps latest register | own, clock | open |
| Main tree skew at SS | as small as the tree gives | 62.7 ps | own, clock | measured |
| Flow-link branch at SS | 140 ps + 10% | 151.1 ps latest link register | own, clock | closed |
| Static IR drop | 2% | 3.6% VDD, 3.9% VSS | sign-off, ir | open |
| Power | reported | 210.5 mW at the bench workload (123.5 mW in the macros) | sign-off, power | measured |
| SLVT share | at most 25% of cells | 17.2% | own, slvt | closed |
| Hold-buffer area | under 10% of cell area | 3.3% | own, hold | closed |
| Scan chains | 16, lengths within 10% | 16 chains of 1,366 to 1,370, all 21,916 flops; shift simulation 16 of 16 | own, scan and shift | closed |
| Control outputs after reset | never unknown | 0 unknown cycles of 352 (four-state simulation) | own, xprop | closed |
| Sign-off record | runs/signoff.csv | not written | sign-off, record | open |

Open items stand in signoff/pending with their reasons. Also open: an ECO
on the routed database for the last setup and slew misses, and one mutant
(the table's write enable held high in the write phase) that survives because
it rewrites each word with the value it already holds, which no port can show.
Known weaknesses: only the PASS, PUNT and MISS counters are driven past
8,192 events by the bench; the flow-link transmit queue holds 24 beats against
27 in the worst case; throughput loses about one slot in 5,000 when manager
operations come at six times the planned rate. The RTL is frozen (see below).

## RTL freeze

The RTL is frozen from commit c7630a4. The die outline is fixed in
flow/floorplan.tcl at 6,148 sites by 820 rows (a core of 331.99 x 221.40 um,
1.5:1), derived in the plan (doc/plan.rst) from 15,126 um2 of cells and
23,078 um2 of macros at 52% utilization. After the freeze an RTL change needs
a reason from a report, a review finding or a failing test.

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
| runs/ | table of runs and records of the runs that decided something |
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
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks |
| `make model` | the Murphi models (outside CI) |

The test command of the project is `make test`, which `.ci/run` calls.
