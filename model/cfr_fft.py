#!/usr/bin/env python3
"""Bit-exact model of the forward (cfr_fft_dif) and inverse (cfr_fft_dit) FFTs."""

import argparse
import math
import os
import re
import sys


def package_width():
    """FFT_WIDTH as the RTL package sets it, so the model never drifts from it."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'cfr_pkg.sv')
    with open(path) as package:
        match = re.search(r'FFT_WIDTH\s*=\s*(\d+)\s*;', package.read())
    if match is None:
        raise RuntimeError('FFT_WIDTH not found in ' + path)
    return int(match.group(1))


FFT_WIDTH = package_width()
POINTS = 256
INPUT_WIDTH = 16

# Twiddle coefficients are round(2^15 cos), round(2^15 sin) of the first
# octant. Rotations round half up after the exact products.
COEF_SHIFT = 15
TWIDDLE_ROM = [
    (int(math.floor(2**COEF_SHIFT * math.cos(2 * math.pi * r / POINTS) + 0.5)),
     int(math.floor(2**COEF_SHIFT * math.sin(2 * math.pi * r / POINTS) + 0.5)))
    for r in range(33)
]

# Butterflies that halve their result (1-based stage numbers, same in both
# FFTs). Halving rounds half to even, because the bias of rounding half up
# piles up in bin 0 and in sample 0.
SCALED_STAGES = (5, 6, 7, 8)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def halve(value):
    return (value >> 1) + (value & (value >> 1) & 1)


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def twiddle(exponent):
    """Quantized (cos, sin) of 2*pi*exponent/256, folded from the octant ROM."""
    quadrant = (exponent >> 6) & 3
    offset = exponent & 63
    if offset <= 32:
        cos_mag, sin_mag = TWIDDLE_ROM[offset]
    else:
        sin_mag, cos_mag = TWIDDLE_ROM[64 - offset]
    if quadrant == 0:
        return cos_mag, sin_mag
    if quadrant == 1:
        return -sin_mag, cos_mag
    if quadrant == 2:
        return -cos_mag, -sin_mag
    return sin_mag, -cos_mag


def stage_widths(width):
    """Component width after each step: 8 butterflies and 3 rotators."""
    cap = width + 1
    forward = {
        'bf1': 17, 'bf2': 18, 'w16a': 19, 'bf3': 20, 'bf4': 21, 'w256': 21,
        'bf5': 21, 'bf6': 21, 'w16b': 21, 'bf7': 21, 'bf8': 21,
    }
    forward = {name: min(bits, cap) for name, bits in forward.items()}
    inverse = {name: cap for name in forward}
    return forward, inverse


def _butterfly(re, im, delay, scale, rotate_bit, inverse, width):
    """One SDF radix-2 stage on a whole pass in stream order.

    The pair is (a, b) = (position p, p + delay). When bit rotate_bit of p is
    set, b is first turned by -j (forward) or +j (inverse).
    """
    out_re = [0] * POINTS
    out_im = [0] * POINTS
    for p in range(POINTS):
        if p & delay:
            continue
        a_re, a_im = re[p], im[p]
        b_re, b_im = re[p + delay], im[p + delay]
        if rotate_bit is not None and (p >> rotate_bit) & 1:
            if inverse:
                b_re, b_im = -b_im, b_re
            else:
                b_re, b_im = b_im, -b_re
        sums = (a_re + b_re, a_im + b_im)
        diffs = (a_re - b_re, a_im - b_im)
        if scale:
            sums = tuple(halve(v) for v in sums)
            diffs = tuple(halve(v) for v in diffs)
        out_re[p], out_im[p] = (saturate(v, width) for v in sums)
        out_re[p + delay], out_im[p + delay] = (saturate(v, width) for v in diffs)
    return out_re, out_im


def _rotate(re, im, exponents, inverse, width):
    """Multiply each sample by exp(-+j*2*pi*e/256) with the quantized table."""
    half = 1 << (COEF_SHIFT - 1)
    out_re = [0] * POINTS
    out_im = [0] * POINTS
    for p in range(POINTS):
        cos_q, sin_q = twiddle(exponents[p])
        if not inverse:
            sin_q = -sin_q
        x_re, x_im = re[p], im[p]
        out_re[p] = saturate((x_re * cos_q - x_im * sin_q + half) >> COEF_SHIFT, width)
        out_im[p] = saturate((x_im * cos_q + x_re * sin_q + half) >> COEF_SHIFT, width)
    return out_re, out_im


def _w16_exponent(p, shift, inverse):
    """W256 exponent (16 * m) of the constant rotator inside a radix-16 block."""
    bits = [(p >> (shift + i)) & 1 for i in range(4)]
    if inverse:
        m = (2 * bits[2] + bits[3]) * (bits[0] + 2 * bits[1])
    else:
        m = (2 * bits[1] + bits[0]) * (bits[3] + 2 * bits[2])
    return (16 * m) & 255


def _w256_exponent(p):
    return (p & 15) * bitrev(p >> 4, 4)


def _check_input(re, im, width):
    if len(re) != POINTS or len(im) != POINTS:
        raise ValueError('a pass has 256 samples')
    for v in list(re) + list(im):
        if v != saturate(int(v), width):
            raise ValueError(f'input {v} does not fit {width} bits')


def fft_dif(re, im, width=FFT_WIDTH):
    """Forward FFT: 16-bit natural order in, bit-reversed order out, X = DFT / 16."""
    _check_input(re, im, INPUT_WIDTH)
    widths, _ = stage_widths(width)
    re = [int(v) for v in re]
    im = [int(v) for v in im]
    delays = (128, 64, 32, 16, 8, 4, 2, 1)
    for stage, delay in enumerate(delays, start=1):
        rotate_bit = None
        if stage % 2 == 0:
            rotate_bit = {64: 7, 16: 5, 4: 3, 1: 1}[delay]
        re, im = _butterfly(re, im, delay, stage in SCALED_STAGES, rotate_bit,
                            False, widths[f'bf{stage}'])
        if stage == 2:
            exps = [_w16_exponent(p, 4, False) for p in range(POINTS)]
            re, im = _rotate(re, im, exps, False, widths['w16a'])
        elif stage == 4:
            exps = [_w256_exponent(p) for p in range(POINTS)]
            re, im = _rotate(re, im, exps, False, widths['w256'])
        elif stage == 6:
            exps = [_w16_exponent(p, 0, False) for p in range(POINTS)]
            re, im = _rotate(re, im, exps, False, widths['w16b'])
    return [saturate(v, width) for v in re], [saturate(v, width) for v in im]


def fft_dit(re, im, width=FFT_WIDTH):
    """Inverse FFT: bit-reversed order in, natural order out, x = IDFT-sum / 16."""
    _check_input(re, im, width)
    _, widths = stage_widths(width)
    re = [int(v) for v in re]
    im = [int(v) for v in im]
    delays = (1, 2, 4, 8, 16, 32, 64, 128)
    for stage, delay in enumerate(delays, start=1):
        rotate_bit = None
        if stage % 2 == 0:
            rotate_bit = {2: 0, 8: 2, 32: 4, 128: 6}[delay]
        re, im = _butterfly(re, im, delay, stage in SCALED_STAGES, rotate_bit,
                            True, widths[f'bf{stage}'])
        if stage == 2:
            exps = [_w16_exponent(p, 0, True) for p in range(POINTS)]
            re, im = _rotate(re, im, exps, True, widths['w16a'])
        elif stage == 4:
            exps = [_w256_exponent(p) for p in range(POINTS)]
            re, im = _rotate(re, im, exps, True, widths['w256'])
        elif stage == 6:
            exps = [_w16_exponent(p, 4, True) for p in range(POINTS)]
            re, im = _rotate(re, im, exps, True, widths['w16b'])
    return [saturate(v, width) for v in re], [saturate(v, width) for v in im]


# Self-test bounds in output LSB, for full-scale random passes at the default
# width. Over 1000 passes the peaks were 2.61 (forward), 2.66 (inverse) and 5
# (round trip), the rms errors 0.60, 0.60 and 0.96.
FORWARD_MAX_ERROR = 3.5
INVERSE_MAX_ERROR = 3.5
RMS_ERROR = 0.75
ROUND_TRIP_MAX_ERROR = 6


def measure(passes=50, seed=1, width=FFT_WIDTH, amplitude=32767):
    """Errors of both FFTs against numpy on random passes."""
    import numpy as np
    rng = np.random.default_rng(seed)
    order = [bitrev(j, 8) for j in range(POINTS)]
    fwd_err = []
    inv_err = []
    trip_err = []
    for _ in range(passes):
        x = rng.integers(-amplitude - 1, amplitude + 1, size=(2, POINTS))
        xr = [int(v) for v in x[0]]
        xi = [int(v) for v in x[1]]
        yr, yi = fft_dif(xr, xi, width)
        ref = np.fft.fft(x[0] + 1j * x[1]) / 16
        got = np.array(yr) + 1j * np.array(yi)
        fwd_err.append(got - ref[order])
        zr, zi = fft_dit(yr, yi, width)
        bins = np.zeros(POINTS, dtype=complex)
        bins[order] = got
        ref_inv = np.fft.ifft(bins) * 16
        back = np.array(zr) + 1j * np.array(zi)
        inv_err.append(back - ref_inv)
        trip_err.append(np.concatenate([np.array(zr) - x[0], np.array(zi) - x[1]]))
    fwd = np.concatenate(fwd_err)
    inv = np.concatenate(inv_err)
    trip = np.concatenate(trip_err)
    comp = lambda e: np.concatenate([e.real, e.imag])
    return {
        'forward_max': float(np.max(np.abs(comp(fwd)))),
        'forward_rms': float(np.sqrt(np.mean(comp(fwd) ** 2))),
        'inverse_max': float(np.max(np.abs(comp(inv)))),
        'inverse_rms': float(np.sqrt(np.mean(comp(inv) ** 2))),
        'round_trip_max': int(np.max(np.abs(trip))),
        'round_trip_rms': float(np.sqrt(np.mean(trip.astype(float) ** 2))),
    }


def self_test(passes=50, width=FFT_WIDTH):
    result = measure(passes=passes, width=width)
    for name, value in result.items():
        print(f'{name:16s} {value:.3f}')
    checks = [
        ('forward peak error', result['forward_max'] <= FORWARD_MAX_ERROR),
        ('forward rms error', result['forward_rms'] <= RMS_ERROR),
        ('inverse peak error', result['inverse_max'] <= INVERSE_MAX_ERROR),
        ('inverse rms error', result['inverse_rms'] <= RMS_ERROR),
        ('round trip peak error', result['round_trip_max'] <= ROUND_TRIP_MAX_ERROR),
    ]
    failed = [name for name, ok in checks if not ok]
    for name in failed:
        print(f'FAIL: {name}')
    print(f'{len(checks) - len(failed)} passed, {len(failed)} failed')
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--self-test', action='store_true')
    parser.add_argument('--passes', type=int, default=50)
    parser.add_argument('--width', type=int, default=FFT_WIDTH)
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test(args.passes, args.width) else 1
    parser.print_help()
    return 0


if __name__ == '__main__':
    sys.exit(main())
