#!/usr/bin/env python3
"""Picture of a layout with the cells of an ECO marked."""

import argparse
import fnmatch
import re
import struct
import sys
import zlib
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MACRO_SIZE = {"fakeram7_256x256": (67.24, 145.8), "fakeram_256x128": (31.6, 145.8),
              "fakeram7_256x32": (20.9, 76.8), "fakeram7_128x64": (33.4, 38.4)}


def fail(message):
    print(f"eco picture: FAIL, {message}")
    sys.exit(1)


def read_def(path, lef_sizes):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or not die or start < 0 or end < 0:
        fail(f"{path} has no units, die area or components section")
    scale = int(units.group(1))
    cells = []
    for line in text[start:end].split(";"):
        line = " ".join(line.split())
        if not line.startswith("- "):
            continue
        match = COMPONENT.match(line)
        if not match:
            if "UNPLACED" in line:
                continue
            fail(f"cannot read the component line '{line[:80]}'")
        name, master, _, x, y = match.groups()
        width, height = lef_sizes.get(master, (0.0, 0.0))
        cells.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, width, height))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    return (x0, y0, x1, y1), cells


def read_lef_sizes(paths):
    sizes = dict(MACRO_SIZE)
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--mark", action="append", default=[], help="instance name pattern of the ECO's cells")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"eco picture: reading {args.def_path}")
    (x0, y0, x1, y1), cells = read_def(args.def_path, read_lef_sizes(args.lef))
    scale = (args.width - 1) / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray([24, 24, 24] * args.width * height)

    # Draw a box in one colour, y upwards
    def box(left, bottom, right, top, colour):
        column0 = max(0, int((left - x0) * scale))
        column1 = min(args.width - 1, int((right - x0) * scale))
        row0 = max(0, int((y1 - top) * scale))
        row1 = min(height - 1, int((y1 - bottom) * scale))
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                offset = (row * args.width + column) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # Draw logic, then macros, then the marked cells on top
    marked = []
    for name, master, x, y, width, height_um in cells:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.mark):
            marked.append((x, y, width, height_um))
        elif master.startswith("fakeram"):
            box(x, y, x + width, y + height_um, (70, 70, 110))
        else:
            box(x, y, x + width, y + height_um, (110, 110, 110))
    if not marked:
        fail("no cell matches the marked patterns")
    for x, y, width, height_um in marked:
        box(x - 0.6, y - 0.6, x + width + 0.6, y + height_um + 0.6, (255, 70, 40))
    write_png(args.output, args.width, height, pixels)
    print(f"eco picture: {len(marked)} marked cells of {len(cells)}, written to {args.output}")


if __name__ == "__main__":
    main()
