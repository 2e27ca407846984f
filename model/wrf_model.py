# ----------------------------------------------------------------------------
# wrf_model.py  Bit-exact reference model of Meerkat-WRF
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from wrf_tables import DIV_LUT, WARPED_FILTERS

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

WARPEDMODEL_PREC_BITS = 16
WARPEDDIFF_PREC_BITS  = 10
WARPEDPIXEL_PREC_SHIFTS = 64
DIV_LUT_BITS          = 8
DIV_LUT_PREC_BITS     = 14
WARP_PARAM_REDUCE_BITS = 6
ROUND0_BITS           = 3
COMPOUND_ROUND1_BITS  = 7
COMPOUND_OFFSET       = 24576
SINGLE_ROUND1_BITS    = 11
SAMPLE_MAX            = 1023

FOOTPRINT_ROWS        = 15
FOOTPRINT_COLUMNS     = 24
WINDOW_COLUMNS        = 15
SAMPLES_PER_SEGMENT   = 12
SEGMENTS_PER_LINE     = 4
ROWS_PER_LINE         = 4
COUNTER_MAX           = 0xFFFF

MAT2_RANGE = (57345, 73727)
MAT3_RANGE = (-8191, 8191)
MAT0_RANGE = (-8388608, 8388607)

ERROR_NONE  = 0
ERROR_SLOT  = 1
ERROR_SHEAR = 2
ERROR_AXI   = 3

# Register map
REG_ID          = 0x000
REG_CTRL        = 0x004
REG_STATUS      = 0x008
REG_IRQ_STATUS  = 0x00C
REG_IRQ_ENABLE  = 0x010
REG_ERR_SLOT    = 0x014
REG_ERR_SHEAR   = 0x018
REG_ERR_AXI     = 0x01C
REG_SLOT_VALID  = 0x020
REG_BLOCK_COUNT = 0x024
REG_SLOT_BASE   = 0x100
REG_SLOT_STRIDE = 0x20

SLOT_BASE_LO = (0x00, 0x08, 0x10)
SLOT_BASE_HI = (0x04, 0x0C, 0x14)
SLOT_PITCH   = 0x18
SLOT_SIZE    = 0x1C

# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------


