Correlator
==========

The correlator (``brx_corr``) keeps a short frequency history of every
channel, searches it for the synchronization sequence once per resampler
instant, and writes one 4-bit sample per bit into the slot buffer of every
channel. When the sync of a burst has been found and the burst's 256 bits
are in the slot buffer, it queues a descriptor for the detector. It also
runs the stamping-latency monitor. All arithmetic below is integer and is
reproduced bit for bit by the reference model (``brx.corr``).

The unit owns five memories and shares the three slot buffers with the detector:

- ``u_cor_hist`` (512 x 64) holds the last 128 history samples of every
  channel.
- ``u_cor_st`` (64 x 64) holds one state word per channel.
- ``u_slot0`` to ``u_slot2`` (512 x 64 each) hold the slot buffer, a ring of
  384 samples per channel. The detector reads them through this unit.

Ports
-----

=========================  =====  ==========================================================
Port                       Dir    Function
=========================  =====  ==========================================================
``clear``                  in     one-cycle pulse, return to the state after reset
``hold``                   in     no memory request and no state change while high
``in_accept``              in     one pulse per accepted input sample
``in_slot``                in     with ``in_accept``, the sample carries a slot marker
``fe_valid``               in     resampled value present
``fe_chan[5:0]``           in     its channel
``fe_inst[6:0]``           in     its instant j mod 128
``fe_freq[7:0]``           in     its frequency, signed, phase units per channel sample
``cfg_sync_threshold``     in     lowest score accepted as a sync
``cfg_chan_mask[63:0]``    in     channels searched
``hist_*``, ``st_*``       out    ``u_cor_hist`` and ``u_cor_st`` ports, from flops
``slot_*``                 out    slot-buffer ports, one set per macro, from flops
``det_rd_req``             in     detector read request, held until granted
``det_rd_chan[5:0]``       in     channel to read
``det_rd_word[4:0]``       in     word of the channel's ring, 0 to 23
``det_rd_gnt``             out    request taken in this cycle
``det_rd_valid``           out    read data present, three cycles after the grant
``det_rd_data[63:0]``      out    16 samples, entry 16w + n in bits 4n + 3 .. 4n
``ring_wptr[8:0]``         out    entry of the bit of the latest released instant
``desc_*``                 out    descriptor queue head, valid/ready
``queue_drop_count``       out    descriptors lost to a full queue
``queue_stale_count``      out    descriptors dropped at the head, samples overwritten
``latency_max``            out    largest stamping latency, ``clk`` cycles
``latency_min``            out    smallest stamping latency, ``clk`` cycles
=========================  =====  ==========================================================

The four status counters are 16 bits wide, saturate and are cleared only by
``rst_n`` (``latency_min`` resets to FFFF).

History
-------

Each ``fe_freq`` value is quantized to a 4-bit history sample

  h = sat(round_half_up(fe_freq / 16), -8, 7),

so one history LSB is 16 phase units per channel sample (781 Hz) and a
full-deviation bit reads about plus or minus 3. Sample j of channel c goes
to ``u_cor_hist`` word 8c + (j mod 128) / 16, nibble (j mod 128) mod 16 (bits
4n + 3 .. 4n), by a masked write. The write reaches the macro two cycles
after ``fe_valid`` and takes the port before any correlator read, so the
stream needs no buffer. Values that arrive during the memory sweep are
dropped. The front end cannot send any then, because no sample is accepted
for the first 1,024 cycles after a reset or clear.

Release
-------

The input count N is the number of ``in_accept`` pulses since reset or
clear. Instant j is due when N reaches R(j) = floor(125 j / 6) + 160, so the
gaps between due counts are 20 when j mod 6 = 0 and 21 otherwise. The unit
releases instant j in the first cycle after the accept that made it due in
which the previous instant has been finished. An instant takes at most about
650 cycles (448 history reads, up to 128 history writes, 64 one-cycle stalls
for the state port and a 9-cycle tail), and due instants are at least 1,280
cycles apart. Each instant is therefore released in the cycle after its
accept.

At release the unit latches for the whole instant:

- ``cfg_sync_threshold`` and ``cfg_chan_mask``,
- jm = j mod 128 and g = floor(j / 4) mod 384 (``ring_wptr`` takes g),
- the slot distance d described next.

Markers and window
------------------

The marker count M of a marker is N just after its sample is accepted. The
unit keeps the last two, ML and MP, both 0 after reset and clear. Instant j
stands for the input count T(j) = R(j) - 384. All of the following is
modulo 2^16:

- M = ML if (T(j) - ML) mod 2^16 < 2^15, else M = MP,
- d = (T(j) - M) mod 2^16,
- the stamp is d mod 2^15,
- the instant lies in the sync window when 3,000 <= d <= 5,354.

