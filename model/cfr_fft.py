#!/usr/bin/env python3
"""Bit-exact model of the forward (cfr_fft_dif) and inverse (cfr_fft_dit) FFTs."""

import argparse
import math
import os
import re
import sys


def _package_text():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'cfr_pkg.sv')
    with open(path) as package:
        return path, package.read()


def package_width():
    """FFT_WIDTH as the RTL package sets it, so the model never drifts from it."""
    path, text = _package_text()
    match = re.search(r'FFT_WIDTH\s*=\s*(\d+)\s*;', text)
    if match is None:
        raise RuntimeError('FFT_WIDTH not found in ' + path)
    return int(match.group(1))


def package_halving():
    """The package's halving masks as {name: (threshold, mask below it, mask from it on)}."""
    path, text = _package_text()
    rule = {}
    for name in ('DIF_HALVING', 'DIT_HALVING'):
        match = re.search(name + r"\s*=\s*FFT_WIDTH\s*<\s*(\d+)\s*\?\s*8'b([01_]+)\s*:\s*8'b([01_]+)\s*;", text)
        if match is None:
            raise RuntimeError(name + ' not found in its expected form in ' + path)
        rule[name] = (int(match.group(1)), int(match.group(2).replace('_', ''), 2),
                      int(match.group(3).replace('_', ''), 2))
    return rule


FFT_WIDTH = package_width()
HALVING_RULE = package_halving()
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


def halving_stages(width=FFT_WIDTH):
    """Stages (1 to 8) that halve, as (forward, inverse), by the package's rule.

    Halving rounds half to even, because the bias of rounding half up piles
    up in bin 0 and in sample 0.
    """
    stages = []
    for name in ('DIF_HALVING', 'DIT_HALVING'):
        threshold, below, above = HALVING_RULE[name]
        mask = below if width < threshold else above
        stages.append(tuple(s for s in range(1, 9) if (mask >> (s - 1)) & 1))
    return tuple(stages)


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
    """Component width after each step, (forward, inverse), as the RTL derives them.

    Forward widths grow by one bit in each stage that does not halve and by
    one at the first constant rotator, capped at width + 1; stage 8 gives
    the output width. Every inverse step is width + 1 wide but stage 8.
    """
    forward_halving, _ = halving_stages(width)
    cap = width + 1

    def grown(stage, rotators):
        bits = INPUT_WIDTH + rotators + sum(1 for s in range(1, stage + 1) if s not in forward_halving)
        return min(bits, cap)

    forward = {
        'bf1': grown(1, 0), 'bf2': grown(2, 0), 'w16a': grown(2, 1), 'bf3': grown(3, 1),
        'bf4': grown(4, 1), 'w256': grown(4, 1), 'bf5': grown(5, 1), 'bf6': grown(6, 1),
        'w16b': grown(6, 1), 'bf7': grown(7, 1), 'bf8': min(width, grown(8, 1)),
    }
    inverse = {name: cap for name in forward}
    inverse['bf8'] = width
    return forward, inverse


def _limit(value, width, record):
    """Saturate, and note the peak magnitude and any clamp in record."""
    result = saturate(value, width)
    if record is not None:
        record[0] = max(record[0], abs(value))
        record[1] += result != value
    return result


def _butterfly(re, im, delay, scale, rotate_bit, inverse, width, record=None):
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
        out_re[p], out_im[p] = (_limit(v, width, record) for v in sums)
        out_re[p + delay], out_im[p + delay] = (_limit(v, width, record) for v in diffs)
    return out_re, out_im


def _coefficient(exponent, inverse):
    """Quantized C + jS of a rotation: S is minus the sine in the forward FFT."""
    cos_q, sin_q = twiddle(exponent)
    return cos_q, sin_q if inverse else -sin_q


