Hand-off views
==============

The views for chip integration are written from a routed database and its GDS.
They are build products and are never committed. ``make views`` brings the A0
flow and the B0 ECO up to date and then writes the views of both steppings,
each into a folder of its own. ``make views_of`` writes those of one database
alone. ``FLOW_BUILD`` names the folder that holds the database
(``6_final.odb``) and its GDS, and ``VIEWS_DIR`` the folder that receives the
views (``$(FLOW_BUILD)/views`` by default). ``VIEWS_CONSTRAINTS`` names the
constraint set, whose files are ``VIEWS_CONSTRAINTS_func.sdc`` and
``VIEWS_CONSTRAINTS_shift.sdc`` (``constraints/synp`` by default). B0 takes
the constraints of its stepping::

  make views
  make views_of FLOW_BUILD=build/synp_b0 VIEWS_CONSTRAINTS=constraints/synp_b0

``views_of`` reads the database as it stands and never starts a flow stage, so
a frozen database is not rebuilt. The views follow the database and the GDS by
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
``model/synp_func.sdc``                            the functional constraints that the models are written
                                                   from
=================================================  ==========================================================

How they are made
-----------------

The GDS is copied. The layout tool writes every other view from ``6_final.odb``
with OpenROAD's commands (``flow/views.tcl`` and its companions, driven by
``flow/views.mk``).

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

We checked each view against its source on layout Q of Route 04 (commit
1eb5548), described in Route 04: the clock tree, section Layouts. The A0 views
came from the routed database in ``build/synp6``. Two scripts make the
figures of the models and the abstract, and ``make report-views`` runs them on
the views of ``FLOW_BUILD``. The timing script runs in OpenSTA, one corner a
session, and derives the typical and fast libraries from the slow ones, as the
flow does::

  make report-views FLOW_BUILD=build/synp6 CHECK_THREADS=4

A timing run takes about 100 s and 1.9 GB. The other views were checked by
hand, as described below.

Timing models
~~~~~~~~~~~~~

``checks/views_timing.tcl`` times the block from the final netlist
(``6_final.v``) with the SPEF of the views, the constraints that the model was
written from (``model/synp_func.sdc``) and only that corner's libraries. The
port budgets and the clock uncertainty are taken out, and every input of a
group gets an input delay of 0 from ``core_clk``, so that each figure counts
from the clock edge at the ``core_clk`` pin. Inputs without a load are passed
by, since they read as zero slack.

* Setup is the time before the edge by which the port must be stable (the
  period less the setup slack), and hold the time after the edge that it must
  stay stable (the hold slack, negated). Negative setup means that the port
  may still change after the edge.
* Clock to output is the arrival at the port, late from the slowest path and
  early from the fastest, at the block's own load of 10 fF.

For each of the header and flow-link groups, the script takes the two worst
ports of each check from the block with the constraints' 5% derates, times
the same arcs with the derates removed, and then times the model. The model
stands alone in a wrapper, with a propagated clock, no slew at the clock and
the inputs, and the block's loads at the outputs. Each run prints one line an
arc. The tables give the worst arc of each group and check, in ps.

======  ======================  ===========  ==========  ==========  ========
Corner  Port                    Check        Block, 5%   Block, no   Model
                                             derates     derate
======  ======================  ===========  ==========  ==========  ========
SS      ``hdr_out_ready``       setup, fall  110.29      83.03       110.59
SS      ``hdr_out_ready``       hold, fall   174.36      156.71      174.30
SS      ``flm_rx_data[36]``     setup, fall  -31.13      -52.66      -31.04
SS      ``flm_rx_data[82]``     hold, fall   187.65      169.97      187.54
TT      ``hdr_out_ready``       setup, fall  65.37       48.14       65.32
TT      ``hdr_in_data[411]``    hold, fall   145.13      131.79      145.07
TT      ``flm_rx_data[36]``     setup, fall  -52.22      -67.81      -52.23
TT      ``flm_rx_data[82]``     hold, fall   157.74      144.62      157.76
FF      ``hdr_out_ready``       setup, rise  45.64       31.05       45.65
FF      ``hdr_in_data[253]``    hold, fall   130.10      119.20      130.04
FF      ``flm_rx_data[36]``     setup, fall  -61.37      -73.80      -61.37
FF      ``flm_rx_data[80]``     hold, fall   141.44      130.54      141.44
======  ======================  ===========  ==========  ==========  ========

