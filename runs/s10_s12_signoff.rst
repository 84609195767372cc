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
