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
    for token in sorted(set(re.findall(r"[A-Za-z_]\w*", expression))):
        values[token] = evaluate(netlist, pins[token], leaves, memo, mask)
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    value = eval(python, {"__builtins__": {}}, values) & mask
    memo[net] = value
    return value


def liberty_to_smt(expression, names):
    """An SMT-LIB term for a Liberty function; names maps each pin to its term."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = either()
            take()
            return term
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return names[token]

    def both():
        term = primary()
        while peek() == "*":
            take()
            term = f"(and {term} {primary()})"
        return term

    def differ():
        term = both()
        while peek() == "^":
            take()
            term = f"(xor {term} {both()})"
        return term

    def either():
        term = differ()
        while peek() == "+":
            take()
            term = f"(or {term} {differ()})"
        return term

    return either()


def cone_leaves(netlist, net):
    """The leaf names under a net: registers with their pins, macro outputs and ports."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        current = netlist.assigns.get(current, current)
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.leaf_name(current)
        if leaf is not None:
            found.add(leaf)
            continue
        name, pin = netlist.driver[current]
        for input_pin, input_net in netlist.cells[name][1].items():
            if input_pin not in netlist.outputs.get(netlist.cells[name][0], ()):
                stack.append(input_net)
    return found


def prove(old, new, ends, old_ends, new_ends, solver="z3", resource_limit=2000000):
    """The endpoints, of those given, whose two cones a solver finds unequal."""
    import subprocess

    # a check that runs out of time counts as a difference, which only copies a cone more
    # the solver's work is bounded by a resource count, not by time, so that its
    # answers do not change with the machine's load
    lines = ["(set-option :produce-models false)", f"(set-option :rlimit {resource_limit})"]
    defined = {}
    leaves = {}

    def term(netlist, tag, net):
        net = netlist.assigns.get(net, net)
        key = (tag, net)
        if key in defined:
            return defined[key]
        leaf = netlist.leaf_name(net)
        if leaf is not None:
            if leaf == "const0":
                return "false"
            if leaf == "const1":
                return "true"
            if leaf not in leaves:
                leaves[leaf] = f"l{len(leaves)}"
                lines.append(f"(declare-const {leaves[leaf]} Bool)")
            defined[key] = leaves[leaf]
            return leaves[leaf]
        # iterative walk, so deep cones need no deep recursion
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in defined:
                stack.pop()
                continue
            leaf = netlist.leaf_name(current)
            if leaf is not None:
                term(netlist, tag, current)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            expression = netlist.functions[master][pin]
            inputs = [netlist.assigns.get(pins[token], pins[token]) for token in sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))]
            waiting = [net_in for net_in in inputs if (tag, net_in) not in defined and netlist.leaf_name(net_in) is None]
            if waiting:
                stack.extend(waiting)
                continue
            names = {token: term(netlist, tag, pins[token]) for token in sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))}
            symbol = f"g{tag}{len(defined)}"
            lines.append(f"(define-fun {symbol} () Bool {liberty_to_smt(expression, names)})")
            defined[(tag, current)] = symbol
            stack.pop()
        return defined[key]

    pairs = []
    for end in ends:
        pairs.append((end, term(old, "a", old_ends[end]), term(new, "b", new_ends[end])))
    for end, left, right in pairs:
        lines.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        sys.exit(f"the solver answered {len(answers)} of {len(pairs)} checks: {result.stdout[-300:]} {result.stderr[-300:]}")
    return [end for (end, _, _), answer in zip(pairs, answers) if answer != "unsat"]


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
