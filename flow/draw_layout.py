#!/usr/bin/env python3
"""Draw the placed block, or its global-route congestion, as a small PNG from the DEF."""

import argparse
import os
import re
import struct
import sys
import zlib

import numpy

UNIT_COLOURS = [
    (r"^g_lane\\?\[[0-3]\\?\]", (70, 160, 230)),
    (r"^g_lane\\?\[[4-7]\\?\]", (40, 110, 200)),
    (r"^u_slot_locator", (240, 200, 40)),
    (r"^u_line_aligner", (250, 140, 30)),
    (r"^u_line_assembler", (220, 70, 60)),
    (r"^u_fetch_queue", (240, 140, 180)),
    (r"^u_line_tags", (160, 100, 220)),
    (r"^u_translation", (60, 180, 110)),
    (r"^u_fill_master", (170, 110, 60)),
    (r"^u_config_unit|^u_memory_bist", (120, 200, 200)),
]
OTHER_COLOUR = (150, 150, 150)
MACRO_COLOUR = (95, 95, 105)
OUTLINE_COLOUR = (255, 255, 255)
BACKGROUND = (20, 20, 28)
ROW_COLOUR = (38, 38, 50)


# INPUTS

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = []
    components = []
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif stripped.startswith("COMPONENTS "):
                in_components = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 statement)
                statement = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, float(x) / units, float(y) / units, orient))
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return [(x / units, y / units) for x, y in die], components


def read_congestion(path):
    """Overflowing gcells of the router's congestion report, as (x1, y1, x2, y2, usage / capacity)."""
    cells = []
    capacity = usage = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and capacity is not None:
                box = [float(value) for value in match.groups()]
                cells.append((*box, usage / max(capacity, 1)))
                capacity = None
    return cells


# DRAWING

class Canvas:
    def __init__(self, width_um, height_um, pixels):
        self.scale = pixels / width_um
        self.height = int(round(height_um * self.scale)) + 1
        self.width = pixels + 1
        self.image = numpy.zeros((self.height, self.width, 3), dtype=numpy.float32)
        self.image[:] = BACKGROUND
        self.height_um = height_um

    def box(self, x1, y1, x2, y2, colour, alpha=1.0):
        left = int(x1 * self.scale)
        right = max(int(x2 * self.scale), left + 1)
        top = int((self.height_um - y2) * self.scale)
        bottom = max(int((self.height_um - y1) * self.scale), top + 1)
        area = self.image[top:bottom, left:right]
        area[:] = area * (1.0 - alpha) + numpy.array(colour, dtype=numpy.float32) * alpha

    def outline(self, points, colour):
        for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
            self.box(min(x1, x2), min(y1, y2), max(x1, x2) + 1.0 / self.scale, max(y1, y2) + 1.0 / self.scale,
                     colour)

    def write_png(self, path):
        pixels = numpy.clip(self.image, 0, 255).astype(numpy.uint8)
        raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def unit_colour(name):
    for pattern, colour in UNIT_COLOURS:
        if re.match(pattern, name):
            return colour
    return OTHER_COLOUR


def heat_colour(ratio):
    """Yellow at full use, through orange to red at twice the capacity and more."""
    level = min(max(ratio - 1.0, 0.0), 1.0)
    return (255, int(230 - 200 * level), 40)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", help="router congestion report; draws overflow instead of units")
    parser.add_argument("--width", type=int, default=640, help="image width in pixels")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", name) for name in
             sorted(os.listdir(os.path.join(kit, "sg13g2_sram", "lef"))) if name.endswith(".lef")]
    sizes = read_lef_sizes(lefs)
    die, components = read_def(arguments.def_path)
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    canvas = Canvas(width, height, arguments.width)
    canvas.box(0, 0, width, height, BACKGROUND)

    # Fill the L with the row colour by drawing it as two rectangles.
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    inner_x, inner_y = xs[1], ys[1]
    canvas.box(0, 0, width, inner_y, ROW_COLOUR)
    canvas.box(0, inner_y, inner_x, height, ROW_COLOUR)

    cells = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if master.startswith("RM_"):
            canvas.box(x, y, x + cell_width, y + cell_height, MACRO_COLOUR)
            # The pin edge is drawn brighter: south in R0 and MY, north when mirrored about x.
            edge = y + cell_height - 4.0 if orient in ("FS", "S") else y
            canvas.box(x, edge, x + cell_width, edge + 4.0, (200, 200, 210))
        elif arguments.congestion is None and "FILL" not in master and "decap" not in master:
            canvas.box(x, y, x + cell_width, y + cell_height, unit_colour(name), alpha=0.85)
            cells += 1

    if arguments.congestion:
        overflow = read_congestion(arguments.congestion)
        for x1, y1, x2, y2, ratio in overflow:
            canvas.box(x1, y1, x2, y2, heat_colour(ratio))
        print(f"{len(overflow)} overflowing gcells drawn")
    else:
        print(f"{cells} cells drawn")

    canvas.outline(die, OUTLINE_COLOUR)
    canvas.write_png(arguments.output)
    print(f"wrote {arguments.output} ({os.path.getsize(arguments.output) // 1024} KB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
