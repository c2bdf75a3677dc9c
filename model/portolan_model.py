#!/usr/bin/env python3
# =============================================================================
# portolan_model.py  Bit-accurate reference model of Portolan-TMO
# =============================================================================

import argparse
import math
import re
import sys
import zlib
from dataclasses import dataclass

import numpy as np

# =============================================================================
# Constants
# =============================================================================

GRID_COLUMNS       = 16
GRID_ROWS          = 8
GRID_BINS          = 8
GRID_CELLS         = GRID_COLUMNS * GRID_ROWS * GRID_BINS
STRIPES            = 4
PAIRS              = 4
BANK_WORDS         = 512

CODE_MAX           = 40960
OUTPUT_CODE_MAX    = 24575
LUMA_MAX           = 4095
GAIN_MIN           = -512
GAIN_MAX           = 511
WORD_MASK          = 0xFFFFFFFF
FLUSH_SUM_LIMIT    = 1 << 24
FLUSH_COUNT_LIMIT  = 1 << 8

PACKET_SYNC        = 0xC5
PACKET_FIXED_WORDS = 21
COUNTER_MAX        = 255

RESET_HEIGHT       = 16
RESET_IN_WIDTH     = 64
RESET_GRID_STEP    = 32768
RESET_GRID_Z_STEP  = 205
RESET_DETAIL_GAIN  = 256

TUSER_FIRST_PIXEL  = 0b01
TUSER_PACKET_FIRST = 0b11
TUSER_PACKET_WORD  = 0b10

LOG_TABLE = np.array([math.floor(2048 * math.log2(1 + i / 64) + 0.5) for i in range(65)], dtype=np.int64)
EXP_TABLE = np.array([math.floor(4096 * 2 ** (i / 64) + 0.5) for i in range(65)], dtype=np.int64)

BINOMIAL = (1, 4, 6, 4, 1)


# =============================================================================
# Configuration
# =============================================================================

@dataclass(frozen=True)
class Stripe:
    in_width:     int
    apron_left:   int
    apron_right:  int
    first_column: int

    @property
    def out_width(self):
        return self.in_width - self.apron_left - self.apron_right


@dataclass(frozen=True)
class Config:
    height:      int
    stripes:     tuple
    grid_x_step: int
    grid_y_step: int
    grid_z_step: int
    detail_gain: int
    curve:       tuple

    def geometry(self):
        return (self.height, self.stripes, self.grid_x_step, self.grid_y_step, self.grid_z_step)


