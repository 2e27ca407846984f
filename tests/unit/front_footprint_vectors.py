#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# front_footprint_vectors.py  Block record vectors for the footprint bench
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import wrf_model as model  # noqa: E402


# ----------------------------------------------------------------------------
# Slot configuration
# ----------------------------------------------------------------------------

def random_slots(rng):
    slots = []
    for _ in range(8):
        width = rng.choice([rng.randint(1, 64), rng.randint(1, 4096), rng.randint(1, 65535), 65535, 1])
        height = rng.choice([rng.randint(1, 64), rng.randint(1, 2304), rng.randint(1, 65535), 65535, 1])
        if rng.random() < 0.03:
            width = 0
        if rng.random() < 0.03:
            height = 0
        base = tuple(rng.getrandbits(34) << 6 for _ in range(3))
        slots.append(model.SlotConfig(width, height, base, rng.getrandbits(10) << 6, rng.getrandbits(10) << 6))
    valid = 0xFF if rng.random() < 0.85 else rng.getrandbits(8)
    return valid, slots


def pack_slots(valid, slots):
    size = 0
    pitch = 0
    base = 0
    for index, slot in enumerate(slots):
        size |= (slot.width | (slot.height << 16)) << (32 * index)
        pitch |= ((slot.pitch_luma >> 6) | ((slot.pitch_chroma >> 6) << 10)) << (20 * index)
        for plane in range(3):
            base |= (slot.base[plane] >> 6) << (34 * (3 * index + plane))
    return (valid << 1232) | (size << 976) | (pitch << 816) | base


# ----------------------------------------------------------------------------
# Descriptors
# ----------------------------------------------------------------------------

EDGE_MAT2 = [57345, 57346, 57471, 57472, 60000, 65534, 65535, 65536, 65537, 65663, 65664, 73726, 73727]
EDGE_MAT3 = [-8191, -8190, -4096, -1, 0, 1, 4095, 8190, 8191]
EDGE_MAT0 = [-8388608, -8388607, -1, 0, 1, 8388606, 8388607]
OUTSIDE_MAT2 = [57344, 73728, 0, -65536, 0x7FFFFFFF, -0x80000000]
OUTSIDE_MAT3 = [-8192, 8192, 0x10000, -0x80000000]
OUTSIDE_MAT0 = [-8388609, 8388608, 0x7FFFFFFF, -0x80000000]


def random_mat(rng, kind):
    if kind == "near":
        mat = [rng.randint(-8388608, 8388607), rng.randint(-8388608, 8388607),
               65536 + rng.randint(-2000, 2000), rng.randint(-2000, 2000),
               rng.randint(-2000, 2000), 65536 + rng.randint(-2000, 2000)]
    elif kind == "wide":
        mat = [rng.randint(-8388608, 8388607), rng.randint(-8388608, 8388607),
               rng.randint(57345, 73727), rng.randint(-8191, 8191),
               rng.randint(-8191, 8191), rng.randint(57345, 73727)]
    elif kind == "edge":
        mat = [rng.choice(EDGE_MAT0), rng.choice(EDGE_MAT0), rng.choice(EDGE_MAT2),
               rng.choice(EDGE_MAT3), rng.choice(EDGE_MAT3), rng.choice(EDGE_MAT2)]
    else:
        mat = list(random_mat(rng, "wide"))
        which = rng.randrange(6)
        if which in (0, 1):
            mat[which] = rng.choice(OUTSIDE_MAT0)
        elif which in (2, 5):
            mat[which] = rng.choice(OUTSIDE_MAT2)
        else:
            mat[which] = rng.choice(OUTSIDE_MAT3)
    return tuple(mat)


def random_position(rng, slot, plane):
    width, height = slot.plane_size(min(plane, 2))
    pick_x = rng.choice([0, 1, 2, 3, 65535, 65532, rng.randint(0, 65535), rng.randint(0, max(width, 1) + 16)])
    pick_y = rng.choice([0, 1, 2, 3, 65535, 65532, rng.randint(0, 65535), rng.randint(0, max(height, 1) + 16)])
    return pick_x & 0xFFFF, pick_y & 0xFFFF


# ----------------------------------------------------------------------------
# Expected record
# ----------------------------------------------------------------------------

