#!/usr/bin/env python3
"""Draw the ECO on the final layout: the spare cells that it used and the wires of the nets that it routed."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import draw_layout  # noqa: E402

WIRE_COLOURS = {
    "Metal1": (120, 220, 255), "Metal2": (80, 255, 160), "Metal3": (255, 230, 80),
    "Metal4": (255, 150, 60), "Metal5": (255, 90, 200),
}
SPARE_COLOUR = (255, 255, 255)
FLOP_COLOUR = (255, 60, 60)
MARK_UM = 12.0


def read_routes(path, names):
    """Wire segments of the named nets, as (layer, x1, y1, x2, y2) in um."""
    wanted = set(names)
    segments = []
    units = 1000.0
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    for entry in re.findall(r"^ *- .*?;\n", nets.group(1), re.M | re.S):
        if entry.split()[1] not in wanted:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", entry):
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                x = previous[0] if x == "*" else float(x) / units
                y = previous[1] if y == "*" else float(y) / units
                if previous is not None:
                    segments.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="names of the routed nets, one a line")
    parser.add_argument("--spares", required=True, help="names of the used spare cells, one a line")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", name) for name in
             sorted(os.listdir(os.path.join(kit, "sg13g2_sram", "lef"))) if name.endswith(".lef")]
    sizes = draw_layout.read_lef_sizes(lefs)
    die, components = draw_layout.read_def(arguments.def_path)
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    canvas = draw_layout.Canvas(width, height, arguments.width)
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    canvas.box(0, 0, width, ys[1], draw_layout.ROW_COLOUR)
    canvas.box(0, ys[1], xs[1], height, draw_layout.ROW_COLOUR)

    # LAYOUT, DIMMED
    places = {}
    for name, master, x, y, orient in components:
        places[name] = (master, x, y)
        if master not in sizes or "FILL" in master or "decap" in master:
            continue
        cell_width, cell_height = sizes[master]
        colour = draw_layout.MACRO_COLOUR if master.startswith("RM_") else draw_layout.unit_colour(name)
        canvas.box(x, y, x + cell_width, y + cell_height, colour, alpha=0.25)

    # ECO WIRES AND CELLS
    names = [line.split()[0] for line in open(arguments.nets) if line.strip()]
    segments = read_routes(arguments.def_path, [name for name in names if not name.startswith("spare_tie_")])
    half = 0.6 / canvas.scale
    for layer, x1, y1, x2, y2 in segments:
        canvas.box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half,
                   WIRE_COLOURS.get(layer, (255, 255, 255)))
    spares = [line.strip() for line in open(arguments.spares) if line.strip()]
    for name in spares:
        master, x, y = places[name]
        colour = FLOP_COLOUR if name.startswith("spare_flop_") else SPARE_COLOUR
        canvas.box(x - MARK_UM / 2, y - MARK_UM / 2, x + MARK_UM / 2, y + MARK_UM / 2, colour)

    canvas.outline(die, draw_layout.OUTLINE_COLOUR)
    canvas.write_png(arguments.output)
    print(f"{len(segments)} wire segments of {len(names)} nets and {len(spares)} spare cells drawn")


if __name__ == "__main__":
    main()
