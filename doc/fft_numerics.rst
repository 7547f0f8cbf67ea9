FFT numerics
============

Both FFTs are 256-point radix-2^4 single-path delay feedback pipelines that
take one complex sample a cycle. The forward FFT (``cfr_fft_dif``) decimates
in frequency, takes the window in natural order and gives the bins in
bit-reversed order, so output index j is bin bitrev8(j). The inverse FFT
(``cfr_fft_dit``) decimates in time, takes the bins in that bit-reversed order
and gives the samples in natural order. The Python model ``model/cfr_fft.py``
computes exactly the integers of the RTL (``fft_dif`` and ``fft_dit``, with the
width as an optional argument).

Structure
---------

Each FFT has eight radix-2 stages. A stage of delay D keeps the first sample
of each pair in its delay line. When the partner arrives the sum leaves at once
and the difference goes back into the line, so the stage delays the stream by
D plus its output register. The forward FFT uses delays 128, 64, 32, 16, 8, 4,
2 and 1, and the inverse uses them in the reverse order. Delays 128, 64 and 32
are the regfile delay wrappers outside the FFT (ports ``dN_in`` and
``dN_out``), and the shorter ones are flops.

Between the stages sit the rotations of the radix-2^4 decomposition. The
trivial turns by -j (+j in the inverse) after stages 1, 3, 5 and 7 only ever
apply to the second sample of a pair in the next stage, so we merge them into
that stage's adders by swapping the operands and the add or subtract. After
stage 2 and stage 6 a constant rotator turns the sample by 2 pi m / 16, and
after stage 4 the twiddle multiplier turns it by 2 pi e / 256 (clockwise in the
forward FFT, counter-clockwise in the inverse). The factors depend only on the
position p of the sample in the pass at that point, written with its bits p7
(top) to p0:

.. list-table::
   :header-rows: 1

   * - step
     - forward FFT
     - inverse FFT
   * - -j or +j on the partner in stage 2, 4, 6, 8
     - p7, p5, p3, p1 set
     - p0, p2, p4, p6 set
   * - m of the first constant rotator
     - (2 p5 + p4)(p7 + 2 p6)
     - (2 p2 + p3)(p0 + 2 p1)
   * - e of the twiddle multiplier
     - (p mod 16) x bitrev4(p / 16)
     - the same
   * - m of the second constant rotator
     - (2 p1 + p0)(p3 + 2 p2)
     - (2 p6 + p7)(p4 + 2 p5)

A counter that restarts with ``start`` gives the position at the input. Each
step takes its position from that counter less its own latency, so the passes
must follow each other every 256 cycles, as the engine schedule has them. The
input goes straight into stage 1, which sees position 0 in the cycle of
``start`` itself, before its registered control can know of it. Position 0 is
always the first sample of its pair, so ``start`` forces stage 1 to keep it.

Scaling and rounding
--------------------

Some stages of each FFT halve their results. The masks ``DIF_HALVING`` and
``DIT_HALVING`` in ``cfr_pkg`` choose them from FFT_WIDTH (bit s - 1 for stage
s), and the model reads the same two lines. The halvings of the two FFTs add
up to eight, so a forward pass followed by an inverse pass returns the input.

.. list-table::
   :header-rows: 1

   * - FFT_WIDTH
     - forward FFT halves in
     - forward output
     - inverse FFT halves in
     - inverse output
   * - 18 and 19
     - stages 2 to 8
     - X = DFT(x) / 128
     - stage 8
     - x = (1/2) sum X W^-nk
   * - 20 to 22
     - stages 5 to 8
     - X = DFT(x) / 16
     - stages 5 to 8
     - x = (1/16) sum X W^-nk

A bin of a 16-bit pass reaches 256 x 2^15 x sqrt(2) = 11,863,283 in magnitude
when every sample is a corner in phase with it. At 18 bits the output must
stay below 2^17, so the forward FFT needs seven halvings, and with them no
value anywhere in it can overflow (see Widths). Stage 1 is the one that keeps
its full result. It only adds two 16-bit samples, which always fits 17 bits,
while every later stage follows a -j turn or a rotator that can move a corner
onto an axis, where a component grows by sqrt(2).

