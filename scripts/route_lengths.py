#!/usr/bin/env python3
"""Wire length per layer of chosen nets in routed DEFs."""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def net_lengths(path, names):
    """Length in um per layer of each named net's regular wiring."""
    lengths = {name: defaultdict(float) for name in names}
    units = None
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if in_nets and line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"\s*-\s+(\S+)", text)
                if match and match.group(1).replace("\\", "") in lengths:
                    add_wiring(text, lengths[match.group(1).replace("\\", "")], units)
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    return lengths


def add_wiring(text, layers, units):
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        previous = None
        for x, y in POINT.findall(part):
            if previous is not None:
                px, py = previous
                x = px if x == "*" else x
                y = py if y == "*" else y
                layers[layer] += (abs(float(x) - float(px)) + abs(float(y) - float(py))) / units
            previous = (x, y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, help="a routed DEF; give it once for each layout")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()
    tables = [net_lengths(path, args.nets) for path in args.defs]
    layers = sorted({layer for table in tables for net in table.values() for layer in net})
    print("net\tlayout\t" + "\t".join(layers) + "\ttotal")
    for net in args.nets:
        for path, table in zip(args.defs, tables):
            values = [table[net].get(layer, 0.0) for layer in layers]
            print(f"{net}\t{path}\t" + "\t".join(f"{value:.1f}" for value in values) + f"\t{sum(values):.1f}")


if __name__ == "__main__":
    main()