def reset_curve(entries):
    return tuple(24575 * i // (entries - 1) for i in range(entries))


def reset_config(entries):
    stripe = Stripe(RESET_IN_WIDTH, 0, 0, 0)
    return Config(RESET_HEIGHT, (stripe,) * STRIPES, RESET_GRID_STEP, RESET_GRID_STEP,
                  RESET_GRID_Z_STEP, RESET_DETAIL_GAIN, reset_curve(entries))


def packet_length(entries):
    return 1 + PACKET_FIXED_WORDS + entries


def encode_packet(config, entries):
    """Packet words (header first) for a configuration."""
    words = [(PACKET_SYNC << 12) | (PACKET_FIXED_WORDS + entries), config.height]
    for stripe in config.stripes:
        words += [stripe.in_width, stripe.apron_left, stripe.apron_right, stripe.first_column]
    words += [config.grid_x_step, config.grid_y_step, config.grid_z_step, config.detail_gain]
    words += list(config.curve)
    assert len(words) == packet_length(entries)
    return words


def decode_fields(words, entries):
    """Field checks of a complete packet. Returns a Config or None."""
    if len(words) != packet_length(entries):
        return None
    if words[0] >> 12 != PACKET_SYNC or words[0] & 0xFFF != PACKET_FIXED_WORDS + entries:
        return None

    def field(value, bits, low, high, even=False):
        if value >> bits:
            return None
        if value < low or value > high:
            return None
        if even and value & 1:
            return None
        return value

    height = field(words[1], 12, 16, 2160)
    stripes = []
    for k in range(STRIPES):
        base = 2 + 4 * k
        in_width    = field(words[base], 11, 64, 1024)
        apron_left  = field(words[base + 1], 6, 0, 32, even=True)
        apron_right = field(words[base + 2], 6, 0, 32, even=True)
        first       = field(words[base + 3], 12, 0, 4095, even=True)
        if None in (in_width, apron_left, apron_right, first):
            return None
        if in_width - apron_left - apron_right < 16:
            return None
        stripes.append(Stripe(in_width, apron_left, apron_right, first))
    x_step = field(words[18], 20, 4369, 32768)
    y_step = field(words[19], 20, 3884, 32768)
    z_step = field(words[20], 20, 1, 1048575)
    gain   = field(words[21], 12, 0, 4095)
    curve  = [field(word, 16, 0, 65535) for word in words[22:]]
    if None in (height, x_step, y_step, z_step, gain) or None in curve:
        return None
    return Config(height, tuple(stripes), x_step, y_step, z_step, gain, tuple(curve))


def within_grid(config):
    """Every splatted sample of every stripe lies inside the grid."""
    last_row = (config.height - 1) & ~1
    if (last_row * config.grid_y_step) >> 20 > GRID_ROWS - 1:
        return False
    for stripe in config.stripes:
        last_column = stripe.first_column + ((stripe.in_width - stripe.apron_right - 1) & ~1)
        if (last_column * config.grid_x_step) >> 20 > GRID_COLUMNS - 1:
            return False
    return True


# =============================================================================
# Test patterns
# =============================================================================

def pattern_hash(value):
    v = value.astype(np.uint64) & WORD_MASK
    v = ((v ^ (v >> 16)) * 0x7FEB352D) & WORD_MASK
    v = ((v ^ (v >> 15)) * 0x846CA68B) & WORD_MASK
    return v ^ (v >> 16)


def pattern(kind, param, seed, x, y):
    """Pixel values of pattern KIND at frame columns X and rows Y (arrays)."""
    x = np.asarray(x, dtype=np.uint64)
    y = np.asarray(y, dtype=np.uint64)
    x, y = np.broadcast_arrays(x, y)
    key = (x | (y << 12) | np.uint64((seed & 255) << 24)) & WORD_MASK
    if kind == 0:
        return np.full(x.shape, param & 0xFFFFF, dtype=np.int64)
    if kind == 1:
        return (((x * np.uint64(param)) & WORD_MASK) + y * 64 & 0xFFFFF).astype(np.int64)
    h = pattern_hash(key)
    if kind == 2:
        return (h >> 12).astype(np.int64)
    if kind == 3:
        return ((h >> 12) >> ((h >> 8) & 15)).astype(np.int64)
    if kind == 4:
        product = (x * y * np.uint64(param)) & WORD_MASK
        return np.minimum(0xFFFFF, (product >> 8) + (h >> 22)).astype(np.int64)
    if kind == 5:
        return np.where((h >> 28) >= 12, 0xFFFFF, h >> 22).astype(np.int64)
    raise ValueError(f"unknown pattern {kind}")


# =============================================================================
# Pixel path
# =============================================================================

def log_convert(pixels):
    p = np.asarray(pixels, dtype=np.int64)
    exponent = np.frexp(np.maximum(p, 1).astype(np.float64))[1].astype(np.int64) - 1
    mantissa = (p << (19 - exponent)) & 0x7FFFF
    index = mantissa >> 13
    step = (mantissa >> 6) & 127
    code = (exponent << 11) + LOG_TABLE[index] + (((LOG_TABLE[index + 1] - LOG_TABLE[index]) * step + 64) >> 7)
    return np.where(p == 0, 0, code)


def level1_gaussian(codes):
    height, width = codes.shape
    rows = np.clip(2 * np.arange((height + 1) // 2)[:, None] + np.arange(-2, 3)[None, :], 0, height - 1)
    columns = np.clip(2 * np.arange((width + 1) // 2)[:, None] + np.arange(-2, 3)[None, :], 0, width - 1)
    vertical = sum(weight * codes[rows[:, a], :] for a, weight in enumerate(BINOMIAL))
    total = sum(weight * vertical[:, columns[:, b]] for b, weight in enumerate(BINOMIAL))
    return (total + 128) >> 8


def _expand_axis(values, length, axis):
    """One separable step of the expansion along AXIS, to LENGTH samples."""
    count = values.shape[axis]
    index = np.arange(length)
    k = index // 2
    even = (index % 2 == 0)
    below = np.take(values, np.clip(k - 1, 0, count - 1), axis=axis)
    centre = np.take(values, np.clip(k, 0, count - 1), axis=axis)
    above = np.take(values, np.clip(k + 1, 0, count - 1), axis=axis)
    shape = [1, 1]
    shape[axis] = length
    even = even.reshape(shape)
    return np.where(even, below + 6 * centre + above, 4 * centre + 4 * above)


def expand(level1, height, width):
    vertical = _expand_axis(level1, height, 0)
    total = _expand_axis(vertical, width, 1)
    return (total + 32) >> 6


def splat(level1, config, stripe):
    """Cell sums and counts of one engine, and the flush figures of its runs."""
    columns = 2 * np.arange(level1.shape[1])
    keep = (columns >= stripe.apron_left) & (columns < stripe.in_width - stripe.apron_right)
    samples = level1[:, keep]
    x = np.minimum(15, ((stripe.first_column + columns[keep]) * config.grid_x_step) >> 20)
    y = np.minimum(7, ((2 * np.arange(level1.shape[0])) * config.grid_y_step) >> 20)
    z = np.minimum(7, (samples * config.grid_z_step) >> 20)
    cell = (x[None, :] << 6) | (y[:, None] << 3) | z
    sums = np.bincount(cell.ravel(), weights=samples.ravel().astype(np.float64), minlength=GRID_CELLS)
    counts = np.bincount(cell.ravel(), minlength=GRID_CELLS)

    # flushes: one per bin with samples in each run of one (x, y) within a level-1 row
    row = np.broadcast_to(np.arange(level1.shape[0])[:, None], cell.shape)
    flush_key = (row.ravel() * GRID_CELLS + cell.ravel())
    flush_keys, flush_index = np.unique(flush_key, return_inverse=True)
    flush_sums = np.bincount(flush_index, weights=samples.ravel().astype(np.float64))
    flush_counts = np.bincount(flush_index)
    flushes = {
        "count":     len(flush_keys),
        "max_sum":   int(flush_sums.max()) if len(flush_keys) else 0,
        "max_count": int(flush_counts.max()) if len(flush_keys) else 0,
    }
    return sums.astype(np.int64).reshape(GRID_COLUMNS, GRID_ROWS, GRID_BINS), \
        counts.astype(np.int64).reshape(GRID_COLUMNS, GRID_ROWS, GRID_BINS), flushes


def bin_centres(z_step):
    z = np.arange(GRID_BINS, dtype=np.int64)
    centre = np.minimum(65535, ((2 * z + 1) << 19) // z_step)
    return np.broadcast_to(centre, (GRID_COLUMNS, GRID_ROWS, GRID_BINS)).copy()


def _blur_axis(values, axis, scaled):
    padded = np.pad(values, [(1, 1) if a == axis else (0, 0) for a in range(3)])
    length = values.shape[axis]
    below = np.take(padded, np.arange(0, length), axis=axis)
    centre = np.take(padded, np.arange(1, length + 1), axis=axis)
    above = np.take(padded, np.arange(2, length + 2), axis=axis)
    if scaled:
        return (below + 2 * centre + above + 2) >> 2
    return below + 2 * centre + above


def blur_normalize(sums, counts, z_step):
    """Three blur passes and the division. Returns values and the largest words."""
    peak_sum = int(sums.max())
    peak_count = int(counts.max())
    for axis in range(3):
        sums = _blur_axis(sums, axis, True)
        counts = _blur_axis(counts, axis, False)
        peak_sum = max(peak_sum, int(sums.max()))
        peak_count = max(peak_count, int(counts.max()))
    safe = np.maximum(counts, 1)
    quotient = np.minimum(65535, (sums * 64) // safe)
    values = np.where(counts == 0, bin_centres(z_step), quotient)
    return values, peak_sum, peak_count


def lerp(a, b, weight):
    return a + (((b - a) * weight + 128) >> 8)


def _grid_position(coordinate, step, limit):
    position = np.clip(coordinate * step + (step >> 1) - (1 << 19), 0, limit << 20)
    return position >> 20, (position >> 12) & 255


def slice_base(expanded, config, stripe, grid):
    """Base B of every output pixel from the slice grid (x, y, z)."""
    height, out_width = expanded.shape
    column = stripe.first_column + stripe.apron_left + np.arange(out_width, dtype=np.int64)
    row = np.arange(height, dtype=np.int64)

    ix, fx = _grid_position(column, config.grid_x_step, 15)
    ix1 = np.minimum(ix + 1, 15)
    x_limit = ix[0] + 5
    ix = np.minimum(ix, x_limit)[None, :]
    ix1 = np.minimum(ix1, x_limit)[None, :]
    fx = fx[None, :]

    iy, fy = _grid_position(row, config.grid_y_step, 7)
    iy1 = np.minimum(iy + 1, 7)[:, None]
    iy = iy[:, None]
    fy = fy[:, None]

    iz, fz = _grid_position(expanded, config.grid_z_step, 7)
    iz1 = np.minimum(iz + 1, 7)

    corner = {}
    for name_y, tap_y in (("y0", iy), ("y1", iy1)):
        for name_z, tap_z in (("z0", iz), ("z1", iz1)):
            corner[name_y, name_z] = lerp(grid[ix, tap_y, tap_z], grid[ix1, tap_y, tap_z], fx)
    along_z0 = lerp(corner["y0", "z0"], corner["y1", "z0"], fy)
    along_z1 = lerp(corner["y0", "z1"], corner["y1", "z1"], fy)
    return lerp(along_z0, along_z1, fz)


def tone_blend(base, expanded, laplacian, config):
    entries = len(config.curve)
    curve = np.asarray(config.curve, dtype=np.int64)
    q = base * (entries - 1)
    index = q >> 16
    fraction = (q >> 8) & 255
    index1 = np.minimum(index + 1, entries - 1)
    tone = curve[index] + (((curve[index1] - curve[index]) * fraction + 128) >> 8)
    out = tone + (expanded - base) + ((laplacian * config.detail_gain + 128) >> 8)
    return np.clip(out, 0, OUTPUT_CODE_MAX)


def output_pixel(tone_code, input_code):
    """Luma and chroma gain packed as tdata[21:0]."""
    exponent = tone_code >> 11
    fraction = tone_code & 2047
    index = fraction >> 5
    step = fraction & 31
    mantissa = EXP_TABLE[index] + (((EXP_TABLE[index + 1] - EXP_TABLE[index]) * step + 16) >> 5)
    luma = np.minimum(LUMA_MAX, (mantissa << exponent) >> 12)
    gain = np.clip((tone_code - input_code + 16384 + 32) >> 6, GAIN_MIN, GAIN_MAX)
    return ((gain & 0x3FF) << 12) | luma


def engine_stages(pixels, config, stripe, grid):
    """Every intermediate of one engine's frame, output columns only."""
    height, width = pixels.shape
    codes = log_convert(pixels)
    level1 = level1_gaussian(codes)
    expanded = expand(level1, height, width)
    crop = slice(stripe.apron_left, width - stripe.apron_right)
    stages = {"level1": level1, "codes": codes[:, crop], "expanded": expanded[:, crop]}
    stages["laplacian"] = stages["codes"] - stages["expanded"]
    stages["base"] = slice_base(stages["expanded"], config, stripe, grid)
    stages["tone"] = tone_blend(stages["base"], stages["expanded"], stages["laplacian"], config)
    stages["tdata"] = output_pixel(stages["tone"], stages["codes"])
    return stages


def engine_frame(pixels, config, stripe, grid):
    """One engine's frame: output tdata (height x out_width) and its splat."""
    stages = engine_stages(pixels, config, stripe, grid)
    sums, counts, flushes = splat(stages["level1"], config, stripe)
    return stages["tdata"], sums, counts, flushes


def output_beats(tdata):
    """24-bit beat values {tuser, tlast, tdata} of one output frame."""
    beats = tdata.astype(np.int64).copy()
    beats[:, -1] |= 1 << 22
    beats[0, 0] |= 1 << 23
    return beats


def line_crcs(beats):
    raw = beats.astype("<u4").view(np.uint8).reshape(beats.shape[0], beats.shape[1], 4)[:, :, :3]
    return [zlib.crc32(raw[line].tobytes()) & WORD_MASK for line in range(beats.shape[0])]


# =============================================================================
# Grid banks
# =============================================================================

_CELL = np.arange(GRID_CELLS)
_CELL_X = _CELL >> 6
_CELL_Y = (_CELL >> 3) & 7
_CELL_Z = _CELL & 7
CELL_PAIR = _CELL_Z & 3
CELL_ADDRESS = (_CELL_X << 4) | (_CELL_Y << 1) | (_CELL_Z >> 2)


class Grid:
    """Four pairs of sum and count banks with the two frame buffers."""

    def __init__(self):
        self.sum_bank = np.zeros((PAIRS, BANK_WORDS), dtype=np.int64)
        self.count_bank = np.zeros((PAIRS, BANK_WORDS), dtype=np.int64)
        self.parity = 0

    def read(self, parity):
        address = (parity << 8) | CELL_ADDRESS
        sums = self.sum_bank[CELL_PAIR, address].reshape(GRID_COLUMNS, GRID_ROWS, GRID_BINS)
        counts = self.count_bank[CELL_PAIR, address].reshape(GRID_COLUMNS, GRID_ROWS, GRID_BINS)
        return sums, counts

    def write(self, parity, sums, counts):
        address = (parity << 8) | CELL_ADDRESS
        self.sum_bank[CELL_PAIR, address] = np.asarray(sums).ravel() & WORD_MASK
        self.count_bank[CELL_PAIR, address] = np.asarray(counts).ravel() & WORD_MASK

    @property
    def splat_parity(self):
        return self.parity

    @property
    def slice_parity(self):
        return self.parity ^ 1

    def slice_values(self):
        return self.read(self.slice_parity)[0] & 0xFFFF

    def initialize(self, z_step):
        self.parity = 0
        zeros = np.zeros(GRID_CELLS, dtype=np.int64)
        self.write(self.splat_parity, zeros, zeros)
        self.write(self.slice_parity, bin_centres(z_step), zeros)

    def write_centres(self, z_step):
        self.write(self.slice_parity, bin_centres(z_step), np.zeros(GRID_CELLS, dtype=np.int64))

    def accumulate(self, sums, counts):
        old_sums, old_counts = self.read(self.splat_parity)
        new_sums = old_sums + sums
        new_counts = old_counts + counts
        if new_sums.max() > WORD_MASK or new_counts.max() > WORD_MASK:
            raise ModelError("splat word overflows 32 bits")
        self.write(self.splat_parity, new_sums, new_counts)

    def blur(self, z_step):
        sums, counts = self.read(self.splat_parity)
        values, peak_sum, peak_count = blur_normalize(sums, counts, z_step)
        if peak_sum > WORD_MASK or peak_count > WORD_MASK:
            raise ModelError("blur word overflows 32 bits")
        self.write(self.splat_parity, values, np.zeros(GRID_CELLS, dtype=np.int64))
        return peak_sum, peak_count

    def swap(self):
        zeros = np.zeros(GRID_CELLS, dtype=np.int64)
        self.write(self.slice_parity, zeros, zeros)
        self.parity ^= 1


class ModelError(Exception):
    pass


# =============================================================================
# Case files
# =============================================================================

@dataclass
class FrameItem:
    number:       int
    width:        int
    height:       int
    first_column: int
    kind:         int
    param:        int
    seed:         int
    _pixels:      object = None

    @property
    def beats(self):
        return self.width * self.height

    def pixels(self):
        if self._pixels is None:
            x = self.first_column + np.arange(self.width)
            y = np.arange(self.height)
            self._pixels = pattern(self.kind, self.param, self.seed, x[None, :], y[:, None]).ravel()
        return self._pixels

    def beat(self, offset):
        tuser = (self.number & 3) << 2 | (TUSER_FIRST_PIXEL if offset == 0 else 0)
        tlast = int(offset % self.width == self.width - 1)
        return int(self.pixels()[offset]), tuser, tlast


@dataclass
class BeatItem:
    tdata: int
    tuser: int
    tlast: int
    beats: int = 1

    def beat(self, offset):
        return self.tdata, self.tuser, self.tlast


def parse_case(text):
    """Segments (lists of four stream item lists), entries and expectations."""
    entries = None
    segments = [[[] for _ in range(STRIPES)]]
    resets = []
    expectations = set()
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        word = fields[0]
        try:
            if word == "entries":
                entries = int(fields[1])
            elif word == "packet":
                frame_number = int(fields[1])
                words = [int(value, 16) for value in fields[2:]]
                stream = segments[-1][0]
                for index, value in enumerate(words):
                    tuser = (frame_number & 3) << 2 | (TUSER_PACKET_FIRST if index == 0 else TUSER_PACKET_WORD)
                    stream.append(BeatItem(value, tuser, int(index == len(words) - 1)))
            elif word == "frame":
                k, frame_number, width, height, first, kind, param, seed = (int(value) for value in fields[1:9])
                segments[-1][k].append(FrameItem(frame_number, width, height, first, kind, param, seed))
            elif word == "beat":
                k = int(fields[1])
                segments[-1][k].append(BeatItem(int(fields[2], 16), int(fields[3], 16), int(fields[4])))
            elif word == "reset":
                resets.append((fields[1], int(fields[2]), int(fields[3])))
                segments.append([[] for _ in range(STRIPES)])
            elif word == "expect":
                k, segment, frame, row, beats = (int(value) for value in fields[1:6])
                expectations.add(("expect", k, segment, frame, row, beats, int(fields[6], 16)))
            elif word == "expect_errors":
                expectations.add(("expect_errors", int(fields[1]), int(fields[2])))
            elif word == "expect_frames":
                expectations.add(("expect_frames", int(fields[1]), int(fields[2]), int(fields[3])))
            else:
                raise ValueError(f"unknown item '{word}'")
        except (IndexError, ValueError) as error:
            raise ModelError(f"line {number}: {error}") from None
    if entries is None:
        raise ModelError("no entries item")
    return entries, segments, resets, expectations


# =============================================================================
# Streams
# =============================================================================

class Stream:
    """Read cursor over one stream's items within a segment."""

    def __init__(self, items):
        self.items = items
        self.index = 0
        self.offset = 0
        self.partial = None

    def at_end(self):
        return self.index >= len(self.items)

    def peek(self):
        return self.items[self.index].beat(self.offset)

    def advance(self):
        self.offset += 1
        if self.offset >= self.items[self.index].beats:
            self.index += 1
            self.offset = 0

    def skip_item_rest(self):
        self.index += 1
        self.offset = 0

    def skip_to_first_pixel(self):
        """Drop beats up to a first pixel. Returns its frame number or None."""
        while not self.at_end():
            item = self.items[self.index]
            if isinstance(item, FrameItem):
                if self.offset == 0:
                    return item.number & 3
                self.skip_item_rest()
                continue
            if item.tuser & 3 == TUSER_FIRST_PIXEL:
                return (item.tuser >> 2) & 3
            self.advance()
        return None

    def skip_to_packet(self, first_pixels=None):
        """Drop beats up to a packet's first word. Returns False at the end.

        The frame number of every first pixel dropped on the way is appended
        to FIRST_PIXELS.
        """
        while not self.at_end():
            item = self.items[self.index]
            if isinstance(item, FrameItem):
                if self.offset == 0 and first_pixels is not None:
                    first_pixels.append(item.number & 3)
                self.skip_item_rest()
                continue
            if item.tuser & 3 == TUSER_FIRST_PIXEL and first_pixels is not None:
                first_pixels.append((item.tuser >> 2) & 3)
            if item.tuser & 3 == TUSER_PACKET_FIRST:
                return True
            self.advance()
        return False

    def take_pixels(self, count):
        """Take COUNT pixel beats, dropping beats with tuser[1] set.

        Returns the pixels (None if the stream ends first) and the number of
        dropped packet beats.
        """
        parts = []
        taken = 0
        dropped = 0
        while taken < count and not self.at_end():
            item = self.items[self.index]
            if isinstance(item, FrameItem):
                length = min(count - taken, item.beats - self.offset)
                parts.append(item.pixels()[self.offset:self.offset + length])
                taken += length
                self.offset += length
                if self.offset >= item.beats:
                    self.skip_item_rest()
                continue
            if item.tuser & 2:
                dropped += 1
            else:
                parts.append(np.array([item.tdata], dtype=np.int64))
                taken += 1
            self.advance()
        if taken < count:
            self.partial = np.concatenate(parts) if parts else np.zeros(0, dtype=np.int64)
            return None, dropped
        return np.concatenate(parts), dropped


# =============================================================================
# Block
# =============================================================================

def newer(b, a):
    return (b - a) % 4 in (1, 2)


@dataclass
class FrameRecord:
    """What the model saw of one released frame."""
    number:       int
    config:       Config
    centres:      bool
    complete:     tuple
    flushes:      tuple = ()
    peak_sum:     int = 0
    peak_count:   int = 0
    grid_values:  object = None
    sources:      tuple = ()


class Block:
    """The whole block from one reset to the next."""

    def __init__(self, entries):
        self.entries = entries
        self.grid = Grid()
        self.errors = 0
        self.released = None
        self.marked = None
        self.slice_centres = True
        self.frames = []
        self.outputs = [[] for _ in range(STRIPES)]
        self.cut_outputs = [None] * STRIPES
        self.rejected = 0
        self.dropped = 0
        self.grid.initialize(reset_config(entries).grid_z_step)

    def count_error(self, amount=1):
        self.errors = min(COUNTER_MAX, self.errors + amount)

    def read_packet(self, stream):
        """Decoder. Returns ('end', None), ('rejected', number) or ('accepted', (config, number))."""
        if not stream.skip_to_packet():
            return "end", None
        header, first_tuser, first_last = stream.peek()
        number = (first_tuser >> 2) & 3
        words = [header]
        stream.advance()
        length = packet_length(self.entries)
        if first_last:
            return "rejected", number
        while True:
            if stream.at_end():
                return "end", None
            tdata, tuser, tlast = stream.peek()
            if tuser & 3 == TUSER_PACKET_FIRST:
                return "rejected", number
            stream.advance()
            if tuser & 3 != TUSER_PACKET_WORD:
                return "rejected", number
            words.append(tdata)
            if tlast and len(words) < length:
                return "rejected", number
            if len(words) == length:
                if not tlast:
                    return "rejected", number
                config = decode_fields(words, self.entries)
                if config is None or not within_grid(config):
                    return "rejected", number
                return "accepted", (config, number)

    def align(self, streams, number):
        """Frame-number alignment. Returns 'release', 'drop' or 'end'."""
        # stream 0 drops every beat up to its first pixel, uncounted
        if streams[0].skip_to_first_pixel() is None:
            return "end"
        while True:
            numbers = []
            for stream in streams[1:]:
                found = stream.skip_to_first_pixel()
                if found is None:
                    return "end"
                numbers.append(found)
            if any(newer(found, number) for found in numbers):
                return "drop"
            if all(found == number for found in numbers):
                return "release"
            for stream, found in zip(streams[1:], numbers):
                if found != number:
                    stream.advance()

    def drop_marked(self, streams, number):
        """Streams 1 to 3 drop frame NUMBER, whose first pixel stream 0 dropped.

        A stream drops a held first pixel of frame NUMBER or of the frame
        before it, and stops at a newer one. The streams are read ahead of
        stream 0 here, so a case whose next accepted packet is of frame NUMBER
        or the frame before would depend on when the first pixels arrive, and
        run() refuses it.
        """
        self.marked = number
        for stream in streams[1:]:
            while True:
                found = stream.skip_to_first_pixel()
                if found is None or newer(found, number):
                    break
                stream.advance()
                if found == number:
                    break

    def run(self, items):
        streams = [Stream(stream_items) for stream_items in items]
        while True:

            # step 4: packet and alignment
            while True:
                first_pixels = []
                streams[0].skip_to_packet(first_pixels)
                for dropped in first_pixels:
                    self.drop_marked(streams, dropped)
                verdict, result = self.read_packet(streams[0])
                if verdict == "end":
                    return
                if verdict == "rejected":
                    self.rejected += 1
                    self.count_error()
                    continue
                config, number = result
                if self.marked is not None and (number - self.marked) % 4 in (0, 3):
                    raise ModelError(f"packet of frame {number} accepted while frame {self.marked} is marked "
                                     "dropped, so the release depends on timing")
                self.marked = None
                alignment = self.align(streams, number)
                if alignment == "end":
                    return
                if alignment == "release":
                    break

            # bin centres: compared with the last released frame
            if self.released is None or config.geometry() != self.released:
                self.grid.write_centres(config.grid_z_step)
                self.slice_centres = True
            self.released = config.geometry()

            # release
            sources = tuple(stream.items[stream.index] if not stream.at_end() else None for stream in streams)
            pixels = []
            for k, stream in enumerate(streams):
                stripe = config.stripes[k]
                taken, dropped = stream.take_pixels(stripe.in_width * config.height)
                if k == 0:
                    self.dropped += dropped
                    self.count_error(dropped)
                pixels.append(taken)
            grid_values = self.grid.slice_values()
            record = FrameRecord(number, config, self.slice_centres, tuple(p is not None for p in pixels),
                                 grid_values=grid_values, sources=sources)
            self.frames.append(record)

            sums = np.zeros((GRID_COLUMNS, GRID_ROWS, GRID_BINS), dtype=np.int64)
            counts = np.zeros_like(sums)
            flushes = []
            for k in range(STRIPES):
                if pixels[k] is None:
                    self.cut_outputs[k] = cut_frame_lines(streams[k].partial, config, config.stripes[k],
                                                          grid_values)
                    continue
                stripe = config.stripes[k]
                frame = pixels[k].reshape(config.height, stripe.in_width)
                tdata, engine_sums, engine_counts, engine_flushes = engine_frame(frame, config, stripe, grid_values)
                self.outputs[k].append(output_beats(tdata))
                if engine_flushes["max_sum"] >= FLUSH_SUM_LIMIT or engine_flushes["max_count"] >= FLUSH_COUNT_LIMIT:
                    raise ModelError("splat flush overflows its field")
                sums += engine_sums
                counts += engine_counts
                flushes.append(engine_flushes)
            record.flushes = tuple(flushes)
            if not all(record.complete):
                return

            # steps 1 to 3: splat done, blur, clear and swap
            self.grid.accumulate(sums, counts)
            record.peak_sum, record.peak_count = self.grid.blur(config.grid_z_step)
            self.grid.swap()
            self.slice_centres = False


def cut_frame_lines(partial, config, stripe, grid):
    """Output lines of a frame cut by a reset that leave before the reset.

    Output row r leaves while input row r + 4 is taken (specification,
    section 4.8), and depends on no later input row, so rows up to R - 5 are
    complete once R whole input rows are in. Later rows are filled with the
    last whole row only to give the frame its configured height.
    """
    rows = len(partial) // stripe.in_width
    listed = rows - 4
    if listed <= 0:
        return None
    frame = partial[:rows * stripe.in_width].reshape(rows, stripe.in_width)
    frame = np.concatenate([frame, np.repeat(frame[-1:], config.height - rows, axis=0)])
    tdata = engine_stages(frame, config, stripe, grid)["tdata"]
    return output_beats(tdata)[:listed]


def run_case(text):
    """Model a case. Returns entries, the blocks of every segment and the resets."""
    entries, segments, resets, expectations = parse_case(text)
    blocks = []
    for items in segments:
        block = Block(entries)
        block.run(items)
        blocks.append(block)
    return entries, blocks, resets, expectations


def expected_items(blocks):
    """Expectations that the model computes for every segment."""
    items = []
    for segment, block in enumerate(blocks):
        for k in range(STRIPES):
            frames = list(block.outputs[k])
            if block.cut_outputs[k] is not None:
                frames.append(block.cut_outputs[k])
            for frame, beats in enumerate(frames):
                for row, crc in enumerate(line_crcs(beats)):
                    items.append(("expect", k, segment, frame, row, beats.shape[1], crc))
        items.append(("expect_errors", segment, block.errors))
        for k in range(STRIPES):
            listed = len(block.outputs[k]) + (block.cut_outputs[k] is not None)
            items.append(("expect_frames", k, segment, listed))
    return items


def format_item(item):
    if item[0] == "expect":
        return "expect {} {} {} {} {} {:08x}".format(*item[1:])
    return " ".join(str(value) for value in item)


# =============================================================================
# Engine cases
# =============================================================================

# Register address: (field, width)
ENGINE_REGISTERS = {
    0x00: ("height", 12),
    0x01: ("in_width", 11),
    0x02: ("apron_left", 6),
    0x03: ("apron_right", 6),
    0x04: ("first_column", 12),
    0x05: ("grid_x_step", 20),
    0x06: ("grid_y_step", 20),
    0x07: ("grid_z_step", 20),
    0x08: ("detail_gain", 12),
}
ENGINE_CURVE_BASE = 0x80


def engine_reset_registers(entries):
    registers = {
        "height": RESET_HEIGHT, "in_width": RESET_IN_WIDTH, "apron_left": 0, "apron_right": 0,
        "first_column": 0, "grid_x_step": RESET_GRID_STEP, "grid_y_step": RESET_GRID_STEP,
        "grid_z_step": RESET_GRID_Z_STEP, "detail_gain": RESET_DETAIL_GAIN,
    }
    for index, value in enumerate(reset_curve(entries)):
        registers[index] = value
    return registers


def engine_write(registers, entries, address, value):
    """One write of the cfg_ bus into the register copy."""
    if address in ENGINE_REGISTERS:
        name, width = ENGINE_REGISTERS[address]
    elif ENGINE_CURVE_BASE <= address < ENGINE_CURVE_BASE + entries:
        name, width = address - ENGINE_CURVE_BASE, 16
    else:
        raise ModelError(f"write to unmapped address {address:02x}")
    if value >> width:
        raise ModelError(f"write of {value:x} to address {address:02x} sets bits above its width")
    registers[name] = value


def engine_config(registers, entries):
    """Config and Stripe of the register copy, within the field ranges of a packet.

    The decoder's grid bound is not applied, since the engine alone still
    clamps samples beyond the grid to its edge cells.
    """
    stripe = Stripe(registers["in_width"], registers["apron_left"], registers["apron_right"],
                    registers["first_column"])
    config = Config(registers["height"], (stripe,) * STRIPES, registers["grid_x_step"],
                    registers["grid_y_step"], registers["grid_z_step"], registers["detail_gain"],
                    tuple(registers[index] for index in range(entries)))
    if decode_fields(encode_packet(config, entries), entries) is None:
        raise ModelError("registers outside the ranges of a configuration packet")
    return config, stripe


def splat_flushes(level1, config, stripe):
    """Flushes of one frame in order: (group, cell, sum, count), a group a run of one x in a row."""
    flushes = []
    group = 0
    columns = [j for j in range(level1.shape[1])
               if stripe.apron_left <= 2 * j < stripe.in_width - stripe.apron_right]
    for i in range(level1.shape[0]):
        y = min(7, (2 * i * config.grid_y_step) >> 20)
        run_x = None
        bins = {}
        for j in columns + [None]:
            x = None if j is None else min(15, ((stripe.first_column + 2 * j) * config.grid_x_step) >> 20)
            if x != run_x and bins:
                for z in sorted(bins):
                    flushes.append((group, (run_x << 6) | (y << 3) | z, bins[z][0], bins[z][1]))
                group += 1
                bins = {}
            if j is None:
                break
            run_x = x
            sample = int(level1[i, j])
            z = min(7, (sample * config.grid_z_step) >> 20)
            total, count = bins.get(z, (0, 0))
            bins[z] = (total + sample, count + 1)
    for _, _, total, count in flushes:
        if total >= FLUSH_SUM_LIMIT or count >= FLUSH_COUNT_LIMIT:
            raise ModelError("splat flush overflows its field")
    return flushes


@dataclass
class EngineFrame:
    """One released frame of an engine case."""
    index:   int
    config:  Config
    stripe:  Stripe
    grid:    object
    pattern: tuple
    fill:    int = None
    cut:     tuple = None


def parse_engine_case(text):
    """Entries, frames and expectations of an engine case."""
    entries = None
    engine = False
    frames = []
    expectations = set()
    registers = None
    grid = None
    fill = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        word = fields[0]
        try:
            if word == "entries":
                entries = int(fields[1])
                registers = engine_reset_registers(entries)
            elif entries is None:
                raise ValueError("the first item must be 'entries'")
            elif word == "level":
                engine = fields[1] == "engine"
            elif word == "write":
                engine_write(registers, entries, int(fields[1], 16), int(fields[2], 16))
            elif word == "grid":
                values = [int(value, 16) for value in fields[1:]]
                if len(values) != GRID_CELLS or max(values) > 0xFFFF:
                    raise ValueError(f"a grid holds {GRID_CELLS} values of 16 bits")
                grid = np.array(values, dtype=np.int64).reshape(GRID_COLUMNS, GRID_ROWS, GRID_BINS)
            elif word == "fill":
                fill = int(fields[1])
                if not 0 <= fill <= 0xFFFF:
                    raise ValueError("fill value beyond 16 bits")
            elif word == "frame":
                if grid is None:
                    raise ValueError("a frame before the first grid")
                config, stripe = engine_config(registers, entries)
                kind, param, seed = (int(value) for value in fields[1:4])
                frames.append(EngineFrame(len(frames), config, stripe, grid, (kind, param, seed), fill))
                fill = None
            elif word == "cut":
                rows, columns, length = (int(value) for value in fields[1:4])
                frame = frames[-1]
                if frame.cut is not None or rows * frame.stripe.in_width + columns > \
                        frame.config.height * frame.stripe.in_width or length < 1:
                    raise ValueError("a cut must fall inside the last frame")
                frame.cut = (rows, columns, length)
                registers = engine_reset_registers(entries)
            elif word == "reset":
                if int(fields[1]) < 1:
                    raise ValueError("a reset lasts at least one cycle")
                registers = engine_reset_registers(entries)
            elif word == "expect":
                frame, row, beats = (int(value) for value in fields[1:4])
                expectations.add(("expect", frame, row, beats, int(fields[4], 16)))
            elif word == "flush":
                expectations.add(("flush",) + tuple(int(value) for value in fields[1:6]))
            else:
                raise ValueError(f"unknown item '{word}'")
        except (IndexError, ValueError) as error:
            raise ModelError(f"line {number}: {error}") from None
    if not engine:
        raise ModelError("not an engine case")
    if fill is not None:
        raise ModelError("'fill' without a frame after it")
    return entries, frames, expectations


def engine_frame_pixels(frame):
    """Input pixels of a frame as HEIGHT x IN_WIDTH, or the taken part of a cut frame."""
    kind, param, seed = frame.pattern
    x = frame.stripe.first_column + np.arange(frame.stripe.in_width)
    y = np.arange(frame.config.height)
    pixels = pattern(kind, param, seed, x[None, :], y[:, None])
    if frame.cut is None:
        return pixels
    rows, columns, _ = frame.cut
    return pixels.ravel()[:rows * frame.stripe.in_width + columns]


def engine_frame_output(frame):
    """Output beats (listed lines only for a cut frame, None for none) and flushes of a frame."""
    grid = frame.grid if frame.fill is None else np.full(frame.grid.shape, frame.fill, dtype=np.int64)
    pixels = engine_frame_pixels(frame)
    if frame.cut is not None:
        return cut_frame_lines(pixels, frame.config, frame.stripe, grid), []
    stages = engine_stages(pixels, frame.config, frame.stripe, grid)
    return output_beats(stages["tdata"]), splat_flushes(stages["level1"], frame.config, frame.stripe)


def engine_expected_items(frames):
    """Output lines and flushes that the model computes for every frame."""
    items = []
    for frame in frames:
        beats, flushes = engine_frame_output(frame)
        if beats is not None:
            for row, crc in enumerate(line_crcs(beats)):
                items.append(("expect", frame.index, row, beats.shape[1], crc))
        for group, cell, total, count in flushes:
            items.append(("flush", frame.index, group, cell, total, count))
    return items


def format_engine_item(item):
    if item[0] == "expect":
        return "expect {} {} {} {:08x}".format(*item[1:])
    return " ".join(str(value) for value in item)


def is_engine_case(text):
    return any(line.split("#", 1)[0].split() == ["level", "engine"] for line in text.splitlines())


# =============================================================================
# Command line
# =============================================================================

def package_entries(path):
    text = open(path).read()
    match = re.search(r"TONE_CURVE_ENTRIES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ModelError(f"TONE_CURVE_ENTRIES not found in {path}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Reference model of Portolan-TMO")
    parser.add_argument("cases", nargs="+", help=".case files")
    parser.add_argument("--print", action="store_true", dest="print_only",
                        help="print the expected items instead of checking them")
    parser.add_argument("--dump", metavar="FILE",
                        help="write every expected output beat (hex) to FILE")
    parser.add_argument("--package", metavar="FILE",
                        help="fail when the case's entries differ from this package")
    arguments = parser.parse_args()
    if arguments.dump and len(arguments.cases) > 1:
        parser.error("--dump takes one case")

    failures = 0
    for path in arguments.cases:
        try:
            text = open(path).read()
            engine = is_engine_case(text)
            if engine:
                entries, frames, expectations = parse_engine_case(text)
            else:
                entries, blocks, _, expectations = run_case(text)
            if arguments.package and package_entries(arguments.package) != entries:
                raise ModelError("entries differ from the package")
        except (OSError, ModelError) as error:
            print(f"ERROR {path}: {error}")
            failures += 1
            continue
        if engine:
            computed = engine_expected_items(frames)
            formatter = format_engine_item
            if arguments.dump:
                with open(arguments.dump, "w") as dump:
                    for frame in frames:
                        beats, _ = engine_frame_output(frame)
                        for row in range(0 if beats is None else beats.shape[0]):
                            values = " ".join(f"{value:06x}" for value in beats[row])
                            dump.write(f"{frame.index} {row} {values}\n")
        else:
            computed = expected_items(blocks)
            formatter = format_item

        if arguments.dump and not engine:
            with open(arguments.dump, "w") as dump:
                for segment, block in enumerate(blocks):
                    for k in range(STRIPES):
                        for frame, beats in enumerate(block.outputs[k]):
                            for row in range(beats.shape[0]):
                                values = " ".join(f"{value:06x}" for value in beats[row])
                                dump.write(f"{k} {segment} {frame} {row} {values}\n")

        if arguments.print_only:
            for item in computed:
                print(formatter(item))
            continue

        missing = [item for item in computed if item not in expectations]
        extra = sorted(expectations - set(computed))
        if missing or extra:
            failures += 1
            print(f"FAIL {path}: {len(missing)} computed items not in the case, "
                  f"{len(extra)} case items not computed")
            for item in (missing + extra)[:10]:
                print("  " + formatter(item))
        else:
            print(f"PASS {path}: {len(computed)} items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
