#!/usr/bin/env python3
"""Write the clipper, bin weighting and subtractor vectors from the reference model."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import cfr_model as model  # noqa: E402

WIDTH = model.FFT_WIDTH
FULL_LEVELS = [0, 1, 2, 3, 255, 256, 23170, 23171, 32767, 32768, 46340, 46341, 65534, 65535]


def hex16(value):
    return '%04x' % (value & 0xFFFF)


def hex_width(value, width=WIDTH):
    digits = (width + 3) // 4
    return '%0*x' % (digits, value & ((1 << width) - 1))


# clipper

def clipper_cases(generator):
    cases = []

    # full-scale corners
    extremes = [-32768, -32767, -1, 0, 1, 32767]
    for i in extremes:
        for q in extremes:
            for level in FULL_LEVELS:
                cases.append((i, q, level))

    # zero level
    for _ in range(100):
        cases.append((generator.randint(-32768, 32767), generator.randint(-32768, 32767), 0))

    # power just above, at and just below level^2
    for _ in range(150):
        level = generator.randint(1, 32767)
        cases.append((level, 0, level))
        cases.append((0, -level, level))
        cases.append((level, 1, level))
        cases.append((-level, -1, level))
        j = generator.randint(1, 127)
        cases.append((2 * j * j, 2 * j, 2 * j * j + 1))
        cases.append((-2 * j * j, 2 * j, 2 * j * j))
        i = generator.randint(-32768, 32767)
        q = generator.randint(-32768, 32767)
        root = math.isqrt(i * i + q * q)
        for level in (root - 1, root, root + 1):
            if 0 <= level <= 65535:
                cases.append((i, q, level))

    # Pythagorean triples, where the exact scale is a simple fraction
    for scale in (1, 7, 100, 1000, 2730):
        cases.append((3 * scale, 4 * scale, 4 * scale))
        cases.append((-3 * scale, 4 * scale, 5 * scale - 1))
        cases.append((5 * scale, -12 * scale, 6 * scale))

    # every normalization shift and seed index
    for bits in range(16):
        for _ in range(60):
            span = 1 << bits
            i = generator.randint(-span, span - 1)
            q = generator.randint(-span, span - 1)
            magnitude = math.isqrt(i * i + q * q)
            cases.append((i, q, generator.randint(0, max(magnitude, 1))))

    # random
    for _ in range(2500):
        i = generator.randint(-32768, 32767)
        q = generator.randint(-32768, 32767)
        level = generator.choice([generator.randint(0, 65535), generator.randint(0, 40000),
                                  generator.randint(8000, 24000)])
        cases.append((i, q, level))
    return cases


def write_clipper(folder, generator):
    cases = clipper_cases(generator)
    for i, q, level in cases:
        if not (-32768 <= i <= 32767 and -32768 <= q <= 32767 and 0 <= level <= 65535):
            raise SystemExit('clipper case out of range: %r' % ((i, q, level),))
    seeds = set()
    shifts = set()
    with open(os.path.join(folder, 'clipper.hex'), 'w') as handle:
        for i, q, level in cases:
            noise_i, noise_q = model.clip(i, q, level)
            power = i * i + q * q
            if power > level * level:
                steps = model.clip_scale(power, level)
                shifts.add(steps[0])
                seeds.add(steps[1] >> 10)
            handle.write(' '.join(hex16(v) for v in (i, q, level, noise_i, noise_q)) + '\n')
    missing = set(model.RSQRT_TABLE) - seeds
    if missing:
        raise SystemExit('clipper vectors miss seed indices %s' % sorted(missing))
    if shifts != set(range(16)):
        raise SystemExit('clipper vectors miss shifts %s' % sorted(set(range(16)) - shifts))
    return len(cases)


# bin weighting

CORNER_WEIGHTS = [0x0000, 0x0001, 0x4000, 0x7FFF, 0x8000, 0x8001, 0xC000, 0xFFFE, 0xFFFF]


def make_mask(generator):
    words = []
    for bin_number in range(256):
        halves = []
        for _ in range(2):
            if generator.random() < 0.4:
                halves.append(generator.choice(CORNER_WEIGHTS))
            else:
                halves.append(generator.randint(0, 0xFFFF))
        words.append(halves[0] | (halves[1] << 16))
    return words


def random_bin(generator):
    top = (1 << (WIDTH - 1)) - 1
    bottom = -(1 << (WIDTH - 1))
    choice = generator.random()
    if choice < 0.15:
        return generator.choice([top, bottom, top - 1, bottom + 1, 0, 1, -1])
    if choice < 0.5:
        return generator.randint(bottom, top)
    return generator.randint(-(1 << 14), 1 << 14)


def write_weight(folder, generator):
    masks = [make_mask(generator), make_mask(generator)]
    for bank, words in enumerate(masks):
        with open(os.path.join(folder, 'weight_mask%d.hex' % bank), 'w') as handle:
            for word in words:
                handle.write('%08x\n' % word)

    # (active, iteration, bank, order) for each pass; iteration 0 is the first
    passes = [(1, 0, 0, 'natural'), (1, 1, 0, 'natural'), (1, 0, 1, 'natural'), (0, 0, 1, 'natural'),
              (1, 1, 1, 'natural'), (0, 1, 0, 'natural'), (1, 0, 0, 'random'), (1, 1, 1, 'random')]
    count = 0
    with open(os.path.join(folder, 'weight.hex'), 'w') as handle:
        for active, iteration, bank, order in passes:
            positions = list(range(256))
            if order == 'random':
                positions = [generator.randint(0, 255) for _ in range(256)]
            for pos in positions:
                re = random_bin(generator)
                im = random_bin(generator)
                if active:
                    w = model.weight_of(masks[bank][model.bitrev8(pos)], iteration + 1)
                    out_re = model.weight_value(re, w)
                    out_im = model.weight_value(im, w)
                    read = 2 if bank else 1
                else:
                    out_re = out_im = 0
                    read = 0
                fields = ['%x' % active, '%x' % iteration, '%x' % bank, '%02x' % pos,
                          hex_width(re), hex_width(im), '%x' % read, '%02x' % model.bitrev8(pos),
                          hex_width(out_re), hex_width(out_im)]
                handle.write(' '.join(fields) + '\n')
                count += 1
    return count


# subtractor

def write_subtract(folder, generator):
    top = (1 << (WIDTH - 1)) - 1
    bottom = -(1 << (WIDTH - 1))
    cases = []
    for signal in (-32768, -32767, -1, 0, 1, 32766, 32767):
        for noise in (bottom, bottom + 1, -65536, -32768, -32767, -1, 0, 1, 32767, 32768, 65535, top):
            cases.append((signal, noise))
    for _ in range(300):
        signal = generator.randint(-32768, 32767)
        edge = generator.choice([32767, -32768])
        cases.append((signal, signal - edge))
        cases.append((signal, signal - edge + generator.choice([-1, 1])))
    for _ in range(1200):
        signal = generator.randint(-32768, 32767)
        noise = generator.choice([generator.randint(bottom, top), generator.randint(-40000, 40000),
                                  generator.randint(-2000, 2000)])
        cases.append((signal, noise))
    generator.shuffle(cases)

    count = 0
    with open(os.path.join(folder, 'subtract.hex'), 'w') as handle:
        for index in range(0, len(cases) - 1, 2):
            sig_i, noise_re = cases[index]
            sig_q, noise_im = cases[index + 1]
            out_i = model.subtract_value(sig_i, noise_re)
            out_q = model.subtract_value(sig_q, noise_im)
            fields = [hex16(sig_i), hex16(sig_q), hex_width(noise_re), hex_width(noise_im),
                      hex16(out_i), hex16(out_q)]
            handle.write(' '.join(fields) + '\n')
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases', 'datapath'))
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    generator = random.Random(arguments.seed)
    print('clipper: %d vectors' % write_clipper(arguments.out, generator))
    print('weight: %d vectors' % write_weight(arguments.out, generator))
    print('subtract: %d vectors' % write_subtract(arguments.out, generator))


if __name__ == '__main__':
    main()
