# ----------------------------------------------------------------------------
# part_vectors.py  Row bus blocks and expected rows for the partition bench
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from wrf_model import FOOTPRINT_COLUMNS, WINDOW_COLUMNS, horizontal_pass, vertical_pass  # noqa: E402

SHEAR_LIMIT = 1 << 16


def random_shear(rng, weight_a, weight_b, extreme):
    """Two shear terms, multiples of 64, with weight_a*|a| + weight_b*|b| < 2^16."""
    if extreme:
        share = rng.uniform(0.0, 1.0)
        a = int(share * (SHEAR_LIMIT - 1) / weight_a) // 64 * 64
        b = int((SHEAR_LIMIT - 1 - weight_a * a) / weight_b) // 64 * 64
    else:
        a = int(rng.integers(0, SHEAR_LIMIT // weight_a // 2)) // 64 * 64
        b = int(rng.integers(0, (SHEAR_LIMIT - weight_a * a) // weight_b)) // 64 * 64
    while weight_a * a + weight_b * b >= SHEAR_LIMIT:
        b -= 64
    a *= 1 if rng.integers(0, 2) else -1
    b *= 1 if rng.integers(0, 2) else -1
    return a, b


def random_window(rng, kind):
    shape = (15, FOOTPRINT_COLUMNS)
    if kind == 0:
        return np.zeros(shape, dtype=np.int64)
    if kind == 1:
        return np.full(shape, 1023, dtype=np.int64)
    if kind == 2:
        pattern = (np.indices(shape).sum(axis=0) % 2) * 1023
        return pattern.astype(np.int64)
    return rng.integers(0, 1024, size=shape, dtype=np.int64)


def header_word(alpha, beta, gamma, delta, sx4, sy4, compound, error, tag):
    word = 0
    for value, shift in ((alpha, 0), (beta, 16), (gamma, 32), (delta, 48), (sx4, 64), (sy4, 80)):
        word |= (value & 0xFFFF) << shift
    return word | (compound << 96) | (error << 97) | (tag << 98)


def make_block(rng, index):
    error = int(rng.integers(0, 10) == 0)
    compound = int(rng.integers(0, 2))
    tag = index & 0xFF
    if error:
        fields = [int(x) for x in rng.integers(0, 1 << 16, size=6)]
        header = header_word(*fields, compound, 1, tag)
        rows = [0] * 15
        expect = [(1, int(r == 7), tag, 0) for r in range(8)]
        return header, rows, expect, None

    extreme = rng.integers(0, 3) == 0
    alpha, beta = random_shear(rng, 4, 7, extreme)
    gamma, delta = random_shear(rng, 4, 4, extreme)
    sx4 = int(rng.integers(0, 1 << 16))
    sy4 = int(rng.integers(0, 1 << 16))
    window = random_window(rng, int(rng.integers(0, 12)))

    h, h_phase = horizontal_pass(window[:, :WINDOW_COLUMNS], sx4, alpha, beta)[:2]
    pred, v_phase = vertical_pass(h, sy4, gamma, delta, compound)[:2]

    header = header_word(alpha, beta, gamma, delta, sx4, sy4, compound, 0, tag)
    rows = []
    for r in range(15):
        word = 0
        for k in range(FOOTPRINT_COLUMNS):
            word |= int(window[r, k]) << (10 * k)
        rows.append(word)
    expect = []
    for r in range(8):
        data = 0
        for c in range(8):
            data |= (int(pred[r, c]) & 0xFFFF) << (16 * c)
        expect.append((0, int(r == 7), tag, data))
    return header, rows, expect, (h_phase, v_phase)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--blocks", type=int, default=160)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    h_low, h_high, v_low, v_high = 192, 0, 192, 0

    with open(os.path.join(args.out, "words.hex"), "w") as words, \
         open(os.path.join(args.out, "expect.hex"), "w") as expect:
        for index in range(args.blocks):
            header, rows, block_expect, phases = make_block(rng, index)
            words.write(f"{header:060x}\n")
            for row in rows:
                words.write(f"{row:060x}\n")
            for error, last, tag, data in block_expect:
                expect.write(f"{(error << 137) | (last << 136) | (tag << 128) | data:035x}\n")
            if phases is not None:
                h_low = min(h_low, int(phases[0].min()))
                h_high = max(h_high, int(phases[0].max()))
                v_low = min(v_low, int(phases[1].min()))
                v_high = max(v_high, int(phases[1].max()))

    with open(os.path.join(args.out, "count.hex"), "w") as count:
        count.write(f"{args.blocks:08x}\n")

    print(f"part_vectors: {args.blocks} blocks, horizontal phases {h_low} to {h_high}, "
          f"vertical phases {v_low} to {v_high}")


if __name__ == "__main__":
    main()
