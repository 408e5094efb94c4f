Receive 01: the clock of the link receive registers
===================================================

Release 1.1 left open a later clock for the 102 registers that capture the
``flm_rx_`` inputs, which trial E18 of Recovery 01 had found 46 ps before the
mean arrival from which the inputs' 542 ps budget counts. These trials started
from spare layout S1 (Spares 01) and changed only the clock tree stage.

Finding
-------

On S1 the receive registers stood 7 to 12 ps after the mean at SS, TT and FF
(the sign-off's register latencies), not before it. Their inputs count from
the mean with a minimum delay of 0 and get no credit for the tree that they
share with the reference register, so at FF the late clock stood 36 ps after
the reference's early one, and hold repair put 348 cells on the input paths,
about three an input (112 ps at SS on the ``flm_rx_credit`` path). Before that
repair the inputs had +150 ps of setup at SS and -24 ps of hold at FF. A later
clock would cost 1 ps of FF hold for each ps of SS setup and more hold buffers,
so the trials clocked the registers earlier. The paths out of the registers
had +396 ps of setup at SS and +25 ps of hold at FF to give, and the
sign-off's port-register skew bounds the move (41.7 ps from the mean).

The change. After the SRAM clocks, the tree stage takes the receive registers
off the tree, groups them west to east by up to 16, gives each group a
BUFx6f leaf buffer fed from the tree net that brings its edge 15 ps (RX1:
25 ps) before the mean, corrects each group's source up to three times, and
removes tree buffers left without a load. RX3 also legalizes the link branch
first and holds its buffers, because the new leaf buffers had pushed its hub
9 um away.

Figures
-------

Sign-off figures from partial runs (``--only slack,electrical``, and clocks
on S1 only in part, since its port audit had not ended after 55 minutes).
"Flow" marks the flow's own timing on its extracted wires.

=========================================  ==========  ===========  ===========  ==================
Figure                                     S1          RX1 (25 ps)  RX2 (15 ps)  RX3 (15 ps, hub
                                                                                 held)
=========================================  ==========  ===========  ===========  ==================
Setup SS, inside the block                 +8.92       +12.07       +8.61        not run
Setup SS, ``flm_rx_`` inputs               +16.09      +49.36       +42.09       flow +28.6 (S1 +13.8)
Setup SS, ``flm_tx_`` outputs              +7.55       +6.94        +5.27        flow +15.39 (S1 +16.33)
Hold A0                                    +8.55       +8.62        +8.84        flow +9.26
Receive registers from the mean, SS        +7 to +12   -40 to -23   -23 to -12   flow -28 to -11
Hold cells on the receive inputs           348         167          240          260
A0 standard cells                          116,527     115,865      116,612      116,295
B0 hold / setup at SS                      ECO +5.39   ECO +5.26    +4.67 /      ECO +5.23 /
                                           / +1.06     / +9.48      +4.58        +11.32
=========================================  ==========  ===========  ===========  ==================

Every trial passed the project's clock check. The electrical misses of S1
(scan outputs driven by spare flops) are those of Spares 01 and not of this
change. The correction loop did not hold every group within 4 ps of its aim
after the last legalization: one group of RX1 landed at 35 ps before the mean
(aim 25), one of RX3 at 28.7 ps (aim 15).

The RX3 stage was carried to trial S7, on S6's flow; its partial sign-off is
recorded in runs/signoff_11.txt.
