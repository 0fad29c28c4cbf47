#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db

SRAM_MASTERS = [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # KIT AND PLATFORM
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    lef_files = [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in SRAM_MASTERS]
    gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
        os.path.join(kit, "sg13g2_sram", "gds", master + ".gds") for master in SRAM_MASTERS
    ]

    # The platform's technology gives the reader options and the layer map. Its LEF list is empty and would be
    # resolved against the DEF's folder, so every LEF is given with its full path instead.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = lef_files
    config.read_lef_with_def = False

    # Cell layouts come from the kit's GDS in place of the LEF abstracts.
    macro_layouts = []
    for path in gds_files:
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)
    config.macro_layouts = macro_layouts
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    # STREAM
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CHECKS
    # A missing LEF or cell does not stop the reader, so a layout without vias or with empty cells is
    # caught here.
    missing = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.bbox().empty():
            missing.append(cell.name)
    if missing:
        sys.exit("cells without layout: " + " ".join(sorted(set(missing))[:20]))
    for name, number in (("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66), ("TopVia1", 125)):
        index = layout.find_layer(number, 0)
        count = 0 if index is None else db.Region(top.begin_shapes_rec(index)).count()
        print(f"{name}: {count} cuts")
        if count == 0:
            sys.exit(f"no {name} cuts in the streamed layout")
    texts = sum(
        1
        for number in (8, 10, 30, 50, 67, 126)
        if layout.find_layer(number, 25) is not None
        for _ in top.shapes(layout.find_layer(number, 25)).each()
    )
    print(f"pin labels: {texts}")
    if texts == 0:
        sys.exit("no pin labels on the label datatype")

    layout.write(args.output)
    print(f"{args.output}: top cell {top.name}, {top.child_instances()} instances")


if __name__ == "__main__":
    main()