def _rotate(re, im, exponents, inverse, width, record=None):
    """Multiply each sample by exp(-+j*2*pi*e/256) with the quantized table."""
    half = 1 << (COEF_SHIFT - 1)
    out_re = [0] * POINTS
    out_im = [0] * POINTS
    for p in range(POINTS):
        cos_q, sin_q = _coefficient(exponents[p], inverse)
        x_re, x_im = re[p], im[p]
        out_re[p] = _limit((x_re * cos_q - x_im * sin_q + half) >> COEF_SHIFT, width, record)
        out_im[p] = _limit((x_im * cos_q + x_re * sin_q + half) >> COEF_SHIFT, width, record)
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


def _steps(inverse):
    """The eleven steps of one FFT in order, as ('bf', stage, delay, rotate bit)
    or ('rotate', name, exponents)."""
    if inverse:
        delays = (1, 2, 4, 8, 16, 32, 64, 128)
        rotate_bits = {2: 0, 8: 2, 32: 4, 128: 6}
        w16_shifts = {2: 0, 6: 4}
    else:
        delays = (128, 64, 32, 16, 8, 4, 2, 1)
        rotate_bits = {64: 7, 16: 5, 4: 3, 1: 1}
        w16_shifts = {2: 4, 6: 0}
    steps = []
    for stage, delay in enumerate(delays, start=1):
        steps.append(('bf', stage, delay, rotate_bits.get(delay)))
        if stage in w16_shifts:
            exponents = [_w16_exponent(p, w16_shifts[stage], inverse) for p in range(POINTS)]
            steps.append(('rotate', 'w16a' if stage == 2 else 'w16b', exponents))
        elif stage == 4:
            steps.append(('rotate', 'w256', [_w256_exponent(p) for p in range(POINTS)]))
    return steps


STEPS = {False: _steps(False), True: _steps(True)}


def step_names():
    return [f'bf{step[1]}' if step[0] == 'bf' else step[1] for step in STEPS[False]]


def _check_input(re, im, width):
    if len(re) != POINTS or len(im) != POINTS:
        raise ValueError('a pass has 256 samples')
    for v in list(re) + list(im):
        if v != saturate(int(v), width):
            raise ValueError(f'input {v} does not fit {width} bits')


def _run(re, im, inverse, width, tally):
    halving = halving_stages(width)[int(inverse)]
    widths = stage_widths(width)[int(inverse)]
    re = [int(v) for v in re]
    im = [int(v) for v in im]
    for step in STEPS[inverse]:
        if step[0] == 'bf':
            _, stage, delay, rotate_bit = step
            name = f'bf{stage}'
        else:
            _, name, exponents = step
        record = None
        if tally is not None:
            record = tally.setdefault(name, [0, 0])
        if step[0] == 'bf':
            re, im = _butterfly(re, im, delay, stage in halving, rotate_bit, inverse, widths[name], record)
        else:
            re, im = _rotate(re, im, exponents, inverse, widths[name], record)
    return [saturate(v, width) for v in re], [saturate(v, width) for v in im]


def fft_dif(re, im, width=FFT_WIDTH, tally=None):
    """Forward FFT: 16-bit natural order in, bit-reversed order out, X = DFT / 2^h.

    tally, a dict, collects [peak magnitude, saturated components] by step.
    """
    _check_input(re, im, INPUT_WIDTH)
    return _run(re, im, False, width, tally)


def fft_dit(re, im, width=FFT_WIDTH, tally=None):
    """Inverse FFT: bit-reversed order in, natural order out, x = 2^-h IDFT sum."""
    _check_input(re, im, width)
    return _run(re, im, True, width, tally)


def scales(width=FFT_WIDTH):
    """(forward, inverse) factors against numpy: X = fft(x) * forward, x = ifft(X) * inverse."""
    forward_halving, inverse_halving = halving_stages(width)
    return 2.0 ** -len(forward_halving), POINTS * 2.0 ** -len(inverse_halving)


# headroom

