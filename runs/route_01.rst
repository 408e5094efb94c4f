Route 01: first route to GDS, and sign-off of timing, slews and clocks
======================================================================

The first run through every stage (placement repair, clock tree, repair at SS
and FF, global route with repair, detailed route, antenna check, fill, final
views, GDS) on the RTL of the first placement, eight threads. The router had
no overflow (3,556 gcell edges went over the adjusted capacity, all onto free
tracks) and finished in 33 s with no violation. The antenna check found
nothing, as expected for a kit without antenna rules. Sign-off ran with
``--only slack,electrical,clocks``, in 61 minutes.

::

  FAIL  electrical   12 of 19 items passed
        fail slew/func/SS: 5135 pins over; worst u_back/u_delay/clockgate$_22/SE 0.5775 ns (at most 0.12)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: hdr_in_valid
  FAIL  slack        33 of 36 items passed
        fail output_hold/shift/SS: -0.1165 ns (at least 0), u_table/u_link_rx/flm_tx_credit$_DFF_P_/QN to flm_tx_credit; 130 of 763 endpoints miss
  FAIL  clocks       9 of 13 items passed
        fail port_skew/func/SS/core_clk: 0.046611 ns (at most 0.041665), u_back/u_delay/header[113]$_DFFE_PP_/CLK; 1 of 1810 port registers over
        fail slew/func/TT: 91.89 ps (at most 60), u_back/u_delay/header[841]$_DFFE_PP_/CLK; 6 of 23603 pins over

Setup and hold in the functional mode passed at every corner: setup +9.0 ps at
SS, hold +7.9 ps at FF.

Causes and fixes
----------------

* ``scan_en`` had no buffer tree. The functional constraints hold it at 0, and
  the repairs leave a net under case analysis alone. The flow now lifts that
  case analysis after reading the constraints, so the port gets its buffer and
  the net a tree.
* ``hdr_in_valid`` lost its port buffer to a timing repair. The layout tool is
  now told to keep every port buffer (tools/).
* Every ``flm_tx_`` output misses its hold budget in shift mode by up to
  117 ps. In the functional mode these outputs count from the clock pin, but
  the locked limits count them from the mean arrival in shift mode, and the
  link branch clocks them about 150 ps before the mean. No layout change can
  meet both. The limits need the functional mode's rule (against the pin) for
  ``flm_tx_`` in shift mode as well; this stays open until then.
* The branch and SRAM clock nets had the names of their buffers. The
  parasitics file can't tell a net's node from an instance's pin of that name
  (``pin link_clock_leaf_1:20 not found``), so those nets were timed without
  their wires. The nets now have names of their own.
* The flow read the constraints before the wires were estimated, so the port
  budgets' reference pin was chosen on ideal wires and sat up to 40 ps off the
  mean. Hold on the ports then moved by up to 27 ps between the global route
  and the final extraction. Stages behind the tree now read the constraints
  again once the wires are estimated.
* Two nets came out of detailed routing over 120 ps. Slews are now repaired to
  90 ps on the global routes (``-slew_margin 25``), which left none over
  120 ps and 18 pins over 90 ps.

The port skew and clock slew misses were not traced to a single cause; the
clock nets without parasitics above may account for them, and the next
sign-off decides.

==============================  ========  ==========
Figure                          Route 01  After fixes
==============================  ========  ==========
WNS at SS, sign-off (ps)        +9.0      see route_02
Worst func hold, sign-off (ps)  +7.9      see route_02
Slew violations at SS, pins     5,135     0 (flow)
Pins over 90 ps at SS           not read  18 (flow)
Router violations               0         0
Area (um2, macros included)     44,195    44,239
Hold buffers, share of area     not read  2.8%
SLVT share                      20.2%     20.8%
==============================  ========  ==========

Not run here: function, logic, layout and deck checks (see route_02).
