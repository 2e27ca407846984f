# ----------------------------------------------------------------------------
# test_model.py  Checks of the reference model against AV1
# ----------------------------------------------------------------------------

import os
import sys
import unittest

import numpy as np

import wrf_model as model
from wrf_tables import DIV_LUT, WARPED_FILTERS

RANDOM_BLOCKS = 2000
SEED = 20260101

# Run with --perturb to change one table entry in the model's filters only.
# The comparison with the literal block warp loop must then fail, which shows
# that the check can fail.
PERTURB = False

# ----------------------------------------------------------------------------
# Literal AV1 block warp
# ----------------------------------------------------------------------------
# AV1 Bitstream and Decoding Process Specification, sections 7.11.3.5 to
# 7.11.3.7, written out loop by loop for one 8x8 block (i8 = j8 = 0) at
# BitDepth 10. It shares only the two tables with the model.

WARPEDMODEL_PREC_BITS = 16
WARPEDDIFF_PREC_BITS = 10
WARPEDPIXEL_PREC_SHIFTS = 64
WARP_PARAM_REDUCE_BITS = 6
DIV_LUT_BITS = 8
DIV_LUT_PREC_BITS = 14
FILTER_BITS = 7


def Round2(x, n):
    if n == 0:
        return x
    return (x + (2 ** (n - 1))) // (2 ** n)


def Round2Signed(x, n):
    return Round2(x, n) if x >= 0 else -Round2(-x, n)


def Clip3(x, y, z):
    if z < x:
        return x
    if z > y:
        return y
    return z


def FloorLog2(x):
    s = 0
    while x > 1:
        x >>= 1
        s += 1
    return s


def resolve_divisor(d):
    n = FloorLog2(abs(d))
    e = abs(d) - (1 << n)
    if n > DIV_LUT_BITS:
        f = Round2(e, n - DIV_LUT_BITS)
    else:
        f = e << (DIV_LUT_BITS - n)
    divShift = n + DIV_LUT_PREC_BITS
    if d < 0:
        divFactor = -DIV_LUT[f]
    else:
        divFactor = DIV_LUT[f]
    return divShift, divFactor


def setup_shear(warpParams):
    alpha0 = Clip3(-32768, 32767, warpParams[2] - (1 << WARPEDMODEL_PREC_BITS))
    beta0 = Clip3(-32768, 32767, warpParams[3])
    divShift, divFactor = resolve_divisor(warpParams[2])
    v = warpParams[4] << WARPEDMODEL_PREC_BITS
    gamma0 = Clip3(-32768, 32767, Round2Signed(v * divFactor, divShift))
    w = warpParams[3] * warpParams[4]
    delta0 = Clip3(-32768, 32767,
                   warpParams[5] - Round2Signed(w * divFactor, divShift) - (1 << WARPEDMODEL_PREC_BITS))
    alpha = Round2Signed(alpha0, WARP_PARAM_REDUCE_BITS) << WARP_PARAM_REDUCE_BITS
    beta = Round2Signed(beta0, WARP_PARAM_REDUCE_BITS) << WARP_PARAM_REDUCE_BITS
    gamma = Round2Signed(gamma0, WARP_PARAM_REDUCE_BITS) << WARP_PARAM_REDUCE_BITS
    delta = Round2Signed(delta0, WARP_PARAM_REDUCE_BITS) << WARP_PARAM_REDUCE_BITS
    warpValid = 1
    if 4 * abs(alpha) + 7 * abs(beta) >= (1 << WARPEDMODEL_PREC_BITS):
        warpValid = 0
    if 4 * abs(gamma) + 4 * abs(delta) >= (1 << WARPEDMODEL_PREC_BITS):
        warpValid = 0
    return warpValid, alpha, beta, gamma, delta


