Design review
=============

The plan was reviewed before design work against the requirements alone, and a
second time later. Each finding has a failing case, and every serious one is
covered by a bench run, a model property or a flow run, named in the last
column. Bench runs are named by their plusargs (``+test=NAME``), models by
their file under ``model/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An EVICT of an established flow carries about 170 bits on a 128-bit link.
     - serious
     - EVICT and INSERT take two beats; queues, reservations and credits count beats.
     - bench ``evictions`` (two-beat EVICTs at full rate); model ``flow_link``
   * - R2
     - With credits withheld the transmit queue fills to the header reservation, and an INSERT into a full set has no room for its EVICT.
     - serious
     - Two beats reserved for every slot in flight and for a manager operation; an INSERT is taken only with its beats reserved.
     - bench ``credits``; model ``table_pipeline``
   * - R3
     - Client data right behind the handshake ACK hits the pending entry and is lost.
     - serious
     - Verdict hold, and ESTABLISHED when the server handshake completes.
     - bench ``handshake``
   * - R4
     - A flow has no owner while its INSERT waits for a slot, and a repeated INSERT gives it a second way.
     - serious
     - Ownership moves when the write lands (INSERTED); an INSERT of a present key overwrites its way.
     - bench ``insert``; model ``flow_link`` (ownership)
   * - R5
     - Key rollover between SYN-ACK and ACK rejects the ACK.
     - serious
     - The key pointer is latched per slot value; an ACK uses the key of its cookie's slot.
     - bench ``rollover``
   * - R6
     - A stall on ``hdr_out_ready`` alone deadlocks a sink that waits for valid.
     - serious
     - The stall is the registered (valid and not ready).
     - bench ``sink``
   * - R7
     - A core reset in mid-traffic loses receive credits and lets the manager overrun the queue.
     - serious
     - Senders reset to zero credits, receivers grant their depth after their own reset.
     - bench ``core_reset``
   * - R8
     - Forced slots every 33 slots cost 2.3% against 0.79% of spare rate.
     - serious
     - Forced slot after 256 slots of waiting (0.4% at most).
     - bench ``workload`` (cycles_per_header 2.0000 with manager traffic)
   * - R9
     - Registers in the delay-line channels need 110% of the rows.
     - serious
     - No registers in the channels; 20 um channels with hold buffers only.
     - placement runs; floorplan check (keep-outs and channels). Soft placement blockages over the channels since Route 04: the routed A0 of layout Q has 24 delay-line registers left at the channels' edges (987 in layout M of Route 03), with 1,187 buffers and inverters and four clock gates there, counted by ``make report-channels`` (runs, Route 04); the release A0 of release 1.1 has 47 registers, 1,498 buffers and inverters and 11 other cells there, and that of release 1.2 50 registers, 1,182 buffers and inverters and 39 other cells (same count). No check bounds the count
   * - R10
     - Flow-link outputs miss their budget from a far clock pin.
     - serious
     - Clock pin under the link gap, a branch north on M7, SLVT branch and registers.
     - routed timing of ``flm_tx_*`` at SS in the whole sign-off of Route 04, layout Q (output setup passes at every corner, +2.9 ps at SS), with the branch's insertion from the clock check (155.3 ps at SS against the plan's 150 ps + 10%; the plan's budget table gives the split)
   * - R11
     - One SipRound per cycle needs SLVT, and five units exceed the cell estimate.
     - serious
     - 13-byte message, eight SipRounds on four units, parallel-prefix adders.
     - placed timing at SS (runs, Placement 01); SLVT share check
   * - R12
     - The flop and cell estimates are too low.
     - serious
     - Size table from a register count per stage; WAYS set after trial synthesis.
     - trial synthesis (runs, Trial synthesis)
   * - R13
     - B0 hold fixes exhaust the 4% ECO budget.
     - serious
     - Early SRAM clocks; A0 hold margin from the hold-slack histogram.
     - A0 hold-slack histogram at SS and FF (runs, Clock tree 01 and Route 02); B0 ECO 02 on layout Q: A0 meets hold under B0's 10 ps uncertainty (+3.6 ps at FF), and the ECO adds 44 cells (0.03%), 5 of them hold buffers
   * - R14
     - The link clock branch is longer than planned.
     - minor
     - Folded into R10.
     - as R10

