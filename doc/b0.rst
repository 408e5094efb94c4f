B0 stepping
===========

The B0 stepping of Tuttlingen-SYNP is the routed A0 block after one timing
ECO. Its function, floorplan, clocks and port budgets are those of A0. Only two
sign-off limits differ, and both the B0 limits and the B0 constraints of each
mode carry exactly these two changes.

======================================== ======= =======
Limit                                    A0      B0
======================================== ======= =======
Hold uncertainty, every clock, SS and FF 5 ps    10 ps
Maximum transition on data pins          120 ps  90 ps
======================================== ======= =======

Every other limit and goal is A0's. The 60 ps transition limit on clock nets
is not part of the change, and the project's clock-net check holds it on B0
as on A0.
