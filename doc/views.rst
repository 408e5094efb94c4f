Hand-off views
==============

The views for chip integration are written from a routed database and its GDS.
They are build products and are never committed. ``make views`` brings the A0
flow, the B0 ECO and the B1 metal-only ECO up to date and then writes the
views of the three steppings, each into a folder of its own (before commit
2275be4 the B0 views went into A0's folder; release 1.1's views were written
with ``make views_of``, one stepping at a time, and were not affected). ``make views_of`` writes those of one database
alone. ``FLOW_BUILD`` names the folder that holds the database
(``6_final.odb``) and its GDS, and ``VIEWS_DIR`` the folder that receives the
views (``$(FLOW_BUILD)/views`` by default). ``VIEWS_CONSTRAINTS`` names the
constraint set, whose files are ``VIEWS_CONSTRAINTS_func.sdc`` and
``VIEWS_CONSTRAINTS_shift.sdc`` (``constraints/synp`` by default). B0 takes
the constraints of its stepping::

  make views
  make views_of FLOW_BUILD=build/synp_b0 VIEWS_CONSTRAINTS=constraints/synp_b0

C0's views come from its own flow folder with its constraints (``make
views_c0``, which ``make views`` calls). They were written from C0's layout of
commit e76343e (the layout of trial T6 of C0 Closure 01); its abstract has A0's
pins, pin for pin, by ``make check-c0-pins``. The comparison of C0's timing
models with the block's own timing (``make report-views``) was not run.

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

The views of release 1.1 were built with ``make views_of`` from trial T3 of
Recovery 01 (the flow of commit f5ad6ba), in a working copy of the repository:
A0 from ``build/t3`` and B0 from ``build/t3_b0``, the B0 ECO on it, with the
constraints of the B0 stepping. The release run of both levels, from a clean
checkout of commit 0d2a86e, built the same two layouts again: its A0 and B0
DEFs have the same SHA-256 as T3's. Two scripts make the figures of the models
and the abstract, and ``make report-views`` runs them on the views of
``FLOW_BUILD``. The timing script runs in OpenSTA, one corner a session, and
derives the typical and fast libraries from the slow ones, as the flow
does::

  make report-views FLOW_BUILD=build/t3 CHECK_THREADS=4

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
arc. The tables give the worst arc of each group and check on A0, in ps.

======  ======================  ===========  ==========  ==========  ========
Corner  Port                    Check        Block, 5%   Block, no   Model
                                             derates     derate
======  ======================  ===========  ==========  ==========  ========
SS      ``hdr_in_valid``        setup, rise  128.26      105.92      128.35
SS      ``hdr_out_ready``       hold, rise   170.52      153.96      170.50
SS      ``flm_rx_credit``       setup, fall  -12.67      -34.13      -12.64
SS      ``flm_rx_data[86]``     hold, fall   181.10      163.90      181.07
TT      ``hdr_in_valid``        setup, fall  82.57       66.44       82.54
TT      ``hdr_in_data[472]``    hold, fall   139.73      128.31      139.79
TT      ``flm_rx_credit``       setup, fall  -39.33      -54.96      -39.36
TT      ``flm_rx_data[86]``     hold, fall   153.13      140.30      153.11
FF      ``hdr_in_valid``        setup, fall  55.80       42.57       55.81
FF      ``hdr_in_data[472]``    hold, fall   125.84      116.43      125.86
FF      ``flm_rx_credit``       setup, rise  -52.61      -65.02      -52.63
FF      ``flm_rx_data[86]``     hold, fall   136.86      126.41      136.81
======  ======================  ===========  ==========  ==========  ========

======  ======================  ===========  ==========  ==========  ========
Corner  Port                    Arc          Block, 5%   Block, no   Model
                                             derates     derate
