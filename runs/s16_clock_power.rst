S16: the clock group brought back under its goal
================================================

Trial T20's sign-off failed one goal only: the clock group drew 25.35 mW
on the workload at typical, against release 1.2's 17 mW
(``runs/s15_t19_defect_repairs.rst``). This record finds where that power
went, tries the tree stage again on run S15's placement (trials T21A to
T21F), tries the routed clock balance again on S15's routed database
(trials T22 and T23), and then lays the block out again from a clean clone
(run S16).

Where T20's clock power went
----------------------------

Sign-off's instance powers (``power/instances.tsv`` of T20's sign-off),
grouped by the name that each step gives its cells. "Without a load" are
clock buffers whose output drives nothing, directly or through other such
buffers; they are counted there and not in their own group.

=========================================  ======  ========
Cells                                      Count   mW
=========================================  ======  ========
Routed balance stages (``clock_eco_buf``)  1,511   4.48
Balance taps (``clock_balance_tap``)       416     5.28
Tap repeaters (``clock_tap_repeater``)     168     3.18
Tree builder's leaf buffers                628     4.53
Tree builder's inner buffers               1,168   2.76
Tree builder's delay buffers               139     2.82
Without a load                             151     1.61
Gates, SRAM taps, sink buffers and others  601     0.64
Total                                              25.30
=========================================  ======  ========

The same estimate made outside sign-off (OpenSTA ``report_power`` at
typical, sign-off's typical SPEF and its workload activity on T20's final
database) gave 25.35 mW for the clock group, sign-off's figure. On S15's
tree stage (``4_cts.odb``, placement parasitics, the same activity) it
gave 21.40 mW, so the tree stage itself was already 4.4 mW over the goal
before the routed balance added its stages.

The tree builder makes every delay buffer and the root of every gated
subtree of its root buffer, ``sg13g2_buf_16``, whose internal power at the
clock's full rate is about 15 uW against 7.5 uW for ``sg13g2_buf_8``. The
151 buffers without a load are taps and repeaters that a later balance
pass left behind when it hung their leaf or gate elsewhere, and delay
buffers that the tree builder left so.

T21: the tree stage on S15's placement
---------------------------------------

Each trial copied S15's ``3_place.odb`` (identical to S16's), ran the
flow's tree stage (``do-cts`` with ``pre_cts.tcl`` and ``post_cts.tcl``)
at 4 threads, then ``make clock-report`` and the power estimate above with
placement parasitics. The activity is sign-off's workload activity of T20
with the entries of the flow's own clock cells left out, since their
numbered names belong to other cells in another tree; those cells take the
activity propagated from the clock and the gates. T21D, the unchanged
flow, gave the same tree, spread and power as S15.

======  ==============================================  ========  ========  ========  ========
Trial   Tree stage                                      Clock     Spread    Setup     Hold
                                                        (mW)      (ns)      (ns)      (ns)
======  ==============================================  ========  ========  ========  ========
T21D    commit 716d3df (as S15)                         21.40     0.641     -0.323    +0.040
T21A    root buffer ``sg13g2_buf_8``                    14.55     0.495     -0.172    +0.042
T21B    as A, slew pass at 0.15 ns in place of 0.1      13.22     0.712     -0.358    +0.047
T21C    as B, tap segments of 250 um in place of 400    11.98     0.916     -0.335    +0.047
T21E    as A, loadless buffers taken out after each     15.34     0.564     -0.206    +0.049
        balance pass
T21F    as A, loadless buffers taken out once, after    13.13     0.534     -0.123    +0.050
        the balance (commit 776792c)
======  ==============================================  ========  ========  ========  ========

Spread is the register arrival spread of ``clk`` at slow from the clock
report; setup and hold are the tree stage's own worst slacks after its
repair, at slow, with ``scan_en`` and ``test_mode`` free.

- The root buffer is the largest lever: 6.9 mW less, and a smaller spread.
- A weaker slew target (B) or shorter tap segments (C) save power but
  widen the spread, which the routed balance then has to close with
  stages of its own. Neither was kept.
- Taking the loadless buffers out between the balance passes (E) changed
  which leaves the later passes moved: 251 leaves were hung on taps
  against 157, and the taps cost more than the buffers saved. Taken out
  once, after the balance (F), the tree is A's less 145 buffers.

