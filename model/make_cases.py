#!/usr/bin/env python3
# =============================================================================
# make_cases.py  Generates the testbench cases in tests/cases
# =============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import portolan_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "portolan_pkg.sv")
CASES = os.path.join(ROOT, "tests", "cases")

# =============================================================================
# Geometry and settings
# =============================================================================

# full 3840-column frame, 240-column cells
WIDE_STRIPES = (
    model.Stripe(992,  0,  32, 0),
    model.Stripe(1024, 32, 32, 928),
    model.Stripe(1024, 32, 32, 1888),
    model.Stripe(992,  32, 0,  2848),
)

# 192-column frame, 48 output columns a stripe
SMALL_STRIPES = (
    model.Stripe(64, 0,  16, 0),
    model.Stripe(80, 16, 16, 32),
    model.Stripe(80, 16, 16, 80),
    model.Stripe(64, 16, 0,  128),
)

# the small frame moved 64 columns right
SHIFTED_STRIPES = tuple(model.Stripe(stripe.in_width, stripe.apron_left, stripe.apron_right,
                                     stripe.first_column + 64) for stripe in SMALL_STRIPES)

# narrow stripes for the tall frames, which reach grid row 4
TALL_STRIPES = (
    model.Stripe(64, 0,  16, 0),
    model.Stripe(64, 16, 16, 32),
    model.Stripe(64, 16, 16, 64),
    model.Stripe(64, 16, 0,  96),
)
TALL_HEIGHT = 136
TALL_Y_STEP = 32768

# The fewest lines that reach level-1 row 256 and input row 512. With the
# smallest cell height those rows share grid row 1 with rows 270 to 511, and
# the blur carries that row into grid row 0, which the next frame's first
# lines slice.
DEEP_HEIGHT = 514
DEEP_Y_STEP = 3884

# every engine on the same columns
SAME_STRIPES = (model.Stripe(256, 0, 0, 0),) * 4

SMALL_HEIGHT   = 16
BAD_GROUP      = 15
WORKLOAD_LINES = 34
MID_GREY       = 188743

PATTERN_FLAT    = 0
PATTERN_RAMP    = 1
PATTERN_NOISE   = 2
PATTERN_HDR     = 3
PATTERN_SCENE   = 4
PATTERN_CLIPPED = 5

# estimate of core cycles per frame beyond the pixels
LINE_OVERHEAD  = 16
DRAIN_LINES    = 4
BOUNDARY_COST  = 2048 + 256 + 256
RESET_COST     = 256


def curve(entries, gamma, top=1.0):
    """Tone curve out = top * 24575 * (code / 40960) ^ gamma, as packet entries."""
    values = []
    for i in range(entries):
        code = i * 65536 / (entries - 1)
        values.append(min(65535, int(round(top * 24575 * min(1.0, code / 40960) ** gamma))))
    return tuple(values)


def config(entries, stripes, height, x_step, y_step, z_step, gain, gamma, top=1.0):
    return model.Config(height, tuple(stripes), x_step, y_step, z_step, gain, curve(entries, gamma, top))


# =============================================================================
# Case builder
# =============================================================================

class Case:

    def __init__(self, name, entries, title):
        self.name = name
        self.entries = entries
        self.lines = [f"entries {entries}"]
        self.title = title
        self.bad_packets = 0
        self.groups = 0
        self.stray_beats = 0
        self.cycles = 0
        self.segment_cycles = 0

    def comment(self, text):
        self.lines.append(f"# {text}")

    def packet(self, number, cfg, words=None):
        words = words if words is not None else model.encode_packet(cfg, self.entries)
        self.lines.append(f"packet {number & 3} " + " ".join(f"{word:05x}" for word in words))
        self.segment_cycles += len(words)

    def beats(self, k, beats):
        for tdata, tuser, tlast in beats:
            self.lines.append(f"beat {k} {tdata:05x} {tuser:x} {tlast}")
        self.segment_cycles += len(beats)

    def frame(self, number, cfg, kind, param, seeds, lines=None, streams=range(4)):
        height = cfg.height if lines is None else lines
        for k in streams:
            stripe = cfg.stripes[k]
            seed = seeds[k] if isinstance(seeds, (tuple, list)) else seeds
            self.lines.append(f"frame {k} {number & 3} {stripe.in_width} {height} "
                              f"{stripe.first_column} {kind} {param} {seed}")
        widest = max(cfg.stripes[k].in_width for k in streams)
        self.segment_cycles += (widest + LINE_OVERHEAD) * (height + DRAIN_LINES) + BOUNDARY_COST

    def reset(self, domain, delay, length):
        self.lines.append(f"reset {domain} {delay} {length}")
        self.cycles += self.segment_cycles + delay + length + RESET_COST
        self.segment_cycles = 0

    def estimate(self):
        return self.cycles + self.segment_cycles


def pixel_beats(number, stripe, kind, param, seed, row, start, stop, first=False):
    """Raw pixel beats of columns START to STOP - 1 of one line."""
    columns = np.arange(start, stop)
    values = model.pattern(kind, param, seed, stripe.first_column + columns, np.full(len(columns), row))
    beats = []
    for column, value in zip(columns, values):
        tuser = (number & 3) << 2
        if first and row == 0 and column == 0:
            tuser |= model.TUSER_FIRST_PIXEL
        beats.append((int(value), tuser, int(column == stripe.in_width - 1)))
    return beats


def packet_beats(number, words, tlast_at=None, tuser_at=None):
    """A packet as raw beats, with tlast and tuser overrides by word index."""
    tlast_at = {len(words) - 1} if tlast_at is None else set(tlast_at)
    tuser_at = tuser_at or {}
    beats = []
    for index, word in enumerate(words):
        kind = model.TUSER_PACKET_FIRST if index == 0 else model.TUSER_PACKET_WORD
        kind = tuser_at.get(index, kind)
        beats.append((word, (number & 3) << 2 | kind, int(index in tlast_at)))
    return beats


# =============================================================================
# Cases
# =============================================================================

def case_workload(entries):
    case = Case("workload", entries, "full-width frames of a scene")
    cfg = config(entries, WIDE_STRIPES, WORKLOAD_LINES, 4369, 32768, 210, 320, 0.8)
    for number in range(2):
        case.packet(number, cfg)
        case.frame(number, cfg, PATTERN_SCENE, 1500, 11 + number)
    return case


def case_flat(entries):
    case = Case("flat", entries, "flat frames at full scale and at mid grey")
    cfg = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 4369, 3884, 190, 256, 1.0)
    for number, level in enumerate((0xFFFFF, 0xFFFFF, MID_GREY, MID_GREY)):
        case.packet(number, cfg)
        case.frame(number, cfg, PATTERN_FLAT, level, 0)
    return case


def case_hdr(entries):
    case = Case("hdr", entries, "deep shadows and clipped highlights")
    boost = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 300, 512, 0.45, top=0.85)
    lift = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 300, 24, 0.35, top=1.15)
    plan = ((boost, PATTERN_CLIPPED), (lift, PATTERN_HDR))
    for number, (cfg, kind) in enumerate(plan):
        case.packet(number, cfg)
        case.frame(number, cfg, kind, 0, 21 + number)
    return case


def case_same_cell(entries):
    case = Case("same_cell", entries, "four engines updating the same cells")
    cfg = config(entries, SAME_STRIPES, SMALL_HEIGHT, 32768, 32768, 240, 256, 0.7)
    seeds = ((5, 5, 5, 5), (6, 7, 8, 9), (10, 10, 10, 10))
    for number, seed in enumerate(seeds):
        case.packet(number, cfg)
        case.frame(number, cfg, PATTERN_HDR, 0, seed)
    return case


