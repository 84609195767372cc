S7 and S8: first full runs of release 1.2
=========================================

Run S8 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 62daaae (empty HOME, 8 threads), the first full run with the
register-bank gates, the queue array and the lean clock tree. It met both
power targets with room (34.5 mW in total, 14.2 mW in the clock group) and
failed on the spread of the clock tree. Run S7 was the same at commit
8f9f693, with the tap reach of trial H in run C1. We stopped it after the
tree (estimated spread 0.653 ns) once trial I had given 0.491 ns.

Sign-off's verdict::

    FAIL  slack        39 of 42 items passed, 120 s
    FAIL  goals        9 of 10 items passed, 0 s
    SIGNOFF FAIL maumee_brx (not signed off): 27 passed; failed: slack, goals; not applicable: frozen, rebuilt, levels, faults, record

The misses::

    setup/func/slow_1p08V_125C fail -0.060486 ns (at least 0), rpt_ready to u_fmt.report_count[11]$_DFFE_PN0P_/D; 2 of 16081 endpoints miss
    removal/shift/typ_1p20V_25C fail -0.030194 ns (at least 0), rst_n to u_rst_sync.stage1$_DFF_PN0_/RESET_B; 2 of 1193 endpoints miss
    removal/shift/fast_1p32V_m40C fail -0.076533 ns (at least 0), rst_n to u_rst_sync.stage1$_DFF_PN0_/RESET_B; 2 of 1193 endpoints miss
    setup_slack_func_slow_1p08V_125C_ns fail -0.060486 (at least 0.2)
    clock_power_mw pass 14.155 (at most 17)
    power_mw pass 34.461 (at most 47)
    note: sequential_power_mw = 10.536, with no bound

The final clock report::

    CLOCKS slow clk registers pins 6870 arrival min 3.826 mean 4.286 max 4.998 spread 1.172 ...
    CLOCKS slow clk registers spread 1.171 over the limit of 0.350: FAIL

Cause
-----

The tree of release 1.2 is built from small buffers, and the tree builder
balances about a hundred gated branches against the register tree by
delaying the whole register tree. The balance step after the tree brought
the estimated spread to 0.491 ns, but the step's taps are long wires driven
by small buffers, and the estimate of 0.2 ns per mm was far from the
extracted delay. After routing the ``clk`` registers spread by 1.17 ns at
slow, twice release 1.1's 0.59 ns.

We compared the arrival of every ``clk`` register on the final database
(its own SPEF, slow) with the estimate after the tree (``4_cts.odb``). The
mean fell from 4.778 to 4.285 ns, and each register's offset from the mean
changed by -0.34 to +0.27 ns (1st to 99th percentile). The registers behind
the gates inside the detector and the formatter came out early: 514 of
``u_det.u_trace`` and 269 of the formatter's FIFO words arrive more than
0.25 ns before the mean, and ``u_fmt.report_count`` with them. Late by as
much are 205 queue flops and the 76 of ``u_ring.cfg_copy``. These are the
gated subtrees that the balance step moved through long taps, whose delay
the placement estimate got wrong in both directions. The estimate from S8's global route (``estimate_parasitics
-global_routing`` on ``5_1_grt.odb``, run after S8) gave the same picture as
the placement estimate (mean 4.781 ns, spread 0.489 ns), so the error
arises with detailed routing and extraction: each register's offset moved
by 0.16 ns (rms) between the estimate and the extracted layout. A balance
measured on the extracted routed database, or clock wires calibrated
against extraction, is the next step.

Both timing misses follow from that spread. Port budgets count from the
register mean (4.157 ns at slow). ``u_fmt.report_count`` sits behind
``u_cg_fmt`` and is clocked about 0.45 ns before the mean, so the path from
``rpt_ready``, which had 1.10 ns of slack in S6, misses by 0.060 ns. In
shift mode the reset synchronizer is clocked late against the earliest
registers, so the removal check of ``rst_n`` misses by up to 0.077 ns.

The power recovery itself works. The clock group fell from 30.48 to
14.16 mW, the sequential group from 24.39 to 10.54 mW, and the total from
64.69 to 34.46 mW.

Against S6
----------

Sign-off figures unless marked. The spread, insertion and buffer counts come
from ``make clock-report-final`` and ``make clock-tree-report-final``.

