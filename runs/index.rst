Runs
====

Every run that decided something, in order. Slacks are setup and hold at
the slow corner in ``func`` with OCV and uncertainty, as the flow reports
them at the stage reached (placement figures use estimated parasitics and
ideal clocks). Area is the placed design area with macros, or the placed cells and
utilization where so marked. The DRC column counts the router's markers;
the kit's deck on F1 gave 260 NW.b1 markers (see F1), and on X2, S1 and S4 none.

=====  ========  ==============  ========  =========  =======  ========  =====  ====================
Run    Commit    Stage reached   WNS (ns)  TNS (ns)   Hold     Overflow  DRC    Area (um2), util
=====  ========  ==============  ========  =========  =======  ========  =====  ====================
P1     442b908   placement       -19.45    -139,922   n/a      n/a       n/a    1,728,315, 56%
P2     5195deb   placement       -0.04     -0.25      n/a      n/a       n/a    1,728,315, 56%
P3     29f1c7b   placement       0.00      0.00       n/a      n/a       n/a    1,725,104, 56%
R1     snapshot  GDS             -0.571    -10.9      -0.010   0         0      57,096 cells, 59.8%
R2     snapshot  global route    -1.13     n/a        n/a      0         n/a    stopped
R3     snapshot  clock tree      -0.50     n/a        n/a      n/a       n/a    stopped
R3b    snapshot  GDS             +0.284    0.00       -0.106   0         0      58,022 cells, 60.3%
F1     0b2440a   sign-off        +0.148    0.00       -0.063   0         0      61,700 cells, 62.2%
E1     c5faa98   ECO, round 2    +0.141    0.00       +0.004   0         0      1,037,500 cell um2
X1     492ad1d   GDS             -0.055    n/a        +0.106   0         0      1,024,870 cell um2
X2     4b54a4a   sign-off        +1.086    0.00       +0.008   0         0      958,001 cell um2
X3     ae477fa   sign-off        +0.339    0.00       +0.030   0         n/a    not recorded
S1     fd38cfd   sign-off        +0.367    0.00       +0.021   0         0      960,119 cell um2, 59.7%
T1     b62c50a   routed repair   +0.421    n/a        -0.051   0         0      as S1, stopped
T2     4f4e5ca   routed repair   +0.216    n/a        -0.043   0         0      not recorded
S2     829fb51   sign-off        +0.356    0.00       +0.052   0         n/a    port skew FAIL
S3     45c7114   detailed route  n/a       n/a        n/a      0         n/a    stopped, fanout 32
S4     2de30bc   sign-off        +0.606    0.00       +0.059   0         0      961,124 cell um2, 59.7%
T4     1df1c0c   routed repair   n/a       n/a        +0.053   0         0      capacitance clean
S5     bf204ba   sign-off        +0.606    0.00       +0.059   0         0      961,126 cell um2, 59.7%
S6     79ecd9e   sign-off        +0.606    0.00       +0.059   0         0      961,126 cell um2, 59.7%
B1     79ecd9e   power baseline  n/a       n/a        n/a      n/a       n/a    S6's database
C0     175c960   clock tree      -1.742    n/a        +0.040   n/a       n/a    gated placement
C1     trials    clock tree      see C1    n/a        n/a      n/a       n/a    16 trials on C0
S7     8f9f693   clock tree      -0.274    n/a        +0.042   n/a       n/a    stopped
S8     62daaae   sign-off        -0.060    -0.096     -0.077   0         0      894,857 cell um2, 57.6%
K1-K6  trials    routed repair   see K1    n/a        n/a      0         0      on S8's database
S9     2fabf83   sign-off        +0.044    0.00       +0.029   0         0      900,253 cell um2, 57.7%
K7-K8  trials    routed repair   see K7    n/a        n/a      0         0      on S9's database
S10    (a)       sign-off        +0.183    0.00       +0.019   0         0      902,089 cell um2
S11    3e05958   routed repair   n/a       n/a        n/a      n/a       n/a    stopped, as S10
S12    13e8d69   sign-off        +0.278    0.00       +0.0035  0         0      903,956 cell um2
S13    50d33f2   detailed route  n/a       n/a        n/a      n/a       n/a    stopped, pins moved
S14    354fdfe   routed repair   -0.380    n/a        -0.414   0         n/a    stopped, spread 1.129
T15    trial     global route    n/a       n/a        n/a      GRT-0116  n/a    on S14's placement
T16    trial     routed repair   +0.047    n/a        +0.036   0         n/a    on S14's placement
T17    67a2a7a   global route    n/a       n/a        n/a      0         n/a    on S14's placement
S15    35b6b0d   sign-off        -0.333    -6.481     -0.350   0         n/a    stopped, balance diverged
T18    trial     routed repair   n/a       n/a        n/a      n/a       n/a    stopped, on S15's database
T19    582b97f   sign-off        +0.24     0.00       +0.03    0         n/a    stopped in DRC
T20    4739c94   sign-off        +0.236    0.00       +0.029   0         0      1,803,413, 59%
T21    trials    clock tree      see T21   n/a        n/a      n/a       n/a    on S15's placement
T22    776792c   routed repair   n/a       n/a        n/a      0         n/a    stopped, spread 0.986
T23    trial     routed repair   n/a       n/a        n/a      0         n/a    stopped, spread 1.077
S16    776792c   detailed route  n/a       n/a        n/a      0         0      stopped at the repair
S16a-e copies    routed repair   n/a       n/a        n/a      0         n/a    stopped, on S16's database
S16f   a799e62   sign-off        +0.650    0.00       +0.049   0         0      49,032 cells, 56.8%
S17    b48d870   GDS             n/a       n/a        n/a      0         0      S16f's layout again
=====  ========  ==============  ========  =========  =======  ========  =====  ====================