def reset_case(name, domain, entries):
    case = Case(name, entries, f"{domain} reset mid-line, mid-packet and during the blur")
    first = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 230, 300, 0.7)
    second = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 21845, 32768, 250, 200, 0.6)
    seed = 31 if domain == "core" else 41
    length = 10

    # The core reset case opens with a frame of 514 lines, whose last level-1
    # row lands in grid row 1, and the frame cut by the reset slices it
    if domain == "core":
        cut = config(entries, TALL_STRIPES, DEEP_HEIGHT, 21845, DEEP_Y_STEP, 260, 400, 0.5)
        kind, param = PATTERN_RAMP, 64
        case.comment(f"segment 0: a frame of {DEEP_HEIGHT} lines, then the next frame stops mid-line")
    else:
        cut = first
        kind, param = PATTERN_SCENE, 60000
        case.comment("segment 0: a frame, then the next frame stops mid-line")
    case.packet(0, cut)
    case.frame(0, cut, kind, param, seed)
    case.packet(1, cut)
    case.frame(1, cut, kind, param, seed + 1, lines=6)
    for k in range(4):
        case.beats(k, pixel_beats(1, cut.stripes[k], kind, param, seed + 1, 6, 0, 30))
    case.reset(domain, 200, length)

    case.comment("segment 1: a frame, then half of the next packet")
    case.packet(2, second)
    case.frame(2, second, PATTERN_SCENE, 60000, seed + 2)
    words = model.encode_packet(first, entries)
    case.beats(0, packet_beats(3, words[:len(words) // 2], tlast_at=()))
    case.reset(domain, 400, length)

    case.comment("segment 2: two frames, the reset lands in the blur of the second")
    case.packet(3, first)
    case.frame(3, first, PATTERN_HDR, 0, seed + 3)
    case.packet(0, first)
    case.frame(0, first, PATTERN_SCENE, 60000, seed + 4)
    case.reset(domain, 800, length)

    case.comment("segment 3: two frames after the last reset")
    case.packet(1, second)
    case.frame(1, second, PATTERN_SCENE, 60000, seed + 5)
    case.packet(2, second)
    case.frame(2, second, PATTERN_RAMP, 300, seed + 6)
    return case


def case_frame_skew(entries):
    case = Case("frame_skew", entries, "core reset while streams 1 to 3 lead stream 0")
    cfg = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 230, 300, 0.7)
    skipped = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 400, 700, 0.3)

    case.comment("segment 0: stream 0 stops in frame 1, streams 1 to 3 start frame 2")
    case.packet(0, cfg)
    case.frame(0, cfg, PATTERN_SCENE, 60000, 51)
    case.packet(1, cfg)
    case.frame(1, cfg, PATTERN_SCENE, 60000, 52, lines=6, streams=[0])
    case.beats(0, pixel_beats(1, cfg.stripes[0], PATTERN_SCENE, 60000, 52, 6, 0, 30))
    case.frame(1, cfg, PATTERN_SCENE, 60000, 52, streams=[1, 2, 3])
    for k in (1, 2, 3):
        case.beats(k, pixel_beats(2, cfg.stripes[k], PATTERN_SCENE, 60000, 53, 0, 0, 8, first=True))
    case.reset("core", 3000, 10)

    case.comment("segment 1: stream 0 drops frame 2, every stream restarts on frame 3")
    case.beats(0, pixel_beats(1, cfg.stripes[0], PATTERN_SCENE, 60000, 52, 6, 30, 50))
    case.packet(2, skipped)
    case.frame(2, skipped, PATTERN_SCENE, 60000, 53, streams=[0])
    for k in (1, 2, 3):
        case.beats(k, pixel_beats(2, cfg.stripes[k], PATTERN_SCENE, 60000, 53, 0, 8, 18))
    case.packet(3, cfg)
    case.frame(3, cfg, PATTERN_SCENE, 60000, 54)
    case.packet(0, cfg)
    case.frame(0, cfg, PATTERN_SCENE, 60000, 55)
    case.reset("core", 800, 10)

    case.comment("segment 2: streams 1 and 3 are a frame behind and drop it")
    case.frame(0, cfg, PATTERN_SCENE, 60000, 56, streams=[1, 3])
    case.packet(1, cfg)
    case.frame(1, cfg, PATTERN_SCENE, 60000, 57)
    case.packet(2, cfg)
    case.frame(2, cfg, PATTERN_SCENE, 60000, 58)
    case.comment("streams 1 to 3 skip frame 3, stream 0 drops it after its packet changed the scale")
    case.packet(3, skipped)
    case.frame(3, skipped, PATTERN_SCENE, 60000, 59, streams=[0])
    case.packet(0, cfg)
    case.frame(0, cfg, PATTERN_SCENE, 60000, 60)
    return case


def case_packet_cut(entries):
    case = Case("packet_cut", entries, "core reset with a packet half sent")
    cfg = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 230, 300, 0.7)
    other = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 400, 700, 0.3)
    words = model.encode_packet(other, entries)
    half = len(words) // 2

    case.comment("segment 0: a frame, then the first half of a packet")
    case.packet(0, cfg)
    case.frame(0, cfg, PATTERN_SCENE, 60000, 61)
    case.beats(0, packet_beats(1, words[:half], tlast_at=()))
    case.reset("core", 400, 10)

    case.comment("segment 1: the second half is dropped, the next packet starts a frame")
    case.beats(0, [(word, 1 << 2 | model.TUSER_PACKET_WORD, int(index == len(words) - half - 1))
                   for index, word in enumerate(words[half:])])
    case.packet(1, cfg)
    case.frame(1, cfg, PATTERN_SCENE, 60000, 62)
    return case


