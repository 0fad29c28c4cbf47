#!/usr/bin/env python3
"""Compare the block's LEF abstract, as the router read it back, with the final layout and the hand-off GDS."""

import argparse
import sys
from collections import Counter, defaultdict

import klayout.db as db

DBU = 0.001
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126,
              "TopMetal2": 134}
DRAWN_DATATYPES = (0, 2)
FILL_DATATYPE = 22
LABEL_DATATYPE = 25
EDGE_REACH = 1.0            # a signal pin stands at most this far inside its edge
OPENING_REACH = 2.0         # an unobstructed point lies at most this far from a pin of its layer
SUPPLY_PINS_PER_EDGE = 5


class ReadbackError(Exception):
    pass


def units(value):
    return round(float(value) / DBU)


def box_of(values):
    return db.Box(*[units(value) for value in values])


def read_readback(path):
    # {"lef": {...}, "def": {...}} with the outline, the pins and the obstructions in database units
    sides = {source: {"pins": defaultdict(list), "directions": {}, "uses": {}, "obstructions": defaultdict(list)}
             for source in ("lef", "def")}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) < 2 or words[0] not in sides:
                raise ReadbackError(f"{path}:{number}: cannot read '{line.strip()}'")
            side = sides[words[0]]
            kind = words[1]
            if kind == "size" and len(words) == 4:
                side["size"] = (units(words[2]), units(words[3]))
            elif kind == "origin" and len(words) == 4:
                side["origin"] = (units(words[2]), units(words[3]))
            elif kind == "die" and len(words) >= 10 and len(words) % 2 == 0:
                values = [units(value) for value in words[2:]]
                side["outline"] = db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])])
            elif kind == "obstruction" and len(words) == 7:
                side["obstructions"][words[2]].append(box_of(words[3:7]))
            elif kind == "pin" and len(words) == 10:
                name = words[2]
                side["directions"][name] = words[3]
                side["uses"][name] = words[4]
                side["pins"][name].append((words[5], box_of(words[6:10])))
            else:
                raise ReadbackError(f"{path}:{number}: cannot read '{line.strip()}'")
    for source in ("lef", "def"):
        if not sides[source]["pins"]:
            raise ReadbackError(f"{path}: no {source} pins")
    if "outline" not in sides["def"] or "size" not in sides["lef"]:
        raise ReadbackError(f"{path}: outline or macro size missing")
    return sides["lef"], sides["def"]


def outline_edges(outline):
    # (name, start, end) of every edge, named by the bounding box side it lies on, else as a notch edge
    box = outline.bbox()
    points = list(outline.each_point_hull())
    edges = []
    for start, end in zip(points, points[1:] + points[:1]):
        if start.x == end.x:
            name = {box.left: "west", box.right: "east"}.get(start.x, "notch west")
        else:
            name = {box.bottom: "south", box.top: "north"}.get(start.y, "notch floor")
        edges.append((name, start, end))
    return edges


