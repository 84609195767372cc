Verification
============

The top-level testbench (``tb/maumee_brx_tb.sv``) drives maumee-brx only
through its ports and checks it against :doc:`interface` and the plan. It
was written from those two documents, without the RTL. Expected reports come
from the reference model, which writes each test case as three hex files in
``tests/cases/<case>/``. The bench never reaches inside the design, never
overrides a parameter and writes no file. The status-age probes of the
``resets`` run and the ``short`` run are the exception to the second
sentence. They were added later to answer mutant survivors (below), with the
RTL at hand. The probes check the minimum status age that :doc:`interface`
now states, and the ``short`` run checks the choice of the best final state,
which the plan gives in the detector's section.

Bench structure
---------------

``clk`` runs at the period given by ``+period_ns`` (8.695 ns by default) and
``ring_clk`` at 50 ns with a phase of 13.1 ns, so the two clocks slide against
each other through every run. Inputs on ``clk`` are driven on the falling
edge, half a period before the edge that takes them, and the report port is
sampled there too. The ring inputs move on the falling edge of ``ring_clk``.
The resets move 1 ns after a rising edge of ``clk``. Every asserted reset
lasts the minimum length of 200 ns unless a step needs it longer.

Sample k of a case is offered at cycle S + floor(k x 575 / 8), where S is
1,100 cycles after ``rst_n`` rises, or after ``bist_done`` rises when
traffic restarts after a memory test. This is the nominal 1.6 MS/s. Only the
``workload`` run needs the nominal rate for its figures, so the other runs
offer one sample every 64 cycles, the closest spacing that the interface
accepts (65 for the ``noise`` case of the ``traffic`` run, below). The design processes samples by count, so the reports are the same
at both rates, and the plan's release margin is stated at 64 cycles. This
cuts those runs by 11%. Two runs add to this:

- The ``stall`` run offers 16,000 zero samples without a slot marker, one
  every 64 cycles from S on, and the case follows them. That is 500 frames,
  768 resampler instants and 192 bit periods, so every frame, instant and
  bit keeps its phase against the case's samples. The reference model gives
  the same reports for the workload case with and without this lead-in. A
  lead-in of 8,000 samples moves slot A's bursts too little, and one of
  4,000 samples changes some frequency offsets and sync qualities by one,
  because it is an odd number of frames.
- The ``traffic`` run delays each odd block of 384 samples (samples 384 to
  767, 1,152 to 1,535 and so on) by 7 more cycles than the block before it,
  so the spacing is 71 cycles where an odd block begins and 64 elsewhere. An
  instant's sample and the sample that releases it are 384 apart, so they
  always lie in neighbouring blocks. Each latency reading is therefore the
  nominal 24,576 cycles, or 7 cycles more when the pair straddles the start
  of an odd block.

Every run checks the following:

- each report word against ``reports.hex`` in order, with ``rpt_last`` on
  the ninth word of every report and on no other;
- while ``rpt_valid`` is high and ``rpt_ready`` low, ``rpt_valid``,
  ``rpt_data`` and ``rpt_last`` hold;
- ``rpt_valid``, ``bist_done`` and ``bist_fail`` are low whenever ``rst_n``
  is low;
- no output is unknown after the first reset;
- at the end, ``report_count``, ``overrun_count`` and the three drop
  counters read through the ring match the run.

A watchdog ends each run with ``BENCH FAIL`` when it exceeds a cycle budget
derived from the length of its case.

Test cases
----------

=============  ==========================================================
Case           Content
=============  ==========================================================
``workload``   two slots with all 64 channels bursting. Slot A mixes timing
               phases, arrival offsets (0 to 24 bits) and frequency
               offsets. Slot B closes all 64 windows at one instant.
``edges``      one slot with channel 3 at the earliest arrival, channel 40
               at the latest, channels 17 and 58 at the largest positive and
               negative frequency offsets, and noise elsewhere
``noise``      noise on every channel, a burst on channel 9 whose payload
               contains the sync sequence, and a lone sync on channel 21
               that ends outside the search window
``masked``     the ``edges`` input with ``chan_mask`` bit 17 cleared, so
               channels 3, 58 and 40 report, in that order
``short``      one slot with all 64 channels bursting and closing at one
               instant. Every transmission stops 8 bits before the end of
               the detector's 256 bits, so the last decisions rest on noise
               and bit 255 depends on the best final state.
``stale``      one slot with 60 channels starting at one slot-buffer
               entry and channels 5, 21, 37 and 53 starting two bits
               later. It drives the stale-chain bench (below).
=============  ==========================================================

``params.hex`` gives the sample and report-word counts, the window-close
sample and the cumulative report-word count of each slot, and the
``sync_threshold`` and ``chan_mask`` that the model used. When these differ
from the reset values, the bench writes them through the ring before
``rst_n`` rises. The ``traffic`` run is the exception and writes the mask in
mid-traffic.

Runs
----

Sign-off builds the bench with Verilator and runs it once for each entry
below, from the repository root. A run passes when its last line is
``BENCH PASS``. A case with a report costs at least one slot of samples
(1.4 to 1.8 million cycles), so the runs share their traffic: the memory
test under traffic, both resets in mid-traffic and the configuration change
all ride on one pass of the ``masked`` case.

======================  =========================================================
Plusargs                Drives and checks
======================  =========================================================
``+test=workload``      The ``workload`` case at the nominal rate with
                        ``rpt_ready`` high, checked bit-exactly. The status is
                        read after each slot's last report. The run prints the
                        figures below and fails when one is over its limit or a
                        burst is dropped. The stamping latency must also lie
                        within 72 cycles of 384 input samples (27,600 cycles).
``+test=stall``         The ``workload`` case behind the zero lead-in.
                        ``rpt_ready`` is low for 1,400,000 cycles (262 bit
                        periods) from slot A's first report word, then for
                        460,000 cycles (4 ms, 86 bit periods) from slot B's
                        (below).
``+test=resets``        Ring fields, each reset alone and both together, memory
                        tests from idle, and each reset in every cycle of a
                        configuration transfer, without traffic (below).
``+test=traffic``       The ``masked`` case with ``rst_n`` in mid-traffic, a
                        configuration change, input overruns, offer jitter, a
                        random ``rpt_ready`` and two ring resets, then a memory
                        test under traffic followed by the ``noise`` case
                        (below).
``+test=short``         The ``short`` case, one sample every 64 cycles, with
                        ``rpt_ready`` high, checked bit-exactly.
======================  =========================================================

``+test=edges`` and ``+test=noise`` run those cases on their own at the
nominal rate with ``rpt_ready`` high, for debugging.

Stall run
~~~~~~~~~