======  ======================  ===========  ==========  ==========  ========
SS      ``hdr_in_ready``        late, rise   607.83      578.89      579.71
SS      ``hdr_out_meta[51]``    early, fall  344.28      362.40      362.36
SS      ``flm_tx_data[52]``     late, fall   238.21      226.86      223.20
SS      ``flm_tx_data[17]``     early, rise  190.95      201.00      200.79
TT      ``hdr_in_ready``        late, rise   456.25      434.53      434.96
TT      ``hdr_out_meta[51]``    early, fall  256.41      269.91      269.74
TT      ``flm_tx_data[52]``     late, fall   188.75      179.77      177.40
TT      ``flm_tx_data[17]``     early, rise  151.86      159.85      159.80
FF      ``hdr_in_ready``        late, rise   372.35      354.62      355.07
FF      ``hdr_out_meta[51]``    early, fall  207.84      218.78      218.66
FF      ``flm_tx_data[52]``     late, fall   162.56      154.82      152.98
FF      ``flm_tx_data[17]``     early, rise  131.41      138.33      138.28
======  ======================  ===========  ==========  ==========  ========

Over all 48 arcs of the three runs, the models agree with the block as
follows.

* The input checks agree within 0.35 ps with the block timed with derates
  (0.06 ps or less on the flow-link inputs). The models hold the block's
  derates in these checks and leave out the clock uncertainty, which the chip
  applies itself.
* The header outputs agree within 0.82 ps with the block timed without
  derates, the model being later on the late arcs and up to 0.19 ps earlier on
  the early ones. The flow-link early arcs agree within 0.22 ps. The models
  keep their output arcs at nominal delay, and the chip's own 5% derates bring
  them back to the block's figures (579.71 ps times 1.05 is 608.70 ps, against
  607.83 ps).
* The flow-link late arcs are earlier in the model than in OpenSTA's timing
  of the block, by 4.43 ps at SS, 2.68 ps at TT and 2.13 ps at FF.

The flow-link difference comes from the gate in front of each output buffer
that holds the output low in the shift mode. Its other input is the scan
enable, whose slew OpenSTA carries to the gate's output although the scan
enable is held at 0 in the functional mode, so that the output buffer comes
out slower. The layout tool that writes the models takes the slew of the path
itself. At the chip level the flow-link outputs should therefore be taken as
up to 4.5 ps later than the model says, if the chip is signed off with
OpenSTA. (In release 1.0 the same comparison gave 4.10 ps; the path was
traced there, and not again for 1.1.)

Each model also carries the block's clock tree as ``min_clock_tree_path`` and
``max_clock_tree_path``: 128.4 and 294.9 ps on a rising edge at the smallest
input slew at SS, 106.8 and 230.4 ps at TT, 95.8 and 196.0 ps at FF. OpenSTA
takes these off every arc when the clock is ideal, so the models must be timed
with a propagated clock, as the script does.

Abstract
~~~~~~~~

``checks/views_abstract.py`` compares the LEF with the DEF of the routed
database. The LEF's size is that of the DEF's die area, 336.312 by
225.720 um. All 1,563 pins of the DEF (1,561 signals, ``VDD`` and ``VSS``) are
in the LEF with the same direction, use, layers and rectangles, 1,622 shapes
in all, and no pin is in one file only. The signal pins are on M4 (670), M5
(254), M6 (488) and M7 (149), and the supplies are 30 ``VDD`` and 31 ``VSS``
straps on M9. The obstructions close M1 to M9 and the six threshold-voltage
layers over the whole outline.

The same script run on release 1.1's LEF against release 1.0's routed DEF
(the release run of commit 98496ff) also finds no mismatch in any of the 1,563
pins and 1,622 shapes: every signal pin keeps its place, layer and shape, so
the chip's integration does not change. ``BUILD_1_0`` is the build folder of a
checkout of tag v1.0 after ``make layout``::

  python3 checks/views_abstract.py build/t3/views/synp.lef BUILD_1_0/synp/6_final.def

Other views
~~~~~~~~~~~