def case_scale_change(entries):
    case = Case("scale_change", entries, "grid scale and geometry change between frames")
    first = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 220, 256, 0.7)
    scaled = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 21845, 32768, 260, 256, 0.7)
    toned = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 21845, 32768, 260, 400, 0.5)
    shifted = config(entries, SHIFTED_STRIPES, SMALL_HEIGHT, 21845, 32768, 260, 400, 0.5)
    tall = config(entries, TALL_STRIPES, TALL_HEIGHT, 21845, TALL_Y_STEP, 260, 400, 0.5)
    full_range = model.Config(20, SMALL_STRIPES, 21845, 32768, 1, 400,
                              tuple(65535 * i // (entries - 1) for i in range(entries)))
    plan = ((first, "first frame, bin centres"),
            (first, "blurred grid of frame 0"),
            (scaled, "x and z steps change, bin centres"),
            (scaled, "blurred grid of frame 2"),
            (toned, "curve and gain change only, blurred grid of frame 3"),
            (shifted, "first columns alone move 64 columns right, bin centres"),
            (tall, f"{TALL_HEIGHT} lines, narrow stripes, grid rows 0 to 4, bin centres"),
            (tall, "blurred grid of the tall frame, with new grid rows fetched between lines"),
            (full_range, "z step 1, bin centres at 65535 reach the last curve entry"),
            (full_range, "blurred grid of frame 6"))
    for number, (cfg, note) in enumerate(plan):
        case.comment(f"frame {number}: {note}")
        case.packet(number, cfg)
        if cfg is toned:
            case.frame(number, cfg, PATTERN_NOISE, 0, 71 + number)
        else:
            case.frame(number, cfg, PATTERN_SCENE, 60000, 71 + number)
    return case


def case_bad_packets(entries):
    case = Case("bad_packets", entries, "rejected packets and stray packet beats")
    good = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 230, 300, 0.7)
    wrong = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 400, 700, 0.3)
    good_words = model.encode_packet(good, entries)
    bad_words = model.encode_packet(wrong, entries)
    length = len(bad_words)
    half = length // 2
    cut = length * 3 // 5

    def changed(index, value):
        words = list(bad_words)
        words[index] = value
        return words

    def changed_stripe(k, in_width, apron_left, apron_right):
        words = list(bad_words)
        words[2 + 4 * k:5 + 4 * k] = [in_width, apron_left, apron_right]
        return words

    stripe_word = {"in_width": 2, "apron_left": 3, "apron_right": 4, "first_column": 5}
    field_errors = [
        ("wrong sync code",               changed(0, (0xC4 << 12) | (21 + entries))),
        ("height below 16",               changed(1, 15)),
        ("height above 2160",             changed(1, 2161)),
        ("in_width below 64",             changed(2 + 4, 63)),
        ("in_width above 1024",           changed(stripe_word["in_width"], 1025)),
        ("odd apron_left",                changed(4 + stripe_word["apron_left"], 17)),
        ("apron_right above 32",          changed(8 + stripe_word["apron_right"], 34)),
        ("odd first_column",              changed(12 + stripe_word["first_column"], 129)),
        ("output width below 16",         changed_stripe(1, 64, 32, 24)),
        ("grid_x_step below 4369",        changed(18, 4368)),
        ("grid_y_step below 3884",        changed(19, 3883)),
        ("grid_z_step zero",              changed(20, 0)),
        ("height high bits set",          changed(1, 0x80010)),
        ("detail_gain high bits set",     changed(21, 0x01100)),
        ("tone curve high bits set",      changed(22 + entries // 2, 0x10000 | bad_words[22 + entries // 2])),
    ]
    framing_errors = [
        ("length field one short, packet one word short",
         packet_beats(0, [(0xC5 << 12) | (20 + entries)] + bad_words[1:-1])),
        ("length field one long, packet one word long",
         packet_beats(0, [(0xC5 << 12) | (22 + entries)] + bad_words[1:] + [0])),
        (f"packet cut to {cut} words, tlast on the last",
         packet_beats(0, bad_words[:cut])),
        (f"tlast on word {half} and on the last word",
         packet_beats(0, bad_words, tlast_at=(half, length - 1))),
        ("tlast missing",
         packet_beats(0, bad_words, tlast_at=())),
        ("word 10 without tuser[1]",
         packet_beats(0, bad_words, tuser_at={10: 0b00})),
        (f"{half} words without tlast, then the next packet",
         packet_beats(0, bad_words[:half], tlast_at=())),
    ]

    # Rejected packets come in groups, each followed by a good packet and a
    # frame. A wrongly accepted packet anywhere in a group is released with
    # that frame, since every later packet word is then dropped.
    framing = [("beats", note, beats) for note, beats in framing_errors]
    fields = [("words", note, words) for note, words in field_errors]
    groups = [kinds[start:start + BAD_GROUP] for kinds in (framing, fields)
              for start in range(0, len(kinds), BAD_GROUP)]

    number = 0
    case.comment("first frame, so that later frames slice a blurred grid")
    case.packet(number, good)
    case.frame(number, good, PATTERN_SCENE, 60000, 81)
    for group in groups:
        number += 1
        for kind, note, content in group:
            case.comment(f"rejected: {note}")
            if kind == "beats":
                case.beats(0, [(tdata, (number & 3) << 2 | (tuser & 3), tlast) for tdata, tuser, tlast in content])
            else:
                case.packet(number, good, words=content)
            case.bad_packets += 1
        case.packet(number, good)
        case.frame(number, good, PATTERN_SCENE, 60000, 81 + number)
        case.groups += 1

    number += 1
    case.comment("stray packet beats in the last line of stream 0, enough to saturate the count")
    case.packet(number, good)
    case.frame(number, good, PATTERN_SCENE, 60000, 81 + number, lines=good.height - 1, streams=[0])
    last_line = good.height - 1
    stripe = good.stripes[0]
    stray = [(good_words[0], (number & 3) << 2 | model.TUSER_PACKET_FIRST, 0),
             (good_words[1], (number & 3) << 2 | model.TUSER_PACKET_WORD, 0)]
    case.beats(0, stray)
    case.beats(0, pixel_beats(number, stripe, PATTERN_SCENE, 60000, 81 + number, last_line, 0, 32))
    case.beats(0, [(good_words[2], (number & 3) << 2 | model.TUSER_PACKET_WORD, 1)])
    flood = [(good_words[1 + index % (length - 1)], (number & 3) << 2 | model.TUSER_PACKET_WORD, 0)
             for index in range(240)]
    case.beats(0, flood)
    case.beats(0, pixel_beats(number, stripe, PATTERN_SCENE, 60000, 81 + number, last_line, 32,
                              stripe.in_width))
    case.frame(number, good, PATTERN_SCENE, 60000, 81 + number, streams=[1, 2, 3])
    case.stray_beats = 3 + len(flood)
    case.reset("core", 800, 10)

    case.comment("segment 1: the count restarts from zero")
    case.packet(0, good, words=field_errors[0][1])
    case.packet(0, good)
    case.frame(0, good, PATTERN_SCENE, 60000, 120)
    return case


CASE_BUILDERS = (
    case_workload,
    case_flat,
    case_hdr,
    case_same_cell,
    lambda entries: reset_case("reset_core", "core", entries),
    lambda entries: reset_case("reset_fabric", "fabric", entries),
    case_frame_skew,
    case_packet_cut,
    case_scale_change,
    case_bad_packets,
)


def gain_beyond_12_bits(cfg, entries):
    words = model.encode_packet(cfg, entries)
    words[21] = 0x01000
    return words


def case_reject_frames(entries):
    case = Case("reject_frames", entries, "rejected packets with their frames on every stream")
    cfg = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 230, 300, 0.7)
    bad_words = gain_beyond_12_bits(cfg, entries)

    case.comment("frame 0, so that later frames slice a blurred grid")
    case.packet(0, cfg)
    case.frame(0, cfg, PATTERN_SCENE, 60000, 131)
    for number in (1, 2):
        case.comment(f"frame {number}: detail gain with bit 12 set, rejected, its pixels on every stream")
        case.packet(number, cfg, words=bad_words)
        case.frame(number, cfg, PATTERN_SCENE, 60000, 131 + number)
        case.bad_packets += 1
    case.comment("frames 3, 0, 1 and 2, each released from its own pixels")
    for index, number in enumerate((3, 0, 1, 2)):
        case.packet(number, cfg)
        case.frame(number, cfg, PATTERN_SCENE, 60000, 134 + index)
    case.comment("frame 3 on streams 1 to 3 alone, dropped with rejected frame 0 as the frame before it")
    case.frame(3, cfg, PATTERN_SCENE, 60000, 138, streams=[1, 2, 3])
    case.packet(0, cfg, words=bad_words)
    case.frame(0, cfg, PATTERN_SCENE, 60000, 139)
    case.bad_packets += 1
    case.comment("frame 1 released")
    case.packet(1, cfg)
    case.frame(1, cfg, PATTERN_SCENE, 60000, 140)
    return case


def case_skew_reject(entries):
    case = Case("skew_reject", entries, "core reset across a frame start, then a rejected packet")
    cfg = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 230, 300, 0.7)
    bad_words = gain_beyond_12_bits(cfg, entries)
    taken = 8

    case.comment("segment 0: frame 0, then streams 2 and 3 alone take the first pixels of frame 1")
    case.packet(0, cfg)
    case.frame(0, cfg, PATTERN_SCENE, 60000, 141)
    for k in (2, 3):
        case.beats(k, pixel_beats(1, cfg.stripes[k], PATTERN_SCENE, 60000, 142, 0, 0, taken, first=True))
    case.reset("core", 3000, 6)

    case.comment("segment 1: stream 1 holds frame 1 and streams 2 and 3 frame 2, so stream 0 drops frame 1")
    case.packet(1, cfg)
    case.frame(1, cfg, PATTERN_SCENE, 60000, 142, streams=[0, 1])
    for k in (2, 3):
        stripe = cfg.stripes[k]
        case.beats(k, pixel_beats(1, stripe, PATTERN_SCENE, 60000, 142, 0, taken, stripe.in_width))
        for row in range(1, cfg.height):
            case.beats(k, pixel_beats(1, stripe, PATTERN_SCENE, 60000, 142, row, 0, stripe.in_width))
    case.comment("frame 2 rejected on every stream, frames 3 and 0 released")
    case.packet(2, cfg, words=bad_words)
    case.frame(2, cfg, PATTERN_SCENE, 60000, 143)
    case.bad_packets += 1
    case.packet(3, cfg)
    case.frame(3, cfg, PATTERN_SCENE, 60000, 144)
    case.packet(0, cfg)
    case.frame(0, cfg, PATTERN_SCENE, 60000, 145)
    return case


# 64-column stripes whose last splatted column, 510, lies in grid column 15
EDGE_STRIPES = tuple(model.Stripe(64, 0, 0, first) for first in (0, 128, 256, 448))

# stripe 0 from column 0 to 991 and stripe 3 from 480 to 543 run past grid column 15
RUN_STRIPES = (
    model.Stripe(992, 0, 0, 0),
    model.Stripe(64,  0, 0, 64),
    model.Stripe(64,  0, 0, 128),
    model.Stripe(64,  0, 0, 480),
)

# Level-1 rows 112 to 219 of a 440-line frame lie in grid row 7, and
# columns 480 to 988 in grid column 15, so a frame at full scale would put
# 4 x 255 x 108 samples of code 40,960 into one cell
DEEP_EDGE_STRIPES = (model.Stripe(510, 0, 0, 480),) * 4
DEEP_EDGE_HEIGHT  = 440
DEEP_EDGE_LINES   = 2

# the most lines whose last level-1 row lies in grid row 7 at the largest y step
EDGE_HEIGHT = 256


def case_grid_run(entries):
    case = Case("grid_run", entries, "stripes beyond the last grid column, then stripes that end in it")
    beyond = config(entries, RUN_STRIPES, SMALL_HEIGHT, 32768, 32768, 205, 256, 0.7)
    edge = config(entries, EDGE_STRIPES, SMALL_HEIGHT, 32768, 32768, 205, 256, 0.7)

    case.comment("frames 0 and 1 rejected: 256 samples a level-1 row of stripe 0 beyond grid column 15")
    case.packet(0, beyond)
    case.frame(0, beyond, PATTERN_FLAT, MID_GREY, 0)
    case.packet(1, beyond)
    case.frame(1, beyond, PATTERN_RAMP, 1000, 161)
    case.bad_packets += 2
    case.comment("frames 2 and 3 released, the last column of stripe 3 in grid column 15")
    case.packet(2, edge)
    case.frame(2, edge, PATTERN_SCENE, 60000, 162)
    case.packet(3, edge)
    case.frame(3, edge, PATTERN_RAMP, 1000, 163)
    return case


