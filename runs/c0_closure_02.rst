C0 Closure 02: stepping C0 on the mended RTL
=============================================

Mend 01 left C0 far from its 800 ps clock: the mended RTL with C0 Closure 01's
settings read -169.3 ps (C3) and, with a wider SRAM clock search on a working
copy, -133.6 ps (C4) at the final stage. These runs took C0 from release
1.3's scripts to a layout that misses only at the flow-link outputs. Every run
built C0 with ``make c0-layout`` at eight threads in a build folder of its
own, from synthesis or from the floorplan on; figures are the flow's report at
SS (setup) and SS and FF (hold) on its wires: global routing's estimate before
and after that stage's repair, and the final stage's extraction.

Runs
----

========  ============================================================  ==============  ==============  ==========
Run       What changed against the run before it                        Global route    Final           Hold
========  ============================================================  ==============  ==============  ==========
Base      C0 Closure 01's settings (leaves of 26 on a 0.16 um trunk,    -172.1 /        not run         -2.6 (GR)
          later clock on the compare registers) at commit 3022ec2       -110.6
C5        A0's flow-link branch (hub, leaves of eight, the layers'      -159.9 /        not run         +2.6 (GR)
          width), SRAM clock sources within 150 um                      -181.6
C6        the lookup key chosen as it is registered (RTL patch)         -84.6 /         -66.0           -6.8
                                                                        -11.0
C7        SRAM clock sources within 100 um at 0.25 ps/um (C6: 0.02)     -156.3 /        -5.5            +6.8
                                                                        -10.8
C8        flow-link leaves of sixteen registers (C7: eight)             -89.9 /         +3.3            +6.9
                                                                        -19.3
========  ============================================================  ==============  ==============  ==========

The first global-route figure is before that stage's repair, the second after
it. The baseline and C5 were stopped during the route stage, since their
global routes had shown the cause; their hold is global routing's.

Cause and fix
-------------

SRAM clock edges. On the baseline the two 256x128 SRAMs of way 0 (``u_ram_high``
of banks 0 and 1) came 57 ps after the registers' mean on the tree's estimate,
against an aim of 35 ps before it: within the search's first radius of 60 um
the earliest ungated tree net arrived too late, and the search stops at the
first radius that holds any source. These SRAMs launch the compare cycle, and
every one of the worst paths at global route started at them (-110.6 ps to
``entry_high[92]``: SRAM clock at 394.8 ps, the compare registers' at
358.7 ps). C5 let an SRAM take a source within 150 um, which brought way 0's
SRAMs within 5 ps of their aim.

Lookup key select. With the SRAMs on their aim, the worst paths of C5 start at
``u_table/op14``, the register that says a manager operation claimed the slot
(-181.6 ps to ``entry_high``): it selects the lookup key between the
operation's and the header's for 96 key bits, whose multiplexers feed the four
ways' compare, and the path spent 391 ps in buffers and 160 ps in wire. C4
showed the same path at -133.6 ps. The RTL now registers the chosen key at
c13 (``key14 <= claim ? op_key : slot12.key``), as it already registers the
chosen set, and the compare reads that register. The key of a claimed
operation cannot change before its update at c16 ends it, because
``op_key`` loads only while no operation is staged, so the compare sees the
same key as before; the C0 bench passes (15 of 15 items, all runs). The patch
adds 96 registers. C6 then read -11.0 ps at global route after repair, with
four endpoints missing.

SRAM branches on the upper tree. C6 lost that on the route stage: the routed
clock nets read up to 99.4 ps, and the route stage's clock repair split nine
nets and sized fifteen drivers, then seven, six and seven more on its later
passes, each moving the tree (final -66.0 ps on 34 endpoints, hold -6.8 ps,
link inputs and reset among them). The slow nets were upper tree nets on which
an SRAM's clock gate or buffer hung at the end of a long branch: spans of 130
to 174 um (``clknet_4_1__f_core_clk``, six pins over 130 by 174 um with two
SRAM clock buffers and two SRAM clock gates). At 0.02 ps per um the search
gave a 150 um branch the weight of 3 ps of aim. C7 searches within 100 um and
weighs each um at 0.25 ps, so that a branch of 100 um must buy 25 ps of aim.
Way 0's SRAMs then came 2.0 and 3.8 ps either side of the mean (33 to 39 ps
after their aim, against 92 on the baseline), the other eighteen within 24 ps
of the aim, and the route stage's clock repair sized seven drivers and split
no net. C7 ends at -5.5 ps, on the flow-link outputs alone (21 endpoints,
-30.7 ps in all), with hold at +6.8 ps.

Flow-link outputs. C0 Closure 01's branch (five leaves of 26 straight on a
trunk 0.16 um wide) reached the link registers at 116 ps, but the sign-off
reads that trunk at the layers' width, where its five leaf inputs read 95 to
99 ps, over the 60 ps that clock nets must meet. A partial sign-off
(``--only parasitics,electrical``, stopped once its parasitics were written)
of the last layout with that trunk (C3's) read the trunk's nets again in this
series: 2,184 ohm on the repeater's net and 1,545 ohm on the root's, as at the
layers' width. C5 on takes A0's branch, whose nets the flow's extraction and
the sign-off's read alike. On C7 the hub drove seventeen leaves of eight
registers and the outputs missed by 5.5 ps; C8 gives each leaf sixteen
registers, so the hub drives nine:

===================================  ========  ========
Term (SS, routed, flow extraction)   C7 (ps)   C8 (ps)
===================================  ========  ========
Pin and root buffer                  39.2      39.0
Repeater and trunk                   42.8      43.3
Hub                                  51.1      47.6
Leaf and its wire to the register    32.1      27.6
Clock to output (SDFHx4, SLVT)       50.1      52.2
Shift gate (NOR2x1p5)                14.7      13.6
Port buffer and wire to the pin      30.5      28.3
Total                                260.5     251.7
===================================  ========  ========

against 255 ps. C8 meets every path class on the flow's extraction (+3.3 ps,
a flow-link output; hold +6.9 ps), with 134,288 standard cells, and is C0's
layout (commit 11735c2). Its global route read -19.3 ps after repair on a
cookie path, where C7 read -10.8 ps on the link outputs: the placements differ
from run to run by that much, and the route stage closed both.

C5 to C8 were built in build folders of their own from a settings file
outside the tree; C8's values are those of ``flow/settings_c0.tcl`` at commit
11735c2 (which lists only what differs from A0), with C0's sources as that
commit patches them. C0's sign-off ran on C8's folder (``-D build``).

Sign-off
--------

C0's whole sign-off on C8 (release 1.3's record, signoff_28.txt) fails slack
at the flow-link outputs, 4.87 ps short at SS (62 of 763 endpoints), and
electrical on one repair buffer's input at 92.3 ps. Term by term the
sign-off's worst output path (``flm_tx_data[41]``, from its
``func/SS/setup.rpt``) against the flow's:

===================================  ========  ========
Term (SS)                            Flow      Sign-off
===================================  ========  ========
Pin and root buffer                  39.0      39.1
Repeater and trunk                   43.3      44.2
Hub (nine leaves, 26.3 fF)           47.6      55.8
Leaf and its wire to the register    27.6      27.6
Clock to output                      52.2      51.6
Shift gate                           13.6      13.4
Port buffer and wire to the pin      28.3      28.2
Total                                251.7     259.9
===================================  ========  ========

The difference lies almost all in the hub's stage (8.2 ps), the net on which
the hub drives its nine leaves across the link registers. A change there
(the hub's net, or fewer or nearer leaves) is the next step for C0; no run
after C8 was made.
