#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py : four-state check of control outputs after reset
# ============================================================================
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from scan_shift import CheckError, cell_model, read_liberty

SIMULATION_LIMIT_S = 600
CELL_PATTERN = re.compile(r"^\s*([A-Z][A-Za-z0-9]*_ASAP7_75t_[A-Z]+)\s+\w+\s*\(", re.M)


def run(args):
    failures = []
    os.makedirs(args.out, exist_ok=True)

    # sources from the design description
    with open(args.design) as handle:
        design = json.load(handle)
    sources = [os.path.abspath(path) for path in design["files"]]
    for item in args.swap:
        original, copy = (os.path.abspath(path) for path in item.split("=", 1))
        if original not in sources:
            raise CheckError(f"{original} is not a design source")
        sources[sources.index(original)] = copy
        print(f"source {os.path.relpath(original)} taken from {os.path.relpath(copy)}")
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")

    # models of the library cells that the RTL instantiates
    cells = set()
    for path in sources:
        with open(path) as handle:
            cells.update(CELL_PATTERN.findall(handle.read()))
    models = os.path.join(args.out, "cells.v")
    with open(models, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        for cell in read_liberty(args.liberty, cells).values():
            handle.write(cell_model(cell) + "\n\n")
    print(f"cell models: {' '.join(sorted(cells)) or 'none'}")

    # simulation
    files = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(files, "w") as handle:
        handle.write("\n".join([os.path.abspath(models)] + sources + [os.path.abspath(args.bench)]) + "\n")
    command = shlex.split(args.simulator.format(files=files, top="reset_xcheck_tb"))
    log_path = os.path.join(args.out, "simulation.log")
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    cwd=args.out, timeout=args.time_limit).returncode
    except subprocess.TimeoutExpired:
        failures.append(f"simulation ran past {args.time_limit} s")
        status = None
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("reset_xcheck_tb:"):
            print(line)
    verdict = re.search(r"^reset_xcheck_tb: (\d+) unknown output bits in (\d+) checked cycles", text, re.M)
    if status not in (0, None):
        failures.append(f"simulation exit {status} (see {log_path})")
    if not verdict:
        failures.append(f"simulation gave no verdict (see {log_path})")
    elif int(verdict.group(1)):
        failures.append(f"{verdict.group(1)} unknown control output bits after reset")
    elif int(verdict.group(2)) == 0:
        failures.append("no cycle was checked")
    print(f"time: {time.monotonic() - started:.1f} s simulation")
    return failures


def main():
    parser = argparse.ArgumentParser(description="four-state check of control outputs after reset")
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--swap", action="append", default=[], metavar="SOURCE=COPY",
                        help="simulate COPY in place of SOURCE")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--time-limit", type=int, default=SIMULATION_LIMIT_S)
    args = parser.parse_args()

    try:
        failures = run(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL  {failure}")
    print("reset_xcheck: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
