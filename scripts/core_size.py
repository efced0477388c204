#!/usr/bin/env python3
"""Derive the L-shaped outline and the bank channel height from a synthesized netlist."""

import argparse
import math
import os
import re
import sys

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*set\s+(\w+)\s+(\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            value = match.group(2).strip("{}\"")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_liberty_areas(path):
    areas = {}
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*(?:[^{}]*?)\barea\s*:\s*([\d.]+)", text):
        areas[match.group(1)] = float(match.group(2))
    return areas


def read_macro_size(path):
    text = open(path).read()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return name, float(width), float(height)


def read_instances(path):
    # one cell instance per statement: MASTER NAME ( .PIN(NET), ... );
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
    text = open(path).read()
    for match in statement.finditer(text):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        nets = [net for _, net in pin.findall(match.group(3)) if net and "'" not in net]
        yield master, match.group(2).lstrip("\\"), nets


def unit_of_cells(cells, seeds, fanout_limit=32):
    # each unnamed gate goes with the nearest named register, by breadth-first search
    # over nets of small fanout
    by_net = {}
    for index, (_, _, nets) in enumerate(cells):
        for net in nets:
            by_net.setdefault(net, []).append(index)
    unit = dict(seeds)
    frontier = list(seeds)
    while frontier:
        following = []
        for index in frontier:
            for net in cells[index][2]:
                neighbours = by_net[net]
                if len(neighbours) > fanout_limit:
                    continue
                for neighbour in neighbours:
                    if neighbour not in unit:
                        unit[neighbour] = unit[index]
                        following.append(neighbour)
        frontier = following
    return unit


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref")
    areas = read_liberty_areas(os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    macros = {}
    for master in (settings["bank_master"], settings["store_master"]):
        name, width, height = read_macro_size(os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
        macros[name] = (width, height)

    lane_pattern = re.compile(settings["lane_pattern"])
    cell_area = 0.0
    flop_count = 0
    macro_area = 0.0
    macro_count = {}
    unknown = set()
    cells = []
    seeds = {}
    for master, name, nets in read_instances(args.netlist):
        if master in macros:
            width, height = macros[master]
            macro_area += width * height
            macro_count[master] = macro_count.get(master, 0) + 1
            continue
        if master not in areas:
            unknown.add(master)
            continue
        if master in SCAN_TWIN:
            flop_count += 1
            master = SCAN_TWIN[master]
            lane = lane_pattern.match(name)
            seeds[len(cells)] = int(lane.group(1)) if lane else None
        cell_area += areas[master]
        cells.append((master, name, nets))
    cell_count = len(cells)
    lane_area = {}
    for index, lane in unit_of_cells(cells, seeds).items():
        if lane is not None:
            lane_area[lane] = lane_area.get(lane, 0.0) + areas[cells[index][0]]
    if unknown:
        sys.exit("cells without an area: " + " ".join(sorted(unknown)))
    banks = macro_count.get(settings["bank_master"], 0)
    if banks < 4 or banks % 2 or macro_count.get(settings["store_master"], 0) != 1:
        sys.exit(f"expected an even number of banks and 1 hit store, found {macro_count}")
    if sorted(lane_area) != list(range(banks)):
        sys.exit(f"expected {banks} lanes matching {settings['lane_pattern']}, found {sorted(lane_area)}")

    site_width = settings["site_width"]
    row_height = settings["row_height"]
    margin_x = settings["core_margin_x"]
    margin_y = settings["core_margin_y"]
    corridor = settings["corridor"]
    halo = settings["macro_halo"]
    bank_width, bank_height = macros[settings["bank_master"]]
    store_width, store_height = macros[settings["store_master"]]

    # channel between the two banks of a pair, under the density target
    pairs = banks // 2
    south_pairs = pairs - 1
    pair_area = max(lane_area[2 * pair] + lane_area[2 * pair + 1] for pair in range(pairs))
    channel = snap_up(pair_area / (settings["channel_density"] * bank_width) + 2 * halo, row_height)
    pair_height = 2 * bank_height + channel

    # one pair goes to the northwest arm, the rest along the south edge with a gap beside each;
    # the core is as near square as the L's area allows, and no narrower than the south pairs
    # or than a notch that covers the hit store and its gap
    target = (cell_area + macro_area) / settings["utilization"]
    width_share = settings["notch_width_share"]
    share = settings["notch_height_share"]
    square = math.sqrt(target / (1 - width_share * share))
    south_width = south_pairs * bank_width + (south_pairs + 1) * corridor
    notch_need = (store_width + corridor + halo) / width_share
    core_width = snap_up(max(square, south_width, notch_need), site_width)
    die_width = core_width + 2 * margin_x
    notch_width = snap_up(width_share * die_width, site_width)
    die_height = (target + 2 * margin_y * core_width) / (core_width - share * notch_width)
    core_height = snap_up(die_height - 2 * margin_y, row_height)
    die_height = core_height + 2 * margin_y
    notch_height = snap_up(share * die_height, row_height)
    l_area = core_width * core_height - notch_width * notch_height

    # the northwest arm must hold a pair, the band the hit store
    arm_height = notch_height - margin_y
    band_height = die_height - notch_height - margin_y - (margin_y + pair_height + halo)
    print(f"cells               {cell_count} ({flop_count} flops as scan twins)")
    print(f"banks               {banks} ({south_pairs} pairs south, 1 in the arm)")
    print(f"cell area           {cell_area:.0f} um2")
    print(f"macro area          {macro_area:.0f} um2")
    for index in sorted(lane_area):
        print(f"lane {index} area         {lane_area[index]:.0f} um2")
    print(f"channel             {channel:.2f} um (pair {pair_height:.2f} um)")
    print(f"core                {core_width:.2f} x {core_height:.2f} um")
    print(f"notch               {notch_width:.2f} x {notch_height:.2f} um")
    print(f"core area of the L  {l_area / 1e6:.4f} mm2")
    print(f"utilization         {100 * (cell_area + macro_area) / l_area:.1f} %")
    print(f"arm height          {arm_height:.2f} um, pair with halos {pair_height + 2 * halo:.2f} um")
    print(f"band height         {band_height:.2f} um, hit store with halos {store_height + 2 * halo:.2f} um")
    print()
    print(f"set die_width {die_width:.2f}")
    print(f"set die_height {die_height:.2f}")
    print(f"set notch_x {die_width - notch_width:.2f}")
    print(f"set notch_y {die_height - notch_height:.2f}")
    print(f"set channel {channel:.2f}")
    print(f"set bank_count {banks}")

    if "die_width" in settings:
        frozen = settings["die_width"] - 2 * margin_x, settings["die_height"] - 2 * margin_y
        frozen_notch = settings["die_width"] - settings["notch_x"], settings["die_height"] - settings["notch_y"]
        frozen_area = frozen[0] * frozen[1] - frozen_notch[0] * frozen_notch[1]
        print()
        print(f"frozen outline      {frozen[0]:.2f} x {frozen[1]:.2f} um, L {frozen_area / 1e6:.4f} mm2,"
              f" utilization {100 * (cell_area + macro_area) / frozen_area:.1f} %")
    arm_width = die_width - notch_width - margin_x
    if arm_height < pair_height + 2 * halo or band_height < store_height + 2 * halo \
            or arm_width < bank_width + 2 * corridor or core_width < south_width:
        sys.exit("the macros do not fit this outline")


if __name__ == "__main__":
    main()