def case_grid_words(entries):
    case = Case("grid_words", entries, "frames whose corner cell would overflow its grid words")
    beyond = config(entries, DEEP_EDGE_STRIPES, DEEP_EDGE_HEIGHT, 32768, 32768, 205, 256, 0.7)
    tall = config(entries, EDGE_STRIPES, EDGE_HEIGHT + 2, 32768, 32768, 205, 256, 0.7)
    edge = config(entries, EDGE_STRIPES, EDGE_HEIGHT, 32768, 32768, 205, 256, 0.7)

    # The block drops a rejected frame at one beat a core cycle, and the whole
    # frame would take 224,400 cycles, so only its first lines are sent
    case.comment(f"frame 0 rejected: {DEEP_EDGE_HEIGHT} lines at full scale, {DEEP_EDGE_LINES} of them sent")
    case.packet(0, beyond)
    case.frame(0, beyond, PATTERN_FLAT, 0xFFFFF, 0, lines=DEEP_EDGE_LINES)
    case.comment(f"frame 1 rejected: {EDGE_HEIGHT + 2} lines, inside the grid in x only")
    case.packet(1, tall)
    case.frame(1, tall, PATTERN_SCENE, 60000, 172)
    case.bad_packets += 2
    case.comment(f"frame 2 released: {EDGE_HEIGHT} lines, the last level-1 row in grid row 7")
    case.packet(2, edge)
    case.frame(2, edge, PATTERN_SCENE, 60000, 173)
    return case


def case_dropped_packet(entries):
    case = Case("dropped_packet", entries, "a packet whose frame stream 0 drops keeps the grid")
    cfg = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 205, 300, 0.7)
    taller = config(entries, SMALL_STRIPES, SMALL_HEIGHT + 4, 32768, 32768, 600, 300, 0.7)

    case.comment("frame 0, bin centres")
    case.packet(0, cfg)
    case.frame(0, cfg, PATTERN_SCENE, 60000, 151)
    case.comment("frame 1 on stream 0 alone, 4 lines taller with z step 600, dropped for frame 2")
    case.packet(1, taller)
    case.frame(1, taller, PATTERN_SCENE, 60000, 152, streams=[0])
    case.comment("frame 2 with the geometry of frame 0 slices its blurred grid")
    case.packet(2, cfg)
    case.frame(2, cfg, PATTERN_SCENE, 60000, 153)
    return case


def case_reset_send(entries):
    case = Case("reset_send", entries, "core reset while every write stream sends a cut frame")
    cfg = config(entries, SMALL_STRIPES, SMALL_HEIGHT, 32768, 32768, 230, 300, 0.7)

    # Output line 2 of the cut frame is all but out when the reset falls, so
    # every write stream still has beats of it to send
    case.comment("segment 0: a frame, then the next frame stops 8 pixels before the end of line 6")
    case.packet(0, cfg)
    case.frame(0, cfg, PATTERN_SCENE, 60000, 161)
    case.packet(1, cfg)
    case.frame(1, cfg, PATTERN_SCENE, 60000, 162, lines=6)
    for k in range(4):
        stripe = cfg.stripes[k]
        case.beats(k, pixel_beats(1, stripe, PATTERN_SCENE, 60000, 162, 6, 0, stripe.in_width - 8))
    case.reset("core", 200, 10)

    case.comment("segment 1: the next frame, whole")
    case.packet(2, cfg)
    case.frame(2, cfg, PATTERN_SCENE, 60000, 163)
    return case


CASE_BUILDERS = (
    case_workload,
    case_flat,
    case_hdr,
    case_same_cell,
    lambda entries: reset_case("reset_core", "core", entries),
    lambda entries: reset_case("reset_fabric", "fabric", entries),
    case_frame_skew,
    case_packet_cut,
    case_scale_change,
    case_bad_packets,
    case_reject_frames,
    case_skew_reject,
    case_grid_run,
    case_grid_words,
    case_dropped_packet,
    case_reset_send,
)


# =============================================================================
# Engine cases
# =============================================================================

# stripe 1 of the full frame and of the small frame
ENGINE_WIDE   = WIDE_STRIPES[1]
ENGINE_SMALL  = SMALL_STRIPES[1]
ENGINE_NARROW = TALL_STRIPES[0]
ENGINE_ODD    = model.Stripe(65, 2, 30, 2000)
ENGINE_EDGE   = model.Stripe(96, 32, 0, 4000)
ENGINE_PLAIN  = model.Stripe(100, 0, 0, 0)
ENGINE_TALL   = model.Stripe(64, 16, 16, 32)
ENGINE_BLACK  = model.Stripe(64, 0, 16, 0)

ENGINE_GRID_Y_STEP = 0x06
ENGINE_DETAIL_GAIN = 0x08


class EngineCase:
    """Items of the engine bench, with the register copy and grid that the model reads."""

    def __init__(self, name, entries, title):
        self.name = name
        self.entries = entries
        self.title = title
        self.lines = [f"entries {entries}", "level engine"]
        self.registers = model.engine_reset_registers(entries)
        self.blurred = None
        self.cycles = 0
        self.frames = 0
        self.pending_fill = None

    def comment(self, text):
        self.lines.append(f"# {text}")

    def write(self, address, value):
        model.engine_write(self.registers, self.entries, address, value)
        self.lines.append(f"write {address:02x} {value:05x}")
        self.cycles += 1

    def configure(self, cfg, stripe):
        """Every register, in the decoder's order."""
        values = (cfg.height, stripe.in_width, stripe.apron_left, stripe.apron_right, stripe.first_column,
                  cfg.grid_x_step, cfg.grid_y_step, cfg.grid_z_step, cfg.detail_gain)
        for address, value in enumerate(values):
            self.write(address, value)
        for index, value in enumerate(cfg.curve):
            self.write(model.ENGINE_CURVE_BASE + index, value)

    def grid(self, values):
        values = np.asarray(values, dtype=np.int64).ravel()
        self.lines.append("grid " + " ".join(f"{value:04x}" for value in values))

    def centres(self):
        self.grid(model.bin_centres(self.registers["grid_z_step"]))

    def blurred_grid(self):
        self.grid(self.blurred)

    def fill(self, value):
        self.lines.append(f"fill {value}")
        self.pending_fill = value

    def frame(self, kind, param, seed):
        cfg, stripe = model.engine_config(self.registers, self.entries)
        self.lines.append(f"frame {kind} {param} {seed}")
        x = stripe.first_column + np.arange(stripe.in_width)
        pixels = model.pattern(kind, param, seed, x[None, :], np.arange(cfg.height)[:, None])
        level1 = model.level1_gaussian(model.log_convert(pixels))
        sums, counts, _ = model.splat(level1, cfg, stripe)
        self.blurred, _, _ = model.blur_normalize(sums, counts, cfg.grid_z_step)
        self.cycles += (stripe.in_width + LINE_OVERHEAD) * (cfg.height + DRAIN_LINES)
        self.frames += 1
        self.pending_fill = None
        return cfg, stripe

    def cut(self, rows, columns, length):
        self.lines.append(f"cut {rows} {columns} {length}")
        self.registers = model.engine_reset_registers(self.entries)
        self.blurred = None

    def reset(self, length):
        self.lines.append(f"reset {length}")
        self.registers = model.engine_reset_registers(self.entries)

    def estimate(self):
        return self.cycles


def engine_config(entries, height, x_step, y_step, z_step, gain, gamma, top=1.0):
    return config(entries, (ENGINE_SMALL,) * 4, height, x_step, y_step, z_step, gain, gamma, top)


def engine_case_workload(entries):
    case = EngineCase("engine_workload", entries, "two full-width frames of a scene")
    cfg = config(entries, (ENGINE_WIDE,) * 4, WORKLOAD_LINES, 4369, 32768, 210, 320, 0.8)
    case.comment("frame 0 slices bin centres, frame 1 the blurred grid of frame 0")
    case.configure(cfg, ENGINE_WIDE)
    case.centres()
    case.frame(PATTERN_SCENE, 1500, 12)
    case.configure(cfg, ENGINE_WIDE)
    case.blurred_grid()
    case.frame(PATTERN_SCENE, 1500, 13)
    return case


def engine_case_flat(entries):
    case = EngineCase("engine_flat", entries, "flat frames at full scale and at mid grey")
    cfg = engine_config(entries, SMALL_HEIGHT, 4369, 3884, 190, 256, 1.0)
    for index, level in enumerate((0xFFFFF, 0xFFFFF, MID_GREY, MID_GREY)):
        case.configure(cfg, ENGINE_SMALL)
        if index == 0:
            case.centres()
        else:
            case.blurred_grid()
        case.frame(PATTERN_FLAT, level, 0)
    return case


