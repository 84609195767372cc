Reference model and test cases
==============================

The reference model is a Python package (``model/brx``) with one module per
unit. Each unit module reproduces its RTL bit for bit in integer arithmetic
with numpy, and ``brx.top`` chains them in the order of the data flow:

==========  ==============================  ================================================
Module      Entry                           Result
==========  ==============================  ================================================
``chan``    ``channelize(i, q)``            bins of every frame, from the accepted samples
``fe``      ``front_end(frames)``           ``fe_freq`` of all 64 channels per instant
``corr``    ``correlate(fe_out, markers,    descriptors in queue order, each with its 256
            threshold, mask)``              slot-buffer samples, and the unit's status
``det``     ``detect(samples, nstates)``    the 256 detected bits of one burst
``fmt``     ``report_words(...)``           the nine report words
``top``     ``run(i, q, slot_flags, ...)``  reports in port order and the status
==========  ==============================  ================================================

``top.front`` runs the channelizer and front end, and ``top.back`` the rest,
so that cases sharing an input share the first half. The slot markers enter
the correlator as input counts, one more than the index of the marker sample.
The model treats every offered sample as accepted. This matches the
testbench, which offers a sample every 71 or 72 cycles.

The package also holds the signal generator (``brx.gfsk``), which is not part
of the design. The detector takes its BT and modulation index from it.

Signal generator
----------------

A burst is 256 bits: 16 ramp-up bits (0101..., starting with 0), the 24-bit
sync sequence and 216 payload bits. A one is a positive frequency deviation.
The generator builds each burst as GFSK at 19.2 kbit/s with h = 0.25 and
BT = 0.28, on the carrier of its channel (k x 25 kHz, k - 64 for k >= 32)
plus its frequency offset, at 1.6 MS/s.

- The phase is the exact integral of the Gaussian-filtered pulse, taken from
  a table with 4,096 points per bit and truncated four bits from the bit.
  No bit is sent before the first or after the last, so the deviation is
  zero there.
- The envelope rises as a raised cosine over the bit period before bit 0 and
  falls over the bit period after bit 255. The bits themselves are at full
  amplitude, and a burst does not splatter into its neighbours at its edges.
- Every burst has amplitude 72 and a random carrier phase. White Gaussian
  noise is added on I and Q.
- The composite is rounded half up to 12 bits. The generator refuses to
  write a case that would clip. The workload, with 64 channels on at once,
  peaks at 1,754.

Time is counted in input samples from the first sample of the case. A burst
starts at ``marker + offset x 83 1/3``, where the offset is in bits and may
be fractional, so its timing phase is set by the fraction. Its sync ends 40
bits after its start.

Test cases
----------

Each case starts with a lead-in of at least 600 samples before its first
slot marker and ends 800 samples after the end of its last burst. Markers are
21,333, 21,333 and 21,334 samples apart in turn. The largest frequency offset
we use is 1 kHz, since the correlator's estimate is linear to within 10% up
to there.

=============  =======  =====================================================================
Case           Samples  Content
=============  =======  =====================================================================
``workload``   46,015   Slot A has all 64 channels, with arrivals from 0 to 20 bits and
                        random fractions (every timing phase occurs), offsets uniform
                        within 1 kHz and noise 2 LSB rms. Slot B has all 64 channels at
                        23.375 bits, so that all windows close at the same sample.
``edges``      24,734   Channel 3 at 0 bits (it starts on the marker), channel 17 at
                        9.3 bits and +1 kHz, channel 40 at 24 bits, channel 58 at 14.7 bits
                        and -1 kHz. Noise 2 LSB rms on every channel.
``noise``      24,284   Noise 8 LSB rms on every channel. Channel 9 at 6.6 bits and
                        +310 Hz, with the sync sequence again in its payload, ending at
                        burst bit 140. Channel 21 carries the sync sequence alone, ending
                        10 bits after the marker, outside the search window. The lead-in
                        is 1,600 samples. A single report is expected.
``masked``     24,734   The ``edges`` input with ``chan_mask`` bit 17 cleared.
=============  =======  =====================================================================

