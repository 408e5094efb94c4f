Drop 01: the VSS drop at the north edge
=======================================

Release 1.1's worst VSS point was an SRAM clock buffer on the north edge,
``sram_clock_14`` at (212.4, 223.0), at 1.54% of 0.7 V, and its cause had not
been found. This record reads the sign-off's drop map of release 1.2's A0
(the ir check of the release run of commit e5555fb, whose A0 DEF is that of
trial S7) with ``checks/drop_map.py``, which prints the worst pins, the drop
and power by band of the die's height, the feed points nearest a pin and the
cells that draw most around it. It reads the map and the power list that the
sign-off wrote and runs no analysis of its own.

What the map shows
------------------

::

  drop_map VSS: 1033583 pins, 116122 powered instances, 96 feed points, 175.3 mW
  worst pin in the window 0,200,340,230: 10.78 mV (1.54%) at sram_clock_14 (212.44, 223.02)
  feed points nearest the worst pin: (191.16, 193.86) 36.1 um, (234.36, 193.86) 36.5 um
  feed rows (y, um): 31.86 37.86 43.86 81.86 87.86 93.86 131.86 137.86 143.86 181.86 187.86 193.86
  within 6 um of the worst pin: 1118 instances, 93.7 uW (0.134 mA); sram_clock_14 18.84 uW (0.0269 mA)

* The point is the same as in release 1.1 and drops the same 1.54%. It lies
  at the top of the 18 um channel between two 256x128 SRAMs of the table's
  upper row, which reach from y = 139.3 um to 223.3 um, 2.4 um short of the
  die's north edge.
* The nearest VSS feed points are 36 um away, in the bump row at y = 187.9 um
  (feed points at 181.9 to 193.9 um); the VDD row lies at 212.9 um, so the
  VDD drop there is small (5.8 mV at most in the band from 220 um up).
* The buffer draws 27 uA and all cells within 6 um of it 0.134 mA, of 250 mA
  on the rail: its own current accounts for a few tenths of a millivolt.
* Along the north band (y over 215 um) the worst drop is 10.78 mV inside the
  table SRAMs' span (x from 49 to 287 um) and 4.11 mV outside it, though both
  lie as far from the VSS row. The cells in the channels between the upper
  SRAMs are fed through the channels' own M5 straps and through the M7 to M9
  mesh above the SRAMs, which also carries the SRAMs' own currents (3 mW, or
  4.3 mA, each in the plan's account) down to the VSS row.

Cause. The north edge's drop comes from the channels between the upper row
of table SRAMs, 30 to 36 um beyond the last VSS bump row, where the cells
share the upper mesh with the SRAMs' currents. It is not the clock buffer's
current. The same holds at the south edge, where release 1.2's worst VSS
point lies (1.59%, 11.10 mV, at two clock-tree buffers beside a delay-line
SRAM at (172.4, 26.5), 19.6 um from the nearest VSS feed point, with the
first VSS row 31.9 um above the core's bottom edge).

Not done
--------

* No drop analysis with the SRAMs' power set to zero, or with VSS straps
  added in the channels, was run, so the share of the SRAMs' current is read
  from the map's contrast (10.8 against 4.1 mV), not measured.
* The remedies this points to, VSS bump rows moved so that one lies over the
  SRAMs' north ends or M5 and M6 straps added in the channels, change the
  chip's bump array or the grid, and were not tried for release 1.2.
