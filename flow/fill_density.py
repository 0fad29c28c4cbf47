#!/usr/bin/env python3

import argparse
import multiprocessing
import os
import sys
import tempfile
import time

import klayout.db as db

# FILL PATTERNS
# Each layer takes its boxes in turn, largest first, into what the earlier boxes left. Sizes, spacings and
# keep-out distances are in um. Boxes stay within the kit's filler sizes (from the 1 x 1 um that its own Metal
# filler draws up to the 5 um maximum on Metal1 to Metal5, 5 to 10 um on the top metals), and keep at least the
# filler's spacing to drawn shapes (0.42 um, 3 um on the top metals).
METAL_LAYERS = {
    "Metal1": {"layer": 8, "boxes": [(5.0, 2.0), (2.0, 2.0), (1.0, 1.0)], "space": 0.6, "keep": 0.45, "macro": True},
    "Metal2": {"layer": 10, "boxes": [(5.0, 2.0), (2.0, 2.0), (1.0, 1.0)], "space": 0.6, "keep": 0.45, "macro": True},
    "Metal3": {"layer": 30, "boxes": [(2.0, 5.0), (2.0, 2.0), (1.0, 1.0)], "space": 0.6, "keep": 0.45, "macro": True},
    "Metal4": {"layer": 50, "boxes": [(5.0, 2.0), (2.0, 2.0), (1.0, 1.0)], "space": 0.6, "keep": 0.45, "macro": True},
    "Metal5": {"layer": 67, "boxes": [(2.0, 5.0), (2.0, 2.0), (1.0, 1.0)], "space": 0.6, "keep": 0.45, "macro": False},
    "TopMetal1": {"layer": 126, "boxes": [(10.0, 5.0), (5.0, 5.0)], "space": 3.0, "keep": 3.0, "macro": False},
    "TopMetal2": {"layer": 134, "boxes": [(5.0, 10.0), (5.0, 5.0)], "space": 3.0, "keep": 3.0, "macro": False},
}
TRANS = (26, 0)
TRANS_KEEP = 1.0
NO_METAL_FILL = (160, 0)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
DIE_OUTLINE = (189, 4)
PR_BOUNDARY = (189, 0)

# Activ fill goes only where no cell lies, and keeps the kit's filler distances to the front-end layers.
ACTIV_BOX = (2.0, 2.0)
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
    index = layout.find_layer(*DIE_OUTLINE)
    region = db.Region()
    for instance in top.each_inst():
        outline = instance.cell.shapes(index)
        if outline.is_empty():
            continue
        cell_shapes = db.Region(outline)
        cell_shapes.transform(instance.cplx_trans)
        region += cell_shapes
    region.merge()
    return region


def place_boxes(allowed, boxes, space, layer):
    scratch = db.Layout()
    scratch.dbu = 0.001
    top = scratch.create_cell("fill")
    index = scratch.layer(layer, FILL_DATATYPE)
    remaining = allowed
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
                parts = db.Region()
                untouched = db.Region()
                top.fill_region(remaining, cell.cell_index(), shape, row_step, column_step, origin, parts, margin,
                                untouched)
                remaining = parts + untouched
    top.flatten(True)
    placed = db.Region(top.shapes(index))
    return placed


def metal_fill(layout, top, name):
    spec = METAL_LAYERS[name]
    number = spec["layer"]
    die = die_region(layout, top)
    edge = EDGE_KEEP_TOP if name.startswith("Top") else EDGE_KEEP
    allowed = die.sized(-micron(edge))

    blocked = db.Region()
    for datatype in (0, 2, 4, 29):
        blocked += flat_region(layout, top, number, datatype)
    blocked.merge()
    allowed -= blocked.sized(micron(spec["keep"]))
    allowed -= flat_region(layout, top, number, NOFILL_DATATYPE)
    allowed -= flat_region(layout, top, *TRANS).sized(micron(TRANS_KEEP))
    allowed -= flat_region(layout, top, *NO_METAL_FILL)
    if spec["macro"]:
        allowed -= macro_region(top).sized(micron(spec["keep"]))
    return place_boxes(allowed, spec["boxes"], spec["space"], number)


def activ_fill(layout, top):
    die = die_region(layout, top)
    allowed = die.sized(-micron(EDGE_KEEP))
    allowed -= cell_region(layout, top).sized(micron(CELL_KEEP))
    for (layer, datatype), keep in ACTIV_KEEP.items():
        shapes = flat_region(layout, top, layer, datatype)
        if not shapes.is_empty():
            allowed -= shapes.sized(micron(keep))
    return place_boxes(allowed, [ACTIV_BOX], ACTIV_SPACE, 1)


def fill_one(job):
    name, source, folder = job
    start = time.time()
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    placed = activ_fill(layout, top) if name == "Activ" else metal_fill(layout, top, name)
    number = 1 if name == "Activ" else METAL_LAYERS[name]["layer"]

    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    result_top.shapes(result.layer(number, FILL_DATATYPE)).insert(placed)
    path = os.path.join(folder, f"{name}.gds")
    result.write(path)
    return name, placed.count(), placed.area() * layout.dbu * layout.dbu, time.time() - start, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    die = die_region(layout, top)
    die_area = die.area() * layout.dbu * layout.dbu

    # FILL BY LAYER
    names = ["Activ"] + list(METAL_LAYERS)
    folder = tempfile.mkdtemp(prefix="fill_", dir=os.path.dirname(os.path.abspath(args.output)))
    with multiprocessing.Pool(min(args.threads, len(names))) as pool:
        results = pool.map(fill_one, [(name, args.input, folder) for name in names])

    # MERGE INTO THE TOP CELL
    # The fill files hold a single cell named like the design's top, so reading them merges the boxes into it.
    for name, count, area, seconds, path in results:
        layout.read(path)
        os.remove(path)
        print(f"{name:10s} {count:9d} boxes  {100 * area / die_area:5.1f}% of the die added  {seconds:5.0f} s")
    os.rmdir(folder)
    if len(layout.top_cells()) != 1:
        sys.exit("merging the fill made a second top cell")

    # The L-shaped die outline is copied to the place-and-route boundary, which the density rules take as
    # the chip area. Without it they divide by the bounding box, notch included.
    boundary = layout.layer(*PR_BOUNDARY)
    top.shapes(boundary).insert(die)

    layout.write(args.output)
    print(f"{args.output}: die {die_area / 1e6:.4f} mm2")


if __name__ == "__main__":
    main()
