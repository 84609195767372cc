S15, T19 and T20: layout of the three defect repairs
====================================================

S15
---

Run S15 laid out commit 35b6b0d, the RTL of 3123b1b (memory-test start
after reset, idle-detector fill, sync window end) with the comment fix of
the shift constraints. It was one ``make final`` at 8 threads from a clean
clone with an empty ``HOME`` and a cleared environment, and the first
full run of the tree steps of f659564 and 648761a. It took 3 hours 12
minutes: 79 minutes to detailed routing, and 110 minutes of routed repair.

Synthesis gave 39,912 cells with the macros. After placement, the tree and
global routing matched the trials on S14's placement:

==========================================  ============  ============  ============
Figure                                      S14           T16, T17      S15
==========================================  ============  ============  ============
``clk`` spread after the tree, slow         0.702 ns      0.583 ns      0.641 ns
Hold buffers at global routing              82            1, 168        4
Global routing overflow                     0             0             0
``clk`` spread after detailed routing       1.372 ns      0.868 ns      0.968 ns
==========================================  ============  ============  ============

No clock net was left with more than 8 loads. The routed repair's
extractions then read:

=====  =================  =================  ================  ================
Round  Predicted spread   Extracted spread   Setup (flow)      Hold (flow)
=====  =================  =================  ================  ================
0      -                  0.968 ns           -0.223 ns         -0.180 ns
1      0.271 ns           1.629 ns           +0.088 ns         -0.907 ns
2      0.255 ns           0.662 ns           +0.071 ns         -0.307 ns
3      0.255 ns           0.680 ns           -0.174 ns         -0.198 ns
4      0.25 ns            0.863 ns           -0.333 ns         -0.360 ns
=====  =================  =================  ================  ================

The balance did not converge. Each round's stages came out about 0.4 ns
slower than predicted, and the next round delayed the rest of the tree to
meet them. The register mean went from 4.47 ns to 5.85 ns. Round 1 put two
``sg13g2_dlygate4sd1_1`` stages ahead of ``clock_balance_tap26317`` (399
registers), planned at the tap's input at (1226, 499) um. Legalization,
with every unchanged cell locked, placed them at (1361, 503) and
(1229, 370), and each then drove about 260 um of wire and read 0.49 and
0.46 ns instead of 0.1. After round 1, 15 of 335 balance stages stood more
than 100 um from their loads, and 50 more stood 30 to 100 um away. The
balance script assumes that "new cells stand beside the pin that they
drive", and that assumption failed here.

