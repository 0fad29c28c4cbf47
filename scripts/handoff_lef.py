#!/usr/bin/env python3
"""Redraw the obstructions of the block's LEF abstract over its L outline, with the pins left open."""

import argparse
import re
import sys

import klayout.db as db

OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
GDS_DATATYPES = (0, 2, 22)  # drawn, pin and fill
EDGE_REACH = 1.0            # a pin this close to the outline is reached from outside, across the gap


def read_spacing(tech_lef):
    # The largest spacing that a layer asks for, from a plain rule or its spacing table
    spacing = {}
    layer = None
    in_table = False
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif layer and words[0] == "SPACING":
            spacing[layer] = max(spacing.get(layer, 0.0), float(words[1]))
        elif layer and words[0] == "SPACINGTABLE":
            in_table = True
        elif layer and in_table and words[0] == "WIDTH":
            spacing[layer] = max([spacing.get(layer, 0.0)] + [float(value) for value in words[2:]])
        elif words[0] == "END" and words[1:2] == [layer]:
            layer = None
        if in_table and ";" in line:
            in_table = False
    return spacing


def read_outline(path):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", open(path).read())]
    if len(numbers) < 8 or len(numbers) % 2:
        raise ValueError(f"{path} holds no polygon")
    return list(zip(numbers[0::2], numbers[1::2]))


def pin_shapes(lines):
    # {layer: [(x1, y1, x2, y2), ...]} of every PIN's ports, in microns
    shapes = {}
    in_pin = False
    layer = None
    for line in lines:
        words = line.split()
        if line.startswith("  PIN "):
            in_pin = True
        elif in_pin and line.startswith("  END "):
            in_pin = False
        elif in_pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_pin and words[:1] == ["RECT"]:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif in_pin and words[:1] == ["POLYGON"]:
            raise ValueError("pin polygons are not handled")
    return shapes


def microns(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def opening(box, spacing, outline, dbu):
    # The pin's box grown by the layer's spacing, and stretched to the outline when the pin stands next to it.
    x1, y1, x2, y2 = box
    grown = [x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing]
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and min(ay, by) <= y1 and y2 <= max(ay, by):
            if 0 <= ax - x2 <= EDGE_REACH:
                grown[2] = ax + spacing
            if 0 <= x1 - ax <= EDGE_REACH:
                grown[0] = ax - spacing
        if ay == by and min(ax, bx) <= x1 and x2 <= max(ax, bx):
            if 0 <= ay - y2 <= EDGE_REACH:
                grown[3] = ay + spacing
            if 0 <= y1 - ay <= EDGE_REACH:
                grown[1] = ay - spacing
    return db.Box(*[round(value / dbu) for value in grown])


def metal_near(layout, cell, layer, area):
    # The block's own metal of one layer inside an area, flattened, read only around each piece of the area
    found = db.Region()
    for datatype in GDS_DATATYPES:
        index = layout.find_layer(GDS_LAYERS[layer], datatype)
        if index is None:
            continue
        for polygon in area.each():
            found += db.Region(cell.begin_shapes_rec_touching(index, polygon.bbox())) & db.Region(polygon)
    found.merge()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF abstract as the layout tool wrote it")
    parser.add_argument("--outline", required=True, help="file with the corner points of the die, in microns")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers' spacing")
    parser.add_argument("--gds", required=True, help="filled GDS of the same layout")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    dbu = 0.001
    lines = open(arguments.abstract).read().split("\n")
    outline = read_outline(arguments.outline)
    spacing = read_spacing(arguments.tech)
    shapes = pin_shapes(lines)
    die = db.Region(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in outline]))
    layout = db.Layout()
    layout.read(arguments.gds)
    if abs(layout.dbu - dbu) > 1e-9 or len(layout.top_cells()) != 1:
        raise ValueError(f"{arguments.gds} has another database unit or more than one top cell")
    top = layout.top_cells()[0]

    # OBSTRUCTIONS
    section = ["  OBS"]
    section.append("    LAYER OVERLAP ;")
    section.append("      POLYGON " + " ".join(f"{microns(x)} {microns(y)}" for x, y in outline) + " ;")
    for layer in OBSTRUCTED_LAYERS:
        openings = db.Region()
        pins = db.Region()
        for box in shapes.get(layer, []):
            openings.insert(opening(box, spacing[layer], outline, dbu))
            pins.insert(db.Box(*[round(value / dbu) for value in box]))
        openings &= die

        # An opening is wider than the least spacing, so other nets' wires and fill can stand inside it. They are
        # obstructed again, because the chip's router would take the opening as free.
        foreign = metal_near(layout, top, layer, openings).not_interacting(pins)
        blocked = (die - openings) + foreign
        blocked.merge()
        section.append(f"    LAYER {layer} ;")
        for polygon in blocked.each():
            for piece in polygon.decompose_trapezoids():
                box = piece.bbox()
                if piece.num_points() != 4 or piece.area() != box.area():
                    raise ValueError(f"{layer} obstruction is not rectilinear at {box}")
                corners = [box.left, box.bottom, box.right, box.top]
                section.append("      RECT " + " ".join(microns(value * dbu) for value in corners) + " ;")
    section.append("  END")

    # The old section runs from '  OBS' to the first '  END' after it, and a new one goes before the macro's end.
    macro = next(line.split()[1] for line in lines if line.startswith("MACRO "))
    macro_end = lines.index(f"END {macro}")
    if "  OBS" in lines:
        start = lines.index("  OBS")
        stop = lines.index("  END", start)
        lines[start:stop + 1] = section
    else:
        lines[macro_end:macro_end] = section
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    counts = {layer: len(boxes) for layer, boxes in sorted(shapes.items())}
    print(f"abstract: pins on {counts}, obstructions on {len(OBSTRUCTED_LAYERS)} layers over the outline")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, StopIteration, IndexError, RuntimeError) as error:
        print(f"abstract could not be written: {error!r}")
        sys.exit(1)
