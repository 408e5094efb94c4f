Trial synthesis and the way count
=================================

The first synthesis of the full RTL was run at the three accepted way counts
(``WAYS`` in ``synp_pkg``), with the project's synthesis script at SS and all
three threshold flavours allowed. Figures are from the synthesis tool's own
results report and its layout estimate (ideal clocks, wire by fan-out).

=====  ======  =========  ==================  =====================  ===========================
WAYS   Cells   Registers  Area (um2, macros   Estimated miss at      Worst path
                          included)           833.3 ps
=====  ======  =========  ==================  =====================  ===========================
3      85,833  22,312     31,945              84 ps                  egress stall to hdr_in_ready
4      86,234  22,315     36,141              43 ps                  SipRound in the cookie
5      86,601  22,320     40,342              50 ps                  table update, write data
=====  ======  =========  ==================  =====================  ===========================

All three are about 72% above the 50,000 cells that the specification
estimates, and the way count moves the cell count by 0.5% per way, because the
entries live in the macros and only the compare and select logic grows with
the ways. The cells are dominated by the 22,300 registers: ASAP7's flops and
scan flops have only an inverted output, and synthesis keeps every register's
polarity so that equivalence can be proved, so about 17,000 inverters come with
them. 2,763 clock gates and the byte shifters of capture, options and builder
make most of the rest.

We keep ``WAYS`` at 4. Three ways would save 400 cells (0.5%) for a quarter of
the flow capacity and four macros, which brings the block no nearer the
estimate, while four ways give the 2,048 flows and 20 macros that the
specification states. The planned size is corrected instead: the plan's size
table is replaced by these figures, and the locked planned size of 100,000
cells holds them.

Not judged here: placed cell counts (see the placement runs), and timing with
a clock tree.
