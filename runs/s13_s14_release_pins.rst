S13 and S14: release 1.2 candidates, the pins back at release 1.1's places
==========================================================================

S13
---

Run S13 was to be the release run of 1.2: one ``make signoff
SIGNOFF_ARGS=--record`` (8 threads, empty ``HOME``, cleared environment)
from a clean clone of commit 50d33f2, started at the beginning of a session
with ``signoff/pending`` empty. Up to the tree it wrote the same synthesized
netlist and the same tree report as S12, as expected from the same flow
files. It was stopped during detailed routing, for two findings made on
S12's build while it ran.

Pins
~~~~

The plan change of release 1.2 keeps the pin placement of release 1.1, and
the integration notes give its pin spans. The floorplan gives each group of
ports a region, and the pin placer spreads the pins inside it by the
placement. The new placement therefore moved them. On S12's final layout 85
of the 97 signal ports were not at their release 1.1 places:

===========================  ========================  ========================
Ports                        Release 1.1 (S6)          S12
===========================  ========================  ========================
``smp_*``, west edge         y = 223.02 to 302.82      y = 225.54 to 264.18
``rpt_*``, east edge         y = 1102.50 to 1220.94    y = 481.74 to 674.10
south groups A and B         x = 426.72 to 466.08,     same spans, bits in
                             883.68 to 923.04          another order
===========================  ========================  ========================

The flow only checked the edge of each port, so no check had failed. A chip
that routes to release 1.1's pins could not take S12's layout. Commit
354fdfe fixes every port at its release 1.1 place:

- ``flow/pins.tcl`` holds the pin placer's choice in the flow of commit
  79ecd9e, as that flow's io placement step writes it.
  ``make release-pins`` writes it again from that commit (run here at
  8 threads: the file came out unchanged).
- ``flow/scripts/release_pins.tcl`` places every port from it before global
  placement and fails if a port has no single place in the file.
- ``make check-pins`` compares each port of the final layout with the file
  (layer and centre, 1 nm), and CI runs it on the placed design. On S6's
  final layout it passed, on S12's it failed 85 ports, and
  ``check-pins-bad`` rejects a pin moved by one track in memory.

Tree report
~~~~~~~~~~~

``make clock-tree-report-final`` on S12's layout counted 4,663 ``clk``
registers and 61 gates where the final clock report counted 6,871
registers. Its walk from the clock port passed buffers and inverters only,
and stopped at the routed balance's ``sg13g2_dlygate4sd1_1`` stages, so the
41 gates and 2,208 registers behind them were left out of every count of
the final tree reports of S9 to S12. The spread limit was not affected: the
final clock report takes its registers from the timer. Commit ead41ac lets
the walk pass delay cells, names every post-tree stage in the counts, and
makes the report fail when its walk reaches fewer register clock pins than
the timer clocks (``clock-tree-report-bad`` clocks one gate through an AND
gate in memory and is rejected). On S12's layout the report now reaches all
6,871 registers and 104 gates, reads the final clock report's spread
(0.350 ns), and counts 3,408 ``clk`` tree cells: 1,159 ``sg13g2_buf_16``,
321 ``sg13g2_buf_8``, 786 ``sg13g2_buf_4``, 1,131 ``sg13g2_buf_2`` and 11
``sg13g2_dlygate4sd1_1``, of which 843 are routed balance stages. Their
instance powers add up to 14.764 mW, the clock group of S12.

S14
---

Run S14 was one ``make signoff SIGNOFF_ARGS=--record`` (8 threads, empty
``HOME``, cleared environment) from a clean clone of commit 354fdfe, the
first with the pins at their release 1.1 places. Global placement read all
97 ports from ``flow/pins.tcl``, and ``check-pins`` passed on the placed
design. The report port now lies about 560 um further north than in S12.

