Detector
========

The detector (``brx_det``) decodes one burst of 256 bits at a time with a
reduced-state Viterbi detector. It takes one trellis step per cycle, reads
the samples of the burst from the slot buffer through the correlator, keeps one
word of decisions per step in ``u_surv``, traces each burst back from its best
final state and hands a nine-word report to the formatter. Bursts follow one
another with no gap, so 64 bursts take 16,384 steps. The reference model is
``model/brx/det.py`` (``detect``) and ``model/brx/fmt.py`` (``report_words``).

Samples and expected values
---------------------------

Sample t of a burst (t = 0 to 255) is slot-buffer entry (start + t) mod 384.
It is the 4-bit signed phase increment over bit t, in units of 1/0.048 phase
units, so a bit of constant full deviation (128 phase units) reads 6.144.
With GFSK at h = 0.25 and BT = 0.28, bit t + m contributes a share G(m) of its
phase step to the increment over bit t, where G is the Gaussian-filtered
rectangular pulse integrated over one bit period:

=====  ========
m      G(m)
=====  ========
0      0.62832
+-1    0.18289
+-2    0.00295
=====  ========

The expected sample for bits a(t-2) to a(t+2), taken as +1 and -1, is
6.144 x sum of G(m) a(t+m), rounded half up. The second-neighbour terms are
below 0.02 LSB and vanish in rounding, so the table depends only on bits t-1,
t and t+1. We keep the full 32-entry index so that the trellis structure does
not depend on the rounding.

The table index has the bit of sample t+2 in bit 0 and the bit of sample t-2
in bit 4 (bit = 1 for a positive deviation).

=========  ===================================================
Index      Expected sample
=========  ===================================================
0 to 7     -6, -6, -4, -4, 2, 2, 4, 4
8 to 15    -4, -4, -2, -2, 4, 4, 6, 6
16 to 31   the same as 0 to 15
=========  ===================================================

The model computes the table from the pulse, and a test checks it against the
typed-in values used by both the model and the RTL.

Trellis
-------

With NSTATES = 2^K (K = 2, 3 or 4) the state before step t holds bits t+1
down to t+2-K, the newest in state bit 0. Step t consumes sample t and
hypothesizes bit t+2. Each state also keeps 4 - K survivor bits, the bits that
left its survivor most recently, the newest in survivor bit 0.

- The branch from state p with input bit b goes to state
  s = ((p << 1) | b) mod NSTATES and uses table index
  (survivor(p) << (K+1)) | (p << 1) | b.
- The branch metric is the absolute difference between the sample and the
  expected value (0 to 14). The negation uses the logarithmic-depth two's
  complement described in A Logarithmic Time Method for Two's
  Complementation, section 3.
- State s has predecessors p0 = s >> 1 and p1 = p0 + NSTATES/2. Candidate
  cd = (metric(pd) + branch metric) mod 2^W.
- The decision is 1 when (c1 - c0) mod 2^W has its top bit set, so a tie keeps
  p0. The new metric is the chosen candidate, and the new survivor bits are
  ((survivor(p) << 1) | decision) on 4 - K bits.
- W is 7 bits for 4 and 8 states and 8 bits for 16 states. The metric of a
  state never exceeds the smallest by more than 14 K, so two candidates
  differ by at most 14 (K+1), which is below 2^(W-1). No normalization is
  needed.
- At step 0 every metric and survivor bit is taken as zero.

After step 255 the best state is the one with the smallest metric under the
same modulo comparison, ties to the lowest index. The traceback starts there.
Reading the decision word of step t (t = 255 down to 0) in state s gives bit
t+2 as s bit 0, and the predecessor (s >> 1) | (decision << (K-1)). After step
0 the state holds bit 1 in bit 0 and bit 0 in bit 1. Bits 256 and 257 are
dropped.

Report
------

============  ========================================================
Word          Content
============  ========================================================
0             chan[31:26], stamp[25:11], foff[10:5], quality[4:0]
1 to 8        bits 32(w-1) to 32(w-1)+31, the earliest bit in bit 31
============  ========================================================

``out_last`` is high with word 8. ``out_data`` and ``out_last`` hold while
``out_valid`` is high and ``out_ready`` low.

Slot-buffer reads
-----------------

