Route 04: the clock tree
========================

The whole sign-off of layout M (Route 03) failed only on the port-register
skew: 10 of 1,813 port registers came more than 41.7 ps after the mean clock
arrival at SS, the worst ``u_back/u_delay/header[295]`` at 348.4 ps against a
mean of 276.6 ps. The project's clock check also failed, with the latest
register at 373.2 ps and the main tree spread over 123.6 ps.

Cause
-----

Tracing the latest registers back to the pin showed two causes.

* The delay line's read registers sat in the channels between its macros
  (987 registers, 6,127 buffers and inverters and 1,417 other cells in the
  boxes between the macros from the core's bottom edge to 2 um above them,
  counted by ``make report-channels``). One clock
  gate there fed registers in two channels, 40 to 115 um apart, so its leaf
  nets crossed a macro. The plan wanted no registers there (design review R9),
  and nothing in the flow kept them out.
* The tree step gave the loads of a clock net beyond a macro a buffer of their
  own (``clock_across``). Where such a load was itself a tree buffer or a clock
  gate, the new buffer stood right beside it and added a stage of about 22 ps
  at SS without shortening the wire. One path of layout N ran through five of
  them.

::

  clkbuf_3_1_0_core_clk    (161.1, 125.0)  120.5 ps
  clock_across57201        (135.9, 131.0)  148.0
  clkbuf_4_1__f_core_clk   (135.8, 131.2)  168.7
  clock_across57203        (175.8, 133.9)  195.9
  ...
  u_table/u_update/clockgate$_19            342.9
  write_high[61] clock pin                 401.1

Fix
---

* ``flow/macros.tcl`` puts a soft placement blockage over each channel of the
  delay line. Global placement keeps out of it, while the repairs and the
  legalizer can still use the rows for hold and repair buffers.
* ``flow/cts.tcl`` no longer adds a buffer beyond a macro. A clock net with a
  load beyond a macro gets a ``BUFx16f`` as its driver (81 nets in layout Q).

Layouts
-------

Each layout was built whole from the same synthesis. Layouts N to P were
judged by the project's clock check (``make check-clock``) on the routed
database and by the clock arrivals at the registers that a port reaches
through buffers and inverters only (1,276 registers, flow-link registers
aside), a smaller set than the 1,813 port registers of the sign-off
command. Layout P set the split off through an environment switch that was
not committed; layout Q is the committed flow of 1eb5548.

==============================  ==========  ==========  ==========  ==========  ==========
Figure (SS unless noted)        M           N           O           P           Q
==============================  ==========  ==========  ==========  ==========  ==========
Channel blockages               no          yes         yes         yes         yes
Buffers beyond a macro          144 nets    90 nets     16 nets     none        none
Registers in the channels       987         24          not read    not read    24
Latest register                 373.2 ps    414.5 ps    346.5 ps    315.9 ps    319.3 ps
Mean arrival, main tree         283 ps      291.1 ps    279.9 ps    279.6 ps    280.3 ps
Main-tree spread                123.6 ps    154.6 ps    86.9 ps     56.6 ps     59.2 ps
Latest link register            157.9 ps    155.3 ps    156.0 ps    154.8 ps    155.3 ps
Port registers, worst from      78.6 ps     88.8 ps     30.6 ps     29.6 ps     30.5 ps
their mean (own estimate)
Worst clock edge at TT          38.1 ps     not read    not read    43.2 ps     47.3 ps
Setup, flow's final report      +6.54 ps    +8.06 ps    +2.29 ps    +10.07 ps   +6.35 ps
Hold, flow's final report       +9.08 ps    +9.39 ps    +8.85 ps    +9.31 ps    +8.65 ps
==============================  ==========  ==========  ==========  ==========  ==========

The blockage alone (N) took the header registers out of the channels and
brought the delay line's port registers within 40 ps of the mean, but the
latest register and the spread grew, because more nets crossed the table's
macros with a buffer beyond them. Taking those buffers off tree cells (O) and
then off every load (P, Q) removed both. The clock edges stay well under the
60 ps limit without them, now that no leaf net reaches across a macro in
the delay line.

Layout Q has 24 registers in the channels, 1,187 buffers and inverters and
four clock gates. The registers are delay-line read registers
(``header[116]`` to ``header[131]`` and eight of ``header[840]`` to
``header[943]``) that placement left inside the soft blockages. Their clock
arrivals lie within the port-register bound, but review R9 wanted none there.

Not checked
-----------

The sign-off command's clock check was not run on N to P; the release run of
layout Q (commit 1eb5548) judges it.
