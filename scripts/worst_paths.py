#!/usr/bin/env python3
"""Summarise the worst paths of a sign-off timing report: a line a path with its
start, end and slack, and the largest stage delays of the data path."""

import argparse
import re
import sys

STAGE = re.compile(r"^\s+(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"^Endpoint: (.*)$", block, re.M).group(1).strip()
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if slack is None:
            sys.exit(f"a path to {end} has no slack line")
        # data path: from the startpoint's clock pin to the data arrival time
        data = block.split("data arrival time")[0]
        launch = data.rfind("/CLK")
        stages = []
        for line in data[launch:].splitlines()[1:]:
            match = STAGE.match(line)
            if match and match.group(5):
                stages.append((float(match.group(2)), match.group(4), match.group(5)))
        yield {
            "start": start, "end": end, "group": group.group(1) if group else "",
            "slack": float(slack.group(1)), "stages": stages,
        }


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report", help="setup.rpt or hold.rpt of a sign-off timing folder")
    parser.add_argument("--group", default="core_clk", help="path group to list")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--largest", type=int, default=3, help="stage delays given a path")
    args = parser.parse_args()

    found = [path for path in paths(open(args.report).read()) if path["group"] == args.group]
    if not found:
        sys.exit(f"{args.report}: no path of group {args.group}")
    found.sort(key=lambda path: path["slack"])
    for path in found[:args.count]:
        largest = sorted(path["stages"], reverse=True)[:args.largest]
        stages = ", ".join(f"{delay:.3f} {pin} ({cell})" for delay, pin, cell in largest)
        print(f"{path['slack']:+.3f}  {path['start']} -> {path['end']}  ({len(path['stages'])} stages; largest {stages})")


if __name__ == "__main__":
    main()