def block_warp(ref, lastX, lastY, mat, x, y, subX, subY, isCompound):
    """Returns pred, intermediate of one 8x8 block."""
    i = 0
    j = 0
    w = 8
    h = 8
    InterRound0 = 3
    InterRound1 = 7 if isCompound else 2 * FILTER_BITS - InterRound0
    InterPostRound = 7 if isCompound else 2 * FILTER_BITS - (InterRound0 + InterRound1)
    warpValid, alpha, beta, gamma, delta = setup_shear(mat)
    assert warpValid

    srcX = (x + j + 4) << subX
    srcY = (y + i + 4) << subY
    dstX = mat[2] * srcX + mat[3] * srcY + mat[0]
    dstY = mat[4] * srcX + mat[5] * srcY + mat[1]
    x4 = dstX >> subX
    y4 = dstY >> subY
    ix4 = x4 >> WARPEDMODEL_PREC_BITS
    sx4 = x4 & ((1 << WARPEDMODEL_PREC_BITS) - 1)
    iy4 = y4 >> WARPEDMODEL_PREC_BITS
    sy4 = y4 & ((1 << WARPEDMODEL_PREC_BITS) - 1)

    intermediate = [[0] * 8 for _ in range(15)]
    for i1 in range(-7, 8):
        for i2 in range(-4, 4):
            sx = sx4 + alpha * i2 + beta * i1
            offs = Round2(sx, WARPEDDIFF_PREC_BITS) + WARPEDPIXEL_PREC_SHIFTS
            s = 0
            for i3 in range(8):
                s += WARPED_FILTERS[offs][i3] * ref[Clip3(0, lastY, iy4 + i1)][Clip3(0, lastX, ix4 + i2 - 3 + i3)]
            intermediate[i1 + 7][i2 + 4] = Round2(s, InterRound0)

    pred = [[0] * 8 for _ in range(8)]
    for i1 in range(-4, min(4, h - i - 4)):
        for i2 in range(-4, min(4, w - j - 4)):
            sy = sy4 + gamma * i2 + delta * i1
            offs = Round2(sy, WARPEDDIFF_PREC_BITS) + WARPEDPIXEL_PREC_SHIFTS
            s = 0
            for i3 in range(8):
                s += WARPED_FILTERS[offs][i3] * intermediate[i1 + i3 + 4][i2 + 4]
            pred[i + i1 + 4][j + i2 + 4] = Round2(s, InterRound1)

    # Rounding of section 7.11.3.1 for a single prediction, 10-bit Clip1
    if not isCompound:
        for r in range(8):
            for c in range(8):
                pred[r][c] = Clip3(0, 1023, Round2(pred[r][c], InterPostRound))
    return pred, intermediate


# ----------------------------------------------------------------------------
# Random legal blocks
# ----------------------------------------------------------------------------


def random_mat(rng):
    """A legal warp, often close to the shear limits."""
    while True:
        if rng.random() < 0.5:
            mat2 = int(rng.integers(57345, 73728))
            mat3 = int(rng.integers(-8191, 8192))
            mat4 = int(rng.integers(-8191, 8192))
            mat5 = int(rng.integers(57345, 73728))
        else:
            mat2 = 65536 + int(rng.integers(-2000, 2001))
            mat3 = int(rng.integers(-2000, 2001))
            mat4 = int(rng.integers(-2000, 2001))
            mat5 = 65536 + int(rng.integers(-2000, 2001))
        mat0 = int(rng.integers(-8388608, 8388608))
        mat1 = int(rng.integers(-8388608, 8388608))
        mat = (mat0, mat1, mat2, mat3, mat4, mat5)
        if setup_shear(mat)[0]:
            return mat


