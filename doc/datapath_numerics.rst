Datapath numerics
=================

The clipper, the bin weighting and the subtractor work on two's-complement
integers, and the reference model (``model/cfr_model.py``) computes the same
integers, so the unit benches compare bit for bit. All right shifts below are
floor shifts, arithmetic for signed values. Every multiplier is split at bit 8
of its unsigned operand. The two partial products are registered in the first
stage and added in the second, so a stage holds either one 8-bit slice of
partial products or one carry-propagate add (``cfr_mult_pipe``).

Clipper
-------

The clipper takes one sample (I, Q, signed 16 bits) and one level A (unsigned
16 bits) a cycle and returns the clipping noise ``x - clip(x)``. A sample whose
power does not exceed A squared gives zero noise. Otherwise we scale the sample
by g = A / \|x\| and subtract the scaled sample from the input.

The power is ``p = I*I + Q*Q`` (unsigned 32 bits, at most 2^31), compared with
``A*A`` (unsigned 32 bits). For the reciprocal square root we shift p left by an
even amount ``2k``, with ``k = floor(clz32(p) / 2)``, so that the normalized
value lies in [2^30, 2^32). Its top 16 bits are the mantissa m, in [2^14, 2^16),
and the top six bits of m are the table index ``i = m >> 10`` (16 to 63).

.. list-table:: Clipper quantities
   :header-rows: 1

   * - name
     - definition
     - format
   * - y0
     - ``T[i] = round(2^14 / sqrt((i + 0.5) / 64))``, half up
     - unsigned 15 bits, Q1.14
   * - s
     - ``(y0 * y0) >> 14``
     - unsigned 16 bits
   * - t
     - ``(m * s) >> 16``
     - unsigned 16 bits, about 2^14
   * - u
     - ``3 * 2^14 - t``, zero if negative
     - unsigned 16 bits
   * - y1
     - ``(y0 * u) >> 15``
     - unsigned 16 bits, Q1.14
   * - g
     - ``min(65535, (A * y1 * 2^k) >> 14)``
     - unsigned 16 bits, Q0.16
   * - clipped I
     - ``(I * g + 2^15) >> 16``
     - signed 16 bits
   * - noise I
     - ``I - clipped I``
     - signed 16 bits

Q is treated like I. The clipped component never exceeds the input in
magnitude, so the noise always fits 16 bits, and an input of -32768 with
g = 65535 gives zero noise. y0 and y1 approximate ``2^14 / sqrt(m / 2^16)``,
and since ``sqrt(p)`` is ``sqrt(m * 2^16) / 2^k`` up to the bits shifted out,
g comes out as ``2^16 * A / sqrt(p)``.

The seed table holds 48 entries, from 32268 at index 16 down to 16448 at
index 63. Each entry also stores s, which depends on the index alone, so the
Newton step needs one multiplier fewer. Indices below 16 occur only for
samples that are not clipped and read as zero. Over every possible mantissa t
stays at or below 16,879, so u never reaches the clamp and the RTL leaves it
out. The model's self-test repeats this check over all 65,536 mantissas.

The RTL needs 20 stages, and four more at the output make up the latency of 24.

.. list-table:: Clipper pipeline
   :header-rows: 1

   * - stages
     - work
   * - 1 to 2
     - input registers, component magnitudes
   * - 3 to 5
     - squares of I, Q and A, then the power p
   * - 6 to 8
     - comparison with A squared and the leading zero pairs, normalization, table
   * - 9 to 13
     - t, u and y1
   * - 14 to 17
     - A times y1, shift by k and limit to 65535
   * - 18 to 20
     - products with g including the rounding constant, noise
   * - 21 to 24
     - output delay

Accuracy
~~~~~~~~

One Newton step from a seed with relative error e leaves about 1.5 e^2. The
seed is worst at index 16, where e reaches 1.5%, so y1 and g can be up to
3.4e-4 below their ideal values. The error is always on the low side, so a
clipped sample ends slightly inside the level. The table below compares the
noise with a floating-point clip over 60,000 clipped random samples in each
band of levels, in a comparison made once with the model and not kept as a
run. The model's ``clip_error`` function and its self-test make the same
comparison on fewer samples.

.. list-table:: Clip against floating point
   :header-rows: 1

   * - level
     - largest noise error (LSB)
     - mean error (LSB)
     - clipped magnitude below the level, mean and worst (LSB)
   * - 1 to 1023
     - 1.1
     - 0.39
     - 0.2, 1.3
   * - 1024 to 8191
     - 3.3
     - 0.48
     - 0.3, 3.5
   * - 8192 to 16383
     - 5.8
     - 0.69
     - 0.6, 5.9
   * - 16384 to 24575
     - 8.2
     - 0.93
     - 0.9, 8.6
   * - 24576 to 32767
     - 11.0
     - 1.39
     - 1.4, 11.4
   * - 32768 to 46340
     - 11.1
     - 1.84
     - 2.1, 11.8

At usual clip levels the error stays within 3.4e-4 of the level plus one LSB
of rounding, which is 0.003 dB of clip depth. A seed table indexed by eight
mantissa bits would bring it under about one LSB at full scale, at the cost of
192 table entries.

Bin weighting
-------------

Each bin from the forward FFT (FFT_WIDTH bits a component, bit-reversed order)
is multiplied by an unsigned 16-bit weight in which 32768 stands for 1.0. The
mask word of bin ``bitrev8(j)`` holds the iteration 1 weight in bits 15:0 and
the iteration 2 weight in bits 31:16. The result is
``sat_W((x * w + 2^14) >> 15)`` for each component, so weights up to 0xFFFF
(almost 2.0) are allowed and saturate at the FFT width. A weight of 0x8000
passes a bin unchanged, and a weight of zero removes it.

The unit registers the bin and the request in stage 1 and addresses the mask
by natural bin number. The mask data reaches it in stage 3, through the read
register of the mask memory, and the weight is chosen there by bank and
iteration. The product is formed in stages 4 and 5 (with the rounding constant
in the low partial product) and limited in stage 6. A bubble pass issues no
read, and its output is forced to zero in the last stage, so the mask data of
that cycle is never used.

Subtractor
----------

The subtractor takes the shaped noise (FFT_WIDTH bits) from the delayed signal
(16 bits) in FFT_WIDTH + 1 bits in stage 1 and saturates the difference to
16 bits in stage 2.

Vectors
-------

``tests/cases/gen_datapath_vectors.py`` writes the unit vectors into
``tests/cases/datapath`` from the model. Besides random samples they hold the
full-scale values (including -32768), a zero level, levels above full scale,
powers one above, equal to and one below the level squared, every table index
and every normalization shift, weights 0, 1, 0x7FFF, 0x8000, 0x8001 and 0xFFFF
against full-scale bins, bubble passes, and differences on both sides of the
16-bit limits.