Second review and later changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An evicted established flow's first data segment still carries a valid cookie, misses and opens a second server connection.
     - serious
     - A cookie filter per group of sets punts valid-cookie misses for two slots after a displacement; the manager returns such headers with metadata bit 19; the reset marks the whole filter.
     - bench ``evictions`` and ``core_reset`` (filter); model ``flow_link``
   * - S2
     - Both link directions wait for each other: the manager holds INSERTs without credit and stops taking MISSes.
     - serious
     - The manager always takes ``flm_tx`` beats and returns their credits; it postpones INSERTs.
     - model ``flow_link`` (deadlock); bench ``credits``
   * - S3
     - An INSERT of a pending entry lands after the manager completed the handshake, and the flow stays pending.
     - serious
     - The manager inserts only established entries and drops the EVICT of a pending entry.
     - model ``flow_link``
   * - S4
     - ESTABLISHED overtakes the hold verdict that it releases when ``hdr_out`` stalls.
     - serious
     - ESTABLISHED waits at the head of the transmit queue until the server ACK of its own slot has been taken.
     - bench ``handshake`` with a stalled sink; model ``flow_link``
   * - S5
     - The link ends leave reset in different cycles and lose credits for good.
     - serious
     - Receivers grant credits 32 cycles after their own reset ends.
     - bench ``core_reset`` with skewed release
   * - S6
     - A gap between the two input beats breaks the fixed schedule.
     - serious
     - Beat 0 waits in the capture register; beat 1 is taken only in the first cycle of a slot and starts the schedule.
     - bench ``framing``
   * - S7
     - The link outputs' early registers break shift-mode output hold at the mean clock arrival.
     - serious
     - The link outputs are held low while ``scan_en`` is high.
     - sign-off slack, shift mode

Review of the spare cells and stepping B1
-----------------------------------------

The plan's sections on spare cells and on stepping B1 were reviewed against
the requirements and the plan alone, on concrete cases worked from the kit's
tables. Findings V1 to V14 follow; the plan was changed where the fix column
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The plan's B1 budget took the spare flop's clock at 171 ps, a hold-report figure; the setup check's clock arrives about 227 ps after the edge at SS.
     - serious
     - The plan gives the arrivals measured on the routed B1 database and derives the budget from them.
     - ECO report of the FIN flop's input (Eco B1 01); sign-off slack of B1
   * - V2
     - After a select at 600 to 680 ps at SS, only three or four spare gate levels with 15 to 30 um nets fit, and the first B1 patch had nine.
     - serious
     - The patch takes the earliest net of each select's buffer tree, splits on the latest inputs first, and the clusters over the control logic stand on a 12 um grid.
     - Eco B1 01, trials B1-4 to B1-8; sign-off slack of B1
   * - V3
     - A cluster held one NAND2 and one AOI21, so a 2:1 multiplexer filled a cluster and a byte selection spread over seven clusters.
     - serious
     - Every cluster holds an AOI22, a multiplexer in one gate.
     - Spares 01 (S5); Eco B1 01 (B1-7)
   * - V4
     - An x1 spare flop reaches the 90 ps limit at about 5 fF, and a patch loads its output beside its scan neighbour.
     - serious
     - The spare flop is SDFHx2.
     - Spares 01 (S5); sign-off electrical of B1
   * - V5
     - Hold at FF with 10 ps uncertainty from a spare flop on the ungated tree into a gated register may miss by 30 to 40 ps, and metal alone can repair it only from spare buffers.
     - serious
     - Measured, not assumed: the B1 paths out of the FIN flop hold at FF in the ECO's report, with the block's worst hold unchanged at +5.3 ps. The tree step does not balance the spare flops (listed in Spares 01).
     - sign-off slack of B1, FF
   * - V6
     - A spare flop between gated units adds a clock change to the shift path, with hold buffers on it.
     - minor
     - Counted in the hold-buffer share, which the project's check measures on A0, B0 and B1.
     - check-hold; sign-off slack, shift mode
   * - V7
     - The patch finder's random simulation is not a proof, and the spare flop's output is not open.
     - serious
     - B1's netlist is proved against B1's RTL by the sign-off's equivalence and RTL checks, and against B0 by the equivalence tool with only the driven registers differing. The plan's wording was corrected.
     - sign-off equiv and rtl of B1; equiv_b1
   * - V8
     - Tapping a select tree near its root adds load to a net that may be at its limit.
     - minor
     - Of equal nets the finder prefers those under 75 ps, and a net that the patch pushes over the limit gets its patch loads behind a spare buffer; where it stays over, all its loads move behind the nearest free spare buffer or inverter pair, if the loads of B0 have 50 ps of setup slack.
     - Eco B1 01 (B1-8); Eco B1 02 (B1-11, B1-13); sign-off electrical of B1
   * - V9
     - The fill masters and whether the router may move other wires are not stated.
     - minor
     - Fill is FILLER cells only (no decap), which carry the rails alone. The router moved other nets' wires, so the touched nets are routed in a scratch copy in which every other net is held as a special net. The sign-off's frozen check counts every rerouted net against B1's goal.
     - Eco B1 02 (B1-13); sign-off frozen and goals of B1 (nets_rerouted)
   * - V10
     - The mask list must fail on a change outside the metal layers, not only list it.
     - minor
     - The mask check fails on any layer below M1; M8, M9 and the vias beside M8 are held by the sign-off's frozen check.
     - check-masks; check-masks-moved
   * - V11
     - The net-count formula can count the malformed register's old D net twice.
     - minor
     - B1's goal takes the sign-off's count of rerouted nets, and the ECO lists the nets it touched.
     - sign-off frozen of B1; ECO log
   * - V12
     - The spare check held every cluster to tied inputs and would fail on B1.
     - minor
     - The check counts spares in use and fails only on missing, moved or resized spares, share and reach.
     - check-spares on B1
   * - V13
     - The reach figures assumed a 30 ps input transition; between spares it is 50 to 90 ps.
     - note
     - The plan gives the reach at 90 ps input transition (30 to 31 um for the complex gates).
     - sign-off electrical of B1
   * - V14
     - The tie cells give 0 only.
     - note
     - A constant 1 costs an inverter; said in the plan.
     - none needed