==============================  =========================  =========================
Class                           S6 (79ecd9e, release 1.1)  S8 (62daaae)
==============================  =========================  =========================
Setup, slow, ``func``           +0.606 ns                  -0.060 ns
Hold, worst                     +0.059 ns (fast)           +0.033 ns (fast)
Removal, worst                  +0.101 ns (shift, fast)    -0.077 ns (shift, fast)
Capacitance                     0 over, 289.3 fF of 300    0 over
Clock-pin slew, typ             88 ps                      84 ps
Port skew ``clk``, slow         0.209 ns                   0.397 ns
Register spread ``clk``, slow   0.586 ns                   1.171 ns (limit 0.35)
Insertion ``clk``, slow, mean   2.417 ns                   4.286 ns
IR drop VDD / VSS               0.205 / 0.150%             0.141 / 0.165%
Antenna                         pass, 105 diodes           pass, 89 diodes
DRC (862 rules)                 0                          0
Power, total                    64.69 mW                   34.46 mW
Clock group                     30.48 mW                   14.16 mW
Sequential group                24.39 mW                   10.54 mW
Combinational group             3.11 mW                    3.06 mW
Macro group                     6.71 mW                    6.71 mW
Internal / switching            52.04 / 12.63 mW           25.35 / 9.10 mW
Leakage                         0.015 mW                   0.014 mW
Logic cells                     39,888                     32,250
Placed cells                    57,105                     49,118
Clock gates                     3                          103
``clk`` tree buffers            1,478 (all buf_16)         2,571 (1,130 buf_16,
                                and 536 dummy loads        310 buf_8, 790 buf_4,
                                                           341 buf_2), no dummy load
Bench processor time            36.6 s                     90.4 s
Gate-level simulation           pass (909 s)               pass (2,406 s)
Mutants                         26 of 30, 16 of 20         28 of 30, 17 of 20
Coverage, lines / branches      99.8 / 99.4%               99.8 / 99.4%
==============================  =========================  =========================

Of the ``clk`` tree buffers of S8, 733 were added after the tree: 236
balance taps, 393 delay stages, 88 distant-sink buffers, 8 SRAM clock
buffers and 8 SRAM taps. The slew pass made 276 others one size stronger.
The 1,130 ``sg13g2_buf_16`` are mostly the roots and upper levels of the
gated subtrees, because the tree builder uses its root buffer for every
gated net too, and 164 delay buffers of its balancing. A gated root of
``sg13g2_buf_16`` is a heavy load on the weak ``sg13g2_slgcp_1`` that
drives it, so a smaller root buffer is the next change to try. At
typical the ``clk`` registers arrive at 2.761 ns (mean) with 0.766 ns of
spread, at fast at 1.920 ns with 0.584 ns.

Own checks
----------

- Passed: ``check-top-metal`` and its damaged counterpart, the scan shift
  simulation through all eight chains (``SCAN PASS``) and its damaged
  counterpart, the four-state reset simulation and its counterpart, the
  survivor proofs (``PROOF PASS``, five damaged designs rejected),
  ``clock-report-final-bad``, ``clock-tree-report-final``, ``views-bad``
  (7 damaged views and the damaged ``smp_*`` budget rejected), the
  stale-chain bench (``STALE PASS``) and its counterpart, and ``gate-banks``
  (``GATES PASS``) and its counterpart.
- Failed: ``clock-report-final`` (spread 1.171 ns against 0.35 ns).
- Failed: ``make views``. Its comparison of the hand-off constraints with
  the flow's reported the same setup and removal misses as sign-off and
  stopped the target, so ``check_views`` and the chip-level model check did
  not run on S8.
- Failed: ``check-floorplan``, on the starting utilization (49.6% against
  the 53% the outline was sized for). The bank gates removed hold
  multiplexers, so the fixed die holds less logic. Commit acafbb3 lets the
  utilization fall below 53%. That script, run afterwards on S8's placed
  database, passed.

Other findings
--------------

- The antenna loop after detailed routing added 13 diodes in one round and
  stopped when ``check_antennas`` found no violation
  (``Antenna round 1: 13 diodes added, 0 nets in violation``). Release 1.1
  routed five times there.
- The routed repair stage found setup at -0.273 ns and hold at -0.303 ns
  after extraction and repaired 249 cells.
- The bench's five runs took 90.4 s of processor time against 36.6 s in S6.
  Each gate is a derived clock in simulation. Sign-off's note:
  ``the runs took 90 s in all; over 40 s makes gatesim and mutants slow``.
  Gate-level simulation took 2,406 s (909 s in S6) and the mutants
  1,807 s (950 s).

![routed layout of run S8](s8_routed.png)