- Slot A waits beyond the 100-bit-period limit. Every report that leaves
  must be one of slot A's expected reports, in order, and none may be left
  incomplete. 20,000 cycles after ``rpt_ready`` returns, reports plus the
  three drop counters must equal 64, and ``report_count`` must equal the
  reports that left.
- The lead-in places slot A's bursts at slot-buffer entries 203 to 223, so
  the start entry of the burst that the detector holds has bit 7 set. The
  stall ends about 260 bit periods after that burst became complete. By
  then the samples that the detector had not yet fetched are overwritten,
  and a burst that is not dropped leaves a report that matches no expected
  one. The stall ends 88,000 cycles before slot B's first report is ready.
- Slot B waits within the limit, with all 64 windows closing at one
  instant. Its 64 reports must leave bit-exactly, and no drop counter may
  change. Zero samples follow the case until 1,000 samples after
  ``rpt_ready`` returns, so the slot buffer keeps moving for the whole
  stall.

Resets run
~~~~~~~~~~

- After both resets every field must read its reset value.
- Two written patterns that toggle every configuration bit must read back,
  with the status unchanged. A shift without an update must leave the held
  configuration alone.
- Both resets together, with a capture held over the first three
  ``ring_clk`` edges after them. Every field must read its reset value.
- One overrun is made, then ``rst_n`` alone is held low during a capture.
  The capture must return ``overrun_count`` = 1. After the release the ring
  must read the held configuration with the status cleared.
- Both resets together after a written configuration must restore the reset
  configuration.
- A memory test from idle must end within 40,000 cycles with ``bist_fail``
  clear. ``bist_done`` and ``bist_fail`` must clear within eight cycles of
  ``bist_start``. A second ``bist_start`` pulse halfway through a test must
  not lengthen it.
- Reset during a configuration transfer. Configuration A is written, then
  configuration B, and the reset falls 0 to 14 ``clk`` cycles after
  ``ring_upd`` rises. That spans from three cycles before the update edge to
  eleven after it. We do this for ``rst_n`` alone and for ``ring_rst_n``
  alone, 30 cases in all. A and B differ in every field, and each injects a
  memory fault into a different macro. At offset n, B injects into macro
  n mod 8 and A into macro 7 - (n mod 8). After ``rst_n`` the ring must read B
  and a memory test must fail in B's macro alone, which also checks the
  numbering of all eight macros. After ``ring_rst_n`` the ring must read the
  reset configuration and the memory test must pass. A mixed or late
  transfer shows up as the wrong fail bit.
- After ``ring_rst_n`` at offsets 0 to 9, one more memory test starts that
  many cycles after the release, before the ring acts on its third
  ``ring_clk`` edge. The compute copy holds the reset values from the
  release on, so this test must pass as well. A copy that takes the last
  configuration sent before the reset fails it.
- Status age, after ``rst_n`` alone has cleared the status. Each of 128
  probes offers a sample in every cycle for 128 cycles. Two of them are
  accepted (64 cycles apart) and the other 126 are overruns, so
  ``overrun_count`` rises on almost every ``clk`` edge, and the bench knows
  the edge of every increment. The probe captures on the first ``ring_clk``
  rise at least 1 us after its first offer. The count that the capture
  returns then dates the captured status to one cycle. The newest overrun
  that it includes must lie at least 150 ns before the capture, and the
  oldest that it leaves out at most 1 us before it, as the interface states.
  Every capture is checked this way, whatever the phase of ``ring_clk``
  against ``clk`` and the state of the status handshake. A read 1.2 us after
  the last probe must count every overrun.

Traffic run
~~~~~~~~~~~

- ``rst_n`` alone at a tenth of the ``masked`` case. Samples are offered in
  the first cycle after the release and every 72 cycles up to 1,000 cycles,
  and all must be ignored. The case then restarts from its first sample.
- The mask is written at sample 100 of the restarted case and must have
  landed before sample 600, where the first marker is at the earliest.
  Channel 17 then gives no report.
- After every 97th sample an extra sample is offered 1 to 63 cycles later,
  and every fourth extra one carries a slot marker. Each must be dropped, so
  the reports stay bit-exact and ``overrun_count`` equals the number offered
  (244). ``rpt_ready`` is high on three cycles in four.
- ``ring_rst_n`` alone halfway through the case, and again once the first
  report word has left, each with a capture held over the first three
  ``ring_clk`` edges after it. The read must show the reset configuration.
  The all-ones mask that this restores comes after every search window has
  closed, so no report, sample or count may be lost.
- With the second report's fourth word on the port, ``rpt_ready`` is
  dropped and ``bist_start`` is raised. That report must complete, and no
  report may start before ``bist_done``. The third burst (channel 40) is
  incomplete at that point and must be discarded. Samples are offered
  during the test and for 1,000 cycles after it, and all must be ignored.
- The ``noise`` case then runs from its first sample, one sample every 65
  cycles, and must give exactly one report (channel 9). ``report_count``
  must count the two reports from before the test as well.
- Before the noise case releases its first instant, ``latency_max`` and
  ``latency_min`` must be exactly 7 cycles apart, and both must lie between
  24,512 and 24,647 cycles. The first readings are the late ones, so a
  minimum that never moves from its first value fails.
- The noise case's readings are 384 cycles above that minimum. At the end
  the minimum must be unchanged and the maximum must lie between 24,960 and
  25,025 cycles.

Stale-chain bench
~~~~~~~~~~~~~~~~~

A second top-level testbench, ``tests/stale/maumee_brx_stale_tb.sv``, has a
single run. It checks the rule of ``detect_cycles`` that a descriptor
waiting while an empty detector fills for the next burst is not counted,
with an exact figure and a wait of seven cycles. The correlator pushes
descriptors at least 8 cycles apart. The fill takes 9 cycles from the take
to the first step, because the first step of a burst that starts an idle
detector waits for two words in the prefetch buffer. A descriptor pushed 8
cycles after the one taken therefore waits in the last cycle of the fill.
Only a chain of stale descriptors, which the queue drops one every two
cycles, can bring a fresh one two cycles after a take. The bench builds that
case at the ports. The cycles below count from the rise of ``rst_n`` and
come from a copy of the bench with probes inside the design, kept outside
the repository, on the RTL at commit 3123b1b.

- The ``stale`` case is offered at 64 cycles a sample, followed by 10,000
  zero samples so that the slot buffer keeps moving.
- Channel 0 is taken by the idle detector at cycle 1,435,292, and channel 1
  waits in cycle 1,435,300, the last of the fill. The first step follows at
  1,435,301.
- ``rpt_ready`` is low from the first report word (cycle 1,435,831 after
  ``rst_n`` rises) to cycle 2,032,416, beyond the 100-bit-period limit.
