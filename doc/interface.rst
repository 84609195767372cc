Interface
=========

maumee-brx has four interfaces: the sample input on the west edge, the
report output on the east edge, and the register ring, scan and SRAM BIST
ports on the south edge. Each input is sampled by a register at the port,
and each output comes from a register. What is seen at the ports and in the
ring registers is specified here in enough detail to verify the block.

Ports
-----

==================  =====  ========  =====================================================
Port                Dir    Clock     Function
==================  =====  ========  =====================================================
``clk``             in     -         compute clock, 115 MHz
``rst_n``           in     async     compute reset, active low
``ring_clk``        in     -         register-ring clock, 20 MHz, asynchronous to ``clk``
``ring_rst_n``      in     async     ring reset, active low
``smp_i[11:0]``     in     clk       in-phase sample, two's complement
``smp_q[11:0]``     in     clk       quadrature sample, two's complement
``smp_valid``       in     clk       sample present this cycle
``smp_slot``        in     clk       with ``smp_valid``, marks the first sample of a slot
``rpt_data[31:0]``  out    clk       report word
``rpt_valid``       out    clk       report word present
``rpt_last``        out    clk       last word of a report
``rpt_ready``       in     clk       report buffer accepts the word
``ring_si``         in     ring_clk  ring serial input
``ring_cap``        in     ring_clk  capture status and configuration
``ring_upd``        in     ring_clk  update configuration
``ring_so``         out    ring_clk  ring serial output
``scan_en``         in     -         scan shift enable
``test_mode``       in     -         scan test mode, holds the resets under port control
``scan_in[7:0]``    in     clk       scan chain inputs (chain 7 on ``ring_clk``)
``scan_out[7:0]``   out    clk       scan chain outputs (chain 7 on ``ring_clk``)
``bist_start``      in     clk       start a memory test
``bist_done``       out    clk       memory test complete
``bist_fail[7:0]``  out    clk       one fail flag per SRAM
==================  =====  ========  =====================================================

In functional operation ``scan_en`` and ``test_mode`` are low.

Samples in
----------

A sample is offered by holding ``smp_valid`` high for one ``clk`` cycle with
``smp_i``, ``smp_q`` and ``smp_slot``. The down-converter delivers 1.6 MS/s,
one sample every 71.875 cycles on average. Setting ``smp_slot`` marks the
sample as the first of a UTC slot (75 slots per second, so 21,333 or 21,334
samples apart).

A sample is accepted when at least 64 cycles have passed since the previous
accepted sample. A sample offered earlier is an input overrun. It is dropped
together with its slot marker, and ``overrun_count`` is incremented. Each
accepted sample is processed, and there is no flow control on this port.

Samples are not accepted while ``rst_n`` is low, for 1,024 cycles after
``rst_n`` rises (the memories are being initialized), while a memory test runs
and for 1,024 cycles after ``bist_done`` rises. Samples offered then are
ignored and not counted as overruns.

Reports out
-----------

Each detected burst gives one report of nine words, a header followed by the
256 burst bits. The port follows the usual valid/ready rules. A word is
transferred on a rising edge of ``clk`` where ``rpt_valid`` and ``rpt_ready``
are both high. While ``rpt_valid`` is high and ``rpt_ready`` low,
``rpt_data`` and ``rpt_last`` hold. ``rpt_ready`` may change in any cycle.

=====  ==========  ===========================================================================
Word   Bits        Content
=====  ==========  ===========================================================================
0      31:26       channel, 0 to 63 (bin k is centred at k x 25 kHz, bins 32 to 63 below 0)
0      25:11       arrival, in input samples from the slot marker to the end of the sync
                   sequence
0      10:5        frequency offset, signed, in the unit given in the Correlator
                   specification, section Frequency offset
0      4:0         sync quality, the correlation peak, saturated
1..8   31:0        burst bits 32(w-1) to 32(w-1)+31, the earliest bit in bit 31
=====  ==========  ===========================================================================

``rpt_last`` is high with word 8 only. The bits are the 256 detected channel
bits from the first ramp-up bit of the burst, as modulated (a one is a
positive frequency deviation). Bits of a burst that lie before the first
input sample after a reset or memory test are undefined.