def _linear_steps(state, error, inverse, width, rows):
    """Carry a linear map and rounding-error bounds through one FFT's steps.

    state holds one row per stream position: the complex gain from each
    input sample, with the quantized coefficients and exact sums. error is a
    pair of bounds on the rounding error that the integer datapath has
    collected at each position, per component and in magnitude. Each step
    appends (name, width, state, worst) to rows, worst being the largest
    integer that a component can take in either direction for any 16-bit
    input, at each position.
    """
    import numpy as np
    halving = halving_stages(width)[int(inverse)]
    widths = stage_widths(width)[int(inverse)]
    component_error, magnitude_error = error
    positions = np.arange(POINTS)
    for step in STEPS[inverse]:
        if step[0] == 'bf':
            _, stage, delay, rotate_bit = step
            name = f'bf{stage}'
            first = positions[(positions & delay) == 0]
            second = first + delay
            partner = state[second].copy()
            if rotate_bit is not None:
                turned = ((first >> rotate_bit) & 1) == 1
                partner[turned] *= 1j if inverse else -1j
            scale = 0.5 if stage in halving else 1.0
            rounded = stage in halving
            new_state = np.empty_like(state)
            new_state[first] = (state[first] + partner) * scale
            new_state[second] = (state[first] - partner) * scale
            state = new_state
            errors = []
            for bound, added in ((component_error, 0.5), (magnitude_error, 0.5 * math.sqrt(2))):
                total = (bound[first] + bound[second]) * scale + (added if rounded else 0.0)
                bound = np.empty_like(bound)
                bound[first] = total
                bound[second] = total
                errors.append(bound)
            component_error, magnitude_error = errors
        else:
            _, name, exponents = step
            gains = np.array([complex(*_coefficient(e, inverse)) for e in exponents]) / 2**COEF_SHIFT
            inexact = np.array([e % 64 != 0 for e in exponents])
            state = state * gains[:, None]
            component_error = magnitude_error * np.abs(gains) + np.where(inexact, 0.5, 0.0)
            magnitude_error = magnitude_error * np.abs(gains) + np.where(inexact, 0.5 * math.sqrt(2), 0.0)

        # re = sum(Re g xr - Im g xi), im = sum(Im g xr + Re g xi), inputs in [-2^15, 2^15 - 1]
        worst = np.zeros(POINTS)
        for on_re, on_im in ((state.real, -state.imag), (state.imag, state.real)):
            positive = np.sum(np.clip(on_re, 0, None) + np.clip(on_im, 0, None), axis=1)
            negative = np.sum(np.clip(-on_re, 0, None) + np.clip(-on_im, 0, None), axis=1)
            high = np.floor(32767 * positive + 32768 * negative + component_error + 1e-6)
            low = np.floor(32768 * positive + 32767 * negative + component_error + 1e-6) - 1
            worst = np.maximum(worst, np.maximum(high, low))
        rows.append((name, widths[name], state, worst))
    return state, (component_error, magnitude_error)


def headroom(width=FFT_WIDTH, weights=None):
    """Worst case of every step over all 16-bit inputs: the forward FFT and a
    round trip through the inverse with the given bin weights (256 unsigned
    16-bit values by natural bin, 32768 = 1.0; None is a plain round trip).

    Returns rows of (fft, step, width, worst, top of the width, position of
    the worst), in datapath order. A component fits when it stays within
    -(top + 1) to top, and worst is the larger of its top and one less than
    the magnitude of its bottom. Coefficient quantization is counted
    exactly, rounding as a bound, and saturation is not modelled.
    """
    import numpy as np
    zeros = np.zeros(POINTS)
    forward_rows = []
    state, error = _linear_steps(np.eye(POINTS, dtype=complex), (zeros, zeros), False, width, forward_rows)
    if weights is None:
        gain = np.ones(POINTS)
        added = zeros
    else:
        by_index = [weights[bitrev(j, 8)] for j in range(POINTS)]
        gain = np.array(by_index, dtype=float) / 32768
        added = np.array([0.0 if w in (0, 32768) else 0.5 for w in by_index])
    inverse_rows = []
    weighted = (error[0] * gain + added, error[1] * gain + added * math.sqrt(2))
    _linear_steps(state * gain[:, None], weighted, True, width, inverse_rows)
    result = []
    for fft, rows in (('forward', forward_rows), ('inverse', inverse_rows)):
        for name, bits, _, worst in rows:
            position = int(np.argmax(worst))
            result.append((fft, name, bits, float(worst[position]), (1 << (bits - 1)) - 1, position))
    return result


