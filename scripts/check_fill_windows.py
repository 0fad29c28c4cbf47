#!/usr/bin/env python3

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

OUTLINE_LAYER = (189, 0)
WINDOW_UM = 800.0
STEP_UM = 400.0

# Layer, GDS layer number, datatypes that count, datatypes taken away, rule names, lowest and highest density.
# The drawn and fill datatypes must both be present. The Activ mask (datatype 20) and the metal slits
# (datatype 24) are counted as the kit's density deck counts them, but may be absent.
LAYERS = [
    ("Activ", 1, (0, 22, 20), (), "AFil.g2/g3", 0.25, 0.65),
    ("Metal1", 8, (0, 22), (24,), "M1Fil.h/k", 0.25, 0.75),
    ("Metal2", 10, (0, 22), (24,), "M2Fil.h/k", 0.25, 0.75),
    ("Metal3", 30, (0, 22), (24,), "M3Fil.h/k", 0.25, 0.75),
    ("Metal4", 50, (0, 22), (24,), "M4Fil.h/k", 0.25, 0.75),
    ("Metal5", 67, (0, 22), (24,), "M5Fil.h/k", 0.25, 0.75),
]
REQUIRED_DATATYPES = (0, 22)


class CheckError(Exception):
    pass


def load(path, top_name, layers):
    layer_map = db.LayerMap()
    for number, (layer, datatype) in enumerate(layers):
        layer_map.map(db.LayerInfo(layer, datatype), number, db.LayerInfo(layer, datatype))
    options = db.LoadLayoutOptions()
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise CheckError(f"{path}: no cell {top_name}")
    return layout, layout.cell(top_name)


def flat_region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


# WINDOW GRID
# The windows start at the lower left corner of the outline's box and step by half a window. Where the
# last step falls short of the top or right edge, one more row and one more column are placed flush with
# that edge, and one window sits in the top right corner. A window that leaves the box is never judged.
def window_grid(box, dbu):
    size = round(WINDOW_UM / dbu)
    step = round(STEP_UM / dbu)
    if box.width() < size or box.height() < size:
        raise CheckError(f"outline box {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um is smaller than one window")
    columns = 1 + (box.width() - size) // step
    rows = 1 + (box.height() - size) // step
    right = box.left + box.width() - size
    top = box.bottom + box.height() - size
    need_right = box.width() > size + (columns - 1) * step
    need_top = box.height() > size + (rows - 1) * step

    corners = [(box.left + i * step, box.bottom + j * step) for j in range(rows) for i in range(columns)]
    if need_top:
        corners += [(box.left + i * step, top) for i in range(max(2, columns))]
    if need_right:
        corners += [(right, box.bottom + j * step) for j in range(max(2, rows))]
    if need_top or need_right:
        corners.append((right, top))

    windows = []
    for x, y in corners:
        window = db.Box(x, y, x + size, y + size)
        if box.contains(window.p1) and box.contains(window.p2) and window not in windows:
            windows.append(window)
    return windows


# Each window is cut by the outline into boxes, so that the layer's area can be taken box by box.
def window_pieces(window, outline):
    pieces = []
    for polygon in (outline & db.Region(window)).each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                raise CheckError("outline is not rectilinear")
            pieces.append(piece.bbox())
    return pieces


# LAYER MEASUREMENT
def measure_layer(job):
    path, top_name, spec, windows, pieces = job
    name, layer, counted, removed, _, _, _ = spec
    started = time.time()
    layout, cell = load(path, top_name, [(layer, datatype) for datatype in counted + removed])

    material = db.Region()
    for datatype in counted:
        shapes = flat_region(layout, cell, layer, datatype)
        if datatype in REQUIRED_DATATYPES and shapes.is_empty():
            raise CheckError(f"{name}: no shapes on {layer}/{datatype}")
        material += shapes
    for datatype in removed:
        slits = flat_region(layout, cell, layer, datatype)
        if not slits.is_empty():
            material -= slits
    material.merge()

    results = []
    for window, parts in zip(windows, pieces):
        inside = sum(material.area(part) for part in parts)
        inside_area = sum(part.area() for part in parts)
        window_area = window.area()
        whole = inside if inside_area == window_area else material.area(window)
        results.append((inside, inside_area, whole, window_area))
    return name, results, time.time() - started


