Recovery 01: cells and power for release 1.1
=============================================

Release 1.0 placed 127,584 standard cells (taps and fillers aside) and drew
201.5 mW at the bench workload. We looked for the cause of each large group
before changing anything, and judged each change in trial layouts of the
whole block with the project's cell-class check and the sign-off's power
check. The trial layouts ran in copies of the repository, each with its own
build folder, at eight threads. The figures below are from those builds.

Where the cells went
--------------------

The cell-class check of the 1.0 layout (release run of 98496ff) and the
stage databases of the same build:

=====================  ========  ==========================================
Class                  Cells     Where they came from
=====================  ========  ==========================================
logic                  59,613    synthesis, with 16,749 inverters
registers              21,916    synthesis
clock gates            2,709     synthesis, eight bits each
clock tree             1,657     tree step
repair buffers         33,242    33,049 by timing-driven global placement,
                                 most of them replaced or kept by the repairs
                                 after it; 17,878 are inverters
hold buffers           6,950     3,852 of them ahead of a scan input
port buffers, ties     1,497     port buffers and tie cells
=====================  ========  ==========================================

* Inverters after the flops. ASAP7's flops and scan flops have only an
  inverted output, and synthesis keeps every register's stored value equal to
  the RTL's. Of the 16,749 inverters of the netlist, 10,646 follow a flop:
  2,813 feed only other flops' data pins, 4,235 only logic, 2,153 both, and
  1,381 output ports or macro pins. Synthesis can store the complement
  instead, but only under its free register policy; with the kept policy
  that the sign-off's RTL check needs, dropping the same-polarity rule
  changes no cell. A probe on a small block showed how the checks take
  complemented registers: the sign-off's netlist check (synthesized against
  final) passes, its RTL check fails on every such register until they are
  listed as retimed, and then rests for what they feed on random runs, not on
  the proof; the equivalence tool proves it with registers paired and
  complements allowed. On synp the free policy gave 79,289 cells after
  synthesis (5,983 fewer, 7,987 registers stored complemented, 385 merged or
  removed), and its layout stopped in the tree step on a flow-link output that
  lost its register. We kept the same polarity, so that the RTL check stays a
  proof.
* Repair buffers. Timing-driven global placement buffers and sizes twice,
  and keeps what it did: 33,049 cells, two thirds of them still in the final
  layout, and 11,323 of those on nets with 100 ps of slack or more after
  placement. Without them, design-rule repair after placement put in 16,481
  buffers on 10,692 nets that broke the 120 ps slew limit, most of them behind
  a scan flop's output (4,312) or a single-drive inverter (5,356).
* The scan enable. Its net reaches 24,755 pins, and the repairs built it into
  2,522 buffers in 27 levels.
* Hold buffers. 3,852 of the 6,950 stood ahead of a scan input, because
  chains stitched by location alone step between registers of different
  clock gates at almost every flop.
* Clock power. 97% of the flops sit behind a clock gate, but 2,050 flops of
  the builder, IPv4 sum and TCP checksum loaded on the pipeline's advance
  alone, so their gates were open every cycle while the stage held a header
  half of the time. Each SRAM macro's clock pin draws 3.2 mW in the bench
  workload whatever its chip enable, 64.6 mW for the 20 macros, and 497
  clock gates of eight flops had a lone BUFx16f behind them.
* Byte rotators. The builder's rotators and shifters take about 7,300 cells,
  and each has the width and stages that the offsets of the specification
  need. Only the SACK-edge shifter builds one stage that never acts (bit 5 of
  its amount is always 0); taking it off would save 91 cells, which we left.

Changes
-------

Each row adds its change to the one above. Cells are placed standard cells,
taps and fillers aside, at global route (GR) or after the final stage; power
is the sign-off's power check on the final database.

=====  ====================================================  ========  ========  ========  ========
Trial  Change                                                Cells GR  Cells     WNS flow  Power
                                                                       final     final     (mW)
=====  ====================================================  ========  ========  ========  ========
1.0    release run of 98496ff                                126,919   127,584   +6.35     201.5
E1     setup repair gives spare slack back; default price    125,679
       of area against period
