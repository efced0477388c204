#!/usr/bin/env python3
"""Four-state reset simulation of the RTL and a netlist: no control output may be unknown after reset."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from scan_shift import Netlist, cell_outputs, is_buffer, is_flop

MEMORY_PORTS = {"RM_IHPSG13_2P_512x32_c2_bm_bist": 2, "RM_IHPSG13_1P_512x64_c2_bm_bist": 1}
TIE_NET = "reset_check_tie"


def driving_flop(netlist, drivers, port):
    net = port
    while net in drivers:
        instance, pin = drivers[net]
        cell = netlist.instances[instance]
        if is_flop(cell) and pin == "Q":
            return instance
        if not is_buffer(cell):
            break
        net = netlist.net(instance, "A")
    raise SystemExit(f"{netlist.path}: no flop drives {port}")


def with_tie(text, cell, pin):
    """Netlist text with a tie cell on its own net added."""
    header = re.search(r"\bmodule\b[^;]*;", text).end()
    end = text.rindex("endmodule")
    return (text[:header] + f"\n wire {TIE_NET};" + text[header:end]
            + f" {cell} reset_check_tie_cell (.{pin}({TIE_NET}));\n" + text[end:])


def drop_reset(netlist, outputs, port, path):
    """A copy of the netlist in which the flop behind a port has its reset pin tied off."""
    drivers, _ = netlist.connections(outputs)
    flop = driving_flop(netlist, drivers, port)
    text = with_tie(netlist.reconnect(flop, "RESET_B", TIE_NET), "sg13g2_tiehi", "L_HI")
    with open(path, "w") as handle:
        handle.write(text)
    return flop


def ungate_memory(netlist, outputs, path):
    """A copy of the netlist in which the write enable of one bank no longer sees test_mode."""
    drivers, _ = netlist.connections(outputs)
    macro = next(name for name, cell in netlist.instances.items() if cell.startswith("RM_IHPSG13_2P"))
    net = netlist.net(macro, "B_MEN")
    while net in drivers and is_buffer(netlist.instances[drivers[net][0]]):
        net = netlist.net(drivers[net][0], "A")
    gate = drivers[net][0] if net in drivers else None
    for pin, bits in (netlist.pins[gate] if gate else {}).items():
        source = bits[0][0] if len(bits) == 1 else None
        inverted = False
        while source in drivers and is_buffer(netlist.instances[drivers[source][0]]):
            inverted ^= "inv" in netlist.instances[drivers[source][0]]
            source = netlist.net(drivers[source][0], "A")
        if source == "test_mode":
            tie = ("sg13g2_tiehi", "L_HI") if inverted else ("sg13g2_tielo", "L_LO")
            text = with_tie(netlist.reconnect(gate, pin, TIE_NET), *tie)
            with open(path, "w") as handle:
                handle.write(text)
            return macro, gate
    raise SystemExit(f"{netlist.path}: the write enable of {macro} is not gated by test_mode in one cell")


def simulate(name, sources, args, report):
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(args.models + sources + [args.bench]) + "\n")
    log_path = os.path.join(folder, "simulation.log")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(args.simulator) + [file_list], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith(("reset_x:", "memory ports watched:")):
            report(f"  {line}")
    watched = [int(line.split(":")[1]) for line in lines if line.startswith("memory ports watched:")]
    verdict = [line for line in lines if line in ("RESET PASS", "RESET FAIL")]
    report(f"  simulation time: {time.time() - started:.0f} s")
    if code is None:
        return f"{name}: the simulation ran past {args.timeout} s", watched
    if code != 0 or verdict != ["RESET PASS"]:
        return f"{name}: failed (exit {code}, {verdict[-1] if verdict else 'no verdict'}); see {log_path}", watched
    return None, watched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL sources")
    parser.add_argument("--netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list as its last argument")
    parser.add_argument("--out", required=True, help="folder for the runs and report.txt")
    parser.add_argument("--drop-reset", metavar="PORT",
                        help="check a copy of the netlist in which the flop behind PORT has no reset")
    parser.add_argument("--ungate-memory", action="store_true",
                        help="check a copy of the netlist in which one bank's write enable ignores test_mode")
    parser.add_argument("--timeout", type=int, default=600, help="seconds each simulation may take")
    args = parser.parse_args()
    if not args.rtl and not args.netlist:
        parser.error("give --rtl, --netlist or both")
    if (args.drop_reset or args.ungate_memory) and not args.netlist:
        parser.error("--drop-reset and --ungate-memory need --netlist")

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    lines = []
    failures = []

    def report(line):
        lines.append(line)
        print(line, flush=True)

    runs = []
    if args.rtl:
        runs.append(("rtl", args.rtl))
    expected_ports = None
    if args.netlist:
        netlist = Netlist(args.netlist)
        expected_ports = sum(MEMORY_PORTS.get(cell, 0) for cell in netlist.instances.values())
        netlist_path = args.netlist
        if args.drop_reset:
            netlist_path = os.path.join(args.out, "no_reset_" + os.path.basename(args.netlist))
            flop = drop_reset(netlist, cell_outputs(args.models), args.drop_reset, netlist_path)
            report(f"netlist {netlist_path}: copy of {args.netlist} with the reset of {flop} "
                   f"(behind {args.drop_reset}) tied off")
        elif args.ungate_memory:
            netlist_path = os.path.join(args.out, "ungated_" + os.path.basename(args.netlist))
            macro, gate = ungate_memory(netlist, cell_outputs(args.models), netlist_path)
            report(f"netlist {netlist_path}: copy of {args.netlist} in which {gate}, the write enable of {macro}, "
                   f"ignores test_mode")
        runs.append(("netlist", [netlist_path]))

    for name, sources in runs:
        report(f"{name}: {' '.join(sources) if name == 'netlist' else f'{len(sources)} files'}")
        failure, watched = simulate(name, sources, args, report)
        if failure:
            failures.append(failure)
        if expected_ports is not None and watched and watched[0] != expected_ports:
            failures.append(f"{name}: {watched[0]} memory ports watched, the netlist has {expected_ports}")

    report("")
    for failure in failures:
        report("FAIL " + failure)
    report(f"run time: {time.time() - started:.0f} s")
    report("RESET CHECK " + ("FAIL" if failures else "PASS"))
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
