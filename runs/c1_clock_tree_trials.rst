C1: clock tree trials on the gated placement
============================================

With the register-bank gates in the RTL (commit bd83cce, merged in
2147b39), we built the tree again and again on one placement and judged each
try after the tree, before routing. The placement is run C0
(``make cts`` on commit 175c960, the queue placed as an array of entry
tiles). Each trial copied C0's ``3_place.odb`` and ran the flow's clock tree
stage (``do-cts``, which includes ``pre_cts.tcl`` and ``post_cts.tcl``) at
the commit named, then ``make clock-report``, ``make clock-tree-report`` and
a power estimate: OpenSTA's ``report_power`` at typical with placement
parasitics and the workload activity of S6, which names most nets of this
netlist but not the new gate enables, so the gated groups are only
indicative. The same estimate on S6's final database gave 64.6 mW and
30.5 mW for the clock group, against sign-off's 64.69 and 30.48 mW.

Figures are at slow, estimated, for the registers of ``clk``.

=====  ========  ===================================================  ========  ========  ==========  ========  ==========
Trial  Commit    Tree and balance                                     Mean      Spread    Slew over   Clock     Setup
                                                                      (ns)      (ns)      150 ps      (mW)      (ns)
=====  ========  ===================================================  ========  ========  ==========  ========  ==========
A      72dccda   builder's balancing, buffer every 100 um, balance    5.078     0.766     349         14.6      -1.721
                 with 800 um reach
B      72dccda   as A, buffer every 200 um                            4.778     0.718     356         14.7      -0.294
C      3c305c4   as A, ``-no_insertion_delay``                        3.525     1.739     742         13.7      -0.158
D      3c305c4   as C, 200 um                                         3.173     1.546     734         13.5      -0.106
E      72a1e7e   as D, early gates hung on later nets                 2.989     0.991     406         13.5      -0.073
G      ed62979   as B, delay stages end in ``sg13g2_buf_4``           4.780     0.722     0           14.7      -0.274
H      8f9f693   as G, leaves balanced twice                          4.784     0.650     0           15.1      -0.286
I      70f0ce2   as G, tap reach 1500 um, leaves once                 4.778     0.491     0           15.0      -0.274
J      70f0ce2   as I, leaves twice                                   4.782     0.503     0           15.4      -0.286
L      acafbb3   as I, window 0.08 ns                                 4.816     0.501     0           15.3      -1.064
M      acafbb3   as I, without the builder's balancing                2.988     0.934     0           14.3      -0.097
N      patch     as M, with a closest-tap fallback                    2.990     1.045     0           14.4      -0.079
O      patch     as I, with a closest-tap fallback                    4.779     0.525     0           15.0      -0.274
P      patch     as I, a buffer at every gate whose loads see over    4.801     0.583     0           n/a       n/a
                 0.1 ns, tap buffers at least ``sg13g2_buf_4``
Q      patch     as P, gate buffers only over 0.25 ns (2 gates)       4.789     0.584     0           n/a       n/a
R      bfcbb6b   as I, root buffer ``sg13g2_buf_8``                   4.634     0.443     0           12.7      -0.255
=====  ========  ===================================================  ========  ========  ==========  ========  ==========

The setup column is the flow's worst slack after the repair in
``post_cts.tcl``, with ``scan_en`` and ``test_mode`` free as the flow leaves
them.

What we learned:

- The tree builder's own balancing of gated branches delays the whole
  register tree to match the deepest gated subtree. The gates behind
  ``u_cg_det`` (traceback bits and report) sit 13 stages down, so the
  register mean moved from 3.1 to 4.8 ns (A, B against D).
- Without that balancing (C to E) the gates behind ``u_cg_det`` and
  ``u_cg_fmt`` arrive up to 1.8 ns late, and no earlier net exists inside
  their parent's branch, so the balance step cannot pull them back. We
  kept the builder's balancing.
- Most slews over 150 ps came from ``sg13g2_buf_2`` delay stages driving
  eight registers (A, B). With ``sg13g2_buf_4`` there, none was left (G).
- The late leaves that remained sat in the north-east corner beside
  ``u_slot0`` and ``u_cor_hist``, more than 800 um from any early enough
  tree point. A reach of 1500 um took the spread from 0.65 to 0.49 ns (H
  against I). A second pass of the leaves gained nothing (J).
- Each queue entry's gate drives its 41 flops through about six leaf
  buffers, and its subtree takes 0.55 to 0.77 ns at slow. Five entries
  stayed 0.25 to 0.3 ns late in I, with no tap early enough inside 1500 um.

- A fallback that takes the tap coming closest when none falls in the
  window (a patch on acafbb3, not kept) halved M's spread when applied to
  its already balanced tree, but on a fresh tree it did worse than without
  it (N against M's 0.934 ns after a single application, O against I).
  Without the builder's balancing the register mean is 1.8 ns lower (M), so
  that route is worth pursuing once the gates behind ``u_cg_det`` and
  ``u_cg_fmt`` can be pulled back.

- Run S8 showed ``u_cg_fmt`` driving its subtree with 0.65 ns of slew and
  a balance tap of ``sg13g2_buf_2`` with 0.15 ns. A buffer at the gate and
  stronger taps (P, Q, patches on 257b13f, not kept) moved more gates in the
  balance and left a larger spread after the tree than I.

- The tree builder uses its root buffer at the root of every gated subtree
  as well. With ``sg13g2_buf_8`` there instead of ``sg13g2_buf_16`` (R, run
  after S8) the estimated spread was 0.443 ns and the clock group 12.7 mW.
  We routed R as far as the routed repair stage. On its extracted routed
  database (slow SPEF of the repair stage, before repair) the registers
  spread by 1.203 ns, against 1.176 ns for S8 measured the same way, so the
  smaller root buffer does not answer the spread after routing.

Trial I became the flow of run S8. Its estimate after the tree is still over
the final target of 0.35 ns. In S6 the spread fell from 0.691 ns after the
tree to 0.586 ns on the final layout.