E2     global placement keeps no buffers of its own          122,191
E3     scan chains stepped by clock-gate units               118,575
E8     scan flops sized up before design-rule repair         117,719
E9     scan-enable tree, root buffers behind gates sized               117,019   +2.15     200.0
       down
E10    target density 0.75 instead of 0.6                    114,903             -14.70
E11    stages load only behind a valid header (RTL)                    113,446   +7.92     194.65
E13    clock gate on every SRAM                                                  -92.41    151.15
E17    clock gate on the 256x64 and 64x256 SRAMs only                  113,145   +9.42     173.33
E18    buffer between each SRAM gate and its macro; only               113,722   +5.64
       root buffers that drive registers sized down
E19    E18 without the gate on the delay-line SRAMs                    112,676   -0.20
E20    E19 and a partial placement blockage on the south                         -4.69
       band
E21    E18 with every signal pin frozen to release 1.0's               113,001   -12.14
T1     E21 at a target density of 0.6                                  115,049   +7.25     173.9
T2     E21 and the south band's partial blockage                       113,001   -12.14
T3     T1 with the clock nets routed first                             115,049   +7.24
=====  ====================================================  ========  ========  ========  ========

* T1's cell count was first read as the cell-class check's total less taps
  and less the 20 macros, which that total does not hold, so it stood 20
  cells low (115,029); it is 115,049, as the sign-off's goal also counted.
  The counts of the trials above T1 may have been read the same way and
  stand 20 low too; they were not read again. The release run's A0 has
  115,051.
* E9 shows that the cells removed so far drew little: 10,600 fewer cells
  saved 1.5 mW, because the scan flops sized up for their slew drew 1.6 mW
  more, and most of the removed buffers sat on quiet nets.
* E10 met timing but at the two flow-link outputs, which missed by 14.7 and
  4.8 ps; E11, with the RTL change and the same settings, met everywhere.
* E13 saved 43.5 mW against E11, but the 256x128 SRAMs of the table's north
  row came 80 to 140 ps after the registers' mean instead of 35 ps ahead: no
  tree net near them is early enough to cover the gate's 37 to 50 ps into
  the macro's 25 fF clock pin, and the table's read paths missed by up to
  92 ps. A larger gate, farther tree nets, and the gate in place of the
  buffer (E14 to E16) still left them 23 to 112 ps late. E17 gates the
  256x64 and delay-line SRAMs only, and keeps the 256x128 SRAMs on buffers
  as in 1.0. E18 puts a buffer between each gate and its macro, since the
  gate alone gave 60 ps edges at SS.
* E18 was first taken for release 1.1. Its slack and electrical checks
  passed (flow-link outputs +3.9 ps at SS), and its clean-checkout release
  run passed lock, size, structure, design, equiv, bench, crossings, grid,
  coverage, rtl, lvs and power (173.3 mW) before it was stopped: its
  abstract had moved 1,509 of the 1,561 signal pins, because the pin step
  places pins by the netlist, which the RTL change altered. Its drop was
  1.97% on VSS.
* The pins are now frozen to release 1.0's (E21 on). With them the target
  density of 0.75 missed the flow-link outputs by 12.1 ps (E21), and 0.6 met
  them (T1). T2 left the layout unchanged: global placement did not take
  the south band's partial blockage once it was removed before the DEF was
  written.