def engine_case_hdr(entries):
    case = EngineCase("engine_hdr", entries, "deep shadows, clipped highlights and a random grid")
    boost = engine_config(entries, SMALL_HEIGHT, 32768, 32768, 300, 512, 0.45, top=0.85)
    lift = engine_config(entries, SMALL_HEIGHT, 32768, 32768, 300, 24, 0.35, top=1.15)
    steep = engine_config(entries, SMALL_HEIGHT, 21845, 32768, 1048575, 4095, 1.6)
    rng = np.random.default_rng(3)

    case.comment("frame 0: clipped pattern, detail gain 2.0, curve below white, bin centres")
    case.configure(boost, ENGINE_SMALL)
    case.centres()
    case.frame(PATTERN_CLIPPED, 0, 21)
    case.comment("frame 1: hdr pattern, curve above 24,575, blurred grid of frame 0")
    case.configure(lift, ENGINE_SMALL)
    case.blurred_grid()
    case.frame(PATTERN_HDR, 0, 22)
    case.comment("frame 2: noise, largest z step and detail gain, a random grid with both extremes")
    case.configure(steep, ENGINE_SMALL)
    values = rng.integers(0, 65536, model.GRID_CELLS)
    values[::7] = 0
    values[3::11] = 65535
    case.grid(values)
    case.frame(PATTERN_NOISE, 0, 23)
    return case


def engine_case_sizes(entries):
    case = EngineCase("engine_sizes", entries, "frame sizes and geometry changes")
    rng = np.random.default_rng(4)
    plan = (
        ("16 x 64, no left apron", ENGINE_NARROW, 16, 32768, 32768, 230, PATTERN_SCENE, 60000, "centres"),
        ("17 x 65, odd height and width, aprons of 2 and 30", ENGINE_ODD, 17, 21845, 4000, 333,
         PATTERN_SCENE, 90000, "centres"),
        (f"{DEEP_HEIGHT} x 64, row counters past 511, level-1 rows split across grid columns 1 and 2,"
         " grid rows 0 to 7 of a random grid", ENGINE_TALL, DEEP_HEIGHT, 32768, 32768, 260, PATTERN_RAMP, 64,
         "random"),
        ("18 x 64, blurred grid of the tall frame", ENGINE_TALL, 18, 32768, 32768, 260,
         PATTERN_SCENE, 60000, "blurred"),
        ("16 x 96 from frame column 4000, grid columns saturate at 15", ENGINE_EDGE, 16, 32768, 32768, 230,
         PATTERN_SCENE, 60000, "centres"),
        ("20 x 100 without aprons, z step 1, bin centres at 65,535", ENGINE_PLAIN, 20, 21845, 32768, 1,
         PATTERN_SCENE, 60000, "centres"),
        ("the same geometry, blurred grid", ENGINE_PLAIN, 20, 21845, 32768, 1, PATTERN_HDR, 0, "blurred"),
    )
    for index, (note, stripe, height, x_step, y_step, z_step, kind, param, grid) in enumerate(plan):
        cfg = config(entries, (stripe,) * 4, height, x_step, y_step, z_step, 300, 0.6)
        case.comment(f"frame {index}: {note}")
        case.configure(cfg, stripe)
        if grid == "centres":
            case.centres()
        elif grid == "blurred":
            case.blurred_grid()
        else:
            case.grid(rng.integers(0, 65536, model.GRID_CELLS))
        case.frame(kind, param, 31 + index)
    return case


def engine_case_reset(entries):
    case = EngineCase("engine_reset", entries, "core resets mid-line, in the drain lines and between frames")
    cfg = engine_config(entries, SMALL_HEIGHT, 32768, 32768, 230, 300, 0.7)
    other = engine_config(entries, SMALL_HEIGHT, 21845, 32768, 250, 200, 0.6)

    case.comment("frame 0 whole, frame 1 cut 30 pixels into line 6")
    case.configure(cfg, ENGINE_SMALL)
    case.centres()
    case.frame(PATTERN_SCENE, 60000, 41)
    case.configure(cfg, ENGINE_SMALL)
    case.blurred_grid()
    case.frame(PATTERN_SCENE, 60000, 42)
    case.cut(6, 30, 10)
    case.comment("frame 2 with the reset values of every register, bin centres of the reset z step")
    case.centres()
    case.frame(PATTERN_SCENE, 60000, 43)
    case.comment("frame 3 cut in its drain lines, once every pixel is in")
    case.configure(other, ENGINE_SMALL)
    case.centres()
    case.frame(PATTERN_HDR, 0, 44)
    case.cut(other.height, 0, 4)
    case.comment("frame 4, then a reset between frames with the next first pixel waiting")
    case.configure(other, ENGINE_SMALL)
    case.centres()
    case.frame(PATTERN_SCENE, 60000, 45)
    case.reset(10)
    case.comment("frame 5 cut in its second line, while the first slice fetches are out")
    case.configure(cfg, ENGINE_SMALL)
    case.centres()
    case.frame(PATTERN_SCENE, 60000, 46)
    case.cut(1, 10, 1)
    case.comment("frames 6 and 7 after the last reset")
    case.configure(other, ENGINE_SMALL)
    case.centres()
    case.frame(PATTERN_RAMP, 300, 47)
    case.configure(other, ENGINE_SMALL)
    case.blurred_grid()
    case.frame(PATTERN_SCENE, 60000, 48)
    return case


def engine_case_config(entries):
    case = EngineCase("engine_config", entries, "register writes and a cache filled in test mode")
    first = engine_config(entries, SMALL_HEIGHT, 32768, 32768, 230, 300, 0.7)
    wrong = config(entries, (ENGINE_ODD,) * 4, 40, 4369, 3884, 999, 4095, 0.2)
    rng = np.random.default_rng(6)

    case.comment("frame 0: every register written twice, the first time with other values")
    case.configure(wrong, ENGINE_ODD)
    case.configure(first, ENGINE_SMALL)
    case.centres()
    case.frame(PATTERN_SCENE, 60000, 51)
    case.comment("frame 1: detail gain, the curve's end entries and the y step alone")
    case.write(ENGINE_DETAIL_GAIN, 0)
    case.write(model.ENGINE_CURVE_BASE, 4000)
    case.write(model.ENGINE_CURVE_BASE + entries - 1, 65535)
    case.write(ENGINE_GRID_Y_STEP, 3884)
    case.centres()
    case.frame(PATTERN_SCENE, 60000, 52)
    case.comment("frame 2: a curve that falls and rises, written entry by entry in reverse")
    for index in reversed(range(entries)):
        case.write(model.ENGINE_CURVE_BASE + index, int(rng.integers(0, 65536)))
    case.blurred_grid()
    case.frame(PATTERN_NOISE, 0, 53)
    case.comment("frame 3: a ramp from black on bin centres, so that the base, which follows the")
    case.comment("expanded code, meets curve entries 2 to 5, while the last one written is the highest")
    black = config(entries, (ENGINE_BLACK,) * 4, SMALL_HEIGHT, 32768, 32768, 230, 256, 0.7)
    case.configure(black, ENGINE_BLACK)
    case.centres()
    case.frame(PATTERN_RAMP, 1, 55)
    case.comment("frame 4: the slice cache filled with 28,672 in test mode after the first line, so")
    case.comment("every word must take the fill, while the grid answers fetches with other values")
    case.configure(first, ENGINE_SMALL)
    case.grid(65535 - 4096 * (np.arange(model.GRID_CELLS) >> 6))
    case.fill(28672)
    case.frame(PATTERN_SCENE, 60000, 54)
    return case


ENGINE_CASE_BUILDERS = (
    engine_case_workload,
    engine_case_flat,
    engine_case_hdr,
    engine_case_sizes,
    engine_case_reset,
    engine_case_config,
)


# =============================================================================
# Scalar cross-check of the pixel path
# =============================================================================

