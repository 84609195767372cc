K7 and K8: further rounds of the routed clock balance on run S9
===============================================================

These trials ran the routed repair stage (``flow/scripts/repair_routed.tcl``,
4 threads, the same settings as ``make repair-routed``) on run S9's routed
database after its three rounds (``5_route.odb`` of S9, commit 2fabf83),
whose extraction read a register arrival spread of ``clk`` of 0.415 ns at
slow. They ask whether more rounds close the spread, and why each round
ends near 0.34 ns predicted. "Predicted" is the timer's figure at the end
of the clock balance; "extracted" is the next extraction of the rerouted
database. Spreads are at slow over the 6,870 ``clk`` registers, with the
repair stage's capacitance scaling of 1.12.

=====  ==============  =====  =========  =========  =========  ============  =========
Trial  Balance         Round  Predicted  Extracted  Setup      Cells (nets)  Stages
=====  ==============  =====  =========  =========  =========  ============  =========
K7     2fabf83         4      0.336 ns   0.375 ns   -0.035 ns  24 (53)       5
K7     2fabf83         5      0.350 ns   0.370 ns   -0.036 ns  12 (24)       4
K8     (a)             5      0.333 ns   0.374 ns   +0.022 ns  133 (218)     104
=====  ==============  =====  =========  =========  =========  ============  =========

"Cells (nets)" counts the cells that the round added or resized and the nets
that it rerouted; "Stages" the clock stages that the balance added. Setup
is the repair stage's own worst figure with both corners loaded.

(a) K8 started from the same database as K7's fifth round (after K7's
fourth), with the balance of commit 3e05958 less its setup-step change: a
stage may take a branch past the window's start as far as the branch's
latest register allows.

What the trials showed
----------------------

- Both K7 rounds stopped short of the window. In the fifth round the window
  ran from 5.120 to 5.360 ns, and 5.036 ns stayed the earliest arrival:
  the branches below 5.120 ns were 0.05 to 0.08 ns early, less than the
  smallest stage (an ``sg13g2_buf_2``, about 0.1 ns), and the old rule
  added a stage only within the delay that the branch needed plus 0.02 ns.
- K8 delayed 102 such branches. Its prediction held: against K8's
  extraction the 6,870 registers came out 0.014 ns later on average,
  0.020 ns rms about that, and at most 0.117 ns later
  (``u_corr.inst_mask[5]``). The earliest register moved from 5.036 to
  5.099 ns.
- K8's spread was then set by registers that the setup step had clocked
  past the window's end of 5.360 ns, in this round and in S9's rounds:
  ``u_fmt.report_count[9]`` and ``[10]`` at 5.470 and 5.474 ns,
  ``u_ring.status_req``, ``u_ring.u_status_ack_sync.q`` and ``stage1`` at
  5.400 to 5.419 ns, and ``report_count[11]``, ``[12]`` and
  ``u_corr.fe_q_sample[2]`` near 5.39 ns. The setup step read the window's
  end as the latest register, which such a register had already moved out.
  The latest register on a branch of the balance itself arrived at
  5.389 ns (``u_slot2.rdata[45]``), 0.290 ns after the earliest: 78
  registers in all came out after 5.360 ns.

What followed
-------------

- 3e05958: the stage rule of K8, the setup step limited to the window's
  end of step 2, and up to four rounds in ``make repair-routed``.
- 1f3b789 takes ``rpt_ready`` out of the report counter's carry chain,
  which put ``u_fmt.report_count`` among the registers short of setup.
- These trials are on S9's database; runs S10 and S11 build the tree with
  08ff294's taps and gate buffers, so they are not previews of either.