Trial T1 (commit 18a6a14's flow) is the candidate for release 1.1:

=====================================  =====================  ==================
Figure                                 Release 1.0            T1
=====================================  =====================  ==================
Placed standard cells                  127,584                115,049
Power at the bench workload            201.5 mW               173.9 mW
Setup at SS, flow-link outputs         +2.9 ps                +7.1 ps
Setup at SS, elsewhere                 +9.2 ps                +6.0 ps
                                                              (``flm_rx_credit``)
Hold, A0                               +8.1 ps                +8.1 ps
Static drop, VDD / VSS                 1.40% / 1.49%          1.25% / 1.54%
SLVT share                             22.6%                  19.1%
Hold-buffer area                       2.93%                  1.36%
B0 ECO, cells touched                  0.034%                 0.25% (flow only)
=====================================  =====================  ==================

Setup, hold and drop are from the sign-off's slack and drop checks on T1,
power from the power check inside the drop check, the rest from the project's
own checks and the ECO's report.

The whole A0 sign-off of T1 (``signoff_07.txt``, in a copy of the
repository that has no lock folder beside it) passed 26 checks and ended
SIGNOFF OPEN on the goals of placed cells (115,049 in its count) and drop
(1.5376%), both pending; power was 173.92 mW and setup +5.97 ps at SS. It
read the pending rows in their earlier wording. A partial B0 run on T1's ECO
passed slack (hold +4.8 ps) and failed electrical: the sign-off holds clock
pins to the data transition limit too, which B0 cuts to 90 ps, and the
inputs of ``clkbuf_2_1__f__026609_`` and ``clkbuf_2_0__f__026609_`` see
100.5 and 90.0 ps at SS. Their driver's net, on the gated branch behind
``u_cookie/clockgate$_187``, routes 209 um for two loads 33 um either side of
it, so the A0 tree step has to mend it, since B0 keeps the tree frozen.

The tree itself was sound: the net's global route had gone round the M6 over
the table's SRAMs, where 3,141 gcell edges stood over their adjusted
capacity, and came back through a Steiner point 40 um north of its pins.
Routed after the signals, a clock net takes what room is left. Trial T3
(commit f5ad6ba) gives each clock net a longest length from its pins'
bounding box (1.15 times it plus 10 um for three pins or fewer, twice it
plus 10 um for more), which the router takes first and lets give way last.
Everything up to the global route was the same as T1's, to the same
database. The net's guide then stayed within y = 128 to 141 um (T1: up to
179 um), no clock net routed more than 1.6 times its box plus 20 um, and no
clock pin stood over the flow's 60 ps limit at the final stage (T1: the two
above, at 100.2 and 90.1 ps). The B0 ECO on T3 touched 290 cells (0.25%),
and a partial B0 sign-off run (slack and electrical) passed both: worst
transition 83.5 ps at SS against 90, hold +4.5 ps (func, FF), setup +6.4 ps
at SS (``flm_rx_credit``) and +6.8 ps at the link outputs. T3 replaces T1 as
the candidate for release 1.1.

* The VSS drop. In E18 the worst point lay on the south edge at x = 268 um,
  where release 1.0's lay too, because the first row of VSS bumps lies 36 um
  above the core's bottom edge; within 25 um of it E18 placed 3,914 cells
  drawing 1.64 mW, where 1.0 placed 1,812 drawing 0.86 mW. Without the gate
  and drive buffer on the delay-line SRAMs, whose chip enable is high in
  nearly every cycle so that their gate saves nothing, the drop was 1.69%
  (E19), but the flow's final stage missed by 0.2 ps. In T1 the worst point
  moved to an SRAM clock buffer on the north edge (212.4, 223.0) at 1.54%,
  and its cause was not found.
* The receive registers. On E18 the worst ``flm_rx_data[36]`` path spent
  37 ps in the port buffer and 103 ps in three hold buffers in series, and
  the register's clock (232.6 ps at SS) came 46 ps before the mean arrival
  (278.8 ps) from which the 542 ps budget counts. The hold buffers and the
  early clock, not the wire, take the time. Giving these registers a later
  clock would free both, and was not tried. In T1 the worst path inside the
  block is such an input, ``flm_rx_credit``, at +6.0 ps.
* The gate that holds each ``flm_tx_`` output low in shift stays: the plan
  (Clocks) gives the reason.

Not done
--------

* The scan-enable tree is rebuilt by the repair on the routes to about
  2,100 buffers, because its upper wires break the slew limit there.
* An early branch for the 256x128 SRAMs' clock gates, which would save about
  20 mW more.
* Wider clock gates than eight bits, which would take about 2,000 gates and
  their enable buffers out but needs the tree step's gated branches to be
  built again.
* A later clock for the link receive registers, and the VSS drop at the
  north edge of T1.
* The sign-off of B0 on T1, which T3 replaced.
