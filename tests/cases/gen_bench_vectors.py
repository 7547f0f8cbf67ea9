#!/usr/bin/env python3
"""Write the top-level testbench vectors in tests/cases/bench/ from the reference model."""

import argparse
import os
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import cfr_model  # noqa: E402

HOP = 128
WINDOW = 256

# Windows after an event trigger that may still run with the old settings.
# At most about four windows are between their iteration 1 and the end of
# their output, so seven leaves room for the AXI write and the output buffer.
SWITCH_MARGIN = 7

# plan layout, in 32-bit words
PLAN_SEGMENTS = 16
PLAN_EVENTS = 32
PLAN_ROWS = 64
PLAN_SIZE = 128

# carriers as (first bin, last bin) of the 256-point window, natural order
CARRIERS = [(14, 76), (168, 228)]

SIGNAL_RMS = 4600

# full-scale square-wave tone, Q a quarter period behind I
TONE_BIN = 1

LEVELS_A = (6900, 6400)
LEVELS_B = (8300, 7600)


def level_word(levels):
    return (levels[1] << 16) | levels[0]


# signal

def carrier_signal(count, seed, rms=SIGNAL_RMS, peaks=()):
    """Band-limited complex noise over the carriers, quantized to 16 bits."""
    generator = numpy.random.default_rng(seed)
    length = max(1024, -(-count // 1024) * 1024)
    spectrum = numpy.zeros(length, dtype=complex)
    for first, last in CARRIERS:
        low = first * length // WINDOW
        high = (last + 1) * length // WINDOW
        size = high - low
        spectrum[low:high] = generator.normal(size=size) + 1j * generator.normal(size=size)
    signal = numpy.fft.ifft(spectrum)[:count]
    signal *= rms / numpy.sqrt(numpy.mean(numpy.abs(signal) ** 2))
    i = numpy.clip(numpy.round(signal.real), -32768, 32767).astype(int)
    q = numpy.clip(numpy.round(signal.imag), -32768, 32767).astype(int)
    samples = [(int(a), int(b)) for a, b in zip(i, q)]
    for position, sample in peaks:
        samples[position] = sample
    return samples


def tone_signal(count):
    period = WINDOW // TONE_BIN

    def level(n):
        return 32767 if n % period < period // 2 else -32768

    return [(level(n), level(n - period // 4)) for n in range(count)]


# masks

def in_band(bin_number):
    return any(first <= bin_number <= last for first, last in CARRIERS)


def make_masks():
    generator = numpy.random.default_rng(11)
    masks = []

    # smooth in-band weights with tapered edges
    words = []
    for bin_number in range(WINDOW):
        if in_band(bin_number):
            edge = min(min(bin_number - first, last - bin_number)
                       for first, last in CARRIERS if first <= bin_number <= last)
            taper = min(1.0, (edge + 1) / 4.0)
            weight1 = int(24576 * taper) + int(generator.integers(-1500, 1500))
            weight2 = int(32768 * taper) - int(generator.integers(0, 3000))
            words.append((max(0, weight2) << 16) | max(0, weight1))
        else:
            words.append(0)
    masks.append(words)

    # random in-band weights, a little leakage out of band
    words = []
    for bin_number in range(WINDOW):
        if in_band(bin_number):
            weight1 = int(generator.integers(8000, 32769))
            weight2 = int(generator.integers(8000, 32769))
        else:
            weight1 = int(generator.integers(0, 600))
            weight2 = 0
        words.append((weight2 << 16) | weight1)
    masks.append(words)

    # Flat in-band weights, and the largest weight at the tone's bin. At
    # LEVEL1 = 6900 the tone leaves about -71,000 in the imaginary part of
    # that bin, and any weight from 0xEC40 up takes it past the 18-bit FFT
    # range, so the weighting must saturate it.
    words = [((30000 << 16) | 20000) if in_band(b) else 0 for b in range(WINDOW)]
    words[TONE_BIN] = 0xFFFFFFFF
    masks.append(words)
    return masks


# expected output

class Run:
    def __init__(self, name, masks):
        self.name = name
        self.masks = masks
        self.samples = []
        self.segments = []
        self.events = []
        self.rows = []
        self.blocks = []
        self.header = [0] * 16
        self.stream = []
        self.flushes = []

    def settings(self, levels, bank_mask):
        return (levels[0], levels[1], self.masks[bank_mask])

    def block(self, output):
        self.blocks.append(output)
        return len(self.blocks) - 1

    def add_segment(self, samples, epochs, flush=False):
        """Append one input segment that starts after a datapath reset.

        epochs lists (first ambiguous window, event number, settings) in
        order; the first entry starts at window 0 with event number 0.
        Each later epoch may start anywhere in [first, first + SWITCH_MARGIN).
        """
        offset = len(self.samples)
        self.samples.extend(samples)
        flush_points = [len(samples)] if flush else []
        padded = cfr_model.pad_stream(samples, flush_points)
        hops = [[(0, 0)] * HOP] + [padded[k:k + HOP] for k in range(0, len(padded) - HOP + 1, HOP)]
        windows = len(hops) - 1
        first_row = len(self.rows)
        for window in range(windows):
            current = 0
            for index, (first, _, _) in enumerate(epochs):
                if first + SWITCH_MARGIN <= window or index == 0:
                    current = index
            candidate = current
            for index, (first, _, _) in enumerate(epochs):
                if index > current and first <= window:
                    candidate = index
            new = self.block(cfr_model.process_window(hops[window], hops[window + 1], *epochs[candidate][2]))
            if candidate == current:
                self.rows.append((0, new, new))
            else:
                old = self.block(cfr_model.process_window(hops[window], hops[window + 1], *epochs[current][2]))
                self.rows.append((epochs[candidate][1], old, new))
        self.segments.append((offset, len(samples), first_row, windows))

    def add_burst(self, samples, settings):
        """Append an input burst followed by a flush, continuing the same stream."""
        offset = len(self.samples)
        self.samples.extend(samples)
        self.stream.extend(samples)
        self.flushes.append(len(self.stream))
        padded = cfr_model.pad_stream(self.stream, self.flushes)
        hops = [[(0, 0)] * HOP] + [padded[k:k + HOP] for k in range(0, len(padded) - HOP + 1, HOP)]
        done = sum(segment[3] for segment in self.segments)
        first_row = len(self.rows)
        for window in range(done, len(hops) - 1):
            new = self.block(cfr_model.process_window(hops[window], hops[window + 1], *settings))
            self.rows.append((0, new, new))
        self.segments.append((offset, len(samples), first_row, len(hops) - 1 - done))
        self.header[10] = len(self.rows)

    def write(self, folder):
        if len(self.rows) > PLAN_SIZE - PLAN_ROWS or len(self.blocks) >= 4096:
            raise ValueError('%s: too many windows for the plan' % self.name)
        plan = list(self.header) + [0] * (PLAN_SIZE - 16)
        plan[0] = len(self.segments)
        plan[1] = len(self.events)
        plan[8] = len(self.blocks)
        plan[9] = len(self.samples)
        for index, segment in enumerate(self.segments):
            plan[PLAN_SEGMENTS + 4 * index:PLAN_SEGMENTS + 4 * index + 4] = segment
        for index, event in enumerate(self.events):
            plan[PLAN_EVENTS + 4 * index:PLAN_EVENTS + 4 * index + 4] = event
        for index, (event, old, new) in enumerate(self.rows):
            plan[PLAN_ROWS + index] = (event << 24) | (old << 12) | new
        write_words(os.path.join(folder, self.name + '_plan.hex'), plan)
        write_words(os.path.join(folder, self.name + '_input.hex'),
                    [cfr_model.pack_sample(i, q) for i, q in self.samples] or [0])
        expected = [cfr_model.pack_sample(i, q) for block in self.blocks for i, q in block]
        write_words(os.path.join(folder, self.name + '_expect.hex'), expected or [0])


def write_words(path, words):
    with open(path, 'w') as handle:
        for word in words:
            handle.write('%08x\n' % (word & 0xFFFFFFFF))


# runs

def fixed_run(name, masks, hops, seed, levels, bank, bank_mask, peaks=(), tone_hops=0):
    run = Run(name, masks)
    run.header[2] = level_word(levels)
    run.header[3] = 1 | (bank << 1)
    run.header[4] = 0
    run.header[5] = 1
    run.header[4 + bank] = bank_mask
    samples = carrier_signal(hops * HOP, seed, peaks=peaks) + tone_signal(tone_hops * HOP)
    run.add_segment(samples, [(0, 0, run.settings(levels, bank_mask))])
    return run


def backpressure_run(masks):
    """Random traffic on bank 1, then bank 0 from the RUN pause on, so that
    the engine stalls while either mask bank is read."""
    run = Run('backpressure', masks)
    run.header[2] = level_word(LEVELS_B)
    run.header[3] = 3
    run.header[4] = 0
    run.header[5] = 1
    trigger = 5
    run.events = [(trigger, level_word(LEVELS_B), 1, 0)]
    epochs = [
        (0, 0, run.settings(LEVELS_B, 1)),
        (trigger, 1, run.settings(LEVELS_B, 0)),
    ]
    run.add_segment(carrier_signal(16 * HOP, 3), epochs)
    return run


def banks_run(masks):
    run = Run('banks', masks)
    run.header[2] = level_word(LEVELS_A)
    run.header[3] = 1
    run.header[4] = 0
    run.header[5] = 1
    run.header[6] = 2
    run.header[7] = 0
    # the old bank is rewritten between the first two events, which takes
    # up to seven windows, so the second event comes later
    triggers = [3, 16, 23]

    # bank swap, level change, swap back to the rewritten bank
    run.events = [
        (triggers[0], level_word(LEVELS_A), 3, 0),
        (triggers[1], level_word(LEVELS_B), 3, 0),
        (triggers[2], level_word(LEVELS_B), 1, 0),
    ]
    epochs = [
        (0, 0, run.settings(LEVELS_A, 0)),
        (triggers[0], 1, run.settings(LEVELS_A, 1)),
        (triggers[1], 2, run.settings(LEVELS_B, 1)),
        (triggers[2], 3, run.settings(LEVELS_B, 2)),
    ]
    run.add_segment(carrier_signal((triggers[2] + SWITCH_MARGIN) * HOP, 5), epochs)
    return run


def flush_run(masks):
    run = Run('flush', masks)
    run.header[2] = level_word(LEVELS_A)
    run.header[3] = 1
    run.header[5] = 1
    settings = run.settings(LEVELS_A, 0)
    run.add_burst(carrier_signal(5 * HOP + 77, 6), settings)
    run.add_burst(carrier_signal(2 * HOP, 7), settings)
    return run


def segmented_run(name, masks, hops, seeds):
    run = Run(name, masks)
    run.header[2] = level_word(LEVELS_A)
    run.header[3] = 1
    run.header[5] = 1
    for count, seed in zip(hops, seeds):
        run.add_segment(carrier_signal(count * HOP, seed), [(0, 0, run.settings(LEVELS_A, 0))])
    return run


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases', 'bench'))
    arguments = parser.parse_args(argv)
    os.makedirs(arguments.out, exist_ok=True)

    masks = make_masks()
    write_words(os.path.join(arguments.out, 'masks.hex'), [word for mask in masks for word in mask])

    # a few full-scale peaks in the workload
    peaks = [(700, (-32768, -32768)), (1500, (32767, -32768)), (1900, (-32768, 32767))]
    runs = [
        fixed_run('workload', masks, 16, 1, LEVELS_A, 0, 0, peaks),
        fixed_run('composite', masks, 20, 2, LEVELS_A, 0, 2, tone_hops=4),
        backpressure_run(masks),
        flush_run(masks),
        banks_run(masks),
        segmented_run('resets', masks, [8, 8, 6], [8, 9, 10]),
        segmented_run('mbist', masks, [6, 6], [12, 13]),
    ]
    for run in runs:
        run.write(arguments.out)
        print('%-13s %5d samples, %3d windows, %3d expected blocks'
              % (run.name, len(run.samples), len(run.rows), len(run.blocks)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