The inverse FFT halves as late as its widths allow. The rounding noise of a
rotator passes through every stage after it, and each stage that does not
halve doubles its power, so halving late keeps the noise low at the price of
wider values early on. At 18 bits this costs nothing. Inverse stage s of a
round trip holds sums of the bins 256 / 2^s apart, which are 2^s / 128 times
sums of 256 / 2^s time samples turned by unit factors (the aliased time
signal), so apart from rounding no value exceeds 2 x 46,341 = 92,682 before
the last stage halves it.
Width 20 keeps the schedule it was designed with, so its vectors and figures
stay as they were. Its forward output can saturate, but only on a nearly
full-scale coherent input.

A halving stage rounds half to even, (v >> 1) + (v0 and v1). Rounding half up
would add a bias of a quarter LSB at every halving, and the bias of all
samples collects in bin 0 (and in sample 0 of the inverse), which showed as
round-trip errors of up to 10 LSB before the change.

The rotators form the exact products with the 2^15-scaled coefficients, add
them and round half up once, (s + 2^14) >> 15. The sine's sign is applied in
the final adder, so no data value is negated on its own.

Saturation is symmetric two's complement clamping, applied where a step can
exceed its width: in every rotator, at the output, in a halving stage whose
largest difference rounds up past the top, and in any stage whose width is
capped below its natural growth. Stage 8 saturates straight to the output
width, which gives the same values as saturating to its own width first.

Twiddle coefficients
--------------------

The twiddle table holds round(2^15 cos(2 pi r / 256)) and round(2^15 sin(2 pi r
/ 256)) for r = 0 to 32, which is one octant. The exponent is folded onto it
by symmetry: its top two bits give the quadrant, and an offset above 32 is
mirrored to 64 minus the offset with cosine and sine exchanged. Entry 0 is
(32768, 0), so the coefficients are 16-bit magnitudes.

The constant rotators use the same quantized values, cos(pi/8) = 30274,
sin(pi/8) = 12540 and cos(pi/4) = 23170, built from shifts and adds in
canonical signed digits:

.. list-table::
   :header-rows: 1

   * - constant
     - canonical signed digits
   * - 30274
     - 2^15 - 2^11 - 2^9 + 2^6 + 2^1
   * - 12540
     - 2^14 - 2^12 + 2^8 - 2^2
   * - 23170
     - 2^15 - 2^13 - 2^11 + 2^9 + 2^7 + 2^1

Each constant rotator picks the three constants' products in its first
register stage and sums, rounds and saturates them in the second.

The twiddle multiplier needs three real products instead of four. With the
quantized coefficient C + jS (S is minus the sine in the forward FFT) and the
sample re + j im, it forms k1 = C (re + im), k2 = re (S - C) and k3 = im (C + S),
and the result is re' = k1 - k3 and im' = k1 + k2 before rounding. The sums are
exact, so the result is the same integer as with four products. If c and s are
the table entry's magnitudes, S - C and C + S have the magnitudes c + s and
c - s, which are both below 2^16. The multiplier splits each magnitude into two
bytes and registers three things in turn: re + im with the three magnitudes and
their signs, the six byte products, and the rounded and saturated result. The
octant fold and the table lookup run two cycles ahead of the sample.

Widths
------

Forward widths follow the growth of a full-scale 16-bit input. They grow by
one bit in each stage that does not halve and by one bit at the first
constant rotator, and they are capped at FFT_WIDTH + 1. Every step of the
inverse FFT is FFT_WIDTH + 1 wide. Stage 8 of both gives the output width W.

.. list-table::
   :header-rows: 1

   * - after
     - forward, W = 18
     - forward, W = 20
     - inverse, W = 18
     - inverse, W = 20
   * - input
     - 16
     - 16
     - 18
     - 20
   * - stage 1
     - 17
     - 17
     - 19
     - 21
   * - stage 2
     - 17
     - 18
     - 19
     - 21
   * - first constant rotator
     - 18
     - 19
     - 19
     - 21
   * - stage 3
     - 18
     - 20
     - 19
     - 21
   * - stage 4, twiddle, stages 5 to 7, second rotator
     - 18
     - 21
     - 19
     - 21
   * - stage 8, the output
     - 18
     - 20, saturated
     - 18, saturated
     - 20, saturated