def expected_record(valid, slots, desc):
    """Returns (error, packed record) per the block record of the design plan."""
    if desc.plane == 3:
        error = model.ERROR_SLOT
    else:
        slot = slots[desc.slot]
        if not (valid >> desc.slot) & 1 or slot.width == 0 or slot.height == 0:
            error = model.ERROR_SLOT
        else:
            error = model.ERROR_NONE
    result = model.BlockResult(desc=desc, error=error)
    x0 = y0 = last_x = last_y = base = pitch = 0
    if error == model.ERROR_NONE:
        shear_ok = model.in_supported_range(desc.mat)
        if shear_ok:
            shear_ok, alpha, beta, gamma, delta = model.setup_shear(desc.mat)
        if not shear_ok:
            result.error = error = model.ERROR_SHEAR
        else:
            slot = slots[desc.slot]
            ix4, iy4, sx4, sy4 = model.project(desc)
            width, height = slot.plane_size(desc.plane)
            last_x, last_y = width - 1, height - 1
            x0 = model.clip3(-24, last_x + 1, ix4 - 7)
            y0 = model.clip3(-15, last_y + 1, iy4 - 7)
            base = slot.base[desc.plane] >> 6
            pitch = slot.plane_pitch(desc.plane) >> 6
            result.alpha, result.beta, result.gamma, result.delta = alpha, beta, gamma, delta
            # The record carries sx4 and sy4 with bits 5:0 cleared, which no
            # filter phase depends on.
            result.sx4, result.sy4 = sx4 & ~63, sy4 & ~63
    record = error
    for value, bits in ((x0, 18), (y0, 18), (last_x, 16), (last_y, 16), (base, 34), (pitch, 10)):
        record = (record << bits) | (value & ((1 << bits) - 1))
    record = (record << 106) | result.header_word()
    return error, record


# ----------------------------------------------------------------------------
# Targeted vectors
# ----------------------------------------------------------------------------

def lut_index(mat2):
    if mat2 >= 65536:
        return model.round2(mat2 - 65536, 8)
    return model.round2(mat2 - 32768, 7)


def shear_with_factor(mat, factor_offset):
    """Setup shear with divFactor moved by factor_offset, to find inputs
    whose result depends on every bit of a table entry."""
    div_shift, div_factor = model.resolve_divisor(mat[2])
    div_factor += factor_offset
    gamma0 = model.round2signed((mat[4] << 16) * div_factor, div_shift)
    delta0 = mat[5] - model.round2signed(mat[3] * mat[4] * div_factor, div_shift) - 65536
    return tuple(model.round2signed(value, 6) << 6 for value in (gamma0, delta0))


def table_vectors(rng):
    """For each reachable divisor entry, mats whose gamma or delta changes
    when the entry is one higher or one lower."""
    buckets = {}
    for mat2 in range(57345, 73728):
        buckets.setdefault(lut_index(mat2), []).append(mat2)
    result = []
    for index in sorted(buckets):
        for offset in (-1, 1):
            for _ in range(20000):
                mat = (rng.randint(-4096, 4096), rng.randint(-4096, 4096), rng.choice(buckets[index]),
                       rng.randint(-8191, 8191), rng.randint(-8191, 8191), rng.randint(57345, 73727))
                ok, _, _, _, _ = model.setup_shear(mat)
                if ok and shear_with_factor(mat, 0) != shear_with_factor(mat, offset):
                    result.append(mat)
                    break
    return result


def threshold_vectors(rng):
    """Mats whose vertical shear sits at the validity limit, with |delta0|
    one below, at and one above 16352 - |gamma|."""
    result = []
    while len(result) < 120:
        mat2 = rng.randint(57345, 60000)
        mat3 = rng.randint(-8191, 8191)
        mat4 = rng.choice([-1, 1]) * rng.randint(7000, 8191)
        div_shift, div_factor = model.resolve_divisor(mat2)
        gamma0 = model.round2signed((mat4 << 16) * div_factor, div_shift)
        gamma = model.round2signed(gamma0, 6) << 6
        q = model.round2signed(mat3 * mat4 * div_factor, div_shift)
        limit = 16352 - abs(gamma)
        for sign in (-1, 1):
            for step in (-1, 0, 1):
                scale = q + sign * (limit + step)
                if -8191 <= scale <= 8191:
                    result.append((rng.randint(-4096, 4096), rng.randint(-4096, 4096), mat2, mat3, mat4,
                                   65536 + scale))
    return result


def ab_vectors(rng):
    """Mats with 4 |alpha| + 7 |beta| within a few steps of 64 * 1024."""
    result = []
    for beta_steps in range(0, 129):
        for alpha_steps in range(0, 129):
            if 1020 <= 4 * alpha_steps + 7 * beta_steps <= 1028 and rng.random() < 0.5:
                alpha0 = rng.choice([-1, 1]) * alpha_steps * 64 + rng.randint(-31, 31)
                beta0 = rng.choice([-1, 1]) * beta_steps * 64 + rng.randint(-31, 31)
                if abs(alpha0) <= 8191 and abs(beta0) <= 8191:
                    result.append((rng.randint(-4096, 4096), rng.randint(-4096, 4096), 65536 + alpha0, beta0,
                                   rng.randint(-500, 500), 65536 + rng.randint(-500, 500)))
    return result


