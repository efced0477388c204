#!/usr/bin/env python3
"""Copy a flat gate netlist without one output port of its top module.

The equivalence check compares the design in functional mode, where the scan
outputs that stitching rewired have no counterpart in the RTL. The port
becomes a plain wire, so the cells that drove it stay connected.
"""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    names = [item.strip() for item in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: the top module has no port {port}")
    kept = ", ".join(item for item in names if item != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        sys.exit(f"{source}: {count} declarations of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