The model checks these widths with ``cfr_fft.headroom``. It carries the exact
linear map of each step (with the quantized coefficients) and a bound on the
rounding error through both FFTs, and gives the largest value a component
can reach for any 16-bit input, here for the forward FFT and for a round trip
whose weights are all 1.0. With the bench masks (``tests/cases/bench``, three
masks, two iterations each) the inverse goes further. The figures come from
``python3 model/cfr_fft.py --headroom --width W --masks
tests/cases/bench/masks.hex``.

.. list-table::
   :header-rows: 1

   * - worst component, any 16-bit input
     - W = 18
     - W = 20
   * - forward, inside
     - 92,683 in 18 bits (131,071)
     - 741,431 in 21 bits (1,048,575)
   * - forward output
     - 83,444 in 18 bits
     - 667,509 in 20 bits (524,287), saturates
   * - inverse inside, round trip
     - 93,113 in 19 bits (262,143)
     - 741,490 in 21 bits
   * - inverse output, round trip
     - 33,602 in 18 bits
     - 32,864 in 20 bits
   * - inverse inside, bench masks
     - 237,632 in 19 bits
     - 1,345,038 in 21 bits, saturates
   * - inverse output, bench masks
     - 142,873 in 18 bits, saturates
     - 142,598 in 20 bits

Forward stages 1 and 2 at 18 bits fill their 17 bits exactly (65,535 up and
-65,536 down). The model's self-test runs the analysis at the package width,
then runs the input that drives each step to its worst case through the
integer model, which must stay within the bound and saturate nowhere (at 20
bits, where the output may saturate, it checks the forward steps only).

A weighted round trip can go further than a plain one, because the weights
can favour the bins that one input happens to line up. Note that the output
saturating at 18 bits is harmless. Any noise estimate beyond 65,535 already
saturates the subtractor's 16-bit result, whatever its exact value. Inside
the inverse, the bench masks stay within 19 bits (0.14 bits to spare at
worst), where width 20 could overflow its inverse stage 4 on the same
inputs. Arbitrary weights up to 1.0 can overflow inverse stage 7 at 18 bits:
a random pattern of 0 and 1.0 reached 464,024 with the input lined up to it.
Such an input needs every sample of the pass at full scale with the phase of
the mask's response, which clipping noise, the excess of each sample over the
level, never comes close to.

A delay line is as wide as its stage's output, except in stage 8. That line
is as wide as the stage's input, because the first sample of each pair waits
in it unchanged. The regfile words carry the real part in the low bits and
the imaginary part above it, with the rest of the word written as zeros.

.. list-table::
   :header-rows: 1

   * - delay line (regfile word)
     - forward, W = 18
     - forward, W = 20
     - inverse, W = 18
     - inverse, W = 20
   * - 128 (64 bits)
     - 34
     - 34
     - 38
     - 42
   * - 64 (64 bits)
     - 34
     - 36
     - 38
     - 42
   * - 32 (46 bits)
     - 36
     - 40
     - 38
     - 42

FFT_WIDTH = 22 fills the 46 bits of the 32-word regfile in the inverse FFT.

Latency
-------

Index 0 leaves FFT_LATENCY = 270 cycles after position 0 enters with
``start``. The delay lines account for 255 cycles, and the rest is registers.
Nothing pads the latency. The input goes straight into stage 1, and the
register of stage 8 is the output register.

.. list-table::
   :header-rows: 1

   * - step
     - forward FFT
     - inverse FFT
   * - stages, delay plus one register each
     - 128 + 64 + 32 + 16 + 8 + 4 + 2 + 1 + 8
     - the same
   * - constant rotators
     - 2 + 2
     - 2 + 2
   * - twiddle multiplier
     - 3
     - 3
   * - total
     - 270
     - 270

The memory frame of the iteration control needs the forward and inverse
latencies to add up to a multiple of four. With a separate output register and
three-stage rotators both FFTs would take 273 cycles, which misses that rule.

Error bound
-----------

The weights spend each carrier's EVM budget. They trade the in-band clipping
noise that a carrier may take for PAPR, and the fixed-point arithmetic of the
noise path (clipper, FFTs, weighting and subtractor) may add only a tenth of
that EVM in rms. Errors that are not correlated add in power, so a tenth
raises the EVM by at most 0.5% of itself.

