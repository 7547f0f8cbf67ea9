#!/usr/bin/env python3
"""Write the FFT unit bench vectors into tests/cases/fft/ from the model."""

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import cfr_fft  # noqa: E402

POINTS = cfr_fft.POINTS


def worst_passes(width):
    """Inputs that drive the forward output and the inverse's fullest step to
    their worst case, the inverse one given as its forward output."""
    rows = cfr_fft.headroom(width)
    forward = [row for row in rows if row[0] == 'forward' and row[1] == 'bf8'][0]
    inverse = max((row for row in rows if row[0] == 'inverse'), key=lambda row: row[3] / row[4])
    forward_worst = np.array(cfr_fft.worst_input(width, 'forward', 'bf8', forward[5]))
    re, im = cfr_fft.worst_input(width, 'inverse', inverse[1], inverse[5])
    inverse_worst = np.array(cfr_fft.fft_dif(re, im, width))
    return forward_worst, inverse_worst


def forward_passes(rng):
    passes = []

    # full-scale random
    passes.append(rng.integers(-32768, 32768, size=(2, POINTS)))

    # small noise, as the clipper makes at usual levels
    passes.append(rng.integers(-1000, 1001, size=(2, POINTS)))

    # sparse peaks
    sparse = np.zeros((2, POINTS), dtype=np.int64)
    where = rng.choice(POINTS, size=12, replace=False)
    sparse[:, where] = rng.integers(-20000, 20001, size=(2, 12))
    passes.append(sparse)

    # most negative constant, then the corners only
    passes.append(np.full((2, POINTS), -32768, dtype=np.int64))
    passes.append(rng.choice([-32768, 32767], size=(2, POINTS)))

    # corners following bin 32, a large output that saturates at 20 bits
    n = np.arange(POINTS)
    phase = 2 * math.pi * 32 * n / POINTS
    square = np.stack([np.where(np.cos(phase) >= 0, 32767, -32768),
                       np.where(np.sin(phase) >= 0, 32767, -32768)])
    passes.append(square)
    return passes


def inverse_passes(rng, width):
    top = (1 << (width - 1)) - 1
    passes = []

    # forward output of full-scale random and of sparse peaks with a mask
    x = rng.integers(-32768, 32768, size=(2, POINTS))
    passes.append(np.array(cfr_fft.fft_dif(list(x[0]), list(x[1]), width)))
    sparse = np.zeros((2, POINTS), dtype=np.int64)
    where = rng.choice(POINTS, size=12, replace=False)
    sparse[:, where] = rng.integers(-20000, 20001, size=(2, 12))
    spectrum = np.array(cfr_fft.fft_dif(list(sparse[0]), list(sparse[1]), width))
    weight = rng.integers(0, 32769, size=POINTS)
    passes.append((spectrum * weight + (1 << 14)) >> 15)

    # full-range random, which saturates inside
    passes.append(rng.integers(-top - 1, top + 1, size=(2, POINTS)))

    # one full-scale bin, then small values, then the extremes only
    single = np.zeros((2, POINTS), dtype=np.int64)
    single[:, 3] = [top, -top - 1]
    passes.append(single)
    passes.append(rng.integers(-300, 301, size=(2, POINTS)))
    passes.append(rng.choice([-top - 1, top], size=(2, POINTS)))
    return passes


def write_hex(path, passes):
    with open(path, 'w') as handle:
        for data in passes:
            for re, im in zip(data[0], data[1]):
                handle.write(f'{int(re) & 0xffffffff:08x} {int(im) & 0xffffffff:08x}\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--width', type=int, default=cfr_fft.FFT_WIDTH)
    parser.add_argument('--seed', type=int, default=2024)
    parser.add_argument('--out', default=os.path.join(HERE, 'fft'))
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # the worst cases of the analysis go last, so that the other passes keep their data
    forward_worst, inverse_worst = worst_passes(args.width)
    forward_in = forward_passes(rng) + [forward_worst]
    forward_out = [np.array(cfr_fft.fft_dif(list(p[0]), list(p[1]), args.width))
                   for p in forward_in]
    write_hex(os.path.join(args.out, 'dif_in.hex'), forward_in)
    write_hex(os.path.join(args.out, 'dif_out.hex'), forward_out)

    inverse_in = inverse_passes(rng, args.width) + [inverse_worst]
    inverse_out = [np.array(cfr_fft.fft_dit(list(p[0]), list(p[1]), args.width))
                   for p in inverse_in]
    write_hex(os.path.join(args.out, 'dit_in.hex'), inverse_in)
    write_hex(os.path.join(args.out, 'dit_out.hex'), inverse_out)
    print(f'{len(forward_in)} forward and {len(inverse_in)} inverse passes, width {args.width}')


if __name__ == '__main__':
    main()