def worst_input(width, fft, step, position, component=0, weights=None):
    """The 16-bit pass that drives one component of one step to its top."""
    import numpy as np
    zeros = np.zeros(POINTS)
    rows = []
    state, error = _linear_steps(np.eye(POINTS, dtype=complex), (zeros, zeros), False, width, rows)
    if fft == 'inverse':
        gain = np.ones(POINTS)
        if weights is not None:
            gain = np.array([weights[bitrev(j, 8)] for j in range(POINTS)], dtype=float) / 32768
        rows = []
        _linear_steps(state * gain[:, None], error, True, width, rows)
    row = {name: gains for name, _, gains, _ in rows}[step][position]
    if component == 0:
        on_re, on_im = row.real, -row.imag
    else:
        on_re, on_im = row.imag, row.real
    re = [32767 if g >= 0 else -32768 for g in on_re]
    im = [32767 if g >= 0 else -32768 for g in on_im]
    return re, im


# error against numpy

# Self-test bounds in output LSB for full-scale random passes, by the number
# of forward halvings. With stages 5 to 8 halving, 1000 passes gave peaks of
# 2.83 (forward), 2.71 (inverse) and 4 (round trip) and rms errors of 0.60,
# 0.60 and 0.96. With stages 2 to 8 halving in the forward FFT and stage 8 in
# the inverse they gave 1.87, 5.86 and 21 peak and 0.47, 1.12 and 3.98 rms.
ERROR_BOUNDS = {
    4: {'forward_max': 3.5, 'forward_rms': 0.75, 'inverse_max': 3.5, 'inverse_rms': 0.75,
        'round_trip_max': 6},
    7: {'forward_max': 2.5, 'forward_rms': 0.55, 'inverse_max': 7.5, 'inverse_rms': 1.3,
        'round_trip_max': 26},
}


def measure(passes=50, seed=1, width=FFT_WIDTH, amplitude=32767):
    """Errors of both FFTs against numpy on random passes, in output LSB."""
    import numpy as np
    rng = np.random.default_rng(seed)
    order = [bitrev(j, 8) for j in range(POINTS)]
    forward_scale, inverse_scale = scales(width)
    fwd_err = []
    inv_err = []
    trip_err = []
    for _ in range(passes):
        x = rng.integers(-amplitude - 1, amplitude + 1, size=(2, POINTS))
        xr = [int(v) for v in x[0]]
        xi = [int(v) for v in x[1]]
        yr, yi = fft_dif(xr, xi, width)
        ref = np.fft.fft(x[0] + 1j * x[1]) * forward_scale
        got = np.array(yr) + 1j * np.array(yi)
        fwd_err.append(got - ref[order])
        zr, zi = fft_dit(yr, yi, width)
        bins = np.zeros(POINTS, dtype=complex)
        bins[order] = got
        ref_inv = np.fft.ifft(bins) * inverse_scale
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


