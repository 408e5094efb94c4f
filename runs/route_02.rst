Route 02: routing repair, egress counters, and the first whole sign-off of the current RTL
=========================================================================================

Three layouts of the whole flow (eight threads, every stage from synthesis to
GDS, about six minutes each when the router converges) and one whole run of
the sign-off command on the last of them, with four jobs.

Layout A: routing repair stage
------------------------------

The new stage after detailed routing extracts the routed wires, reads the
port budgets again, repairs slew (to 90 ps) and timing at SS and hold at FF,
and routes the touched nets again. It left no router violation, but the final
views missed setup at SS by 47.3 ps (TNS -4,029 ps). Global routing had
already missed by 142.7 ps after its repair. The worst paths all touched the
egress::

  hdr_out_meta            output_delay  -142.7  16 buffers over 276 um
  u_back/u_egress/clockgate  setup       -90.8  from hdr_out_ready, 324 um
  u_back/u_egress/count_verdict setup    -88.1  from hdr_out_ready, 333 um

The event counters sit beside the register file, in the south-west corner,
and were fed straight from the output handshake at the east edge. The 64
metadata output registers were placed at a mean x of 117 um, between their
sources in the delay line and the verdict counter, far from their ports. One
path from the delay line to the egress went through 15 buffers on 160 um,
put in by the repairs of global routing and of the routing repair stage.

* RTL: the taken beat is now registered in the egress, and the counters count
  it a cycle later. The counters are read over AXI4-Lite only, so the extra
  cycle is not visible in the specification.

Layouts B and C: a placement region for the egress (rejected)
-------------------------------------------------------------

A region beside the header output ports, east of the delay line, held the
egress output, skid and tag registers (1,311 cells, 66 x 60 um). Global
routing then missed by 26 ps before repair and 47 ps after it, but detailed
routing left 7,449 violations, most of them end-of-line and short faults at the
north edge of the region, where every beat of the delay line arrives. A taller
region without the skid registers (731 cells, up to the table macros) made
placement repair miss by 249 ps and global routing by 287 ps after repair,
so it was dropped as well. The flow has no region.

Layout D: layout A with the counter change
------------------------------------------

============================  ==========  ==========
Figure (flow reports, SS)     Layout A    Layout D
============================  ==========  ==========
WNS global route, repaired    -142.7 ps   -108.0 ps
WNS final                     -47.3 ps    -48.4 ps
TNS final                     -4,029 ps   -1,141 ps
Worst hold final              +6.0 ps     +10.6 ps
Router violations             0           0
============================  ==========  ==========

The flow's final views still miss on one ``hdr_out_data`` port (-48.4 ps,
seven buffers on 136 um), on the table lookup's entry registers (-34.1 ps,
routes of 257 um over a distance of 35 um, so detours around the table
macros), and on the flow-link transmit outputs (-9.7 ps).

Whole sign-off of layout D
--------------------------

The whole run (``signoff run signoff/synp.toml -j 4``) on layout D is
summarized in the README, with excerpts in ``runs/signoff_02.txt``. Its
timing differs from the flow's because it extracts and times afresh:

* setup at SS misses by 26.2 ps on 48 of 49,190 endpoints, all from the table
  update's write registers to the lookup's entry registers (the bypass);
* ``flm_tx_data`` outputs miss setup at SS by 12.8 ps on 84 of 763 endpoints;
* 63 pins are over the 120 ps slew limit at SS, worst 214 ps, all on buffers
  that the repairs put in;
* hold in shift mode at the ``flm_tx_`` outputs now passes.

Not done: an ECO on the routed database for the last setup and slew misses,
and a second whole run after it.

Hold margins (review finding R13)
---------------------------------

The flow's final hold histogram, with the slow and fast libraries loaded
together, starts at 10.6 ps: no endpoint has less than 10 ps of hold slack,
so 10 ps more hold uncertainty would break no path in that report. The
sign-off command's own hold results at FF are in the whole run.
