C0 Closure 01: stepping C0 at 800 ps
=====================================

These runs took stepping C0 from the release 1.2 flow, unchanged, to a layout
that meets setup at 800 ps on the flow's own extraction. Every run built C0
from synthesis to the routed database with ``make c0-layout`` at eight
threads; the trials differ only in C0's settings file and in the tree stage's
script. Figures are the flow's own timing at SS on its extracted wires (``make
paths``, worst setup path of each class), unless marked as the sign-off's.

Runs
----

========  ==================================================================  ============
Run       What changed against the run before it                              Commit
========  ==================================================================  ============
Baseline  release 1.2's flow and settings, C0's sources and constraints       1fa9aff
T1        link leaves on the trunk (four of 33), link register outputs split  working copy
          from their other loads, SRAM lead 60 ps with BUFx12f pin buffers
T2        leaves of 65, an SRAM's tree source anywhere at 0.25 ps/um          working copy
T3        leaves of 26; every net of a link path split and kept; REVISION     working copy
          ties placed where their readers are
T4        T3 with A0's SRAM aim again                                         0027537
T5        T4 with setup margins 40, 25, 20 and 5 ps by stage (A0: 20, 15,     0027537
          10, 0)
T6        T4 with a 0.16 um link trunk and a later clock for the compare      ca9aa85
          registers
T7        T6 with two trunk repeaters and a trunk of the layers' width,       4413daf
          BUFx12f port buffers on the link outputs, hold repair 8 ps past
          the uncertainty
T8        T6 with the rail-end straps of Drop 02                              da9b80b
========  ==================================================================  ============

T7 came out at -34.0 ps (the link outputs; branch 178 ps with two repeaters)
and TNS -3,389 ps, hold -5.3 ps. T8 came out at -105.1 ps and TNS -20,897 ps:
the grid change moved the whole placement, and the compare (-75.8 ps) and MAC
(-46.8 ps) paths lost what T6 had. Neither is taken; C0 is T6.

T1 to T3 ran on working copies between commits 493595d and 0027537; the
settings named here are all that differed. T2 stopped at the route repair,
where the link script tried to reconnect a kept net (ODB-0372, fixed for T3);
it stood at -27.7 ps when that stage started.

Worst setup path by class, routed (ps)
--------------------------------------

=====================  ========  ======  ======  ======  ======  ======
Class                  Baseline  T1      T3      T4      T5      T6
=====================  ========  ======  ======  ======  ======  ======
SRAM read to compare   -13.1     -17.5   -24.3   -6.1    -15.8   23.1
Into a table SRAM      82.4      43.1    81.0    7.2     33.6    86.9
Flow link out          -14.3     -3.6    -7.4    -12.4   -27.5   13.6
Flow link in           16.6      12.8    22.4    9.1     -12.1   0.3
Header in              62.2      61.4    60.8    46.2    32.7    53.8
Header out             77.8      102.2   139.8   132.7   174.8   138.3
cfg_clk to core_clk    10.4      -10.1   -26.0   19.9    -1.0    18.2
Option walk            31.5      16.0    15.6    44.1    25.6    9.5
MAC                    -2.0      -10.9   -26.0   10.7    -18.0   0.9
Builder                -2.6      -9.7    -34.7   6.6     -7.8    1.2
Whole (WNS)            -14.3     -17.5   -34.7   -12.4   -27.5   0.3
TNS                    -342      -2,668  -1,332  -57     -901    0
SLVT share (%)         21.3      --      24.5    22.1    20.4    20.7
=====================  ========  ======  ======  ======  ======  ======

Cause and fix
-------------

Link outputs. The baseline's branch took 161 ps to the link registers, 50 ps
of it in a hub that drove seventeen leaves and about 70 ps in the trunk's
220 um of wire. Leaves straight on the trunk saved one buffer level, but the
trunk then ended on four or five inputs spread over 20 um, and the branch
came to 150 to 154 ps (T1, T5). A trunk five times the layers' width (T6)
brought it to 133 ps:

::

  link_clock_root/Y (BUFx24_ASAP7_75t_SL)      31.4   44.0
  link_clock_repeater/Y (BUFx24_ASAP7_75t_SL)  40.0   84.0
  link_clock_leaf_1/Y (BUFx24_ASAP7_75t_SL)    47.2  131.1
  flm_tx_data[84]$_DFFE_PP_/QN (SDFHx4 SLVT)   48.3  181.4
  load_slew263519/Y (BUFx6f_ASAP7_75t_SL)      19.1  200.5
  _116809_/Y (NOR2x2_ASAP7_75t_SL)             11.3  211.8
  output262422/Y (BUFx6f_ASAP7_75t_SL)         26.1  237.9
  flm_tx_data[84] (out)                         3.5  241.4   required 255.0, slack 13.6

The path's nets are kept from the repairs, so the route repair's inverter
pairs (21 ps on the baseline) are gone. One buffer from placement stays on
some bits, because the loads that were split off hang behind it.

Compare cycle. Moving the SRAMs' edges did not hold up on the routed tree.
With a 60 ps lead the north row's ungated macros found no early net within
60 um and came out later still (304 ps at SS in T1); with sources anywhere on
the die (T2, T3) the long clock wires loaded the upper tree, and the MAC and
builder paths lost 25 to 35 ps. The fix is on the other side of the path: on
the baseline every failing endpoint was a compare register whose own paths out
had at least 59 ps to give. Two BUFx4f buffers ahead of their clocks (192
registers on 34 nets) move their edge about 30 ps later, and the class went
from -13.1 to +23.1 ps.

Margins. Higher setup margins in every stage (T5) spent cells without
helping: the placement's estimate missed the routed paths by more than the
margins, and the worst paths moved elsewhere.

Noise. The classes that no trial changed (MAC, builder, cfg to core) moved by
up to 35 ps between runs. T6's margins of about 1 ps on three of them are
within that noise; the sign-off's timing decides.

Sign-off timing of the baseline
-------------------------------

``signoff run signoff/synp_c0.toml --only slack,electrical`` on the baseline
(1,750 s at four cores):

::

  fail setup/func/SS: -0.01165 ns, u_table/g_way[0].g_bank[0].u_ram_high/u_macro/rd_out[63] to u_table/u_lookup/entry_high[47]$_DFFE_PP_/D; 39 of 49312 endpoints miss
  fail output_setup/func/SS: -0.01694 ns, u_table/u_link_tx/flm_tx_data[11]$_DFFE_PP_/QN to flm_tx_data[11]; 53 of 763 endpoints miss
  fail slew/func/SS: 2 pins over; worst load_slew333845/A 0.09161 ns (at most 0.09)
  figures: setup_slack_ns=-0.01694 hold_slack_ns=0.004444

Sign-off timing of T6
---------------------

The same partial sign-off on T6 (2,150 s at six cores, beside other runs):

::

  fail slew/func/SS: 5 pins over; worst link_clock_leaf_0/A 0.0949 ns (at most 0.09)
  fail output_setup/func/SS: -0.008933 ns, u_table/u_link_tx/flm_tx_data[84]$_DFFE_PP_/QN to flm_tx_data[84]; 13 of 763 endpoints miss
  fail hold/func/FF: -0.000691 ns, u_table/u_link_tx/flm_tx_data[103]$_DFFE_PP_/QN to u_table/u_link_tx/flm_tx_data[65]$_DFFE_PP_/SI; 2 of 49321 endpoints miss
  figures: setup_slack_ns=-0.008933 hold_slack_ns=-0.000691

Every other class met. The link outputs read 22 ps worse than in the flow's
own extraction. The sign-off's parasitics of the trunk net after the repeater
give 2,202 ohm and 19.9 fF, the router's 899 ohm and 31.6 fF: the sign-off
reads the 0.16 um trunk at the layers' own 0.032 um width, although the DEF
gives the net its non-default rule. The leaves' input transition then reached
95 ps, and the branch 154 ps (the flow: 131 ps). The wider trunk is therefore
no help at sign-off, and T7 replaces it with a second repeater, so that the
trunk runs in three lengths of about 72 um, and takes BUFx12f port buffers on
the link outputs. The two hold misses (0.7 ps, on a shift path between two
link registers) are within the 4.5 ps by which the sign-off read hold below
the flow; T7 repairs hold 8 ps past the uncertainty (A0: 5 ps).

Not done
--------

* The buffer left on some link paths was not removed.
* No trial moved macros or changed the RTL; the plan gives the reasons.