Review of stepping C0
---------------------

The plan's section on stepping C0 was reviewed against the requirements, the
interface and the plan alone, after the baseline layout at C0's clock and
before C0's settings were chosen. The reviewer worked eight cases with numbers
(C1 to C8) and listed further weaknesses (C9 to C15). The plan and the
interface were changed where the fix column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Four link leaves of 33 registers break the fanout limit of 32, and the branch's 125 ps has no term list; A0's branch overran its plan by 11 to 15%.
     - serious
     - A0's branch with leaves of sixteen, at the layers' width, whose nets meet the 60 ps clock-net limit in the project's check; five leaves of 26 on a trunk 0.16 um wide were faster in the flow's extraction, but the sign-off reads that trunk at the layers' width. The plan gives the branch's terms from the layout.
     - sign-off slack (output setup of ``flm_tx_``) and electrical (fanout) of C0; check-c0 (clock-net transitions); ``make paths`` class link out
   * - C2
     - The compare cycle rests on a spread of SRAM clock edges that the plan does not bound: +8 ps with the baseline's spread shifted, +66 ps with every SRAM on its aim.
     - serious
     - The compare registers take their clock later (useful skew), since every path out of them had at least 59 ps to give on the baseline; an SRAM's clock source may lie up to 100 um away, each um counted as 0.25 ps of its aim, which brings the compare cycle's SRAMs within about 40 ps of it.
     - sign-off slack of C0 (setup at SS, hold at FF); ``make paths`` classes SRAM read to compare and into a table SRAM
   * - C3
     - A header port at 320 ps leaves about 354 ps inside for the first and last stages; the hold buffers at 10 ps are not counted.
     - note
     - Closes with 62 ps in and 78 ps out on the baseline.
     - sign-off slack (port setup and hold) and clocks (port skew) of C0
   * - C4
     - Hold at FF with 10 ps on the link receive registers' early branch takes one or two buffers an input, which uses the 14 ps of setup left on ``flm_rx_``.
     - serious
     - Read from the routed layouts at SS and FF; no change to the branch.
     - sign-off slack of C0 (input setup at SS, hold at FF); check-hold
   * - C5
     - ``cfg_clk`` at 625 MHz: core to cfg and cfg to core are single-cycle 800 ps paths with no exception; cfg to core kept 10 ps on the baseline, inside the layouts' noise.
     - note
     - No multicycle or false path is added; the generated clock stays at the gate's output.
     - sign-off slack, clocks and exceptions of C0
   * - C6
     - "Reads the same during either reset" cannot be tested for ``cfg_rst_n``, when the port accepts nothing.
     - minor
     - The interface says what a read returns in the first ``cfg_clk`` cycle after ``cfg_rst_n`` ends and during a core reset.
     - C0 bench runs ``registers``, ``cfg_reset`` and ``core_reset``
   * - C7
     - The drop with the scaled macro power is predicted near 1.66% on VSS, and the channel straps are not specified.
     - minor
     - The straps were tried on C0's grid and measured against A0's (runs' folder).
     - sign-off ir of C0; Drop 02
   * - C8
     - With the link registers' other loads split off, the shift path from a link register to the next scan flop leaves an early branch for the main tree.
     - minor
     - Shift hold is repaired like any other path, since the flow leaves ``scan_en`` free.
     - check-shift on C0 (16 chains); sign-off slack of C0 in shift mode
   * - C9
     - The baseline text said two classes missed while four were negative, and called the MAC and builder misses clock-side.
     - minor
     - The plan's baseline text was corrected.
     - plan, Stepping C0
   * - C10
     - The baseline reports setup alone, while C0 is to meet B0's hold and slew figures from its first run.
     - minor
     - Every C0 layout is judged by the sign-off at 10 ps and 90 ps, and by the SLVT and hold-buffer checks.
     - sign-off of C0; check-c0
   * - C11
     - C0's cell count and utilization are not given.
     - minor
     - Reported, not held, by the utilization check and the sign-off's figures.
     - check-c0 (utilization); sign-off figures of C0
   * - C12
     - Spares are not derived again for C0's cell count.
     - minor
     - The same grids; the spare check holds the share and reach on C0's layout.
     - check-c0 (spares)
   * - C13
     - The REVISION ties help a metal-only change only if synthesis keeps gates that read them next to them.
     - serious
     - Synthesis keeps the ties and does not fold their constants (each used tie drives a gate); the flow places each pair side by side where those gates were placed.
     - spares stage report; netlist of C0
   * - C14
     - ``TS_PRESCALE`` keeps A0's reset value, a tick of 0.96 ms at 1.25 GHz.
     - minor
     - C0 keeps B1's function and reset values; the interface gives the value for 1 ms.
     - C0 bench run ``registers`` (reset values)
   * - C15
     - The interface's clock section still gives 1.2 GHz alone.
     - minor
     - It points to the stepping table.
     - interface
