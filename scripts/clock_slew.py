#!/usr/bin/env python3
"""Worst clock net slews of each layout's clock slew report against the flow's target."""

import argparse
import re
import sys

HEADER = ["net", "driver", "loads", "slew_ns", "pin"]


def read_target(settings):
    with open(settings) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+clock_slew\s+([0-9.]+)\s*$", line)
            if found:
                return float(found.group(1))
    sys.exit(f"{settings}: no clock_slew setting")


def read_report(path):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != HEADER:
                    sys.exit(f"{path}:{number}: expected the header {' '.join(HEADER)}")
                header = fields
                continue
            if len(fields) != len(HEADER):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                loads = int(fields[2])
                slew = float(fields[3])
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable loads or slew")
            if loads < 1 or not fields[4]:
                sys.exit(f"{path}:{number}: net {fields[0]} has no load pin")
            rows.append((slew, fields[0], fields[1], loads, fields[4]))
    if header is None or not rows:
        sys.exit(f"{path}: no clock nets")
    return sorted(rows, reverse=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", metavar="NAME=REPORT",
                        help="a layout's name and the clock_slew.rpt of its last stage")
    parser.add_argument("--settings", required=True, help="the flow settings that set clock_slew")
    parser.add_argument("--show", type=int, default=5, help="nets listed for each layout")
    args = parser.parse_args()

    target = read_target(args.settings)
    failed = []
    for item in args.reports:
        name, separator, path = item.partition("=")
        if not separator or not name or not path:
            sys.exit(f"give NAME=REPORT, not {item}")
        rows = read_report(path)
        over = [row for row in rows if row[0] > target]
        print(f"{name}: {len(rows)} clock nets, worst {rows[0][0]:.3f} ns, {len(over)} over {target:.3f} ns ({path})")
        for slew, net, driver, loads, pin in rows[:max(args.show, len(over))]:
            mark = "OVER" if slew > target else "    "
            print(f"  {mark} {slew:.3f}  {net}  {driver}, {loads} loads, at {pin}")
        if over:
            failed.append(name)
    if failed:
        print(f"clock slew: FAIL, over {target:.3f} ns in {', '.join(failed)}")
        return 1
    print(f"clock slew: PASS, every clock net within {target:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