- The 60 early descriptors go stale together at cycle 2,032,591, and the
  queue drops the 54 still waiting up to cycle 2,032,697. The detector ends
  its last early burst at cycle 2,032,681 and is then empty.
- Channel 5 is taken at cycle 2,032,699, and the next late descriptor waits
  in cycles 2,032,701 to 2,032,707 while the detector fills. The first step
  follows at 2,032,708.

Every report that leaves must be one of the case's expected reports, in
order, with ``rpt_last`` on the ninth word, and held words must hold. After
the feed ends, the ring must read 9 reports (all four late bursts among
them), ``queue_stale_count`` 54, ``burst_stale_count`` 1, no overrun or
queue drop, and ``detect_cycles`` exactly 598,405. That is 2,560 step
cycles for the 10 bursts stepped and 595,845 cycles in which a descriptor
waited behind a burst in the trellis, all but 10 of them during the stall.
The figure is the one that the RTL gives at 3123b1b. We did not derive the
waiting part independently. The probe trace above only confirms where the
seven cycles of the fill lie, and a design that also counts them gives
598,412. One that counts the cycle at 1,435,300 as well gives 598,413.

The release cycle was chosen by running the probe copy over release cycles
2,030,000 to 2,032,700 in steps of 10, and in single cycles from 2,032,385
to 2,032,445. A release anywhere in 2,032,398 to 2,032,435 gives the seven
uncounted cycles and the end status above. A release at 2,032,397 gives them
with a tenth report, because channel 6 is then read before it goes stale.
From 2,032,436 to 2,032,440 the fresh descriptor arrives later and waits 6
down to 2 cycles of the fill, and from 2,032,441 on it does not wait in the
fill. Earlier windows, which the steps of 10 hit two to four times each, end
every 258 cycles earlier with one more report each, down to one that holds
2,030,100 and gives 18 reports. The bench therefore depends on the
detector's and the queue's timing to the cycle. A change of either moves the
window and the expected figures, and both must then be found again the same
way.

Sign-off runs this bench as an ``[[extra_bench]]`` (``signoff/maumee_brx.toml``),
which by sign-off's help counts for the coverage and mutant checks but not at
a release. The bench check and its 40 s cover only the five runs of
``design.json``. ``make stale-bench`` builds it
with Verilator from ``scripts/stale_bench.sh``, like ``run_bench.sh``, and
``make stale-bench-bad`` runs it on a copy of the RTL in which ``in_burst``
stays set after a burst's first step (below). It passes only when the
bench fails on ``detect_cycles``, and then prints ``DAMAGE REJECTED``.
``make signoff`` runs both targets with the other own checks.

=====================  =====================================================
Target                 Outcome at 3123b1b
=====================  =====================================================
``stale-bench``        ``STALE PASS``, 9 reports, ``detect_cycles`` 598,405,
                       24.9 s of processor time
``stale-bench-bad``    passes with ``DAMAGE REJECTED``. The bench fails with
                       ``detect_cycles is 598412, expected 598405``.
=====================  =====================================================

Built on the RTL of 595d150, where the fill took 8 cycles, the bench fails
with ``detect_cycles is 598406, expected 598405``. The one-cycle wait at the
end of a fill also occurs in the ``workload`` run, once in each slot after
bursts have been stepped, and each slot still reads ``detect_cycles``
16,384. The copy with ``in_burst`` held reads 16,385 in both slots and fails
the limit. Since 3123b1b the main bench therefore rejects that damage too,
by a single cycle.

Start, fill and window benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three more top-level testbenches and one unit bench check rules that the
main bench does not reach. Each was written from the rule, runs on the RTL
alone, and fails on the RTL before commit 3123b1b. Each has a bad target
that undoes its rule in a copy of the RTL by ``sed`` and passes only when
the bench then fails.

``tests/bist/maumee_brx_bist_tb.sv`` checks the memory-test start around
``rst_n``. Every case starts from its own 250 ns ``rst_n`` pulse with no
traffic, and edge 1 is the first rising edge of ``clk`` after the release.
``bist_start`` is held through the reset, rises at edge 1, 2 or 3 and stays
high to edge 12,000, or is a one-cycle pulse at edge 1, 2 or 3. A test must
start only for a rise at edge 3, and ``bist_done`` must then rise exactly
10,248 cycles later. Sample acceptance is not visible at the ports, so the
bench offers a sample at every edge from 990 to 1,050 and reads
``overrun_count`` through the ring. Samples offered before acceptance are
ignored, and every later one within 64 cycles of the last accepted one
counts as an overrun. Where no test runs, the first accepted sample must be
at edge 1,026.

``tests/prefetch/maumee_brx_prefetch_tb.sv`` feeds the ``prefetch`` case, 64
clean bursts in one slot whose descriptors are all pushed in one instant
with start entry 16w + 15. It reads ``detect_cycles`` through the ring
before the first take and after the last report. The growth must be exactly
16,384, and all 64 reports must match the model's. Probes inside the design
(``u_det.step``, ``u_corr.push``) also check that the 256 steps of the first
burst are consecutive and that the pushes share one instant. The bench is
therefore not a sign-off bench. ``tests/prefetch/gen_case.py`` writes the
case from the model and checks the committed files.

``tests/unit/det/tb_det_fetch_start.sv`` drives ``brx_det_fetch`` alone. Its
read port grants the second request of a burst after 0 to 16 cycles and
returns each word 1 to 4 cycles after its grant. Starts at 16w + 15, 16w + 14
and 16w + 0 on an idle unit, with a second descriptor waiting, give 204
cases. Each burst's 256 samples must come in consecutive cycles with the
right values, and the first must not come before the second word.

``tests/window/maumee_brx_window_tb.sv`` feeds the ``window`` case, one slot
marker with 48 bursts starting 24.0 bits after it (sync ending at bit 64)
and 16 at 12.0 bits. Every report's stamp, offset, quality and bits must
match the model's. ``model/tests/test_window_end.py`` checks the same rule
in the model: 32 bursts at 24.0 bits must have the median stamp error of
bursts at 12.0 and 23.5 bits within one input sample, every descriptor must
sit at its score peak, and all 256 bits must be right.

========================  ====================================================  ========
Target                    Outcome at 3123b1b                                    Time
========================  ====================================================  ========
``bist-bench``            ``BIST PASS``, all seven cases                        16 s
``bist-bench-bad``        ``DAMAGE REJECTED``. With ``bist_start_q`` cleared    16 s
                          in reset, cases 1 to 3 start a test (``bist_done``
                          at edge 10,251) and take no sample
``prefetch-bench``        ``PREFETCH PASS``, ``detect_cycles`` grows by         38 s
                          16,384, first burst 256 steps in 256 cycles
