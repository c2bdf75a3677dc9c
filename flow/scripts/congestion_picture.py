#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_picture.py
# Global-route overflow over placement density, as PNG
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import struct
import sys
import zlib


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path, sizes, mark=None):
    die = None
    marked = []
    dbu = 1000.0
    cells = []
    macros = []
    blockages = []
    in_components = False
    in_blockages = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / dbu for n in numbers[:4]]
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                in_blockages = False
            elif in_blockages and "PLACEMENT" in line:
                numbers = [int(n) / dbu for n in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                blockages.append(tuple(numbers[:4]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = placed.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    continue
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
                (macros if height > 20.0 else cells).append(box)
                if mark and fnmatch.fnmatchcase(name, mark):
                    marked.append(box)
    if die is None:
        sys.exit(f"Error: no DIEAREA in {path}")
    if mark and not marked:
        sys.exit(f"Error: no component of {path} matches {mark}")
    return die, cells, macros, blockages, marked


def read_overflow(path):
    pattern = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    text = open(path).read()
    entries = [(int(m[0]), float(m[1]), float(m[2]), float(m[3]), float(m[4])) for m in pattern.findall(text)]
    listed = len(re.findall(r"violation type:", text))
    if listed != len(entries):
        sys.exit(f"Error: {path} has {listed} entries, {len(entries)} parsed")
    return entries


def write_png(path, width, height, rows, notes):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, text in notes:
            handle.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + text.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--mark", help="components whose names match, drawn in orange")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, cells, macros, blockages, marked = read_def(args.def_file, read_sizes(args.lef), args.mark)
    overflow = read_overflow(args.congestion)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = max(1, round((die[3] - die[1]) * scale))

    # Cell area over bins of about 20 um, from the placed standard cells
    bin_size = max(1, round(20.0 * scale))
    columns = width // bin_size + 1
    area = [[0.0] * columns for _ in range(height // bin_size + 1)]
    for lx, ly, ux, uy in cells:
        column = min(width - 1, int(((lx + ux) / 2 - die[0]) * scale)) // bin_size
        row = min(height - 1, int((die[3] - (ly + uy) / 2) * scale)) // bin_size
        area[row][column] += (ux - lx) * (uy - ly)
    bin_area = (bin_size / scale) ** 2

    image = []
    for row in range(height):
        line = bytearray()
        for column in range(width):
            density = min(1.0, area[row // bin_size][column // bin_size] / bin_area)
            level = int(255 - 220 * density)
            line += bytes((level, level, level))
        image.append(line)

    def fill(box, colour, outline_only=False, least=1):
        lx = max(0, int((box[0] - die[0]) * scale))
        ux = min(width - 1, max(int((box[2] - die[0]) * scale), lx + least - 1))
        top = max(0, int((die[3] - box[3]) * scale))
        bottom = min(height - 1, max(int((die[3] - box[1]) * scale), top + least - 1))
        for row in range(top, bottom + 1):
            for column in range(lx, ux + 1):
                edge = row in (top, bottom) or column in (lx, ux)
                if outline_only and not edge:
                    continue
                image[row][3 * column:3 * column + 3] = bytes(colour)

    # Placement blockages in green, macros in blue, overflowing gcell edges
    # in red, the worst darkest
    for box in blockages:
        fill(box, (200, 235, 200))
        fill(box, (60, 150, 60), outline_only=True)
    for box in macros:
        fill(box, (150, 190, 230))
        fill(box, (40, 80, 140), outline_only=True)
    for box in marked:
        fill(box, (255, 140, 0), least=3)
    # Each overflowing edge is also ringed, so that a single one shows
    ring = 8 / scale
    for tracks, lx, ly, ux, uy in overflow:
        fill((lx - ring, ly - ring, ux + ring, uy + ring), (220, 0, 0), outline_only=True)
    for tracks, lx, ly, ux, uy in sorted(overflow):
        shade = max(0, 200 - 40 * tracks)
        fill((lx, ly, ux, uy), (255, shade, shade), least=3)
    fill(die, (0, 0, 0), outline_only=True)

    # The picture names its generator and inputs, since it is committed
    notes = [("Software", "flow/scripts/congestion_picture.py"),
             ("Source", " ".join(os.path.basename(p) for p in (args.def_file, args.congestion)))]
    write_png(args.out, width, height, image, notes)
    print(f"{args.out}: {width} x {height} px, {len(cells)} cells, {len(macros)} macros, "
          f"{len(overflow)} edges, {sum(e[0] for e in overflow)} tracks over"
          + (f", {len(marked)} marked" if args.mark else ""))


if __name__ == "__main__":
    main()