A slot is 21,333 1/3 input samples and a bit 83 1/3, so the window covers a
sync ending between bit 36 and bit 64 of the slot (instants 144 to 257), the
last instant being the one at which a sync that ends at bit 64 can peak. With
markers 21,333 or 21,334 samples apart, the burst of the previous slot is
complete 24 bits into the slot and is pushed at bit 25, before the window
opens. Without any marker the window recurs every 65,536 input samples.

Synchronization score
---------------------

The sync sequence, first transmitted bit first, is

  0000 0101 0101 1111 1100 1111

(VDL Mode 4 Technical Manual (ICAO), physical layer, synchronization
sequence). The sequence is known to the project only as typed here. It has
not been checked against a copy of the standard. A one is a positive
frequency deviation.

Instant j tests the hypothesis that a sync bit ends at j. Let h_a be the
history sample of instant j - a of the channel (age a = 0 .. 95, zero before
the first write after the sweep). Sync bit k (k = 0 .. 23) covers the ages
4(23 - k) .. 4(23 - k) + 3, and w_a = +1 when that bit is one, else -1.
With sgn(h) in {-1, 0, +1} and L(h) = 1 when h <= -6 or h >= 6, else 0:

==========  ==================================================  ==============
Quantity    Definition                                          Range
==========  ==================================================  ==============
score       sum over a < 96 of w_a sgn(h_a) - L(h_a)            -192 .. 96
S           sum over a < 96 of h_a                              -768 .. 672
sum4        sum over a < 4 of h_a                               -32 .. 28
==========  ==================================================  ==============

The score counts the samples whose sign agrees with the sequence, less
those that disagree, less one for every sample too large for a burst. We use
the sign because the discriminator output of an empty bin is several times
larger than that of a burst and would outweigh it in a linear sum. The size
penalty then drives noise far below zero. In the model tests a clean burst
scores 89, and an empty bin (discriminator output of white noise) stays at
or below 22 over 262,144 channel instants. The reset threshold of 48 sits
between the two, and ``sync_threshold`` and the quality are in this unit.

Frequency offset
----------------

The offset estimate is

  F = sat(round_half_up((S - 54) x 85 / 1024), -32, 31),

computed as ((S - 54) x 85 + 512) >> 10. 54 is the sum S of a noise-free sync
after the alternating ramp-up bits, and 85 / 1024 is close to 1 / 12. One
unit of F is 1/8 of a history LSB, 2 phase units per channel sample or
97.7 Hz, so F spans -3.1 to +3.0 kHz. The 4-bit history limits the useful
range. Beyond about 1.5 kHz the peaks of full-deviation bits reach the size
penalty, and the mean estimate is linear to within about 10% up to 1 kHz.
A single clean burst's F lies within 2.5 units of its offset up to 1 kHz. F
is sent as ``foff`` in the descriptor.

Per-channel step
----------------

Channels are processed in ascending order. For channel c at instant j the
unit takes, in this order:

1. **Push.** A burst is pushed when jm mod 4 = 0, the pending flag is set
   and g = (start + 256) mod 384, that is, when its last bit (start + 255)
   was written at the previous bit. A descriptor
   {c, start, stamp, F, quality} is then pushed into the queue and the
   pending flag is cleared.
2. **Peak.** The sync is accepted when the instant is in the window, bit c
   of the latched mask is set, score >= threshold, and either the pending
   flag is clear or score > peak. Then phase = jm mod 4, F takes the new
   estimate, start = (g - 39) mod 384, stamp takes this instant's stamp,
   peak = score and the pending flag is set. Equal scores keep the earlier
   peak.
3. **Slot write.** If jm mod 4 = phase (after step 2), the sample for bit g
   is written to entry g:

     v = sat(round_half_up((2 sum4 - F) / 4), -8, 7),

   computed as (2 sum4 - F + 2) >> 2 before saturation.

The sample is the phase increment over the bit less the offset, in the unit
that the detector expects. Four history samples of a full-deviation bit sum
to about 12, which makes v about plus or minus 6. Each bit of each channel is
written at least once (twice when the phase moves later within a bit), and
bits before a sync are written at the phase then in force. A burst whose
sync ends at bit gs occupies entries gs - 39 .. gs + 216. Its descriptor is
pushed at the first instant of bit gs + 217.

quality = sat(round_half_up(peak / 4), 0, 31), 12 to 24 for accepted
scores. A sync found again before the previous burst of the channel was
pushed (markers much closer than a slot) must beat the peak of that burst,
and then replaces it.

Memory layout
-------------

State word of channel c in ``u_cor_st``, all zero after the sweep:

=======  ===========  ====================================================
Bits     Field        Content
=======  ===========  ====================================================
1:0      phase        timing phase, 0 to 3
7:2      foff         F, signed
8        pending      a burst has been accepted and not yet pushed
17:9     start        first entry of the pending burst
32:18    stamp        stamp of its peak
39:33    peak         its score, 0 to 96
63:40    -            zero
=======  ===========  ====================================================

Slot-buffer entry e of channel c lies in macro e / 128, word
8c + (e mod 128) / 16, nibble (e mod 128) mod 16. The detector's word w
(0 to 23) holds entries 16w to 16w + 15, so it is word 8c + (w mod 8) of
macro w / 8.

Schedule
--------

After a reset or clear the unit writes zero to every word of ``u_cor_hist``
and ``u_cor_st``, one word per cycle for 512 cycles, and releases nothing
before the sweep ends.

An instant reads seven history words per channel, newest first
(8c + (jm / 16 - k) mod 8 for k = 0 .. 6, which cover ages 0 to 111), one
per cycle when the port is free. A history write from the front end takes
the port first. The last read of a channel also reads the state word. The
result of a channel is known five cycles after its last read request, and two
more pipeline stages decide the state write and the slot write, which both
reach their macros eight cycles after that request. The state write has
priority on ``u_cor_st``, and a channel's last read waits one cycle when
they would meet.

Slot-buffer port. A channel writes at most once in seven cycles, into the
macro of entry g. A detector request is granted in the cycle it is made
unless the correlator writes the same macro in the next cycle, so a request
waits at most one cycle. Reads are taken in request order. ``det_rd_valid``
and ``det_rd_data`` follow three cycles after the grant. No grant is given
while ``hold`` is high.

Descriptor queue
----------------

The queue holds 64 descriptors in push order. Pushes of one instant are in
ascending channel order, so bursts completed in the same bit leave in
channel order.

===================  ======  ==================================================
Field                Bits    Content
===================  ======  ==================================================
``desc_chan``        6       channel
``desc_start``       9       first entry of the burst
``desc_stamp``       15      input samples from the slot marker to the peak
``desc_foff``        6       F at the peak, 97.7 Hz per unit
``desc_quality``     5       quality
===================  ======  ==================================================

A push that finds 64 descriptors stored is dropped and counted in
``queue_drop_count``, even if the head leaves in the same cycle. The head is
copied into output registers one cycle after it becomes the oldest entry,
so a descriptor is offered two cycles after its push. Its age is
(``ring_wptr`` - start) mod 384, which is 256 at the push. When the age of
the offered head reaches 368, ``desc_valid`` is low, the head is dropped in
that cycle and ``queue_stale_count`` is incremented. The detector then has
at least 112 bit periods from completion before the first samples of the
burst can be overwritten.

Latency monitor
---------------

For every instant j with T(j) >= 1 (j >= 11) the monitor measures the
cycles from the ``in_accept`` that made N = T(j) to the cycle in which j is
released, and folds the reading into ``latency_max`` and ``latency_min``.
The start cycles wait in a 20-entry buffer, since at most 20 instants lie
between their T and R counts. The reading is taken modulo 2^16. It is
exact while the stamping latency stays below 65,536 cycles (570 us), which
needs input gaps far beyond any overrun.

Clear and hold
--------------

``clear`` returns every register but the four status counters to its reset
value and starts the sweep. Queued descriptors are discarded.

``hold`` stops every memory request and freezes the unit. Reads in flight
when it rises still land in the SRAM wrappers and are not replayed, so the
unit must receive ``clear`` before it runs again, as the memory test does.

Verification
------------

The model tests (``model/tests/test_corr.py``) cover clean bursts at every
timing phase, offsets of up to 1 kHz, the window edges, masked channels,
competing peaks, noise and a sync inside a payload outside the window. The
unit bench (``tests/unit/corr``) drives ``brx_corr`` with the kit SRAM
models from model-generated vectors over three slot markers (3.4 million
cycles). A detector model pops every descriptor and reads its words. The
bench compares the descriptors, the 256 samples of each burst and the
latency readings with the model.

=====================================  ==========================================
Run                                    Result
=====================================  ==========================================
seeds 1 to 4, reads 1 to 16 cycles     23 or 24 descriptors each, all equal
detector idle until cycle 2,335,000    3 stale drops as predicted, rest equal
hold and clear at cycle 1,000,000,     24 descriptors, all equal
then the vectors again
longest instant                        627 cycles
longest grant wait                     1 cycle
=====================================  ==========================================

The bench does not yet exercise a clear while descriptors are queued, a
full queue, or markers closer than a slot.