``prefetch-bench-bad``    ``DAMAGE REJECTED``. With both fill rules undone it   37 s
                          grows by 16,385 and the first burst takes 257 cycles
``fetch-start``           ``PASS``, 204 of 204 cases                            8 s
``fetch-start-bad``       ``DAMAGE REJECTED``. With the two-word first step     8 s
                          undone, 192 of 204 cases fail
``window-bench``          ``WINDOW PASS``, 64 of 64 reports, no stamp or bit    35 s
                          wrong
``window-bench-bad``      ``DAMAGE REJECTED``. With the window ending at        37 s
                          d = 5,333, 48 stamps read 5320 against 5341 and 48
                          reports have wrong bits
========================  ====================================================  ========

The whole RTL of 595d150 fails each bench the same way: the held cases 1 to
3, 16,385 cycles, 204 of 204 fetch cases, and 48 of 48 late reports.

The benches leave these weaknesses:

- The ``prefetch`` case passes with either fill rule undone alone. Its
  second word is never delayed, since a descriptor taken at its push is far
  from the entry being written. Only the unit bench shows that the two-word
  first step is needed on its own. No bench shows that the request in the
  cycle of the grant is needed on its own, because two words of 16 samples
  cover words arriving every second cycle.
- The unit bench delays only the second read. A first step that directly
  follows the last step of another burst is never starved there, so forcing
  ``follows`` low in ``brx_det_fetch`` passes it.
- At ``-O2`` Verilator 5.046 printed an error total of 0 for a unit run that
  had 320 errors. The unit bench is therefore built with ``-fno-life``, and
  its PASS needs every case counted as passed. The other benches were not
  examined for this.
- The window bench's check of all 256 bits rests on its seed, because bits
  before the score peak are written at the channel's previous timing phase
  (the known miss of ``test_top``). Wrong payload bits with the old window
  end are rare, and the seeds were picked so that they occur.
- Cases 5 and 6 of the memory-test bench pass on the old RTL as well, which
  also dropped a pulse at edges 1 and 2.

Figures
-------

The ``workload`` run prints these figures as its last lines before the
verdict.

==============================  ==============================================  ===========
Figure                          Measured as                                     Limit
==============================  ==============================================  ===========
``detect_cycles``               worst slot, difference of the ring's counter    16,384
                                read after each slot's last report
``report_window_ns``            worst slot, from the offer of the slot's        475,000
                                window-close sample to the acceptance of its
                                last report word
``stamp_latency_ns``            ``latency_max`` x ``clk`` period                275,000
``stamp_latency_spread_ns``     (``latency_max`` - ``latency_min``) x period     625
==============================  ==============================================  ===========

Running the bench
-----------------

``scripts/run_bench.sh`` builds the bench with Verilator, using the kit's
functional SRAM models with ``FUNCTIONAL`` defined and the kit's standard
cells for the clock gate, and runs the listed tests, or the five sign-off
runs. The logs are placed in ``build/tb/``. ``BENCH_ARGS`` adds plusargs to
every run (``+cases=DIR`` reads the cases from another folder), and
``BENCH_RTL`` replaces the design sources, for example with a netlist.
Its own build (``-O3``) ran the four runs in 7.6, 10.8, 1.4 and 7.4 s at
commit 2155186.

Results
-------

All five runs pass on the RTL with the cases in ``tests/cases``. The
``short`` run and the 128 status-age probes came in at commit 950c0e7. In
``signoff run signoff/maumee_brx.toml --only bench -j 4`` at commit ad670b5
(the bench and cases of 950c0e7) the runs took these wall times, as each
run's Verilator report gives them, on a shared machine with a load average
of about 10:

=================  =============  ===========  ======================================
Run                Simulated      Wall time    Outcome
=================  =============  ===========  ======================================
``workload``       29 ms          9.4 s        PASS, 128 reports
``stall``          39 ms          13.2 s       PASS
``resets``         7 ms           2.1 s        PASS, status age 183.2 to 291.3 ns
``traffic``        28 ms          8.7 s        PASS
``short``          13 ms          4.2 s        PASS, 64 reports
=================  =============  ===========  ======================================

The five runs simulate 116 ms (13.3 million ``clk`` cycles). Sign-off's
bench figure (``rtl_simulation_s``) was 37.2 s, under the 40 s that it
allows. The three runs that did not change (``workload``, ``stall`` and
``traffic``) took 31.3 s here against 28.7 s in run S1, so the machine was
about 9% slower than in S1. In the sign-off run with mutants at 950c0e7
(below), under a load average of about 12, the figure was 42.7 s (runs of
10.8, 16.3, 2.5, 10.5 and 5.2 s) and sign-off noted that it was over 40 s. The
``short`` run adds 1.46 million cycles, about 4 s, and the status-age probes
add about 0.2 million cycles to the ``resets`` run. The margin to 40 s is
therefore small on a busy machine. In the last sign-off run at 5514442
(below) the figure was 35.9 s (runs of 9.7, 11.5, 2.3, 8.5 and 4.0 s).

The times below are the wall times of each run in sign-off at commit 9db2754
(``signoff run signoff/maumee_brx.toml --only bench,coverage,mutants -j
3``), with Verilator 5.046 on the same shared machine, where they vary by
about 30% from run to run.

=================  =============  ===========  ======================================
Run                Simulated      Wall time    Outcome
=================  =============  ===========  ======================================
``workload``       29 ms          8.2 s        PASS, 128 reports
``stall``          39 ms          11.6 s       PASS, slot A: 5 reports, 58
                                               queue_stale, 1 burst_stale. Slot B:
                                               64 reports, no drop
``resets``         5 ms           1.8 s        PASS, memory test 10,248 cycles
``traffic``        28 ms          8.1 s        PASS, 3 reports, 244 overruns,
                                               latency 24,577 to 24,584 cycles,
                                               then 24,961 at most
=================  =============  ===========  ======================================

The four runs simulate 101 ms (11.6 million ``clk`` cycles) and took 29.7 s
together. The run at d071063 took 34.0 s on a busier machine, with
``traffic`` at 11.5 s. The five runs that they replace simulated 140 ms (16.1 million
cycles) and took 49.5 s at commit 91186ce (``--only bench -j 4``) on the same
machine, over the 40 s that sign-off allows for all runs:

=================  =============  ===========
Earlier run        Simulated      Wall time
=================  =============  ===========
``workload``       29 ms          9.9 s
``stall``          42 ms          14.4 s
``ring``           16 ms          5.6 s
``resets``         22 ms          9.2 s
``bist``           31 ms          10.5 s
=================  =============  ===========

