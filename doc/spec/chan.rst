Channelizer and front end
=========================

The channelizer (``brx_chan``) splits the 1.6 MS/s input into 64 channels of
25 kHz with a 2x-oversampled polyphase filter bank and a 64-point FFT. It
makes one frame of 64 bins every 32 accepted samples. The front end
(``brx_fe``, inside ``brx_chan``) turns each bin into a phase, takes the
phase difference from frame to frame and resamples it with a cubic Lagrange
interpolator to four samples per bit. All arithmetic below is integer and is
reproduced bit for bit by the reference model (``brx.chan`` and ``brx.fe``).

The two units use two memories:

- ``u_pfb_dl`` (512 x 32) holds the last 512 accepted samples.
- ``u_fft_buf`` (256 x 32) holds the frame being transformed in words 0 to
  63 and the front-end state of channel c in words 128 + 2c and 129 + 2c.
  Words 64 to 127 are not used.

Ports
-----

===================  =====  ============================================================
Port                 Dir    Function
===================  =====  ============================================================
``clear``            in     one-cycle pulse, return to the state after reset
``hold``             in     no sample accepted and no memory request while high
``smp_*``            in     sample input, registered at the port
``pdl_*``            out    ``u_pfb_dl`` port, every output from a flop
``fbuf_*``           out    ``u_fft_buf`` port, every output from a flop
``in_accept``        out    one-cycle pulse for every accepted sample
``in_slot``          out    slot marker of that sample, valid with ``in_accept``
``fe_valid``         out    one-cycle pulse with a resampled value
``fe_chan[5:0]``     out    channel of the value
``fe_inst[6:0]``     out    resampler instant j mod 128
``fe_freq[7:0]``     out    resampled frequency, signed, phase units per channel sample
``overrun_count``    out    input overruns, 16-bit saturating, cleared only by ``rst_n``
===================  =====  ============================================================

Input
-----

We count rising edges of ``clk`` from edge 1, the first edge at which
``rst_n`` of ``brx_chan`` is high. A clear pulse that is high at edge c makes
c edge 0. A sample is offered at edge e when ``smp_valid`` is high at that
edge. It is accepted when all of the following hold:

- e is 1,024 or later (the memory sweep has finished),
- ``hold`` is low at edge e + 1,
- no sample was accepted at an edge later than e - 64.

An offer that fails only the last rule is an overrun. It is dropped with its
slot marker and ``overrun_count`` is incremented. Offers that fail the first
two rules are ignored and not counted. A ``hold`` pulse also stops the sweep
count, so each cycle of ``hold`` after a reset or clear moves the first
accepted edge one cycle later. At the chip ports the two-flop reset
synchronizer adds two cycles. Counting from the first edge after the port
``rst_n`` rises, the first sample that can be accepted is offered at edge
1,026.

``in_accept`` and ``in_slot`` are high in the cycle after edge e + 1. Accepted
samples are numbered 0, 1, 2, ... from reset or clear. Sample i is written to
``u_pfb_dl`` word i mod 512 in the same cycle, with I in bits 11:0, Q in bits
23:12 and zero in bits 31:24.

After a reset or clear the unit writes zero to every word of ``u_pfb_dl`` and
to ``u_fft_buf`` words 128 to 255, one word per cycle, so that samples with a
negative index and the initial front-end state read as zero.

Polyphase filter
----------------

The prototype lowpass h has 512 taps and a delay of 255.5 samples. It is a
Kaiser-windowed sinc with cutoff 15 kHz and beta 5 at 1.6 MS/s, scaled so
that the largest branch sum of magnitudes, max over p of the sum over m of
abs(h[p + 64m]), is 32,760, and rounded half up to integers. The taps are
symmetric (h[i] = h[511 - i]), so the ROM holds taps 0 to 255. The result
passes 0 to 10 kHz within 0.03 dB and rejects at least 51.6 dB from 20 kHz and
61 dB from 25 kHz. ``model/brx/tables.py`` designs the taps and writes the
ROM module ``brx_chan_coef``.

Frame n starts when sample 32n + 31 is accepted. Branch p = 0 .. 63 sums

  v[p] = sum over m = 0 .. 7 of h[p + 64m] x[32n + 31 - p - 64m]

separately for I and Q, and is requantized to 16 bits,
v'[p] = round_sat(v[p], 11, 16). Because no branch sum exceeds 32,767 and
the samples lie in -2,048 .. 2,047, the saturation does not act. Branches are
read in descending p and, within a branch, in descending m. The oldest
samples are thus read before later input overwrites them.

