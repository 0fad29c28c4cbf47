#!/usr/bin/env python3
"""Map of one layer's current density use in one feeding of the grid current check, as a PNG."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grid_em  # noqa: E402

BIN_UM = 4.0
# use of the limit: up to this share, colour
SCALE = [(0.5, (170, 215, 170)), (1.0, (250, 200, 60)), (2.0, (230, 60, 40)), (float("inf"), (90, 0, 0))]
MACRO = (60, 90, 200)
MACRO_LINE = re.compile(r"^\s+- \S+ (RM_IHPSG13_\S+) .*\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)")


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) +
                           chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--currents", required=True, help="ir/NET.current.csv of the feeding")
    parser.add_argument("--net", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = grid_em.Layout(args.shapes)
    die = None
    macros = []
    sizes = macro_sizes(args.macro_lef)
    for line in Path(args.def_file).read_text().splitlines():
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (max(numbers[0::2]) / layout.dbu, max(numbers[1::2]) / layout.dbu)
        match = MACRO_LINE.match(line)
        if match:
            width, height = sizes[match.group(1)]
            if match.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(2)) / layout.dbu, int(match.group(3)) / layout.dbu
            macros.append((x, y, x + width, y + height))
    if die is None:
        raise SystemExit("no DIEAREA in %s" % args.def_file)

    columns, rows = int(die[0] / BIN_UM) + 1, int(die[1] / BIN_UM) + 1
    use = numpy.zeros((rows, columns))
    cache = {}
    for layer0, x0, y0, layer1, x1, y1, current in grid_em.read_currents(args.currents):
        if layer0 != args.layer or layer1 != args.layer:
            continue
        first = (round(x0 * layout.dbu), round(y0 * layout.dbu))
        second = (round(x1 * layout.dbu), round(y1 * layout.dbu))
        key = (layer0, first, second)
        if key not in cache:
            cache[key] = grid_em.segment_width(layout, args.net, layer0, first, second)[0] / layout.dbu
        share = current * 1e3 * args.scale / grid_em.wire_limit(layer0, cache[key])
        row = rows - 1 - int((y0 + y1) / 2 / BIN_UM)
        column = int((x0 + x1) / 2 / BIN_UM)
        use[row, column] = max(use[row, column], share)

    image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
    for left, bottom, right, top in macros:
        image[rows - 1 - int(top / BIN_UM):rows - int(bottom / BIN_UM), int(left / BIN_UM):int(right / BIN_UM) + 1] = \
            (215, 222, 245)
    lower = 0.0
    for upper, colour in SCALE:
        image[(use > lower) & (use <= upper)] = colour
        lower = upper
    for left, bottom, right, top in macros:
        for x in (left, right):
            image[rows - 1 - int(top / BIN_UM):rows - int(bottom / BIN_UM), min(int(x / BIN_UM), columns - 1)] = MACRO
        for y in (bottom, top):
            image[min(rows - 1 - int(y / BIN_UM), rows - 1), int(left / BIN_UM):int(right / BIN_UM) + 1] = MACRO
    write_png(args.output, image)
    print("%s: %s of %s, %d bins, %d over the limit, most %.2f times" % (
        args.output, args.layer, args.net, int((use > 0).sum()), int((use > 1).sum()), use.max()))


if __name__ == "__main__":
    sys.exit(main())
