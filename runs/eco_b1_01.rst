Eco B1 01: the metal-only ECO of stepping B1
============================================

Stepping B1 (plan, Stepping B1) needs more than one term of logic: the
malformed flag reads FIN, for which A0's synthesis built no register, so the
patch builds an 8-to-1 byte selection and a register from a spare flop. These
trials ran the ECO on the routed B0 databases of the spare layouts of
Spares 01. Figures are the ECO's own reports (extracted routes, SS for setup,
FF for hold), not the sign-off's.

Trials
------

=====  ======  =================================================  =====  =====  ==========  ===========
Trial  Layout  Patch and spare choice                             Cells  Nets   FIN setup   Slew misses
                                                                                (ps)        (90 ps)
=====  ======  =================================================  =====  =====  ==========  ===========
B1-1   S2/S3   first mapping, split order by the finder's         20     44     -190.1      not read
               balance, spares nearest the patch's middle
B1-2   S2/S3   enable split first, latest input by the timer's    18     41     -113.7      not read
               arrival next
B1-3   S2/S3   B1-2 taking the earliest net of each buffer tree   36     65     -366.7      not read
B1-4   S2/S3   B1-3 keeping the polarity of the first match       26     50     -96.8       several,
                                                                                            up to 129 ps
B1-5   S4      B1-4, each gate aimed between the patch's middle   26     50     -43.9       3, up to
               and its inputs' drivers                                                      116 ps
B1-6   S4      B1-5 rebuilding every net later than 500 ps        29     53     -92.4       not read
B1-7   S5      AOI22 multiplexers, inputs over 75 ps avoided      15     37     +202.0      33, up to
                                                                                            160 ps
B1-8   S5      B1-7 with the patch loads of a net over the limit  23     46     +210.6      10, up to
               moved behind the nearest free spare buffer                                   115 ps
B1-9   S5      B1-8 avoiding inputs over 60 ps                    38     69     +70.2       30, up to
                                                                                            117 ps
B1-10  S5      B1-8 with a second round of buffers                25     50     +183.1      10, up to
                                                                                            127 ps
=====  ======  =================================================  =====  =====  ==========  ===========

Trials B1-1 to B1-4 ran on the B0 database of the second spare layout, whose
build folder was rebuilt with the third layout's grid during them, so the
record cannot tell which of the two each one saw. The cells count the spare
flop.

Cause. The FIN bit comes from the window's byte alignment, whose three selects
fan out to about 500 loads and reach their last buffers 600 to 680 ps after
the edge at SS. The flop's input must be ready at about 1,008 ps (its clock
arrives 227 ps after the edge, less 48 ps setup and 25 ps uncertainty, plus
21 ps of common path). With a multiplexer made of four cells in one cluster,
each select added two or three gate levels and a hop to another cluster, and
the deepest select entered nine levels before the flop (B1-1, B1-5). Two
changes closed setup: taking each select from the first buffers of its tree,
about 400 ps after the edge (B1-3 and B1-4, once the inverters that its
polarity cost were avoided), and an AOI22 in every cluster, so that a select
costs one gate (B1-7). The enable of the extraction's clock gate is split
first, as the top AOI22, and the flop's own output feeds it back.

Transitions. Every patch input adds a load and up to 25 um of wire to a B0
net. Nets that B0 drove with x1 cells near their limit then break the 90 ps
limit. B1-8 moves the patch loads of each such net behind the free spare
buffer nearest its driver. Ten pins on two nets stay over the limit, both
outputs of B0's OAI22 partial multiplexers (``_107790_``, ``_107247_``)
whose nearest free buffer stood 12 and 24 um away, at 115 and 94 ps. Rebuilding
such nets from their cones (B1-9) took more gates and loaded a select with 12
pins, and a second buffer round (B1-10) put the same nets behind farther
buffers.

B1-8 is the ECO of the current flow. Its hold at FF stays at the block's
+5.3 ps, and no cell of B0 is added, removed, moved or resized.

Not done
--------

* The two OAI22 nets could take the cluster's inverter pair instead of its
  buffer, or the patch could read the raw data bits behind them; neither was
  tried.
* The patch finder's multiplexer tree takes each select once a level but does
  not balance the clusters it uses by distance.
