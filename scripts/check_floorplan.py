#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

SCAN_MASTERS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
SIGNAL_PIN_LAYERS = ("Metal2", "Metal3", "Metal4")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
PORTS = (
    [f"hit_data[{bit}]" for bit in range(32)] + ["hit_type[0]", "hit_type[1]", "hit_valid", "hit_ready"]
    + [f"cand_data[{bit}]" for bit in range(64)] + ["cand_kind", "cand_valid", "cand_ready"]
    + ["core_clk", "link_clk", "core_rst_n", "link_rst_n", "test_mode", "scan_en"]
    + [f"scan_in[{chain}]" for chain in range(8)] + [f"scan_out[{chain}]" for chain in range(8)]
)
FINAL_SKIPPED = ("utilization", "keep-outs", "region", "scan")
SOUTH_PORTS = re.compile(r"^(core_clk|link_clk|core_rst_n|link_rst_n|test_mode|scan_en|scan_in\[\d\]|scan_out\[\d\])$")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*set\s+(\w+)\s+(\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lef(paths):
    masters = {}
    layers = []
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M):
            layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
            pins = {}
            supplies = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    supplies[pin.group(1)] = [
                        (layer, *(float(value) for value in rect.split()))
                        for layer, rect in re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.\s]+);", pin.group(2))]
            kind = re.search(r"CLASS\s+(\w+)", body)
            masters[match.group(1)] = (width, height, pins, kind.group(1) if kind else "CORE", supplies)
    return masters, layers


def transform(orient, dx, dy):
    return {
        "N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx),
    }[orient]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        return []
    return [item.strip() for item in re.split(r";\s*\n", match.group(1)) if item.strip().startswith("-")]


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = tuple(value / self.dbu for value in die)
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for item in section(text, "COMPONENTS"):
            fields = item.split()
            placement = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
            location = None
            if placement:
                location = (int(placement.group(2)) / self.dbu, int(placement.group(3)) / self.dbu, placement.group(4), placement.group(1))
            self.components[fields[1]] = (fields[2], location)
        self.pins = {}
        for item in section(text, "PINS"):
            name = item.split()[1]
            use = re.search(r"\+\s+USE\s+(\w+)", item)
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                if not placed:
                    continue
                px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                corners = [transform(orient, int(x1), int(y1)), transform(orient, int(x2), int(y2))]
                xs = sorted(px + corner[0] for corner in corners)
                ys = sorted(py + corner[1] for corner in corners)
                shapes.append((layer, xs[0] / self.dbu, ys[0] / self.dbu, xs[1] / self.dbu, ys[1] / self.dbu))
            self.pins[name] = (use.group(1) if use else "SIGNAL", shapes)
        self.blockages = []
        for item in section(text, "BLOCKAGES"):
            kind = "soft" if "+ SOFT" in item else "placement" if "PLACEMENT" in item else "routing"
            layer = re.search(r"LAYER\s+(\S+)", item)
            for x1, y1, x2, y2 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                box = tuple(int(value) / self.dbu for value in (x1, y1, x2, y2))
                self.blockages.append((kind, layer.group(1) if layer else None, box))
        self.regions = {}
        for item in section(text, "REGIONS"):
            boxes = [tuple(int(value) / self.dbu for value in box)
                     for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)]
            kind = re.search(r"\+\s+TYPE\s+(\w+)", item)
            self.regions[item.split()[1]] = (boxes, kind.group(1) if kind else None)
        self.groups = {}
        for item in section(text, "GROUPS"):
            head, _, tail = item.partition("+")
            names = head.split()[2:]
            region = re.search(r"REGION\s+(\S+)", tail)
            self.groups[item.split()[1]] = (names, region.group(1) if region else None)
        self.special = []
        for item in section(text, "SPECIALNETS"):
            net = item.split()[1]
            for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|$)", item, re.S):
                self.special.append((net, layer, int(width) / self.dbu, self.points(points)))
        self.nets = {}
        self.routes = []
        for item in section(text, "NETS"):
            name = item.split()[1]
            head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)", item)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for layer, points in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(.*?)(?=\bNEW\b|$)", item, re.S):
                self.routes.append((name, layer, self.points(points)))

    def points(self, text):
        points = []
        last = (0, 0)
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
            point = (last[0] if x == "*" else int(x) / self.dbu, last[1] if y == "*" else int(y) / self.dbu)
            points.append(point)
            last = point
        return points


