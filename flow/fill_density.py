#!/usr/bin/env python3

import argparse
import multiprocessing
import os
import sys
import tempfile
import time

import klayout.db as db

# METAL FILL RULES
# The kit's deck takes Metal1 to Metal5 fill on datatype 22 and allows any shape of at least 1 um width whose
# bounding box stays within 5 um, at 0.42 um to other fill and to drawn metal, and 1 um to TRANS.
FILL_WIDTH = 1.0
FILL_SIZE = 5.0
FILL_SPACE = 0.42
METAL_KEEP = 0.42
TRANS_KEEP = 1.0
TRANS_KEEP_TOP = 4.9

# METAL FILL SETTINGS
# Free space is cut into pieces, first by lines across the routing direction, so that the gaps between parallel
# wires stay whole. Piece size and gap set the density in open areas. Metal2 and Metal3 take the largest pieces
# at the smallest gap (85% of open area), because their wires leave little room. Metal4 takes 69%, which makes
# up for what the critical wires keep clear, and Metal1 and Metal5 less, which keeps them clear of the maximum
# of 60% over the die.
METAL_LAYERS = {
    "Metal1": {"layer": 8, "cut": "vertical", "size": 5.0, "gap": 1.2, "macro": True},
    "Metal2": {"layer": 10, "cut": "horizontal", "size": 5.0, "gap": 0.42, "macro": True},
    "Metal3": {"layer": 30, "cut": "vertical", "size": 5.0, "gap": 0.42, "macro": True},
    "Metal4": {"layer": 50, "cut": "horizontal", "size": 5.0, "gap": 1.0, "macro": True},
    "Metal5": {"layer": 67, "cut": "vertical", "size": 3.0, "gap": 2.0, "macro": False},
}

# CRITICAL WIRES
# Fill keeps farther from the wires of the critical nets across the gap on their own layer, and off their
# footprint on the layers above and below. The list holds the clock nets, the nets near failing at the routed
# stage, and those of every path that a first fill, tied to ground, brought near failing.
CRITICAL_KEEP = 1.0
CRITICAL_KEEP_ADJACENT = 0.2

# TOP METAL AND ACTIV PATTERNS
# These layers take plain boxes, largest first, into what the earlier boxes left. Sizes, spacings and keep-out
# distances are in um.
TOP_LAYERS = {
    "TopMetal1": {"layer": 126, "boxes": [(10.0, 5.0), (5.0, 5.0)], "space": 3.0, "keep": 3.0},
    "TopMetal2": {"layer": 134, "boxes": [(5.0, 10.0), (5.0, 5.0)], "space": 3.0, "keep": 3.0},
}
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
DIE_OUTLINE = (189, 4)
PR_BOUNDARY = (189, 0)

# Activ fill goes only where no cell lies, and keeps the kit's filler distances to the front-end layers. The
# largest box stays below the 5 um maximum, which the deck tests by shrinking.
ACTIV_BOXES = [(4.0, 4.0), (2.0, 2.0), (1.0, 1.0)]
ACTIV_SPACE = 1.0
ACTIV_KEEP = {
    (1, 0): 0.6,     # Activ
    (5, 0): 1.2,     # GatPoly
    (6, 0): 1.2,     # Cont
    (31, 0): 1.1,    # NWell
    (32, 0): 1.1,    # nBuLay
    (26, 0): 1.1,    # TRANS
    (1, NOFILL_DATATYPE): 0.0,
}
CELL_KEEP = 0.5
EDGE_KEEP = 1.0
EDGE_KEEP_TOP = 2.5

MACRO_PREFIX = "RM_IHPSG13_"
OFFSETS = 4


def micron(value):
    return int(round(value * 1000))


def flat_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def die_region(layout, top):
    index = layout.find_layer(*DIE_OUTLINE)
    if index is None:
        sys.exit("the die outline is missing from the top cell")
    region = db.Region(top.shapes(index))
    region.merge()
    if region.is_empty():
        sys.exit("the die outline is missing from the top cell")
    return region


def macro_region(top):
    region = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(MACRO_PREFIX):
            region.insert(instance.bbox())
    region.merge()
    return region