def scalar_engine(pixels, cfg, stripe, grid):
    """Pixel path written pixel by pixel, to check the array code."""
    height, width = len(pixels), len(pixels[0])
    log_table = [int(v) for v in model.LOG_TABLE]
    exp_table = [int(v) for v in model.EXP_TABLE]

    def log_code(p):
        if p == 0:
            return 0
        e = p.bit_length() - 1
        m = (p << (19 - e)) & 0x7FFFF
        i, t = m >> 13, (m >> 6) & 127
        return (e << 11) + log_table[i] + (((log_table[i + 1] - log_table[i]) * t + 64) >> 7)

    y0 = [[log_code(p) for p in row] for row in pixels]
    h1, w1 = (height + 1) // 2, (width + 1) // 2
    w = model.BINOMIAL
    g1 = [[(sum(w[a + 2] * w[b + 2] * y0[min(max(2 * i + a, 0), height - 1)][min(max(2 * j + b, 0), width - 1)]
                for a in range(-2, 3) for b in range(-2, 3)) + 128) >> 8
           for j in range(w1)] for i in range(h1)]

    def g(i, j):
        return g1[min(max(i, 0), h1 - 1)][min(max(j, 0), w1 - 1)]

    def v(r, j):
        k = r // 2
        if r % 2 == 0:
            return g(k - 1, j) + 6 * g(k, j) + g(k + 1, j)
        return 4 * g(k, j) + 4 * g(k + 1, j)

    def e_value(r, c):
        m = c // 2
        vm = lambda index: v(r, min(max(index, 0), w1 - 1))
        s = vm(m - 1) + 6 * vm(m) + vm(m + 1) if c % 2 == 0 else 4 * vm(m) + 4 * vm(m + 1)
        return (s + 32) >> 6

    def position(coordinate, step, limit):
        value = min(max(coordinate * step + (step >> 1) - (1 << 19), 0), limit << 20)
        return value >> 20, (value >> 12) & 255

    def lerp(a, b, weight):
        return a + (((b - a) * weight + 128) >> 8)

    entries = len(cfg.curve)
    x_base = position(stripe.first_column + stripe.apron_left, cfg.grid_x_step, 15)[0]
    stages = {"expanded": [], "base": [], "tone": [], "tdata": []}
    for r in range(height):
        for name in stages:
            stages[name].append([])
        for c in range(stripe.apron_left, width - stripe.apron_right):
            e = e_value(r, c)
            lap = y0[r][c] - e
            ix, fx = position(stripe.first_column + c, cfg.grid_x_step, 15)
            ix1 = min(ix + 1, 15)
            ix, ix1 = min(max(ix, x_base), x_base + 5), min(max(ix1, x_base), x_base + 5)
            iy, fy = position(r, cfg.grid_y_step, 7)
            iy1 = min(iy + 1, 7)
            iz, fz = position(e, cfg.grid_z_step, 7)
            iz1 = min(iz + 1, 7)
            vz = []
            for z in (iz, iz1):
                vy = [lerp(int(grid[ix][y][z]), int(grid[ix1][y][z]), fx) for y in (iy, iy1)]
                vz.append(lerp(vy[0], vy[1], fy))
            base = lerp(vz[0], vz[1], fz)
            q = base * (entries - 1)
            idx, frac = q >> 16, (q >> 8) & 255
            idx1 = min(idx + 1, entries - 1)
            tone = cfg.curve[idx] + (((cfg.curve[idx1] - cfg.curve[idx]) * frac + 128) >> 8)
            y_out = min(max(tone + (e - base) + ((lap * cfg.detail_gain + 128) >> 8), 0), 24575)
            ex, f = y_out >> 11, y_out & 2047
            i, t = f >> 5, f & 31
            m = exp_table[i] + (((exp_table[i + 1] - exp_table[i]) * t + 16) >> 5)
            luma = min(4095, (m << ex) >> 12)
            gain = min(max((y_out - y0[r][c] + 16384 + 32) >> 6, -512), 511)
            for name, value in (("expanded", e), ("base", base), ("tone", y_out),
                                ("tdata", ((gain & 0x3FF) << 12) | luma)):
                stages[name][-1].append(value)

    sums = [0] * model.GRID_CELLS
    counts = [0] * model.GRID_CELLS
    for i in range(h1):
        for j in range(w1):
            if stripe.apron_left <= 2 * j < width - stripe.apron_right:
                x = min(15, ((stripe.first_column + 2 * j) * cfg.grid_x_step) >> 20)
                y = min(7, (2 * i * cfg.grid_y_step) >> 20)
                z = min(7, (g1[i][j] * cfg.grid_z_step) >> 20)
                sums[x << 6 | y << 3 | z] += g1[i][j]
                counts[x << 6 | y << 3 | z] += 1
    return stages, sums, counts