T22 and T23: the routed balance on S15's routed database
-------------------------------------------------------

Both trials copied S15's routed database before its first repair round
(``5_route_before_repair_1.odb``) and ran ``make repair-routed`` at
8 threads with S15's tree.

T22 (commit 776792c) took out again every new balance stage that
legalization had moved more than 20 um from its planned place:

=====  ==========  ======================  ==============
Round  Extracted   Stages added, taken     S15, same round
       spread      out
=====  ==========  ======================  ==============
(a)    0.968 ns    n/a                     0.968 ns
1      0.989 ns    335, 145                1.629 ns
2      0.986 ns    181, 125                0.662 ns
3      stopped     n/a, 152                0.680 ns
=====  ==========  ======================  ==============

(a) The extraction before the first round.

The rounds no longer diverged, but most of the planned delay never
reached the layout, and the earliest registers stayed where they were
(4.14 ns before round 1, 4.17 ns before round 2). T22 was stopped in its
third round.

T23 (the working tree after commit 95f9199) took out again every chain of
new stages whose legalized places lengthened its clock path, from the
chain's driver through each stage to the centroid of its loads, by more
than 40 um. Of the first round's 176 chains, 50 grew by up to 10 um, 22 by
10 to 20, 39 by 20 to 40, 33 by 40 to 80, 19 by 80 to 160 and 13 by more;
the 65 over 40 um held 171 of the 335 stages, and the round left a spread
of 1.077 ns (earliest register 4.11 ns, latest 5.19 ns) and a hold miss of
-0.591 ns in the stage's own figures. T23 was stopped in its second round.

A stage that cannot be placed beside its pin is the stage that its branch
needs, so taking it out leaves the branch early. About one 40 um bin in
ten of S15's routed core is over 90% full (standard cells, fillers aside),
and the registers that the balance delays lie in such bins. Commit 10bc8ff
therefore takes out only the gross detours, chains whose path grows by over
160 um, the kind that S15 showed.

S16: one run from a clean clone
-------------------------------

Run S16 started ``make signoff SIGNOFF_ARGS=--record`` at 8 threads, with
an empty ``HOME`` and a cleared environment, from a clean clone of commit
776792c. Its placement came out identical to S15's (same ``3_place.odb``),
and its tree stage identical to trial T21F: estimated clock group 13.13 mW,
register spread 0.534 ns at slow after the tree. Detailed routing ended
with no violation after 59 minutes of the run. The run was stopped when
its routed repair began, because trials T22 and T23 had shown that
commit's rule for displaced stages to stall, and the routed repair was
then run on copies of S16's routed database (``5_route.odb``) from later
commits. Before the first round the extraction read setup +0.122 ns and
hold -0.224 ns (the stage's own figures, both corners loaded, ``scan_en``
and ``test_mode`` free) and a spread of 1.037 ns (registers 3.893 to
4.930 ns at slow, median 4.307 ns).

======  =======  =========================================  ==========================
Copy    Commit   Routed repair                              After round 1
======  =======  =========================================  ==========================
S16a    10bc8ff  no chain taken out                         spread 1.117 ns, setup
                                                            -0.313 ns, hold -0.728 ns
S16b    10bc8ff  chains lengthened by over 160 um taken     spread 1.149 ns, setup
                 out (14 stages of 304)                     -0.857 ns, hold -0.317 ns
======  =======  =========================================  ==========================

Round 1 delayed 183 branches with 304 stages and predicted a spread of
0.259 ns (registers 4.692 to 4.951 ns). In S16a the earliest register came
out at 4.734 ns, as predicted, but the latest at 5.852 ns: the registers of
``u_corr`` behind ``clkbuf_leaf_169_clk_regs``, whose path passes a balance
tap (``clock_balance_tap26539``, ``sg13g2_buf_16``) and 462 um of tap wire
to a repeater. The round had put a stage (``clock_eco_buf28314``,
``sg13g2_buf_2``) at the repeater's input, at the far end of that wire, and
the path from the tap's output through the stage read 0.91 ns. The wire
is routed again from the tap to the stage. Commit 5ecf829 adds no stage on
a net whose terminals span more than 100 um (``BRX_CLOCK_ECO_REACH``) and
delays the branches below it instead. Both copies were stopped in their
second round.