Reports leave in the order in which their bursts become complete in the slot
buffer. Bursts that become complete in the same bit period leave in
ascending channel order.

Back-pressure. ``rpt_ready`` may stay low for up to 100 bit periods
(5.2 ms, or 600,000 cycles) at any time without losing a report, even with
all 64 channels bursting in every slot. Two such stalls must be at least
20,000 cycles of ``rpt_ready`` high apart. This limit is set by the slot buffer.
The first samples of a burst are overwritten 128 bit periods after the burst
is complete, and the detector takes up to 3 bit periods for the bursts ahead
of it. The descriptor queue holds 64 completed bursts and is not the limit,
because a slot's bursts enter it only when they are complete, 256 bit periods
apart from the next slot's. Beyond the limit, a burst whose samples have been
overwritten is dropped and counted (``queue_stale_count`` while it waits in
the queue, ``burst_stale_count`` once the detector has it), and a burst that
finds the queue full is dropped and counted in ``queue_drop_count``. Every
report that leaves is complete and correct.

Register ring
-------------

The ring is a 212-bit shift register ``SR`` on ``ring_clk``. On each rising
edge of ``ring_clk``:

============  ============  ===============================================================
``ring_cap``  ``ring_upd``  Action
============  ============  ===============================================================
1             x             ``SR`` takes the held configuration and the latest status
0             1             the held configuration takes ``SR[75:0]``, then goes to ``clk``
0             0             shift, ``SR`` becomes ``{ring_si, SR[211:1]}``
============  ============  ===============================================================

``ring_so`` is ``SR[0]``. Values therefore enter and leave least significant
bit first. Chained blocks pass ``ring_so`` to the next block's ``ring_si``.

=========  ======================  =======  ==================================================
Bits       Field                   Reset    Function
=========  ======================  =======  ==================================================
7:0        ``sync_threshold``      48       lowest correlation peak accepted as a sync,
                                            unsigned. Values above 96 accept no sync
71:8       ``chan_mask``           all 1    channel k is searched when bit k is set
75:72      ``bist_inject``         0        when bit 3 is set, the memory test writes the
                                            wrong background into macro
                                            ``bist_inject[2:0]``
91:76      ``overrun_count``       0        input overruns
107:92     ``queue_drop_count``    0        bursts dropped because the descriptor queue was full
123:108    ``queue_stale_count``   0        bursts dropped from the queue, samples overwritten
139:124    ``burst_stale_count``   0        bursts dropped by the detector, samples overwritten
155:140    ``report_count``        0        reports completed on the port
179:156    ``detect_cycles``       0        cycles in which the detector steps a burst, and
                                            cycles in which a complete burst waits while
                                            another is being stepped
195:180    ``latency_max``         0        largest stamping latency seen, in ``clk`` cycles
211:196    ``latency_min``         FFFF     smallest stamping latency seen, in ``clk`` cycles
=========  ======================  =======  ==================================================

Bits 75:0 are configuration, the rest status. Status counters saturate at
their largest value and are cleared only by ``rst_n``.

A configuration written by an update reaches the compute clock within
1 us. The correlator takes ``sync_threshold`` and ``chan_mask`` once at the
start of each resampler instant, so an instant in progress uses the old
values for all 64 channels and the next one the new values. A memory test
reads ``bist_inject`` when it starts.

Status is sampled in the ``clk`` domain and sent to the ring continuously.
A capture returns the status of an instant between 150 ns (three
``ring_clk`` periods) and 1 us before its edge, except that for up to 1 us
after ``ring_rst_n`` rises it may return the status reset values. An event
counted less than 150 ns before a capture is therefore not included in it.

The latency monitor records, for each resampler instant released to the
correlator, the cycles from the acceptance of the input sample at that
instant to its release. The stamping latency is the fixed 384 input samples
(240 us) given in the plan, section Sample timing.

Resets
------

Both resets are asserted asynchronously, and each is released through a
two-flop synchronizer in its clock domain. Each must be held low for at
least 200 ns (four ``ring_clk`` periods), so that the other domain sees it.