Branch p is written to ``u_fft_buf`` word p XOR 32 for odd n and word p for
even n, with the real part in bits 15:0 and the imaginary part in bits
31:16. This circular shift by 32n removes the sign flip that the 32-sample
hop would otherwise put on odd bins from frame to frame.

FFT
---

The transform is X[k] = sum over q of w[q] exp(+j 2 pi k q / 64), where
w[q] is word q of the frame area, so that bin k is the channel centred at
k x 25 kHz and bins 32 to 63 are the negative frequencies. It is a radix-2
decimation-in-frequency FFT, in place, in six stages s = 0 .. 5 with span
L = 32 >> s. Butterfly b = 0 .. 31 of stage s takes the words
u = 2 (b - (b mod L)) + (b mod L) and u + L, with twiddle index
t = (b mod L) << s, and writes

- word u: re = (a_re + b_re + 1) >> 1, im = (a_im + b_im + 1) >> 1,
- word u + L: with d = a - b, re = round_sat(d_re C_t - d_im S_t, 16, 16)
  and im = round_sat(d_re S_t + d_im C_t, 16, 16).

C_t and S_t are round-half-up 32,768 cos(2 pi t / 64) and 32,768 sin(2 pi t / 64),
with 32,768 clipped to 32,767. The upper output cannot leave 16 bits, so it
is not saturated. Every stage halves the signal, and the whole transform
divides by 64. After stage 5 bin k sits in word bitrev6(k).

A tone of amplitude A at a bin centre gives a bin of about 9.2 A, so a
full-scale tone stays below 19,000.

Front end
---------

Phase. The phase of bin (re, im) is found by CORDIC vectoring. If re < 0
the vector is turned by half a turn with a one's complement,
x = NOT re, y = NOT im, z = 32,768, and otherwise x = re, y = im, z = 0.
x and y are 18-bit signed, z is 16-bit in units of 1/65,536 turn and wraps.
Ten steps i = 0 .. 9 follow:

- if y >= 0: x += y >> i, y -= x >> i, z += A_i,
- else: x -= y >> i, y += x >> i, z -= A_i,

with both updates taken from the values before the step and ``>>`` an
arithmetic shift. A_i is 65,536 atan(2^-i) / 2 pi rounded half up, that is
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41 and 20.
The phase is ((z + 32) >> 6) mod 1,024. The one's complement saves an adder
in the first step and costs at most one input LSB.

Discriminator. d[n] = phase[n] - phase[n - 1] mod 1,024, taken as a signed
10-bit value, with phase[-1] = 0. d[-1], d[-2] and d[-3] are 0.

Resampler. Instant j lies at channel-sample position p(j) = 125 j / 192.
With n0 = floor(p(j)) and r = 125 j mod 192, the fraction is quantized to
mu_index = floor(r / 3) and

  f = c(-1) d[n0 - 1] + c0 d[n0] + c1 d[n0 + 1] + c2 d[n0 + 2]

with the cubic Lagrange weights through -1, 0, 1 and 2 at mu = mu_index / 64,
scaled by 2^14 and rounded half up in exact integer arithmetic:

- c1(u) = floor((-(u + 64) u (u - 128) + 16) / 32),
- c2(u) = floor(((u + 64) u (u - 64) + 48) / 96),
- c0(u) = c1(64 - u) and c(-1)(u) = c2(64 - u).

``fe_freq`` = round_sat(f, 14, 8). A frequency offset of F Hz reads
1,024 F / 50,000 phase units, so full deviation (about 2,400 Hz) reads
about 49.

Instant j is produced with frame n0 + 2. Every frame n >= 2 produces one
instant, and a second one when r of the first is below 67. The front end
keeps r as mu_index and a remainder modulo 3, and the next instant j in a
7-bit counter, all in flops, because all channels share them.

State. After frame n the front end holds, for channel c,

==========  =========  ====================
Word        Bits       Content
==========  =========  ====================
128 + 2c    9:0        phase[n]
128 + 2c    19:10      d[n]
128 + 2c    29:20      d[n - 1]
129 + 2c    9:0        d[n - 2]
==========  =========  ====================

Unused bits are written as zero.

