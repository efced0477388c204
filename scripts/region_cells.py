#!/usr/bin/env python3
"""List the cells of a placement region from a flat gate-level netlist.

A cell belongs to the region if its instance name starts with one of the
given prefixes (the units' registers and instantiated cells keep their
hierarchical names), or if it is a combinational cell whose every load lies in
the region: the logic that feeds only the region's registers, or the region's
output ports, goes with them. Cells shared with other units stay outside.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = re.compile(r"^(X|Y|Q|Q_N|GCLK|L_HI|L_LO|A_DOUT.*|B_DOUT.*|DOUT.*)$")
SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl|slgcp|lgcp)|RM_)")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        sys.exit(f"{path}: no module header")
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", text, re.M):
        name = match.group(2)
        if match.group(1):
            high, low = (int(value) for value in re.findall(r"\d+", match.group(1)))
            outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            outputs.add(name)
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))]
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        sys.exit(f"{path}: no cell instances read")
    return cells, outputs


def net_key(net):
    return net.lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--prefix", action="append", required=True, help="instance name prefix of a unit")
    parser.add_argument("--port", action="append", default=[], help="output port pattern that counts as in the region")
    parser.add_argument("--out", required=True, help="file with one instance name a line")
    args = parser.parse_args()

    cells, outputs = read_netlist(args.netlist)
    port_patterns = [re.compile(pattern) for pattern in args.port]
    loads = defaultdict(list)
    drives = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if not net:
                continue
            if OUTPUT_PINS.match(pin):
                drives[name].append(net_key(net))
            else:
                loads[net_key(net)].append(name)

    member = {name for name in cells if any(name.startswith(prefix) for prefix in args.prefix)}
    if not member:
        sys.exit("no instance matches the prefixes")
    port_nets = {port for port in outputs if any(pattern.match(port) for pattern in port_patterns)}

    def inside(name):
        master = cells[name][0]
        if SEQUENTIAL.match(master) or not drives[name]:
            return False
        for net in drives[name]:
            sinks = loads.get(net, [])
            if net in outputs and net not in port_nets:
                return False
            if not sinks and net not in port_nets:
                return False
            if any(sink not in member for sink in sinks):
                return False
        return True

    # walk back from the members until no driver joins
    drivers_of = defaultdict(set)
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if net and not OUTPUT_PINS.match(pin):
                drivers_of[name].add(net_key(net))
    driver = {}
    for name, nets in drives.items():
        for net in nets:
            driver[net] = name
    pending = list(member)
    while pending:
        name = pending.pop()
        for net in drivers_of[name]:
            candidate = driver.get(net)
            if candidate and candidate not in member and inside(candidate):
                member.add(candidate)
                pending.append(candidate)

    with open(args.out, "w") as handle:
        for name in sorted(member):
            handle.write(name + "\n")
    named = sum(1 for name in member if any(name.startswith(prefix) for prefix in args.prefix))
    print(f"{len(member)} cells in the region: {named} by name, {len(member) - named} by their loads "
          f"(of {len(cells)} in the netlist)")


if __name__ == "__main__":
    main()
