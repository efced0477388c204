#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(arguments):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    # only the LEFs named here, never those beside the DEF
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def missing_layouts(layout, top):
    """Cells that no file defined, and placed cells that are still empty."""
    missing = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            missing.add(cell.name)
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty():
            missing.add(cell.name)
    return sorted(missing)


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)

    # the DEF's cells are placeholders named by the LEFs' FOREIGN entries; the GDS files fill them
    for gds in arguments.gds:
        layout.read(gds)

    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")
    missing = missing_layouts(layout, top)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # the top and what it calls, without the other cells of the libraries
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(arguments.top).copy_tree(top)
    output.write(arguments.out)
    print(f"merge_gds: {arguments.out}, top {arguments.top}, {output.cells()} cells")


if __name__ == "__main__":
    main()
