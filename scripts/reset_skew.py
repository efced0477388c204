#!/usr/bin/env python3
"""Core reset alone with a skewed reset tree, on the RTL: every word on the link after the reset was written whole."""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import time

PREFIX = "reset_skew:"
DELAYS = re.compile(r"reset_skew: leaf delays data (-?[\d.]+) ns, valid (-?[\d.]+) ns, write (-?[\d.]+) ns$")
TRIAL = re.compile(r"reset_skew: trial (\d+) (answer|record) delta (-?[\d.]+) ns phase (-?[\d.]+) ns: (\d+) words after "
                   r"the fall, (?:last loaded at link edge (-?\d+)|none loaded), (\d+) of (\d+) reference words out, "
                   r"(PASS|FAIL)$")
WORD = re.compile(r"reset_skew: trial (\d+) delta (-?[\d.]+) ns: word (\d+) \((after|before) the fall, loaded at link "
                  r"edge (-?\d+)\) kind ([01]) data (0x[0-9a-f]{16}), expected (?:kind ([01]) data (0x[0-9a-f]{16})|no word)$")
MAXIMA = re.compile(r"reset_skew: most words after a fall (\d+), latest load at link edge (-?\d+)$")
SUMMARY = re.compile(r"reset_skew: (\d+) trials, (\d+) failed$")
SIMULATOR_FAULT = re.compile(r"^(ERROR|FATAL)\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list as its next argument")
    parser.add_argument("--out", required=True, help="folder for the run and report.txt")
    parser.add_argument("--plusarg", action="append", default=[], metavar="NAME=VALUE",
                        help="passed to the bench, for example delta_step_ns=0.05")
    parser.add_argument("--timeout", type=int, default=600, help="seconds the simulation may take")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    lines = []
    failures = []

    def report(line=""):
        lines.append(line)
        print(line, flush=True)

    report(f"rtl: {len(args.rtl)} files from {os.path.commonpath([os.path.dirname(path) or '.' for path in args.rtl])}")
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(args.models + args.rtl + [args.bench]) + "\n")
    command = shlex.split(args.simulator) + [file_list] + ["+" + plusarg for plusarg in args.plusarg]
    log_path = os.path.join(args.out, "simulation.log")
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    except FileNotFoundError as error:
        raise SystemExit(f"cannot start the simulator: {error}")

    delays = None
    trials = []
    words = []
    maxima = []
    summaries = []
    faults = []
    unparsed = []
    for line in open(log_path).read().splitlines():
        if SIMULATOR_FAULT.match(line):
            faults.append(line)
        if not line.startswith(PREFIX):
            continue
        for pattern, found in ((DELAYS, None), (TRIAL, trials), (WORD, words), (MAXIMA, maxima), (SUMMARY, summaries)):
            match = pattern.match(line)
            if match:
                if found is None:
                    delays = match.groups()
                else:
                    found.append(match.groups())
                break
        else:
            unparsed.append(line)

    if delays:
        report(f"leaf delays after the fall of the core reset net: data {delays[0]} ns, valid {delays[1]} ns, "
               f"write {delays[2]} ns")

    # failing deltas by kind and link phase
    failing = collections.defaultdict(list)
    counts = collections.Counter()
    for trial, kind, delta, phase, _after, _load, _out, _size, verdict in trials:
        counts[kind] += 1
        if verdict == "FAIL":
            failing[(kind, phase)].append(delta)
    report(f"trials: {counts['answer']} readback, {counts['record']} record")
    if failing:
        report("")
        report("failing trials, delta of the reset's fall from the FIFO write edge (ns):")
        for kind, phase in sorted(failing, key=lambda key: (key[0], float(key[1]))):
            report(f"  {kind}, link edge {phase} ns after the write: {' '.join(failing[(kind, phase)])}")
    bad_words = collections.Counter((after, kind, data) for _t, _d, _i, after, _l, kind, data, _k, _e in words)
    if bad_words:
        report("")
        report("words that broke the reference (count, when, kind, data):")
        for (after, kind, data), count in sorted(bad_words.items()):
            report(f"  {count} {after} the fall, kind {kind}, {data}")
    if maxima:
        report("")
        report(f"most words on the link after a fall: {maxima[-1][0]}; latest load: link edge {maxima[-1][1]} "
               f"after the fall")

    report("")
    for fault in faults[:10]:
        report("simulator: " + fault)
    for line in unparsed[:10]:
        report("unparsed: " + line)
    if code is None:
        failures.append(f"the simulation ran past {args.timeout} s")
    elif code != 0:
        failures.append(f"simulation exit {code}; see {log_path}")
    if faults:
        failures.append(f"{len(faults)} error lines from the simulation")
    if unparsed:
        failures.append(f"{len(unparsed)} bench lines not understood")
    if delays is None:
        failures.append("no leaf delay line")
    if len(summaries) != 1:
        failures.append(f"{len(summaries)} summary lines, expected one")
    else:
        total, failed = (int(value) for value in summaries[0])
        report(f"summary: {total} trials, {failed} failed")
        if total == 0:
            failures.append("no trial ran")
        if failed > 0:
            failures.append(f"{failed} of {total} trials failed")
        if total != len(trials) or failed != sum(1 for trial in trials if trial[-1] == "FAIL"):
            failures.append(f"the summary does not match the {len(trials)} trial lines")
    if not maxima:
        failures.append("no line with the maxima")

    for failure in failures:
        report("FAIL " + failure)
    report(f"run time: {time.time() - started:.0f} s")
    report("RESET SKEW " + ("FAIL" if failures else "PASS"))
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
