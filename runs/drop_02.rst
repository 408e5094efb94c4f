Drop 02: straps in the SRAM channels on C0's grid
=================================================

Drop 01 left one cause of A0's VSS drop untried: the channels beside the SRAMs
beyond the outer VSS bump rows, where the cells share the upper mesh with the
SRAMs' current. These runs took it into C0's grid. They ran on C0's flow as it
stood between commits 493595d and 0027537 (trial T1's settings of C0 Closure
01), at four threads in a build folder of their own, with the two grid
options of ``flow/pdn.tcl`` that commit da9b80b adds (both off for A0 and, so
far, for C0). The figures are the sign-off's ``--only power,ir`` (0.7 V, limit
2%, the scaled macro powers of C0's limits).

The two options:

* ``channel_straps``: M7 straps of both rails over the rows of every channel
  between two SRAMs side by side, one beneath each M9 strap of the same rail,
  midway between the grid's own M7 straps (20 straps).
* ``rail_end_straps``: one M5 strap of a rail beside every row end (at a
  macro's halo or the core's edge) that lies more than a quarter pitch beyond
  that rail's last M5 strap (33 straps).

With both off, every supply shape equals today's grid on A0's and C0's
floorplans (sorted shape dumps compared).

Full layouts
------------

==========================  ================  ================  ========  ============
Grid                        VDD               VSS               Power     Final WNS
==========================  ================  ================  ========  ============
Today's grid                9.21 mV, 1.32%    12.27 mV, 1.75%   190.0 mW  -17.5 ps
Channel straps              10.47 mV, 1.50%   14.76 mV, 2.11%   189.6 mW  -44.8 ps
Rail-end straps             9.27 mV, 1.32%    11.11 mV, 1.59%   191.3 mW  -70.2 ps
Rail-end, placement held    8.05 mV, 1.15%    10.61 mV, 1.52%   190.4 mW  -14.6 ps
==========================  ================  ================  ========  ============

A grid change moves the whole placement, so the full layouts differ in
timing by placement scatter. The last row rebuilt only the grid and routing on
the reference's placement and tree.

Grid alone
----------

The sign-off's own drop scripts, run again on the reference layout with only
the grid rebuilt (today's grid reproduced 12.27 and 9.21 mV):

=========================  =======  =======  =====================  =====================
Grid (mV)                  VDD      VSS      VSS, north channels    VSS, south (delay line)
=========================  =======  =======  =====================  =====================
Today's grid               9.21     12.27    11.92                  12.27
Channel straps             9.20     12.02    11.43                  12.02
Rail-end straps            7.94     11.06    9.25                   11.06
Both                       7.94     10.78    8.70                   10.78
=========================  =======  =======  =====================  =====================

Cause
-----

The channel straps lie above the problem. Every hot spot sits at a row end
against an SRAM's halo or the core's edge, where the rows run up to 5 um past
the last M5 strap of a rail and the strong clock cells that serve the SRAM pins
stand. Their current runs along the M1 and M2 rails: on the north channel's
row at y = 223.02 um the drop rises from 8.3 mV at the M5 strap (x about 207
um) to 11.9 mV at ``sram_clock_14`` at the row end, against 7 to 8.8 mV on the
rows beside it. With the channel straps in, that pin still read 12.33 mV with
a VSS M7 strap 0.5 um away. The channel straps also cost 33 ps on the compare
path with the placement held, because they take tracks in the SRAM pin
channels.

The rail-end straps take 1.2 mV off VSS and 1.3 mV off VDD on the same
placement, and cost no timing there. What remains is the mesh's drop, about
10 mV in the south-east band beyond the outer VSS bump row beside the
delay-line SRAMs, which only the bump array would change. Doubling M7 over
the whole core took 1.7 mV more in the grid-alone runs, at a cost in the top
signal layer, and was not built.

Against A0
----------

C0 at 1.25 GHz draws 190 mW at the bench workload against A0's 175.3 mW
(release 1.2), and today's grid drops 1.75% on VSS against A0's 1.59%, within
the 2% limit.

Not done
--------

* The rail-end straps are not part of C0. C0's sign-off layout was built
  before they were measured, and a grid change moves the whole placement: a
  C0 layout with them on C0's closed settings (T8 of C0 Closure 01) came out
  105 ps short in setup, mostly on the compare and MAC paths, where the same
  settings without them had met at the flow's extraction. Taking them into C0
  needs closure runs of their own.
* DRC, LVS and timing sign-off were not run on these variants.
