Route 03: closing the table compare, the link outputs, slews, the grid and the clock tree
========================================================================================

Layout D of Route 02 ended the whole sign-off with setup at SS missing by
26.2 ps on the table compare, ``flm_tx_data`` outputs missing by 12.8 ps, 63
pins over the slew limit and a static drop of 3.6% and 3.9%. These layouts
worked through each class at its cause. Every layout ran the whole flow at
eight threads; figures are the flow's own final reports at SS (extracted
wires), and each row of the run table gives the commit that holds its
settings. The IR figures are from sign-off's ``power`` and ``ir`` checks.

Table compare
-------------

The worst path of layout D, from the final report::

  write_high[102]/QN -> load_slew80129 -> rebuffer59105 -> load_slew97974
     -> load_slew98232 -> rebuffer84343 -> AO332 (bypass mux of way 0)
     -> XOR -> AND4 ... (key compare) -> select -> AO221 -> entry_high[55]/D
  data arrival 1099.8 ps, required 1065.7 ps, slack -34.1 ps
  265 ps of wire and buffers before the bypass multiplexer, 257 um routed
  over a distance of 35 um

The write data left the update's registers in the centre gap, crossed to the
outer way's bypass multiplexer beside its macros, went through that way's
key compare, and came back to the entry register in the centre. The RTL now
compares the write in flight with the key once, beside its registers; each
way takes the one-bit result, and the write data joins the selected entry at
the last gate. A way's source is one-hot, so the function is unchanged. On the
next layout (A) no table path was among the failing ends, at global route or
after.

Flow-link outputs
-----------------

The budget is 833.3 - 542 - 25 = 266.3 ps from the clock pin to the port.
Layout D spent it as follows (``flm_tx_data[11]``):

==========================  =========  =========
Term (ps)                   Layout D   Layout J
==========================  =========  =========
Clock pin and root buffer   36.2       39.0
Repeater halfway            39.0       42.0
Hub among the sinks         none       50.0
Leaf buffer                 48.6       31.0
Clock gate                  29.9       none
Clock to output             70.8       46.2
Gate and buffers to port    51.2       32.0
Arrival                     276.0      about 240
==========================  =========  =========

* The registers were behind clock gates. Synthesis now leaves them ungated.
* The leaves hung at the end of 110 um of trunk: with seventeen of them the
  leaf delay rose to 98 ps (layout A). A hub buffer among the sinks now
  drives the leaves over short wires.
* The registers are SLVT ``SDFHx4``, and the gate and the port buffer ahead
  are sized and kept (``dont_touch``). Timing-driven placement had put
  buffers and inverter pairs between them (115 cells); these are bypassed
  and removed before the tree is built.
* The trunk nets are kept on M6 and M7; the router put them on M7 straight.

Data slews
----------

Layout D left 90 pins over 120 ps, all on buffers from the repairs, because
the last repairs ran before the final routing of the nets that they touched.
The routing repair stage now ends with rounds of extraction, repair of slew
(to 90 ps), setup and hold, and routing, each round kept only where it gains.
From layout A on, no data pin was over 120 ps in the flow's report.

Clock tree
----------

Synthesis maps every clock gate to ``ICGx1``, and the tree builder put a
``BUFx16f`` behind each of the 2,709 gates to drive their eight registers.
The gates are now ``ICGx2`` in SLVT and drive their registers themselves:

=============================  ==========  ==========
Clock tree (tree builder)      Layout A    Layout B
=============================  ==========  ==========
Clock buffers                  4,734       820
Latency, placement estimate    301-320 ps  236-276 ps
Skew, placement estimate       19.0 ps     39.8 ps
=============================  ==========  ==========

Routed, clock slews over 60 ps appeared in the delay line's channels, where
leaf nets reach across a macro and their wires go round it (a leaf net of 50 um
between its farthest loads had 132 um of wire). A leaf cluster bound of 40 um
did not stop it. The flow now gives the loads beyond a macro a buffer of
their own, placed among them, and sizes the net's driver up. The leaves aim
at 36 ps instead of the default 46 ps, because the routes in those channels
came out up to 15 ps slower than estimated.

Rejected: global placement without timing
-----------------------------------------

Timing-driven global placement adds about 28,000 buffers (20% of cell area).
Without it (layout D2, from the same floorplan) placement repair ended at
-186 ps and -51 ns, against +25 ps with it, so it stays.

Power grid
----------

========================  ================  ================
Grid                      Layout C          Layout G
========================  ================  ================
M7 straps                 0.544 at 21.6 um  0.544 at 10.8 um
M8, M9 straps             1.6 at 21.6 um    2.0 at 10.8 um
Bumps per rail            28 (7 x 4)        40 VDD, 32 VSS
Power (workload, TT)      199 mW            200 mW
Static drop VDD           3.30%             1.57%
Static drop VSS           3.64%             1.72%
========================  ================  ================

The drop of layout C was 10 to 17 mV almost everywhere, 23 mV at the west
edge. An even drop points at the mesh rather than the cell rails; the plan's
power section derives the new grid and the bump array.

Whole sign-off of layout K, and layout M
----------------------------------------

Layout K, built again from the committed flow, went through the sign-off
command with four jobs. The run was stopped after 60 minutes, once 22 checks
had reported, to give its slot to layout M. Its lines::

  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  power        3 of 3 items passed
  FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row synp:ir: remove the row
  FAIL  electrical   19 of 20 items passed
        fail pending/slew/*: nothing fails under the pending row synp:electrical:slew/*
  FAIL  slack        35 of 37 items passed
        fail pending/setup/func/SS: nothing fails under the pending row ...
        fail output_setup/func/SS: -0.002914 ns (at least 0), flm_tx_valid$_DFF_P_/QN to
             flm_tx_valid; 3 of 763 endpoints miss

Setup at SS inside the block, the slews and the static drop passed; only
three link outputs missed, by up to 2.9 ps. Their path went through a buffer
that fed both the output gate and the register's other loads (17.7 ps), which
the repeater removal before the tree had left because it served more than
one load. Removing such buffers before the tree (layout L) moved placement
enough to cost 19 ps elsewhere (``hdr_out_data``), so the removal now runs in
the routing repair stage instead, on the routed design, where 123 such buffers
were taken off (layout M: +6.5 ps at SS in the flow).

Whole sign-off of layout M
--------------------------

The whole run of layout M (83 minutes, excerpt in ``runs/signoff_03.txt``)
ends SIGNOFF FAIL with 27 checks passing. Setup passes at every corner
(+9.1 ps inside the block and +2.5 ps at the link outputs at SS), hold
passes (+8.8 ps worst), no pin is over a slew limit, and the static drop is
1.29% on VDD and 1.63% on VSS. Only the clock check fails::

  fail port_skew/func/SS/core_clk: 0.071782 ns (at most 0.041665),
       u_back/u_delay/header[295]$_DFFE_PP_/CLK at 0.3484, mean 0.2766;
       10 of 1813 port registers over

The late port registers are delay-line registers placed in the channels
between the delay-line macros. Their clock comes over a wire that crosses a
macro, through the buffer that the flow now puts beyond it, so it arrives
70 ps after the mean. The plan wanted no registers in those channels, and no
blockage keeps them out. The next attempt is a placement blockage over the
channels, or a region that holds the delay line's registers north of the
macros, judged at placement by the clock arrivals of the port registers.

Not run here: the whole sign-off of the earlier layouts (see the README for the
run on the committed flow).
