#!/usr/bin/env python3
"""TopMetal2 in a GDS against the kit's TM2.bR: 5 um beside a line wider than 5 um over a run of 50 um."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def bad_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_bad")
    layer = layout.layer(TOPMETAL2, 0)

    # two 10 um straps 3 um apart over 100 um, and a pair 6 um apart that passes
    for box in ((0, 0, 10, 100), (13, 0, 23, 100), (100, 0, 110, 100), (116, 0, 126, 100)):
        top.shapes(layer).insert(db.DBox(*box))
    return layout, top


def measure(layout, top):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2:
            region += db.Region(top.begin_shapes_rec(index))
    region.merge()

    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu))
    wide = region.sized(-half).sized(half)
    pairs = region.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                               int(round(RUN_UM / dbu)), None)
    wide_edges = wide.edges()
    breaking = [pair for pair in pairs.each()
                if not db.Edges(pair.first).interacting(wide).is_empty()
                or not db.Edges(pair.second).interacting(wide).is_empty()
                or not wide_edges.interacting(db.Region(pair.polygon(0))).is_empty()]
    return region.count(), wide.count(), breaking, dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()

    if args.bad:
        layout, top = bad_layout()
    elif args.gds:
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top) if args.top else layout.top_cell()
        if top is None:
            print(f"TM2 CHECK FAIL: no top cell {args.top} in {args.gds}")
            return 1
    else:
        parser.error("give a GDS or --bad")

    shapes, wide, breaking, dbu = measure(layout, top)
    print(f"top cell {top.name}: {shapes} TopMetal2 shapes, {wide} wider than {WIDE_UM} um")
    for pair in breaking[:20]:
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
    if breaking:
        print(f"TM2 CHECK FAIL: {len(breaking)} places under {SPACE_UM} um beside a line wider than {WIDE_UM} um "
              f"over more than {RUN_UM} um")
        return 1
    print("TM2 CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