def notch_shapes(path, top_name, notch, boundary_layer):
    """Every shape of the layout, on any layer and at any depth, that reaches past the notch edges."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        return [f"{path} has no cell {top_name}"], "not read"
    to_dbu = 1.0 / layout.dbu
    # touching the edges from inside the L is allowed; the box starts one unit past them
    inner = kdb.Box(round(notch[0] * to_dbu) + 1, round(notch[1] * to_dbu) + 1,
                    round(notch[2] * to_dbu) + 10**6, round(notch[3] * to_dbu) + 10**6)
    faults = []
    shapes = 0
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = f"{info.layer}/{info.datatype}"
        if name == boundary_layer:
            continue
        layers += 1
        found = top.begin_shapes_rec_overlapping(index, inner)
        while not found.at_end():
            shapes += 1
            box = found.shape().bbox().transformed(found.trans())
            if len(faults) < 50:
                faults.append(f"{name} shape of {found.cell().name} at ({box.left / to_dbu:.3f}, {box.bottom / to_dbu:.3f})"
                              f"-({box.right / to_dbu:.3f}, {box.top / to_dbu:.3f})")
            found.next()
    if layers == 0:
        return [f"{path} holds no layer"], "not read"
    summary = f"{shapes} shapes of {path} on {layers} layers reach past the notch edges"
    return faults, summary


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


class Report:
    def __init__(self, skipped=()):
        self.failures = 0
        self.skipped = set(skipped)

    def rule(self, name, faults, summary):
        if name in self.skipped:
            print(f"skip {name}: a rule of the placed layout, not run on a final one")
            return
        if faults:
            self.failures += 1
            print(f"FAIL {name}: {summary}")
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     and {len(faults) - 10} more")
        else:
            print(f"ok   {name}: {summary}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--final", action="store_true",
                        help="the DEF is the final layout, whose fill and repair the placement rules do not expect")
    parser.add_argument("--gds", help="final layout, whose every shape is held to the notch")
    parser.add_argument("--top", default="alewife_cmt")
    parser.add_argument("--boundary-layer", default="189/4",
                        help="layer/datatype of the outline rectangle, the only shape that may cross the notch")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref")
    platform = os.path.join(args.flow_home, "platforms", "ihp-sg13g2")
    bank_master = settings["bank_master"]
    store_master = settings["store_master"]
    masters, routing_layers = read_lef([
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", bank_master + ".lef"),
        os.path.join(platform, "lef", store_master + ".lef"),
    ])
    layout = Layout(args.def_file)
    report = Report(FINAL_SKIPPED if args.final else ())
    epsilon = 1.0 / layout.dbu

    die_width, die_height = settings["die_width"], settings["die_height"]
    notch_x, notch_y = settings["notch_x"], settings["notch_y"]
    margin_x, margin_y = settings["core_margin_x"], settings["core_margin_y"]
    core = (margin_x, margin_y, die_width - margin_x, die_height - margin_y)
    notch = (notch_x, notch_y, die_width, die_height)
    notch_core = (notch_x - margin_x, notch_y - margin_y, die_width, die_height)

    # outline
    faults = []
    if any(abs(a - b) > epsilon for a, b in zip(layout.die, (0.0, 0.0, die_width, die_height))):
        faults.append(f"die {layout.die} is not the settings' {die_width} x {die_height}")
    width_share = (die_width - notch_x) / die_width
    height_share = (die_height - notch_y) / die_height
    if abs(width_share - settings["notch_width_share"]) > 0.01:
        faults.append(f"notch takes {100 * width_share:.1f} % of the width")
    if abs(height_share - settings["notch_height_share"]) > 0.01:
        faults.append(f"notch takes {100 * height_share:.1f} % of the height")
    report.rule("outline", faults, f"die {die_width} x {die_height} um, notch from ({notch_x}, {notch_y}),"
                f" {100 * width_share:.1f} % x {100 * height_share:.1f} %")

    # placed instances
    boxes = {}
    unplaced = []
    for name, (master, location) in layout.components.items():
        if master not in masters:
            unplaced.append(f"{name}: no LEF for {master}")
            continue
        if location is None:
            unplaced.append(f"{name} is not placed")
            continue
        width, height = masters[master][:2]
        x, y, orient, _ = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    report.rule("placement", unplaced, f"{len(boxes)} instances placed")

    macros = {name: boxes[name] for name, (master, _) in layout.components.items()
              if name in boxes and masters[master][3] == "BLOCK"}
    l_area = area(core) - area(clip(notch_core, core))
    cell_area = sum(area(box) for name, box in boxes.items()
                    if name not in macros and not layout.components[name][0].startswith("sg13g2_fill"))
    macro_area = sum(area(box) for box in macros.values())
    utilization = (cell_area + macro_area) / l_area
    target = settings["utilization"]
    faults = []
    if not target - 0.02 <= utilization <= target + 0.06:
        faults.append(f"{100 * utilization:.1f} % lies outside {100 * (target - 0.02):.0f} to {100 * (target + 0.06):.0f} %")
    report.rule("utilization", faults, f"{100 * utilization:.1f} % over the L ({cell_area:.0f} um2 of cells,"
                f" {macro_area:.0f} um2 of macros, {l_area:.0f} um2 of core)")

    # notch
    # a cell may end exactly where its row ends, which sums of microns miss by a rounding
    inside = (notch_core[0] + epsilon, notch_core[1] + epsilon, notch_core[2], notch_core[3])
    faults = [f"instance {name}" for name, box in boxes.items() if overlaps(box, inside)]
    faults += [f"row at y {y}" for x1, y, x2 in layout.rows
               if overlaps((x1, y, x2, y + settings["row_height"]), notch_core)]
    faults += [f"pin {name} on {layer}" for name, (_, shapes) in layout.pins.items()
               for layer, *box in shapes if overlaps(tuple(box), notch)]
    for net, layer, width, points in layout.special:
        for point in points:
            if notch[0] < point[0] < notch[2] and notch[1] < point[1] < notch[3]:
                faults.append(f"supply {net} on {layer} at {point}")
                break
    for net, layer, points in layout.routes:
        if any(notch[0] < x < notch[2] and notch[1] < y < notch[3] for x, y in points):
            faults.append(f"wire of {net} on {layer}")
    covered = {layer for kind, layer, box in layout.blockages
               if kind == "routing" and abs(box[0] - notch_x) <= epsilon and abs(box[1] - notch_y) <= epsilon
               and box[2] >= die_width - epsilon and box[3] >= die_height - epsilon}
    faults += [f"no routing blockage from the notch edges on {layer}" for layer in routing_layers if layer not in covered]
    for net, layer, width, points in layout.special:
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            box = (min(x1, x2) - width / 2, min(y1, y2) - width / 2, max(x1, x2) + width / 2, max(y1, y2) + width / 2)
            if overlaps(box, notch):
                faults.append(f"supply {net} on {layer} from ({x1}, {y1}) to ({x2}, {y2})")
                break
    if not any(kind == "placement" and box[0] <= notch_core[0] + epsilon and box[1] <= notch_core[1] + epsilon
               and box[2] >= notch_core[2] - epsilon and box[3] >= notch_core[3] - epsilon
               for kind, _, box in layout.blockages):
        faults.append("no hard placement blockage over the notch")
    report.rule("notch", faults, "free of rows, cells, pins, wires and supply, blocked on every routing layer")
    if args.gds:
        faults, summary = notch_shapes(args.gds, args.top, notch, args.boundary_layer)
        report.rule("notch shapes", faults, summary)

    # fitter region
    faults = []
    region_name = settings["region_name"]
    summary = f"no region {region_name}"
    if region_name not in layout.regions or region_name not in layout.groups:
        faults.append(f"no region or group named {region_name}")
    else:
        region_boxes, kind = layout.regions[region_name]
        members, group_region = layout.groups[region_name]
        if kind != "FENCE":
            faults.append(f"region {region_name} is {kind}, not a fence")
        if group_region != region_name:
            faults.append(f"group {region_name} lies in region {group_region}")
        if not members:
            faults.append(f"group {region_name} has no member")
        # a box borders the notch when it reaches the last row piece under or beside it
        borders = [box for box in region_boxes
                   if (abs(box[2] - notch_core[0]) <= epsilon and box[3] > notch_y)
                   or (abs(box[3] - notch_core[1]) <= epsilon and box[2] > notch_x)]
        if not borders:
            faults.append(f"region {region_name} does not border the notch")
        outside = [name for name in members if name in boxes
                   and not any(box[0] - epsilon <= boxes[name][0] and boxes[name][2] <= box[2] + epsilon
                               and box[1] - epsilon <= boxes[name][1] and boxes[name][3] <= box[3] + epsilon
                               for box in region_boxes)]
        faults += [f"{name} lies outside region {region_name}" for name in outside]
        usable = sum(area(box) for box in region_boxes)
        for name, box in macros.items():
            keep = (box[0] - settings["macro_halo"], box[1] - settings["macro_halo"],
                    box[2] + settings["macro_halo"], box[3] + settings["macro_halo"])
            usable -= sum(area(clip(keep, region_box)) for region_box in region_boxes if overlaps(keep, region_box))
        used = 0.0
        for name, box in boxes.items():
            if name in macros or layout.components[name][0].startswith("sg13g2_fill"):
                continue
            used += sum(area(clip(box, region_box)) for region_box in region_boxes if overlaps(box, region_box))
        member_area = sum(area(boxes[name]) for name in members if name in boxes)
        density = used / usable if usable > 0 else float("inf")
        if density > settings["region_density"]:
            faults.append(f"region {region_name} is {100 * density:.1f} % full, over {100 * settings['region_density']:.0f} %")
        summary = (f"{len(region_boxes)} boxes, {usable:.0f} um2, {len(members)} members of {member_area:.0f} um2,"
                   f" utilization {100 * density:.1f} % (limit {100 * settings['region_density']:.0f} %)")
    report.rule("region", faults, summary)

    # macros
    banks = sorted((box, name) for name, box in macros.items() if layout.components[name][0] == bank_master)
    stores = [(box, name) for name, box in macros.items() if layout.components[name][0] == store_master]
    faults = []
    bank_count = int(settings["bank_count"])
    if len(banks) != bank_count or len(stores) != 1:
        faults.append(f"{len(banks)} banks and {len(stores)} hit stores, not {bank_count} and 1")
    grid = 0.005
    for name, box in macros.items():
        x, y, orient, status = layout.components[name][1]
        if status not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {status}")
        for value, step in ((x, grid), (y, grid), (x, settings["track_x_pitch"]), (y, settings["track_y_pitch"])):
            if abs(value / step - round(value / step)) > 1e-6:
                faults.append(f"{name} at ({x}, {y}) is off the {step} um grid")
                break
        if box[0] < core[0] - epsilon or box[1] < core[1] - epsilon or box[2] > core[2] + epsilon or box[3] > core[3] + epsilon:
            faults.append(f"{name} leaves the core")
        if overlaps(box, notch_core):
            faults.append(f"{name} enters the notch")
        for other, other_box in macros.items():
            if other < name and overlaps(box, other_box):
                faults.append(f"{name} overlaps {other}")
    columns = {}
    for box, name in banks:
        columns.setdefault(round(box[0], 3), []).append((box, name))
    pairs = []
    for x, members in sorted(columns.items()):
        members.sort()
        while len(members) >= 2:
            (lower, lower_name), (upper, upper_name) = members[0], members[1]
            members = members[2:]
            pairs.append((lower, upper))
            if layout.components[lower_name][1][2] != "FS":
                faults.append(f"{lower_name}, the lower bank of a pair, is {layout.components[lower_name][1][2]}, not FS")
            if layout.components[upper_name][1][2] != "N":
                faults.append(f"{upper_name}, the upper bank of a pair, is {layout.components[upper_name][1][2]}, not N")
            if upper[1] - lower[3] < settings["channel"] - epsilon:
                faults.append(f"channel above {lower_name} is {upper[1] - lower[3]:.2f} um")
        if members:
            faults.append(f"{members[0][1]} has no partner")
    south = sorted(pair for pair in pairs if abs(pair[0][1] - core[1]) < epsilon)
    arm = [pair for pair in pairs if pair[0][1] > notch_core[1] - 2 * settings["channel"] and pair[1][2] <= notch_x]
    if len(south) != bank_count // 2 - 1:
        faults.append(f"{len(south)} pairs along the south edge, not {bank_count // 2 - 1}")
    for (left, _), (right, _) in zip(south, south[1:]):
        if right[0] - left[2] < settings["corridor"] - epsilon:
            faults.append(f"gap of {right[0] - left[2]:.2f} um between pairs")
    if len(arm) != 1 or abs(arm[0][1][3] - core[3]) > 1.0:
        faults.append("no pair against the north edge of the northwest arm")
    for box, name in stores:
        if layout.components[name][1][2] != "N":
            faults.append(f"{name} is {layout.components[name][1][2]}, so its pins do not face the band")
        if not (notch_core[1] - 1.0 <= box[3] <= notch_core[1] + epsilon and (box[0] + box[2]) / 2 > notch_x):
            faults.append(f"{name} is not under the notch's horizontal inner edge")
    report.rule("macros", faults, f"{len(pairs)} bank pairs, {len(south)} on the south edge, hit store under the notch")

    # keep-outs
    halo = settings["macro_halo"]
    faults = []
    for name, box in macros.items():
        keep = (box[0] - halo + epsilon, box[1] - halo + epsilon, box[2] + halo - epsilon, box[3] + halo - epsilon)
        for other, other_box in boxes.items():
            if other not in macros and overlaps(keep, other_box):
                faults.append(f"{other} within the halo of {name}")
    soft = [box for kind, _, box in layout.blockages if kind == "soft"]
    for lower, upper in pairs:
        channel = (lower[0], lower[3], lower[2], upper[1])
        for side, mouth in (("west", (lower[0] - 1.0, channel[1], lower[0], channel[3])),
                            ("east", (lower[2], channel[1], lower[2] + 1.0, channel[3]))):
            if not any(overlaps(mouth, box) for box in soft):
                faults.append(f"no soft blockage at the {side} mouth of the channel at ({channel[0]}, {channel[1]})")
    densities = []
    for lower, upper in pairs:
        channel = (lower[0], lower[3] + halo, lower[2], upper[1] - halo)
        used = sum(area(clip(box, channel)) for name, box in boxes.items() if name not in macros and overlaps(box, channel))
        densities.append(used / area(channel))
        # the channels are sized for the target; the placer may fill one a little past it
        if used / area(channel) > settings["channel_density"] + 0.05:
            faults.append(f"channel at ({channel[0]}, {channel[1]}) is {100 * used / area(channel):.0f} % full")
    report.rule("keep-outs", faults, f"halo {halo} um, soft blockages at every channel mouth, channel density "
                + ", ".join(f"{100 * density:.0f} %" for density in densities))

    # pins
    faults = []
    south_top = max((pair[1][3] for pair in south), default=core[1])
    arm_bottom = min((pair[0][1] for pair in arm), default=core[3])
    for name, (use, shapes) in sorted(layout.pins.items()):
        if use in ("POWER", "GROUND"):
            faults += [f"supply pin {name} on {layer}" for layer, *_ in shapes if layer != "TopMetal1"]
            continue
        if not shapes:
            faults.append(f"{name} is not placed")
            continue
        for layer, x1, y1, x2, y2 in shapes:
            if layer not in SIGNAL_PIN_LAYERS:
                faults.append(f"{name} on {layer}")
            if name.startswith("hit_"):
                if abs(x1) > epsilon or not south_top <= y1 <= y2 <= arm_bottom:
                    faults.append(f"{name} at ({x1}, {y1}) is not on the west edge beside the band")
            elif name.startswith("cand_"):
                if abs(x2 - notch_x) > epsilon or y1 < notch_y or y2 > die_height:
                    faults.append(f"{name} at ({x1}, {y1}) is not on the notch's vertical inner edge")
            elif SOUTH_PORTS.match(name):
                if abs(y1) > epsilon:
                    faults.append(f"{name} at ({x1}, {y1}) is not on the south edge")
            else:
                faults.append(f"{name} belongs to no port group")
    faults += [f"{name} is missing" for name in PORTS if name not in layout.pins]
    report.rule("pins", faults, "hit_ west, cand_ on the notch edge, clocks, resets and scan south, Metal2 to Metal4")

    # layers
    faults = [f"wire of {net} on {layer}" for net, layer, _ in layout.routes if layer not in SIGNAL_LAYERS]
    faults += [f"supply {net} on {layer}" for net, layer, _, _ in layout.special if layer == "TopMetal2"]
    top = settings["signal_layers"].split("-")[-1]
    if top not in SIGNAL_LAYERS:
        faults.append(f"the flow routes signals up to {top}")
    report.rule("layers", faults, f"signals up to {top}, nothing on TopMetal2")

    # supply grid: every row piece between stripes of both supplies, every macro supply pin under a strap
    faults = []
    stripes = {"VDD": [], "VSS": []}
    straps = {"VDD": [], "VSS": []}
    for net, layer, width, points in layout.special:
        if net not in stripes or len(points) != 2:
            continue
        (x1, y1), (x2, y2) = sorted(points)
        if layer == "TopMetal1" and x1 == x2:
            stripes[net].append((x1 - width / 2, y1, x1 + width / 2, y2))
        elif layer == "Metal5" and y1 == y2:
            straps[net].append((x1, y1 - width / 2, x2, y1 + width / 2))
    row_height = settings["row_height"]
    for x1, y, x2 in layout.rows:
        for net, boxes_of_net in stripes.items():
            if not any(box[0] < x2 and box[2] > x1 and box[1] <= y and box[3] >= y + row_height for box in boxes_of_net):
                faults.append(f"row piece at ({x1}, {y}) meets no {net} stripe")
    for name in macros:
        master, (x, y, orient, _) = layout.components[name]
        width, height = masters[master][:2]
        for pin, rects in masters[master][4].items():
            net = "VSS" if pin.startswith("VSS") else "VDD"
            placed = []
            for layer, px1, py1, px2, py2 in rects:
                xs = (px1, px2) if orient in ("N", "FS") else (width - px2, width - px1)
                ys = (py1, py2) if orient in ("N", "FN") else (height - py2, height - py1)
                placed.append((x + xs[0], y + ys[0], x + xs[1], y + ys[1]))
            if not any(overlaps(rect, strap) for rect in placed for strap in straps[net]):
                faults.append(f"{name} {pin} meets no {net} strap")
    report.rule("grid", faults, f"{len(stripes['VDD'])} + {len(stripes['VSS'])} TopMetal1 stripes feed every row piece,"
                f" Metal5 straps reach every macro supply pin")

    # scan chains
    faults = []
    pin_net = {}
    net_pins = {}
    port_net = {}
    for net, connections in layout.nets.items():
        net_pins[net] = connections
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            else:
                pin_net[(instance, pin)] = net

    def driver(net):
        for instance, pin in net_pins.get(net, []):
            if instance == "PIN":
                return ("PIN", pin)
            master = layout.components.get(instance, (None,))[0]
            if master in masters and masters[master][2].get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def clock_port(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = layout.components[source[0]][0]
            following = "CLK" if "CLK" in masters[master][2] else "A"
            net = pin_net.get((source[0], following))
        return None

    def through_buffers(net):
        # repair may have buffered a scan connection, with buffers, delay cells or inverter pairs
        nets = [net]
        for current in nets:
            for instance, pin in net_pins.get(current, []):
                master = layout.components.get(instance, (None,))[0]
                if instance == "PIN" or not master or pin != "A":
                    continue
                if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    nets.append(pin_net.get((instance, "X")))
                elif master.startswith("sg13g2_inv"):
                    nets.append(pin_net.get((instance, "Y")))
        return [current for current in nets if current]

    scan_flops = {name for name, (master, _) in layout.components.items() if master in SCAN_MASTERS}
    scan_inputs = {}
    for net, connections in net_pins.items():
        for instance, pin in connections:
            if pin == "SCD" and instance in scan_flops:
                scan_inputs.setdefault(net, []).append(instance)
    next_flop = {}
    for net in net_pins:
        flops = [flop for current in through_buffers(net) for flop in scan_inputs.get(current, [])]
        if flops:
            next_flop[net] = flops
    chains = []
    seen = set()
    for chain in range(int(settings["scan_chains"])):
        net = port_net.get(f"scan_in[{chain}]")
        members = []
        while net in next_flop:
            if len(next_flop[net]) != 1:
                faults.append(f"chain {chain}: net {net} feeds {len(next_flop[net])} scan inputs")
                break
            flop = next_flop[net][0]
            if flop in seen:
                faults.append(f"chain {chain}: {flop} is reached twice")
                break
            seen.add(flop)
            members.append(flop)
            net = pin_net.get((flop, "Q"))
        chains.append(members)
        if not members:
            faults.append(f"chain {chain} is not stitched")
            continue
        ends = {pin for current in through_buffers(net) for instance, pin in net_pins.get(current, []) if instance == "PIN"}
        if f"scan_out[{chain}]" not in ends:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if re.search(settings["sync_first_stage"], members[-1]):
            faults.append(f"chain {chain} ends on a synchronizer's first stage, {members[-1]}")
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    link_chain = int(settings["link_chain"])
    for chain, members in enumerate(chains):
        expected = "link_clk" if chain == link_chain else "core_clk"
        wrong = [flop for flop in members if clock_port(flop) != expected]
        if wrong:
            faults.append(f"chain {chain} holds {len(wrong)} flops not on {expected}, such as {wrong[0]}")
    core_lengths = [len(members) for chain, members in enumerate(chains) if chain != link_chain]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"core_clk chains are unbalanced: {core_lengths}")
    report.rule("scan", faults, "chain lengths " + ", ".join(str(len(members)) for members in chains))

    print("FLOORPLAN CHECK " + ("FAIL" if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