def check_headroom(width=FFT_WIDTH, verbose=True):
    """Check the overflow claims at this width; returns (checks made, failures).

    Inside the forward FFT and through a plain round trip no step may
    overflow for any 16-bit input. The forward output may saturate only with
    stages 5 to 8 halving, where it needs a nearly full-scale coherent input.
    The input that drives each step to its worst case, run through the
    integer model, must stay within the bound and saturate nowhere it may not.
    """
    forward_halving, inverse_halving = halving_stages(width)
    failures = []
    checks = 1
    if len(forward_halving) + len(inverse_halving) != 8:
        failures.append(f'halvings add up to {len(forward_halving) + len(inverse_halving)}, not 8')
    rows = headroom(width)
    output_may_saturate = len(forward_halving) < 7
    for fft, name, bits, worst, top, _ in rows:
        checks += 1
        if verbose:
            print(f'{fft:8s} {name:5s} {bits:3d} bits  worst {worst:10.1f}  top {top:8d}  '
                  f'margin {math.log2(top / worst):5.2f} bits')
        if worst <= top or (fft == 'forward' and name == 'bf8' and output_may_saturate):
            continue
        failures.append(f'{fft} {name} can reach {worst:.1f} in {bits} bits')

    for fft, name, bits, worst, top, position in rows:
        if fft == 'inverse' and output_may_saturate:
            continue
        checks += 1
        for component in (0, 1):
            re, im = worst_input(width, fft, name, position, component)
            forward_tally = {}
            bins = fft_dif(re, im, width, forward_tally)
            inverse_tally = {}
            if fft == 'inverse':
                fft_dit(*bins, width, inverse_tally)
            peak = (inverse_tally if fft == 'inverse' else forward_tally)[name][0]
            if output_may_saturate:
                forward_tally.pop('bf8')
            clamped = sum(record[1] for tally in (forward_tally, inverse_tally) for record in tally.values())
            if clamped or peak > worst:
                failures.append(f'worst input of {fft} {name} reaches {peak} with {clamped} saturated')
    if verbose:
        print(f'worst inputs run through the model for {checks - 1 - len(rows)} steps')
    return checks, failures


def self_test(passes=50, width=FFT_WIDTH):
    forward_halving, inverse_halving = halving_stages(width)
    print(f'width {width}, forward halves in stages {forward_halving}, inverse in {inverse_halving}')
    checks, failed = check_headroom(width)
    result = measure(passes=passes, width=width)
    for name, value in result.items():
        print(f'{name:16s} {value:.3f}')
    bounds = ERROR_BOUNDS.get(len(forward_halving), {})
    checks += max(1, len(bounds))
    if not bounds:
        failed.append(f'no error bounds for {len(forward_halving)} forward halvings')
    for name, bound in bounds.items():
        if result[name] > bound:
            failed.append(f'{name} {result[name]:.3f} above {bound}')
    for name in failed:
        print(f'FAIL: {name}')
    print(f'{checks - len(failed)} passed, {len(failed)} failed')
    return not failed


def print_headroom(width, masks):
    """Worst case of every step, for a plain round trip and for each mask."""
    cases = [('plain round trip', None)]
    for index, words in enumerate(masks):
        for iteration in (1, 2):
            cases.append((f'mask {index} iteration {iteration}',
                          [(word >> (16 * (iteration - 1))) & 0xFFFF for word in words]))
    for title, weights in cases:
        print(f'width {width}, {title}')
        for fft, name, bits, worst, top, position in headroom(width, weights):
            if weights is not None and fft == 'forward':
                continue
            print(f'  {fft:8s} {name:5s} {bits:3d} bits  worst {worst:10.0f}  top {top:8d}  '
                  f'margin {math.log2(top / worst):5.2f} bits')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--self-test', action='store_true')
    parser.add_argument('--passes', type=int, default=50)
    parser.add_argument('--width', type=int, default=FFT_WIDTH)
    parser.add_argument('--headroom', action='store_true', help='worst case of every step')
    parser.add_argument('--masks', help='with --headroom: hex file of 256-word masks')
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test(args.passes, args.width) else 1
    if args.headroom:
        masks = []
        if args.masks:
            with open(args.masks) as handle:
                words = [int(line.split('#')[0], 16) for line in handle if line.split('#')[0].strip()]
            masks = [words[k:k + POINTS] for k in range(0, len(words), POINTS)]
        print_headroom(args.width, masks)
        return 0
    parser.print_help()
    return 0


if __name__ == '__main__':
    sys.exit(main())
