S5 and S6: release 1.1
======================

S5 and S6 are each one ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone, with an empty ``HOME``, on 8 threads. S5 built commit bf204ba, the
first with the routed repair stage that upsizes a driver still over its
capacitance limit (commit 1df1c0c). S6 built commit 79ecd9e, which differs
from bf204ba only in an empty ``signoff/pending``. S6 is the release build
of release 1.1, and ``signoff run signoff/maumee_brx.toml --release`` ran on
its build afterwards.

S5
--

The routed repair stage upsized the one driver that S4 had left over its
limit::

    REPAIR setup 0.307 ns hold -0.045 ns slew and capacitance 1: repair
    REPAIR place29426 upsized to sg13g2_buf_2 for its capacitance
    REPAIR 30 cells added or resized
    REPAIR rerouting 60 nets

Sign-off then found no capacitance miss. Its only failure was the pending
row of S4's miss, which had nothing left to cover::

    FAIL  electrical   19 of 20 items passed, 89 s
          fail pending/capacitance/*: nothing fails under the pending row maumee_brx:electrical:capacitance/*: remove the row
    SIGNOFF FAIL maumee_brx (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed in S5, each with its damaged-input counterpart
rejected. The row was removed (commit 79ecd9e), and S6 was started from a
clean clone of that commit.

S6
--

The flow wrote the same databases as S5. The ORFS stage table gives equal
checksums for every stage from synthesis to ``6_1_fill`` (``5_2_route``
e55402832a50610bd140, ``6_1_fill`` 36dc15b405b955109647 in both), so every
layout figure of S5 is also S6's. In S6 the flow took 58 minutes (its
first half beside S5's last checks), sign-off 40 and the own checks 13.
Sign-off's lines::

    signoff 1.6d: maumee_brx (block, ihp-sg13g2); logs in build/signoff-full
    PASS  electrical   19 of 19 items passed, 85 s
    PASS  slack        42 of 42 items passed, 90 s
    PASS  clocks       16 of 16 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  ir           2 of 2 items passed, 1203 s
    PASS  drc          3 of 3 items passed, 2190 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS maumee_brx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off figures
~~~~~~~~~~~~~~~~

::

    slack setup/func/slow_1p08V_125C    0.60583 ns  u_mbist.pipe_hold to u_cg_det.u_cell/GATE
    slack hold/shift/fast_1p32V_m40C    0.058751 ns u_det.u_trace.report[150] to u_fmt.fifo_word[5][14]/SCD
    slack removal/shift/fast_1p32V_m40C 0.10069 ns  rst_n to u_rst_sync.stage1/RESET_B
    electrical capacitance/func/slow    0 pins over; worst fanout31942/X 289.3 fF (at most 300)
    electrical capacitance/func/typ     0 pins over; worst fanout31942/X 261.8 fF (at most 300)
    clocks slew/func/typ_1p20V_25C      88.227 ps (at most 150), 0 of 7383 pins over
    clocks port_skew/func/slow/clk      0.20862 ns (at most 0.5), 0 of 101 port registers over
    ir drop/VDD 0.20517 %, drop/VSS 0.14958 %, at most 3 %
    power 64.69 mW on test=workload, typ
    drc deck: 862 KLayout rules, no marker; routing 0 violations; lvs 165,155 instances, 57,463 nets
    antenna 0 nets break an antenna rule
    bench five runs, 36.58 s; gatesim all runs on both netlists from three random starts and all ones
    mutants 26 of 30 (2 proved equivalent), control 16 of 20

Before and after, by class
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===================  ===================
Class                      S1 (fd38cfd, 1.0)    S6 (79ecd9e, 1.1)
=========================  ===================  ===================
Setup, slow (ns)           +0.367               +0.606
Hold, fast (ns)            +0.045               +0.059
Removal, shift fast (ns)   +0.021               +0.101
Capacitance, worst pin     286.6 fF             289.3 fF
Clock-pin slew, typ (ps)   89                   88
Port skew of clk (ns)      0.385                0.209
Register spread, slow      0.593 (final)        0.586 (final)
IR drop, VDD / VSS         0.202% / 0.162%      0.205% / 0.150%
Antenna                    pass, 109 diodes     pass, 105 diodes
DRC (kit deck, 862 rules)  0                    0
Power, workload, typ       64.78 mW             64.69 mW
Placed cells               57,043               57,105
Logic cells                39,888               39,888
Bench, processor time      30.2 s (four runs)   36.6 s (five runs)
=========================  ===================  ===================

The register spread is the final clock report's (``clocks_final.txt``,
registers of ``clk`` at slow). The layouts differ from S1 in their placement
(input port buffers at their pins) and tree (late port registers moved), so
the diode counts are of different layouts. The antenna margin added no
diode on S1's own layout (run T1). The worst capacitance pin is now a
fanout buffer of the placement repair, 10.7 fF under the limit.

The bench's processor time was 39.6 s in S5 and 36.6 s in S6, on the same
RTL and bench, with only sign-off's own checks running beside it in both
(S4: 34.0 s). The figure varies by several seconds from run to run, and
the 40 s is met with little room.

Own checks
~~~~~~~~~~

All passed in S6, each with its damaged-input counterpart rejected, in the
order ``make signoff`` runs them::

    check_floorplan: pass
    check_top_metal: pass
    check_top_metal: rejected as expected (2 failures)
    SCAN PASS
    scan_shift_sim: damaged netlist rejected as expected (chains 0 7 swapped, both return wrong bits)
    RESET PASS
    reset_sim: damaged RTL rejected as expected (bist_done has lost its reset and reads unknown)
    PROOF PASS
    DAMAGE REJECTED: all 5 damaged designs fail their checks, as expected
    CLOCKS slow clk registers pins 6870 arrival min 2.194 mean 2.417 max 2.780 spread 0.586 slew max 0.125 ... over 0.150: 0
    HANDOFF slow func: pass   (and the five other files: pass)
    slow       95     184    +0.011 rpt_data[14]          -0.008 rpt_data[14]
    typ        95     184    +0.010 rpt_data[14]          -0.009 rpt_data[3]
    fast       95     184    +0.012 rpt_data[3]           -0.012 rpt_data[3]
    MODEL CHECK PASS: model and flat netlist within 0.020 ns at slow, typ, fast
    DAMAGE REJECTED: the shifted arc of rpt_valid was found (2 findings)
    DAMAGE REJECTED: the shifted arc of smp_valid was found (2 findings)
    check_views: pass
    check_views: rejected as expected (7 damaged views)
    views-sdc-bad: the damaged smp_* budget was rejected at 26 of 26 sample ports

The worst difference between a hand-off constraint file and the flow's
constraints was 0.001 ns over the six files, with no violation. The views,
the hand-off constraints and the chip-level table are the same as S5's to
the last printed digit, and the views differ from S4's by at most 2 ps in
the hand-off slacks (doc/integration.rst quotes S6).

Release run
~~~~~~~~~~~

``signoff run signoff/maumee_brx.toml --release --out
build/signoff-release`` ran on S6's build in the same clone, with the
``runs/signoff.csv`` that S6's ``--record`` had written, and took 17
minutes::

    PASS  bench        9 of 9 items passed, 33 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  drc          3 of 3 items passed, 930 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS maumee_brx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's 18 main figures with S6's and found
every one equal. The release run's DRC ran 590 of the kit's rules (no
marker), S6 all 862 (no marker), and neither checked density, because the
GDS has no fill.

The bench took 41.6 s of processor time in the release run, over the 40 s
that the bench is held to (sign-off notes it and does not fail on it).
Three OpenSTA sessions of the integration measurements ran beside its
first two minutes. In S6, with nothing else running, it took 36.6 s.

``runs/signoff.csv`` is S6's record, committed after the release run.

.. image:: s6_routed.png
