Runs
====

Every layout of the whole RTL so far. Timing is the flow's own report at the
last stage reached (SS for setup, SS and FF for hold, extracted wires from
detailed routing on), not sign-off's. "GR edges" counts the global-routing
edges over their adjusted capacity after repair (none over the real
capacity in any routed layout), "DRC" the router's violations, and "Area" the
flow's design area (standard cells and macros). Rows from Route 03 on were
printed by ``runs/run_row.py`` from the build folder; earlier rows are typed
in from their records, and "not read" marks a figure that the record lacks.
A commit holds the RTL and every setting of its run.

========  ==============  ================  ========  ==========  =========  ========  =====  ========  =======
Run       Record          Stage reached     WNS (ps)  TNS (ps)    Hold (ps)  GR edges  DRC    Area      Commit
========  ==============  ================  ========  ==========  =========  ========  =====  ========  =======
P1        Placement 01    placement repair  -386.2    -128,800    +10.8      not run   n/a    not read  a06c03f
P1 fixed  Placement 01    placement repair  +7.3      0           not run    not run   n/a    not read  a06c03f
T1 stock  Clock 01        clock tree        -194.9    not read    -48.2      not run   n/a    41,991    7ae7239
T1        Clock 01        clock tree        +21.5     0           +5.1       not run   n/a    43,635    7ae7239
R1        Route 01        final             +9.0 (s)  not read    +7.9 (s)   3,556     0      44,195    7ae7239
R2 A      Route 02        final             -47.3     -4,029      +6.0       not read  0      not read  fd06969
R2 B      Route 02        detailed route    not read  not read    not read   not read  7,449  not read  fd06969
R2 C      Route 02        global route      -287      not read    not read   not read  n/a    not read  fd06969
R2 D      Route 02        final             -48.40    -1,140.72   10.60      2603      0      43463     c7630a4
R3 A      Route 03        final             -0.42     -0.42       6.21       3104      0      43167     a59545c
R3 B      Route 03        final             -2.65     -26.21      9.28       not read  0      not read  a59545c
R3 C      Route 03        final             -9.41     -45.93      9.23       3154      0      42619     a59545c
R3 D2     Route 03        placement repair  -186.08   -51,123.83  not run    not run   n/a    not read  a59545c
R3 E      Route 03        final             -2.27     -2.27       9.47       3018      0      42603     a59545c
R3 F      Route 03        final             3.02      0.00        5.91       4065      0      42893     a59545c
R3 G      Route 03        final             3.08      0.00        6.10       4139      0      42682     a59545c
R3 H      Route 03        final             0.04      0.00        9.17       4810      0      42846     a59545c
R3 I      Route 03        final             -0.08     -0.08       9.69       4497      0      42786     a59545c
R3 J      Route 03        final             0.86      0.00        9.69       3588      0      42856     a59545c
R3 K      Route 03        final             1.22      0.00        9.03       3668      0      42888     9409f5a
R3 L      Route 03        final             -19.18    -49.65      8.15       3626      0      43241     9409f5a
R3 M      Route 03        final             6.54      0.00        9.08       3668      0      42895     cd1394b
R4 N      Route 04        final             8.06      0.00        9.39       3233      0      43037     1eb5548
R4 O      Route 04        final             2.29      0.00        8.85       3282      0      42641     1eb5548
R4 P      Route 04        final             10.07     0.00        9.31       3345      0      42599     1eb5548
R4 Q      Route 04        final             6.35      0.00        8.65       3911      0      42528     1eb5548
R5 E18    Recovery 01     final             5.64      0.00        9.99       3993      0      41438     670ead5
R5 E21    Recovery 01     final             -12.14    -66.09      10.10      3397      0      41386     9d5056e
R5 T1     Recovery 01     final             7.25      0.00        7.87       2865      0      41556     18a6a14
R5 T3     Recovery 01     final             7.24      0.00        7.87       2865      0      41556     f5ad6ba
R5 1.1    Release 1.1     final             7.24      0.00        7.87       2865      0      41556     0d2a86e
S1        Spares 01       final             +1.06     0           +8.82      2976      0      41671     work
S2        Spares 01       final             +0.83     not read    not read   not read  0      not read  work
S3        Spares 01       final             +0.66     0           +6.32      2949      0      41692     work
S4        Spares 01       final             +11.80    0           +8.94      3177      0      41789     work
S5        Spares 01       final             +9.44     0           +9.10      2387      0      41720     work
S6        Spares 01       final             +9.44     0           +9.10      2387      0      41720     fbbe2b7
S7        Receive 01      final             +11.81    0           +8.42      2576      0      41709     e014aa3
1.2       Release 1.2     final             +11.81    0           +8.42      2576      0      41709     e5555fb
1.2       Release 1.2     final             +11.81    0           +8.42      2576      0      41709     4e6c45c
C0 base   C0 Closure      final             -14.26    -341.59     5.69       4333      0      43353     1fa9aff
C0 T1     C0 Closure      final             -17.47    -2668.43    0.73       2894      0      43988     work
C0 T3     C0 Closure      final             -34.75    -1332.12    0.37       3417      0      43941     work
C0 T4     C0 Closure      final             -12.40    -56.50      0.23       3261      0      43740     0027537
C0 T5     C0 Closure      final             -27.47    -901.10     0.05       3800      0      43920     0027537
C0 T6     C0 Closure      final             0.42      0.00        3.78       4419      0      43572     ca9aa85
C0 T7     C0 Closure      final             -34.00    -3388.51    -5.32      4758      0      43595     4413daf
C0 T8     C0 Closure      final             -105.14   -20897.03   3.32       4354      0      43643     da9b80b
M A1      Mend 01         final             -3.73     not read    10.54      not read  0      not read  work
M A2      Mend 01         final             -4.00     not read    9.22       not read  0      not read  work
M A3      Mend 01         final             0.63      0.00        9.77       not read  0      not read  2d53e61
M A4      Mend 01         final             0.63      0.00        8.63       not read  0      not read  ebb5a4e
M A5      Mend 01         final             0.68      0.00        9.71       not read  0      not read  ac6735d
M A6      Mend 01         final             0.41      not read    9.71       not read  0      not read  work
M A7      Mend 01         final             0.59      not read    9.71       not read  0      not read  9bb762a
M A8      Mend 01         final             3.40      not read    9.71       not read  0      not read  work
M A9      Mend 01         final             4.06      not read    9.71       not read  0      not read  work
M A10     Mend 01         final             2.15      0.00        9.71       3204      0      42157     ea8d039
M A11     Mend 01         final             6.51      0.00        9.71       3204      0      42159     work
M C1      Mend 01         final             -107.34   not read    2.04       not read  0      not read  work
M C2      Mend 01         final             -336.62   -54527.11   0.44       3150      0      43776     work
M C3      Mend 01         final             -169.27   -43128.29   1.25       3150      0      43763     04abddd
M A12     Mend 01         final             11.21     0.00        8.62       2976      0      42222     6045989
M A13     Mend 01         final             15.83     not read    5.26       not read  0      not read  work
M A14     Mend 01         global route      stopped   stopped     stopped    not read  n/a    not read  work
M A15     Mend 01         final             -14.90    not read    4.79       not read  0      not read  work
M A16     Mend 01         final             5.33      0.00        8.62       2976      0      42210     66f4b42
M A17     Mend 01         final             14.26     not read    5.42       not read  0      not read  work
M A18     Mend 01         final             11.62     0.00        9.92       2358      0      42013     101b4d5
M C4      Mend 01         final             -133.62   -29106.00   2.16       3449      0      44053     work
X Base    C0 Closure 02   global route      -110.63   -32226.11   -2.62      3406      n/a    43700     3022ec2
X C5      C0 Closure 02   global route      -181.61   -30163.52   2.57       3551      n/a    43533     work
X C6      C0 Closure 02   final             -65.99    -10962.07   -6.83      4758      0      44271     work
X C7      C0 Closure 02   final             -5.52     -30.70      6.84       4214      0      43445     3daf37e
X C8      C0 Closure 02   final             3.27      0.00        6.87       3931      0      43822     11735c2
========  ==============  ================  ========  ==========  =========  ========  =====  ========  =======

