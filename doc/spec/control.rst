Control units
=============

The formatter (``brx_fmt``) turns the detector's report words into the
east-side report port. The register ring (``brx_ring``) holds the
configuration on ``ring_clk`` and carries it to ``clk``, and carries the
status counters back. The memory test (``brx_mbist``) runs March C- on the
eight SRAMs through their BIST ports. The formatter and the memory test run
on gated copies of ``clk``, the ring on both clocks.

Formatter
---------

The formatter is a 9-word FIFO followed by a two-register port stage. Each
FIFO entry holds a 32-bit word and its last flag. The port stage is the
output register, which drives ``rpt_data``, ``rpt_last`` and ``rpt_valid``,
and a skid register behind it.

==================  =====  ===============================================================
Signal              Dir    Function
==================  =====  ===============================================================
``in_valid``        in     detector offers a report word
``in_ready``        out    FIFO has room, or is full and sends a word this cycle
``in_data[31:0]``   in     report word
``in_last``         in     word 8 of a report
``rpt_*``           out    report port, see the interface specification
``hold``            in     finish the open report, start no other
``clear``           in     discard every word held
``report_open``     out    a report is on the port or partly sent
``report_count``    out    reports whose last word was accepted
``busy``            out    a word is held, keeps ``clk_fmt`` running
==================  =====  ===============================================================

We store whole reports before sending them. The first word of a report
leaves the FIFO only when its last word has entered, so a report once started
depends on nothing but ``rpt_ready``. The detector may therefore stop in the
middle of a report under ``hold`` or during a memory test, and the memory test
can wait for the open report without a deadlock. Nine entries are enough for
one word per cycle, because while report n drains the nine words of report
n+1 fill in behind it, and a full FIFO accepts a word in any cycle in which
it sends one. Store and forward adds eight cycles of latency to each report.

``rpt_ready`` goes only into the load enables of the port stage and into the
report counter. ``in_ready`` and the FIFO read side depend on registered state
and ``hold`` only, so no path runs from ``rpt_ready`` to the detector.

- A FIFO word moves into the port stage whenever the skid register is empty.
  It goes straight to the output register when that register is empty or its
  word is accepted in the same cycle, and into the skid register otherwise.
- With ``rpt_ready`` high the port sends one word per cycle. The cycle after
  a stall ends carries the skid word and the FIFO cannot refill the stage in
  that cycle, so each stall costs one extra cycle.
- ``report_open`` is ``rpt_valid`` or'ed with a flag that is set when a first
  word leaves the FIFO and cleared when a last word leaves it. It is high from
  the first word of a report on the port until its last word is accepted.
- ``busy`` is ``rpt_valid`` or a non-zero fill count. Any held word keeps
  the clock gate open, and the gate does not stop while a word waits under
  back-pressure.

Under ``hold`` the FIFO keeps accepting words until it is full, and only a
first word is kept from leaving. ``clear`` empties the FIFO and the port stage
at the next edge, and ``rpt_valid`` falls. A word accepted at the clearing edge
itself has been transferred and is counted. ``report_count`` increments on
every accepted last word, saturates at 65,535 and is cleared only by
``rst_n``.

Register ring
-------------

The ring shift register ``SR`` (212 bits), the held configuration (76 bits)
and the ring copy of the status (136 bits) are clocked by ``ring_clk``. The
compute copy of the configuration and the status snapshot are clocked by
``clk``. ``SR`` resets to the reset values given in the Interface
specification, section Register ring.

Two toggle handshakes with held data cross between the clocks. Each side
sends by loading its data register and inverting its request flag. The other
side synchronizes the request with ``brx_sync``, loads the data on the cycle
in which the synchronized request differs from its acknowledge flag, and
copies the request into that flag. The acknowledge goes back through another
``brx_sync``. The data register never changes while the receiver can be
loading it.

=============================  ========  ======================================================
Register                       Clock     Reset
=============================  ========  ======================================================
``SR``                         ring_clk  ``ring_rst_n``, to the reset values of the ring table
held configuration             ring_clk  ``ring_rst_n``, to the configuration reset values
configuration send register    ring_clk  none
ring copy of status            ring_clk  ``ring_rst_n``, to the status reset values
compute copy of configuration  clk       ``rst_n``, and held at reset values while the
                                         synchronized ``ring_rst_n`` is low
status snapshot                clk       none
=============================  ========  ======================================================

The kit has no set flop. Every register in the table except the compute copy
therefore holds each field xor its reset value, so that all of them reset to
zero, and the inversions sit at the field boundaries of the shift path and at
the snapshot input. None of this is visible at the ports.

Configuration goes from ring to ``clk`` whenever the held configuration has
changed. A flag is set by an update, by the ring reset and while the compute
domain is in reset. A send starts when the flag is set, no send is in flight
and the compute domain is out of reset. An update during a send is
sent next. The compute copy is loaded two or three ``clk`` cycles after the
request toggles. An update therefore reaches the compute copy within
0.45 us, well inside the 1 us that the interface allows.

Status goes the other way without pause. The ``clk`` side loads the snapshot
from the eight counters and toggles its request as soon as the previous
request has been acknowledged, which gives one round trip every 0.25 us or
less. A capture returns a status no older than 0.5 us.

Resets
~~~~~~

The top synchronizes both resets before they reach the ring, so ``SR`` and
the held configuration ignore the first two ``ring_clk`` edges after
``ring_rst_n`` rises. Two further ``brx_sync`` instances pass each reset to
the other side as a level:

- The synchronized ``ring_rst_n`` goes to ``clk``. While it is low the compute
  copy is held at the reset values, within 35 ns of ``ring_rst_n`` falling.
- The synchronized ``rst_n`` goes to ``ring_clk``. While it is low no
  configuration send starts and the send flag stays set, so the held
  configuration is sent once the compute domain is back.

The data registers of both handshakes have no reset, because a reset that
cleared a data register while the far side was loading it could give that
side a mixture of old and reset values. A reset of the sending side only
clears its request flag. The receiver may see this as one more toggle and
then loads the unchanged data register, a whole value. The sender does not
reload its data register until the reset's minimum length (200 ns) has passed
again after release, by which time any load started by the reset has ended:

- after ``ring_rst_n``, the ring waits three active ``ring_clk`` edges and
  sends the held configuration on the fourth,
- after ``rst_n``, the ``clk`` side waits 32 cycles (278 ns) before its first
  snapshot.

A reset of the receiving side clears its acknowledge flag. The sender may take
this as an acknowledge and send again. The receiver sees that send only
after its reset has ended, with the data already stable.

==========================  =============================================================
Reset                       Outcome
==========================  =============================================================
``rst_n`` alone             compute copy at reset values while low, then the held
                            configuration once. A capture returns the status last
                            received, then the cleared counters from 0.5 us after
                            release.
``ring_rst_n`` alone        ``SR``, held configuration, ring copy of status and compute
                            copy at reset values. The ring sends the reset configuration
                            once. The first capture after the reset can return the
                            status reset values for up to 0.5 us.
both                        whole ring at reset values, both copies at reset values
==========================  =============================================================

After any of these, at any point in a transfer, the compute copy equals the
held configuration once the handshake has settled, and it never holds a value
other than the reset values or a configuration that was held in the ring.

Memory test
-----------

The memory test is a sequencer with a shared address counter and a compare
stage. ``bist_start_q`` samples ``bist_start`` at every edge of ``clk`` and
has no reset, so a level that is high when the reset releases is no rise.
``bist_start_rise`` registers ``bist_start`` high with ``bist_start_q`` low
and is held clear by the synchronized reset, so a rise while ``rst_n`` is low
or at the first two edges after it rises is dropped. The sequencer runs on
``clk_bist``, whose gate is open while ``bist_start_rise`` or ``busy`` is
high. ``busy`` is high from the start until ``bist_done`` rises.

A test starts on a cycle where ``bist_start_rise`` is high and no test runs.
The sequence is as follows, with edge 0 the starting edge:

============  ==============================================================
Edge          Action
============  ==============================================================
0             ``session`` and ``pipe_hold`` rise, ``bist_done`` and ``bist_fail``
              clear, ``cfg_bist_inject`` is sampled
W             first edge at which ``report_open`` was low (W is at least 1)
W + 1         ``bist_en`` rises
W + 2         first BIST request
W + 10,242    last BIST request ends
W + 10,243    ``bist_en`` falls, last compare is registered at W + 10,244
W + 10,245    ``pipe_clear`` rises for one cycle
W + 10,246    ``pipe_clear``, ``pipe_hold`` and ``session`` fall, ``bist_done`` rises
============  ==============================================================

Every functional enable is therefore low (``session`` high) for at least two
cycles before ``bist_en`` rises and two after it falls, and no BIST request is
made in the first and last cycle of ``bist_en``. With ``report_open`` low at
the start the test takes 10,247 cycles. An open report under a stalled
``rpt_ready`` delays it by the length of the stall.

``bist_en`` comes straight from a flop because it selects the macros' clock
and port inputs.

March
~~~~~

The test runs March C- twice, first on the solid background and then on the
checkerboard. Each element visits every address of a macro, 0 to 511 for
ascending and 511 to 0 for descending elements:

=======  ==========  =============  =============
Element  Order       Operations     Cycles
=======  ==========  =============  =============
M0       ascending   w0             512
M1       ascending   r0, w1         1,024
M2       ascending   r1, w0         1,024
M3       descending  r0, w1         1,024
M4       descending  r1, w0         1,024
M5       ascending   r0             512
=======  ==========  =============  =============

A read and the write that follows it take two cycles, so no macro reads and
writes in the same cycle. For ``u_surv`` the read goes to port B
(``bist_rreq``, ``bist_raddr``) and the write to port A one cycle later. All
eight macros step through the same addresses. ``u_fft_buf`` takes part only
while the address is below 256 and ``u_cor_st`` only while it is below 64.
This keeps the element order for both macros and keeps them off the aliased
upper addresses.

``bist_pattern`` gives two bits per macro, bit 2k for the even data bits and
bit 2k+1 for the odd data bits of macro k. For data value v (0 or 1 in the
table above) and address a:

- solid background, even = odd = v,
- checkerboard, even = v xor a[0], odd = not even.

Reads are checked two cycles later against the same values, on the wrapper's
registered ``rdata``. A macro fails when any even bit differs from the
expected even value or any odd bit from the expected odd value, and
``bist_fail[k]`` then stays set until the next start.

When ``cfg_bist_inject[3]`` is set at the start, every write to macro
``cfg_bist_inject[2:0]`` carries the inverted data while the compare keeps the
correct value. Only that macro fails, at its first read.

``rst_n`` clears ``bist_done``, ``bist_fail``, ``session``, ``pipe_hold`` and
``bist_en`` at once, and a test in progress is lost. A start during a test is
ignored, and a ``bist_start`` held high through a test starts nothing more.