=====================================  ===============  ===============
Stage (slow, flow's own figures)       S12              S14
=====================================  ===============  ===============
Spread after the tree, estimated       0.587 ns         0.702 ns
Setup / hold after the tree repair     -0.026 / +0.047  +0.004 / +0.039
Spread after detailed routing          1.457 ns         1.372 ns
Setup / hold after detailed routing    +0.157 / -0.408  +0.376 / -0.401
=====================================  ===============  ===============

The routed repair did not converge:

=====  =========  ==========  =========  ===========  ============
Round  Predicted  Extracted   Setup (a)  Hold (a)     Cells (nets)
=====  =========  ==========  =========  ===========  ============
(b)    n/a        1.372 ns    +0.376 ns  -0.401 ns    n/a
1      0.274 ns   1.106 ns    -0.986 ns  -0.373 ns    700 (1,115)
2      0.258 ns   1.129 ns    -0.380 ns  -0.414 ns    1,355 (1,958)
=====  =========  ==========  =========  ===========  ============

(a) The repair stage's own worst figures, both corners loaded and
``scan_en`` and ``test_mode`` free. (b) After detailed routing.

Against the next extraction, round 1's prediction was 0.178 ns late on
average (0.120 ns rms; S12: 0.075 ns), and round 2's 0.156 ns (0.095 ns).
The latest registers were 0.87 to 0.93 ns late, all behind balance taps
whose wire crosses the middle SRAMs. ``u_slot1.rdata[48]``, for example, is
clocked through ``clock_balance_tap26405`` (an ``sg13g2_buf_8`` at y = 454
um below ``u_slot2``) and ``clock_tap_repeater26404`` (an
``sg13g2_buf_4`` at y = 949 um above ``u_slot1``). The repeater was planned
half way and legalized to the far edge of the SRAMs, so the tap drove about
600 um alone, and the repeater's input slew read 0.80 ns extracted. In
``u_mbist.expect_d1[0]``'s branch the same repeater input read 1.12 ns. The
routed balance made these taps stronger, but delayed the rest of the tree
by up to 0.7 ns (five stages above 770 registers) to meet them, and each
reroute moved the new latest branches again. The hold misses that the stage
read are scan shift paths between registers far apart in that spread
(``u_det.burst_stale_count[10]`` to a queue entry, -0.17 ns at fast).

At the end of the tree stage 280 clock buffers saw more than 0.1 ns of
slew at their loads (estimated), among them balance taps and repeaters of
``sg13g2_buf_2`` driving 440 to 490 um at up to 0.34 ns, because the tree's
slew pass runs before the balance step builds the taps. S14 was stopped
during the third round, after its second extraction. Its verdict was never
written; the layout below is the routed database after round 2.

.. image:: s14_routed.png

T15 and T16
-----------

Both trials rebuilt the tree, routing and (T16) the routed repair from
S14's placement (``3_place.odb``, copied), with the flow of commit 354fdfe
and a changed ``flow/scripts/post_cts.tcl``. They are not clean checkouts,
and neither ran sign-off.

T15 ran the tree's slew pass (a buffer of ``sg13g2_buf_2`` to
``sg13g2_buf_8`` whose loads see more than 0.1 ns is made one size
stronger, three rounds) once more after the port register step, over the
taps that the balance had built. It upsized 178, 105 and 42 buffers. The
estimated spread after the tree was 0.676 ns (S14: 0.702 ns). The upsizing
came after the balance, so no pass balanced the stronger taps. The hold
repair at global routing reported 200 inserted buffers (S14: 82), and the
incremental global route after it failed on congestion (GRT-0116) over the
middle SRAMs, where S14 had already needed nine extra iterations.

T16 runs the slew pass inside each balance pass, after its legalization, so
that the next pass balances the stronger taps, and once more after the port
register step. The balance passes upsized 36, 10 and 311 buffers and the
last pass 31.

