K1 to K6: clock balance on the routed database
===============================================

These trials ran the routed repair stage (``make repair-routed``, 8 threads)
on run S8's routed database before its repair (``5_route_before_repair.odb``
of S8, commit 62daaae), each from a clean clone of the commit named, to take
S8's register arrival spread of ``clk`` (1.176 ns at slow, extracted) below
the limit of 0.35 ns. The flow is deterministic at a fixed thread count, so
run S9's database before its repair is expected to be S8's, and these trials
preview S9's repair rounds. "Predicted" is the timer's figure at the end of
the clock balance (extracted parasitics, new nets without wire); "extracted"
is the next round's extraction of the rerouted database. Spreads are at
slow, over the 6,870 ``clk`` registers, with the repair stage's capacitance
scaling of 1.12.

=====  ==========  =====  =========  =========  =========  =========
Trial  Commit      Round  Predicted  Extracted  Setup      Hold
=====  ==========  =====  =========  =========  =========  =========
K1     (a)         1      0.393 ns   0.607 ns   -0.118 ns  -0.097 ns
K1     (b)         2      0.520 ns   0.523 ns   +0.056 ns  +0.037 ns
K2     d87b87a     1      0.358 ns   0.688 ns   -0.007 ns  -0.214 ns
K3     998c623     1      0.358 ns   0.695 ns   +0.171 ns  -0.222 ns
K3     998c623     2      0.353 ns   0.418 ns   -0.121 ns  -0.019 ns
K3     998c623     3      0.332 ns   0.536 ns   -0.129 ns  +0.026 ns
K4     2da51c8     1      0.369 ns   0.827 ns   +0.211 ns  -0.255 ns
K5     2fabf83     1      0.369 ns   0.775 ns   +0.197 ns  -0.184 ns
K5     2fabf83     2      0.350 ns   0.484 ns   +0.141 ns  -0.025 ns
K5     2fabf83     3      0.368 ns   0.429 ns   +0.038 ns  -0.007 ns
K6     (c)         3      0.405 ns   0.456 ns   +0.132 ns  -0.015 ns
=====  ==========  =====  =========  =========  =========  =========

(a) The first version, before d87b87a: window 0.28 ns, no removal of stages.
(b) The same database after K1's first round, with removal of this stage's
own stages added; the window could not close because ``u_det.u_trace``'s
late registers sat behind stages of the balance after the tree, which that
version could not remove.

(c) K5's second-round database with 2fabf83's balance, except that each
new stage's net carried 8 fF of wire in the prediction (``set_load``). Not
committed: the prediction was closer (0.05 ns against 0.06 ns) and the
result wider.

K4 ran on 8 threads, K5 and K6 on 4 beside run S9.

Setup and hold are the repair stage's own worst figures with both corners
loaded and both modes free, not sign-off's. Read in ``func`` at slow alone,
K3's second round gave +0.075 ns, on ``rpt_ready`` to
``u_fmt.report_count[10]``, with ``report_count`` clocked 0.2 ns after the
register mean.

What routing moved
------------------

Each round writes its predicted arrivals (``clock_eco_N.txt``). Against the
next extraction:

- First round (K3's prediction against K2's extraction, the same edits but
  three ``report_count`` stages): 0.119 ns later on average, 0.068 ns rms
  about that. The detector's registers came out 0.24 ns later, the
  formatter's and the queue's 0.10 ns, the channelizer's 0.046 ns. The
  detector's gate ``u_cg_det`` is an ``sg13g2_slgcp_1`` that drives 365 um
  of wire to its subtree's root buffer (0.53 ns of slew there), so its delay
  follows every change in that wire's neighbours.
- Second round (K1): within 0.01 ns for a round of 68 cells.
- Third round (K3): 0.063 ns later on average, 0.039 ns rms. The round added
  stages above trunk-level branches (1,608 registers behind
  ``delaybuf_115_clk``, 1,281 behind ``clkbuf_1_1_0_clk_regs``), whose
  input nets were rerouted, and the correlator's registers came out
  0.10 ns later. Single-register stages of the setup step came out up to
  0.20 ns later (``u_fmt.report_count[11]``).

- First round of K4 (window 0.24 ns): 0.120 ns later on average, 0.084 ns
  rms; the detector's registers 0.25 to 0.30 ns later, the queue's and the
  formatter's about 0.10 ns, the channelizer's 0.04 ns. Traced on
  ``u_det.u_trace.bits[85]``: the round had put a ``sg13g2_buf_2`` ahead of
  ``clkbuf_0_clk_det``, 380 um from the gate ``u_cg_det`` that drives it,
  and the path from the gate's clock pin to that root took 0.78 ns after
  routing (0.60 ns before the round, with the root's own pin there). The
  gated branches are where the prediction fails most: their gates are
  ``sg13g2_slgcp_1`` with long output nets.

- Third round of K5 (only branches of up to 64 registers): 0.036 ns later
  on average, 0.037 ns rms, the detector within 0.01 ns. The seven latest
  registers came out 0.40 ns after their prediction (5.365 ns): they sit
  behind ``clock_balance_tap26538``, an ``sg13g2_buf_16`` that the balance
  after the tree put at (991, 425) um to drive the branch of
  ``clkbuf_leaf_155`` near (880, 995) um, and whose far end sees 0.40 ns
  of slew. The long taps of the
  balance after the tree, up to ``BRX_CLOCK_TAP_REACH`` (1,500 um) away,
  are where routing moves the arrivals most, in every round.

What followed
-------------

- 2da51c8: window 0.24 ns, 0.11 ns inside the limit; the window's end is
  kept after the second pass (it moved by 0.057 ns in K3's third round);
  the routed repair works to a setup margin of 0.25 ns.
- f1ae7ff: the third round changes only branches of up to 64 registers.
  Tried on K1's second-round database (prediction only, not routed), it
  predicted 0.315 ns with 231 stages.
- 9e79ab7: a delay cell ahead of the reset synchronizers (post_cts.tcl),
  for S8's shift-mode removal miss. Run S9's database therefore differs
  from S8's from the tree on, and these trials no longer preview it
  exactly.
- 2fabf83: no stage is added or removed on a net that a clock gate drives.
  Tried on K4's first-round database: 0.348 ns predicted (not routed).
  Trial K5 ran 2fabf83 on S8's database; run S9 is 2fabf83's full run.
- Next: keep the balance taps after the tree short (a reach of a few
  hundred um, or repeaters on the tap wire) so that the routed balance
  starts from a tree whose long wires it does not have to predict.
