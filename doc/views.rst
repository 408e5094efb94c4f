Hand-off views
==============

The views for chip integration are built from one routed database by
``make views``. They are build products and are never committed. ``FLOW_BUILD``
names the folder that holds the database (``6_final.odb``) and its GDS, and
``VIEWS_DIR`` the folder that receives the views (``$(FLOW_BUILD)/views`` by
default). ``VIEWS_CONSTRAINTS`` names the constraint set, whose files are
``VIEWS_CONSTRAINTS_func.sdc`` and ``VIEWS_CONSTRAINTS_shift.sdc``
(``constraints/synp`` by default). The A0 and B0 databases each get a views
folder of their own, and B0 takes the constraints of its stepping::

  make views
  make views FLOW_BUILD=build/synp_b0 VIEWS_CONSTRAINTS=constraints/synp_b0

The target reads the database as it stands and never starts a flow stage, so a
frozen database is not rebuilt. The views follow the database and the GDS by
content, and ``VIEWS_DIR/stamps`` keeps the checksum of each, which names the
database that a set of views came from.

=================================================  ==========================================================
File                                               Content
=================================================  ==========================================================
``synp.gds``                                       the flow's GDS, copied
``synp.lef``                                       abstract: size, pins with their layers and shapes, and
                                                   every layer that the block uses closed over the whole
                                                   outline
``synp.v``                                         netlist, without fillers, decaps and well taps
``synp.spef``                                      parasitics of the routed wires, the one RC corner of the
                                                   kit