def edge_vectors(rng):
    """Identity warps that put the footprint origin at its saturation
    limits."""
    result = []
    for _ in range(80):
        width = rng.randint(1, 4000)
        height = rng.randint(1, 3000)
        plane = rng.choice([0, 1, 2])
        slot = model.SlotConfig(width, height, tuple(rng.getrandbits(34) << 6 for _ in range(3)), 4096, 2048)
        last_x = (width if plane == 0 else (width + 1) >> 1) - 1
        last_y = (height if plane == 0 else (height + 1) >> 1) - 1
        target_x = rng.choice([-25, -24, -23, last_x, last_x + 1, last_x + 2])
        target_y = rng.choice([-16, -15, -14, last_y, last_y + 1, last_y + 2])
        pos_x = max(0, target_x + 3 + rng.randint(-40, 40))
        pos_y = max(0, target_y + 3 + rng.randint(-40, 40))
        shift = 1 if plane else 0
        mat0 = ((target_x + 3 - pos_x) << (16 + shift)) + rng.randint(0, (1 << (16 + shift)) - 1)
        mat1 = ((target_y + 3 - pos_y) << (16 + shift)) + rng.randint(0, (1 << (16 + shift)) - 1)
        mat = (mat0, mat1, 65536, 0, 0, 65536)
        result.append((slot, model.Descriptor(pos_x, pos_y, plane, 0, rng.getrandbits(1), rng.getrandbits(8), mat)))
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=1600)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    vectors = []
    sweep = [65536 + 256 * f for f in range(32)] + [73727, 57345]
    sweep += [32768 + 128 * f for f in range(193, 256)] + [65535]
    for mat2 in sweep:
        valid, slots = random_slots(rng)
        slots[0] = model.SlotConfig(1920, 1080, slots[0].base, 4096, 2048)
        mat = (rng.randint(-4096, 4096), rng.randint(-4096, 4096), mat2, rng.randint(-3000, 3000),
               rng.randint(-3000, 3000), 65536 + rng.randint(-3000, 3000))
        desc = model.Descriptor(rng.randint(0, 1919), rng.randint(0, 1079), 0, 0, rng.getrandbits(1),
                                rng.getrandbits(8), mat)
        vectors.append((valid | 1, slots, desc))

    targeted = table_vectors(rng) + threshold_vectors(rng) + ab_vectors(rng)
    for mat in targeted:
        valid, slots = random_slots(rng)
        slots[0] = model.SlotConfig(1920, 1080, slots[0].base, 4096, 2048)
        desc = model.Descriptor(rng.randint(0, 1919), rng.randint(0, 1079), 0, 0, rng.getrandbits(1),
                                rng.getrandbits(8), mat)
        vectors.append((valid | 1, slots, desc))
    for slot, desc in edge_vectors(rng):
        valid, slots = random_slots(rng)
        slots[0] = slot
        vectors.append((valid | 1, slots, desc))

    while len(vectors) < args.count:
        valid, slots = random_slots(rng)
        plane = rng.choice([0, 0, 1, 2, 3] if rng.random() < 0.1 else [0, 0, 1, 2])
        slot_index = rng.randrange(8)
        kind = rng.choice(["near", "near", "wide", "wide", "edge", "outside"])
        pos_x, pos_y = random_position(rng, slots[slot_index], plane)
        desc = model.Descriptor(pos_x, pos_y, plane, slot_index, rng.getrandbits(1), rng.getrandbits(8),
                                random_mat(rng, kind), rng.getrandbits(2), rng.getrandbits(16))
        vectors.append((valid, slots, desc))

    counts = [0, 0, 0]
    with open(os.path.join(args.out, "footprint_config.hex"), "w") as config, \
         open(os.path.join(args.out, "footprint_desc.hex"), "w") as descs, \
         open(os.path.join(args.out, "footprint_expect.hex"), "w") as expect:
        config.write("// slot_valid, slot_size, slot_pitch, slot_base\n")
        descs.write("// desc_data\n")
        expect.write("// error, x0, y0, last_x, last_y, base, pitch, header\n")
        for valid, slots, desc in vectors:
            error, record = expected_record(valid, slots, desc)
            counts[error] += 1
            config.write("%0310x\n" % pack_slots(valid, slots))
            descs.write("%064x\n" % desc.pack())
            expect.write("%055x\n" % record)
    with open(os.path.join(args.out, "footprint_count.hex"), "w") as count:
        count.write("// vectors\n%08x\n" % len(vectors))
    print("footprint vectors: %d (%d good, %d slot errors, %d shear errors)" %
          (len(vectors), counts[0], counts[1], counts[2]))


if __name__ == "__main__":
    main()