def cell_region(layout, top):
    # Only the outlines of the placed cells count, not the die outline in the top cell itself.
    shapes = top.begin_shapes_rec(layout.find_layer(*DIE_OUTLINE))
    shapes.min_depth = 1
    shapes.max_depth = 1
    region = db.Region(shapes)
    region.merge()
    return region


def place_boxes(allowed, boxes, space, layer):
    scratch = db.Layout()
    scratch.dbu = 0.001
    top = scratch.create_cell("fill")
    index = scratch.layer(layer, FILL_DATATYPE)
    remaining = allowed
    placed = db.Region()
    for width, height in boxes:
        cell = scratch.create_cell(f"box_{width}_{height}")
        shape = db.Box(0, 0, micron(width), micron(height))
        cell.shapes(index).insert(shape)
        row_step = db.Vector(micron(width + space), 0)
        column_step = db.Vector(0, micron(height + space))
        margin = db.Vector(micron(space), micron(space))

        # A single raster misses free space that repeats at another pitch, such as the gap between the rails
        # of a row, so each box size is tried on a grid of raster origins in turn.
        for step_x in range(OFFSETS):
            for step_y in range(OFFSETS):
                origin = db.Point(row_step.x * step_x // OFFSETS, column_step.y * step_y // OFFSETS)
                raster = scratch.create_cell(f"raster_{width}_{height}_{step_x}_{step_y}")
                parts = db.Region()
                untouched = db.Region()
                raster.fill_region(remaining, cell.cell_index(), shape, row_step, column_step, origin, parts,
                                   margin, untouched)

                # fill_region cuts the margin only out of the free polygon that took a box. A neighbouring
                # polygon within the margin can then take a box in a later pass, so every placed box is cut out
                # of all that remains.
                boxes_here = db.Region(raster.begin_shapes_rec(index))
                remaining = (parts + untouched) - boxes_here.sized(micron(space))
                placed += boxes_here
    return placed


def stripes(box, vertical, pitch, gap):
    region = db.Region()
    if vertical:
        x = box.left - pitch
        while x < box.right + pitch:
            region.insert(db.Box(x + pitch - gap, box.bottom - pitch, x + pitch, box.top + pitch))
            x += pitch
    else:
        y = box.bottom - pitch
        while y < box.top + pitch:
            region.insert(db.Box(box.left - pitch, y + pitch - gap, box.right + pitch, y + pitch))
            y += pitch
    return region


def largest_rectangle(polygon, width):
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        for part in polygon.decompose_trapezoids(mode):
            box = part.bbox()
            if part.is_box() and box.width() >= width and box.height() >= width:
                if best is None or box.area() > best.area():
                    best = box
    return best


def rectangles_of(polygon, width, space):
    # Take the largest rectangle, then fill what stays clear of it, until no rectangle of full width is left.
    boxes = []
    taken = db.Region()
    pending = [polygon]
    while pending:
        box = largest_rectangle(pending.pop(), width)
        if box is None:
            continue
        boxes.append(box)
        taken.insert(box)
        # The opening only trims slivers, so that the next rectangle is found. It stays 1 nm short of half
        # the width, because a strip of exactly the fill width would vanish.
        rest = db.Region(polygon) - taken.sized(space)
        pending = list(rest.sized(1 - width // 2).sized(width // 2 - 1).each())
    return boxes


def piece_faults(pieces, width, space):
    faults = pieces.width_check(width).edges() + pieces.space_check(space).edges()
    return pieces.interacting(faults)


def critical_regions(path):
    regions = {name: db.Region() for name in METAL_LAYERS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in regions:
                sys.exit(f"{path}:{number}: unreadable line")
            regions[fields[0]].insert(db.Box(*[micron(float(value)) for value in fields[1:5]]))
    if all(region.is_empty() for region in regions.values()):
        sys.exit(f"{path}: no critical wires")
    return regions


def critical_keep(critical, name):
    names = list(METAL_LAYERS)
    index = names.index(name)
    keep = critical[name].sized(micron(CRITICAL_KEEP))
    for neighbour in names[max(index - 1, 0):index + 2]:
        if neighbour != name:
            keep += critical[neighbour].sized(micron(CRITICAL_KEEP_ADJACENT))
    return keep


def metal_fill(layout, top, name, critical):
    spec = METAL_LAYERS[name]
    number = spec["layer"]
    width = micron(FILL_WIDTH)
    space = micron(spec["gap"])
    die = die_region(layout, top)

    # FREE SPACE
    allowed = die.sized(-micron(EDGE_KEEP))
    blocked = db.Region()
    for datatype in (0, 2, 4, 29):
        blocked += flat_region(layout, top, number, datatype)
    blocked.merge()
    allowed -= blocked.sized(micron(METAL_KEEP))
    allowed -= flat_region(layout, top, number, NOFILL_DATATYPE)
    allowed -= flat_region(layout, top, *TRANS).sized(micron(TRANS_KEEP))
    allowed -= flat_region(layout, top, *NO_METAL_FILL)
    if spec["macro"]:
        allowed -= macro_region(top).sized(micron(METAL_KEEP))
    allowed -= critical_keep(critical, name)

    # CUT INTO PIECES
    size = micron(spec["size"])
    pitch = size + space
    across = spec["cut"] == "vertical"
    allowed -= stripes(die.bbox(), across, pitch, space)
    if across:
        long_parts = allowed.with_bbox_height(size + 1, None, False)
    else:
        long_parts = allowed.with_bbox_width(size + 1, None, False)
    pieces = (allowed - long_parts) + (long_parts - stripes(die.bbox(), not across, pitch, space))
    pieces = pieces.sized(-width // 2).sized(width // 2)

    # REPAIR
    # Opening the free space by half the fill width leaves steps narrower than 1 um across their diagonal,
    # and pieces that were joined by a narrow neck end up closer than the fill spacing. Those pieces are
    # redrawn as rectangles, largest first, each trimmed clear of the ones kept before it.
    faulty = piece_faults(pieces, width, micron(FILL_SPACE))
    pieces -= faulty
    candidates = []
    for polygon in faulty.each():
        candidates += rectangles_of(polygon, width, space)
    candidates.sort(key=lambda box: box.area(), reverse=True)
    bucket_size = micron(2 * FILL_SIZE)
    buckets = {}
    repaired = db.Region()
    for box in candidates:
        keys = [(x, y)
                for x in range((box.left - space) // bucket_size, (box.right + space) // bucket_size + 1)
                for y in range((box.bottom - space) // bucket_size, (box.top + space) // bucket_size + 1)]
        near = db.Region()
        for key in keys:
            for other in buckets.get(key, []):
                near.insert(other)
        if not near.is_empty():
            trimmed = db.Region(box) - near.sized(space)
            box = None
            for polygon in trimmed.each():
                candidate = largest_rectangle(polygon, width)
                if candidate is not None and (box is None or candidate.area() > box.area()):
                    box = candidate
            if box is None:
                continue
        repaired.insert(box)
        for x in range(box.left // bucket_size, box.right // bucket_size + 1):
            for y in range(box.bottom // bucket_size, box.top // bucket_size + 1):
                buckets.setdefault((x, y), []).append(box)
    pieces += repaired

    # Anything that still breaks a fill rule is dropped and counted.
    dropped = piece_faults(pieces, width, micron(FILL_SPACE))
    dropped += pieces.with_bbox_width(micron(FILL_SIZE) + 1, None, False)
    dropped += pieces.with_bbox_height(micron(FILL_SIZE) + 1, None, False)
    pieces -= dropped
    return pieces, faulty.count(), dropped.count()


def activ_fill(layout, top):
    die = die_region(layout, top)
    allowed = die.sized(-micron(EDGE_KEEP))
    allowed -= cell_region(layout, top).sized(micron(CELL_KEEP))
    for (layer, datatype), keep in ACTIV_KEEP.items():
        shapes = flat_region(layout, top, layer, datatype)
        if not shapes.is_empty():
            allowed -= shapes.sized(micron(keep))
    return place_boxes(allowed, ACTIV_BOXES, ACTIV_SPACE, 1)


def top_metal_fill(layout, top, name):
    spec = TOP_LAYERS[name]
    number = spec["layer"]
    allowed = die_region(layout, top).sized(-micron(EDGE_KEEP_TOP))
    blocked = db.Region()
    for datatype in (0, 2, 4, 29):
        blocked += flat_region(layout, top, number, datatype)
    blocked.merge()
    allowed -= blocked.sized(micron(spec["keep"]))
    allowed -= flat_region(layout, top, number, NOFILL_DATATYPE)
    allowed -= flat_region(layout, top, *TRANS).sized(micron(TRANS_KEEP_TOP))
    allowed -= flat_region(layout, top, *NO_METAL_FILL)
    return place_boxes(allowed, spec["boxes"], spec["space"], number)


def fill_one(job):
    name, source, folder, critical_path = job
    start = time.time()
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    repaired = dropped = 0
    if name == "Activ":
        number = 1
        placed = activ_fill(layout, top)
    elif name in TOP_LAYERS:
        number = TOP_LAYERS[name]["layer"]
        placed = top_metal_fill(layout, top, name)
    else:
        number = METAL_LAYERS[name]["layer"]
        placed, repaired, dropped = metal_fill(layout, top, name, critical_regions(critical_path))

    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    result_top.shapes(result.layer(number, FILL_DATATYPE)).insert(placed)
    path = os.path.join(folder, f"{name}.gds")
    result.write(path)
    area = placed.area() * layout.dbu * layout.dbu
    return name, placed.count(), area, repaired, dropped, time.time() - start, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--critical", required=True, help="wires of the critical nets, from the routed stage")
    parser.add_argument("--metal-only", action="store_true", help="fill Metal1 to Metal5 alone, for timing")
    parser.add_argument("--activ-from", help="filled GDS whose Activ fill is kept, for a metal-only change")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    die = die_region(layout, top)
    die_area = die.area() * layout.dbu * layout.dbu

    # FILL BY LAYER
    # The slowest layers go first, so that the pool ends with the quick ones.
    names = ["Metal2", "Activ", "Metal1", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    if args.metal_only:
        names = [name for name in names if name in METAL_LAYERS]
    if args.activ_from:
        names.remove("Activ")
    folder = tempfile.mkdtemp(prefix="fill_", dir=os.path.dirname(os.path.abspath(args.output)))
    with multiprocessing.Pool(min(args.threads, len(names))) as pool:
        results = pool.map(fill_one, [(name, args.input, folder, args.critical) for name in names])

    # MERGE INTO THE TOP CELL
    # The fill files hold a single cell named like the design's top, so reading them merges the shapes into it.
    for name, count, area, repaired, dropped, seconds, path in results:
        layout.read(path)
        os.remove(path)
        print(f"{name:10s} {count:9d} shapes  {100 * area / die_area:5.1f}% of the die added  "
              f"{repaired:6d} redrawn  {dropped:4d} dropped  {seconds:5.0f} s")
    os.rmdir(folder)
    if len(layout.top_cells()) != 1:
        sys.exit("merging the fill made a second top cell")

    # KEPT ACTIV FILL
    # A metal-only change keeps the base layers, so the Activ fill is copied shape for shape from the GDS that
    # it changes. The cells under it are the same, which the caller checks.
    if args.activ_from:
        base = db.Layout()
        base.read(args.activ_from)
        if base.dbu != layout.dbu or base.top_cell().name != top.name:
            sys.exit(f"{args.activ_from} has another top cell or unit")
        kept = db.Region(base.top_cell().begin_shapes_rec(base.layer(1, FILL_DATATYPE)))
        if kept.is_empty():
            sys.exit(f"{args.activ_from} has no Activ fill")
        top.shapes(layout.layer(1, FILL_DATATYPE)).insert(kept)
        print(f"{'Activ':10s} {kept.count():9d} shapes  {100 * kept.area() * layout.dbu ** 2 / die_area:5.1f}% of the "
              f"die kept from {args.activ_from}")

    # The L-shaped die outline is copied to the place-and-route boundary, which the density rules take as
    # the chip area. Without it they divide by the bounding box, notch included.
    boundary = layout.layer(*PR_BOUNDARY)
    top.shapes(boundary).insert(die)

    layout.write(args.output)
    print(f"{args.output}: die {die_area / 1e6:.4f} mm2")


if __name__ == "__main__":
    main()
