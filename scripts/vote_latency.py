#!/usr/bin/env python3
"""Vote latency on the RTL: every hit's last bank write against the specification's limit."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

LANE_FILE = "cmt_vote_lane.sv"
WRITE_PORTS = (("wr_en", "write_enable", 1), ("wr_addr", "write_address", 9), ("wr_data", "wr_q", 32))


def delay_writes(sources, stages, folder):
    """Copies of the RTL in which every lane's bank write port sits behind extra registers."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    for source in sources:
        copy = os.path.join(folder, os.path.basename(source))
        shutil.copyfile(source, copy)
        copies.append(copy)
    lane_file = next((copy for copy in copies if os.path.basename(copy) == LANE_FILE), None)
    if lane_file is None:
        raise SystemExit(f"no {LANE_FILE} among the RTL sources")
    text = open(lane_file).read()

    instance = re.search(r"^\s*cmt_bank_ram\s+u_bank\s*\(", text, re.MULTILINE)
    if instance is None:
        raise SystemExit(f"{lane_file}: no cmt_bank_ram u_bank instance")
    declarations = []
    resets = []
    shifts = []
    body = text[instance.start():]
    for port, signal, width in WRITE_PORTS:
        connection = re.compile(rf"\.{port}\(\s*{signal}\s*\)")
        if len(connection.findall(body)) != 1:
            raise SystemExit(f"{lane_file}: u_bank does not connect .{port}({signal})")
        source = signal
        for stage in range(stages):
            delayed = f"{signal}_delayed_{stage}"
            declarations.append(f"  logic [{width - 1}:0] {delayed};")
            resets.append(f"      {delayed} <= '0;")
            shifts.append(f"      {delayed} <= {source};")
            source = delayed
        body = connection.sub(f".{port}({source})", body, count=1)

    # the extra stages run on the ungated clock, so the lane's clock gate cannot strand a write in them
    block = "\n".join(
        declarations
        + ["", "  always_ff @(posedge mem_clk or negedge rst_n) begin", "    if (!rst_n) begin"]
        + resets
        + ["    end else begin"]
        + shifts
        + ["    end", "  end", "", ""])
    open(lane_file, "w").write(text[:instance.start()] + "\n" + block + body.lstrip("\n"))
    return copies, lane_file


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list as its next argument")
    parser.add_argument("--out", required=True, help="folder for the run and report.txt")
    parser.add_argument("--limit", type=int, help="latest edge allowed for a hit's last write (the bench's is 12)")
    parser.add_argument("--delay-writes", type=int, default=0, metavar="STAGES",
                        help="check a copy of the RTL with STAGES extra registers on every lane's bank write port")
    parser.add_argument("--copy-dir", help="folder for that copy (default: OUT/rtl)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds the simulation may take")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    lines = []
    failures = []

    def report(line):
        lines.append(line)
        print(line, flush=True)

    sources = args.rtl
    if args.delay_writes > 0:
        sources, lane_file = delay_writes(args.rtl, args.delay_writes, args.copy_dir or os.path.join(args.out, "rtl"))
        report(f"rtl: copy in {os.path.dirname(lane_file)} with {args.delay_writes} extra register(s) on the bank "
               f"write port of every lane ({lane_file})")
    else:
        report(f"rtl: {len(sources)} files")

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(args.models + sources + [args.bench]) + "\n")
    command = shlex.split(args.simulator) + [file_list]
    if args.limit is not None:
        command.append(f"+limit={args.limit}")
    log_path = os.path.join(args.out, "simulation.log")
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    except FileNotFoundError as error:
        raise SystemExit(f"cannot start the simulator: {error}")

    log_lines = open(log_path).read().splitlines()
    for line in log_lines:
        if line.startswith("latency:"):
            report("  " + line[len("latency:"):].strip())
    verdict = [line for line in log_lines if line in ("LATENCY PASS", "LATENCY FAIL")]
    distribution = [line for line in log_lines if re.match(r"latency:\s+edge \d+: \d+ hits$", line)]
    if code is None:
        failures.append(f"the simulation ran past {args.timeout} s")
    elif code != 0 or verdict != ["LATENCY PASS"]:
        failures.append(f"simulation exit {code}, {verdict[-1] if verdict else 'no verdict'}; see {log_path}")
    elif not distribution:
        failures.append(f"no distribution of last writes in {log_path}")

    report("")
    for failure in failures:
        report("FAIL " + failure)
    report(f"run time: {time.time() - started:.0f} s")
    report("VOTE LATENCY " + ("FAIL" if failures else "PASS"))
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