Output stream. For each frame that produces instants, channels are
processed in ascending order c = 0 .. 63. For each channel ``fe_valid``
pulses once for the first instant j and, in a two-instant frame, once more
two cycles later for j + 1, so the instants of a frame are interleaved by
channel. Pulses of one channel start five cycles after those of the
previous channel. ``fe_inst`` is j mod 128. The stream has no back-pressure.

Schedule
--------

Frame processing starts in the cycle after the write of sample 32n + 31 and
runs three phases in turn.

==========  =================================================  ==============
Phase       Work                                               Cycles
==========  =================================================  ==============
MAC         512 reads of ``u_pfb_dl``, 64 writes of branches   518 + stalls
FFT         6 stages of 33 four-cycle slots                    792
Front end   67 slots of 5 cycles                               336
==========  =================================================  ==============

A sample write takes ``u_pfb_dl`` from the MAC, which then waits one cycle.
At most nine samples arrive during the MAC. The last ``fe_valid`` of a frame
comes 1,652 cycles after the ``in_accept`` pulse of its last sample in the
unit testbench, against at least 2,048 cycles to the next frame. In
``u_fft_buf`` a frame makes 64 branch writes, 768 FFT accesses and 320
front-end accesses (1,152 in all).

Each FFT slot reads the two inputs of butterfly b and writes the two
outputs of butterfly b - 1. A stage starts after the last write of the one
before. Front-end slot s reads bin s and the two state words of channel
s - 1, writes the two state words of channel s - 2 and sends the values of
channel s - 3. The CORDIC is a loop of two one-step register stages that
holds two channels at once, so a bin takes ten cycles to its phase.

The two multipliers are radix-4 Booth, 17 x 16 bits, with registered
operands and product, and are shared. The MAC uses them for I and Q, the
FFT for the four products of a butterfly over two cycles, and the front end
for the four interpolation products of an instant over two cycles.

Hold and clear
--------------

``hold`` makes the unit ignore samples and stops the sweep count. Memory
requests stop from the cycle after ``hold`` rises. The request already
registered for the first cycle is blocked by the SRAM wrappers, whose
functional ports the memory test switches off at the same time as it raises
``hold``. A frame in progress when ``hold`` rises is abandoned and produces
no further output. The memory test follows each hold with a clear, and we
make no attempt to resume the frame.

``clear`` returns the unit to its state after reset, except
``overrun_count``, and starts the sweep again.

Verification
------------

The unit testbench (``tests/unit/chan``) drives ``brx_chan`` with the kit
SRAM models, starting from random memory contents. Its stimulus is white
noise at full scale, a tone off a bin centre, three GFSK-like channels with
a weak tone, a full-scale square wave and a tone in noise. Offers are spaced
64 to 80 cycles with 2% early ones, and some come before the sweep ends. A
clear pulse and a hold of 1 to 39 cycles inside the new sweep split the run
in two. ``make`` in that directory generates the vectors into ``build/chan``
and compares every ``fe_valid`` word, the ``in_accept`` and ``in_slot``
counts and ``overrun_count`` with the model.

==========  ======  =============  =================  ==========
Seed        Frames  Words checked  Overruns counted   Result
==========  ======  =============  =================  ==========
1           300     29,184         183                pass
2           300     29,184         202                pass
3           300     29,184         192                pass
4           300     29,184         197                pass
==========  ======  =============  =================  ==========

The model tests (``model/tests/test_chan.py`` and ``test_fe.py``) check that
a tone lands in its bin with its phase steady from frame to frame, the
filter response, the acceptance rule, the CORDIC phase against the exact
angle, the instant schedule, the Lagrange table, a constant offset and a
frequency ramp read back in ``fe_freq``, saturation at both ends, and that
the generated ROM files match the tables.

Not covered yet are a hold that interrupts a frame, a hold with no clear
after it, and ``overrun_count`` reaching 65,535.

A plain ``synth -flatten`` with ABC on the slow IHP library gives 7,929 cells
for ``brx_chan`` with ``brx_fe`` (814 flip-flops), and 8,247 with the
Kogge-Stone adder map of the flow. Static timing of that netlist, before any
buffering or sizing, shows the FFT rotation into ``fbuf_wdata`` and the
second CORDIC stage short by up to 2.8 ns at the slow corner (1.5 ns with the
Kogge-Stone map). Most of this is the delay of unbuffered nets with fanouts
of 50 to 70, which placement repairs. The figure is therefore an estimate,
and the paths must be checked after placement.