def random_block(rng):
    width = int(rng.integers(1, 90))
    height = int(rng.integers(1, 60))
    plane_samples = rng.integers(0, 1024, (height, width))
    if rng.random() < 0.3:
        plane_samples[:, : width // 2] = 1023 * int(rng.integers(0, 2))
    plane = int(rng.integers(0, 3))
    subsampling = 0 if plane == 0 else 1
    pos_x = int(rng.integers(0, width + 24)) if rng.random() < 0.9 else int(rng.integers(0, 65536))
    pos_y = int(rng.integers(0, height + 24)) if rng.random() < 0.9 else int(rng.integers(0, 65536))
    desc = model.Descriptor(pos_x=pos_x, pos_y=pos_y, plane=plane, slot=0,
                            compound=int(rng.integers(0, 2)), tag=0, mat=random_mat(rng))
    return desc, plane_samples, subsampling


def with_offset(pred, compound):
    """The interface's compound offset, which the specification's loop lacks."""
    if not compound:
        return pred
    return [[value + model.COMPOUND_OFFSET for value in row] for row in pred]


def compare(count, filters, rng):
    """Number of blocks on which the model and the literal loop differ."""
    mismatches = 0
    for _ in range(count):
        desc, plane_samples, subsampling = random_block(rng)
        result = model.warp_block(desc, plane_samples, filters)
        height, width = plane_samples.shape
        pred, intermediate = block_warp(plane_samples.tolist(), width - 1, height - 1, desc.mat,
                                        desc.pos_x, desc.pos_y, subsampling, subsampling,
                                        desc.compound)
        pred = with_offset(pred, desc.compound)
        if result.h.tolist() != intermediate or result.pred.tolist() != pred:
            mismatches += 1
    return mismatches


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------


class TablesTest(unittest.TestCase):

    def test_sizes(self):
        self.assertEqual(len(DIV_LUT), 257)
        self.assertEqual(len(WARPED_FILTERS), 193)
        self.assertTrue(all(len(row) == 8 for row in WARPED_FILTERS))

    def test_div_lut_is_rounded_reciprocal(self):
        for f, value in enumerate(DIV_LUT):
            self.assertEqual(value, (2 * (1 << 22) + 256 + f) // (2 * (256 + f)), f)

    def test_filter_phases_sum_to_128(self):
        for phase, row in enumerate(WARPED_FILTERS):
            self.assertEqual(sum(row), 128, phase)

    def test_filter_symmetries(self):
        # Phases 129 to 191 are phases 1 to 63 moved by two taps, and the
        # [0, 1) section mirrors about phase 96. Both catch a mistyped entry.
        for k in range(1, 64):
            self.assertEqual(WARPED_FILTERS[128 + k], (0, 0) + WARPED_FILTERS[k][:6], k)
            self.assertEqual(WARPED_FILTERS[64 + k][::-1], WARPED_FILTERS[128 - k], k)
        self.assertEqual(WARPED_FILTERS[192], WARPED_FILTERS[191])

    def test_sixteen_bit_bounds(self):
        # Worst-case h and compound output over all phases and 10-bit inputs
        positive = max(sum(t for t in row if t > 0) for row in WARPED_FILTERS)
        negative = max(-sum(t for t in row if t < 0) for row in WARPED_FILTERS)
        h_max = model.round2(1023 * positive, 3)
        h_min = model.round2(-1023 * negative, 3)
        v_max = max(sum(t * (h_max if t > 0 else h_min) for t in row) for row in WARPED_FILTERS)
        v_min = min(sum(t * (h_min if t > 0 else h_max) for t in row) for row in WARPED_FILTERS)
        self.assertLessEqual(h_max, 32767)
        self.assertGreaterEqual(h_min, -32768)

        # A compound sample can exceed 32767, so it carries an offset that
        # keeps it in 16 bits unsigned. The shear case reaches both ends.
        self.assertEqual(model.round2(v_max, 7), 32802)
        self.assertEqual(model.round2(v_min, 7), -16434)
        self.assertLessEqual(model.round2(v_max, 7) + model.COMPOUND_OFFSET, 65535)
        self.assertGreaterEqual(model.round2(v_min, 7) + model.COMPOUND_OFFSET, 0)


class ShearTest(unittest.TestCase):

    def test_setup_matches_literal(self):
        rng = np.random.default_rng(SEED + 1)
        for _ in range(20000):
            mat = (0, 0, int(rng.integers(57345, 73728)), int(rng.integers(-8191, 8192)),
                   int(rng.integers(-8191, 8192)), int(rng.integers(57345, 73728)))
            self.assertEqual(model.setup_shear(mat), tuple(map_valid(setup_shear(mat))), mat)

    def test_limits(self):
        # 4 * 2048 + 7 * 8192 is exactly 65536
        self.assertFalse(model.setup_shear((0, 0, 67584, 8191, 0, 65536))[0])
        self.assertTrue(model.setup_shear((0, 0, 67520, 8191, 0, 65536))[0])
        self.assertFalse(model.setup_shear((0, 0, 65536, 0, 8191, 73727))[0])
        self.assertTrue(model.setup_shear((0, 0, 65536, 0, 8191, 73600))[0])

    def test_phase_index_range(self):
        rng = np.random.default_rng(SEED + 2)
        for _ in range(300):
            desc, plane_samples, _ = random_block(rng)
            result = model.warp_block(desc, plane_samples)
            for phase in (result.h_phase, result.v_phase):
                self.assertGreaterEqual(phase.min(), 0)
                self.assertLessEqual(phase.max(), 192)


def map_valid(values):
    return (bool(values[0]),) + tuple(values[1:])


class LayoutTest(unittest.TestCase):

    def test_descriptor_round_trip(self):
        desc = model.Descriptor(pos_x=0xFFF7, pos_y=3, plane=2, slot=5, compound=1, tag=0xA5,
                                mat=(-8388608, 8388607, 57345, -8191, 8191, 73727),
                                reserved_low=2, reserved_high=0x1234)
        word = desc.pack()
        self.assertEqual(model.Descriptor.unpack(word), desc)
        self.assertEqual((word >> 37) & 1, 1)
        self.assertEqual((word >> 64) & 0xFFFFFFFF, 0xFF800000)

    def test_memory_round_trip(self):
        rng = np.random.default_rng(SEED + 3)
        memory = model.Memory()
        samples = rng.integers(0, 1024, (9, 53))
        memory.write_plane(0x1040, 192, samples, rng)
        self.assertTrue(np.array_equal(memory.read_plane(0x1040, 192, 53, 9), samples))
        self.assertEqual(len(memory.words), 12 * 8)
        word = memory.words[(0x1040 + 2 * 192 + 16) >> 4]
        self.assertEqual(word & 0x3FF, samples[2, 12])
        self.assertEqual((word >> 110) & 0x3FF, samples[2, 23])

    def test_slot_registers_round_trip(self):
        config = model.SlotConfig(width=101, height=75, base=(0x40, 0x2000, 0xFF_0000_3000),
                                  pitch_luma=192, pitch_chroma=128)
        registers = model.RegisterFile()
        for address, data in config.writes(3):
            registers.write(address, data)
        self.assertEqual(registers.slot(3), config)


class UnitTest(unittest.TestCase):

    def setUp(self):
        rng = np.random.default_rng(SEED + 4)
        self.memory = model.Memory()
        self.memory.write_plane(0, 128, rng.integers(0, 1024, (40, 90)), rng)
        config = model.SlotConfig(width=90, height=40, base=(0, 0x2000, 0x3000),
                                  pitch_luma=128, pitch_chroma=64)
        self.memory.write_plane(0x2000, 64, rng.integers(0, 1024, (20, 45)), rng)
        self.memory.write_plane(0x3000, 64, rng.integers(0, 1024, (20, 45)), rng)
        self.writes = config.writes(0) + [(model.REG_SLOT_VALID, 1)]
        self.identity = (0, 0, 65536, 0, 0, 65536)

    def desc(self, x, y, plane=0, slot=0, mat=None, tag=0):
        return model.Descriptor(pos_x=x, pos_y=y, plane=plane, slot=slot, compound=0, tag=tag,
                                mat=mat or self.identity)

    def test_error_kinds(self):
        unit = model.Unit(self.writes, self.memory)
        descs = [self.desc(8, 8), self.desc(8, 8, plane=3), self.desc(8, 8, slot=1),
                 self.desc(8, 8, mat=(0, 0, 57344, 0, 0, 65536)),
                 self.desc(8, 8, slot=1, mat=(0, 0, 57344, 0, 0, 65536)),
                 self.desc(8, 8, mat=(0, 0, 67584, 8191, 0, 65536))]
        result = unit.run(descs, [0] * len(descs))
        kinds = [block.error for block in result.blocks]
        self.assertEqual(kinds, [0, model.ERROR_SLOT, model.ERROR_SLOT, model.ERROR_SHEAR,
                                 model.ERROR_SLOT, model.ERROR_SHEAR])
        self.assertEqual(result.counters, {"ERR_SLOT": 3, "ERR_SHEAR": 2, "ERR_AXI": 0})
        self.assertEqual(len(result.rows), 48)
        self.assertTrue(all(row[3] == 0 and row[0] == 1 for row in result.rows[8:]))

    def test_axi_error_rule(self):
        unit = model.Unit(self.writes, self.memory)
        descs = [self.desc(60, 20), self.desc(4, 4), self.desc(60, 20)]
        word = (0 + 24 * 128 + 64 + 16) >> 4
        result = unit.run(descs, [0, 0, 1], [word])
        self.assertEqual(result.flagged, [0])
        self.assertEqual([block.error for block in result.blocks], [model.ERROR_AXI, 0, 0])
        self.assertEqual(result.counters["ERR_AXI"], 1)

    def test_axi_error_rule_rejects_shared_group(self):
        unit = model.Unit(self.writes, self.memory)
        descs = [self.desc(60, 20), self.desc(60, 20)]
        word = (0 + 24 * 128 + 64 + 16) >> 4
        with self.assertRaises(ValueError):
            unit.run(descs, [0, 0], [word])


class BlockWarpTest(unittest.TestCase):

    def test_model_matches_literal_loop(self):
        filters = WARPED_FILTERS
        if PERTURB:
            filters = perturbed_filters()
        rng = np.random.default_rng(SEED)
        self.assertEqual(compare(RANDOM_BLOCKS, filters, rng), 0)

    def test_perturbed_table_is_detected(self):
        # The same comparison fails when one entry of the model's table is off
        rng = np.random.default_rng(SEED)
        self.assertGreater(compare(200, perturbed_filters(), rng), 0)


class ExtremeSampleTest(unittest.TestCase):

    def test_extreme_pattern_matches_literal(self):
        import make_cases
        for h_phase, v_phase, high, wanted in ((93, 99, True, 32802), (93, 93, False, -16434)):
            frame = np.full((30, 30), 500, dtype=np.int64)
            make_cases.extreme_pattern(frame, 10, 10, h_phase, v_phase, high)
            mat = ((h_phase - 64) << 10, (v_phase - 64) << 10, 65536, 0, 0, 65536)
            desc = model.Descriptor(pos_x=10, pos_y=10, plane=0, slot=0, compound=1, tag=0, mat=mat)
            result = model.warp_block(desc, frame)
            pred, _ = block_warp(frame.tolist(), 29, 29, mat, 10, 10, 0, 0, 1)
            self.assertEqual(pred[0][0], wanted)
            self.assertEqual(result.pred.tolist(), with_offset(pred, 1))


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------
# Each case folder is read back as the testbench reads it, and the model is
# run again from those files alone, so stale or badly encoded files fail.

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CASE_NAMES = ("workload", "edges", "shear", "errors", "mixed", "cache")


def read_hex(folder, name):
    words = []
    address = 0
    memory = {}
    with open(os.path.join(folder, name)) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                address = int(line[1:], 16)
                continue
            memory[address] = int(line, 16)
            words.append(int(line, 16))
            address += 1
    return words, memory


class CaseFilesTest(unittest.TestCase):

    def test_cases_match_model(self):
        for name in CASE_NAMES:
            folder = os.path.join(CASES, name)
            with self.subTest(case=name):
                self.assertTrue(os.path.isdir(folder), f"{folder} missing, run make cases")
                count, _ = read_hex(folder, "count.hex")
                config, _ = read_hex(folder, "config.hex")
                descs, _ = read_hex(folder, "desc.hex")
                expect, _ = read_hex(folder, "expect.hex")
                axi_errors, _ = read_hex(folder, "axi_error.hex")
                errors, _ = read_hex(folder, "errors.hex")
                self.assertEqual(count, [len(config), len(descs), len(expect), len(axi_errors)])

                memory = model.Memory()
                memory.words = read_hex(folder, "memory.hex")[1]
                self.assertLess(max(memory.words), 1 << 16)
                writes = [(word >> 32, word & 0xFFFFFFFF) for word in config]
                unit = model.Unit(writes, memory)
                result = unit.run([model.Descriptor.unpack(word & ((1 << 256) - 1)) for word in descs],
                                  [word >> 256 for word in descs], axi_errors)
                rows = [(error << 137) | (last << 136) | (tag << 128) | data
                        for error, last, tag, data in result.rows]
                self.assertEqual(rows, expect)
                self.assertEqual([result.counters[key] for key in ("ERR_SLOT", "ERR_SHEAR", "ERR_AXI")],
                                 errors)


def perturbed_filters():
    rows = [list(row) for row in WARPED_FILTERS]
    rows[64][3] += 1
    rows[64][4] -= 1
    return tuple(tuple(row) for row in rows)


if __name__ == "__main__":
    if "--perturb" in sys.argv:
        sys.argv.remove("--perturb")
        PERTURB = True
    unittest.main()
