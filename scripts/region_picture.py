#!/usr/bin/env python3
"""Draw a placed DEF with the fitter region's members and the spare cells highlighted."""

import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Layout, read_lef, read_settings  # noqa: E402

COLOURS = {
    "cells": (0x909090, "other cells"),
    "members": (0xe03020, "region members"),
    "macros": (0x60b040, "macros"),
    "region": (0x2040ff, "region outline"),
    "notch": (0x603050, "notch"),
    "spares": (0xffe000, "spare cells, drawn 8 um larger"),
    "used": (0x00e0ff, "spare cells in use, drawn 30 um larger"),
}
SPARE_PREFIX = "spare_"
SPARE_MARK = 8.0
USED_MARK = 30.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--used", help="file of spare cells in use, one name a line")
    args = parser.parse_args()
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.strip() for line in handle if line.strip()}

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    masters, _ = read_lef([
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", settings["bank_master"] + ".lef"),
        os.path.join(platform, "lef", settings["store_master"] + ".lef"),
    ])
    layout = Layout(args.def_file)
    region_name = settings["region_name"]
    if region_name not in layout.groups:
        sys.exit(f"{args.def_file} has no group {region_name}")
    members = set(layout.groups[region_name][0])

    drawing = kdb.Layout()
    drawing.dbu = 0.001
    top = drawing.create_cell("floorplan")
    layers = {name: drawing.layer(number, 0) for number, name in enumerate(COLOURS, start=1)}

    def box(x1, y1, x2, y2):
        return kdb.DBox(x1, y1, x2, y2)

    counts = {"cells": 0, "members": 0, "spares": 0, "used": 0}
    for name, (master, location) in layout.components.items():
        if location is None or master not in masters or master.startswith("sg13g2_fill"):
            continue
        width, height = masters[master][:2]
        x, y, orient, _ = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if masters[master][3] == "BLOCK":
            kind = "macros"
        elif name.startswith(SPARE_PREFIX):
            kind = "used" if name in used else "spares"
            mark = USED_MARK if kind == "used" else SPARE_MARK
            counts[kind] += 1
            top.shapes(layers[kind]).insert(box(x - mark, y - mark, x + width + mark, y + height + mark))
            continue
        else:
            kind = "members" if name in members else "cells"
            counts[kind] += 1
        top.shapes(layers[kind]).insert(box(x, y, x + width, y + height))
    for x1, y1, x2, y2 in layout.regions[region_name][0]:
        top.shapes(layers["region"]).insert(box(x1, y1, x2, y2))
    die_width, die_height = settings["die_width"], settings["die_height"]
    top.shapes(layers["notch"]).insert(box(settings["notch_x"], settings["notch_y"], die_width, die_height))
    top.shapes(layers["region"]).insert(kdb.DPath([kdb.DPoint(0, 0), kdb.DPoint(die_width, 0),
                                                  kdb.DPoint(die_width, die_height), kdb.DPoint(0, die_height),
                                                  kdb.DPoint(0, 0)], 2.0))

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(drawing, False)
    view.active_cellview_index = index
    view.clear_layers()
    for name, (colour, _) in COLOURS.items():
        properties = klay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(name) + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name in ("region",) else 0
        if name == "region":
            properties.dither_pattern = 1
            properties.transparent = True
        view.insert_layer(view.end_layers(), properties)
    missing = used - {name for name in layout.components}
    if missing:
        sys.exit(f"{args.def_file} lacks the spare cells {sorted(missing)}")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, args.width)
    print(f"{args.png}: {counts['members']} region members, {counts['spares']} spare cells, {counts['used']} of them in use drawn apart, {counts['cells']} other cells")


if __name__ == "__main__":
    main()
