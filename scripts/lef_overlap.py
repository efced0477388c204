#!/usr/bin/env python3
"""Mark the L outline of the block's abstract with an overlap shape."""

import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"^\s*RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;\s*$")
SIZE = re.compile(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
EPSILON = 1e-6


def read_settings(path):
    settings = {}
    pattern = re.compile(rf"^\s*set\s+(\w+)\s+({NUMBER})\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    return settings


def microns(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rect_line(box, indent):
    return f"{indent}RECT  {' '.join(microns(value) for value in box)} ;"


def read_def(path):
    """Die box in microns and pin names of a DEF."""
    scale = 1.0
    die = None
    pins = set()
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = values[0::2], values[1::2]
                die = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                pins.add(words[1])
    return die, pins


def cut_corner(box, corner):
    """Parts of box outside corner, a box that reaches the die's northeast corner."""
    x1, y1, x2, y2 = box
    if x2 <= corner[0] + EPSILON or y2 <= corner[1] + EPSILON:
        return [box]
    parts = []
    if x1 < corner[0] - EPSILON:
        parts.append((x1, y1, corner[0], y2))
    if y1 < corner[1] - EPSILON:
        parts.append((max(x1, corner[0]), y1, x2, corner[1]))
    return parts


def inside(box, region):
    return (box[0] > region[0] - EPSILON and box[1] > region[1] - EPSILON
            and box[2] < region[2] + EPSILON and box[3] < region[3] + EPSILON)


def crosses(box, region):
    return box[0] < region[2] - EPSILON and box[2] > region[0] + EPSILON \
        and box[1] < region[3] - EPSILON and box[3] > region[1] + EPSILON


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF, for its die and pins")
    parser.add_argument("abstract")
    parser.add_argument("output")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    die_width, die_height = settings["die_width"], settings["die_height"]
    notch_x, notch_y = settings["notch_x"], settings["notch_y"]
    notch = (notch_x, notch_y, die_width, die_height)

    # the block owns nothing past its L, so obstructions stop at the notch's
    # inner edges however far the abstract bloats them
    keep_out = (notch_x, notch_y)

    with open(args.abstract) as handle:
        lines = handle.read().splitlines()

    faults = []
    size = None
    pins = []
    pin = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            match = SIZE.match(line)
            size = (float(match.group(1)), float(match.group(2)))
        elif words[0] == "PIN":
            pin = words[1]
            pins.append(pin)
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif words[0] == "OBS":
            obs_start = number
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = number
        elif pin is not None and words[0] == "RECT":
            match = RECT.match(line)
            if match is None:
                faults.append(f"pin {pin} has a shape that is not read: {line.strip()}")
                continue
            box = tuple(float(value) for value in match.groups())
            if crosses(box, notch):
                faults.append(f"pin {pin} has a shape in the notch: {box}")
        elif words[0] == "LAYER" and words[1] == "OVERLAP":
            faults.append("the abstract already has an overlap shape")

    if size is None or abs(size[0] - die_width) > EPSILON or abs(size[1] - die_height) > EPSILON:
        faults.append(f"size {size} is not the die of {die_width} x {die_height}")
    die, layout_pins = read_def(args.layout)
    if die is None or any(abs(a - b) > EPSILON for a, b in zip(die, (0.0, 0.0, die_width, die_height))):
        faults.append(f"the DEF's die {die} is not 0 0 {die_width} {die_height}")
    if set(pins) != layout_pins or len(pins) != len(layout_pins):
        missing = sorted(layout_pins - set(pins))[:5]
        extra = sorted(set(pins) - layout_pins)[:5]
        faults.append(f"pins differ from the DEF's: missing {missing}, extra {extra}, {len(pins)} against {len(layout_pins)}")
    if obs_start is None or obs_end is None:
        faults.append("the abstract has no obstructions")
    if faults:
        for fault in faults:
            print(f"lef_overlap: {fault}", file=sys.stderr)
        return 1

    # obstructions by layer, cut back from the notch
    layers = {}
    order = []
    layer = None
    before = 0
    for line in lines[obs_start + 1:obs_end]:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            if layer not in layers:
                layers[layer] = []
                order.append(layer)
            continue
        match = RECT.match(line)
        if match is None or layer is None:
            print(f"lef_overlap: unexpected obstruction statement: {line.strip()}", file=sys.stderr)
            return 1
        before += 1
        layers[layer].extend(cut_corner(tuple(float(value) for value in match.groups()), keep_out))

    obstructions = ["  OBS"]
    for layer in order:
        if not layers[layer]:
            print(f"layer {layer}: no obstruction outside the notch")
            continue
        obstructions.append(f"    LAYER {layer} ;")
        obstructions.extend(rect_line(box, "     ") for box in layers[layer])

    # the L is the die less the notch
    outline = [(0.0, 0.0, die_width, notch_y), (0.0, notch_y, notch_x, die_height)]
    obstructions.append("    LAYER OVERLAP ;")
    obstructions.extend(rect_line(box, "     ") for box in outline)
    obstructions.append("  END")

    for layer in order:
        stray = [box for box in layers[layer] if not inside(box, (0.0, 0.0, die_width, die_height))]
        if stray:
            print(f"lef_overlap: {layer} obstruction outside the die: {stray[0]}", file=sys.stderr)
            return 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines[:obs_start] + obstructions + lines[obs_end + 1:]) + "\n")

    after = sum(len(boxes) for boxes in layers.values())
    print(f"size {microns(size[0])} x {microns(size[1])} um, {len(pins)} pins, as the DEF's die and pins")
    print(f"obstructions: {before} rectangles in, {after} out, notch from ({microns(notch_x)}, {microns(notch_y)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
