#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py  Writes the testbench cases into tests/cases
# ----------------------------------------------------------------------------

import math
import os
import sys

import numpy as np

import wrf_model as model
from wrf_tables import WARPED_FILTERS

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
MEMORY_LIMIT = 1 << 20
IDENTITY = (0, 0, 65536, 0, 0, 65536)

# ----------------------------------------------------------------------------
# Frames and warps
# ----------------------------------------------------------------------------


def make_frame(rng, width, height):
    """Smooth 10-bit picture with noise and a few hard-edged patches."""
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    picture = 512.0 + 2.0 * (x - width / 2) + 1.5 * (y - height / 2)
    for _ in range(3):
        period_x = rng.uniform(12.0, 60.0)
        period_y = rng.uniform(12.0, 60.0)
        phase = rng.uniform(0.0, 2.0 * math.pi)
        picture += rng.uniform(80.0, 200.0) * np.sin(2.0 * math.pi * (x / period_x + y / period_y) + phase)
    picture += rng.normal(0.0, 24.0, picture.shape)

    for _ in range(max(1, width * height // 1500)):
        left = int(rng.integers(0, width))
        top = int(rng.integers(0, height))
        size_x = int(rng.integers(2, 12))
        size_y = int(rng.integers(2, 12))
        picture[top:top + size_y, left:left + size_x] = 1023.0 if rng.random() < 0.5 else 0.0

    return np.clip(np.rint(picture), 0, 1023).astype(np.int64)


def similarity(zoom, degrees, center_x, center_y):
    """Zoom and rotation about a luma point, as AV1 warp parameters."""
    angle = math.radians(degrees)
    mat2 = round(65536 * zoom * math.cos(angle))
    mat3 = round(-65536 * zoom * math.sin(angle))
    mat4 = -mat3
    mat5 = mat2
    mat0 = round(65536 * center_x - mat2 * center_x - mat3 * center_y)
    mat1 = round(65536 * center_y - mat4 * center_x - mat5 * center_y)
    return (mat0, mat1, mat2, mat3, mat4, mat5)


def random_warp(rng, strong=False):
    while True:
        if strong:
            mat = (int(rng.integers(-8388608, 8388608)), int(rng.integers(-8388608, 8388608)),
                   int(rng.integers(57345, 73728)), int(rng.integers(-8191, 8192)),
                   int(rng.integers(-8191, 8192)), int(rng.integers(57345, 73728)))
        else:
            mat = (int(rng.integers(-600000, 600001)), int(rng.integers(-600000, 600001)),
                   65536 + int(rng.integers(-3000, 3001)), int(rng.integers(-3000, 3001)),
                   int(rng.integers(-3000, 3001)), 65536 + int(rng.integers(-3000, 3001)))
        if model.setup_shear(mat)[0]:
            return mat


def shear_warp(rng, signs, candidates=40):
    """Legal warp with both shear sums close to their limits.

    The reachable delta shrinks when mat3 * mat4 has the sign of delta, so the
    best of a few random candidates is taken for each sign pattern.
    """
    sign_alpha, sign_beta, sign_gamma, sign_delta = signs
    best = None
    best_score = -1.0
    for _ in range(candidates):
        alpha = 64 * int(rng.integers(16, 129))
        beta = min(8191, 64 * ((65535 - 4 * alpha) // 7 // 64))
        mat2 = 65536 + sign_alpha * min(alpha, 8191)
        mat3 = sign_beta * beta
        mat4 = sign_gamma * int(rng.integers(4000, 8192))
        mat5 = 73727 if sign_delta > 0 else 57345
        mat = [int(rng.integers(-8388608, 8388608)), int(rng.integers(-8388608, 8388608)),
               mat2, mat3, mat4, mat5]
        while not model.setup_shear(mat)[0]:
            mat[5] -= sign_delta * 64
        _, alpha, beta, gamma, delta = model.setup_shear(mat)
        score = min(4 * abs(alpha) + 7 * abs(beta), 4 * (abs(gamma) + abs(delta))) / 65536
        if score > best_score:
            best = tuple(mat)
            best_score = score
    return best


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.memory = model.Memory()
        self.next_address = 0x400
        self.slots = {}
        self.frames = {}
        self.valid = 0
        self.descriptors = []
        self.barriers = []
        self.axi_errors = []

    def allocate(self, pitch, height):
        base = self.next_address
        self.next_address += pitch * model.allocated_rows(height) + 64 * int(self.rng.integers(1, 4))
        return base

    def add_slot(self, slot, width, height, extra_pitch=0, valid=True, frames=True):
        chroma_width = (width + 1) >> 1
        chroma_height = (height + 1) >> 1
        pitch_luma = model.minimum_pitch(max(width, 1)) + extra_pitch
        pitch_chroma = model.minimum_pitch(max(chroma_width, 1)) + extra_pitch
        bases = []
        for plane in range(3):
            plane_width, plane_height = (width, height) if plane == 0 else (chroma_width, chroma_height)
            pitch = pitch_luma if plane == 0 else pitch_chroma
            bases.append(self.allocate(pitch, max(plane_height, 1)))
            if frames and plane_width and plane_height:
                self.frames[(slot, plane)] = make_frame(self.rng, plane_width, plane_height)
        self.slots[slot] = model.SlotConfig(width=width, height=height, base=tuple(bases),
                                            pitch_luma=pitch_luma, pitch_chroma=pitch_chroma)
        if valid:
            self.valid |= 1 << slot

    def plane_size(self, slot, plane):
        return self.slots[slot].plane_size(plane)

    def add(self, pos_x, pos_y, plane, slot, mat, compound=0, barrier=0, reserved=False):
        desc = model.Descriptor(pos_x=pos_x & 0xFFFF, pos_y=pos_y & 0xFFFF, plane=plane, slot=slot,
                                compound=compound, tag=len(self.descriptors) & 0xFF, mat=tuple(mat))
        if reserved:
            desc.reserved_low = int(self.rng.integers(0, 4))
            desc.reserved_high = int(self.rng.integers(0, 1 << 16))
        self.descriptors.append(desc)
        self.barriers.append(barrier)
        return len(self.descriptors) - 1

    def config_writes(self):
        writes = []
        for slot in sorted(self.slots):
            writes.extend(self.slots[slot].writes(slot))
        writes.append((model.REG_SLOT_VALID, self.valid))
        return writes

    def build_memory(self):
        for (slot, plane), samples in sorted(self.frames.items()):
            config = self.slots[slot]
            self.memory.write_plane(config.base[plane], config.plane_pitch(plane), samples, self.rng)
        if max(self.memory.words) * 16 + 16 > MEMORY_LIMIT:
            raise ValueError(f"{self.name}: memory image exceeds 1 MiB")

    def run(self):
        self.build_memory()
        unit = model.Unit(self.config_writes(), self.memory)
        return unit.run(self.descriptors, self.barriers, self.axi_errors)


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------


def write_hex(folder, name, lines, case_name):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(f"// {case_name}: generated by model/make_cases.py\n")
        for line in lines:
            handle.write(line + "\n")


def memory_lines(memory):
    lines = []
    previous = None
    for address in sorted(memory.words):
        if previous is None or address != previous + 1:
            lines.append(f"@{address:x}")
        lines.append(f"{memory.words[address]:032x}")
        previous = address
    return lines


def write_case(case, result):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    writes = case.config_writes()
    counters = result.counters

    write_hex(folder, "count.hex", [f"{len(writes):08x}", f"{len(case.descriptors):08x}",
                                    f"{len(result.rows):08x}", f"{len(case.axi_errors):08x}"], case.name)
    write_hex(folder, "config.hex", [f"{address:03x}{data:08x}" for address, data in writes], case.name)
    write_hex(folder, "memory.hex", memory_lines(case.memory), case.name)
    write_hex(folder, "desc.hex", [f"{(barrier << 256) | desc.pack():065x}"
                                   for desc, barrier in zip(case.descriptors, case.barriers)], case.name)
    rows = []
    for error, last, tag, data in result.rows:
        rows.append(f"{(error << 137) | (last << 136) | (tag << 128) | data:035x}")
    write_hex(folder, "expect.hex", rows, case.name)
    write_hex(folder, "axi_error.hex", [f"{word:08x}" for word in case.axi_errors], case.name)
    write_hex(folder, "errors.hex", [f"{counters[name]:08x}" for name in ("ERR_SLOT", "ERR_SHEAR", "ERR_AXI")],
              case.name)


def summary(case, result):
    good = [block for block in result.blocks if block.h is not None]
    h_phase = [int(p) for block in good for p in block.h_phase.ravel()]
    v_phase = [int(p) for block in good for p in block.v_phase.ravel()]
    errors = sum(1 for block in result.blocks if block.error)
    clipped = sum(block.clipped for block in good)
    compound = sum(1 for block in result.blocks if block.desc.compound)
    return (f"{case.name:<9} blocks {len(result.blocks):4d}  rows {len(result.rows):5d}  "
            f"errors {errors:3d}  compound {compound:3d}  "
            f"h phase {min(h_phase):3d}..{max(h_phase):3d}  v phase {min(v_phase):3d}..{max(v_phase):3d}  "
            f"clipped {clipped:4d}  counters {result.counters['ERR_SLOT']}/"
            f"{result.counters['ERR_SHEAR']}/{result.counters['ERR_AXI']}  "
            f"memory {len(case.memory.words) * 16} bytes")


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------


def workload_case():
    case = Case("workload", 9201)
    case.add_slot(0, 320, 160)
    mat = similarity(1.02, 0.5, 160, 80)

    for superblock_x in (64, 128):
        superblock_y = 64
        for area in range(16):
            area_x = superblock_x + 16 * (area % 4)
            area_y = superblock_y + 16 * (area // 4)
            for block in range(4):
                case.add(area_x + 8 * (block % 2), area_y + 8 * (block // 2), 0, 0, mat)
            case.add(area_x // 2, area_y // 2, 1, 0, mat)
            case.add(area_x // 2, area_y // 2, 2, 0, mat)

    assert len(case.descriptors) == 192
    return case


# ----------------------------------------------------------------------------
# Frame edges
# ----------------------------------------------------------------------------


def edge_positions(width, height):
    right = max(width - 8, 0)
    bottom = max(height - 8, 0)
    positions = [
        (0, 0), (right, 0), (0, bottom), (right, bottom),
        (width // 2, 0), (0, height // 2), (right, height // 2), (width // 2, bottom),
        (width - 3, height - 5), (width - 1, 0), (0, height - 1),
        (width, height // 2), (width // 2, height), (width + 5, height + 9),
        (65528, 10), (10, 65528), (65535, 65535),
    ]
    result = []
    for position in positions:
        if position not in result:
            result.append(position)
    return result


WIDE_FRAME = 16420


def edges_case():
    case = Case("edges", 9202)
    case.add_slot(0, 101, 75)
    case.add_slot(4, 13, 9)
    case.add_slot(7, 203, 37, extra_pitch=128)

    for slot in (0, 4, 7):
        for plane in range(3):
            width, height = case.plane_size(slot, plane)
            for index, (pos_x, pos_y) in enumerate(edge_positions(width, height)):
                kind = index % 3
                if kind == 0:
                    mat = IDENTITY
                else:
                    mat = random_warp(case.rng, strong=(kind == 2))
                case.add(pos_x, pos_y, plane, slot, mat, compound=index % 2)

            # Footprints wholly beyond the left and top edges, and beyond the
            # right and bottom ones, moved there by the translation alone.
            case.add(0, 0, plane, slot, (-8388608, -8388608, 65536, 0, 0, 65536))
            case.add(width // 2, 0, plane, slot, (0, -8388608, 65536, 200, -300, 65536))
            case.add(max(width - 8, 0), max(height - 8, 0), plane, slot,
                     (8388607, 8388607, 65536, 0, 0, 65536), compound=1)

    # Luma columns at and above 16,384, where the segment index needs every
    # bit of the division by 12, up to the right edge of a 16,420 wide frame.
    # They draw from a generator of their own and are written at once, so
    # that the memory of the other frames stays as it was.
    main = case.rng
    case.rng = np.random.default_rng(92021)
    case.add_slot(5, WIDE_FRAME, 4, frames=False)
    config = case.slots[5]
    case.memory.write_plane(config.base[0], config.pitch_luma, make_frame(case.rng, WIDE_FRAME, 4), case.rng)
    for x0 in range(16360, WIDE_FRAME + 2, 3):
        mat = placed_warp(case.rng, 0, x0 + 3, 0, x0, -7)
        index = case.add(x0 + 3, 0, 0, 5, mat, compound=x0 % 2)
        ix4, iy4, _, _ = model.project(case.descriptors[index])
        assert (ix4 - 7, iy4 - 7) == (x0, -7)
    case.rng = main
    return case


# ----------------------------------------------------------------------------
# Largest shear
# ----------------------------------------------------------------------------


def extreme_pattern(frame, pos_x, pos_y, h_phase, v_phase, high):
    """Paints the rows under output (0, 0) of an identity-warped block.

    The block must use mat0 = (h_phase - 64) << 10 and mat1 = (v_phase - 64)
    << 10, so that every phase of the block is h_phase or v_phase. Each of
    its eight h rows is then at its largest or smallest possible value, with
    the sign of the vertical tap that weights it, which drives the sample to
    the end of its range.
    """
    horizontal = WARPED_FILTERS[h_phase]
    vertical = WARPED_FILTERS[v_phase]
    for t in range(8):
        wanted_high = (vertical[t] > 0) == high
        for k in range(8):
            bright = (horizontal[k] > 0) == wanted_high
            frame[pos_y - 3 + t, pos_x - 3 + k] = 1023 if bright else 0


def shear_case():
    case = Case("shear", 9203)
    case.add_slot(2, 192, 112)
    width, height = case.plane_size(2, 0)

    for signs in range(16):
        sign = tuple(-1 if (signs >> bit) & 1 else 1 for bit in range(4))
        for repeat in range(4):
            mat = shear_warp(case.rng, sign)
            plane = (signs + repeat) % 3
            plane_width, plane_height = case.plane_size(2, plane)
            pos_x = int(case.rng.integers(0, plane_width - 7))
            pos_y = int(case.rng.integers(0, plane_height - 7))
            case.add(pos_x, pos_y, plane, 2, mat, compound=repeat % 2)

    # Shear sums one step inside each limit
    for mat in ((0, 0, 67520, 8191, 0, 65536), (0, 0, 63552, -8191, 0, 65536),
                (0, 0, 65536, 0, 8191, 73600), (0, 0, 65536, 0, -8191, 57472),
                (0, 0, 73727, 4672, 0, 65536), (0, 0, 57345, -4672, 0, 65536)):
        assert model.setup_shear(mat)[0]
        for compound in (0, 1):
            case.add(int(case.rng.integers(8, width - 16)), int(case.rng.integers(8, height - 16)),
                     0, 2, (int(case.rng.integers(0, 65536)), int(case.rng.integers(0, 65536))) + mat[2:],
                     compound=compound)

    # Largest and smallest compound samples, and the same rows clipped
    frame = case.frames[(2, 0)]
    for pos_x, pos_y, h_phase, v_phase, high in ((40, 40, 93, 99, True), (120, 60, 93, 93, False)):
        extreme_pattern(frame, pos_x, pos_y, h_phase, v_phase, high)
        mat = ((h_phase - 64) << 10, (v_phase - 64) << 10, 65536, 0, 0, 65536)
        for compound in (1, 0):
            case.add(pos_x, pos_y, 0, 2, mat, compound=compound)
    return case


# ----------------------------------------------------------------------------
# Errors
# ----------------------------------------------------------------------------


def errors_case():
    case = Case("errors", 9204)
    case.add_slot(0, 144, 88)
    case.add_slot(1, 0, 40, frames=False)
    case.add_slot(2, 64, 0, frames=False)
    case.add_slot(3, 64, 32, valid=False, frames=False)
    case.expected_flags = []
    case.refetch = []
    rng = case.rng

    def good(plane=0):
        plane_width, plane_height = case.plane_size(0, plane)
        pos_x = int(rng.integers(0, plane_width // 4))
        pos_y = int(rng.integers(0, plane_height // 4))
        return case.add(pos_x, pos_y, plane, 0, random_warp(rng), compound=int(rng.integers(0, 2)))

    # Slot errors
    near = (4, 4)
    good()
    case.add(*near, 3, 0, IDENTITY)
    good()
    case.add(*near, 0, 3, IDENTITY)
    case.add(*near, 1, 6, IDENTITY)
    good()
    case.add(*near, 0, 1, IDENTITY)
    case.add(*near, 2, 2, IDENTITY)
    good()

    # Parameters outside the supported range
    one = 65536
    outside = [
        (0, 0, 57344, 0, 0, one), (0, 0, 73728, 0, 0, one), (0, 0, 0, 0, 0, one),
        (0, 0, -one, 0, 0, one), (0, 0, one, 8192, 0, one), (0, 0, one, -8192, 0, one),
        (0, 0, one, 0, 8192, one), (0, 0, one, 0, -8192, one), (0, 0, one, 0, 0, 57344),
        (0, 0, one, 0, 0, 73728), (8388608, 0, one, 0, 0, one), (-8388609, 0, one, 0, 0, one),
        (0, 8388608, one, 0, 0, one), (0, -8388609, one, 0, 0, one),
        (0x7FFFFFFF, -0x80000000, one, 0, 0, one),
    ]
    for index, mat in enumerate(outside):
        case.add(*near, index % 3, 0, mat)
        if index % 3 == 2:
            good()

    # Invalid shear inside the supported range
    invalid = [
        (0, 0, 67584, 8191, 0, one), (0, 0, 73727, 8191, 0, one), (0, 0, 57345, -8191, 0, one),
        (0, 0, one, 0, 8191, 73727), (0, 0, one, 0, -8191, 57345), (0, 0, 57345, 0, 8191, 73727),
    ]
    for mat in invalid:
        case.add(*near, 0, 0, mat)
        good()

    # A slot error wins over a shear error
    case.add(*near, 0, 3, (0, 0, 57344, 0, 0, one))
    case.add(*near, 3, 0, (0, 0, 67584, 8191, 0, one))
    good()

    # AXI4 error beats. Each falls in a line that one block alone uses in its
    # barrier group, and a block after the next barrier uses it again.
    for plane, pos_x, pos_y, row, beat in ((0, 120, 70, 1, 2), (1, 60, 36, 3, 3)):
        first = case.add(pos_x, pos_y, plane, 0, IDENTITY, barrier=1)
        good(plane=plane)
        good()
        again = case.add(pos_x, pos_y, plane, 0, IDENTITY, compound=1, barrier=1)
        good()

        config = case.slots[0]
        ix4, iy4, _, _ = model.project(case.descriptors[first])
        lx = ix4 // 48
        ly = iy4 // 4
        byte = config.base[plane] + (4 * ly + row) * config.plane_pitch(plane) + 64 * lx + 16 * beat
        case.axi_errors.append(byte >> 4)
        case.expected_flags.append(first)
        case.refetch.append(again)
    return case


# ----------------------------------------------------------------------------
# Random mix
# ----------------------------------------------------------------------------


def mixed_case():
    case = Case("mixed", 9205)
    case.add_slot(1, 176, 120)
    case.add_slot(6, 99, 61, extra_pitch=64)
    rng = case.rng

    for _ in range(150):
        slot = 1 if rng.random() < 0.6 else 6
        plane = int(rng.integers(0, 3))
        width, height = case.plane_size(slot, plane)
        if rng.random() < 0.8:
            pos_x = int(rng.integers(0, width - 7))
            pos_y = int(rng.integers(0, height - 7))
        else:
            pos_x = int(rng.choice([0, width - 8, width - 2, width + 3]))
            pos_y = int(rng.choice([0, height - 8, height - 2, height + 3]))
        mat = random_warp(rng, strong=rng.random() < 0.3)
        case.add(pos_x, pos_y, plane, slot, mat, compound=int(rng.integers(0, 2)), reserved=True)
    return case


# ----------------------------------------------------------------------------
# Tile cache scenarios
# ----------------------------------------------------------------------------

# Block indices of the cache case, as the testbench's cache test uses them
CACHE_SAME_LINES = 0
CACHE_REFETCH = 2
CACHE_FULL_SET = 4
CACHE_GROUPS = 9
CACHE_STALLS = 29
CACHE_PICTURES = 33
CACHE_BLOCKS = 39

# Footprint corners of the new-picture blocks. The first covers luma line
# column 5, line row 3.
PICTURE_CORNERS = ((250, 10), (520, 5), (700, 14))


def placed_warp(rng, plane, pos_x, pos_y, x0, y0):
    """Small random warp whose footprint starts exactly at (x0, y0)."""
    subsampling = 0 if plane == 0 else 1
    src_x = (pos_x + 4) << subsampling
    src_y = (pos_y + 4) << subsampling
    while True:
        mat2 = 65536 + int(rng.integers(-1500, 1501))
        mat3 = int(rng.integers(-1500, 1501))
        mat4 = int(rng.integers(-1500, 1501))
        mat5 = 65536 + int(rng.integers(-1500, 1501))
        fraction = 1 << (16 + subsampling)
        dst_x = ((x0 + 7) << (16 + subsampling)) + int(rng.integers(0, fraction))
        dst_y = ((y0 + 7) << (16 + subsampling)) + int(rng.integers(0, fraction))
        mat = (dst_x - mat2 * src_x - mat3 * src_y, dst_y - mat4 * src_x - mat5 * src_y, mat2, mat3, mat4, mat5)
        if model.in_supported_range(mat) and model.setup_shear(mat)[0]:
            return mat


def cache_case():
    """Blocks for the cache test, which sends them in its own order.

    Blocks 0 and 1 share ten lines. Blocks 2 and 3 read one chroma line whose
    first read has an error beat, each after a barrier. Blocks 4 to 8 put five
    keys into each of four sets. Blocks 9 to 28 are four groups of five keys,
    group g = 2h + c covering line columns 2c and 2c + 1 modulo 4 and line
    rows 4h to 4h + 3 modulo 8, so that the groups cover all 32 sets. Block
    29 + g is a chroma block outside the sets of group g. Blocks 33 to 38 are
    three luma footprints, each in slot 0 and then in slot 1, which holds a
    second picture of the same size. The test sends the slot 1 blocks with
    slot 0 in their descriptor after it has given slot 0 the second picture.
    """
    case = Case("cache", 9206)
    case.add_slot(0, 960, 32)
    rng = case.rng

    def placed(plane, x0, y0, barrier=0, slot=0, mat=None):
        if mat is None:
            mat = placed_warp(rng, plane, x0 + 3, y0 + 3, x0, y0)
        index = case.add(x0 + 3, y0 + 3, plane, slot, mat, compound=int(rng.integers(0, 2)), barrier=barrier)
        ix4, iy4, _, _ = model.project(case.descriptors[index])
        assert (ix4 - 7, iy4 - 7) == (x0, y0)
        return index

    assert placed(0, 40, 3) == CACHE_SAME_LINES
    placed(0, 40, 3)

    assert placed(2, 48 * 8 + 3, 0, barrier=1) == CACHE_REFETCH
    placed(2, 48 * 8 + 3, 0, barrier=1)
    config = case.slots[0]
    byte = config.base[2] + (4 * 1 + 2) * config.plane_pitch(2) + 64 * 8 + 16 * 1
    case.axi_errors.append(byte >> 4)

    for key in range(5):
        index = placed(0, 192 * key, 0)
        assert key or index == CACHE_FULL_SET

    for group in range(4):
        column, half = group % 2, group // 2
        for key in range(5):
            index = placed(0, 48 * (4 * key + 2 * column) + 27, 16 * half)
            assert index == CACHE_GROUPS + 5 * group + key

    for group in range(4):
        column, half = group % 2, group // 2
        index = placed(1 + half, 96 * (1 - column) + 27, 0)
        assert index == CACHE_STALLS + group

    # The second picture draws from a generator of its own, so that the
    # memory of the first stays as it was
    main = case.rng
    case.rng = rng = np.random.default_rng(92061)
    case.add_slot(1, 960, 32)
    for x0, y0 in PICTURE_CORNERS:
        index = placed(0, x0, y0)
        again = placed(0, x0, y0, slot=1, mat=case.descriptors[index].mat)
        case.descriptors[again].compound = case.descriptors[index].compound
        assert again == index + 1
    case.rng = main

    assert len(case.descriptors) == CACHE_BLOCKS
    return case


def check_cache(case, result):
    def sets(index):
        return {((ly % 8) << 2) | (lx % 4) for _, _, lx, ly in result.blocks[index].lines}

    def keys(index):
        return {(slot, plane, lx >> 2, ly >> 3) for slot, plane, lx, ly in result.blocks[index].lines}

    if len(result.blocks[CACHE_SAME_LINES].lines) != 10:
        raise AssertionError("cache: the first two blocks must use ten lines")
    if result.flagged != [CACHE_REFETCH]:
        raise AssertionError(f"cache: flagged {result.flagged}")
    covered = set()
    for group in range(4):
        first = CACHE_GROUPS + 5 * group
        group_sets = sets(first)
        if len(group_sets) != 8 or len(result.blocks[first].lines) != 8:
            raise AssertionError(f"cache: group {group} does not cover eight sets")
        for key in range(1, 5):
            if sets(first + key) != group_sets or keys(first + key) & keys(first):
                raise AssertionError(f"cache: group {group} key {key} is not a new key in the same sets")
        stall = CACHE_STALLS + group
        if sets(stall) & group_sets or len(result.blocks[stall].lines) != 8:
            raise AssertionError(f"cache: stall block of group {group} shares its sets")
        covered |= group_sets
    if len(covered) != 32:
        raise AssertionError("cache: the groups do not cover every set")
    slot0, slot1 = case.slots[0], case.slots[1]
    if (slot0.width, slot0.height, slot0.pitch_luma) != (slot1.width, slot1.height, slot1.pitch_luma):
        raise AssertionError("cache: the two pictures differ in size or pitch")
    if (5, 3) not in {(lx, ly) for _, _, lx, ly in result.blocks[CACHE_PICTURES].lines}:
        raise AssertionError("cache: the first picture block does not read luma line (5, 3)")
    for index in range(CACHE_PICTURES, CACHE_BLOCKS, 2):
        old, new = result.blocks[index], result.blocks[index + 1]
        if old.desc.slot != 0 or new.desc.slot != 1 or old.error or new.error:
            raise AssertionError(f"cache: picture blocks {index} and {index + 1} are not clean slot 0 and 1 blocks")
        if np.array_equal(old.pred, new.pred):
            raise AssertionError(f"cache: picture blocks {index} and {index + 1} give the same rows")


# ----------------------------------------------------------------------------
# Checks on the generated cases
# ----------------------------------------------------------------------------


def check_shear(case, result):
    good = [block for block in result.blocks if block.h is not None]
    for name in ("h_phase", "v_phase"):
        phases = np.concatenate([getattr(block, name).ravel() for block in good])
        if not (phases.min() < 64 and phases.max() > 127):
            raise AssertionError(f"shear: {name} does not reach below 64 and above 127")
    for compound in (0, 1):
        if not any(block.desc.compound == compound for block in good):
            raise AssertionError("shear: compound and single blocks are both needed")
    outputs = np.concatenate([block.pred.ravel() for block in good if block.desc.compound])
    offset = model.COMPOUND_OFFSET
    if outputs.max() != 32802 + offset or outputs.min() != -16434 + offset:
        raise AssertionError("shear: extreme compound samples not reached")


def check_errors(case, result):
    kinds = {block.error for block in result.blocks}
    for kind in (model.ERROR_SLOT, model.ERROR_SHEAR, model.ERROR_AXI):
        if kind not in kinds:
            raise AssertionError(f"errors: error kind {kind} missing")
    if result.flagged != case.expected_flags:
        raise AssertionError(f"errors: flagged {result.flagged}, wanted {case.expected_flags}")
    for index in case.refetch:
        if result.blocks[index].error != model.ERROR_NONE:
            raise AssertionError(f"errors: block {index} after the barrier is flagged")


def check_edges(case, result):
    outside = 0
    for block in result.blocks:
        if block.h is None:
            continue
        x0 = block.ix4 - 7
        y0 = block.iy4 - 7
        if x0 + 14 < 0 or x0 > block.last_x or y0 + 14 < 0 or y0 > block.last_y:
            outside += 1
    if outside < 9:
        raise AssertionError("edges: too few footprints wholly outside the plane")


def main():
    builders = (workload_case, edges_case, shear_case, errors_case, mixed_case, cache_case)
    checks = {"shear": check_shear, "errors": check_errors, "edges": check_edges, "cache": check_cache}
    selected = sys.argv[1:]
    for builder in builders:
        case = builder()
        if selected and case.name not in selected:
            continue
        result = case.run()
        if case.name in checks:
            checks[case.name](case, result)
        write_case(case, result)
        print(summary(case, result))


if __name__ == "__main__":
    main()
