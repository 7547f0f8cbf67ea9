#!/usr/bin/env python3
"""Bit-exact reference model of the Brodick-CFR datapath and sample stream.

The clipper, bin weighting and subtractor are modelled here in integers, as
the RTL computes them. The two FFTs come from cfr_fft, which is imported only
when a window is processed.
"""

import argparse
import math
import os
import random
import sys

if __package__:
    from .cfr_fft import FFT_WIDTH
else:
    from cfr_fft import FFT_WIDTH
WINDOW = 256
HOP = 128
OUTPUT_OFFSET = 64

RSQRT_INDEX_FIRST = 16
RSQRT_INDEX_LAST = 63
NEWTON_THREE_HALVES = 3 << 14
SCALE_MAX = 0xFFFF


# fixed-point helpers

def bitrev8(value):
    """Return the 8-bit bit reversal of value (output index j <-> bin)."""
    result = 0
    for bit in range(8):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def saturate(value, width):
    """Clamp value to a signed width-bit range."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def to_signed(value, width):
    """Read the low width bits of value as a two's-complement number."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clz32(value):
    """Count leading zeros of a 32-bit unsigned value (32 for zero)."""
    return 32 - value.bit_length()


def rsqrt_seed(index):
    """Seed table entry T[index] = round(2^14 / sqrt((index + 0.5) / 64)), half up."""
    if not RSQRT_INDEX_FIRST <= index <= RSQRT_INDEX_LAST:
        raise ValueError('seed index out of range: %d' % index)
    # exact: floor(x + 1/2) with 2x = sqrt(2^37 / (2 index + 1))
    return (math.isqrt((1 << 37) // (2 * index + 1)) + 1) // 2


RSQRT_TABLE = {index: rsqrt_seed(index) for index in range(RSQRT_INDEX_FIRST, RSQRT_INDEX_LAST + 1)}


# clipper

def clip_scale(power, level):
    """Return (k, m, y0, s, t, u, y1, g) of the scale computation for power p > level^2."""
    k = clz32(power) // 2
    normalized = power << (2 * k)
    m = normalized >> 16
    y0 = RSQRT_TABLE[m >> 10]
    s = (y0 * y0) >> 14
    t = (m * s) >> 16
    u = max(0, NEWTON_THREE_HALVES - t)
    y1 = (y0 * u) >> 15
    g = min(SCALE_MAX, (level * y1 << k) >> 14)
    return k, m, y0, s, t, u, y1, g


def clip(i, q, level):
    """Clipping noise of one sample: returns (noise_i, noise_q) = x - clip(x, level).

    i and q are signed 16-bit integers, level an unsigned 16-bit magnitude.
    """
    power = i * i + q * q
    if power <= level * level:
        return 0, 0
    g = clip_scale(power, level)[-1]
    clipped_i = (i * g + (1 << 15)) >> 16
    clipped_q = (q * g + (1 << 15)) >> 16
    return i - clipped_i, q - clipped_q


def clipped(i, q, level):
    """True when the clipper limits the sample: its power exceeds level^2 (STATUS.CLIP_SEEN)."""
    return i * i + q * q > level * level


def clip_float(i, q, level):
    """Floating-point clipping noise, for comparison with clip()."""
    magnitude = math.hypot(i, q)
    if magnitude <= level:
        return 0.0, 0.0
    ratio = level / magnitude
    return i - i * ratio, q - q * ratio


# bin weighting

def weight_of(mask_word, iteration):
    """Weight (unsigned, 32768 = 1.0) that a mask word gives iteration 1 or 2."""
    if iteration == 1:
        return mask_word & 0xFFFF
    if iteration == 2:
        return (mask_word >> 16) & 0xFFFF
    raise ValueError('iteration must be 1 or 2, not %r' % (iteration,))


def weight_value(value, weight, width=FFT_WIDTH):
    """One weighted component: sat_W((value * weight + 2^14) >> 15)."""
    return saturate((value * weight + (1 << 14)) >> 15, width)


def weight(bins_re, bins_im, mask_words, iteration, width=FFT_WIDTH):
    """Weight 256 bins given in forward-FFT output order j (bin = bitrev8(j)).

    mask_words holds 256 words by natural bin number; iteration is 1 or 2.
    Returns (re, im) in the same order j.
    """
    out_re = []
    out_im = []
    for j in range(WINDOW):
        w = weight_of(mask_words[bitrev8(j)], iteration)
        out_re.append(weight_value(bins_re[j], w, width))
        out_im.append(weight_value(bins_im[j], w, width))
    return out_re, out_im


# subtractor

def subtract_value(signal, noise):
    """One component of the subtractor: sat16(signal - noise)."""
    return saturate(signal - noise, 16)


def subtract(sig_i, sig_q, noise_re, noise_im):
    """Subtract shaped noise from the signal, component-wise with 16-bit saturation."""
    out_i = [subtract_value(s, n) for s, n in zip(sig_i, noise_re)]
    out_q = [subtract_value(s, n) for s, n in zip(sig_q, noise_im)]
    return out_i, out_q


# one pass and one window

def _fft():
    if __package__:
        from . import cfr_fft
    else:
        import cfr_fft
    return cfr_fft


def run_pass(sig_i, sig_q, level, mask_words, iteration, width=FFT_WIDTH, decisions=None):
    """One iteration over a 256-sample window: clip, forward FFT, weight, inverse FFT, subtract.

    Returns the new window (i, q), 256 samples each. With a list as
    decisions, the number of samples the clipper limits is appended to it.
    """
    fft = _fft()
    if decisions is not None:
        decisions.append(sum(clipped(i, q, level) for i, q in zip(sig_i, sig_q)))
    noise = [clip(i, q, level) for i, q in zip(sig_i, sig_q)]
    bins_re, bins_im = fft.fft_dif([n[0] for n in noise], [n[1] for n in noise], width=width)
    bins_re, bins_im = weight(bins_re, bins_im, mask_words, iteration, width)
    noise_re, noise_im = fft.fft_dit(bins_re, bins_im, width=width)
    return subtract(sig_i, sig_q, noise_re, noise_im)


def process_window(prev_hop, hop, level1, level2, mask_words, width=FFT_WIDTH, decisions=None):
    """Clean one window and return its output, 128 (i, q) tuples.

    prev_hop and hop are 128 (i, q) tuples each (window positions 0..127 and
    128..255). The output is positions 64..191 after iteration 2. With a list
    as decisions, the limited samples of iteration 1 and 2 are appended.
    """
    window = list(prev_hop) + list(hop)
    if len(window) != WINDOW:
        raise ValueError('a window needs two hops of %d samples' % HOP)
    sig_i = [sample[0] for sample in window]
    sig_q = [sample[1] for sample in window]
    sig_i, sig_q = run_pass(sig_i, sig_q, level1, mask_words, 1, width, decisions)
    sig_i, sig_q = run_pass(sig_i, sig_q, level2, mask_words, 2, width, decisions)
    first = OUTPUT_OFFSET
    last = OUTPUT_OFFSET + HOP
    return list(zip(sig_i[first:last], sig_q[first:last]))


# stream

def pad_stream(samples, flush_points=()):
    """Apply flushes to the input sequence and return the samples the hops hold.

    flush_points lists, for each flush, how many input samples had been
    accepted before it. A flush completes the open hop with zeros and adds one
    whole hop of zeros.
    """
    padded = []
    taken = 0
    for point in sorted(flush_points):
        padded.extend(samples[taken:point])
        taken = point
        padded.extend([(0, 0)] * ((-len(padded)) % HOP + HOP))
    padded.extend(samples[taken:])
    return padded


def _settings_for(settings, window_index):
    if callable(settings):
        return settings(window_index)
    if isinstance(settings, list):
        return settings[window_index]
    return settings


def stream_model(samples, settings, flush_points=(), width=FFT_WIDTH, decisions=None):
    """Output sample sequence of the block for an input sample sequence.

    samples are (i, q) tuples in input order. settings is one tuple
    (level1, level2, mask_words) for every window, a list of them by window,
    or a function of the window index. Output j is input j - 64 after
    cleaning, hop -1 reads as zero, and only windows whose hop is complete
    produce output. With a list as decisions, one (iteration 1, iteration 2)
    pair of limited-sample counts is appended for each window.
    """
    padded = pad_stream(samples, flush_points)
    hops = [[(0, 0)] * HOP]
    for start in range(0, len(padded) - HOP + 1, HOP):
        hops.append(padded[start:start + HOP])
    output = []
    for index in range(len(hops) - 1):
        level1, level2, mask_words = _settings_for(settings, index)
        counts = [] if decisions is not None else None
        output.extend(process_window(hops[index], hops[index + 1], level1, level2, mask_words, width, counts))
        if decisions is not None:
            decisions.append(tuple(counts))
    return output


# hex files

def _data_lines(path):
    with open(path) as handle:
        for line in handle:
            text = line.split('#')[0].split('//')[0].strip()
            if text:
                yield text


def pack_sample(i, q):
    """32-bit port word of a sample (Q in 31:16, I in 15:0)."""
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_sample(word):
    """(i, q) of a 32-bit port word."""
    return to_signed(word, 16), to_signed(word >> 16, 16)


def read_samples(path):
    """Read an input file: one hex word per line, or 'flush'. Returns (samples, flush_points)."""
    samples = []
    flush_points = []
    for text in _data_lines(path):
        if text.lower() == 'flush':
            flush_points.append(len(samples))
        else:
            samples.append(unpack_sample(int(text, 16)))
    return samples, flush_points


def write_samples(path, samples):
    """Write samples as one 8-digit hex port word per line."""
    with open(path, 'w') as handle:
        for i, q in samples:
            handle.write('%08x\n' % pack_sample(i, q))


def read_mask(path):
    """Read a mask file: 256 hex words by natural bin number."""
    words = [int(text, 16) for text in _data_lines(path)]
    if len(words) != WINDOW:
        raise ValueError('%s: %d mask words, expected %d' % (path, len(words), WINDOW))
    return words


def read_settings(path):
    """Read a settings file with lines 'FIRST_WINDOW LEVEL1 LEVEL2 MASK_FILE' (levels in hex).

    Each line applies from its first window on. Returns a function of the
    window index.
    """
    base = os.path.dirname(path)
    entries = []
    for text in _data_lines(path):
        first, level1, level2, mask_path = text.split()
        entries.append((int(first), int(level1, 16), int(level2, 16),
                        read_mask(os.path.join(base, mask_path))))
    entries.sort(key=lambda entry: entry[0])
    if not entries or entries[0][0] != 0:
        raise ValueError('%s: settings must start at window 0' % path)

    def lookup(window_index):
        chosen = entries[0]
        for entry in entries:
            if entry[0] <= window_index:
                chosen = entry
        return chosen[1:]

    return lookup


# self-test

def _known_answers():
    # Worked step by step from the numerics: p = 2.5e9, k = 0, m = 38146,
    # i = 37, y0 = 21404, s = 27962, t = 16275, u = 32877, y1 = 21475,
    # g = 32768, so the sample is halved exactly.
    cases = [
        ((30000, 40000, 25000), (15000, 20000)),
        ((3, 4, 5), (0, 0)),
        ((3, 4, 4), (1, 1)),
        ((-32768, -32768, 0), (-32768, -32768)),
        ((0, 0, 0), (0, 0)),
        ((-32768, 0, 0xFFFF), (0, 0)),
    ]
    failures = []
    for arguments, expected in cases:
        got = clip(*arguments)
        if got != expected:
            failures.append('clip%r = %r, expected %r' % (arguments, got, expected))
    steps = clip_scale(2500000000, 25000)
    if steps != (0, 38146, 21404, 27962, 16275, 32877, 21475, 32768):
        failures.append('clip_scale steps %r' % (steps,))
    steps = clip_scale(25, 4)
    if steps != (13, 25600, 25956, 41120, 16062, 33090, 26211, 52422):
        failures.append('clip_scale steps %r' % (steps,))
    return failures


def clip_error(count, seed=1):
    """Compare clip() with clip_float() over random samples that clip.

    Returns (largest error in LSB, largest relative shortfall of the scale g
    against level / |x| for levels of 1024 and above, where the 16-bit
    quantization of g does not dominate).
    """
    generator = random.Random(seed)
    worst = 0.0
    worst_scale = 0.0
    for _ in range(count):
        i = generator.randint(-32768, 32767)
        q = generator.randint(-32768, 32767)
        level = generator.randint(1, 46340)
        power = i * i + q * q
        if power <= level * level:
            continue
        exact = clip(i, q, level)
        reference = clip_float(i, q, level)
        worst = max(worst, abs(exact[0] - reference[0]), abs(exact[1] - reference[1]))
        if level < 1024:
            continue
        scale = clip_scale(power, level)[-1] / 65536.0
        worst_scale = max(worst_scale, 1.0 - scale * math.sqrt(power) / level)
    return worst, worst_scale


def selftest(verbose=True):
    """Run the model's own checks; returns the number of failures."""
    failures = _known_answers()

    # clip against floating point: the seed table and one Newton step leave a
    # relative error below 4e-4 of the level, plus rounding
    generator = random.Random(7)
    for _ in range(20000):
        i = generator.randint(-32768, 32767)
        q = generator.randint(-32768, 32767)
        level = generator.randint(0, 65535)
        exact = clip(i, q, level)
        reference = clip_float(i, q, level)
        bound = 1.0 + 4e-4 * level
        for got, want in zip(exact, reference):
            if abs(got - want) > bound:
                failures.append('clip(%d, %d, %d) = %r, float %r' % (i, q, level, exact, reference))
        if any(saturate(value, 16) != value for value in exact):
            failures.append('clip(%d, %d, %d) leaves 16 bits' % (i, q, level))

    # The clipper RTL leaves out the clamp of u at zero, which relies on t
    # staying far below 3 * 2^14 for every mantissa.
    largest_t = 0
    for mantissa in range(1 << 16):
        seed = RSQRT_TABLE.get(mantissa >> 10, 0)
        largest_t = max(largest_t, (mantissa * ((seed * seed) >> 14)) >> 16)
    if largest_t >= NEWTON_THREE_HALVES:
        failures.append('Newton step reaches t = %d' % largest_t)

    # unity weight passes bins unchanged
    top = 1 << (FFT_WIDTH - 1)
    bins_re = [generator.randint(-top, top - 1) for _ in range(WINDOW)]
    bins_im = [generator.randint(-top, top - 1) for _ in range(WINDOW)]
    unity = [0x80008000] * WINDOW
    for iteration in (1, 2):
        if weight(bins_re, bins_im, unity, iteration) != (bins_re, bins_im):
            failures.append('unity weight changed bins in iteration %d' % iteration)
    if weight(bins_re, bins_im, [0] * WINDOW, 1) != ([0] * WINDOW, [0] * WINDOW):
        failures.append('zero weight left bins')

    # subtractor saturates
    if subtract([32767, -32768], [0, 5], [-top, top - 1], [3, 6]) != ([32767, -32768], [-3, -1]):
        failures.append('subtract does not saturate')

    # a window below its level comes out unchanged
    try:
        _fft()
        have_fft = True
    except ImportError:
        have_fft = False
        failures.append('cfr_fft is missing, window checks not run')
    if have_fft:
        prev_hop = [(generator.randint(-20000, 20000), generator.randint(-20000, 20000)) for _ in range(HOP)]
        hop = [(generator.randint(-20000, 20000), generator.randint(-20000, 20000)) for _ in range(HOP)]
        out = process_window(prev_hop, hop, 40000, 40000, unity)
        if out != prev_hop[64:] + hop[:64]:
            failures.append('window below its level changed')

        # stream below the level: output is the input delayed by 64, all samples leave
        samples = [(generator.randint(-9000, 9000), generator.randint(-9000, 9000)) for _ in range(300)]
        out = stream_model(samples, (30000, 30000, unity), flush_points=[300])
        expected = [(0, 0)] * OUTPUT_OFFSET + samples
        expected += [(0, 0)] * (len(out) - len(expected))
        if len(out) != 512 or out != expected:
            failures.append('stream below the level is not the delayed input')

        # clipping lowers the peak of a window with unity weights
        loud = [(generator.randint(-30000, 30000), generator.randint(-30000, 30000)) for _ in range(WINDOW)]
        out = process_window(loud[:HOP], loud[HOP:], 12000, 12000, unity)
        peak_in = max(math.hypot(i, q) for i, q in loud[64:192])
        peak_out = max(math.hypot(i, q) for i, q in out)
        if not peak_out < 0.75 * peak_in:
            failures.append('clipping left the peak at %.0f of %.0f' % (peak_out, peak_in))

        # limited samples: none below the level, exactly one for a lone peak
        counts = []
        stream_model(samples, (30000, 30000, unity), flush_points=[300], decisions=counts)
        if len(counts) != 4 or any(first or second for first, second in counts):
            failures.append('a stream below the level has limited samples: %r' % counts)
        lone = [(1000, -1000)] * WINDOW
        lone[100] = (20000, 0)
        counts = []
        process_window(lone[:HOP], lone[HOP:], 10000, 30000, unity, decisions=counts)
        if counts != [1, 0]:
            failures.append('a lone peak gives %r limited samples by iteration' % counts)

        # the FFTs at the package width: schedule, overflow bounds, error
        if not _fft().self_test():
            failures.append('FFT self-test failed at width %d' % FFT_WIDTH)

    if verbose:
        for failure in failures:
            print('FAIL', failure)
        worst, scale = clip_error(20000)
        print('clip error against floating point: %.2f LSB, scale low by up to %.2e' % (worst, scale))
        print('selftest %s, %d failures' % ('PASS' if not failures else 'FAIL', len(failures)))
    return len(failures)


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)
    commands.add_parser('selftest', help='run the model checks')
    run = commands.add_parser('stream', help='output stream of an input file')
    run.add_argument('--input', required=True, help='hex port words, one a line, or "flush"')
    run.add_argument('--output', required=True, help='hex port words written here')
    run.add_argument('--settings', help="lines 'FIRST_WINDOW LEVEL1 LEVEL2 MASK_FILE'")
    run.add_argument('--level1', type=lambda text: int(text, 16), help='hex, with --mask')
    run.add_argument('--level2', type=lambda text: int(text, 16), help='hex, with --mask')
    run.add_argument('--mask', help='256 hex mask words by natural bin')
    run.add_argument('--width', type=int, default=FFT_WIDTH, help='FFT component width')
    run.add_argument('--decisions', help="lines 'WINDOW ITERATION1 ITERATION2' of limited samples written here")
    arguments = parser.parse_args(argv)

    if arguments.command == 'selftest':
        return 1 if selftest() else 0

    if arguments.settings:
        settings = read_settings(arguments.settings)
    elif arguments.mask and arguments.level1 is not None and arguments.level2 is not None:
        settings = (arguments.level1, arguments.level2, read_mask(arguments.mask))
    else:
        parser.error('give --settings, or --level1, --level2 and --mask')
    samples, flush_points = read_samples(arguments.input)
    decisions = [] if arguments.decisions else None
    write_samples(arguments.output, stream_model(samples, settings, flush_points, arguments.width, decisions))
    if decisions is not None:
        with open(arguments.decisions, 'w') as handle:
            for index, (first, second) in enumerate(decisions):
                handle.write('%d %d %d\n' % (index, first, second))
    return 0


if __name__ == '__main__':
    sys.exit(main())