=========================================  =================  =================
Figure (slow, flow's own)                  S14                T16
=========================================  =================  =================
Spread after the tree, estimated           0.702 ns           0.583 ns
Clock buffers over 0.1 ns slew after it    280                123 (all buf_16)
Hold buffers at global routing (RSZ-0032)  82                 1
Spread after detailed routing              1.372 ns           0.868 ns
Setup / hold after detailed routing        +0.376 / -0.401    +0.271 / -0.104
=========================================  =================  =================

T16's routed repair:

=====  =========  ==========  =========  ===========  ============
Round  Predicted  Extracted   Setup (a)  Hold (a)     Cells (nets)
=====  =========  ==========  =========  ===========  ============
(b)    n/a        0.868 ns    +0.271 ns  -0.104 ns    n/a
1      0.267 ns   0.669 ns    -0.578 ns  -0.114 ns    525 (866)
2      0.236 ns   0.458 ns    +0.231 ns  -0.013 ns    224 (406)
3      0.246 ns   0.335 ns    +0.053 ns  +0.032 ns    549 (812)
4      0.243 ns   0.272 ns    +0.047 ns  +0.036 ns    55 (105)
=====  =========  ==========  =========  ===========  ============

(a) and (b) as above. Round 1's prediction was 0.115 ns late on average
(0.061 ns rms). Its latest registers, ``u_slot1.rdata[50]`` to ``[58]``,
were 0.62 ns later than predicted, behind a repeater of ``sg13g2_buf_16``
below the middle SRAMs that drives their leaf buffer 454 um away across
them; its slew there was 0.094 ns, so the remaining error is the delay of
the routed wire over the SRAMs, not a slow edge.

The last extraction read a register arrival spread of 0.272 ns at slow,
within the limit of 0.35 ns, against S12's 0.330 ns at the same point of
the stage, and ``make check-pins`` passed on T16's routed database. T16
then ran the finish stage and ``make clock-report-final``, which read
0.286 ns at slow (4.354 to 4.639 ns), 0.214 ns at typical and 0.224 ns at
fast, and ``signoff run signoff/maumee_brx.toml --only
parasitics,slack,clocks,electrical`` on that build::

    FAIL  electrical   13 of 19 items passed, 65 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_ring.cfg_copy_clk/X 16 (at most 8)
    PASS  parasitics   3 of 3 items passed, 67 s
    PASS  slack        42 of 42 items passed, 67 s
    PASS  clocks       16 of 16 items passed, 144 s
    figures: period_ns=8.695 setup_slack_ns=0.27119 hold_slack_ns=0.036485

The fanout item failed the same way in all six mode and corner pairs. The
net is the tree builder's own root of the subtree behind
``u_ring.u_cg_cfg_copy``, with 16 buffers on it, and S14's tree had it
too (S12's drove 8). Commit 648761a splits every clock net that a buffer
drives with more than 8 loads into groups of at most 8 behind an
``sg13g2_buf_16`` each, right after the tree is built. On T16's tree
database it split this net into two groups of 8 and left no clock net over
8; no flow run has used it yet. The other classes of sign-off (power,
DRC, LVS, the bench and the rest) were not run on T16. The register spread
of ``ring_clk`` at slow read 0.798 ns (S12: 0.555 ns), which has no limit
of its own but enters the port skew of the ring's ports; the clocks class,
which holds port skew, passed. Commit f659564 makes
T16's tree step the flow's (with its comment reworded). Neither it nor
648761a has been run from a clean checkout: the next full run is the
first, and it is also the release candidate.

.. image:: t16_routed.png

T17
---

T17 ran the tree and global routing from S14's placement with the flow of
commit 67a2a7a, which holds both tree changes. The split gave
``clknet_0_u_ring.cfg_copy_clk`` two groups of 8, and no clock net had more
than 8 loads after the tree. The estimated spread after the tree was
0.583 ns, as in T16, and global routing ended without overflow, but its
hold repair found 245 endpoints (T16: 202) and reported 168 inserted
buffers (T16: 1), mostly on scan inputs. Detailed routing and the routed
repair were not run.
