#!/usr/bin/env python3
"""Compare two gate-level netlists of one design register by register.

Registers, macros and ports are matched by name; the combinational logic in
front of every register input, macro input and output port is evaluated on
the same random values of its leaves in both netlists. An endpoint whose
values differ, or that only one netlist has, is listed as changed. Random
values can miss a difference, so the result is a candidate list for a patch,
whose netlist is then proved against the new RTL.
"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl|slgcp|lgcp)|RM_)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read_liberty(path):
    functions = {}
    outputs = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            outputs[cell] = set()
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if match and cell and match.group(1) == "output":
            outputs[cell].add(pin)
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions, outputs


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        assigns[left.lstrip("\\")] = right.lstrip("\\")
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                # a bus pin: the concatenation lists its bits from the top one down
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net.lstrip("\\").strip()
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        sys.exit(f"{path}: no cells read")
    return ports, assigns, cells


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path, functions, outputs):
        self.ports, self.assigns, self.cells = read_netlist(path)
        self.functions = functions
        self.outputs = outputs
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()) or (master.startswith("RM_") and "DOUT" in pin):
                    self.driver[net] = (name, pin)
        self.registers = {register_key(name): name for name, (master, _) in self.cells.items()
                          if SEQUENTIAL.match(master)}

    def leaf_name(self, net):
        """A name shared by both netlists for a net that no gate drives."""
        net = self.assigns.get(net, net)
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.cells[name][0]
            if SEQUENTIAL.match(master):
                return f"{register_key(name)}/{pin}"
            return None
        if net in ("1'b0", "1'h0"):
            return "const0"
        if net in ("1'b1", "1'h1"):
            return "const1"
        return f"port:{net}"

    def endpoints(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            if not SEQUENTIAL.match(master):
                continue
            for pin, net in pins.items():
                if pin in self.outputs.get(master, ()) or "DOUT" in pin:
                    continue
                result[f"{register_key(name)}/{pin}"] = net
        for port, kind in self.ports.items():
            if kind == "output":
                result[f"port:{port}"] = port
        return result


def evaluate(netlist, net, leaves, memo, mask):
    net = netlist.assigns.get(net, net)
    if net in memo:
        return memo[net]
    leaf = netlist.leaf_name(net)
    if leaf is not None:
        if leaf == "const0":
            value = 0
        elif leaf == "const1":
            value = mask
        else:
            value = leaves.setdefault(leaf, random.getrandbits(mask.bit_length()))
        memo[net] = value
        return value
    name, pin = netlist.driver[net]
    master, pins = netlist.cells[name]
    expression = netlist.functions[master].get(pin)
    if expression is None:
        sys.exit(f"{master}/{pin} has no function")
    values = {}
    for token in set(re.findall(r"[A-Za-z_]\w*", expression)):
        values[token] = evaluate(netlist, pins[token], leaves, memo, mask)
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    value = eval(python, {"__builtins__": {}}, values) & mask
    memo[net] = value
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--bits", type=int, default=256, help="random values per leaf")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="JSON with the changed, added and removed endpoints")
    args = parser.parse_args()

    sys.setrecursionlimit(1000000)
    functions, outputs = read_liberty(args.liberty)
    old = Netlist(args.old, functions, outputs)
    new = Netlist(args.new, functions, outputs)
    random.seed(args.seed)
    mask = (1 << args.bits) - 1
    leaves = {}
    old_memo, new_memo = {}, {}
    old_ends, new_ends = old.endpoints(), new.endpoints()
    changed = []
    for end in sorted(set(old_ends) & set(new_ends)):
        if evaluate(old, old_ends[end], leaves, old_memo, mask) != evaluate(new, new_ends[end], leaves, new_memo, mask):
            changed.append(end)
    added = sorted(set(new_ends) - set(old_ends))
    removed = sorted(set(old_ends) - set(new_ends))
    units = defaultdict(int)
    for end in changed + added:
        units[end.split(".")[0].split("/")[0]] += 1
    json.dump({"changed": changed, "added": added, "removed": removed}, open(args.out, "w"), indent=1)
    print(f"{len(old_ends)} endpoints in the old netlist, {len(new_ends)} in the new: "
          f"{len(changed)} changed, {len(added)} added, {len(removed)} removed")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit}: {count}")


if __name__ == "__main__":
    main()