def describe(box, dbu):
    return f"({box.left * dbu:.2f},{box.bottom * dbu:.2f})-({box.right * dbu:.2f},{box.top * dbu:.2f})"


def main():
    parser = argparse.ArgumentParser(description="Local fill density over the part of each window inside the outline.")
    parser.add_argument("gds", nargs="?", default="build/gds/6_final.gds")
    parser.add_argument("--top", default="cdu")
    parser.add_argument("--threads", type=int, default=6)
    args = parser.parse_args()
    threads = max(1, min(args.threads, 8, len(LAYERS)))
    started = time.time()

    # OUTLINE
    layout, cell = load(args.gds, args.top, [OUTLINE_LAYER])
    dbu = layout.dbu
    outline = flat_region(layout, cell, *OUTLINE_LAYER).merged()
    if outline.is_empty() or outline.area() == 0:
        raise CheckError(f"no outline on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    box = outline.bbox()
    windows = window_grid(box, dbu)
    pieces = [window_pieces(window, outline) for window in windows]
    judged = sum(1 for parts in pieces if parts)
    if judged == 0:
        raise CheckError("no window overlaps the outline")
    print(f"outline: {outline.count()} polygon(s), {outline.area() * dbu * dbu * 1e-6:.4f} mm2 in a box of "
          f"{box.width() * dbu:.2f} x {box.height() * dbu:.2f} um, {len(windows)} windows of {WINDOW_UM:.0f} um "
          f"stepped {STEP_UM:.0f} um, {judged} with a part inside the outline")

    # DENSITY BY LAYER
    jobs = [(args.gds, args.top, spec, windows, pieces) for spec in LAYERS]
    with multiprocessing.get_context("spawn").Pool(threads) as pool:
        measured = dict((name, (results, seconds)) for name, results, seconds in pool.map(measure_layer, jobs))

    failures = 0
    deck_lines = []
    for name, _, _, _, rules, lowest, highest in LAYERS:
        results, seconds = measured[name]
        densities = []
        for window, (inside, inside_area, whole, window_area) in zip(windows, results):
            if inside_area > 0:
                densities.append((inside / inside_area, inside_area / window_area, window))
            whole_density = whole / window_area
            if inside_area > 0 and not lowest <= whole_density <= highest:
                deck_lines.append(f"  {name:<7} {describe(window, dbu)}  {100 * whole_density:6.2f}% over the whole "
                                  f"window, {100 * inside_area / window_area:5.1f}% of it inside the outline")
        low = min(densities, key=lambda entry: entry[0])
        high = max(densities, key=lambda entry: entry[0])
        bad = [entry for entry in densities if not lowest <= entry[0] <= highest]
        failures += len(bad)
        print(f"{name:<7} {rules:<11} {len(densities):3d} windows  "
              f"min {100 * low[0]:6.2f}% at {describe(low[2], dbu)} ({100 * low[1]:.0f}% inside)  "
              f"max {100 * high[0]:6.2f}% at {describe(high[2], dbu)}  "
              f"limits {100 * lowest:.0f}% to {100 * highest:.0f}%  {len(bad)} out  {seconds:.0f} s")
        for density, share, window in bad:
            print(f"  out of range: {describe(window, dbu)}  {100 * density:.2f}% over the {100 * share:.1f}% of the "
                  f"window inside the outline")

    # Windows judged over their whole area, as the kit's deck does with the notch counted empty. The deck drops
    # a window wholly outside the outline, so this list does too. For reference only.
    print(f"kit deck view, whole window with zero padding: {len(deck_lines)} window(s) out of range")
    for line in deck_lines:
        print(line)

    print(f"run time {time.time() - started:.0f} s")
    if failures:
        print(f"FILL WINDOWS FAIL: {failures} window(s) out of range inside the outline")
        return 1
    print("FILL WINDOWS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FILL WINDOWS FAIL: {error}")
        sys.exit(1)