We take the budget from the workload with the model in double precision. The
bench's workload run (``tests/cases/gen_bench_vectors.py``) has levels of
6,900 and 6,400 and mask 0, and its carriers leave the two iterations with
13.34% and 13.25% EVM (PAPR from 8.66 dB down to 5.83 dB). These figures
leave out the run's three full-scale test peaks. They are impulses outside
every carrier's modulation, and their in-band share, which the block also
takes out, would count as EVM and double the figure. The bound is a tenth of
the smaller carrier EVM:

    error rms / output rms <= 1.325% (-37.6 dB)

The error is the rms difference between the output of the integer model and
that of a double-precision model of the same algorithm (same quantized
weights, same clip levels, same 16-bit output range), over the whole output
and both iterations, relative to the output's rms. It counts error out of
band too, so it never understates what a carrier sees. The bound applies at
every width and to every case of ``model/fft_error.py``, which exits with
status 1 when a case breaks it. A deployment that spends less EVM gets a
tighter bound by the same rule. On the workload, width 18 would meet it down
to a carrier EVM of 1.29%.

Measured error
--------------

``python3 model/fft_error.py`` gives both tables and checks the bound at
widths 18 and 20 (``--widths`` picks others). The FFTs alone are measured on
200 full-scale random passes against numpy.fft, per component in 16-bit
input LSB. Forward errors are referred to the unitary DFT (DFT / 16), whose
LSB is one input LSB. One LSB of the forward output is 8 of them at 18 bits.

.. list-table::
   :header-rows: 1

   * - width
     - forward peak
     - forward rms
     - inverse peak
     - inverse rms
     - round trip peak
     - round trip rms
   * - 18
     - 14.99
     - 3.81
     - 5.86
     - 1.12
     - 18
     - 3.99
   * - 20
     - 2.67
     - 0.60
     - 2.59
     - 0.60
     - 4
     - 0.96

The whole clip-and-filter output, with two iterations, is compared with the
double-precision model on three inputs: the workload as the bench streams it
(peaks included), the same two carriers at full scale (rms 11,000, so that
the peaks saturate the input) clipped at 11,000 and 10,500, and uniform
full-scale noise clipped at 16,384, all with mask 0. No step of either FFT
saturated in any of them.

.. list-table::
   :header-rows: 1

   * - input
     - width
     - output rms
     - error rms
     - error / output
   * - workload
     - 18
     - 4,412.6
     - 5.68
     - -57.8 dB, 0.129%
   * - workload
     - 20
     - 4,412.6
     - 1.16
     - -71.6 dB, 0.026%
   * - full-scale carriers
     - 18
     - 8,300.1
     - 5.61
     - -63.4 dB, 0.068%
   * - full-scale carriers
     - 20
     - 8,300.1
     - 1.16
     - -77.1 dB, 0.014%
   * - full-scale noise
     - 18
     - 21,595.7
     - 5.05
     - -72.6 dB, 0.023%
   * - full-scale noise
     - 20
     - 21,595.7
     - 1.29
     - -84.5 dB, 0.006%

Width 18 stays 20 dB inside the bound on the workload. Its round trip error is
about four times that of width 20, almost all of it from the bins, which are
eight times coarser. ``--drop-bits N`` rounds the bins to a multiple of 2^N
before the weighting, to force a larger error. With ``--drop-bits 5`` the
workload at width 18 reaches 1.960% and the script fails.

``make model-check`` runs the FFT self-test at the package width
(``python3 model/cfr_fft.py --self-test`` runs it alone). Besides the
worst-case inputs above it repeats the comparison with numpy.fft on 50
full-scale passes, with bounds in output LSB taken from 1000 passes with some
margin: 3.5 peak and 0.75 rms for each FFT and 6 for the round trip at 20
bits, and 2.5 and 0.55 (forward), 7.5 and 1.3 (inverse) and 26 (round trip)
at 18 bits. The unit benches (``make unit-cfr_fft_dif`` and ``make
unit-cfr_fft_dit``) stream seven back-to-back passes of the vectors in
``tests/cases/fft`` and compare every output word with the model. They also
check every flop delay line on every cycle, the addressed lines of 16 and 8
words as well as the shifting ones, against its own input DEPTH cycles
before, and run the passes again after a reset in mid-stream. The last
pass of each is the worst-case input of the forward output and of the
fullest inverse step.