The detector takes a descriptor when its reader is free (``desc_ready`` is
not asserted under ``hold``). It requests word (start >> 4) and the following
words mod 24, 16 words when start is a multiple of 16 and 17 otherwise, one
request at a time. ``det_rd_req`` with ``det_rd_chan`` and ``det_rd_word``
holds until ``det_rd_gnt``, and the word is expected with ``det_rd_valid`` in
a later cycle, in request order. The next request may be raised in the cycle
of the grant, so words can arrive in consecutive cycles. Nibble i of the word
is entry 16w + i.

The prefetch buffer holds five words. It covers a grant wait of up to 16
cycles and a read latency of up to 4 cycles at the worst burst boundary (one
full word and two words holding one sample each), so the trellis does not
starve. The next descriptor is taken once the last word of the current burst
has arrived, so reads of the next burst overlap the end of the current one.
A burst that starts an idle detector takes its first step only once two of
its words are in the buffer, because its first word may hold a single sample
and the next word may wait up to 16 cycles for its grant. A burst whose first
step directly follows the last step of the previous one starts on its first
word. Either way the 256 steps of a burst are taken in consecutive cycles
while ``rpt_ready`` is high.

Stale bursts
------------

While a burst is held by the reader and not all its words have arrived, the
age of the start entry, (``ring_wptr`` - start) mod 384, is checked in every
cycle. If it is 368 or more in any such cycle, the burst is stale. A stale
burst is stepped and traced like any other to keep the pipeline in order, but
no report is made, and ``burst_stale_count`` is incremented once. The counter saturates at
65,535 and is cleared only by ``rst_n``.

Survivor memory
---------------

=====================  =================================================
Item                   Rule
=====================  =================================================
Word                   decision of state s in bit s, upper bits zero
Half                   bursts alternate, the first after reset in half 0
Address                {half, t} ascending or {half, 255 - t} descending
Direction              reversed on every use of a half, ascending first
Write                  port A, the cycle after step t
Read                   port B, steps 255 down to 0 on consecutive cycles
=====================  =================================================

Traceback of burst j reads its half in the order in which burst j+2 writes
it. The first step of a burst waits until the traceback of the burst that
last wrote its half has issued its first read. Each read therefore comes at
least one cycle before the write to the same word, and a read and a write
never meet on one address.

Pipeline and latency
--------------------

==================  ======================================================
Stage               Work
==================  ======================================================
Sample register     sample of the step, from the prefetch buffer
Branch metrics      all 32 branch metrics of the step
ACS                 metrics, survivor bits and decisions
Best state          one state per cycle, NSTATES cycles after the last step
Traceback           256 reads, data two cycles after each request
Report register     nine words, header first
==================  ======================================================

The first report word is offered about NSTATES + 262 cycles after the last
step of the burst. The traceback of a burst may start on the cycle after the
previous one issues its last read, so it keeps pace with the ACS. A traced
burst waits in the bit buffer while the report register is full. Under
back-pressure the traceback, then the ACS and the reader stop in turn, and no
word is lost.

Status and control
------------------

``detect_cycles`` (24 bits, saturating, cleared only by ``rst_n``) counts the
cycles in which a trellis step is taken, and the cycles in which a descriptor
waits (``desc_valid`` high, ``desc_ready`` low) while a burst is inside the
trellis. The fill of an idle pipeline, about 20 cycles before a first step, is
not counted. With 64 bursts queued and ``rpt_ready`` high it reads 16,384.

``busy`` is high while the detector holds a descriptor, a buffered word, a
step in flight, a burst waiting for traceback, a traceback or a report word.
The detector's clock gate stays open on it, and every request output is low
when it falls.

``hold`` stops new descriptors, slot-buffer requests, trellis steps and
traceback reads within one cycle. Reads already requested complete and their
data is kept, so the detector resumes without loss. ``clear`` returns every
control register to its reset value and discards bursts in flight. The
status counters are kept.

Verification
------------

``model/tests/test_det.py`` checks the table against the pulse, decoding of
clean bursts for 4, 8 and 16 states, decoding with four low sample bits
flipped or six samples off by 3, and that the modulo metrics make the same
decisions as wide metrics. The unit testbench (``tests/unit/det``) compares
report words with the model on 300 random bursts per NSTATES value, with random grant waits
of up to 16 cycles, read latencies of 1 to 4 cycles, random ``out_ready``,
random ``hold``, gated clock and the kit's two-port SRAM model. Stale bursts
are mixed in, and a throughput run checks that the steps of back-to-back
bursts take exactly 256 cycles each.