======  =======  =========================================  ==========================
Copy    Commit   Routed repair                              After round 1
======  =======  =========================================  ==========================
S16c    5ecf829  no stage on nets over 100 um               spread 0.957 ns, setup
                                                            -0.407 ns, hold -0.352 ns
S16d    5ecf829  no stage added (timing and design repair   spread 1.039 ns, setup
                 only)                                      -0.584 ns, hold +0.049 ns
======  =======  =========================================  ==========================

S16c delayed 536 branches with 1,039 stages in its first round (predicted
spread 0.679 ns) and 134 more in its second; at about 3 uW a stage (T20's
1,511 stages drew 4.48 mW) that is about 3 mW on top of the tree's 13.1 mW.
It was stopped in its third round. In S16d the setup figure is the flow's
own, with ``scan_en`` and ``test_mode`` free: its worst paths run from
``scan_en`` to the scan enables of queue entries and gates. With both held
at 0, as sign-off's ``func`` mode holds them, the worst setup slack at slow
read +0.625 ns (S16c: +0.591 ns). One round of repair cleared hold with
156 hold buffers.

The registers on port paths spread from 4.100 ns (``u_fmt.rpt_data[2]``)
to 4.844 ns (``u_mbist.bist_fail[6]``) in S16d, against a register mean
of 4.31 ns, and sign-off holds them within 0.5 ns of the mean. The latest
are clocked through ``clknet_3_6__leaf_clk_bist``, 620 um of wire from an
``sg13g2_buf_16`` to a single sink buffer, which took 0.61 ns at slow.
Commit 1db7a23 therefore runs two rounds of repair with no balance stage
and puts a repeater at the middle of such a net for a port register
clocked more than 0.35 ns after the mean. S16d was stopped after its first
round, and S16e ran commit 1db7a23's routed repair on S16's routed
database.

S16e ran commit 1db7a23, whose rule only repeated single-load nets: it put
a repeater on ``clknet_3_6__leaf_clk_bist`` and took
``u_mbist.bist_fail[6]`` from 0.53 to 0.23 ns after the mean, but
``u_mbist.bist_fail[5]`` stayed 0.49 ns after it, behind
``clknet_3_2__leaf_clk_bist`` (739 um to three loads). It was stopped in
its second round. Commit a60ed5c repeats the first net over 400 um on the
register's clock path whatever its load count, for the load on that path.

S16f: the layout
~~~~~~~~~~~~~~~~

S16f ran commit a60ed5c's routed repair on S16's routed database. Its
first round put repeaters on both nets (``bist_fail[5]`` 0.494 ns and
``bist_fail[6]`` 0.531 ns after the mean), added 154 hold buffers and
rerouted 333 nets; the next extraction read hold +0.049 ns, no slew or
capacitance miss, setup -0.581 ns in the flow's own view (the ``scan_en``
paths above) and a spread of 1.039 ns. The registers on port paths then
spread from 4.101 to 4.581 ns at slow, within 0.27 ns of the register
mean (4.31 ns). The second round stopped in ``repair_design``:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place20460/X'
    and net 'net20451' at grid (471600, 392400): found route to 1 pins, expected 2

Its database was not written, so ``5_route.odb`` stayed the first round's.
Commit a799e62 runs one round (``BRX_REPAIR_ROUNDS`` = 1), which is what
S16f's database is; the finish stage and the GDS were made from it with
``do-finish`` and ``do-gds``. The flow inputs of the stages up to detailed
routing have the same content at commits 776792c and a799e62 (the later
commits change comments and the routed repair), and run S17 below built
the same layout from a clean clone of commit b48d870.
The estimate above on S16f's database after the round, with the slow
corner's extracted capacitances, gave 13.29 mW for the clock group and
33.71 mW in all.

.. image:: s16_routed.png

Sign-off of S16f
~~~~~~~~~~~~~~~~

