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

Stages 5 to 8 halve their results in both FFTs, so the forward FFT gives
X = DFT(x) / 16 and the inverse gives x = (1/16) sum X W^-nk, and a forward pass
followed by an inverse pass returns the input. Halving late keeps the rounding
noise low, at the price of wider delay lines in the first half.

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

Component widths follow the growth of a full-scale 16-bit input and are capped
at FFT_WIDTH + 1. The table gives them for FFT_WIDTH = 20. The forward FFT then
needs no saturation inside, since no magnitude can exceed 16 x 2^15 x sqrt(2)
= 741,455 before the output.

.. list-table::
   :header-rows: 1

   * - after
     - forward FFT
     - inverse FFT
   * - input
     - 16
     - W
   * - stage 1
     - 17
     - W + 1
   * - stage 2
     - 18
     - W + 1
   * - first constant rotator
     - 19
     - W + 1
   * - stage 3
     - 20
     - W + 1
   * - stage 4, twiddle, stages 5 to 7, second rotator
     - 21
     - W + 1
   * - stage 8, the output
     - W, saturated
     - W, saturated

A delay line is as wide as its stage's output, except in stage 8. That line is
as wide as the stage's input, because the first sample of each pair waits in it
unchanged. The regfile words carry the
real part in the low bits and the imaginary part above it, with the rest of
the word written as zeros. At FFT_WIDTH = 20 the forward FFT uses 34, 36 and
40 bits of the 128, 64 and 32 lines, and the inverse uses 42 bits of each.
FFT_WIDTH = 22 fills the 46 bits of the 32-word regfile.

The forward output saturates only when a bin component exceeds 2^19 - 1, which
takes a nearly full-scale coherent input. The test vectors include one, a
square wave of corner values at bin 32. At FFT_WIDTH = 18 the cap makes stages
3 onwards saturate, and full-scale random input already overflows, so that
width relies on the clipping noise staying well below full scale. A round trip
of any 16-bit pass stays inside the inverse FFT's W + 1 bits at FFT_WIDTH = 20
and above.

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

Measured error
--------------

The model was compared once with numpy.fft in double precision (forward:
fft / 16 in bit-reversed order, inverse: 16 x ifft of the forward output), at
FFT_WIDTH = 20, when the FFTs were designed. That comparison is not kept as a
run, and the self-test below repeats part of it. Errors are per component in
output LSB.

.. list-table::
   :header-rows: 1

   * - input
     - forward peak
     - forward rms
     - inverse peak
     - inverse rms
     - round trip peak
     - round trip rms
   * - uniform full scale, 1000 passes
     - 2.61
     - 0.60
     - 2.66
     - 0.60
     - 5
     - 0.96
   * - uniform within +-2000, 300 passes
     - 1.82
     - 0.47
     - 1.82
     - 0.47
     - 3
     - 0.66

``python3 model/cfr_fft.py --self-test`` repeats the full-scale check on 50
passes with bounds of 3.5 LSB peak and 0.75 LSB rms for each FFT and 6 LSB for
the round trip. The unit benches (``make unit-cfr_fft_dif`` and ``make
unit-cfr_fft_dit``) stream six back-to-back passes of the vectors in
``tests/cases/fft`` and compare every output word with the model.