======  ======================  ===========  ==========  ==========  ========
Corner  Port                    Arc          Block, 5%   Block, no   Model
                                             derates     derate
======  ======================  ===========  ==========  ==========  ========
SS      ``hdr_out_meta[49]``    late, rise   606.79      577.90      578.48
SS      ``hdr_out_data[332]``   early, fall  359.54      378.47      378.32
SS      ``flm_tx_data[40]``     late, fall   241.89      230.37      226.28
SS      ``flm_tx_data[101]``    early, rise  192.83      202.98      202.80
TT      ``hdr_out_meta[43]``    late, rise   452.56      431.01      431.43
TT      ``hdr_out_data[464]``   early, fall  266.11      280.12      279.89
TT      ``flm_tx_data[40]``     late, fall   191.56      182.44      180.12
TT      ``flm_tx_data[113]``    early, rise  153.14      161.20      161.15
FF      ``hdr_out_meta[43]``    late, rise   369.82      352.21      352.56
FF      ``hdr_out_data[396]``   early, fall  213.74      224.99      224.85
FF      ``flm_tx_data[40]``     late, fall   165.08      157.22      155.51
FF      ``flm_tx_data[113]``    early, rise  132.03      138.97      138.96
======  ======================  ===========  ==========  ==========  ========

Over all 48 arcs of the three runs, the models agree with the block as
follows.

* The input checks agree within 0.30 ps with the block timed with derates
  (``hdr_out_ready`` setup at SS, 0.11 ps or less on the others). The models
  hold the block's derates in these checks and leave out the clock
  uncertainty, which the chip applies itself.
* The header outputs agree within 0.63 ps with the block timed without
  derates, the model being later on the late arcs and up to 0.23 ps earlier on
  the early ones. The flow-link early arcs agree within 0.18 ps. The models
  keep their output arcs at nominal delay, and the chip's own 5% derates bring
  them back to the block's figures (578.48 ps times 1.05 is 607.40 ps, against
  606.79 ps).
* The flow-link late arcs are earlier in the model than in OpenSTA's timing
  of the block, by 4.10 ps at SS, 2.32 ps at TT and 2.15 ps at FF.

The flow-link difference comes from the gate in front of each output buffer
that holds the output low in the shift mode. Its other input is the scan
enable, which has an 83 ps transition at SS. OpenSTA takes the worst slew of
both inputs at the gate's output (37.4 ps on ``flm_tx_data[40]``, against
17.5 ps from the data input), although the scan enable is held at 0 in the
functional mode, and the output buffer comes out 4.3 ps slower for it. The
layout tool that writes the models takes the slew of the path itself, and its
own timing of the same arc gives 225.97 ps, 0.31 ps from the model. At the
chip level the flow-link outputs should therefore be taken as up to 4.1 ps
later than the model says, if the chip is signed off with OpenSTA.

Each model also carries the block's clock tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` (128.7 and 302.6 ps on a rising edge at SS). OpenSTA
takes these off every arc when the clock is ideal, which in a first run gave
``flm_tx_data[40]`` an arrival of -84.5 ps. The models must therefore be timed
with a propagated clock, as the script does.

Abstract
~~~~~~~~

``checks/views_abstract.py`` compares the LEF with the DEF of the routed
database. The LEF's size is that of the DEF's die area, 336.312 by
225.720 um. All 1,563 pins of the DEF (1,561 signals, ``VDD`` and ``VSS``) are
in the LEF with the same direction, use, layers and rectangles, 1,622 shapes
in all, and no pin is in one file only. The signal pins are on M4 (670), M5
(254), M6 (488) and M7 (149), and the supplies are 30 ``VDD`` and 31 ``VSS``
straps on M9. A sample, as the script prints it:

=====================  =====  ======================  ======================
Pin                    Layer  LEF, lower left (um)    DEF, lower left (um)
=====================  =====  ======================  ======================
``core_clk``           M5     168.096, 0.000          168.096, 0.000
``core_rst_n``         M5     130.368, 0.000          130.368, 0.000
``scan_in[0]``         M5     77.904, 0.000           77.904, 0.000
``scan_out[15]``       M5     328.992, 0.000          328.992, 0.000
``axi_awvalid``        M5     34.080, 0.000           34.080, 0.000
``hdr_in_data[0]``     M6     0.000, 75.776           0.000, 75.776
``hdr_in_valid``       M6     0.000, 132.480          0.000, 132.480
``hdr_out_data[511]``  M4     336.228, 43.008         336.228, 43.008
``flm_tx_data[24]``    M7     178.688, 225.651        178.688, 225.651
``flm_rx_valid``       M5     156.288, 225.636        156.288, 225.636
``VDD`` (first strap)  M9     11.960, 2.151           11.960, 2.151
``VSS`` (first strap)  M9     6.560, 2.151            6.560, 2.151
=====================  =====  ======================  ======================

The obstructions close M1 to M9 and the six threshold-voltage layers over the
whole outline. OpenROAD reads the abstract back, with the kit's technology
LEF, as one block of 336.312 by 225.720 um with 1,563 pins.

Other views
~~~~~~~~~~~

* GDS: byte for byte the flow's ``6_final.gds`` (``cmp``).
* Netlist: 127,604 instances, which are the DEF's 1,021,045 components less
  its 882,682 fillers and 10,759 well taps. The layout has no decaps.
* SPEF: the same 7,679,835 lines and 132,982 nets as the final stage's own
  extraction. Compared line by line with the name maps resolved, 26 lines
  differ in the last digits of a value (at most 0.9%, on a 0.06 ohm
  resistor), and 4 list two loads of one net in the other order.
* Constraints: OpenSTA read both modes with ``synp.v``, the SPEF and one
  corner's libraries, without the sign-off command's files, and reported no
  error or warning on either file. In ``func`` the worst hold slack is 8.64 ps
  at FF, against 8.65 ps in the final stage's report, which had the slow and
  fast libraries loaded together. The worst setup slack at SS is 6.27 ps,
  against 6.35 ps there. In ``shift`` the worst hold slack is 12.76 ps at FF
  and 30.20 ps at SS.
* Timing models: OpenSTA reads all three without a warning, each as one cell
  ``synp`` with 1,561 pins.

In the shift mode OpenSTA also lists 37,971 endpoints as unconstrained. With
the scan enable at 1 it disables the rising clock arc of each of the 2,708
clock gates, so the registers behind them get no clock in that mode. The
project's own constraints, read the same way at FF, leave 37,216 endpoints
unconstrained, so this belongs to the shift-mode timing of the block and not
to the written file. The written file's reference pin for the port budgets
is then unclocked as well, and the port paths drop out of the shift mode. In
the layout tool, which passes the gates' rising edge, every register is
clocked and the worst shift hold at FF is 8.65 ps, against 8.1 ps in the
sign-off run of the same layout. A chip that times the shift mode in OpenSTA
must keep the case value of the scan enable off the gates' ``SE`` pins.

B0 views
~~~~~~~~

The B0 views were built from ``build/synp6_b0``, the B0 ECO on the A0
database above, with the constraints of the B0 stepping. On them we ran the
same checks.

* The LEF is byte for byte A0's, and the abstract script finds no mismatch
  against the B0 DEF.
* The three models read back as A0's do. The timing script at SS, TT and FF
  gives the same agreement as on A0: the input checks within 0.30 ps, the
  header outputs within 0.64 ps, and the flow-link late arcs 4.09, 2.26 and
  2.15 ps earlier in the model.
* The GDS is byte for byte the ECO's ``6_final.gds``. The netlist has 127,648
  instances, the DEF's 1,020,982 components less 882,575 fillers and 10,759
  well taps. The SPEF has the same 7,679,789 lines as the ECO's own
  extraction, with the same 26 value and 4 order differences.
* The written ``func`` constraints give a worst hold slack of 5.19 ps at FF
  under the stepping's 10 ps hold uncertainty, against 5.17 ps in the ECO's own
  report. The shift constraints of B0 were not read.

Not checked
~~~~~~~~~~~

* The models in a chip netlist. Nothing at the chip level was run.
* The values of the models' clock-tree attributes, their pulse width and
  ``minimum_period``, and the arcs of the AXI4-Lite, reset, control and scan
  ports. Only the header and flow-link groups were compared, at the two worst
  ports of each check.
* The shift mode against a model, since only the functional mode has one.
* The GDS against the abstract by design-rule or layout check at the chip
  level, and the written constraints against the constraints of the project
  line by line.
* The sign-off command was not run on the views.
