#!/usr/bin/env python3
"""Error of the fixed-point FFTs and of the whole clip-and-filter output
against double precision, at each FFT width, checked against the error bound
that the workload's EVM budget sets (FFT numerics, Error bound)."""

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import cfr_fft  # noqa: E402
import cfr_model  # noqa: E402

WINDOW = cfr_model.WINDOW
HOP = cfr_model.HOP
OUTPUT_OFFSET = cfr_model.OUTPUT_OFFSET
BENCH = os.path.join(ROOT, 'tests', 'cases', 'bench')

# carriers of the bench stimulus, (first bin, last bin) of the 256-point window
CARRIERS = [(14, 76), (168, 228)]

# The fixed-point noise path may add one tenth of the smallest carrier EVM
# that the weights leave on the workload, in rms, so that it adds at most
# 0.5% to that EVM.
BOUND_SHARE = 0.1


# FFTs alone

def fft_errors(width, passes, seed):
    """Peak and rms error per component in 16-bit input LSB on full-scale
    random passes. Forward errors are referred to the unitary DFT (DFT / 16),
    whose LSB is one input LSB."""
    result = cfr_fft.measure(passes=passes, seed=seed, width=width)
    to_input = 2.0 ** len(cfr_fft.halving_stages(width)[0]) / 16
    for name in ('forward_max', 'forward_rms'):
        result[name] *= to_input
    return result


# clip and filter, fixed point and double precision