def distance_to_edge(box, start, end):
    # Distance from a box to an axis-parallel segment, in database units
    segment = db.Box(start, end)
    dx = max(segment.left - box.right, box.left - segment.right, 0)
    dy = max(segment.bottom - box.top, box.bottom - segment.top, 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def pin_side(box, edges):
    name, start, end = min(edges, key=lambda edge: distance_to_edge(box, edge[1], edge[2]))
    return name, distance_to_edge(box, start, end), start.x == end.x


def load_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "cdu":
        raise ReadbackError(f"{path}: top cells {[cell.name for cell in tops]}, expected cdu alone")
    if abs(layout.dbu - DBU) > 1e-9:
        raise ReadbackError(f"{path}: database unit {layout.dbu}, expected {DBU}")
    return layout, tops[0]


def shapes_in(layout, cell, layer, datatype, area):
    # The shapes of one layer inside an area, flattened, read only around each piece of the area
    index = layout.find_layer(layer, datatype)
    found = db.Region()
    if index is None:
        return found
    for polygon in area.each():
        pieces = db.Region(cell.begin_shapes_rec_touching(index, polygon.bbox()))
        found += pieces & db.Region(polygon)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("readback", help="file written by scripts/lef_readback.tcl")
    parser.add_argument("--gds", required=True, help="hand-off GDS")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lef, layout_pins = read_readback(arguments.readback)
    lines = []
    failures = 0

    def check(name, passed, detail):
        nonlocal failures
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        failures += 0 if passed else 1

    # OUTLINE
    outline = layout_pins["outline"]
    die = db.Region(outline)
    bbox = outline.bbox()
    check("size", lef["size"] == (bbox.width(), bbox.height()) and bbox.left == 0 and bbox.bottom == 0,
          f"LEF {lef['size'][0] * DBU:.3f} x {lef['size'][1] * DBU:.3f} um, layout box {bbox.width() * DBU:.3f} x "
          f"{bbox.height() * DBU:.3f} um at ({bbox.left * DBU:.3f}, {bbox.bottom * DBU:.3f})")
    check("origin", lef.get("origin") == (0, 0), f"LEF origin {lef.get('origin')}")
    overlap = db.Region()
    for box in lef["obstructions"].get("OVERLAP", []):
        overlap.insert(box)
    overlap.merge()
    check("L outline", (overlap ^ die).is_empty() and outline.num_points_hull() == 6,
          f"OVERLAP obstruction of {overlap.area() * DBU * DBU / 1e6:.4f} mm2, layout outline of "
          f"{die.area() * DBU * DBU / 1e6:.4f} mm2 with {outline.num_points_hull()} corners")

    # PINS
    edges = outline_edges(outline)
    lef_names = set(lef["pins"])
    layout_names = set(layout_pins["pins"])
    check("pin names", lef_names == layout_names,
          f"{len(lef_names)} in the LEF, {len(layout_names)} in the layout"
          + (f", LEF only {sorted(lef_names - layout_names)[:5]}" if lef_names - layout_names else "")
          + (f", layout only {sorted(layout_names - lef_names)[:5]}" if layout_names - lef_names else ""))
    moved = []
    retyped = []
    for name in sorted(lef_names & layout_names):
        if sorted(lef["pins"][name]) != sorted(layout_pins["pins"][name]):
            moved.append(name)
        if (lef["directions"][name], lef["uses"][name]) != (layout_pins["directions"][name],
                                                            layout_pins["uses"][name]):
            retyped.append(name)
    check("pin shapes", not moved, f"layer and rectangles equal for {len(lef_names & layout_names) - len(moved)} pins"
          + (f", differ for {len(moved)}: {', '.join(moved[:5])}" if moved else ""))
    check("pin direction and use", not retyped,
          "equal for every pin" if not retyped else f"differ for {len(retyped)}: {', '.join(retyped[:5])}")

    signal_sides = Counter()
    misplaced = []
    for name in sorted(lef_names):
        if lef["uses"][name] != "SIGNAL":
            continue
        for layer, box in lef["pins"][name]:
            side, distance, vertical = pin_side(box, edges)
            layout_side = [pin_side(other, edges)[0] for _, other in layout_pins["pins"].get(name, [])]
            signal_sides[(side, layer)] += 1
            expected_layer = "Metal3" if vertical else "Metal4"
            if distance > units(EDGE_REACH) or layer != expected_layer or side not in layout_side:
                misplaced.append(f"{name} on {layer}, {distance * DBU:.3f} um from the {side} edge")
    check("signal pin sides", not misplaced,
          ", ".join(f"{count} on the {side} edge in {layer}" for (side, layer), count in sorted(signal_sides.items()))
          + (f"; wrong for {len(misplaced)}: {'; '.join(misplaced[:5])}" if misplaced else ""))

    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        taps = lef["pins"].get(rail, [])
        per_side = Counter(pin_side(box, edges)[0] for layer, box in taps)
        layers = {layer for layer, box in taps}
        passed = (lef["uses"].get(rail) == use and layers == {"TopMetal1"}
                  and per_side == Counter({"south": SUPPLY_PINS_PER_EDGE, "west": SUPPLY_PINS_PER_EDGE}))
        check(f"supply pins {rail}", passed,
              f"use {lef['uses'].get(rail)}, layers {sorted(layers)}, "
              + ", ".join(f"{count} nearest the {side} edge" for side, count in sorted(per_side.items())))

    # OBSTRUCTIONS AGAINST THE LAYOUT
    layout, top = load_gds(arguments.gds)
    for layer in OBSTRUCTED_LAYERS:
        blocked = db.Region()
        for box in lef["obstructions"].get(layer, []):
            blocked.insert(box)
        blocked.merge()
        pins = db.Region()
        for name, shapes in layout_pins["pins"].items():
            for pin_layer, box in shapes:
                if pin_layer == layer:
                    pins.insert(box)
        pins.merge()
        open_area = die - blocked
        outside = blocked - die
        covered = blocked & pins
        far = open_area - pins.sized(units(OPENING_REACH))
        drawn = db.Region()
        for datatype in DRAWN_DATATYPES:
            drawn += shapes_in(layout, top, GDS_LAYERS[layer], datatype, open_area)
        drawn.merge()
        stray = drawn.not_interacting(pins)
        fill = shapes_in(layout, top, GDS_LAYERS[layer], FILL_DATATYPE, open_area)
        fill.merge()
        passed = outside.is_empty() and covered.is_empty() and far.is_empty() and stray.is_empty() \
            and fill.is_empty() and not blocked.is_empty()
        detail = (f"{blocked.area() * DBU * DBU / 1e6:.4f} mm2 obstructed, {open_area.area() * DBU * DBU:.1f} um2 "
                  f"open in {open_area.count()} openings; outside the L {outside.area() * DBU * DBU:.1f} um2, "
                  f"over pins {covered.area() * DBU * DBU:.2f} um2, open beyond {OPENING_REACH} um of a pin "
                  f"{far.area() * DBU * DBU:.2f} um2, GDS metal in openings apart from the pins' own "
                  f"{stray.count()} shapes, fill in openings {fill.count()} shapes")
        if not stray.is_empty():
            detail += f" (first at {stray.bbox().left * DBU:.3f}, {stray.bbox().bottom * DBU:.3f})"
        check(f"obstruction {layer}", passed, detail)

    # PIN LABELS IN THE GDS
    labels = defaultdict(list)
    for layer in ("Metal3", "Metal4", "TopMetal1"):
        index = layout.find_layer(GDS_LAYERS[layer], LABEL_DATATYPE)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels[shape.text.string].append((layer, shape.text.trans.disp))
    unlabelled = []
    for name, shapes in lef["pins"].items():
        for layer, box in shapes:
            if not any(label_layer == layer and box.contains(db.Point(point.x, point.y))
                       for label_layer, point in labels.get(name, [])):
                unlabelled.append(f"{name} at {box.left * DBU:.3f}, {box.bottom * DBU:.3f}")
    shape_count = sum(len(shapes) for shapes in lef["pins"].values())
    check("GDS pin labels", not unlabelled,
          f"{shape_count - len(unlabelled)} of {shape_count} pin shapes carry a label of their name"
          + (f"; missing on {'; '.join(unlabelled[:5])}" if unlabelled else ""))

    # TopMetal2 is left to the chip in the LEF, so its GDS content is only reported.
    index = layout.find_layer(GDS_LAYERS["TopMetal2"], FILL_DATATYPE)
    top_fill = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    lines.append(f"NOTE  TopMetal2: free in the LEF; the GDS holds fill over "
                 f"{100 * (top_fill & die).area() / die.area():.1f}% of the outline")

    lines.append(f"LEF {'PASS' if failures == 0 else 'FAIL'}: {failures} of "
                 f"{sum(1 for line in lines if line[:4] in ('PASS', 'FAIL'))} checks failed")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ReadbackError, RuntimeError, KeyError, ValueError) as error:
        print(f"LEF FAIL: the check could not run: {error!r}")
        sys.exit(2)