def round2(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def round2signed(x, n):
    if x >= 0:
        return round2(x, n)
    return -round2(-x, n)


def clip3(low, high, x):
    return low if x < low else high if x > high else x


def floor_log2(x):
    return x.bit_length() - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------


@dataclass
class Descriptor:
    pos_x: int
    pos_y: int
    plane: int
    slot: int
    compound: int
    tag: int
    mat: tuple
    reserved_low: int = 0
    reserved_high: int = 0

    def pack(self):
        word = self.pos_x & 0xFFFF
        word |= (self.pos_y & 0xFFFF) << 16
        word |= (self.plane & 0x3) << 32
        word |= (self.slot & 0x7) << 34
        word |= (self.compound & 0x1) << 37
        word |= (self.reserved_low & 0x3) << 38
        word |= (self.tag & 0xFF) << 40
        word |= (self.reserved_high & 0xFFFF) << 48
        for index, value in enumerate(self.mat):
            word |= (value & 0xFFFFFFFF) << (64 + 32 * index)
        return word

    @classmethod
    def unpack(cls, word):
        mat = tuple(to_signed(word >> (64 + 32 * index), 32) for index in range(6))
        return cls(
            pos_x=word & 0xFFFF,
            pos_y=(word >> 16) & 0xFFFF,
            plane=(word >> 32) & 0x3,
            slot=(word >> 34) & 0x7,
            compound=(word >> 37) & 0x1,
            tag=(word >> 40) & 0xFF,
            mat=mat,
            reserved_low=(word >> 38) & 0x3,
            reserved_high=(word >> 48) & 0xFFFF,
        )


# ----------------------------------------------------------------------------
# Slot registers
# ----------------------------------------------------------------------------


@dataclass
class SlotConfig:
    width: int
    height: int
    base: tuple
    pitch_luma: int
    pitch_chroma: int

    def plane_size(self, plane):
        if plane == 0:
            return self.width, self.height
        return (self.width + 1) >> 1, (self.height + 1) >> 1

    def plane_pitch(self, plane):
        return self.pitch_luma if plane == 0 else self.pitch_chroma

    def writes(self, slot):
        offset = REG_SLOT_BASE + REG_SLOT_STRIDE * slot
        result = []
        for plane in range(3):
            result.append((offset + SLOT_BASE_LO[plane], self.base[plane] & 0xFFFFFFC0))
            result.append((offset + SLOT_BASE_HI[plane], (self.base[plane] >> 32) & 0xFF))
        result.append((offset + SLOT_PITCH, (self.pitch_luma & 0xFFC0) | ((self.pitch_chroma & 0xFFC0) << 16)))
        result.append((offset + SLOT_SIZE, (self.width & 0xFFFF) | ((self.height & 0xFFFF) << 16)))
        return result


class RegisterFile:
    """Registers that software programs before traffic."""

    def __init__(self):
        self.values = {}

    def write(self, address, data):
        address &= 0xFFC
        self.values[address] = data & 0xFFFFFFFF

    def read(self, address):
        return self.values.get(address & 0xFFC, 0)

    def slot_valid(self, slot):
        return (self.read(REG_SLOT_VALID) >> slot) & 1

    def slot(self, slot):
        offset = REG_SLOT_BASE + REG_SLOT_STRIDE * slot
        base = []
        for plane in range(3):
            low = self.read(offset + SLOT_BASE_LO[plane]) & 0xFFFFFFC0
            high = self.read(offset + SLOT_BASE_HI[plane]) & 0xFF
            base.append((high << 32) | low)
        pitch = self.read(offset + SLOT_PITCH)
        size = self.read(offset + SLOT_SIZE)
        return SlotConfig(
            width=size & 0xFFFF,
            height=(size >> 16) & 0xFFFF,
            base=tuple(base),
            pitch_luma=pitch & 0xFFC0,
            pitch_chroma=(pitch >> 16) & 0xFFC0,
        )


# ----------------------------------------------------------------------------
# Memory layout
# ----------------------------------------------------------------------------


def minimum_pitch(width):
    return 64 * -(-width // 48)


def allocated_rows(height):
    return 4 * -(-height // 4)


def pack_segment(samples, spare=0):
    word = 0
    for k, sample in enumerate(samples):
        word |= (int(sample) & 0x3FF) << (10 * k)
    return word | ((spare & 0xFF) << 120)


def unpack_segment(word):
    return [(word >> (10 * k)) & 0x3FF for k in range(SAMPLES_PER_SEGMENT)]


class Memory:
    """Frame memory as 128-bit words at word address (byte address >> 4)."""

    def __init__(self):
        self.words = {}

    def write_plane(self, base, pitch, samples, rng):
        # Samples outside the plane and the spare byte are filled with noise,
        # because the unit reads them and must never use them.
        height, width = samples.shape
        assert base % 64 == 0 and pitch % 64 == 0 and pitch >= minimum_pitch(width)
        segments = minimum_pitch(width) // 16
        for y in range(allocated_rows(height)):
            for g in range(segments):
                values = rng.integers(0, 1024, SAMPLES_PER_SEGMENT)
                for k in range(SAMPLES_PER_SEGMENT):
                    x = SAMPLES_PER_SEGMENT * g + k
                    if y < height and x < width:
                        values[k] = samples[y, x]
                address = (base + y * pitch + 16 * g) >> 4
                if address in self.words:
                    raise ValueError(f"planes overlap at word 0x{address:x}")
                self.words[address] = pack_segment(values, int(rng.integers(0, 256)))

    def read_plane(self, base, pitch, width, height):
        plane = np.zeros((height, width), dtype=np.int64)
        for y in range(height):
            for g in range(-(-width // SAMPLES_PER_SEGMENT)):
                word = self.words[(base + y * pitch + 16 * g) >> 4]
                for k, sample in enumerate(unpack_segment(word)):
                    x = SAMPLES_PER_SEGMENT * g + k
                    if x < width:
                        plane[y, x] = sample
        return plane


# ----------------------------------------------------------------------------
# Setup shear and range check
# ----------------------------------------------------------------------------


def resolve_divisor(d):
    n = floor_log2(abs(d))
    e = abs(d) - (1 << n)
    if n > DIV_LUT_BITS:
        f = round2(e, n - DIV_LUT_BITS)
    else:
        f = e << (DIV_LUT_BITS - n)
    div_shift = n + DIV_LUT_PREC_BITS
    div_factor = -DIV_LUT[f] if d < 0 else DIV_LUT[f]
    return div_shift, div_factor


def in_supported_range(mat):
    low2, high2 = MAT2_RANGE
    low3, high3 = MAT3_RANGE
    low0, high0 = MAT0_RANGE
    return (low0 <= mat[0] <= high0 and low0 <= mat[1] <= high0
            and low2 <= mat[2] <= high2 and low2 <= mat[5] <= high2
            and low3 <= mat[3] <= high3 and low3 <= mat[4] <= high3)


def setup_shear(mat):
    """Returns (valid, alpha, beta, gamma, delta)."""
    one = 1 << WARPEDMODEL_PREC_BITS
    alpha0 = clip3(-32768, 32767, mat[2] - one)
    beta0 = clip3(-32768, 32767, mat[3])
    div_shift, div_factor = resolve_divisor(mat[2])
    gamma0 = clip3(-32768, 32767, round2signed((mat[4] << WARPEDMODEL_PREC_BITS) * div_factor, div_shift))
    delta0 = clip3(-32768, 32767, mat[5] - round2signed(mat[3] * mat[4] * div_factor, div_shift) - one)

    shears = []
    for value in (alpha0, beta0, gamma0, delta0):
        shears.append(round2signed(value, WARP_PARAM_REDUCE_BITS) << WARP_PARAM_REDUCE_BITS)
    alpha, beta, gamma, delta = shears

    valid = (4 * abs(alpha) + 7 * abs(beta) < one) and (4 * abs(gamma) + 4 * abs(delta) < one)
    return valid, alpha, beta, gamma, delta


# ----------------------------------------------------------------------------
# Projection, footprint and filters
# ----------------------------------------------------------------------------


def project(desc):
    """Returns (ix4, iy4, sx4, sy4) of the block center."""
    subsampling = 0 if desc.plane == 0 else 1
    mat = desc.mat
    src_x = (desc.pos_x + 4) << subsampling
    src_y = (desc.pos_y + 4) << subsampling
    dst_x = mat[2] * src_x + mat[3] * src_y + mat[0]
    dst_y = mat[4] * src_x + mat[5] * src_y + mat[1]
    x4 = dst_x >> subsampling
    y4 = dst_y >> subsampling
    mask = (1 << WARPEDMODEL_PREC_BITS) - 1
    return x4 >> WARPEDMODEL_PREC_BITS, y4 >> WARPEDMODEL_PREC_BITS, x4 & mask, y4 & mask


def footprint(plane, ix4, iy4):
    """15 x 24 source samples with the plane's edges repeated."""
    height, width = plane.shape
    rows = np.clip(np.arange(FOOTPRINT_ROWS) + iy4 - 7, 0, height - 1)
    columns = np.clip(np.arange(FOOTPRINT_COLUMNS) + ix4 - 7, 0, width - 1)
    return plane[np.ix_(rows, columns)].astype(np.int64)


def phase_index(s):
    return ((s + (1 << (WARPEDDIFF_PREC_BITS - 1))) >> WARPEDDIFF_PREC_BITS) + WARPEDPIXEL_PREC_SHIFTS


def horizontal_pass(window, sx4, alpha, beta, filters=WARPED_FILTERS):
    """Returns h (15 x 8) and its phase indices (15 x 8)."""
    table = np.asarray(filters, dtype=np.int64)
    r = np.arange(FOOTPRINT_ROWS).reshape(-1, 1)
    c = np.arange(8).reshape(1, -1)
    phase = phase_index(sx4 + alpha * (c - 4) + beta * (r - 7))
    taps = table[phase]
    columns = c.reshape(8, 1) + np.arange(8).reshape(1, 8)
    samples = window[:, columns]
    total = (taps * samples).sum(axis=2)
    h = (total + (1 << (ROUND0_BITS - 1))) >> ROUND0_BITS
    return h, phase


def vertical_pass(h, sy4, gamma, delta, compound, filters=WARPED_FILTERS):
    """Returns pred (8 x 8, signed), its phase indices and the unrounded sums."""
    table = np.asarray(filters, dtype=np.int64)
    r = np.arange(8).reshape(-1, 1)
    c = np.arange(8).reshape(1, -1)
    phase = phase_index(sy4 + gamma * (c - 4) + delta * (r - 4))
    taps = table[phase]
    rows = r.reshape(8, 1) + np.arange(8).reshape(1, 8)
    samples = np.stack([h[rows[row], :] for row in range(8)])
    total = (taps * samples.transpose(0, 2, 1)).sum(axis=2)
    if compound:
        pred = ((total + (1 << (COMPOUND_ROUND1_BITS - 1))) >> COMPOUND_ROUND1_BITS) + COMPOUND_OFFSET
    else:
        pred = (total + (1 << (SINGLE_ROUND1_BITS - 1))) >> SINGLE_ROUND1_BITS
        pred = np.clip(pred, 0, SAMPLE_MAX)
    return pred, phase, total


# ----------------------------------------------------------------------------
# Block processing
# ----------------------------------------------------------------------------


@dataclass
class BlockResult:
    desc: Descriptor
    error: int = ERROR_NONE
    alpha: int = 0
    beta: int = 0
    gamma: int = 0
    delta: int = 0
    ix4: int = 0
    iy4: int = 0
    sx4: int = 0
    sy4: int = 0
    last_x: int = 0
    last_y: int = 0
    window: np.ndarray = None
    h: np.ndarray = None
    h_phase: np.ndarray = None
    v_phase: np.ndarray = None
    pred: np.ndarray = None
    clipped: int = 0
    lines: frozenset = frozenset()
    window_lines: frozenset = frozenset()

    def output(self):
        """The eight samples of each row, before they are cut to 16 bits.

        A compound sample carries the offset 24576, so every value lies
        between 8142 and 57378.
        """
        if self.error != ERROR_NONE:
            return np.zeros((8, 8), dtype=np.int64)
        return self.pred

    def rows(self):
        """Eight (error, last, tag, data) tuples."""
        result = []
        samples = self.output()
        flag = 1 if self.error != ERROR_NONE else 0
        for r in range(8):
            data = 0
            for c in range(8):
                data |= (int(samples[r, c]) & 0xFFFF) << (16 * c)
            result.append((flag, 1 if r == 7 else 0, self.desc.tag, data))
        return result

    def header_word(self):
        """Partition header word of the design plan's row bus."""
        fields = ((self.alpha, 0), (self.beta, 16), (self.gamma, 32), (self.delta, 48),
                  (self.sx4, 64), (self.sy4, 80))
        word = 0
        for value, shift in fields:
            word |= (value & 0xFFFF) << shift
        word |= (self.desc.compound & 1) << 96
        word |= (1 if self.error != ERROR_NONE else 0) << 97
        word |= (self.desc.tag & 0xFF) << 98
        return word

    def row_words(self):
        """The 15 footprint row words of the row bus (24 samples each)."""
        result = []
        for r in range(FOOTPRINT_ROWS):
            word = 0
            if self.error == ERROR_NONE:
                for k in range(FOOTPRINT_COLUMNS):
                    word |= int(self.window[r, k]) << (10 * k)
            result.append(word)
        return result


def lines_touched(slot, plane, last_x, last_y, x0, y0, columns):
    """Cache lines under rows y0..y0+14 and the given number of columns."""
    gx_low = clip3(0, last_x, x0) // SAMPLES_PER_SEGMENT
    gx_high = clip3(0, last_x, x0 + columns - 1) // SAMPLES_PER_SEGMENT
    ly_low = clip3(0, last_y, y0) // ROWS_PER_LINE
    ly_high = clip3(0, last_y, y0 + FOOTPRINT_ROWS - 1) // ROWS_PER_LINE
    result = set()
    for lx in range(gx_low // SEGMENTS_PER_LINE, gx_high // SEGMENTS_PER_LINE + 1):
        for ly in range(ly_low, ly_high + 1):
            result.add((slot, plane, lx, ly))
    return frozenset(result)


def check_descriptor(desc, registers):
    """Error kind of a descriptor, before any fetch."""
    if desc.plane == 3 or not registers.slot_valid(desc.slot):
        return ERROR_SLOT
    config = registers.slot(desc.slot)
    if config.width == 0 or config.height == 0:
        return ERROR_SLOT
    if not in_supported_range(desc.mat):
        return ERROR_SHEAR
    if not setup_shear(desc.mat)[0]:
        return ERROR_SHEAR
    return ERROR_NONE


def warp_block(desc, plane_samples, filters=WARPED_FILTERS):
    """Filters one legal block from its plane (rows x columns array)."""
    result = BlockResult(desc=desc)
    _, result.alpha, result.beta, result.gamma, result.delta = setup_shear(desc.mat)
    result.ix4, result.iy4, result.sx4, result.sy4 = project(desc)
    result.last_y = plane_samples.shape[0] - 1
    result.last_x = plane_samples.shape[1] - 1
    result.window = footprint(plane_samples, result.ix4, result.iy4)
    result.h, result.h_phase = horizontal_pass(result.window[:, :WINDOW_COLUMNS], result.sx4,
                                               result.alpha, result.beta, filters)
    result.pred, result.v_phase, total = vertical_pass(result.h, result.sy4, result.gamma, result.delta,
                                                       desc.compound, filters)
    if not desc.compound:
        unclipped = (total + (1 << (SINGLE_ROUND1_BITS - 1))) >> SINGLE_ROUND1_BITS
        result.clipped = int(((unclipped < 0) | (unclipped > SAMPLE_MAX)).sum())
    if np.abs(result.h).max() > 32767:
        raise ArithmeticError("intermediate value outside 16 bits")
    x0 = result.ix4 - 7
    y0 = result.iy4 - 7
    result.lines = lines_touched(desc.slot, desc.plane, result.last_x, result.last_y,
                                 x0, y0, FOOTPRINT_COLUMNS)
    result.window_lines = lines_touched(desc.slot, desc.plane, result.last_x, result.last_y,
                                        x0, y0, WINDOW_COLUMNS)
    return result


# ----------------------------------------------------------------------------
# Whole unit
# ----------------------------------------------------------------------------


@dataclass
class UnitResult:
    blocks: list
    rows: list
    counters: dict
    flagged: list = field(default_factory=list)


class Unit:
    """Output of the unit for one case, from its registers and memory."""

    def __init__(self, config_writes, memory, filters=WARPED_FILTERS):
        self.registers = RegisterFile()
        for address, data in config_writes:
            self.registers.write(address, data)
        self.memory = memory
        self.filters = filters
        self.planes = {}

    def plane(self, slot, plane):
        key = (slot, plane)
        if key not in self.planes:
            config = self.registers.slot(slot)
            width, height = config.plane_size(plane)
            self.planes[key] = self.memory.read_plane(config.base[plane], config.plane_pitch(plane),
                                                      width, height)
        return self.planes[key]

    def line_words(self, line):
        slot, plane, lx, ly = line
        config = self.registers.slot(slot)
        base = config.base[plane]
        pitch = config.plane_pitch(plane)
        words = set()
        for k in range(ROWS_PER_LINE):
            for beat in range(SEGMENTS_PER_LINE):
                byte = base + (ROWS_PER_LINE * ly + k) * pitch + 64 * lx + 16 * beat
                words.add(byte >> 4)
        return words

    def run(self, descriptors, barriers, axi_error_words=()):
        blocks = []
        counters = {"ERR_SLOT": 0, "ERR_SHEAR": 0, "ERR_AXI": 0}
        for desc in descriptors:
            error = check_descriptor(desc, self.registers)
            if error == ERROR_NONE:
                result = warp_block(desc, self.plane(desc.slot, desc.plane), self.filters)
            else:
                result = BlockResult(desc=desc, error=error)
            if error == ERROR_SLOT:
                counters["ERR_SLOT"] += 1
            if error == ERROR_SHEAR:
                counters["ERR_SHEAR"] += 1
            blocks.append(result)

        flagged = self.apply_axi_errors(blocks, barriers, axi_error_words)
        counters["ERR_AXI"] = len(axi_error_words)
        for name in counters:
            counters[name] = min(counters[name], COUNTER_MAX)

        rows = []
        for result in blocks:
            rows.extend(result.rows())
        return UnitResult(blocks=blocks, rows=rows, counters=counters, flagged=flagged)

    def apply_axi_errors(self, blocks, barriers, axi_error_words):
        # An error word is read by the first fetch of its line, which the first
        # block using the line makes. The case must keep every other user of
        # the line out of that block's barrier group, or the flags would
        # depend on timing.
        groups = []
        group = 0
        for barrier in barriers:
            group += 1 if barrier else 0
            groups.append(group)

        flagged = []
        for word in axi_error_words:
            users = [index for index, block in enumerate(blocks)
                     if any(word in self.line_words(line) for line in block.lines)]
            if not users:
                raise ValueError(f"error word 0x{word:x} is never read")
            first = users[0]
            lines = [line for line in blocks[first].lines if word in self.line_words(line)]
            if len(lines) != 1 or lines[0] not in blocks[first].window_lines:
                raise ValueError(f"error word 0x{word:x} is not in one filtered line of block {first}")
            for index in users[1:]:
                if groups[index] == groups[first]:
                    raise ValueError(f"blocks {first} and {index} share error word 0x{word:x} in one group")
            blocks[first].error = ERROR_AXI
            flagged.append(first)
        return flagged
