#!/usr/bin/env python3
# ============================================================================
# exit_evidence.py : bench records of the fixed latencies and the hop
# ============================================================================
import argparse
import datetime
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from idle_power import write_cell_models

GENERATOR = "scripts/exit_evidence.py"
BENCH_TOP = "ddc_top_tb"
RUN_LIMIT_S = 1800

HOP = r"FIGURE hop_mismatched_words (-?\d+)"
RUNS = {
    "latency":    [r"FIGURE adc_latency_cycles (-?\d+)", r"FIGURE sync_latency_cycles (-?\d+)"],
    "stops":      [r"run latency: stop (-?\d+), resume (-?\d+)", r"FIGURE run_latency_cycles (-?\d+)"],
    "workload":   [HOP],
    "pause":      [HOP],
    "hop":        [HOP],
    "hop_runlow": [HOP],
    "axi":        [],
    "resets":     [],
    "meeting":    [],
}
FIGURES = ("adc_latency_cycles", "sync_latency_cycles", "run_latency_cycles", "hop_mismatched_words")


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds=None):
    moment = datetime.datetime.fromtimestamp(time.time() if seconds is None else seconds,
                                             datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


def design_runs(path):
    """The bench runs of a design file, by the name after +test=."""
    with open(path) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    return [word[len("+test="):] for word in plusargs if word.startswith("+test=")]


def design_sources(path):
    """RTL and bench files of a design file, and the file itself."""
    with open(path) as handle:
        design = json.load(handle)
    return {os.path.normpath(name) for name in design["files"] + design["bench"]["files"] + [path]}


def commit_state():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        return "unknown (not a git checkout)"
    changes = [line for line in status.stdout.splitlines() if line.strip()]
    untracked = sum(1 for line in changes if line.startswith("??"))
    if not changes:
        return f"{head.stdout.strip()}, clean"
    return f"{head.stdout.strip()}, dirty ({len(changes) - untracked} changed, {untracked} untracked)"


# ============================================================================
# Top bench on the final netlists of both levels
# ============================================================================
def simulate(args):
    if args.tests is None:
        tests = design_runs(args.design) if args.design else list(RUNS)
        args.tests = tests + [test for test in RUNS if test not in tests]
    for path in (args.top_netlist, args.tile_netlist, args.bench):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL  missing input {path}")
            return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in list(out.glob("run.test=*")) + [out / "runs.txt"]:
        old.unlink(missing_ok=True)

    models = out / "cells.v"
    connected, empty = write_cell_models([args.tile_netlist, args.top_netlist], args.liberty, models)
    print(f"cell models: {connected} from Liberty, {empty} without pins")

    # The cell models set 1 ps; the bench's delays are written in ns.
    timescale = out / "timescale.sv"
    timescale.write_text("`timescale 1ns/1ps\n")
    files = out / "files.f"
    files.write_text("".join(os.path.abspath(path) + "\n" for path in
                             [models, args.tile_netlist, args.top_netlist, timescale, args.bench]))

    (out / "netlists.txt").write_text(
        f"commit   {commit_state()}\n"
        f"started  {utc()}\n"
        f"top      {file_sum(args.top_netlist)}  {args.top_netlist}\n"
        f"tile     {file_sum(args.tile_netlist)}  {args.tile_netlist}\n"
        f"bench    {file_sum(args.bench)}  {args.bench}\n")

    # The bench reads its vectors from the repository's root.
    failed = 0
    started = time.monotonic()
    rows = []
    for test in args.tests:
        command = shlex.split(args.simulator.format(files=files, top=BENCH_TOP)) + [f"+test={test}"]
        log_path = out / f"run.test={test}.log"
        (out / f"run.test={test}.log.cmd").write_text(f"cd {os.getcwd()} && {shlex.join(command)}\n")
        run_start = time.monotonic()
        try:
            with open(log_path, "w") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        elapsed = time.monotonic() - run_start
        lines = log_path.read_text(errors="replace").splitlines()
        verdict = next((line for line in lines if line.startswith("BENCH ")), "no BENCH line")
        if status != 0 or verdict != "BENCH PASS":
            failed += 1
        rows.append(f"{test:<12} {str(status):>7} {elapsed:8.0f} s  {verdict}")
        print(rows[-1], flush=True)

    total = time.monotonic() - started
    (out / "runs.txt").write_text(f"{'run':<12} {'exit':>7} {'time':>10}  verdict\n"
                                  + "\n".join(rows) + f"\ntotal {total:.0f} s, ended {utc()}\n")
    print(f"time: {total:.0f} s for {len(args.tests)} runs")
    print(f"exit_bench: {'FAIL' if failed else 'PASS'}, {failed} of {len(args.tests)} runs failed")
    return 1 if failed else 0


# ============================================================================
# Collection
# ============================================================================
class RunSet:
    """One folder of bench runs, as the sign-off command or simulate left it."""

    def __init__(self, folder, pattern, label):
        self.folder = folder
        self.pattern = pattern
        self.label = label
        self.notes = []

    def logs(self, test):
        return sorted(self.folder.glob(self.pattern.format(test=test)))


def command_of(log):
    cmd = Path(str(log) + ".cmd")
    return cmd.read_text().strip() if cmd.is_file() else None


def gate_level_set(folder, stage):
    """Label of a sign-off gate-level folder, from the netlist it flattened and
    the sources it compiled beside it."""
    label = f"top {stage} netlist"
    flatten = command_of(folder / "flatten.log")
    build = command_of(folder / "build.log")
    netlist = re.search(r'read_verilog\s+"?([^";\s]+)', flatten or "")
    if build and re.search(r"rtl/tile/ddc_tile\.sv\b", build):
        label += ", tiles from RTL"
    elif build:
        label += ", tiles from netlist"
    run_set = RunSet(folder, "run.test={test}.*.log", label)
    run_set.notes.append(f"netlist  {netlist.group(1) if netlist else 'unknown (no flatten command)'}")
    run_set.notes.append(f"build    {build or 'unknown (no build command)'}")
    return run_set


def read_limits(path):
    limits = {}
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    for goal in data.get("goal", []):
        name = goal.get("figure", "")
        if name.startswith("bench_") and "max" in goal:
            limits[name[len("bench_"):]] = goal["max"]
    return limits


def collect(args):
    failures = []
    signoff = Path(args.signoff)
    top = signoff / args.run
    out_lines = []
    runs = dict(RUNS)
    if args.design:
        runs.update({test: [] for test in design_runs(args.design) if test not in RUNS})

    # Sign-off run and the sources that it read
    report = top / "report.json"
    header = []
    try:
        data = json.loads(report.read_text())
        header.append(f"sign-off run    {top}: SIGNOFF {data['verdict']}, signoff {data['version']}, "
                      f"report written {utc(report.stat().st_mtime)}")
        if args.design:
            wanted = design_sources(args.design)
            sources = {name: digest for name, digest in data.get("inputs", {}).items()
                       if os.path.normpath(name) in wanted}
        else:
            sources = {name: digest for name, digest in data.get("inputs", {}).items()
                       if name.startswith(("rtl/", "tb/")) or name == "design.json"}
        changed = [name for name, digest in sorted(sources.items())
                   if not os.path.isfile(name) or file_sum(name) != digest]
        if not sources:
            failures.append(f"{report} names no RTL or bench file among its inputs")
        for name in changed:
            failures.append(f"{name} differs from the file that the sign-off run read")
        header.append(f"sources         {len(sources)} RTL, bench and design files read by the run, "
                      f"{len(sources) - len(changed)} equal to this checkout")
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"no readable sign-off report {report} ({error})")
    summary = signoff / "summary.txt"
    run_commit = None
    if summary.is_file():
        run_commit = next((line.split()[1] for line in summary.read_text().splitlines()
                           if line.startswith("commit ")), None)
    header.append(f"run commit      {run_commit or 'unknown'}"
                  + (f" ({summary}, written {utc(summary.stat().st_mtime)})" if run_commit else ""))
    header.append(f"checkout        {commit_state()}")

    run_sets = [RunSet(top / "bench", "run.test={test}.log", "RTL of both levels")]
    run_sets.append(gate_level_set(top / "gatesim" / "synth", "synthesized"))
    run_sets.append(gate_level_set(top / "gatesim" / "final", "final"))
    netlist_runs = Path(args.netlist_runs)
    own = RunSet(netlist_runs, "run.test={test}.log", "final netlists of the top and the tile")
    recorded = netlist_runs / "netlists.txt"
    if recorded.is_file():
        own.notes += [line for line in recorded.read_text().splitlines() if line.strip()]
        handoff = Path(args.handoff) if args.handoff else None
        for line in recorded.read_text().splitlines():
            fields = line.split()
            if handoff and len(fields) == 3 and fields[0] in ("top", "tile"):
                level = f"ddc_{fields[0]}"
                copy = handoff / level / f"{level}.v"
                if copy.is_file():
                    same = "same as" if file_sum(copy) == fields[1] else "DIFFERS from"
                    own.notes.append(f"{fields[0]} netlist {same} the hand-off {copy}")
    else:
        failures.append(f"no {recorded}: the top bench has not run on the final netlists of both levels")
    run_sets.append(own)

    # Lines of every run
    limits = read_limits(args.limits)
    values = {(index, name): [] for index in range(len(run_sets)) for name in FIGURES}
    blocks = []
    for index, run_set in enumerate(run_sets):
        blocks += ["", f"---- {run_set.label} ({run_set.folder})"] + run_set.notes
        for test, patterns in runs.items():
            logs = run_set.logs(test)
            if not logs:
                failures.append(f"{run_set.label}: no run of {test} in {run_set.folder}")
                continue
            for log in logs:
                start = log.name[len(f"run.test={test}"):-len(".log")].lstrip(".")
                where = f"{run_set.label}: {test}{' ' + start if start else ''}"
                lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
                command = command_of(log)
                blocks += ["", f"{test}{', ' + start if start else ''}",
                           f"  $ {command or 'no command logged'}"]
                if not command:
                    failures.append(f"{where}: no command line beside {log}")
                for pattern in patterns:
                    found = [line for line in lines if re.fullmatch(pattern, line)]
                    if not found:
                        failures.append(f"{where}: no line '{pattern}' in {log}")
                        continue
                    blocks.append(f"  {found[0]}")
                    match = re.fullmatch(pattern, found[0])
                    name = found[0].split()[1] if found[0].startswith("FIGURE ") else None
                    if name:
                        values[index, name].append(int(match.group(1)))
                bench = [line for line in lines if line.startswith("BENCH ")]
                blocks += [f"  {line}" for line in bench]
                if "BENCH PASS" not in bench:
                    failures.append(f"{where}: no BENCH PASS in {log}")
                failures += [f"{where}: {line}" for line in bench if line.startswith("BENCH FAIL")]

    # Figures against the limits and across runs
    table = [f"{'figure':<22}{'limit':>7}" + "".join(f"  {'set ' + str(i + 1):>10}"
                                                     for i in range(len(run_sets)))]
    for name in FIGURES:
        limit = limits.get(name)
        cells = []
        for index, run_set in enumerate(run_sets):
            seen = values[index, name]
            if not seen:
                cells.append("--")
                continue
            low, high = min(seen), max(seen)
            cells.append(f"{low}" if low == high else f"{low} to {high}")
            if low != high:
                failures.append(f"{run_set.label}: {name} differs between runs ({low} to {high})")
            if limit is not None and high > limit:
                failures.append(f"{run_set.label}: {name} {high} above its limit {limit}")
            if name == "hop_mismatched_words" and high != 0:
                failures.append(f"{run_set.label}: {high} mismatched words after a hop")
        table.append(f"{name:<22}{'' if limit is None else f'<= {limit}':>7}"
                     + "".join(f"  {cell:>10}" for cell in cells))
    for index, run_set in enumerate(run_sets):
        count = sum(len(run_set.logs(test)) for test in runs)
        table.append(f"  set {index + 1}: {run_set.label}, {count} runs")

    verdict = "FAIL" if failures else "PASS"
    out_lines = [
        "# " + "=" * 76,
        "# exit_evidence.txt : bench records of the fixed latencies and the hop",
        "# " + "=" * 76,
        f"# Generated by {GENERATOR} (make exit-evidence). Not committed.",
        f"# Written {utc()}.",
        "",
    ] + header + [
        "",
        "The top bench prints each latency of tile 0 and fails the run if any tile",
        "differs. hop_mismatched_words counts settled words that differ between",
        f"tiles given the same settings. Limits are those of {args.limits}.",
        "",
    ] + table + blocks + [""] + [f"FAIL  {failure}" for failure in failures] + [
        f"exit_evidence: {verdict}, {len(failures)} failed"]

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(out_lines) + "\n")
    print("\n".join(header + [""] + table + [""] + [f"FAIL  {failure}" for failure in failures]))
    print(f"exit_evidence: {verdict}, {len(failures)} failed, record in {out}")
    return 1 if failures else 0


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="bench records of the fixed latencies and the hop")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("simulate", help="run the top bench on the final netlists of both levels")
    run.add_argument("--top-netlist", required=True)
    run.add_argument("--tile-netlist", required=True)
    run.add_argument("--liberty", nargs="+", required=True)
    run.add_argument("--bench", required=True)
    run.add_argument("--simulator", required=True,
                     help="command with {files} and {top} in place of the file list and top")
    run.add_argument("--out", required=True)
    run.add_argument("--design", help="design file whose bench runs are simulated")
    run.add_argument("--tests", nargs="+", help="runs to simulate, in place of the design file's")
    run.add_argument("--timeout", type=int, default=RUN_LIMIT_S)

    gather = commands.add_parser("collect", help="collect the lines of every run into one record")
    gather.add_argument("--signoff", required=True)
    gather.add_argument("--run", default="ddc_top", help="folder of the top's run under --signoff")
    gather.add_argument("--design", help="design file whose sources and bench runs the run read")
    gather.add_argument("--netlist-runs", required=True)
    gather.add_argument("--limits", required=True)
    gather.add_argument("--handoff")
    gather.add_argument("--out", required=True)

    args = parser.parse_args()
    return simulate(args) if args.command == "simulate" else collect(args)


if __name__ == "__main__":
    sys.exit(main())
