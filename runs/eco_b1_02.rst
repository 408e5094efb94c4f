Eco B1 02: weak drivers and the wires of other nets
===================================================

Eco B1 01 left two misses of B1 on trial S7, whose A0, B0 and B1 DEFs have
the same SHA-256 as those of the release run of commit e5555fb: ten pins on
two nets of B0 over the 90 ps transition limit, and five nets that the router
moved although the patch did not touch them. These trials ran the ECO on
S7's routed B0 database with the patch finder's result unchanged (18 gates,
the spare flop, 14 nets of B0 read). Figures are the ECO's own reports
(extracted routes; SS for setup and transition, FF for hold) unless a
sign-off run is named.

Trials
------

======  ==================================================  =====  =======  =======  ==========  ===========
Trial   Change                                              Spare  Nets     Nets     Setup (ps)  Slew misses
                                                            cells  touched  changed              (90 ps)
======  ==================================================  =====  =======  =======  ==========  ===========
B1-8    the flow of Eco B1 01 (S7)                          25     47       52       +8.23       10 pins on
                                                                                     (sign-off)  2 nets
B1-11   a second round: all loads of a net that stays over  29     51       56       +12.03      none
        the limit behind the free buffer or inverter pair
        nearest its driver
B1-12   B1-11, the nets around the patch handed to the      29     51       56       +12.03      none
        router as nets that give way last
B1-13   B1-11, the touched nets routed in a scratch copy    34     58       58       +12.03      none
        in which every other net is held
======  ==================================================  =====  =======  =======  ==========  ===========

Nets changed counts every net whose routing in the DEF differs from B0's, as
the sign-off's goal counts them; it was read here by comparing the two DEFs
net by net.

Weak drivers (B1-11). The two nets are outputs of B0's OAI22x1 partial
multiplexers, ``_107247_`` (low threshold) and ``_107790_``, which drive 4.0
and 3.1 fF at 69 and 71 ps in B0. With the patch's branch they reached 107.7
and 98.8 ps; the slopes of about 11 and 15 ps/fF leave 1.9 and 1.3 fF for any
branch, while a spare's input takes 0.6 to 1.5 fF and the nearest cluster lies
10 um away. Moving only the patch loads behind a buffer cannot help when that
buffer is itself the branch. B1-11 moves every load of such a net, those of
B0 included, behind the free spare buffer or inverter pair nearest the
driver; the B0 loads had 258 to 405 ps of setup slack at SS. Both nets took an
inverter pair (9.8 and 15 um away; the near buffers were used by the first
round), and the ECO's report of transition, capacitance and fanout misses is
empty.

Other nets (B1-12, B1-13). The five moved nets were ``_044536_``,
``clknet_leaf_402_core_clk``, ``net146204``, ``net146718`` and ``net155633``:
short steps of M2 to M4 near the AO332 cells whose pins the patch rewired and
near cluster 031. Handing the 2,656 to 4,983 nets around the routed ones to
the router as nets that give way last (B1-12) moved the same five. B1-13
writes a DEF of the patched design, turns every routed net but the touched
ones into a special net with the same shapes (``flow/eco_b1_hold.py``), routes
the touched nets in a second session of the layout tool
(``flow/eco_b1_route.tcl``, without timing) and writes their routes back into
the design with the database's wire encoder. No other net changed. The
scratch routes differ from those routed beside movable neighbours, and the
first round then needed three more buffers (``eco_b1_n11``, ``eco_b1_n15``
and ``_048027_``) and the second a third inverter pair (``_017026_``): 9
buffers and 6 inverters in 10 clusters. The plan's bound for that patch is
18 + 15 + 14 + 10 + 1 = 58 nets, which is what it touched.

Checks. The ECO ends with the router's rule check on the whole design with
the written-back wires (7 s, 0 violations on B1-13). The same check found 10
violations when a 3 um M2 wire was added to a patch net across its
neighbours, so it sees a bad route. Each scratch route reported 0 violations
against the held shapes.

B1-13 is the ECO of the commit that adds this record; its DEF has the same
SHA-256 in two runs, the second with the final rule check. A partial
sign-off of B1-13 (frozen, equivalence, structure, slack, electrical and
goals; ``signoff_14.txt``) passes frozen, equivalence, structure and slack
(setup +8.23 ps, hold +5.28 ps, those of B0), finds no pin over the
transition limit (worst 84.8 ps at SS, ``spare_032_oai21/B``) and counts 58
rerouted nets against the bound of 58, with no cell added, removed, moved or
resized. It ran while signoff/pending still held the three B1 rows, which
the sign-off then asked to remove. The project's B1 checks pass on it: the
spares (34 in use), frozen macros and supply, SLVT share 19.9%, hold buffers
1.40% of cell area, B1 against B0 in the equivalence tool (only the two driven
registers differ) and the mask check (nothing below M1; M1 to M7 and V1 to
V6, 13 metal masks, as before).

Not done
--------

* The scratch copy does not carry the clock nets' double-spacing rule, so a
  new wire keeps only the layer's own spacing from a clock wire.
* The scratch route runs without timing, and its routes needed more repair
  cells than B1-11's.