``rst_n`` alone resets the whole compute domain: the channelizer, front end,
correlator, descriptor queue, detector, formatter, memory test and all status
counters, and the compute copy of the configuration, which returns to the
reset values. ``rpt_valid``, ``bist_done`` and ``bist_fail`` go low at once.
When ``rst_n`` has risen, the ring sends its whole held configuration to the
compute domain once, so both copies agree again. The ring keeps working
throughout. A capture made while ``rst_n`` is low returns the status last
received before the reset.

``ring_rst_n`` alone resets the ring: ``SR``, the held configuration and the
compute copy of the configuration return to their reset values. It reaches
the compute copy through a separate synchronizer, within 100 ns. The
compute domain keeps running with the reset configuration, and no report,
sample or status count is lost. The ring ignores ``ring_clk`` edges while
``ring_rst_n`` is low and the first two rising edges after it rises, and acts
from the third edge on.

Both resets together return the whole block to its reset state.

``ring_clk`` may start at any time after power-up. Until the ring has left
reset, the compute domain uses the reset configuration.

A reset that falls during a configuration transfer leaves the compute copy
either at the reset values or at the held configuration, not at a mixture of
the two. The rules above then make both copies agree after the reset.

Memory test
-----------

A memory test starts on a rising edge of ``clk`` where ``bist_start`` is high
and was low on the previous edge, unless a test is running or ``rst_n`` is low.
``bist_start`` is ignored while ``rst_n`` is low and at the first two rising
edges of ``clk`` after it rises, so a level that is high then starts no test.
``bist_done`` falls and ``bist_fail`` clears when a test starts.

The test proceeds as follows.

- Sample input stops. A report that has started on the port is completed,
  and no further report starts.
- Each functional memory enable is held low, and ``BIST_EN`` of the macros
  is raised two cycles later, as the kit's SRAM datasheet requires.
- A March C- test runs on all eight macros with a solid and a checkerboard
  background. ``BIST_EN`` then falls, and two cycles later the compute
  pipeline restarts as after ``rst_n``. Queued descriptors, prefetched
  samples, partial bursts and reports not yet started are discarded, and the
  memories are initialized again.
- ``bist_done`` rises, with ``bist_fail[k]`` set for each macro k that failed.
  Both hold until the next test or ``rst_n``. A ``bist_fail`` bit rises at the
  first failing read of its macro and is final when ``bist_done`` rises.

The configuration and the status counters are kept. A test completes within
40,000 cycles once the report on the port has been completed. A report held
by a low ``rpt_ready`` delays the test by the length of the stall.
``bist_start`` is ignored while a test runs. A test runs until the edge at
which ``bist_done`` rises, and a rise of ``bist_start`` sampled at that edge
starts the next test.

Macro numbering for ``bist_fail`` and ``bist_inject``:

=====  ===============  ==============================
Index  Instance         Macro
=====  ===============  ==============================
0      ``u_pfb_dl``     RM_IHPSG13_1P_512x32_c2_bm_bist
1      ``u_fft_buf``    RM_IHPSG13_1P_256x32_c2_bm_bist
2      ``u_cor_hist``   RM_IHPSG13_1P_512x64_c2_bm_bist
3      ``u_cor_st``     RM_IHPSG13_1P_64x64_c2_bm_bist
4      ``u_slot0``      RM_IHPSG13_1P_512x64_c2_bm_bist
5      ``u_slot1``      RM_IHPSG13_1P_512x64_c2_bm_bist
6      ``u_slot2``      RM_IHPSG13_1P_512x64_c2_bm_bist
7      ``u_surv``       RM_IHPSG13_2P_512x16_c2_bm_bist
=====  ===============  ==============================

Scan
----

Eight chains are stitched after placement, chains 0 to 6 on ``clk`` and
chain 7 on ``ring_clk``. In the RTL ``scan_out`` is tied low and ``scan_in``
is unused. In shift mode (``test_mode`` and ``scan_en`` high) both clocks run
at 25 MHz, the resets are under port control and every clock gate is open.