``synp_func.sdc``, ``synp_shift.sdc``              constraints by mode, with every port budget resolved
``synp_ss.lib``, ``synp_tt.lib``, ``synp_ff.lib``  timing models of the functional mode at SS (0.63 V,
                                                   100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
=================================================  ==========================================================

How they are made
-----------------

The layout tool writes every view from ``6_final.odb`` with OpenROAD's commands
(``flow/views.tcl`` and its companions, driven by ``flow/views.mk``).

* The abstract comes from ``write_abstract_lef -bloat_occupied_layers``. Layers
  M1 to M9 are closed over the whole outline, so the chip's router reaches the
  block only at its pins, and the M9 supply straps are the ``VDD`` and ``VSS``
  pins.
* The platform's extraction rules hold a single model, and the sign-off times
  every corner with it. There is therefore one SPEF, which serves SS, TT and FF.
* Each mode's constraints are read as the sign-off reads them, behind the built
  tree and on the extracted wires, with all three corners loaded. The port
  budgets that count from the mean clock arrival then name the register
  nearest that mean at every corner, and ``write_sdc`` writes them out with
  that register as the reference pin. The written file needs none of the
  procedures that the constraints source. The port drivers lose their library
  name, so that the file reads at any corner.
* Each timing model is written in a session of its own, with only that
  corner's libraries loaded. With several corners in one session, the fast
  model would take the slow clock-to-output and hide hold at the chip level.
  The models are written from ``synp_func.sdc`` less its ``set_driving_cell``
  lines, because a model counts the clock port's driver into every arc, and
  the chip's own drivers come on top.

Checks
------

We checked each view once against its source, on the routed database of the
flow at commit a59545c with the flow-link and routing-repair settings of
Route 03, layout A (see the runs' folder). Every figure below comes from that
database, not from the layout that the README reports.

Timing models
~~~~~~~~~~~~~

Each model was compared with the block's own timing from ``report_checks`` on
the routed database, with the SPEF of the views, the constraints that the model
was written from (``synp_func.sdc`` without drivers) and the same corner. The
ports are the worst of their group at SS (``flm_tx_data[24]`` and
``hdr_out_data[286]`` late, ``flm_tx_data[104]`` and ``hdr_out_data[119]``
early, ``hdr_in_data[180]`` setup, ``hdr_in_data[254]`` hold). The models were
read at a clock slew of 0 and, for outputs, at 10 fF beyond the port's own wire
capacitance, which the model's pin carries (2.14 fF on ``flm_tx_data[24]``).

Input checks, in ps before (setup) or after (hold) the clock edge at the
``core_clk`` pin. The block figure is the path from the pin plus the register's
setup or hold time, less the capture clock latency, taken from the report
without the input delay and the clock uncertainty.

======  ======================  ===========  ========  ========
Corner  Port                    Check        Block     Model
======  ======================  ===========  ========  ========
SS      ``hdr_in_data[180]``    setup, rise  -28.87    -28.88
SS      ``hdr_in_data[254]``    setup, rise  -87.28    -87.29
SS      ``hdr_in_data[180]``    hold, fall   149.72    149.72
SS      ``hdr_in_data[254]``    hold, fall   192.65    192.65
TT      ``hdr_in_data[180]``    setup, rise  -50.76    -50.77
TT      ``hdr_in_data[254]``    hold, fall   160.12    160.12
FF      ``hdr_in_data[180]``    setup, rise  -63.83    -63.82
FF      ``hdr_in_data[254]``    hold, fall   140.54    140.54
======  ======================  ===========  ========  ========

Clock to output, in ps from the edge at the ``core_clk`` pin, for the block
with the constraints' 5% derates, the block with the derates set to 1, and
the model.

======  ======================  ===========  =============  =============  ========
Corner  Port                    Arc          Block, 5%      Block, no      Model
                                             derates        derate
======  ======================  ===========  =============  =============  ========
SS      ``flm_tx_data[24]``     late, fall   246.22         234.50         234.80
SS      ``flm_tx_data[104]``    early, rise  199.40         209.90         209.78
SS      ``hdr_out_data[286]``   late, rise   533.43         508.03         508.25
SS      ``hdr_out_data[119]``   early, fall  366.55         385.84         385.52
TT      ``flm_tx_data[24]``     late, fall   206.83         196.98         197.22
TT      ``hdr_out_data[286]``   late, rise   381.42         363.26         363.52
FF      ``flm_tx_data[24]``     late, fall   188.84         179.85         180.02
FF      ``flm_tx_data[104]``    early, rise  152.50         160.53         160.43
FF      ``hdr_out_data[286]``   late, rise   298.52         284.30         284.58
FF      ``hdr_out_data[119]``   early, rise  224.86         236.69         236.54
======  ======================  ===========  =============  =============  ========

The input checks agree to 0.01 ps. They hold the block's derates and leave out
the clock uncertainty, which the chip applies itself. The output arcs agree
within 0.4 ps with the block timed without derates, so the models keep their
output arcs at nominal delay. The chip's own 5% cell derates on the model bring
them back to the block's figures (234.80 ps times 1.05 is 246.5 ps, against
246.2 ps). Each arc has an early and a late table, and the early one is the
group with an ``sdf_cond``.

Abstract
~~~~~~~~

The LEF's size is that of the DEF's die area, 336.312 by 225.720 um. All 1,563
pins of the DEF (1,561 signals, ``VDD`` and ``VSS``) are in the LEF with the
same layers and rectangles, compared by script. A sample:

=====================  =====  ======================  ======================
Pin                    Layer  LEF, lower left (um)    DEF, lower left (um)
=====================  =====  ======================  ======================
``core_clk``           M5     168.096, 0.000          168.096, 0.000
``core_rst_n``         M5     119.136, 0.000          119.136, 0.000
``scan_in[0]``         M5     77.904, 0.000           77.904, 0.000
``scan_out[15]``       M5     328.992, 0.000          328.992, 0.000
``axi_awvalid``        M5     55.968, 0.000           55.968, 0.000
``hdr_in_data[0]``     M4     0.000, 67.584           0.000, 67.584
``hdr_in_valid``       M6     0.000, 94.464           0.000, 94.464
``hdr_out_data[511]``  M6     336.243, 35.200         336.243, 35.200
``flm_tx_data[24]``    M7     178.432, 225.651        178.432, 225.651
``flm_rx_valid``       M7     156.416, 225.651        156.416, 225.651
``VDD`` (first strap)  M9     17.560, 2.151           17.560, 2.151
``VSS`` (first strap)  M9     6.760, 2.151            6.760, 2.151
=====================  =====  ======================  ======================

The obstructions close M1 to M9 and the threshold-voltage layers over the whole
outline. OpenROAD reads the abstract back as one block of 336.312 by
225.720 um with 1,563 pins.

Other views
~~~~~~~~~~~

* GDS: byte for byte the flow's ``6_final.gds``.
* Netlist: 133,651 instances, which are the DEF's 1,004,055 components less
  its 870,404 fillers, decaps and well taps.
* SPEF: the same 7,922,252 lines as the final stage's own extraction, of which
  46 differ in the last digits of a value.
* Constraints: OpenSTA read both modes with ``synp.v`` and without the sign-off
  command's files. With the SPEF, at FF in ``func``, the worst hold slack is
  6.23 ps, against 6.21 ps in the final stage's report, which had the slow and
  fast libraries loaded together.
* Timing models: OpenSTA reads all three.

Not checked
~~~~~~~~~~~

* The models in a chip netlist. Nothing at the chip level was run.
* The models' clock-tree attributes (``min_clock_tree_path``,
  ``max_clock_tree_path``), pulse width and ``minimum_period``, and arcs of the
  AXI4-Lite, flow-link receive, reset and scan ports.
* The shift mode against a model, since only the functional mode has one.
* The GDS against the abstract by design-rule or layout check at the chip
  level, and the written constraints against the constraints of the project
  line by line.
* The sign-off command was not run on the views.
