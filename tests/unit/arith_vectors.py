#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# arith_vectors.py  Filter unit test vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from wrf_model import horizontal_pass, vertical_pass  # noqa: E402
from wrf_tables import WARPED_FILTERS                 # noqa: E402

SAMPLE_MAX = 1023
LARGEST_STEP = 255 * 64        # 4 * 16320 is the largest multiple of 256 below 65536
H_LOW, H_HIGH = -6010, 22378   # range of h for 10-bit samples

# ----------------------------------------------------------------------------
# Shear parameters
# ----------------------------------------------------------------------------


def random_horizontal_shear(rng):
    while True:
        alpha = int(rng.integers(-512, 512)) * 64
        beta = int(rng.integers(-147, 147)) * 64
        if 4 * abs(alpha) + 7 * abs(beta) < 65536:
            return alpha, beta


def random_vertical_shear(rng):
    while True:
        gamma = int(rng.integers(-256, 256)) * 64
        delta = int(rng.integers(-256, 256)) * 64
        if 4 * abs(gamma) + 4 * abs(delta) < 65536:
            return gamma, delta


def worst_taps(positive):
    """Phase with the largest negative tap sum and the sign mask to reach it."""
    table = np.asarray(WARPED_FILTERS)
    negative = np.where(table < 0, -table, 0).sum(axis=1)
    phase = int(np.argmax(negative))
    mask = table[phase] > 0 if positive else table[phase] < 0
    return phase, mask


def shear_for_phase(phase):
    """sx4 with zero shear that gives the phase everywhere."""
    assert 64 <= phase < 128
    return (phase - 64) * 1024


# ----------------------------------------------------------------------------
# Horizontal blocks
# ----------------------------------------------------------------------------


def horizontal_blocks(rng, count):
    blocks = []

    # phase 0 and 192 at the block corners
    blocks.append((rng.integers(0, SAMPLE_MAX + 1, (15, 15)), 0, LARGEST_STEP, 0))
    blocks.append((rng.integers(0, SAMPLE_MAX + 1, (15, 15)), 65535, -LARGEST_STEP, 0))
    blocks.append((rng.integers(0, SAMPLE_MAX + 1, (15, 15)), 0, 0, 9344))
    blocks.append((rng.integers(0, SAMPLE_MAX + 1, (15, 15)), 65535, 0, -9344))

    # flat and alternating content
    flat_high = np.full((15, 15), SAMPLE_MAX)
    flat_low = np.zeros((15, 15), dtype=np.int64)
    alternate = np.tile(np.array([0, SAMPLE_MAX] * 8)[:15], (15, 1))
    checker = np.indices((15, 15)).sum(axis=0) % 2 * SAMPLE_MAX
    for window in (flat_high, flat_low, alternate, SAMPLE_MAX - alternate, checker):
        alpha, beta = random_horizontal_shear(rng)
        blocks.append((window, int(rng.integers(0, 65536)), alpha, beta))

    # largest and smallest sums: samples at 1023 under the taps of one sign
    for positive in (True, False):
        phase, mask = worst_taps(positive)
        window = np.zeros((15, 15), dtype=np.int64)
        row = np.zeros(15, dtype=np.int64)
        row[4:12] = np.where(mask, SAMPLE_MAX, 0)
        window[:] = row
        blocks.append((window, shear_for_phase(phase), 0, 0))

    while len(blocks) < count:
        alpha, beta = random_horizontal_shear(rng)
        window = rng.integers(0, SAMPLE_MAX + 1, (15, 15))
        blocks.append((window, int(rng.integers(0, 65536)), alpha, beta))
    return blocks


def horizontal_vectors(blocks):
    lines = []
    results = []
    for window, sx4, alpha, beta in blocks:
        h, phase = horizontal_pass(np.asarray(window, dtype=np.int64), sx4, alpha, beta)
        assert phase.min() >= 0 and phase.max() <= 192
        assert h.min() >= H_LOW and h.max() <= H_HIGH
        results.append(h)
        for r in range(15):
            packed = 0
            for k in range(15):
                packed |= int(window[r][k]) << (10 * k)
            for c in range(8):
                second = c < 7
                value0 = int(h[r][c]) & 0xFFFF
                value1 = int(h[r][c + 1]) & 0xFFFF if second else 0
                word = packed
                word = (word << 4) | r
                word = (word << 3) | c
                word = (word << 16) | sx4
                word = (word << 16) | (alpha & 0xFFFF)
                word = (word << 16) | (beta & 0xFFFF)
                word = (word << 1) | int(second)
                word = (word << 32) | (value1 << 16) | value0
                lines.append(f"{word:060x}")
    return lines, results