After round 4, five stages ahead of ``u_cg_bist`` and five behind it, added
over four rounds, clocked the memory test's registers at 6.46 to 6.60 ns
against a median of 5.83 ns. Sign-off (``make signoff-checks`` in the same
clone at commit fbd2ec5, whose ``rtl/`` and ``flow/`` equal 35b6b0d's) was
stopped once the slack class had failed:

::

    FAIL  electrical   17 of 20 items passed, 171 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_corr.slot_addr[17]$_DFFE_PN_/Q 313.4 fF (at most 300)
            fail pending/fanout/*: nothing fails under the pending row maumee_brx:electrical:fanout/*: remove the row
    FAIL  slack        35 of 42 items passed, 176 s
            fail setup/func/slow_1p08V_125C: -0.33333 ns (at least 0), u_mbist.pipe_clear$_DFF_PN0_/Q to u_corr.busy$_DFFE_PN0P_/D; 31 of 16093 endpoints miss, by 6.481 ns in all
            fail hold/func/fast_1p32V_m40C: -0.35013 ns (at least 0), u_ring.cfg_copy[73]$_DFF_PN0_/Q to u_mbist.inject_mask[3]$_DFFE_PN0P_/D; 53 of 15940 endpoints miss, by 5.735 ns in all

Lock, design, size, structure, placement, bench, antenna, grid, crossings,
equivalence, parasitics, corners and coverage had passed. The fanout pin
of T16 is gone, so the split of 648761a works. Mutants, gate-level
simulation, power, IR drop, DRC and LVS were not reached, and no own check
ran on S15.

.. image:: s15_routed.png

T18
---

T18 restarted S15's routed repair from its routed database with
legalization allowed to move unchanged cells within 10 um of a changed
one. In round 1, 1,484 of 8,768 such neighbours moved, and the largest
displacement fell from 151 to 77 um. But 3,557 nets then had to be routed
again against S15's 978, and the incremental global router ran on one
thread for over 40 minutes. T18 was stopped before its first extraction
and the change was not kept.

T19
---

T19 continues S15's routed repair with the flow of commit 582b97f: from
the fifth round on, the clock balance only takes stages out, on branches of
any size, and the timing repair runs as before. Rounds 1 to 4 are S15's,
since the inputs and the thread count are the same, so T19 is what a
full run of that commit gives. It ran round 5 and round 6 on S15's
database after round 4, and then the finish stage.

=====  ============  ============  =========  ==============  ===========  ==============
Round  Stages out    Hold buffers  Predicted  Extracted       Setup, hold  Setup slow,
                                   spread     spread          (flow)       hold fast
=====  ============  ============  =========  ==============  ===========  ==============
5      13            33            0.522 ns   0.463 ns        -0.384 ns,   +0.12 ns,
                                                              -0.025 ns    -0.03 ns
6      3             14            0.427 ns   0.429 ns        -0.147 ns,   +0.24 ns,
                                                              +0.033 ns    +0.03 ns
=====  ============  ============  =========  ==============  ===========  ==============

Round 5 took out the slow stage ahead of ``u_cg_bist`` (``clock_eco_buf29822``,
0.329 ns, 48 registers from 6.224 to 6.607 ns) and twelve more. With no new
clock stage the predictions held within 0.06 ns. The flow's own setup and
hold figures come from its merged constraints with both corners loaded;
the last column is the functional constraints, one corner a session, as
sign-off times them, on the same extraction. One pin stays over its
capacitance limit (``u_corr.slot_addr[17]`` at 0.31 of 0.30 pF), and the
spread stays above the limit of 0.35 ns.

The flow's finish stage could not be run as a target in the trial clone:
the clone's sources were newer than the copied results, and ORFS began
synthesis and placement again. It was stopped in global placement. The
netlist and floorplan it had written were byte-identical to S15's
(``1_2_yosys.v`` and ``2_floorplan.odb``), and ``do-finish`` and ``do-gds``
then wrote the final database and GDS from round 6's ``5_route.odb``.


Sign-off of T19 (``make signoff-checks`` at commit 05b6cda in T19's
clone) passed lock, design, size, structure, placement, antenna, bench,
grid, crossings, equivalence, parasitics, slack (42 of 42), corners,
constrained, clocks, sdc, exceptions, coverage, routing and LVS, and
listed the capacitance pin as open:

::

    OPEN  electrical   17 of 19 items passed, 132 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_corr.slot_addr[17]$_DFFE_PN_/Q 313.6 fF (at most 300)
    PASS  slack        42 of 42 items passed, 136 s

It was stopped during DRC to give T20 the machine. The routed repair had
reported this pin in every extraction of S15 and T19, but its upsizing
never took it: it looked the driver up by the name that the timer prints,
``u_corr.slot_addr[17]$_DFFE_PN_``, while the database holds the brackets
escaped, so no driver with a bus index was ever found.

T20
---

T20 is T19's database after round 6 with the capacitance step of commit
4739c94: the lookup falls back to the escaped name, and a step after the
last round upsizes the drivers that the extraction finds over their limit,
with no other repair.

::

    REPAIR u_corr.slot_addr[17]$_DFFE_PN_ upsized to sg13g2_sdfrbpq_2 for its capacitance
    REPAIR 1 cells added or resized
    REPAIR rerouting 6 nets
    REPAIR antenna round 1: 0 diodes added, 0 nets in violation
    REPAIR setup -0.151 ns hold 0.035 ns slew and capacitance 0 clk spread 0.432 ns: repair

Unlike T19, T20 is not what a full run of its commit gives: with the
lookup fixed, rounds 1 to 4 would upsize this driver, and any other driver
with a bus index over its limit, in round 1. No full run of 4739c94 has
been made.

Sign-off of T20 (``make signoff-checks SIGNOFF_ARGS=--record`` at commit
44920b3 in T20's clone, whose ``flow/`` files equal those that built T20)
had passed these classes when this record was written, with nothing open:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  structure    6 of 6 items passed
    PASS  bench        9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   19 of 19 items passed, 217 s
    PASS  slack        42 of 42 items passed, 224 s
    PASS  coverage     3 of 3 items passed
    PASS  clocks       16 of 16 items passed, 390 s
    PASS  routing      6 of 6 items passed, 876 s

Size, placement, antenna, parasitics, corners, constrained, exceptions,
sdc, power (2,227 s), LVS (2,330 s), macros, IR drop, rtl and mutants
(28 of 30, 16 of 20 control, survivors 3, 27, 90, 97, 99 and 110) passed
too. From sign-off's timing reports: setup +0.236 ns at slow and hold
+0.029 ns at fast in ``func``, hold +0.029 ns at fast in ``shift``.
Gate-level simulation and DRC were still running, the goals and record
checks had not been reached, and no own check had started, so T20 has no
verdict here, and the power figures, which sign-off writes with its
verdict, are not known. The final clock report, which the own
checks run, is expected to fail the spread (0.432 ns in the flow's last
extraction).

=====================================  ============  ============  ============
Figure                                 S6 (1.1)      S15           T20
=====================================  ============  ============  ============
Setup, slow, ``func``                  +0.606 ns     -0.333 ns     +0.236 ns
Hold, fast                             +0.059 ns     -0.350 ns     +0.029 ns
Capacitance pins over the limit        0             1             0
``clk`` register spread, slow          0.586 ns      0.863 ns      0.432 ns
Cells after synthesis, with macros     -             39,912        39,912
Design area, utilization               -             -             1,803,413 um2, 59%
=====================================  ============  ============  ============

S6's spread is its final clock report's, S15's and T20's the routed
repair's last extraction.

.. image:: t20_routed.png