A profile of the earlier runs put about 90% of the time in the design's own
evaluation and about 10% in the bench. The design alone takes 2.4 s per
million cycles even with every input idle, so the time follows the simulated
cycles. We removed
three things:

- the separate ``ring``, ``resets`` and ``bist`` traffic, three passes of a
  one-slot case before and after a memory test, now one pass of the
  ``masked`` case and one of the ``noise`` case;
- the eight memory tests with injected faults, whose macro numbering the
  rst_n transfer cases now check with the fault that they inject anyway;
- idle spacing, by offering samples every 64 cycles outside the
  ``workload`` run.

===============================  ==========  ==========
Figure                           Measured    Limit
===============================  ==========  ==========
``detect_cycles``                16,384      16,384
``report_window_ns``             423,229     475,000
``stamp_latency_ns``             239,991     275,000
``stamp_latency_spread_ns``      0           625
===============================  ==========  ==========

Slot A's report window is 309,533 ns and slot B's (all 64 windows closing
at one instant) is 423,229 ns. Both slots read 16,384 detect cycles, and the
stamping latency reads 27,601 cycles in both.

Coverage in sign-off reaches 99.8% of the lines and 99.4% of the branches.
In run S1 (commit fd38cfd, ``make signoff`` from an empty build folder)
all four runs pass on the synthesized netlist and on the final routed
netlist, each from three random starts and from all ones (sign-off's
``gatesim`` check). The four RTL runs took 7.7, 12.3, 1.5 and 8.7 s there
(30.2 s together), and the workload figures above were the same.

In run S4 (commit 2de30bc, ``make signoff`` from an empty build folder) all
five runs pass on the RTL and, in gate-level simulation, on the synthesized
and final netlists from three random starts and all ones. The five RTL runs
took 33.98 s of processor time together (``rtl_simulation_s``), and the
workload figures were the same. The same runs took 42 s in S2 and 44 s in a
CI run at commit 45c7114, both on a loaded machine, so the figure stays
under the 40 s only on a quiet one.

In run S6 (commit 79ecd9e, release 1.1, ``make signoff`` from an empty
build folder) the same five runs pass on the RTL and on both netlists, with
the same workload figures. They took 36.58 s of processor time, 39.57 s in
S5 (commit bf204ba) and 41.62 s in the release run on S6's build, which
had three timing sessions running beside it. The 40 s is therefore met
only with little room.

The register-bank gates of release 1.2 (commit bd83cce) keep every run
passing with the same workload figures, but they more than double the
simulation time. On the same machine and within ten minutes of each other,
``signoff run signoff/maumee_brx.toml --only bench`` gave
``rtl_simulation_s`` of 29.5 s for the release 1.1 RTL and 62.3 s and
65.5 s for bd83cce, 80.0 s with other mutant runs beside
it. ``make bench`` took 22.9 s and 78.2 s of processor time, because the
kit's own model of the gate is slower still.

The cause is the number of gated clocks, not their order. We built the
bench of ``make bench`` for both RTL versions with the gate written as a
latch and an AND, and counted the simulator's passes with probes on the
``resets`` run. Both make 7.49 million trigger evaluations and 1.87 million
register-update passes, so the gates add no delta cycles. Each pass costs more,
because every gate adds an edge to test, a latch to update and a register
block to check. Callgrind counts 24.2 billion instructions for the gated
version against 14.1 billion, and removing the gates of one unit at a time
saved time in proportion to their number. No change to the RTL that keeps
the gates and the function was found to bring the bench back under 40 s.
In run S8 (commit 62daaae) the five runs took 90.4 s, gate-level
simulation 2,406 s against 909 s in S6, and the mutants 1,807 s against
950 s. In run S9 (commit 2fabf83, the same RTL and bench) the five runs
took 79 s and gate-level simulation 2,220 s, with trial K5 running beside
it on 4 threads. In run S10 (RTL of commit 1f3b789, with the gate of the
report counter) the five runs took 76 s, and in run S12 (commit 13e8d69,
the same RTL and bench) 92 s. Sign-off passes the bench with a
note, and the 40 s stays open.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and asks for 26 and 14 of them to be caught.

=======  ==============================  ==========  ==========  ==========
Commit   Bench                           Full draw   Control     Equivalent
=======  ==============================  ==========  ==========  ==========
91186ce  five runs                       25 of 30    15 of 20    2
c4f98f8  four runs                       24 of 30    15 of 20    2
9db2754  four runs, noise case at 65     25 of 30    15 of 20    2
d071063  the same bench                  25 of 30    15 of 20    2
fd38cfd  status-age probes in resets     26 of 30    15 of 20    2
950c0e7  a probe in every cycle, short   26 of 30    16 of 20    2
2de30bc  the same bench (run S4)         26 of 30    16 of 20    2
79ecd9e  the same bench (run S6)         26 of 30    16 of 20    2
c13b556  stale-chain bench added         26 of 30    17 of 20    2
62daaae  gated RTL (run S8)              28 of 30    17 of 20    2
2fabf83  same RTL and bench (run S9)     28 of 30    17 of 20    2
1f3b789  report counter split (run S10)  28 of 30    17 of 20    2
13e8d69  same RTL and bench (run S12)    28 of 30    17 of 20    2
=======  ==============================  ==========  ==========  ==========

The figures for 91186ce come from the last run before this work. Those for
c4f98f8 to d071063 come from ``signoff run signoff/maumee_brx.toml --only
bench,coverage,mutants -j 3``, into ``build/signoff-mutants``,
``build/signoff-mutants2`` and ``build/signoff-final`` (the last with
``lock`` and ``design`` too, both passing). Up to d071063 the full draw
stayed one short of the 26 that sign-off asks for, with the same five
survivors. Our own proofs show four of them equivalent at their units'
outputs, which sign-off's own check did not decide within its time. At
fd38cfd (``--only mutants -j 4``, 793 s) the status-age probes catch draw
29 in the ``resets`` run, and both draws pass. At 950c0e7 (``signoff run
signoff/maumee_brx.toml --only lock,design,bench,coverage,mutants -j 4``,
822 s for the mutants, every check passing) the ``short`` run catches
control draw 96, and draw 29 fails 28 of the 128 status-age probes. The
draw itself is the same as at fd38cfd, because the RTL has not changed. The
same command at 5514442, which changed only the proofs and documents since,
gave the same verdicts (797 s for the mutants, coverage 99.8% of the lines
and 99.4% of the branches).