# ----------------------------------------------------------------------------
# Vertical blocks
# ----------------------------------------------------------------------------


def vertical_blocks(rng, h_results, count):
    blocks = []
    for h in h_results:
        gamma, delta = random_vertical_shear(rng)
        blocks.append((h, int(rng.integers(0, 65536)), gamma, delta, int(rng.integers(0, 2))))

    # phase 0 and 192 at the block corners, both roundings
    for compound in (0, 1):
        h = rng.integers(H_LOW, H_HIGH + 1, (15, 8))
        blocks.append((h, 0, LARGEST_STEP, 0, compound))
        blocks.append((h, 65535, -LARGEST_STEP, 0, compound))
        blocks.append((h, 0, 0, LARGEST_STEP, compound))
        blocks.append((h, 65535, 0, -LARGEST_STEP, compound))

    # largest and smallest sums in range, and full-scale 16-bit inputs
    for positive in (True, False):
        phase, mask = worst_taps(positive)
        column = np.where(mask, H_HIGH, H_LOW)
        h = np.zeros((15, 8), dtype=np.int64)
        for t in range(8):
            h[4 + t, :] = column[t]
        for compound in (0, 1):
            blocks.append((h, shear_for_phase(phase), 0, 0, compound))
    for compound in (0, 1):
        blocks.append((np.full((15, 8), 32767), int(rng.integers(0, 65536)), 0, 0, compound))
        blocks.append((np.full((15, 8), -32768), int(rng.integers(0, 65536)), 0, 0, compound))
        blocks.append((rng.choice([-32768, 32767], (15, 8)), int(rng.integers(0, 65536)), 0, 0, compound))

    while len(blocks) < count:
        gamma, delta = random_vertical_shear(rng)
        h = rng.integers(-32768, 32768, (15, 8))
        blocks.append((h, int(rng.integers(0, 65536)), gamma, delta, int(rng.integers(0, 2))))
    return blocks


def vertical_vectors(blocks):
    lines = []
    for h, sy4, gamma, delta, compound in blocks:
        h = np.asarray(h, dtype=np.int64)
        pred, phase = vertical_pass(h, sy4, gamma, delta, compound)[:2]
        assert phase.min() >= 0 and phase.max() <= 192
        for r in range(8):
            for c in range(8):
                column = 0
                for t in range(8):
                    column |= (int(h[r + t][c]) & 0xFFFF) << (16 * t)
                word = column
                word = (word << 3) | r
                word = (word << 3) | c
                word = (word << 16) | sy4
                word = (word << 16) | (gamma & 0xFFFF)
                word = (word << 16) | (delta & 0xFFFF)
                word = (word << 1) | compound
                word = (word << 16) | (int(pred[r][c]) & 0xFFFF)
                lines.append(f"{word:050x}")
    return lines


# ----------------------------------------------------------------------------
# Coefficient table
# ----------------------------------------------------------------------------


def coefficient_vectors():
    """Taps of every 8-bit phase index, zero above 192."""
    lines = []
    for phase in range(256):
        word = 0
        if phase < len(WARPED_FILTERS):
            for t, tap in enumerate(WARPED_FILTERS[phase]):
                word |= (tap & 0xFF) << (8 * t)
        lines.append(f"{word:016x}")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=60)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    h_lines, h_results = horizontal_vectors(horizontal_blocks(rng, args.blocks))
    v_lines = vertical_vectors(vertical_blocks(rng, h_results, 2 * args.blocks))

    outputs = (("coeff", coefficient_vectors()), ("hfilter", h_lines), ("vfilter", v_lines))
    for name, lines in outputs:
        with open(os.path.join(args.out, f"{name}_vectors.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(args.out, f"{name}_count.hex"), "w") as handle:
            handle.write(f"{len(lines):08x}\n")
        print(f"{name}: {len(lines)} vectors")


if __name__ == "__main__":
    main()
