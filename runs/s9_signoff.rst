S9: full run of release 1.2 with the clock balance on the routed database
=========================================================================

Run S9 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 2fabf83 (empty HOME, 8 threads, 07:35 to 09:50, 2.3 hours). Against S8 it adds
the clock balance on the routed, extracted database (three rounds in the
routed repair stage, ``flow/scripts/clock_balance_routed.tcl``), a setup
margin of 0.25 ns in the routed repair, and a delay cell ahead of the reset
synchronizers. Five earlier starts of the same run, at d87b87a, 998c623,
2da51c8, f1ae7ff and 9e79ab7, were stopped before their routed repair when
a change came out of the trials K1 to K5
(``runs/k1_routed_clock_balance.rst``).

Setup and shift-mode removal now pass at every corner, and both power
targets are met. The register arrival spread of ``clk`` at slow is 0.410 ns
against 0.35 ns, and setup at slow is +0.044 ns against the goal of
+0.2 ns, so release 1.2 is not signed off.

Sign-off's verdict::

    FAIL  slack        42 of 44 items passed, 90 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row maumee_brx:slack:setup/func/slow_1p08V_125C: remove the row
            fail pending/removal/shift/*: nothing fails under the pending row maumee_brx:slack:removal/shift/*: remove the row
    SIGNOFF FAIL maumee_brx (not signed off): 27 passed; failed: slack; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The slack class failed only on the two rows that S8 had left in
``signoff/pending`` and that S9 no longer needed; they are removed since.
The goals class is open on its pending row::

    setup_slack_func_slow_1p08V_125C_ns fail 0.04443 (at least 0.2)
    clock_power_mw pass 15.48 (at most 17)
    power_mw pass 35.781 (at most 47)
    note: sequential_power_mw = 10.538, with no bound

The final clock report::

    CLOCKS slow clk registers pins 6870 arrival min 4.914 mean 5.066 max 5.324 spread 0.410 ...
    CLOCKS slow clk registers spread 0.410 over the limit of 0.350: FAIL
    CLOCKS typ clk registers pins 6870 arrival min 3.161 mean 3.262 max 3.438 spread 0.277 ...
    CLOCKS fast clk registers pins 6870 arrival min 2.172 mean 2.266 max 2.436 spread 0.264 ...

The routed repair, round by round (the repair stage's own extraction, with
both corners loaded and both modes free)::

    REPAIR setup -0.148 ns hold -0.325 ns slew and capacitance 0 clk spread 1.203 ns: repair
    CLOCK ECO after: 85 branches delayed with 129 cells; ... spread 0.363 ns
    REPAIR setup -0.389 ns hold -0.076 ns slew and capacitance 0 clk spread 0.708 ns: repair
    CLOCK ECO after: 71 branches delayed with 112 cells; ... spread 0.342 ns
    REPAIR setup 0.108 ns hold -0.036 ns slew and capacitance 0 clk spread 0.533 ns: repair
    CLOCK ECO after: 136 branches delayed with 141 cells; ... spread 0.323 ns
    REPAIR setup -0.035 ns hold 0.039 ns slew and capacitance 0 clk spread 0.415 ns: repair

Cause
-----

Each round brought the predicted spread to 0.32 to 0.36 ns, and each
reroute moved it out again, by 0.35, 0.19 and 0.09 ns. On sign-off's own
slow parasitics 98% of the ``clk`` registers lie within 0.29 ns (1st to
99th percentile, 5.047 to 5.341 ns); the outliers are the latest register
``u_fmt.report_count[11]`` (5.449 ns), which the setup step of the balance
delayed on its own, four ``desc_data`` registers of the queue head
(5.399 ns) and, at the early end, the correlator registers behind
``clock_eco_buf28307`` (5.034 ns). The trials on S8's database traced the
largest moves to the long balance taps that the step after the tree leaves
(up to ``BRX_CLOCK_TAP_REACH``, 1,500 um, driven from one end) and to the
``sg13g2_slgcp_1`` gates that drive long nets: every change on or next to
such a net moves the branches behind it by 0.1 to 0.4 ns against the
prediction. Keeping those taps short, so that the routed balance starts
from a tree without long single-driver clock wires, is the next step.

Setup at slow is +0.044 ns on ``rpt_ready`` to ``u_fmt.report_count[10]``,
which has 3.3 ns of logic after the 4.3 ns input budget; the registers are
clocked up to 0.27 ns after the register mean, which is as late as the
spread allows. The path is a ripple increment with ``rpt_ready`` at its
start.

The delay cell ahead of each reset synchronizer took shift-mode removal at
fast from -0.077 ns (S8) to +0.336 ns.

Against S6 and S8
-----------------

Sign-off figures unless marked. The spread comes from ``make
clock-report-final``, the tree counts from ``make clock-tree-report-final``
(``TREE slow clk`` line).

==============================  =========================  =====================  =========================
Class                           S6 (79ecd9e, release 1.1)  S8 (62daaae)           S9 (2fabf83)
==============================  =========================  =====================  =========================
Setup, slow, ``func``           +0.606 ns                  -0.060 ns              +0.044 ns (goal +0.2)
Hold, worst                     +0.059 ns (fast)           +0.033 ns (fast)       +0.029 ns (fast)
Removal, worst                  +0.101 ns (shift, fast)    -0.077 ns (shift)      +0.261 ns (func, fast)
Capacitance                     0 over, 289.3 fF of 300    0 over                 0 over, 273.1 fF of 300
Clock-pin slew, typ             88 ps                      84 ps                  79 ps
Port skew ``clk``, slow         0.209 ns                   0.397 ns               0.273 ns
Register spread ``clk``, slow   0.586 ns                   1.171 ns               0.410 ns (limit 0.35)
Register spread, typ / fast     n/a                        0.766 / 0.584 ns       0.277 / 0.264 ns
Insertion ``clk``, slow, mean   2.417 ns                   4.286 ns               5.066 ns
IR drop VDD / VSS               0.205 / 0.150%             0.141 / 0.165%         0.135 / 0.172%
Antenna                         pass, 105 diodes           pass, 89 diodes        pass
DRC (862 rules)                 0                          0                      0
Power, total                    64.69 mW                   34.46 mW               35.78 mW
Clock group                     30.48 mW                   14.16 mW               15.48 mW
Sequential group                24.39 mW                   10.54 mW               10.54 mW
Combinational group             3.11 mW                    3.06 mW                3.05 mW
Macro group                     6.71 mW                    6.71 mW                6.71 mW
Internal / switching            52.04 / 12.63 mW           25.35 / 9.10 mW        26.48 / 9.28 mW
Leakage                         0.015 mW                   0.014 mW               0.015 mW
Logic cells                     39,888                     32,250                 32,250
Placed cells                    57,105                     49,118                 49,518
Cell area, utilization          961,126 um2, 59.7%         894,857 um2, 57.6%     900,253 um2, 57.7%
Bench processor time            36.6 s                     90.4 s                 79 s
Gate-level simulation           pass (909 s)               pass (2,406 s)         pass (2,220 s)
Mutants                         26 of 30, 16 of 20         28 of 30, 17 of 20     28 of 30, 17 of 20
Coverage, lines / branches      99.8 / 99.4%               99.8 / 99.4%           99.8 / 99.4%
==============================  =========================  =====================  =========================

The clock tree report of S9's final layout counts 2,049 ``clk`` buffers
(820 ``sg13g2_buf_16``, 229 ``sg13g2_buf_8``, 571 ``sg13g2_buf_4``, 429
``sg13g2_buf_2``) and no dummy load. The routed balance added 382 stages
over its three rounds (129, 112 and 141,
and 83 stages of earlier rounds removed again); the delay cells among them
(``sg13g2_dlygate4sd1_1``) are not in that count. The clock group is
1.3 mW above S8's, with those stages added.

Own checks
----------

- Passed: ``check-floorplan``, ``check-top-metal`` and its damaged
  counterpart, the scan shift simulation through all eight chains
  (``SCAN PASS``) and its damaged counterpart, the four-state reset
  simulation and its counterpart, the survivor proofs (``PROOF PASS``) and
  their counterpart, ``clock-report-final-bad`` (the damaged layout read
  1.982 ns and was rejected), ``clock-tree-report-final``.
- Failed: ``clock-report-final`` (spread 0.410 ns against 0.35 ns).
- Passed: ``make views``. The hand-off constraints match the flow's
  within 0.002 ns at every corner and mode, ``check_views`` passed, and the
  models match the flat netlist at chip level within 0.005 ns at slow, typ
  and fast (``MODEL CHECK PASS``); the damaged views, the damaged
  ``smp_*`` budget (26 of 26 ports) and the shifted model arcs were
  rejected. ``clk_io`` is 5.162, 3.262 and 2.224 ns at slow, typ and fast.
- Passed: the stale-chain bench (``STALE PASS``), ``gate-banks``
  (``GATES PASS``) and their damaged counterparts.

With the two stale rows removed from ``signoff/pending``, ``signoff run
signoff/maumee_brx.toml --only slack,goals`` on S9's build (into its own
folder, after the run) gave ``PASS  slack  42 of 42 items passed``. Its
goals class failed, because a run without the power class measures no
power figures, besides the open setup goal; the power goals are judged by
the full run above.

Layout
------

``runs/s9_routed.png`` is the final layout of S9 (``make picture`` script
on ``6_final.odb``).
