#!/usr/bin/env python3
"""Write the netlist patch that turns a layout of one netlist into the next.

Every register input that differs between the two netlists (see eco_diff.py),
and every input of a register that only the new netlist has, gets a copy of
its fan-in cone from the new netlist; the cone's leaves are registers, macro
outputs and ports, found in the layout by name. The clock, reset and scan
pins of a new register are left to the layout stage, which joins them to the
nets of the nearest register with the same source. The patch is Tcl, a call
of the layout stage's procedures a line.
"""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_diff import Netlist, SEQUENTIAL, cone_leaves, evaluate, prove, read_liberty, register_key  # noqa: E402

import random

BUFFER_PREFIX = "sg13g2_buf_"
SPECIAL_PINS = ("CLK", "RESET_B")


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, old, new, region_prefixes):
        self.old = old
        self.new = new
        self.region_prefixes = region_prefixes
        self.lines = []
        self.copies = {}
        self.count = 0
        self.cells = 0
        self.region_cells = 0

    def collapse(self, net):
        """The new netlist's net with non-inverting buffers looked through."""
        while True:
            net = self.new.assigns.get(net, net)
            if self.new.leaf_name(net) is not None or net not in self.new.driver:
                return net
            name, pin = self.new.driver[net]
            master, pins = self.new.cells[name]
            if not master.startswith(BUFFER_PREFIX):
                return net
            net = pins["A"]

    def reference(self, net, region):
        """A net of the layout for a net of the new netlist, copying its cone where needed."""
        net = self.collapse(net)
        leaf = self.new.leaf_name(net)
        if leaf is not None:
            if leaf in ("const0", "const1"):
                return self.tie(leaf, region)
            if leaf.startswith("port:"):
                return f"port {tcl_word(leaf[5:])}"
            key, pin = leaf.rsplit("/", 1)
            if key in self.old.registers:
                return f"pin {tcl_word(self.old.registers[key])} {pin}"
            if key in self.new_registers:
                return f"net {tcl_word(self.register_net(key, pin))}"
            # macros keep their names
            return f"pin {tcl_word(key)} {pin}"
        if net not in self.new.driver:
            sys.exit(f"net {net} of the new netlist has no driver")
        name, pin = self.new.driver[net]
        copy = self.copies.get(name)
        if copy is None:
            master, pins = self.new.cells[name]
            self.count += 1
            copy = f"eco_{self.count}"
            self.copies[name] = copy
            self.cells += 1
            self.region_cells += region
            # a cell that the RTL instantiates keeps its name; synthesis names its own cells with _
            cell_name = tcl_word(name) if not name.startswith("_") and name not in self.old.cells else copy
            self.lines.append(f"eco_cell {cell_name} {master} {region}")
            outputs = self.new.outputs[master]
            for input_pin, input_net in sorted(pins.items()):
                if input_pin in outputs:
                    continue
                self.lines.append(f"eco_connect {cell_name} {input_pin} {self.reference(input_net, region)}")
            for output_pin in sorted(outputs & set(pins)):
                self.lines.append(f"eco_output {cell_name} {output_pin} {copy}_{output_pin}")
        return f"net {copy}_{pin}"

    def tie(self, leaf, region):
        self.count += 1
        name = f"eco_{self.count}"
        master = "sg13g2_tielo" if leaf == "const0" else "sg13g2_tiehi"
        pin = "L_LO" if leaf == "const0" else "L_HI"
        self.cells += 1
        self.lines.append(f"eco_cell {name} {master} {region}")
        self.lines.append(f"eco_output {name} {pin} {name}_{pin}")
        return f"net {name}_{pin}"

    def register_net(self, key, pin):
        return f"eco_q_{self.new_registers[key]}_{pin}"

    def in_region(self, key):
        return int(any(key.startswith(prefix) for prefix in self.region_prefixes))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="netlist to reach")
    parser.add_argument("--twin", action="append", default=[], help="PLAIN=SCAN flop pair")
    parser.add_argument("--region-prefix", action="append", default=[])
    parser.add_argument("--bits", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trusted-unit", action="append", default=[],
                        help="prefix of a unit whose RTL the patch leaves unchanged")
    parser.add_argument("--solver", default="z3", help="an SMT-LIB solver that reads from its input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(1000000)
    twins = dict(pair.split("=") for pair in args.twin)
    functions, outputs = read_liberty(args.liberty)
    old = Netlist(args.old, functions, outputs)
    new = Netlist(args.new, functions, outputs)

    # endpoints whose logic differs on the same random leaf values
    random.seed(args.seed)
    mask = (1 << args.bits) - 1
    leaves, old_memo, new_memo = {}, {}, {}
    old_ends, new_ends = old.endpoints(), new.endpoints()
    changed = [end for end in sorted(set(old_ends) & set(new_ends))
               if evaluate(old, old_ends[end], leaves, old_memo, mask) != evaluate(new, new_ends[end], leaves, new_memo, mask)]
    # random values miss a difference that needs many leaves at once, so every
    # endpoint that they found equal is proved equal or shown to differ by a solver
    # An endpoint of a unit whose RTL the patch leaves alone, all of whose leaves lie in
    # such units too, keeps the random result: its function is that RTL's over the same
    # registers, and a solver times out on its multipliers. The equivalence check of the
    # patched layout against the new RTL covers it.
    def trusted(end):
        if not any(end.startswith(prefix) for prefix in args.trusted_unit):
            return False
        return all(leaf.startswith("port:") or any(leaf.startswith(prefix) for prefix in args.trusted_unit)
                   for leaf in cone_leaves(new, new_ends[end]))

    alike = [end for end in sorted(set(old_ends) & set(new_ends)) if end not in set(changed) and not trusted(end)]
    missed = prove(old, new, alike, old_ends, new_ends, args.solver)
    print(f"{len(changed)} register inputs differ on random values; of {len(alike)} others in changed units, "
          f"the solver shows {len(missed)} unequal or undecided in its time and proves the rest equal")
    changed = sorted(set(changed) | set(missed))
    removed_registers = sorted(set(old.registers) - set(new.registers))
    added_registers = sorted(set(new.registers) - set(old.registers))
    bad = [end for end in changed if end.startswith("port:") or end.rsplit("/", 1)[1] in SPECIAL_PINS]
    if bad:
        sys.exit(f"the patch changes clock, reset or port logic, which this script does not handle: {bad[:5]}")
    if removed_registers:
        sys.exit(f"the new netlist drops registers, which this script does not handle: {removed_registers[:5]}")

    patch = Patch(old, new, args.region_prefix)
    patch.new_registers = {key: index for index, key in enumerate(added_registers)}
    lines = patch.lines

    # new registers first, so that cones can reach their outputs
    clock_groups = {}
    reset_groups = {}
    reference = defaultdict(list)
    for key in old.registers:
        if key in new.registers:
            master, pins = new.cells[new.registers[key]]
            for pin in SPECIAL_PINS:
                if pin in pins:
                    reference[(pin, patch.collapse(pins[pin]))].append(old.registers[key])
    for key, index in patch.new_registers.items():
        master, pins = new.cells[new.registers[key]]
        if master not in twins:
            sys.exit(f"{key}: {master} has no scan twin")
        region = patch.in_region(key)
        lines.append(f"eco_register {tcl_word(new.registers[key])} {twins[master]} {region}")
        for pin in sorted(set(pins) & set(new.outputs[master])):
            lines.append(f"eco_output {tcl_word(new.registers[key])} {pin} {patch.register_net(key, pin)}")
        for pin, groups in (("CLK", clock_groups), ("RESET_B", reset_groups)):
            source = patch.collapse(pins[pin])
            peers = reference.get((pin, source))
            if not peers:
                sys.exit(f"{key}/{pin}: no register of the layout shares its source {source}")
            group = groups.setdefault(source, len(groups))
            lines.append(f"eco_peer {tcl_word(new.registers[key])} {pin} {pin.lower()}_{group}")
    for pin, groups in (("CLK", clock_groups), ("RESET_B", reset_groups)):
        for source, group in groups.items():
            peers = reference[(pin, source)]
            lines.append(f"eco_peer_group {pin.lower()}_{group} {pin} {tcl_word(' '.join(tcl_word(name) for name in peers))}")

    # data inputs
    for key in added_registers:
        master, pins = new.cells[new.registers[key]]
        region = patch.in_region(key)
        lines.append(f"eco_connect {tcl_word(new.registers[key])} D {patch.reference(pins['D'], region)}")
    for end in changed:
        key, pin = end.rsplit("/", 1)
        name = old.registers.get(key, key)
        net = new_ends[end]
        lines.append(f"eco_rewire {tcl_word(name)} {pin} {patch.reference(net, patch.in_region(key))}")

    with open(args.out, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py from the two netlists; do not edit\n")
        handle.write("\n".join(lines) + "\n")
    print(f"{len(changed)} register inputs changed, {len(added_registers)} registers added, "
          f"{patch.cells} cells copied from the new netlist ({patch.region_cells} in the region), "
          f"{len(clock_groups)} clock and {len(reset_groups)} reset sources for the new registers")


if __name__ == "__main__":
    main()
