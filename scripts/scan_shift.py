#!/usr/bin/env python3
"""Trace the scan chains of a netlist and flush a pattern through each in simulation."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 8
LINK_CHAIN = 7
PATTERN_BITS = 256
CLOCK_PORTS = ("core_clk", "link_clk")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)


def cell_outputs(model_files):
    """Output pins of every cell and macro in the simulation models."""
    outputs = {}
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = set()
            for kind, names in DIRECTION.findall(match.group(2)):
                if kind == "output":
                    names = re.sub(r"\[[^\]]*\]", " ", names)
                    pins.update(name for name in re.split(r"[\s,]+", names) if name and name not in ("reg", "wire", "logic"))
            outputs[match.group(1)] = pins
    return outputs


class Netlist:
    """One flat module as the router writes it: ports, wires and cell instances."""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.ports = {}
        self.instances = {}
        self.cells = {}
        self.pins = {}
        self._parse()

    def _parse(self):
        tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(self.text)]
        tokens = [token for token in tokens if not token[0].startswith(("//", "/*"))]
        position = 0

        def net_at(index):
            # a net: a name, an escaped name or a bit of a bus
            name, start, end = tokens[index]
            if index + 3 < len(tokens) and tokens[index + 1][0] == "[" and tokens[index + 3][0] == "]":
                return f"{name}[{tokens[index + 2][0]}]", start, tokens[index + 3][2], index + 4
            return name, start, end, index + 1

        while position < len(tokens):
            word = tokens[position][0]
            if word == "module":
                while tokens[position][0] != ";":
                    position += 1
                position += 1
                continue
            if word == "endmodule":
                position += 1
                continue
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = 1
                low = 0
                ranged = tokens[position][0] == "["
                if ranged:
                    high, low = int(tokens[position + 1][0]), int(tokens[position + 3][0])
                    width = abs(high - low) + 1
                    low = min(high, low)
                    position += 5
                names = []
                while tokens[position][0] != ";":
                    if tokens[position][0] != ",":
                        names.append(tokens[position][0])
                    position += 1
                position += 1
                if word != "wire":
                    for name in names:
                        if ranged:
                            for bit in range(low, low + width):
                                self.ports[f"{name}[{bit}]"] = word
                        else:
                            self.ports[name] = word
                continue
            if word == "assign":
                raise SystemExit(f"{self.path}: assign statements are not expected in a placed netlist")
            cell = word
            name = tokens[position + 1][0]
            position += 2
            if tokens[position][0] != "(":
                raise SystemExit(f"{self.path}: cannot read the instance {name} of {cell}")
            position += 1
            pins = {}
            while tokens[position][0] != ")":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1][0]
                position += 3
                if tokens[position][0] == "{":
                    bits = []
                    position += 1
                    while tokens[position][0] != "}":
                        if tokens[position][0] == ",":
                            position += 1
                            continue
                        net, start, end, position = net_at(position)
                        bits.append((net, start, end))
                    position += 1
                    pins[pin] = bits
                elif tokens[position][0] == ")":
                    pins[pin] = []
                else:
                    net, start, end, position = net_at(position)
                    pins[pin] = [(net, start, end)]
                position += 1
            position += 2
            self.instances[name] = cell
            self.pins[name] = pins

    def connections(self, outputs):
        """Driver and loads of every net."""
        drivers = {}
        loads = {}
        for name, cell in self.instances.items():
            output_pins = outputs.get(cell)
            if output_pins is None:
                raise SystemExit(f"{self.path}: no model for cell {cell} ({name})")
            for pin, bits in self.pins[name].items():
                for net, _, _ in bits:
                    if pin in output_pins:
                        if net in drivers:
                            raise SystemExit(f"{self.path}: net {net} has two drivers")
                        drivers[net] = (name, pin)
                    else:
                        loads.setdefault(net, []).append((name, pin))
        return drivers, loads

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        return bits[0][0] if len(bits) == 1 else None

    def reconnect(self, instance, pin, net):
        """Text of the netlist with one single-bit pin moved to another net."""
        _, start, end = self.pins[instance][pin][0]
        return self.text[:start] + net + (" " if net.startswith("\\") else "") + self.text[end:]


def is_flop(cell):
    return cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df")


# hold repair puts delay cells on scan paths; they pass A to X like a buffer
def is_buffer(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def clock_port(netlist, drivers, flop):
    net = netlist.net(flop, "CLK")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if netlist.ports.get(net) == "input":
            return net
        if net not in drivers:
            return None
        instance, _ = drivers[net]
        cell = netlist.instances[instance]
        if is_buffer(cell):
            net = netlist.net(instance, "A")
        elif "CLK" in netlist.pins[instance] and not is_flop(cell):
            net = netlist.net(instance, "CLK")
        else:
            return None
    return None


def trace_chain(netlist, drivers, chain):
    """Flops from scan_in to scan_out, the inversion on the way, and the fault if the chain breaks."""
    flops = []
    inverted = False
    seen = set()
    net = f"scan_out[{chain}]"
    if netlist.ports.get(net) != "output":
        return flops, inverted, f"port {net} is missing"
    while True:
        if netlist.ports.get(net) == "input":
            if net != f"scan_in[{chain}]":
                return flops[::-1], inverted, f"chain starts at port {net}"
            return flops[::-1], inverted, None
        if net not in drivers:
            return flops[::-1], inverted, f"net {net} has no driver"
        instance, pin = drivers[net]
        if instance in seen:
            return flops[::-1], inverted, f"loop through {instance}"
        seen.add(instance)
        cell = netlist.instances[instance]
        if is_buffer(cell):
            inverted ^= "inv" in cell
            net = netlist.net(instance, "A")
        elif is_flop(cell) and pin == "Q" and "SCD" in netlist.pins[instance]:
            flops.append(instance)
            net = netlist.net(instance, "SCD")
        else:
            return flops[::-1], inverted, f"net {net} is driven by {cell} {instance} pin {pin}"
        if net is None:
            return flops[::-1], inverted, f"a scan path pin of {instance} is open"


def planned_lengths(core_flops, link_flops):
    """Shortest and longest length of each chain: the core flops shared evenly, the link flops on the last chain."""
    share = core_flops // LINK_CHAIN
    longest = share + (1 if core_flops % LINK_CHAIN else 0)
    return [(share, longest)] * LINK_CHAIN + [(link_flops, link_flops)]


def break_chain(netlist, chains, drivers, chain):
    """A copy of the netlist in which the scan input of the middle flop of one chain takes its functional data net."""
    members = chains[chain]
    for offset in range(len(members) // 2, len(members)):
        flop = members[offset]
        data = netlist.net(flop, "D")
        if data in drivers and not is_flop(netlist.instances[drivers[data][0]]) \
                and not is_buffer(netlist.instances[drivers[data][0]]):
            return flop, netlist.reconnect(flop, "SCD", data)
    raise SystemExit(f"chain {chain} has no flop whose data net is driven by logic")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list as its last argument")
    parser.add_argument("--out", required=True, help="folder for the file list, the log and report.txt")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="check a copy of the netlist with one scan input of CHAIN moved to a data net")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds the simulation may take")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    lines = []
    failures = []

    def report(line):
        lines.append(line)
        print(line, flush=True)

    outputs = cell_outputs(args.models)
    netlist = Netlist(args.netlist)
    drivers, _ = netlist.connections(outputs)
    netlist_path = args.netlist

    # chains of the given netlist, and the faulty copy if asked for
    traced = [trace_chain(netlist, drivers, chain) for chain in range(CHAINS)]
    if args.break_chain is not None:
        flop, text = break_chain(netlist, [members for members, _, _ in traced], drivers, args.break_chain)
        netlist_path = os.path.join(args.out, "broken_" + os.path.basename(args.netlist))
        with open(netlist_path, "w") as handle:
            handle.write(text)
        report(f"netlist {netlist_path}: copy of {args.netlist} with the scan input of {flop} "
               f"(chain {args.break_chain}) on its data net")
        netlist = Netlist(netlist_path)
        drivers, _ = netlist.connections(outputs)
        traced = [trace_chain(netlist, drivers, chain) for chain in range(CHAINS)]
    else:
        report(f"netlist {netlist_path}")

    # flops by clock domain
    flops = [name for name, cell in netlist.instances.items() if is_flop(cell)]
    domains = {flop: clock_port(netlist, drivers, flop) for flop in flops}
    core_flops = sum(1 for port in domains.values() if port == "core_clk")
    link_flops = sum(1 for port in domains.values() if port == "link_clk")
    report(f"flops: {len(flops)} ({core_flops} on core_clk, {link_flops} on link_clk)")
    for flop, port in domains.items():
        if port not in CLOCK_PORTS:
            failures.append(f"{flop} is clocked by neither core_clk nor link_clk")
        if "SCD" not in netlist.pins[flop]:
            failures.append(f"{flop} ({netlist.instances[flop]}) is no scan flop")

    # trace and count
    planned = planned_lengths(core_flops, link_flops)
    owner = {}
    lengths = []
    report("")
    report("chain  traced    planned  inverted  domain    first flop .. last flop")
    for chain, (members, inverted, fault) in enumerate(traced):
        chain_domains = sorted({str(domains.get(flop)) for flop in members})
        wanted = "link_clk" if chain == LINK_CHAIN else "core_clk"
        ends = f"{members[0]} .. {members[-1]}" if members else "-"
        low, high = planned[chain]
        report(f"{chain:5d}  {len(members) if fault is None else 'broken':>6}  {low:>4}{'-' + str(high) if high != low else '':5}  "
               f"{'yes' if inverted else 'no':>8}  {','.join(chain_domains):8s}  {ends}")
        for flop in members:
            if flop in owner:
                failures.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        if fault is not None:
            failures.append(f"chain {chain} is broken {len(members)} flops before scan_out[{chain}]: {fault}")
            lengths.append(high)
            continue
        lengths.append(len(members))
        if not low <= len(members) <= high:
            failures.append(f"chain {chain} holds {len(members)} flops, the plan gives {low} to {high}")
        if chain_domains != [wanted]:
            failures.append(f"chain {chain} holds flops of {', '.join(chain_domains)}, it should hold {wanted} flops only")
    missing = [flop for flop in flops if flop not in owner]
    report(f"flops on a chain: {len(owner)} of {len(flops)}")
    if missing:
        shown = ", ".join(missing[:5]) + (f" and {len(missing) - 5} more" if len(missing) > 5 else "")
        failures.append(f"{len(missing)} flops are on no chain: {shown}")

    # shift simulation
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in args.models + [netlist_path, args.bench]:
            handle.write(path + "\n")
        for chain, (length, (_, inverted, _)) in enumerate(zip(lengths, traced)):
            handle.write(f"+length{chain}={length}\n+inverted{chain}={int(inverted)}\n")
        handle.write(f"+pattern_bits={PATTERN_BITS}\n")
    log_path = os.path.join(args.out, "simulation.log")
    report("")
    report(f"shift simulation: {PATTERN_BITS} pattern bits through each chain, {max(lengths) + PATTERN_BITS} shifts")
    sim_started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(args.simulator) + [file_list], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    sim_lines = open(log_path).read().splitlines()
    for line in sim_lines:
        if line.startswith("chain "):
            report(line)
    verdict = [line for line in sim_lines if line in ("SCAN PASS", "SCAN FAIL")]
    if code is None:
        failures.append(f"the simulation ran past {args.timeout} s")
    elif code != 0 or verdict != ["SCAN PASS"]:
        failures.append(f"the shift simulation failed (exit {code}, {verdict[-1] if verdict else 'no verdict'}); see {log_path}")
    report(f"simulation time: {time.time() - sim_started:.0f} s")

    report("")
    for failure in failures:
        report("FAIL " + failure)
    report(f"run time: {time.time() - started:.0f} s")
    report("SCAN CHECK " + ("FAIL" if failures else "PASS"))
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
