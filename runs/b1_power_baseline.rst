B1: power baseline of release 1.1
=================================

Before any change for release 1.2 we measured where the power of release
1.1 goes. Every figure below comes from run S6 (commit 79ecd9e): sign-off's
power check on its final database (``6_final.odb`` with sign-off's typical
SPEF and the workload's activity, mode ``func``, corner
``typ_1p20V_25C``) and ``make clock-tree-report`` at commit d5f986a and
later, run on the same database with the S6 SPEF
(``flow/scripts/report_clock_tree.tcl``). The tree report was not part of
S6 itself.

Power by group
--------------

=====================  ========
Group                  mW
=====================  ========
Total (``power_mw``)   64.69
Clock                  30.48
Sequential             24.39
Combinational          3.11
Macro                  6.71
Internal               52.04
Switching              12.63
Leakage                0.015
=====================  ========

Release 1.0 (S1) gave 30.6 mW of its 64.8 mW in the clock group. The tree
report counts 2,158 cells on the clock network of S6, buffers, dummy loads
and gates of both clocks, and their instance powers in sign-off's table
(``power/instances.tsv``) add up to 30.484 mW, the clock group exactly.

The 20 cells that draw the most in the clock group:

=============================  ================  ========
Instance                       Cell              mW
=============================  ================  ========
clkbuf_7_104_0_clk_regs        sg13g2_buf_16     0.0889
clkbuf_7_109_0_clk_regs        sg13g2_buf_16     0.0801
clkbuf_7_105_0_clk_regs        sg13g2_buf_16     0.0770
clkbuf_7_107_0_clk_regs        sg13g2_buf_16     0.0724
clkbuf_7_106_0_clk_regs        sg13g2_buf_16     0.0712
clkbuf_7_110_0_clk_regs        sg13g2_buf_16     0.0706
clkbuf_7_111_0_clk_regs        sg13g2_buf_16     0.0633
port_clock_tap31180            sg13g2_buf_16     0.0604
clkbuf_7_108_0_clk_regs        sg13g2_buf_16     0.0562
clkbuf_7_103_0_clk_regs        sg13g2_buf_16     0.0544
wire31118                      sg13g2_buf_16     0.0538
clkbuf_7_122_0_clk_regs        sg13g2_buf_16     0.0519
clkbuf_7_127_0_clk_regs        sg13g2_buf_16     0.0516
clkbuf_7_65_0_clk_regs         sg13g2_buf_16     0.0504
clkbuf_7_61_0_clk_regs         sg13g2_buf_16     0.0504
clkbuf_7_48_0_clk_regs         sg13g2_buf_16     0.0490
delaybuf_4_clk                 sg13g2_buf_16     0.0480
clkbuf_7_37_0_clk_regs         sg13g2_buf_16     0.0478
clkbuf_7_36_0_clk_regs         sg13g2_buf_16     0.0476
clkbuf_7_123_0_clk_regs        sg13g2_buf_16     0.0466
=============================  ================  ========

No single cell dominates. The clock group is spread over about 1,600
``sg13g2_buf_16``, which the tree builder chose for every level because no
buffer list was given, and over its dummy loads.

Clock tree of release 1.1
-------------------------

==================================  ==========================================
Cells                               ``clk`` / ``ring_clk``
==================================  ==========================================
Tree buffers                        1,478 / 118, all ``sg13g2_buf_16``
Dummy loads (``clkload*``)          536 / 23: 386 inverters (inv_1 to inv_16),
                                    86 buf_8, 63 buf_16, one buf_1 on ``clk``
Clock gates                         3 (``u_cg_det``, ``u_cg_fmt``,
                                    ``u_cg_bist``) / 0
Post-tree patches, all buf_16       33 distant-sink buffers, 8 SRAM clock
                                    buffers and 8 SRAM taps, 5 port register
                                    buffers and 5 taps / 2 distant-sink buffers
Stages to a register                13 to 18 (mean 16.7) / 9 to 10
==================================  ==========================================

Arrival at the register clock pins, from the S6 final clock report:

=======  ==================================  ==============  ===============
Corner   ``clk`` min / mean / max (ns)       Spread (ns)     Worst slew (ps)
=======  ==================================  ==============  ===============
slow     2.194 / 2.417 / 2.780               0.586           125
typ      1.454 / 1.589 / 1.911               0.457           88
fast     1.033 / 1.128 / 1.423               0.391           71
=======  ==================================  ==============  ===============

``ring_clk`` spreads by 0.351, 0.268 and 0.219 ns. The SRAM clock pins
arrive 1.303 ns (slow mean) after the clock port, 1.1 ns ahead of the
registers.

The gates at slow: ``u_cg_det`` (1,276 registers, 11 stages below it) at
-0.050 ns from the register mean, ``u_cg_fmt`` (398, 5 stages) at +0.171 ns
and ``u_cg_bist`` (49, 6 stages) at +0.114 ns.

What follows for release 1.2
----------------------------

- The leaves and inner levels need no ``sg13g2_buf_16``. On the S6
  placement, a tree built with ``sg13g2_buf_4`` leaves, ``sg13g2_buf_2`` to
  ``sg13g2_buf_8`` inside, ``sg13g2_buf_16`` at the root and no dummy loads
  gave an estimated clock group of 15.0 mW against 31.7 mW for the S6 tree
  estimated the same way (workload activity, placement parasitics). The
  same estimate on the final S6 database gave 30.5 mW, as sign-off did.
- That tree arrives later (mean 3.14 ns at slow against 2.96 ns for the S6
  tree at the same stage) and spreads by 0.80 ns, so it needs the balance
  step after the tree.
- The sequential group holds the clock pins of 7,383 flops. The queue and
  latency banks, about 2,960 flops on the free clock, are the first to gate.