def scalar_blur(sums, counts, z_step):
    """Blur and normalization cell by cell."""
    s = {(x, y, z): sums[x << 6 | y << 3 | z] for x in range(16) for y in range(8) for z in range(8)}
    c = {(x, y, z): counts[x << 6 | y << 3 | z] for x in range(16) for y in range(8) for z in range(8)}
    for axis in range(3):
        def near(values, key, delta):
            moved = list(key)
            moved[axis] += delta
            return values.get(tuple(moved), 0)
        s = {key: (near(s, key, -1) + 2 * s[key] + near(s, key, 1) + 2) >> 2 for key in s}
        c = {key: near(c, key, -1) + 2 * c[key] + near(c, key, 1) for key in c}
    values = []
    for x in range(16):
        for y in range(8):
            for z in range(8):
                if c[x, y, z] == 0:
                    values.append(min(65535, ((2 * z + 1) << 19) // z_step))
                else:
                    values.append(min(65535, (s[x, y, z] * 64) // c[x, y, z]))
    return values


def check_scalar(entries):
    """Array and scalar pixel paths agree on small frames with odd sizes."""
    rng = np.random.default_rng(7)
    trials = (
        (model.Stripe(70, 6, 10, 36), 17, 21845, 4000, 333, PATTERN_SCENE, 90000),
        (model.Stripe(64, 0, 0, 0), 16, 32768, 32768, 1048575, PATTERN_HDR, 0),
        (model.Stripe(96, 32, 32, 900), 19, 4369, 3884, 1, PATTERN_CLIPPED, 0),
        (model.Stripe(65, 2, 30, 2000), 18, 32768, 32768, 205, PATTERN_NOISE, 0),
    )
    for number, (stripe, height, x_step, y_step, z_step, kind, param) in enumerate(trials):
        cfg = model.Config(height, (stripe,) * 4, x_step, y_step, z_step, int(rng.integers(0, 4096)),
                           tuple(int(v) for v in np.sort(rng.integers(0, 65536, entries))))
        grid = rng.integers(0, 65536, (16, 8, 8))
        columns = stripe.first_column + np.arange(stripe.in_width)
        pixels = model.pattern(kind, param, number, columns[None, :], np.arange(height)[:, None])
        pixels[0, :3] = (0, 1, 0xFFFFF)
        stages = model.engine_stages(pixels, cfg, stripe, grid)
        sums, counts, _ = model.splat(stages["level1"], cfg, stripe)
        scalar, scalar_sums, scalar_counts = scalar_engine(pixels.tolist(), cfg, stripe, grid.tolist())
        for name, values in scalar.items():
            if stages[name].tolist() != values:
                raise model.ModelError(f"scalar check {number}: {name} differs")
        if sums.ravel().tolist() != scalar_sums or counts.ravel().tolist() != scalar_counts:
            raise model.ModelError(f"scalar check {number}: splat differs")
        values, _, _ = model.blur_normalize(sums, counts, z_step)
        if values.ravel().tolist() != scalar_blur(scalar_sums, scalar_counts, z_step):
            raise model.ModelError(f"scalar check {number}: blur differs")
    return len(trials)


# =============================================================================
# Checks of each case
# =============================================================================

def frames_per_stream(block):
    return [len(outputs) for outputs in block.outputs]


def require(condition, message):
    if not condition:
        raise model.ModelError(message)


def uses_real_grid(block, index):
    """The frame slices a blurred grid, not bin centres."""
    record = block.frames[index]
    centres = model.bin_centres(record.config.grid_z_step)
    require(not record.centres, f"frame {index} expects bin centres")
    require(not np.array_equal(record.grid_values, centres), f"frame {index} slices bin centres")
    return record


def own_frames(block):
    """Seed of every released frame, which every stream must take from its own frame item."""
    seeds = []
    for record in block.frames:
        found = {source.seed if isinstance(source, model.FrameItem) else None for source in record.sources}
        require(len(found) == 1 and None not in found, f"frame {record.number} from frames {found}")
        seeds.append(found.pop())
    return seeds


def case_packets(case):
    """Configurations of the packets of a case that pass the field checks."""
    packets = []
    for line in case.lines:
        fields = line.split()
        if fields[0] == "packet":
            cfg = model.decode_fields([int(word, 16) for word in fields[2:]], case.entries)
            if cfg is not None:
                packets.append(cfg)
    return packets


def full_frame_splat(cfg, k, level):
    """Splat of stripe K of a whole flat frame of CFG."""
    stripe = cfg.stripes[k]
    pixels = np.full((cfg.height, stripe.in_width), level, dtype=np.int64)
    return model.splat(model.level1_gaussian(model.log_convert(pixels)), cfg, stripe)


def grid_reach(cfg):
    """Grid column and row of the last splatted sample of any stripe."""
    column = max(((stripe.first_column + ((stripe.in_width - stripe.apron_right - 1) & ~1)) * cfg.grid_x_step)
                 >> 20 for stripe in cfg.stripes)
    return column, (((cfg.height - 1) & ~1) * cfg.grid_y_step) >> 20


def check_case(case, blocks):
    name = case.name
    counts = [frames_per_stream(block) for block in blocks]
    errors = [block.errors for block in blocks]
    centres = [[record.centres for record in block.frames] for block in blocks]

    if name == "workload":
        require(counts == [[2, 2, 2, 2]], f"frames {counts}")
        require(centres == [[True, False]], f"bin centres {centres}")
        for index in (1,):
            uses_real_grid(blocks[0], index)
            record = blocks[0].frames[index]
            for k in range(4):
                stripe = record.config.stripes[k]
                item = [i for i in case_items(case, 0, k) if i.number == record.number][0]
                pixels = item.pixels().reshape(item.height, item.width)
                plain, _, _, _ = model.engine_frame(pixels, record.config, stripe,
                                                    model.bin_centres(record.config.grid_z_step))
                require(not np.array_equal(plain, blocks[0].outputs[k][index] & 0x3FFFFF),
                        f"frame {index} stream {k} equals the bin-centre output")
    elif name == "flat":
        require(counts == [[4, 4, 4, 4]], f"frames {counts}")
        require(centres == [[True, False, False, False]], f"bin centres {centres}")
        for index, level in ((1, 0xFFFFF), (3, MID_GREY)):
            record = uses_real_grid(blocks[0], index)
            code = int(model.log_convert(np.array([level]))[0])
            previous = blocks[0].frames[index - 1]
            cfg = previous.config
            z = min(7, (code * cfg.grid_z_step) >> 20)
            value = int(record.grid_values[0, 0, z])
            require(abs(value - code) <= 64, f"flat grid value {value} against code {code}")
    elif name == "hdr":
        require(counts == [[2, 2, 2, 2]], f"frames {counts}")
        require(centres == [[True, False]], f"bin centres {centres}")
        for k in range(4):
            beats = np.concatenate([frame.ravel() for frame in blocks[0].outputs[k]])
            luma = beats & 0xFFF
            gain = ((beats >> 12) & 0x3FF) - (((beats >> 12) & 0x200) << 1)
            require(luma.min() < 64 and luma.max() > 2048, f"luma range {luma.min()} {luma.max()}")
            require(gain.max() == model.GAIN_MAX and gain.min() < -16, f"gain range {gain.min()} {gain.max()}")
            require(luma.max() == 4095 or (luma == 4094).any(), "no full-scale luma")
    elif name == "same_cell":
        require(counts == [[3, 3, 3, 3]], f"frames {counts}")
        for index, same in ((0, True), (1, False), (2, True)):
            outputs = [blocks[0].outputs[k][index] for k in range(4)]
            identical = all(np.array_equal(outputs[0], other) for other in outputs[1:])
            require(identical == same, f"frame {index} identical {identical}")
    elif name in ("reset_core", "reset_fabric"):
        require(counts == [[1] * 4, [1] * 4, [2] * 4, [2] * 4], f"frames {counts}")
        require(errors == [0, 0, 0, 0], f"errors {errors}")
        require(all(frames[0] for frames in centres), "first frame after reset without bin centres")
        require(all(lines is not None and len(lines) == 2 for lines in blocks[0].cut_outputs),
                "two listed lines of the cut frame on every stream")
        if name == "reset_core":
            uses_real_grid(blocks[0], 1)
            require(blocks[0].frames[0].config.height == DEEP_HEIGHT, "no deep frame")
    elif name == "frame_skew":
        require(counts == [[1, 2, 2, 2], [2] * 4, [3] * 4], f"frames {counts}")
        require([block.frames[0].number for block in blocks[1:]] == [3, 1], "restart frame numbers")
        require([record.number for record in blocks[2].frames] == [1, 2, 0], "frames after the drop")
        require(blocks[1].frames[0].config.grid_z_step == 230, "restarted on the skipped packet")
        require(centres[2] == [True, False, False], "bin centres after the dropped packet")
        uses_real_grid(blocks[2], 2)
        require(errors == [0, 0, 0], f"errors {errors}")
    elif name == "packet_cut":
        require(counts == [[1] * 4, [1] * 4], f"frames {counts}")
        require(errors == [0, 0], f"errors {errors}")
    elif name == "scale_change":
        require(counts == [[10] * 4], f"frames {counts}")
        require(centres == [[True, False, True, False, False, True, True, False, True, False]],
                f"bin centres {centres}")
        for index in (1, 3, 4, 7):
            uses_real_grid(blocks[0], index)
    elif name == "bad_packets":
        frames = 1 + case.groups + 1
        require(counts == [[frames] * 4, [1] * 4], f"frames {counts}")
        require(blocks[0].rejected == case.bad_packets, f"rejected {blocks[0].rejected}")
        require(blocks[0].dropped == case.stray_beats, f"stray beats {blocks[0].dropped}")
        require(case.bad_packets + case.stray_beats > model.COUNTER_MAX, "count does not saturate")
        require(errors == [model.COUNTER_MAX, 1], f"errors {errors}")
        require(centres == [[True] + [False] * (frames - 1), [True]], "bin centres after a rejected packet")
    elif name == "reject_frames":
        require(counts == [[6] * 4], f"frames {counts}")
        require(errors == [case.bad_packets] and blocks[0].rejected == 3, f"errors {errors}")
        require([record.number for record in blocks[0].frames] == [0, 3, 0, 1, 2, 1], "released frames")
        require(own_frames(blocks[0]) == [131, 134, 135, 136, 137, 140], "a stripe from another frame")
        require(centres == [[True] + [False] * 5], f"bin centres {centres}")
    elif name == "skew_reject":
        require(counts == [[1] * 4, [2] * 4], f"frames {counts}")
        require(errors == [0, 1] and blocks[1].rejected == 1, f"errors {errors}")
        require([record.number for record in blocks[1].frames] == [3, 0], "released frames")
        require(own_frames(blocks[1]) == [144, 145], "a stripe from another frame")
        items = [case_items(case, 1, k) for k in range(4)]
        require(items[1][0].number == 1 and items[2][0].number == 2 and items[3][0].number == 2,
                "streams 2 and 3 not a frame ahead of stream 1 after the reset")
    elif name in ("grid_run", "grid_words"):
        packets = case_packets(case)
        rejected = [cfg for cfg in packets if not model.within_grid(cfg)]
        require(len(rejected) == case.bad_packets, "a packet rejected for another reason")
        require(counts == [[len(packets) - len(rejected)] * 4], f"frames {counts}")
        require(errors == [case.bad_packets], f"errors {errors}")
        released = blocks[0].frames[-1].config
        require(grid_reach(released) == (15, 7 if name == "grid_words" else 0), "released frame off the grid edge")
        if name == "grid_run":
            require(grid_reach(rejected[0])[0] > 15 and rejected[0].stripes[3].first_column == 480,
                    "no stripe beyond grid column 15")
            require(full_frame_splat(rejected[0], 0, MID_GREY)[2]["max_count"] > model.COUNTER_MAX,
                    "no run of 256 samples")
            record = uses_real_grid(blocks[0], 1)
            centres_edge = model.bin_centres(record.config.grid_z_step)[15]
            require(not np.array_equal(record.grid_values[15], centres_edge), "grid column 15 holds bin centres")
        else:
            require(grid_reach(rejected[0])[1] > 7 and grid_reach(rejected[-1]) == (15, 8),
                    "no frame beyond grid row 7 alone")
            corner = sum(full_frame_splat(rejected[0], k, 0xFFFFF)[0][15, 7, 7] for k in range(4))
            require(corner > model.WORD_MASK, f"corner cell sum {corner} fits its word")
    elif name == "dropped_packet":
        require(counts == [[2] * 4], f"frames {counts}")
        require(errors == [0], f"errors {errors}")
        require([record.number for record in blocks[0].frames] == [0, 2], "released frames")
        packets = case_packets(case)
        require(packets[1].geometry() != packets[0].geometry() == packets[2].geometry(), "geometry of the packets")
        require(centres == [[True, False]], f"bin centres {centres}")
        uses_real_grid(blocks[0], 1)
    elif name == "reset_send":
        require(counts == [[1] * 4, [1] * 4], f"frames {counts}")
        require(errors == [0, 0], f"errors {errors}")
        require(all(frames[0] for frames in centres), "first frame after reset without bin centres")
        require(all(lines is not None and len(lines) == 2 for lines in blocks[0].cut_outputs),
                "two listed lines of the cut frame on every stream")
    else:
        raise model.ModelError(f"no checks for {name}")


def replace_entry(cfg, entry):
    """The configuration with curve entry ENTRY set to the last entry's value, or to 0 if equal."""
    curve = list(cfg.curve)
    curve[entry] = curve[-1] if curve[entry] != curve[-1] else 0
    return model.Config(cfg.height, cfg.stripes, cfg.grid_x_step, cfg.grid_y_step, cfg.grid_z_step,
                        cfg.detail_gain, tuple(curve))


def check_engine_case(case, frames):
    """What each engine case must show in the model."""
    name = case.name
    outputs = [model.engine_frame_output(frame) for frame in frames]

    def signed_gains(beats):
        gain = (beats >> 12) & 0x3FF
        return gain - ((gain & 0x200) << 1)

    def centre_output(frame):
        plain = model.EngineFrame(frame.index, frame.config, frame.stripe,
                                  model.bin_centres(frame.config.grid_z_step), frame.pattern)
        return model.engine_frame_output(plain)[0]

    if name == "engine_workload":
        require(len(frames) == 2 and frames[0].stripe.in_width == 1024, "two frames of 1,024 columns")
        require(not np.array_equal(outputs[1][0], centre_output(frames[1])), "frame 1 equals bin centres")
    elif name == "engine_flat":
        require(len(frames) == 4, "four frames")
    elif name == "engine_hdr":
        beats = np.concatenate([output[0].ravel() for output in outputs])
        gain = signed_gains(beats)
        require(gain.max() == model.GAIN_MAX and gain.min() < -16, f"gain range {gain.min()} {gain.max()}")
        require(not np.array_equal(outputs[1][0], centre_output(frames[1])), "frame 1 equals bin centres")
    elif name == "engine_sizes":
        heights = [frame.config.height for frame in frames]
        require(DEEP_HEIGHT in heights, "no deep frame")
        deep = frames[heights.index(DEEP_HEIGHT)]
        columns = [(deep.stripe.first_column + 2 * j) * deep.config.grid_x_step >> 20
                   for j in range(deep.stripe.in_width // 2)
                   if deep.stripe.apron_left <= 2 * j < deep.stripe.in_width - deep.stripe.apron_right]
        require(len(set(columns)) > 1, "the deep frame's level-1 rows lie in one grid column")
        last_row = (DEEP_HEIGHT - 1) * deep.config.grid_y_step + (deep.config.grid_y_step >> 1) - (1 << 19)
        require(last_row >> 20 >= 7, "the deep frame does not reach grid row 7")
        edge = [frame for frame in frames if frame.stripe.first_column == ENGINE_EDGE.first_column]
        require(edge and (edge[0].stripe.first_column * edge[0].config.grid_x_step) >> 20 > 15,
                "no frame beyond grid column 15")
    elif name == "engine_reset":
        cuts = [frame for frame in frames if frame.cut is not None]
        require(len(cuts) == 3, "three cut frames")
        require([output[0] is not None for output in outputs if output[1] == []][:3] == [True, True, False],
                "listed lines of the cut frames")
        after = frames[frames.index(cuts[0]) + 1]
        require(after.config.height == model.RESET_HEIGHT and after.stripe.in_width == model.RESET_IN_WIDTH
                and after.config.curve == model.reset_curve(case.entries), "frame after the first cut")
    elif name == "engine_config":
        ramp = [frame for frame in frames if frame.stripe == ENGINE_BLACK][0]
        low = [entry for entry in range(2, 6) if not np.array_equal(outputs[ramp.index][0], model.engine_frame_output(
            model.EngineFrame(ramp.index, replace_entry(ramp.config, entry), ramp.stripe, ramp.grid,
                              ramp.pattern))[0])]
        require(low == list(range(2, 6)), f"the ramp reaches only curve entries {low} of 2 to 5")
        require(frames[0].config.grid_z_step == 230 and frames[0].config.height == SMALL_HEIGHT,
                "frame 0 keeps the first writes")
        filled = frames[-1]
        require(filled.fill is not None, "no filled frame")
        require(not np.array_equal(outputs[-1][0], model.engine_frame_output(
            model.EngineFrame(filled.index, filled.config, filled.stripe, filled.grid, filled.pattern))[0]),
            "the filled frame's output does not depend on the fill")
    else:
        raise model.ModelError(f"no checks for {name}")


def case_items(case, segment, k):
    _, segments, _, _ = model.parse_case("\n".join(case.lines))
    return [item for item in segments[segment][k] if isinstance(item, model.FrameItem)]


# =============================================================================
# Main
# =============================================================================

def package_entries():
    return model.package_entries(PACKAGE)


def main():
    parser = argparse.ArgumentParser(description="Generate tests/cases/*.case")
    parser.add_argument("--output", default=CASES, help="folder for the case files")
    arguments = parser.parse_args()

    entries = package_entries()
    trials = check_scalar(entries)
    print(f"scalar cross-check: {trials} frames agree")

    os.makedirs(arguments.output, exist_ok=True)
    figures = []
    print(f"{'case':<16} {'bytes':>7} {'segments':>8} {'frames':>14} {'errors':>10} {'cycles':>8}")
    for builder in CASE_BUILDERS:
        case = builder(entries)
        text = "\n".join(case.lines) + "\n"
        _, blocks, _, _ = model.run_case(text)
        check_case(case, blocks)
        expected = [model.format_item(item) for item in model.expected_items(blocks)]
        header = [
            f"# {case.name}.case: {case.title}",
            "# Generated by model/make_cases.py with TONE_CURVE_ENTRIES from rtl/portolan_pkg.sv.",
            "# Expected items come from model/portolan_model.py. Do not edit by hand.",
            f"# Estimated traffic: {case.estimate()} core cycles.",
        ]
        body = "\n".join(header + case.lines + expected) + "\n"
        path = os.path.join(arguments.output, f"{case.name}.case")
        with open(path, "w") as handle:
            handle.write(body)
        frames = "/".join(",".join(str(n) for n in frames_per_stream(block)) for block in blocks)
        errors = ",".join(str(block.errors) for block in blocks)
        print(f"{case.name:<16} {len(body):>7} {len(blocks):>8} {frames:>14} {errors:>10} {case.estimate():>8}")
        figures.append((case.name, blocks))

    print()
    print(f"{'engine case':<16} {'bytes':>7} {'frames':>6} {'lines':>6} {'flushes':>7} {'cycles':>8}")
    for builder in ENGINE_CASE_BUILDERS:
        case = builder(entries)
        text = "\n".join(case.lines) + "\n"
        _, frames, _ = model.parse_engine_case(text)
        check_engine_case(case, frames)
        items = model.engine_expected_items(frames)
        header = [
            f"# {case.name}.case: {case.title}",
            "# Generated by model/make_cases.py with TONE_CURVE_ENTRIES from rtl/portolan_pkg.sv.",
            "# Expected items come from model/portolan_model.py. Do not edit by hand.",
            f"# Estimated traffic: {case.estimate()} core cycles.",
        ]
        body = "\n".join(header + case.lines + [model.format_engine_item(item) for item in items]) + "\n"
        path = os.path.join(arguments.output, f"{case.name}.case")
        with open(path, "w") as handle:
            handle.write(body)
        lines = sum(item[0] == "expect" for item in items)
        flushes = sum(item[0] == "flush" for item in items)
        print(f"{case.name:<16} {len(body):>7} {len(frames):>6} {lines:>6} {flushes:>7} {case.estimate():>8}")

    print()
    print(f"{'case':<16} {'first CRC':>9} {'flushes':>8} {'flush sum':>10} {'blur sum':>11} {'blur count':>10}"
          f" {'luma':>10} {'gain':>10}")
    for name, blocks in figures:
        records = [record for block in blocks for record in block.frames]
        flushes = [flush for record in records for flush in record.flushes]
        first = model.line_crcs(blocks[0].outputs[0][0][:1])[0]
        beats = np.concatenate([frame.ravel() for block in blocks for outputs in block.outputs for frame in outputs])
        luma = beats & 0xFFF
        gain = ((beats >> 12) & 0x1FF) - ((beats >> 12) & 0x200)
        print(f"{name:<16}  {first:08x} {max(f['count'] for f in flushes):>8} "
              f"{max(f['max_sum'] for f in flushes):>10} {max(r.peak_sum for r in records):>11} "
              f"{max(r.peak_count for r in records):>10} {luma.min():>4}..{luma.max():<4} "
              f"{gain.min():>4}..{gain.max():<4}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except model.ModelError as error:
        print(f"ERROR: {error}")
        sys.exit(1)
