Clock tree 01: the register tree, the link branch and the SRAM clocks
=====================================================================

These runs took the repaired placement through the clock tree as the plan's
clock section describes it: one tree from ``core_clk`` with its trunk on M5 and
above, ``cfg_clk`` as a gated branch of it, the ``flm_tx_`` registers on a
branch of their own from the root, and the SRAM clock pins hung on the register
tree after it was built. Timing is at SS with placement-estimated wires, eight
threads.

Register tree
-------------

The tree builder with its own choice of cells (RVT buffers) gave 485 to 508 ps
of insertion delay over 10 to 13 levels, with the registers 95 ps apart by the
timer. Nearly every register sits behind one of the 2,770 clock gates, each
with eight flops, and the builder puts a buffer under each gate, since an
``ICGx1`` cannot drive eight clock pins within 60 ps. Building only the ungated
nets (``-clk_nets``) left 2,764 nets over the slew limit and was dropped.

=============================  ==============  ===============
Tree                           Latency (ps)    Registers apart
=============================  ==============  ===============
RVT, stock settings            485 to 508      95 ps
SLVT buffers, skew bound 30    296 to 316      68 ps
the same, skew bound 15 or 20  326 to 344      69 ps
=============================  ==============  ===============

We keep SLVT buffers (``BUFx4`` to ``BUFx16f``) and a skew bound of 30 ps.
Tighter bounds bought nothing: the builder's own skew stays at 18 ps, and the
rest of the spread is the 5% derate on a 300 ps tree. The trunk nets were
routed on M6 and M7.

Link branch
-----------

The first branch (a buffer at the clock pin, a repeater halfway north, three
``BUFx8`` leaves over the 16 clock gates of ``flm_tx_data`` and the two ungated
registers, all left where placement had put them) missed the output budget:

::

  147.3  link_clock_leaf_2/Y (BUFx8_ASAP7_75t_SL)
  215.0  u_table/u_link_tx/clockgate$_55/GCLK (ICGx1_ASAP7_75t_R), slew 85 ps
  308.9  u_table/u_link_tx/flm_tx_data[48]$_DFFE_PP_/QN
  458.5  flm_tx_data[48] (out), required 266.3, slack -192.2

The registers were spread over 136 um of the table's channels while their pins
stand within 24 um over the middle gap, so four buffers and inverters carried
each bit to its pin. The branch script now moves each register and the cells
between it and its pin under that pin, makes the registers SLVT, the 16 gates
``ICGx3`` in SLVT, and the leaves ``BUFx12f``. The branch then reaches the gates
at 125 to 127 ps against a main tree of about 285 ps, and after the setup
repair behind the tree every ``flm_tx_`` output meets its budget.

SRAM clocks
-----------

Each SRAM clock pin gets its own ``BUFx6f`` beside it, fed from the ungated
tree net whose arrival puts the SRAM edge 35 ps before the registers' mean.
Choosing the source once, by the source's arrival alone, gave 9 ps late to
53 ps early, because the buffer's delay into the 25 fF pin depends on the wire
to its source. Three passes that measure each SRAM's miss and move its source
by it gave 24 to 37 ps early on this placement, and 16 to 46 ps on the later
RTL.

Hold margin
-----------

The hold histogram before repair, at SS and FF together (ps, endpoints):

=================  =========
Hold slack         Endpoints
=================  =========
below 0            905
0 to 5             568
5 to 10            1,088
10 and more        about 40,000
=================  =========

B0 adds 5 ps of hold uncertainty, so the 568 ends between 0 and 5 ps would need
repair there, and more after routing moves them. We repair to a margin of 5 ps
in A0, here and again on the global routes. That cost 3,578 hold buffers behind
the tree and 6,915 in all at the end of the flow, 2.8% of the standard-cell
area against the 10% limit, and leaves B0 only the drift between the flow's
estimate and sign-off.

=============================  ==============  ==============
Figure                         Before repair   After repair
=============================  ==============  ==============
WNS at SS (ps)                 -194.9          +21.5
TNS (ns)                       not read        0
Worst hold, SS and FF (ps)     -48.2           +5.1
Area (um2, macros included)    41,991          43,635
SLVT share                     not read        18.8%
=============================  ==============  ==============

Not checked here: clock slew and port skew as sign-off measures them (see
route_01).
