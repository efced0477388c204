#!/usr/bin/env python3
"""Table of the macros' origins and orientations in two DEF files.

Prints one reStructuredText row a macro and exits 1 if a macro is missing
from either file, or if its master, origin or orientation differs.
"""

import argparse
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_macros(path, prefix):
    units = None
    macros = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2).startswith(prefix):
                    name, master, _, x, y, orient = match.groups()
                    macros[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS line")
    if not macros:
        sys.exit(f"{path}: no component of a master starting with {prefix}")
    return units, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--prefix", default="RM_")
    args = parser.parse_args()

    units_before, before = read_macros(args.before, args.prefix)
    units_after, after = read_macros(args.after, args.prefix)
    differ = 0
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Instance\n     - Master\n     - Before (um)\n     - After (um)\n     - Result")
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        cells = []
        for entry, units in ((old, units_before), (new, units_after)):
            cells.append("missing" if entry is None else
                         f"{entry[1] / units:.2f}, {entry[2] / units:.2f} {entry[3]}")
        same = old is not None and new is not None and old[0] == new[0] and \
            old[1] * units_after == new[1] * units_before and \
            old[2] * units_after == new[2] * units_before and old[3] == new[3]
        differ += not same
        master = (old or new)[0]
        print(f"   * - ``{name}``\n     - {master}\n     - {cells[0]}\n     - {cells[1]}\n"
              f"     - {'same' if same else 'DIFFERS'}")
    print(f"\n{len(before)} macros before, {len(after)} after, {differ} differ", file=sys.stderr)
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
