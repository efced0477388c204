#!/usr/bin/env python3
"""Join the Liberty cross-check's runs into one table, with the change from one
cell view revision to the other and, where given, sign-off's figures."""

import argparse
import hashlib
import itertools
import json
import math
import re
import sys

HEADER = ["revision", "corner", "mode", "setup_slack_ns", "setup_endpoint", "hold_slack_ns", "hold_endpoint"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]


def read_run(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if len(lines) != 1:
        sys.exit(f"{path}: {len(lines)} lines, expected one")
    fields = lines[0].split("\t")
    if len(fields) != len(HEADER):
        sys.exit(f"{path}: {len(fields)} fields, expected {len(HEADER)}")
    revision, corner, mode, setup, setup_endpoint, hold, hold_endpoint = fields
    if not re.fullmatch(r"\d+(\.\d+)+", revision):
        sys.exit(f"{path}: unreadable revision {revision!r}")
    if corner not in CORNERS or mode not in MODES:
        sys.exit(f"{path}: unknown corner {corner!r} or mode {mode!r}")
    try:
        setup_slack = float(setup)
        hold_slack = float(hold)
    except ValueError:
        sys.exit(f"{path}: unreadable slack {setup!r} or {hold!r}")
    if not math.isfinite(setup_slack) or not math.isfinite(hold_slack):
        sys.exit(f"{path}: slack {setup} or {hold} is not a number")
    if not setup_endpoint or not hold_endpoint:
        sys.exit(f"{path}: a worst path without an endpoint")
    return (revision, corner, mode), (setup_slack, setup_endpoint, hold_slack, hold_endpoint)


def version_key(revision):
    return tuple(int(part) for part in revision.split("."))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("runs", nargs="+", help="one line of each run of flow/liberty_check.tcl")
    parser.add_argument("--signoff", help="a sign-off report.json")
    parser.add_argument("--signoff-def", help="the final DEF as the sign-off report names it")
    parser.add_argument("--def", dest="layout_def", help="the DEF of the timed layout")
    parser.add_argument("--out", required=True, help="the table, tab separated")
    args = parser.parse_args()

    table = {}
    for path in args.runs:
        key, value = read_run(path)
        if key in table:
            sys.exit(f"{path}: a second run of {' '.join(key)}")
        table[key] = value
    revisions = sorted({key[0] for key in table}, key=version_key)
    if len(revisions) != 2:
        sys.exit(f"expected two cell view revisions, found {', '.join(revisions)}")
    missing = [key for key in itertools.product(revisions, CORNERS, MODES) if key not in table]
    if missing:
        sys.exit("no run of " + ", ".join(" ".join(key) for key in missing))

    rows = []
    for key in itertools.product(revisions, CORNERS, MODES):
        setup, setup_endpoint, hold, hold_endpoint = table[key]
        rows.append(list(key) + [f"{setup:.3f}", setup_endpoint, f"{hold:.3f}", hold_endpoint])
    with open(args.out, "w") as handle:
        handle.write("\t".join(HEADER) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    for row in rows:
        print(f"{row[0]}  {row[1]:<16} {row[2]:<6} setup {float(row[3]):+.3f} ns at {row[4]}")
        print(f"{'':24} {'':6} hold  {float(row[5]):+.3f} ns at {row[6]}")

    older, newer = revisions
    print(f"{newer} minus {older}:")
    for corner, mode in itertools.product(CORNERS, MODES):
        before = table[(older, corner, mode)]
        after = table[(newer, corner, mode)]
        print(f"  {corner:<16} {mode:<6} setup {after[0] - before[0]:+.3f} ns, hold {after[2] - before[2]:+.3f} ns")

    if args.signoff:
        if not args.signoff_def or not args.layout_def:
            sys.exit("--signoff needs --signoff-def and --def")
        with open(args.signoff) as handle:
            report = json.load(handle)
        with open(args.layout_def, "rb") as handle:
            layout_sum = hashlib.sha256(handle.read()).hexdigest()
        if report["inputs"].get(args.signoff_def) != layout_sum:
            print(f"{args.signoff} is of another layout than {args.layout_def}; not compared")
            return 0
        figures = report["figures"]
        print(f"against sign-off ({args.signoff}):")
        for corner, mode in itertools.product(CORNERS, MODES):
            for check, index in (("setup", 0), ("hold", 2)):
                name = f"{check}_slack_{mode}_{corner}_ns"
                if name not in figures:
                    sys.exit(f"{args.signoff}: no figure {name}")
                reference = float(figures[name])
                gaps = ", ".join(f"{revision} {table[(revision, corner, mode)][index] - reference:+.3f}"
                                 for revision in revisions)
                print(f"  {name} {reference:+.3f} ns; flow minus sign-off: {gaps}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
