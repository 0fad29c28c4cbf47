#!/usr/bin/env python3
"""Lists the metal fill of a GDS file as boxes, one line each: layer name and corners in um."""
import argparse
import sys

import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = layout.dbu
    total = 0
    with open(args.output, "w") as out:
        for name, number in LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                sys.exit(f"{args.gds}: no {name} fill")
            region = db.Region(top.begin_shapes_rec(index))
            count = 0
            for polygon in region.each():
                for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                    if not part.is_box():
                        sys.exit(f"{args.gds}: {name} fill that is not made of boxes at {part.bbox()}")
                    box = part.bbox()
                    out.write(f"{name} {box.left * scale:.3f} {box.bottom * scale:.3f} "
                              f"{box.right * scale:.3f} {box.top * scale:.3f}\n")
                    count += 1
            print(f"{name}: {count} fill boxes")
            total += count
    if not total:
        sys.exit(f"{args.gds}: no fill")


if __name__ == "__main__":
    main()