def fixed_window(window, level1, level2, weights, width, drop_bits, tally):
    """Both iterations of one window in the model's integers. drop_bits > 0
    rounds the forward FFT's bins to a multiple of 2^drop_bits before the
    weighting, to force a larger rounding error."""
    sig_i = [sample[0] for sample in window]
    sig_q = [sample[1] for sample in window]
    for iteration, level in ((1, level1), (2, level2)):
        noise = [cfr_model.clip(i, q, level) for i, q in zip(sig_i, sig_q)]
        bins_re, bins_im = cfr_fft.fft_dif([n[0] for n in noise], [n[1] for n in noise], width,
                                           tally['forward'])
        if drop_bits:
            step = 1 << drop_bits
            bins_re = [cfr_fft.saturate((v + step // 2) // step * step, width) for v in bins_re]
            bins_im = [cfr_fft.saturate((v + step // 2) // step * step, width) for v in bins_im]
        bins_re, bins_im = cfr_model.weight(bins_re, bins_im, weights, iteration, width)
        noise_re, noise_im = cfr_fft.fft_dit(bins_re, bins_im, width, tally['inverse'])
        sig_i, sig_q = cfr_model.subtract(sig_i, sig_q, noise_re, noise_im)
    last = OUTPUT_OFFSET + HOP
    return np.array(sig_i[OUTPUT_OFFSET:last]) + 1j * np.array(sig_q[OUTPUT_OFFSET:last])


def float_window(window, level1, level2, weights):
    """The same algorithm in double precision with the same quantized weights.
    Only the subtractor's 16-bit output range is kept."""
    signal = np.array([complex(i, q) for i, q in window])
    gains = {1: np.array([cfr_model.weight_of(word, 1) for word in weights]) / 32768.0,
             2: np.array([cfr_model.weight_of(word, 2) for word in weights]) / 32768.0}
    for iteration, level in ((1, level1), (2, level2)):
        magnitude = np.abs(signal)
        ratio = np.where(magnitude > level, level / np.maximum(magnitude, 1e-300), 1.0)
        noise = signal * (1.0 - ratio)
        signal = signal - np.fft.ifft(np.fft.fft(noise) * gains[iteration])
        signal = np.clip(signal.real, -32768, 32767) + 1j * np.clip(signal.imag, -32768, 32767)
    return signal[OUTPUT_OFFSET:OUTPUT_OFFSET + HOP]


def windows_of(samples):
    hops = [[(0, 0)] * HOP] + [samples[k:k + HOP] for k in range(0, len(samples) - HOP + 1, HOP)]
    return [hops[k] + hops[k + 1] for k in range(len(hops) - 1)]


def run_case(case, width, drop_bits):
    """Output of the fixed-point and double models, the input aligned with
    them, and the saturation tallies. A width of None skips the fixed point."""
    tally = {'forward': {}, 'inverse': {}}
    fixed = []
    double = []
    for window in windows_of(case['samples']):
        if width is not None:
            fixed.append(fixed_window(window, case['level1'], case['level2'], case['mask'], width,
                                      drop_bits, tally))
        double.append(float_window(window, case['level1'], case['level2'], case['mask']))
    fixed = np.concatenate(fixed) if fixed else np.zeros(0)
    double = np.concatenate(double)
    count = len(double) - OUTPUT_OFFSET
    source = np.array([complex(i, q) for i, q in case['samples'][:count]])
    return fixed[OUTPUT_OFFSET:], double[OUTPUT_OFFSET:], source, tally


def band_powers(signal):
    """Power in each carrier, measured with a Hann window."""
    length = 1 << int(math.ceil(math.log2(len(signal))))
    spectrum = np.abs(np.fft.fft(signal * np.hanning(len(signal)), length)) ** 2
    powers = []
    for first, last in CARRIERS:
        low = first * length // WINDOW
        high = (last + 1) * length // WINDOW
        powers.append(float(np.sum(spectrum[low:high])))
    return powers


def rms(values):
    return float(np.sqrt(np.mean(np.abs(values) ** 2)))


def papr_db(values):
    power = np.abs(values) ** 2
    return 10 * math.log10(float(np.max(power)) / float(np.mean(power)))


# cases

def read_words(path):
    return [int(text, 16) for text in cfr_model._data_lines(path)]


def workload_case():
    """The bench's workload run, read back from its committed vectors."""
    samples, _ = cfr_model.read_samples(os.path.join(BENCH, 'workload_input.hex'))
    plan = read_words(os.path.join(BENCH, 'workload_plan.hex'))
    masks = read_words(os.path.join(BENCH, 'masks.hex'))
    bank = (plan[3] >> 1) & 1
    mask = plan[4 + bank]
    return {'name': 'workload', 'samples': samples, 'level1': plan[2] & 0xFFFF,
            'level2': plan[2] >> 16, 'mask': masks[mask * WINDOW:(mask + 1) * WINDOW]}


def budget_case(workload):
    """The workload's carrier signal without its three full-scale test peaks.

    The peaks are impulses outside every carrier's modulation. The clipper
    takes their in-band share out too, which would count as EVM and double
    the figure, so the budget is measured without them.
    """
    sys.path.insert(0, os.path.join(ROOT, 'tests', 'cases'))
    import gen_bench_vectors
    samples = gen_bench_vectors.carrier_signal(len(workload['samples']), 1)
    changed = sum(a != b for a, b in zip(samples, workload['samples']))
    if changed > 3:
        raise RuntimeError(f'the workload differs from its carrier signal in {changed} samples')
    return dict(workload, name='workload carriers', samples=samples)


def carrier_case(mask_words, seed):
    """The bench's two carriers at full scale (rms 11,000, so that the peaks
    saturate the 16-bit input), clipped at about the rms level."""
    generator = np.random.default_rng(seed)
    length = 32 * HOP
    spectrum = np.zeros(length, dtype=complex)
    for first, last in CARRIERS:
        low = first * length // WINDOW
        high = (last + 1) * length // WINDOW
        spectrum[low:high] = generator.normal(size=high - low) + 1j * generator.normal(size=high - low)
    signal = np.fft.ifft(spectrum)
    signal *= 11000 / rms(signal)
    i = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    q = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return {'name': 'full-scale carriers', 'samples': [(int(a), int(b)) for a, b in zip(i, q)],
            'level1': 11000, 'level2': 10500, 'mask': mask_words}


def noise_case(mask_words, seed):
    """Uniform full-scale noise on both components, clipped at half scale."""
    generator = np.random.default_rng(seed)
    values = generator.integers(-32768, 32768, size=(2, 16 * HOP))
    return {'name': 'full-scale noise', 'samples': [(int(a), int(b)) for a, b in zip(*values)],
            'level1': 16384, 'level2': 16384, 'mask': mask_words}


# report

def budget(case):
    """EVM that the weights leave in each carrier, from the double model."""
    _, double, source, _ = run_case(case, None, 0)
    error_powers = band_powers(double - source)
    signal_powers = band_powers(source)
    evm = [math.sqrt(e / s) for e, s in zip(error_powers, signal_powers)]
    return evm, papr_db(source), papr_db(double), rms(double - source) / rms(source)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--widths', type=int, nargs='+', default=[18, 20])
    parser.add_argument('--passes', type=int, default=200, help='random passes for the FFT errors')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--drop-bits', type=int, default=0,
                        help='round the forward bins to a multiple of 2^N before the weighting')
    arguments = parser.parse_args(argv)

    workload = workload_case()

    # The script's own pipeline must give the model's integers.
    window = windows_of(workload['samples'])[5]
    for width in arguments.widths:
        ours = fixed_window(window, workload['level1'], workload['level2'], workload['mask'],
                            width, 0, {'forward': {}, 'inverse': {}})
        model = cfr_model.process_window(window[:HOP], window[HOP:], workload['level1'],
                                         workload['level2'], workload['mask'], width)
        if [complex(i, q) for i, q in model] != list(ours):
            print(f'FAIL: the pipeline here differs from cfr_model at width {width}')
            return 1

    evm, papr_in, papr_out, evm_total = budget(budget_case(workload))
    bound = BOUND_SHARE * min(evm)
    print('EVM budget on the workload carriers (no test peaks), double precision:')
    for (first, last), value in zip(CARRIERS, evm):
        print(f'  carrier bins {first:3d} to {last:3d}: EVM {100 * value:.2f}%')
    print(f'  all bins: {100 * evm_total:.2f}%, PAPR {papr_in:.2f} dB in, {papr_out:.2f} dB out')
    print(f'  bound: {BOUND_SHARE:g} x {100 * min(evm):.2f}% = {100 * bound:.3f}% rms '
          f'({20 * math.log10(bound):.1f} dB) of the output')
    print()

    print(f'FFT error per component in input LSB, {arguments.passes} full-scale random passes:')
    print('  width  halvings  forward peak  rms    inverse peak  rms    round trip peak  rms')
    for width in arguments.widths:
        forward, inverse = cfr_fft.halving_stages(width)
        e = fft_errors(width, arguments.passes, arguments.seed)
        print(f'  {width:5d}  {len(forward)} + {len(inverse)}     {e["forward_max"]:7.2f}  '
              f'{e["forward_rms"]:5.2f}  {e["inverse_max"]:7.2f}       {e["inverse_rms"]:5.2f}  '
              f'{e["round_trip_max"]:7d}          {e["round_trip_rms"]:5.2f}')
    print()

    cases = [workload, carrier_case(workload['mask'], 21), noise_case(workload['mask'], 22)]
    if arguments.drop_bits:
        print(f'bins rounded to a multiple of 2^{arguments.drop_bits} before the weighting')
    print('Clip-and-filter output, two iterations, against double precision:')
    print('  case                  width  output rms  error rms  error/output      '
          'saturated (fwd, inv)  bound')
    failures = []
    for case in cases:
        for width in arguments.widths:
            fixed, double, _, tally = run_case(case, width, arguments.drop_bits)
            ratio = rms(fixed - double) / rms(double)
            saturated = [sum(record[1] for record in tally[fft].values()) for fft in ('forward', 'inverse')]
            verdict = 'pass' if ratio <= bound else 'FAIL'
            if ratio > bound:
                failures.append(f'{case["name"]} at width {width}')
            print(f'  {case["name"]:20s}  {width:5d}  {rms(double):10.1f}  {rms(fixed - double):9.2f}  '
                  f'{20 * math.log10(ratio):6.1f} dB {100 * ratio:6.3f}%  '
                  f'{saturated[0]:6d} {saturated[1]:6d}          {verdict}')
    print()
    for failure in failures:
        print(f'FAIL: {failure} exceeds the bound of {100 * bound:.3f}%')
    print(f'{len(cases) * len(arguments.widths) - len(failures)} passed, {len(failures)} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