Slot A arrivals stay below 20 bits, because the slot A burst of each channel
must have ended, envelope included, before its slot B burst rises 22.375 bits
into slot B. The ``edges`` case covers the full 24 bits.

Each case is written by ``model/gen_cases.py`` as three files in
``tests/cases/<case>/``. Each file starts with the line
``// generated by model/gen_cases.py, do not edit`` and is readable by
``$readmemh``.

===============  ======  ============================================================
File             Digits  Content of each line after the first
===============  ======  ============================================================
``samples.hex``  7       one offered sample: bit 24 ``smp_slot``, bits 23:12 Q,
                         bits 11:0 I (two's complement)
``reports.hex``  9       one report word in port order: bit 32 ``rpt_last``, bits 31:0
                         ``rpt_data``
``params.hex``   8       one 32-bit value, in the order below
===============  ======  ============================================================

``params.hex`` holds:

- the number of samples,
- the number of report words,
- the number S of slots that carry reported bursts (at most 4),
- for each of those slots, the index of the sample nearest the end of bit 255
  of the slot's last reported burst (its window close), then the number of
  report words up to and including the slot's last report,
- ``sync_threshold``, ``chan_mask[31:0]`` and ``chan_mask[63:32]`` as used by
  the model.

Regenerating the cases
----------------------

From the repository root::

    python3 model/gen_cases.py
    python3 model/gen_cases.py --check

The first command writes all four cases (a list of names writes only those),
and takes a few seconds. The second regenerates into a temporary folder and
fails if any committed file differs. Case files must be regenerated whenever
a unit model changes, since the expected reports are the model's output, not
the transmitted bits.

Model tests
-----------

``python3 -m pytest model/tests`` runs the unit tests and the two sets
below.

===================  ==================================================================
Test file            Checks
===================  ==================================================================
``test_gfsk.py``     A full run of ones advances the phase by h x pi per bit. The burst
                     layout, channel frequencies, marker spacing, lead-in, tail and
                     arrival range of every case, and no clipping. A separate
                     floating-point receiver (mix down, 11 kHz lowpass, phase step over
                     each bit) recovers every transmitted burst without error at its
                     nominal position and fails when one bit late. The power of each
                     burst is in its channel, and two bits before it the channel is at
                     least 20 dB quieter. The sample file reads back exactly.
``test_top.py``      For every case, through the whole unit chain: each expected burst
                     is reported exactly once and no other report leaves, the header
                     carries the right channel and a stamp within 21 input samples of
                     the true sync end, the reported bits equal the transmitted bits,
                     the words and ``rpt_last`` are framed as the interface specifies,
                     bursts leave in completion order and slot B leaves in channel
                     order, ``noise`` gives one report and ``masked`` lacks channel 17.
                     The committed case files equal what the model writes now.
===================  ==================================================================

The stamp is the correlator's input count at the peak less the marker count,
and a peak can be one resampler instant (20.8 input samples) from the true
sync end. The true sync end is taken from the marker sample's index.

Results
-------

========================================  ===================  ====================
Check                                     Cases passing        Notes
========================================  ===================  ====================
every expected burst found, none extra    all four
channel and stamp in the header           all four             stamp error -17.3 to
                                                               +18.8 samples
reported bits equal transmitted bits      none                 see below
case files equal the model                all four
========================================  ===================  ====================

Every payload bit (40 to 255) of every burst is reported correctly. The
failures are all in bits 0 to 37, in 87 of 128 ``workload`` bursts, 3 of 4
``edges`` bursts and the ``noise`` burst. The correlator writes the samples of
the ramp-up and sync bits of a burst before it has found the sync. These
samples therefore carry the previous timing phase and frequency offset of the
channel (phase 0 and offset 0 in the first slot after reset). When the phase
of the burst differs, or its offset is more than a few hundred hertz, the
alternating ramp-up bits (about plus or minus 2 in the unit of the detector)
are lost. If those 40 samples are recomputed at the phase and offset of the
burst, from the sums computed in the correlator, every burst in every case
decodes without error. Fixing the phase alone leaves 20 of the 64 slot A
bursts wrong. Fixing the offset alone leaves 33 wrong.