At c13b556 ``signoff run signoff/maumee_brx.toml --only
lock,design,bench,coverage,mutants -v`` (into ``build/signoff-function``)
passed every check. The stale-chain bench catches control draw 105, whose
run ends with ``detect_cycles is 598412, expected 598406``. Every other
verdict in ``mutants.csv`` is the same as in run S6, with survivors 2, 10,
16 and 27 in the full draw and 90, 97 and 99 in the control draw, and draw
100 set aside. Sign-off notes that the design's own bench alone catches 16
of 20 control mutants (80%), the figure that binds at a release, against
the 14 that it asks for. Coverage stayed at 99.8% of the lines and 99.4% of
the branches, with the same by the main bench alone. The bench figure
(``rtl_simulation_s``) was 33.5 s, the sum of the five main runs (8.3, 11.3,
1.9, 7.5 and 4.5 s) without the stale-chain run. That run took 6.0 s of
processor time in the coverage build, 5.3 to 5.8 s unmutated in the mutant
build and 4.1 to 4.2 s in the ``-O3`` build of ``make stale-bench``. The
mutants took 291 s with the machine shared.

The first four-run bench let draw 30 through, bit 11 of the minimum inverted
in the compare ``reading < latency_min``. With it the minimum follows every
reading within 2,048 cycles above it, and the traffic run's last reading
happened to be its smallest. The traffic run now reads the extremes before
the noise case and runs that case at 65 cycles a sample, so its readings lie
384 cycles above the minimum. The mutant then fails both checks.

The survivors of both draws and what answers each. Draw 29 was a survivor
up to d071063 and draw 96 up to fd38cfd. In runs S8, S9, S10 and S12 the survivors
are 3 and 27 of the full draw and 90, 97 and 99 of the control draw. Since
3123b1b draw 110 survives as well (16 of 20 control mutants caught, against
the 14 asked for).

======  ======================================  ==========================================
Draw    Mutant                                  Answer
======  ======================================  ==========================================
2       ``brx_corr_latency``, bit 15 of         equivalent at the unit's outputs, proved
        ``cycle_count`` inverted while the      by ``make mutant-proof`` (latency miter)
        pipeline is held
3       the mutant of draw 2, drawn as 3        equivalent at the unit's outputs, proved
        on the gated RTL (run S8, 62daaae)      by ``make mutant-proof`` (latency miter)
10      ``brx_det_trace``, ``issue_first`` set  equivalent at the unit's outputs, proved
        instead of cleared by ``clear``         by ``make mutant-proof`` (trace miter)
16      ``brx_clock_gate``, ``SCE`` of          equivalent at the detector's outputs,
        ``u_cg_det`` stuck at 1                 proved by ``make mutant-proof``
                                                (detector miter)
27      ``brx_det_fetch``, ``burst_valid``      equivalent at the detector's outputs,
        stuck at 1 in ``busy``                  proved by ``make mutant-proof``
                                                (detector miter)
29      ``brx_ring``, ``status_req`` stuck at   caught by the status-age probes of
        0 while the toggle holds                the ``resets`` run, 28 of 128 at 950c0e7
90      ``maumee_brx``, ``det_busy`` stuck at   equivalent at the detector's outputs,
        1 in ``det_clock_en``                   proved by ``make mutant-proof``
                                                (detector miter)
96      ``brx_det_acs``, ``capture`` inverted   caught by the ``short`` run since
        as the condition of                     950c0e7 (8 report words differ)
        ``final_metric <= metric``
97      ``brx_det_fetch``, ``burst_stale``      equivalent at the detector's outputs,
        never reset                             proved by ``make mutant-proof``
                                                (stale miter)
99      ``brx_corr_queue``, ``read_ptr[5]``     equivalent at the unit's outputs, proved
        inverted while the pipeline is held     by ``make mutant-proof`` (queue miter)
105     ``brx_det``, ``metric_last`` stuck at   caught by the stale-chain bench since
        0 in ``in_burst <= ~metric_last``       c13b556 (``detect_cycles`` 598,412)
110     ``brx_ring``, ``ring_wait[1]``          caught by the ring unit bench
        inverted in the wait after              (``make ring-unit-bad``: first send on
        ``ring_rst_n``                          active edge 3, expected 4)
======  ======================================  ==========================================

Draw 2 changes the latency monitor's cycle count only while ``hold`` is
high, and every hold is a memory test whose last cycle raises ``clear``.
The clear empties the monitor's pointers and its pending reading, so no
reading ever spans a hold and the offset cancels in every later difference.
Draw 10 sets the first-issue flag for one cycle after a clear. The flag and
its two delayed copies only choose the start state of a survivor word that
arrives with them, and ``clear`` has just cancelled every read. Draw 99 is
of the same kind as draw 2. The descriptor queue's read pointer changes
only while ``hold`` is high, when the queue neither loads nor offers a
descriptor, and the clear at the end of the memory test resets it.