``make signoff-checks SIGNOFF_ARGS=--record NUM_CORES=8`` at commit
a7c693f (flow files as at a799e62, ``signoff/pending`` holding only the
own check's spread row), empty ``HOME`` and cleared environment, on S16f's
build:

::

    PASS  slack        42 of 42 items passed, 83 s
    PASS  clocks       16 of 16 items passed, 127 s
    PASS  routing      6 of 6 items passed, 525 s
    PASS  lvs          14 of 14 items passed, 852 s
    PASS  power        4 of 4 items passed, 1667 s
    PASS  gatesim      10 of 10 items passed, 2108 s
    PASS  mutants      2 of 2 items passed, 2333 s
    PASS  drc          3 of 3 items passed, 2398 s
    PASS  goals        10 of 10 items passed, 0 s
            note: sequential_power_mw = 10.546, with no bound
    SIGNOFF PASS maumee_brx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other class (lock, design, size, structure, placement, antenna,
bench, grid, parasitics, electrical, corners, crossings, equiv,
constrained, sdc, exceptions, coverage, ir, macros, rtl) passed too. The
``--record`` copy of ``runs/signoff.csv`` holds S16f's figures.

=====================================  ============  ============  ============
Figure (sign-off)                      S6 (1.1)      T20           S16f
=====================================  ============  ============  ============
Power, workload, typical               64.69 mW      45.83 mW      33.17 mW
Clock group                            30.48 mW      25.35 mW      12.82 mW
Sequential group                       24.39 mW      10.57 mW      10.55 mW
Setup, slow, ``func``                  +0.606 ns     +0.236 ns     +0.650 ns
Hold, fast (both modes)                +0.059 ns     +0.029 ns     +0.049 ns
Port skew                              0.209 ns      0.248 ns      0.397 ns
Clock-pin slew, typical                88 ps         -             65 ps
IR drop                                0.205%        0.195%        0.195%
Placed cells                           57,105        51,746        49,032
Cell area, utilization                 961,126 um2   934,824 um2   870,798 um2, 56.8%
Mutants, all and control               26/30, 16/20  28/30, 16/20  28/30, 16/20
=====================================  ============  ============  ============

The final clock report of the own checks read, at slow, registers from
3.835 to 4.820 ns (mean 4.241 ns), a spread of 0.985 ns against 0.35 ns,
and failed, as ``signoff/pending`` says; the tree report counted 2,753
``clk`` tree buffers (163 ``sg13g2_buf_16``, 1,390 ``sg13g2_buf_8``, 761
``sg13g2_buf_4``, 439 ``sg13g2_buf_2``) and 102 gates. Every other own
check passed, each with its damaged counterpart rejected:
``check-floorplan``, ``check-pins`` (97 of 97 ports at their release 1.1
places), ``check-top-metal``, ``scan-sim`` (eight chains), ``reset-sim``,
``mutant-proof``, ``clock-report-final-bad``, ``clock-tree-report-final``
and ``clock-tree-report-bad``, ``views`` (hand-off constraints against the
flow's at every corner and mode; timing models against the flat netlist
within 0.008 ns at slow, typ and fast) and ``views-bad``, the stale-chain
bench, the memory-test start, detector fill, fetch start, window end and
ring benches, and ``gate-banks``. ``make signoff-checks`` therefore
exited with status 2, on ``clock-report-final`` alone.

S17: the same layout from a clean clone
---------------------------------------

Run S17 ran ``make final`` at 8 threads, empty ``HOME`` and cleared
environment, from a clean clone of commit b48d870, to see whether the
current flow gives S16's databases. Its ``3_place.odb`` and ``4_cts.odb``
are byte for byte S16's, and the log of its global route equals S16's but
for run times and folder names; its ``5_1_grt.odb`` is not byte for byte
S16's, and the cause was not looked into. Its routed database before the
routed repair (``5_route_before_repair_1.odb``) is byte for byte S16's
``5_route.odb``, and its first extraction read the same figures (setup
+0.122 ns, hold -0.224 ns, spread 1.037 ns). Its routed repair ran one
round with the same figures as S16f's, and its ``6_final.odb``,
``6_final.def`` and ``6_final.v`` are byte for byte S16f's; its
``6_final.spef`` differs in the date line alone, and KLayout's layout
comparison (``LayoutDiff``) finds its ``6_final.gds`` equal to S16f's. The
flow of commit b48d870 therefore builds S16f's layout from a clean clone.
S17 had no sign-off of its own.
