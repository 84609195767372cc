S10 and S12: release 1.2 candidates with the report counter split and the routed balance reworked
================================================================================================

S10
---

Run S10 was one ``make signoff SIGNOFF_ARGS=--record`` (8 threads, empty
``HOME``, cleared environment) in a clone of commit 08ff294. During its
detailed routing, before the routed repair stage began, the clone was
fast-forwarded to commit 3e05958. The commits between change only
``flow/scripts/clock_balance_routed.tcl``, the round loop of the
``Makefile`` (read again by the sub-make of the repair stage) and
documents, so synthesis, placement, the tree and routing are 08ff294's and
the repair rounds are 3e05958's. S10 is therefore not a clean checkout of
one commit, and it was never a release candidate; it previews the changes
of 1f3b789, 08ff294 and 3e05958. A second run, S11, from a clean clone of
3e05958, wrote the same figures as S10 up to its first repair round and was
stopped once S10 had failed.

Its verdict::

    SIGNOFF FAIL maumee_brx (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record

What changed against S9
~~~~~~~~~~~~~~~~~~~~~~~

- 1f3b789: the report counter is ``count_pending`` plus a gated
  ``count_total``. ``rpt_ready`` no longer reaches the increment's carry,
  and the formatter's registers dropped out of the setup list: S10's worst
  setup path at slow is elsewhere (below). Mutants drew the same 50 as in
  S9 with the same verdicts: 28 of 30 and 17 of 20, survivors 3, 27, 90,
  97 and 99.
- 08ff294: 17 gates got an ``sg13g2_buf_8`` behind them, and 103 repeaters
  cut the balance taps longer than 400 um. The estimated spread after the
  tree was 0.584 ns (S9: 0.491 ns); the tree's mean insertion fell from
  4.77 to 4.18 ns at slow (estimated).
- 3e05958: the routed balance may take a branch past the window's start,
  the setup step stops at the window's end, and four rounds run.

Routed repair rounds
~~~~~~~~~~~~~~~~~~~~

=====  =========  ==========  =========  ===========
Round  Predicted  Extracted   Setup (a)  Hold (a)
=====  =========  ==========  =========  ===========
(b)    n/a        1.457 ns    +0.157 ns  -0.408 ns
1      0.310 ns   0.623 ns    -1.448 ns  -0.140 ns
2      0.287 ns   0.390 ns    -0.321 ns  -0.100 ns
3      0.309 ns   0.389 ns    -0.564 ns  +0.034 ns
4      0.267 ns   0.350 ns    -0.437 ns  +0.016 ns
=====  =========  ==========  =========  ===========

(a) The repair stage's own worst figures, both corners loaded and
``scan_en`` and ``test_mode`` free; sign-off's are below. (b) After
detailed routing.

- Round 1's setup figure came from a ``fanout`` buffer of ``repair_design``
  (an ``sg13g2_buf_1`` that took 2.0 ns once its net was routed) on the
  memory test's ``pipe_hold`` to the SRAMs' ``A_MEN``; round 2 repaired it.
- Against the next extraction, round 1's prediction was 0.075 ns late on
  average (0.042 ns rms), with five of ``u_slot1.rdata`` 0.53 ns late behind
  a repeater that sat next to its tap and drove 460 um; round 2's was
  0.043 ns late (0.027 ns rms), with memory-test registers 0.23 to 0.26 ns
  early; round 3's was 0.021 ns late (0.023 ns rms). In round 3 stages that
  came out longer than the room of their branch took the late end 0.053 ns
  past the window.

Sign-off figures
~~~~~~~~~~~~~~~~

- Setup at slow: +0.183 ns (``func``), from ``u_corr.ring_wptr[1]`` through
  the queue's fill compare to the ``GATE`` pin of ``u_cg_det``, with an
  ``sg13g2_or4_1`` taking 0.55 ns. The balance clocks the launching
  registers later (their mean moved from 3.79 to 4.54 ns over the rounds)
  while the gate, high in the tree, keeps its early clock. The goal of
  +0.2 ns is missed by 0.017 ns.
- Electrical failed on one pin: ``u_slot1``'s ``A_BIST_WEN`` at 0.611 ns
  of slew against 0.595 ns at slow, 800 um from an ``sg13g2_buf_8`` that
  also drives a buffer 500 um the other way. All five extractions showed
  it, from the first after detailed routing on, and ``repair_design`` did
  not mend it in four rounds.
- Hold +0.019 ns (fast), removal +0.274 ns (shift, fast), port skew
  0.310 ns, clock-pin slew 74 ps at typical, IR 0.137% and 0.126%.
- Power 35.06 mW, clock group 14.75 mW, sequential 10.54 mW.
- 32,128 logic cells, 49,719 placed cells, 902,089 um2 of cells.
- DRC (862 rules), LVS, routing and antenna clean; the bench took 76 s.

The final clock report read a register arrival spread of ``clk`` of
0.356 ns at slow (0.239 ns typical, 0.255 ns fast) against 0.35 ns, and
failed.

What followed
~~~~~~~~~~~~~

Commit 13e8d69 adds two steps to the routed repair, after its timing
repair: cells of size 1 on clock gate enables short of
``BRX_CLOCK_ECO_SETUP`` take the next size (on S10's last database it
upsized 11 cells on the path above, and the repair stage's timer read
+0.41 ns), and a load pin still over its slew limit gets a buffer beside it
(it cleared ``A_BIST_WEN`` on that database). A balance stage that the
timer finds longer than its branch's room is taken out again, and the
window is 0.22 ns.

S12
---

Run S12 was one ``make signoff SIGNOFF_ARGS=--record`` (8 threads, empty
``HOME``, cleared environment) from a clean clone of commit 13e8d69,
started 1 h 55 min into a session. Up to detailed routing it wrote the same
figures as S10 (the tree after the balance step: 0.584 ns estimated; the
first extraction: 1.457 ns), since the commits between change only the
routed repair stage and documents. Its ``signoff/pending`` still held the
two rows of S10's misses, so it was not a release run.

Routed repair rounds
~~~~~~~~~~~~~~~~~~~~

=====  =========  ==========  =========  ===========  ============
Round  Predicted  Extracted   Setup (a)  Hold (a)     Cells (nets)
=====  =========  ==========  =========  ===========  ============
(b)    n/a        1.457 ns    +0.157 ns  -0.408 ns    n/a
1      0.281 ns   0.677 ns    -0.935 ns  -0.260 ns    601 (988)
2      0.265 ns   0.614 ns    -0.477 ns  -0.105 ns    389 (671)
3      0.269 ns   0.379 ns    -0.578 ns  -0.051 ns    356 (568)
4      0.239 ns   0.330 ns    -0.616 ns  +0.007 ns    138 (229)
=====  =========  ==========  =========  ===========  ============

(a) The repair stage's own worst figures, both corners loaded and
``scan_en`` and ``test_mode`` free. (b) After detailed routing.

- The first round buffered ``u_slot1``'s ``A_BIST_WEN`` for its slew, and
  no later extraction showed a slew or capacitance miss.
- No round found a clock gate enable under 0.25 ns of setup slack in the
  repair stage's timer, so the upsizing step changed nothing.
- Against the next extraction, round 2's prediction was 0.060 ns late on
  average (0.038 ns rms); two ``u_ring.status_snap`` registers came out
  0.48 ns late behind a new stage, and the memory test's
  ``clock_sink_buf26186`` branch 0.23 ns early, as in S10.
- The smaller window (0.22 ns) gave lower predictions than S10's in every
  round, and the last extraction read 0.330 ns (S10: 0.350 ns).

Sign-off figures
~~~~~~~~~~~~~~~~

Its verdict::

    SIGNOFF FAIL maumee_brx (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The goals class failed on one item only, the pending row of the setup
goal, which nothing failed under any more ("nothing fails under the
pending row ...: remove the row"). Every goal item itself passed, and
every other class passed.

- Setup at slow: +0.278 ns (``func``), ``u_corr.ring_wptr[0]`` to the
  ``GATE`` pin of ``u_cg_det``, against the goal of +0.2 ns (S10:
  +0.183 ns on the same path).
- Hold: +0.0035 ns at fast (``u_corr.u_latency.latency_min[1]`` to
  ``u_ring.status_snap[121]``), inside the limit with little room. Removal
  +0.283 ns (shift, fast).
- Electrical: no pin over its limit; the worst slew is 0.538 ns of 0.595
  at ``u_slot2``'s ``A_BIST_ADDR[1]`` (slow).
- Port skew of ``clk`` 0.161 ns (``func``, slow), 0.312 ns at most over
  both clocks and modes; clock-pin slew 74 ps at typical; IR 0.136% and
  0.124%.
- Power 35.09 mW: clock group 14.76 mW, sequential 10.53 mW,
  combinational 3.08 mW, macros 6.71 mW; internal 26.27 mW, switching
  8.81 mW, leakage 0.015 mW.
- 32,128 logic cells, 49,919 placed cells, 903,956 um2 of cells.
- DRC (862 rules), LVS, routing and antenna clean. Bench 92 s, mutants 28
  of 30 and 17 of 20 (the same survivors as S9 and S10), coverage 99.8%
  and 99.4%, gate-level simulation passed.

Own checks (``make signoff`` runs them after sign-off): every one passed,
each with its damaged input rejected: the floorplan and TopMetal2 checks,
the scan shift simulation through all eight chains, the reset simulation,
the survivor proofs, the final clock report, ``make views`` (the views'
check, the hand-off constraints against the flow's at every corner and
mode, and the models within 0.020 ns of the flat netlist at chip level at
slow, typ and fast), the stale-chain bench and ``make gate-banks``. The
final clock report read a register arrival spread of ``clk`` at slow of
0.350 ns, within the limit of 0.350 ns (4.495 to 4.845 ns; 0.244 ns at
typical, 0.261 ns at fast). ``make signoff`` ended with exit 2, from the
sign-off verdict above.

What S12 means for release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S12 is the first run of release 1.2 that meets every target: the power
goals, the spread limit in the final clock report (with no room: 0.350 ns
of 0.350 ns), the setup goal and every sign-off class. It is not a
release: its commit still listed the two misses of S10 in
``signoff/pending``, it was started late in a session, and no
``signoff run --release`` ran on its build. The commit of this record
empties ``signoff/pending``. The flow files are those of 13e8d69, and the
flow has written equal databases from equal inputs at 8 threads in every
pair of runs here (S10 and S11, S10 and S12 up to routing), so one ``make
signoff`` from a clean checkout of that commit is expected to repeat S12's
layout; it and ``signoff run signoff/maumee_brx.toml --release`` on its
build are the release run of 1.2.

A trial at the tree stage, on S9's placement, placed the tap repeaters
along an L-shaped path and moved points off the macros. The longest
segment next to a repeater stayed 606 um (S10's tree: 590 um), because a
point moved off a macro lands far from the middle of its segment. It was
not committed.

Layout pictures of the final databases: ``runs/s10_routed.png`` (S10) and
``runs/s12_routed.png`` (S12).
