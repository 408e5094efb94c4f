Placement 01: first full placement, and the table compare cycle
===============================================================

The first run of the whole RTL through placement (synthesis at SS, floorplan
at 52%, scan swap, macros, pins, grid, timing-driven global placement, scan
stitching, port buffers and design-rule repair) had no setup repair. Timing
at SS with placement-estimated wires and ideal clocks:

::

  worst slack max -386.24
  tns max -128769.13
  worst slack min 10.76

Worst groups of failing endpoints (worst slack in ps, endpoints):

::

  -386.2   128 u_table/source -> u_table/u_lookup/entry_high
  -376.5    64 u_table/source -> u_table/u_lookup/entry_low
  -173.7    32 u_timebase/cycle_count -> u_timebase/timebase
  -152.1   565 u_cookie/state -> u_cookie/state
  -141.4   171 u_front/u_extract/early -> u_cookie/state
  -150.7     1 u_table/enable15 -> u_table/u_link_tx/clockgate/ENA
   -86.0    11 u_back/u_builder/choice -> u_back/u_builder/extra_c19
   -59.9    24 hdr_out_ready -> u_back/u_egress/hdr_out_meta

The table's compare cycle (c15) starts at the macros' registered outputs (240
ps with the 10% derate of the typical-only view), goes through the bank and
bypass select, then about 250 ps of buffers over the wires from the macro
columns to the compare, then the key compare, hit and way select.

Diagnosis and fixes:

* The run had no setup repair. The same placed database with one round of
  setup repair reached a worst slack of +7.3 ps and no negative slack, with
  SLVT at 15% of cells. Setup repair became a stage of the flow
  (``place_repair``).
* The time base compared a 24-bit count with its setting in front of the
  timestamp register. It now counts down and flags the end a cycle ahead.
* A restructured table compare (per-way compare and key copies beside the
  macros, bypass by key match in the middle) was built and placed. After
  repair its compare cycle had +29 ps against +38 ps for the original, for
  1,018 more cells, so the original structure was kept.
* Timing-driven global placement added about 30,000 buffers while it chased
  the compare cycle, which is most of the gap between the synthesized 86,000
  cells and the placed 118,000. Without timing-driven placement the buffers
  came to 22,000 and the worst slack after repair to -156 ps, so timing-driven
  placement stays.

============================  ===========  ===========
Figure                        Before       After repair
============================  ===========  ===========
WNS at SS (ps)                -386.2       +7.3
TNS at SS (ns)                -128.8       0
Worst hold at SS (ps)         +10.8        not run
Standard cells (taps aside)    116,600      117,800
SLVT share                    8.4%         15.0%
============================  ===========  ===========

Not run here: clock tree, routing and the fast corner.