* GDS: byte for byte the flow's ``6_final.gds`` (``cmp``).
* Netlist: 115,071 instances, which are the DEF's 1,037,916 components less
  its 912,086 fillers and 10,759 well taps. The layout has no decaps.
* SPEF: 7,204,533 lines and 120,450 nets, against 7,204,529 lines in the final
  stage's own extraction. The files were not compared line by line for 1.1
  (release 1.0's were, with 26 values differing in the last digits).
* Constraints: OpenSTA read both modes with ``synp.v``, the SPEF and one
  corner's libraries, without the sign-off command's files, and reported no
  error or warning on either file (the only warnings were about the kit's
  libraries). In ``func`` the worst hold slack is 7.80 ps at FF, against
  7.87 ps in the final stage's report, which had the slow and fast libraries
  loaded together. The worst setup slack at SS is 7.14 ps, against 7.24 ps
  there. In ``shift`` the worst hold slack is 7.07 ps at FF and 29.28 ps at
  SS.
* Timing models: the timing script reads all three, each as one cell
  ``synp``. The count of unconstrained endpoints in the shift mode was not
  read again for 1.1 (release 1.0: with the scan enable at 1, OpenSTA disables
  the rising clock arc of each clock gate, so the registers behind them get no
  clock in that mode; a chip that times the shift mode in OpenSTA must keep
  the case value of the scan enable off the gates' ``SE`` pins).

B0 views
~~~~~~~~

The B0 views were built from ``build/t3_b0``, the B0 ECO on the A0 database
above, with the constraints of the B0 stepping. On them we ran the same
checks.

* The LEF is byte for byte A0's, and the abstract script finds no mismatch
  against the B0 DEF.
* The timing script at SS, TT and FF gives the same agreement as on A0: the
  input checks within 0.35 ps, the header outputs within 0.83 ps, and the
  flow-link late arcs 3.94, 2.50 and 1.92 ps earlier in the model.
* The GDS is byte for byte the ECO's ``6_final.gds``. The netlist has 115,361
  instances, the DEF's 1,037,321 components less 911,201 fillers and 10,759
  well taps. The SPEF has 7,212,441 lines, against 7,212,437 in the ECO's own
  extraction.
* The written constraints, read in OpenSTA as above, give a worst ``func``
  hold slack of 4.92 ps at FF under the stepping's 10 ps hold uncertainty,
  against 4.95 ps in the ECO's own report, and a worst setup slack of 7.09 ps
  at SS. In ``shift`` the worst hold slack is 4.14 ps at FF.

Release 1.2 views
~~~~~~~~~~~~~~~~~

The views of release 1.2 were written by ``make views`` in the checkout of
the release run (commit 4e6c45c), from that run's A0, B0 and B1 databases,
while its B0 sign-off ran; ``make report-views`` ran on each
stepping:

* The abstract script finds no mismatch on A0, B0 or B1 (1,563 pins, 1,622
  shapes, 336.312 x 225.720 um). B1's LEF is byte for byte B0's, so B1 keeps
  B0's pins pin for pin.
* B1's models differ from B0's by 0.05 ps at most at the ports that the
  timing script compares, at SS, TT and FF; the worst flow-link late arc at
  SS is 236.10 ps in the block against 220.91 ps in the model, as on B0.
* B1's GDS is byte for byte its ECO's ``6_final.gds``, and its SPEF has
  7,289,286 lines against 7,289,290 in the ECO's own extraction.

Not checked
~~~~~~~~~~~

* The models in a chip netlist. Nothing at the chip level was run.
* The values of the models' pulse width and ``minimum_period``, and the arcs
  of the AXI4-Lite, reset, control and scan ports. Only the header and
  flow-link groups were compared, at the two worst ports of each check.
* The shift mode against a model, since only the functional mode has one.
* The GDS against the abstract by design-rule or layout check at the chip
  level, and the written constraints against the constraints of the project
  line by line.
* The sign-off command was not run on the views.