Draws 16, 27 and 90 all hold the detector's clock gate open, so the
detector gets every clock edge (the busy flag of draw 27 feeds nothing but
the gate, and draw 90 makes the gate's enable constant). The two designs do
differ inside. ``bm``, ``metric_first``, ``metric_last`` and ``burst_stale``
have no enable or follow inputs that move while the detector is idle, so the
free-running copy reloads them. None of them is read before the next burst
reloads them in both copies. Draw 97 removes the reset of ``burst_stale``
alone. The flag is read only together with ``burst_done``, which is reset,
and it is loaded on every edge after the reset, so it agrees again before
``burst_done`` can rise.

Draw 110 lets the ring send its configuration on the third active
``ring_clk`` edge after ``ring_rst_n`` instead of the fourth. At the ports
this only moves the time at which a configuration takes effect after a
reset, by 50 ns earlier or 96 ns later, within every bound that the
interface states, so no top-level bench can fail it. It breaks the rule of
the control specification that keeps the send register from being reloaded
before the reset's minimum length has passed again after release. The ring
unit bench (``tests/unit/ctl/tb_ring.sv``) checks that rule over 40
``ring_rst_n`` pulses with and without updates on the first edges, and
fails on the mutant in all 40 for 20 of 20 seeds. Sign-off counts top-level
benches only, so the draw stays a survivor in its check.

Draw 29 holds the status request low between toggles, so the request
pulses while the acknowledge is low and the snapshot is taken again every
other cycle. A capture can then return a status taken less than 150 ns
earlier. The interface stated only the 1 us upper bound on the age up to
d071063. It now states the 150 ns lower bound that the two-flop crossings
give. Up to fd38cfd the ``resets`` run checked it with 32 probes of one
overrun each, and with draw 29 only two of them failed, because a probe saw
the mutated status only when a young snapshot happened to fall between its
overrun and its capture. Since 950c0e7 every probe counts an overrun in
almost every cycle, so each capture's age is measured to one cycle,
wherever its edge falls. On the RTL the 128 captures read 183.2 to 291.3 ns,
and with draw 29 (sign-off's run of the mutant and our own copy of the RTL
with the line changed) they read 61.0 to 386.5 ns, and 28 of them fail.
Draw 29 shows a young status only at some captures, so the count of failing
probes depends on the clock phases, but every young capture fails.

Draw 96 loads ``final_metric`` in every cycle except the one after the
last step, so the best-state scan compares metrics of the step before and
of the next burst's first steps. The expected increments do not depend on
the newest bit, so states that differ only in it have equal metrics. In the
``workload`` run 78 of the 128 best states differ with draw 96, and every
report is still the same, because the final decisions of the two state
pairs agree when a burst ends cleanly. In the ``short`` case every
transmission stops 8 bits before the detector's window ends. The last bits
then rest on noise, the decisions at step 255 differ between the two state
pairs, and bit 255 follows the chosen state. We generated the case with
nine seeds between 5 and 16 and kept seed 9, whose reports differ in 8 words
with draw 96 (the others gave 1 to 4).

Draw 105 keeps ``in_burst`` high from a burst's first step until the next
reset or clear. ``in_burst`` feeds only the detector's ``busy``, which holds
the clock gate open as in draw 90, and the rule that counts a waiting
descriptor in ``detect_cycles``. The mutant therefore also counts a
descriptor that waits while the fetch fills an empty detector for the next
burst. None of the main bench's runs offers a descriptor before the first
step of the burst just taken, so the mutant survived them. The stale-chain
bench (above) builds that case from a stale chain after a long report
stall. Its run fails with draw 105 in sign-off's mutant check and in our own
copy of the RTL with the line changed (``make stale-bench-bad``), in both
with ``detect_cycles`` at 598,412 against the expected 598,406.

Survivor proofs
~~~~~~~~~~~~~~~

``scripts/mutant_proof.sh`` proves with SBY (k-induction on yices) that a
miter of the unit with and without the mutation (``tests/mutants/``) has
equal outputs in every cycle. For draws 2, 10 and 99 it copies the unit
from ``rtl/`` into ``build/own/mutants`` under the name ``<unit>_mutant``
with the one line changed. Draws 16, 27 and 90 change only the detector's
clock, so that miter holds both versions itself. For draw 97 the script
copies ``brx_det_fetch`` with the three assignments of ``burst_stale`` moved
into a block of their own without ``rst_n``, which is how sign-off's lost
reset acts (the flop's reset pin is held inactive), and ``brx_det`` so that
it instantiates that copy. Every flop starts at zero, as in sign-off's own
equivalence check, and all inputs are free unless stated.

- The trace miter compares every output of ``brx_det_trace`` at
  ``NSTATES`` = 4. It also asserts that every flop of the two copies agrees
  except ``issue_first``, ``requested_first`` and ``arrived_first``, and that
  each of those three may differ only while the read request that goes with
  it is low. This is its induction invariant.
- The latency miter compares ``latency_max`` and ``latency_min`` of
  ``brx_corr_latency``. The environment follows the plan and the memory
  test: a hold ends only after a cycle with ``clear``, a ``stop`` has its
  ``start`` recorded since the last clear, and fewer than 20 instants are
  open (an instant is released 384 input samples after its own, at most 19
  instants later). The invariant is that only bit 15 of the cycle counts
  differs, and that every open start cycle carries the same difference
  unless a hold came since the last clear.
- The detector miter runs two copies of ``brx_det`` at ``NSTATES`` = 4, one
  behind a model of the kit's gate (a latch open while ``clk`` is low, and
  an AND) enabled by ``desc_valid``, its own ``busy`` or ``clear``, and one
  on every edge. It compares every output but ``busy`` and needs
  ``multiclock`` and a depth of 8 where the others use 4. The environment is the slot buffer's read
  port, which grants only a raised request and returns one word for each
  grant. The invariant relates the fetch's read counters, pointers and
  pipeline flags as they are in every reachable state, and asserts that
  every flop agrees except the four named above, each only while nothing
  reads it.
- The queue miter compares every output of ``brx_corr_queue``, with the
  latency miter's rule that a hold ends only after a cycle with ``clear``.
  Its invariant is that only bit 5 of ``read_ptr`` differs, and only after
  a hold that no clear has ended yet, and that every entry, pointer, count
  and ``desc_data`` agree.
- The stale miter is the detector miter built with ``FETCH_MUTANT``. Both
  copies get every edge, the second reads through the changed fetch, and
  ``busy`` is compared too. The invariant is the detector miter's, which
  already lets ``burst_stale`` differ while ``burst_done`` and
  ``burst_valid`` are low.

``make mutant-proof-bad`` repeats the checks as bounded checks of the
outputs alone, with the invariant left out, on changes that do matter:
``surv_rreq`` set by ``clear`` in ``brx_det_trace``, bit 15 of the cycle
count inverted while running in ``brx_corr_latency``, bit 5 of ``read_ptr``
inverted while running in ``brx_corr_queue`` (a change that the bench also
catches), the detector's gate
enabled without ``busy``, and ``burst_valid`` left without its reset in the
stale miter. It passes only when all five fail, and then ends in ``DAMAGE
REJECTED``, each check's line saying ``damage rejected``. If one of them
passes or cannot run, it ends in ``DAMAGE NOT REJECTED`` and fails. At
ad670b5 the proofs took 98 s together (the detector miter 54 s) and the
bounded checks 9 s.

========================  ================================================
Target                    Outcome at ad670b5
========================  ================================================
``mutant-proof``          PASS, all five miters proved by k-induction
``mutant-proof-bad``      passes with ``DAMAGE REJECTED``. The trace
                          outputs differ at step 1, ``latency_max`` at
                          step 3, the queue's ``desc_data`` at step 2, the
                          detector's ``burst_stale_count`` at step 3 and
                          the stale miter's ``busy`` at step 1.
========================  ================================================

Own checks
----------

Two short simulations cover what sign-off does not check: a scan shift
through every chain of the netlist, and a four-state simulation of the RTL
in which no control output may be unknown after reset. The survivor proofs
above are run the same way, and so is the stale-chain bench, which sign-off
also runs. Each has a second target that runs it on a
broken input and passes only when the check rejects that input.

======================  ============================================================
Target                  Runs
======================  ============================================================
``scan-sim``            scan shift of the netlist written from ``SCAN_ODB``
``scan-sim-bad``        the same after chains 0 and 7 trade their scan inputs
``reset-sim``           four-state reset simulation of the RTL
``reset-sim-bad``       the same on a copy of the RTL in which ``bist_done`` has
                        no reset
``mutant-proof``        equivalence of seven mutant survivors with their units
``mutant-proof-bad``    the same checks against five changes that matter
``stale-bench``         the stale-chain bench on the RTL
``stale-bench-bad``     the same on a copy of the RTL in which ``in_burst`` stays
                        set after a burst's first step
``bist-bench``, ...     the start, fill and window benches above and their bad
                        targets (``make own-benches`` runs them with the ring unit bench)
======================  ============================================================

Scan shift
~~~~~~~~~~

``scripts/scan_shift_sim.sh`` writes the netlist with OpenROAD
(``write_verilog``) from ``6_final.odb``, or from ``3_place.odb`` while no
final database exists. ``SCAN_ODB`` on the make command line names another
database. Icarus then runs the netlist with ``tests/scan/scan_shift_tb.sv``
in shift mode. ``test_mode``, ``scan_en``, ``rst_n`` and ``ring_rst_n`` are
held high, and ``clk`` and ``ring_clk`` both run at 40 ns, with ``ring_clk``
10 ns behind. The SRAMs are the kit's functional models with ``FUNCTIONAL``
defined. They belong to no chain.

The chain lengths are read from ``scan_chains.txt``, which the stitching step
writes. All eight chains shift together, chains 0 to 6 on ``clk`` and chain
7 on ``ring_clk``. Each chain gets its own sequence: a walking one, a walking
zero, and then random bits seeded by ``SCAN_SEED`` (1 by default). The run
lasts the longest chain plus 256 shifts. For a chain of L flops,
``scan_out[k]`` just before shift i must equal the bit driven before shift
i - L, from i = L on. A wrong bit or an X or Z on any chain fails the run.

The cells are the kit's Verilog models, with one change made in a copy under
``build/own/scan``. Q and Q_N of every flop get a delay of 100 ps. Icarus
runs the models with zero delay, so a flop behind a few clock buffers samples
its neighbour's new Q and the bit is lost. We saw this with five buffers in
front of one flop of a two-flop chain. The delay is far below the 20 ns half
period and cannot hide a wrong connection.

``scan-sim-bad`` swaps the ``SCD`` nets of the first flops of chains 0 and 7
in the database before the netlist is written (``--break A B`` picks other
chains). It passes only when both chains return wrong bits. Unknown bits do
not count, because they can have other causes than the swap.

Reset simulation
~~~~~~~~~~~~~~~~

``scripts/reset_sim.sh`` builds the sources listed in ``design.json`` with
``iverilog -g2012``, the kit's SRAM models with ``FUNCTIONAL`` defined and
the kit's cell models for the clock gates. ``tests/reset/reset_tb.sv`` holds
every input at a fixed value (``rpt_ready`` high, all others low). It keeps
``rst_n`` and ``ring_rst_n`` low for 200 ns while ``clk`` (8.695 ns) and
``ring_clk`` (50 ns) run, releases both and runs for 10 us. From the release
on, these outputs must never be X or Z:

- ``rpt_valid``, ``rpt_last``, ``bist_done``, ``bist_fail`` and ``scan_out``,
  sampled on every falling edge of ``clk``;
- ``ring_so``, sampled on every falling edge of ``ring_clk``;
- ``rpt_data``, whenever ``rpt_valid`` is high.

Icarus 13 stops at a single construct, the table ``EXPECTED`` in
``brx_det_acs``::

    rtl/brx_det_acs.sv:32: sorry: unpacked array parameters are not supported yet.

The script therefore passes ``brx_det_acs`` alone through yosys
(``read_slang`` at the top's ``NSTATES``, ``proc``, ``write_verilog``) into
``build/own/reset``. Because ``brx_det`` still sets ``NSTATES`` on that
instance, the script declares the parameter again in the written module.
Every other module is simulated from the RTL as written. In the written
module every ``if`` and ``case`` has become a conditional operator, which
gives X where an unknown select meets two different values. The RTL would
take one branch there, so the check is stricter for this module only. Icarus also warns that the ``always_comb``
blocks with constant part-selects in ``brx_chan``, ``brx_fe`` and
``brx_corr`` are sensitive to whole vectors, which does not change their
values, and that it ignores the edge-sensitive ``ifnone`` paths of the cell
models.

``reset-sim-bad`` copies the RTL into ``build/own/reset-bad`` and deletes the
first ``bist_done <= 1'b0`` in ``brx_mbist``, the one in its reset branch. It
passes only when the bench reports ``bist_done`` unknown and fails.

Results
~~~~~~~

The runs below used the placed database of a flow run with ``NSTATES`` = 4
(53,509 cells and 7,378 flops in the written netlist). No final database
existed yet. Times are wall times on the shared machine and include the
build.

==================  ==========================================  ========
Target              Outcome                                     Time
==================  ==========================================  ========
``scan-sim``        FAIL. Chains 0 and 7 pass, and chains 1 to  24 s
                    6 return only X.
``scan-sim-bad``    passes. Chain 0 returns 115 wrong bits and  25 s
                    chain 7 returns 352.
``reset-sim``       PASS. 1,150 ``clk`` cycles, no unknown      1 s
                    output.
``reset-sim-bad``   passes. ``bist_done`` is X at every sample  1 s
                    from the release on.
==================  ==========================================  ========

The scan failure is in the design. The three clock gates (``u_cg_det``,
``u_cg_fmt`` and ``u_cg_bist``) are instantiated in ``maumee_brx`` without
``test_enable``, so synthesis ties ``SCE`` of each ``sg13g2_slgcp_1`` low. In
shift mode the gates then follow their functional enables, which come from
unknown flop contents, and every flop behind them is clocked by X. Tracing the
chains in the written netlist gives the gated flops of each chain:

=======  ======  ===========  ===========  ============
Chain    Flops   ``clk_det``  ``clk_fmt``  ``clk_bist``
=======  ======  ===========  ===========  ============
0        980     0            0            0
1        981     139          82           5
2        981     262          93           0
3        980     233          103          2
4        981     179          109          33
5        981     350          11           9
6        981     113          0            0
7        513     0            0            0
=======  ======  ===========  ===========  ============

To confirm the cause, we tied ``SCE`` of the three gates to ``scan_en`` in a
copy of the written netlist. All eight chains then passed. The same change on
a netlist with chains 2 and 3 swapped (both on ``clk``) gave 107 wrong bits
on each of the two and none elsewhere. The fix is to connect ``test_enable``
to ``scan_en`` in the three instances. ``scan-sim`` fails until that lands.

The chain report and the database must come from the same flow run. While a
run is in progress they can differ, and the bench then reports wrong bits on
the chains whose lengths changed.

Not run yet: ``scan-sim`` on ``6_final.odb``, whose clock tree and hold
buffers the 100 ps delay is meant for. The reset simulation keeps every input
idle, so ``rpt_valid`` never rises and the ``rpt_data`` rule is not
exercised.