R runs use an RTL snapshot taken before commit 29f1c7b (without the clock-gate
test-enable fix), with the flow scripts of their time;
their setup and hold figures are sign-off's on the extracted layout.
X1 gives the flow's final report on its merged constraints (X1 was not
signed off), X2 and X3 sign-off's figures without the function checks; X2's
DRC count is the kit's deck, which X3 did not run. S1 is the clean
``make signoff`` that ended in SIGNOFF PASS; its DRC count is the kit's deck
and its hold figure the worst of hold and removal over both modes.
T1, T2 and T4 give the routed repair stage's own extraction before its
repair (T4: after, where its setup figure is a path that sign-off holds
constant). S2, S4, S5 and S6 give sign-off's figures; S2's DRC run was
stopped, S4 failed one capacitance pin (345.2 fF of 300), and S5 failed
only on the pending row of that pin. S6 is release 1.1: SIGNOFF PASS, and
SIGNOFF PASS in the release run on its build. B1 measured release 1.1's
power on S6's database. C0 and S7 stopped after the clock tree, with the
flow's estimated figures after its repair there (``scan_en`` and
``test_mode`` free), and C1 tried trees on C0's placement. S8, the first
full run of release 1.2, ended in SIGNOFF FAIL on setup, shift-mode removal
(the hold column) and the setup goal, and its clock spread failed the final
clock report. K1 to K6 ran the routed clock balance on S8's routed database
and compare each round's prediction with the next extraction. S9, the
second full run of release 1.2, passed every timing class (hold column:
the worst of hold and removal) and ended in SIGNOFF FAIL on two stale
pending rows left from S8, with the setup goal open (+0.044 ns against
+0.2 ns) and the final clock report's spread at 0.410 ns. K7 and K8 ran further
rounds of the routed clock balance on S9's routed database. S10 ran
08ff294 up to routing and 3e05958's routed repair (a): it failed
electrical on one slew pin, with the setup goal open (+0.183 ns) and the
final clock report's spread at 0.356 ns. S11, a clean clone of 3e05958,
wrote S10's figures up to its first repair round and was stopped. S12, a
clean clone of 13e8d69, met every target (spread 0.350 ns in the final
clock report, setup +0.278 ns) and ended in SIGNOFF FAIL only on the stale
pending row of the setup goal. S13, a clean clone of 50d33f2 meant as the
release run, was stopped during detailed routing once S12's pins were found
away from their release 1.1 places. S14, a clean clone of 354fdfe with the
pins at those places, was stopped in the third round of its routed repair,
whose own figures it gives (both corners loaded), with the spread at
1.129 ns after two rounds. T15 and T16 rebuilt the tree and routing on
S14's placement with the taps sized again after legalization: T15 failed
global routing after its hold repair, and T16 (slew pass after each balance
pass) ended its routed repair with the spread at 0.272 ns, giving the
repair stage's own figures. T17 repeated the tree and global routing on
S14's placement with the fanout split of 648761a as well. S15, a clean
clone of 35b6b0d (the three defect repairs of 3123b1b), gives sign-off's
slack figures at fbd2ec5 (same ``rtl/`` and ``flow/``); its routed clock
balance diverged over four rounds and sign-off was stopped after the slack
class. T18 tried looser legalization in S15's routed repair and was
stopped in its first round. T19 ran the fifth and sixth rounds of 582b97f's
routed repair on S15's database after round 4, which is that commit's full
run, then the finish stage, and gives the flow's last extraction (its
sign-off at 05b6cda was stopped in DRC). T20 added the capacitance step of
4739c94 on T19's database, which a full run of that commit would not repeat
exactly, and gives sign-off's figures at 44920b3. T21 tried the tree
stage on S15's placement, T22 and T23 the routed balance on S15's routed
database. S16 is one ``make signoff`` from a clean clone of 776792c,
stopped when its routed repair began; S16a to S16f ran later commits'
routed repair on copies of its routed database, and S16f, with commit
a799e62's single round, is the layout that sign-off passed at a7c693f.
S17, ``make final`` from a clean clone of b48d870, built the same layout.

Records: :doc:`p1_first_placement`, :doc:`p2_scan_inputs`,
:doc:`p3_clock_gate_test_enable`, :doc:`r1_first_route`,
:doc:`r2_r3_stopped`, :doc:`r3b_routed`, :doc:`f1_signoff`, :doc:`e1_eco`,
:doc:`x1_x2_clock_tree`, :doc:`x3_sram_tap`, :doc:`s1_signoff`,
:doc:`t1_t2_antenna_port_buffers`, :doc:`s2_port_skew`, :doc:`s4_signoff`
(with S3), :doc:`t4_capacitance`, :doc:`s5_s6_signoff`,
:doc:`b1_power_baseline`, :doc:`c1_clock_tree_trials` (with C0),
:doc:`s8_signoff` (with S7), :doc:`k1_routed_clock_balance`,
:doc:`s9_signoff`, :doc:`k7_k8_routed_balance_rounds`,
:doc:`s10_s12_signoff` (with S11), :doc:`s13_s14_release_pins` (with T15,
T16 and T17), :doc:`s15_t19_defect_repairs` (with T18), :doc:`s16_clock_power` (with T21
to T23, S16a to S16f and S17).