(s) sign-off's figure, where the record gives no flow figure. Layouts B to J
and L of Route 03 differ from their commit only in the flow scripts that the
record describes for each. Layout K was built again from 95300e9 as the first
whole sign-off of that flow, and layout M from cd1394b had the next one.
Layouts N to P of Route 04 differ from commit 1eb5548 only in the clock-tree
step that the record describes for each. Layout Q is that commit, and the
release run built it again from a clean checkout, to the same DEF.

Rows R5 are the trial layouts of Recovery 01 that decided something; its
record lists the others, which ran from copies of the repository with the
change that the record names. E18 ran from commit 670ead5; T1 ran from
commit 9d5056e with the target density set back to 0.6, which commit
18a6a14 then took over. T3 is commit f5ad6ba's flow: T1 with the clock nets
routed first, which changes the routes and nothing before them. Row 1.1 is the
release run of release 1.1, from a clean checkout of commit 0d2a86e, to the
same DEF as T3.

Rows S1 to S7 are the spare layouts of release 1.2 (Spares 01) and the
receive-register trial built on the last of them (Receive 01). S1 to S5 ran
from the working copy with the change that Spares 01 names for each; "work"
marks them. S6 is commit fbbe2b7's flow, and S7 the commit that adds the
receive registers' clock to it (e014aa3). Row 1.2 is the release run of
release 1.2: first from a clean checkout of commit e5555fb, to the same DEF as
S7, then, as the single run that signed off A0, B0 and B1, from a clean
checkout of commit 4e6c45c (printed by ``run_row.py`` from that run's build
folder, the same figures). S2's hold and
area were not read before its folder was rebuilt.

Rows "C0" are stepping C0 at 800 ps (C0 Closure 01), printed by
``run_row.py`` from their build folders; "work" marks trials that ran on a
working copy with the settings that the record names. C0 T2 stopped at the
route repair and has no row. C0 T6 is C0's layout, rebuilt the same, byte for
byte, from commits 4413daf and da9b80b.

Rows "M" are the layouts of the mended RTL (Mend 01): A0 trials A1 to A18 and
C0 trials C1 to C4. A10, A11, A12, A16, A18, C2, C3 and C4 were printed by
``run_row.py`` from their build folders; the other rows are typed in from the
flow's final report (A14 was stopped at global route), and "work" marks runs
of a working copy whose changes the record names. A10 was the A0 of release
1.3's first sign-offs; A18 is its A0 now, from which B0 and B1 were built
again.

Rows "X" are stepping C0 on the mended RTL (C0 Closure 02), printed by
``run_row.py`` from their build folders except Base and C5, which were
stopped in the route stage and are typed in from the global route's report
after its repair. "work" marks trials of a working copy whose changes the
record names; C7 and C8 ran with the values of the commits named. C8 is C0's
layout of release 1.3.
