#!/usr/bin/env python3
# ============================================================================
# idle_power.py : idle-to-full-load power ratio of the routed top
# ============================================================================
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from scan_shift import CheckError, cell_model, read_liberty

# Full load, run low from power-up, and run dropped after the pipeline has
# filled. The two run-low cases are judged by the larger ratio.
CASES = (("full", "+test=workload"), ("idle", "+test=idle"), ("runlow", "+test=runlow"))
IDLE_CASES = ("idle", "runlow")

# From release 1.2 a case with some channels stopped on the workload can be
# added; its bench run names the stopped channels.
STOPPED_CASE = "stopped"
STOPPED_LINE = re.compile(r"^stopped channels ((?:\d+ ?)+)$", re.M)
BENCH_TOP = "ddc_top_tb"
TRACE_TOP = "idle_power_trace"
SCOPE = f"{TRACE_TOP}/bench/dut"
SIMULATION_LIMIT_S = 900
POWER_LIMIT_S = 1200
PERIOD_TOLERANCE = 0.01
MILLIWATT = 1e3

CELL_PATTERN = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(\s*(\S)", re.M)
WINDOW_LINE = re.compile(rf"^{TRACE_TOP}: window (\d+) (\d+) ps$", re.M)
STOP_LINE = re.compile(r"^run_en low from cycle \d+, datapath stopped from cycle (\d+)$", re.M)
TIMESCALE = re.compile(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end")
SECONDS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


# ============================================================================
# Cell models
# ============================================================================
def write_cell_models(netlists, liberty, path):
    """Models of every master that the netlists instantiate, from Liberty.
    Fill, decap and tap cells have no pins and get empty modules."""
    masters = {}
    for netlist in netlists:
        with open(netlist) as handle:
            for master, first in CELL_PATTERN.findall(handle.read()):
                masters[master] = masters.get(master, False) or first != ")"
    connected = {master for master, pins in masters.items() if pins}
    cells = read_liberty(liberty, connected)
    with open(path, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        for name in sorted(cells):
            handle.write(cell_model(cells[name]) + "\n\n")
        for name in sorted(set(masters) - connected):
            handle.write(f"module {name} ();\nendmodule\n\n")
    return len(cells), len(masters) - len(connected)


# ============================================================================
# Simulation
# ============================================================================
# The trace module wraps the bench, which writes no files itself. The window
# opens and closes a quarter period after a rising edge, when every flop has
# settled, so it holds exactly the edges from_cycle + 1 to to_cycle. The
# bench's own timescale must follow the cell models' 1 ps.
TRACE = """\
`timescale 1ns/1ps
module {top};
  {bench} bench ();

  real opened_ps;

  initial begin
    wait (bench.cycle == {first});
    #(bench.period_ns / 4.0);
    opened_ps = $realtime * 1000.0;
    $dumpfile("{vcd}");
    $dumpvars(0, bench.dut);
    wait (bench.cycle == {last});
    #(bench.period_ns / 4.0);
    $display("{top}: window %0d %0d ps", $rtoi(opened_ps + 0.5), $rtoi($realtime * 1000.0 + 0.5));
    #(bench.period_ns / 4.0);
    $dumpoff;
  end
endmodule
"""


def simulate(case, plusarg, args, models, folder):
    vcd = os.path.join(folder, "activity.vcd")
    trace = os.path.join(folder, "trace.sv")
    with open(trace, "w") as handle:
        handle.write(TRACE.format(top=TRACE_TOP, bench=BENCH_TOP, first=args.from_cycle,
                                  last=args.to_cycle, vcd=vcd))
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        for path in [models, args.tile_netlist, args.top_netlist, trace, args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    # The bench reads its vectors from the repository's root.
    command = shlex.split(args.simulator.format(files=files, top=TRACE_TOP)) + [plusarg]
    log_path = os.path.join(folder, "simulation.log")
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.simulation_limit).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{case}: simulation ran past {args.simulation_limit} s") from None
    elapsed = time.monotonic() - started
    with open(log_path) as log:
        text = log.read()
    lines = [line for line in text.splitlines() if line.strip()]

    if status != 0:
        raise CheckError(f"{case}: simulation exit {status} (see {log_path})")
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        raise CheckError(f"{case}: {failures[0]} (see {log_path})")
    if "BENCH PASS" not in lines:
        raise CheckError(f"{case}: bench gave no BENCH PASS (see {log_path})")
    window = WINDOW_LINE.search(text)
    if not window:
        raise CheckError(f"{case}: the run ended before cycle {args.to_cycle} (see {log_path})")
    stop = STOP_LINE.search(text)
    if case == "runlow" and not stop:
        raise CheckError(f"{case}: the bench did not say where run_en dropped (see {log_path})")
    channels = STOPPED_LINE.search(text)
    if case == STOPPED_CASE and not channels:
        raise CheckError(f"{case}: the bench did not name the stopped channels (see {log_path})")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        raise CheckError(f"{case}: no activity written to {vcd}")
    print(f"{case}: simulated in {elapsed:.0f} s, activity {os.path.getsize(vcd) / 1e6:.0f} MB")
    stopped_from = int(stop.group(1)) if stop else None
    if case == STOPPED_CASE:
        stopped_from = channels.group(1).split()
    return vcd, (int(window.group(1)), int(window.group(2))), stopped_from


def vcd_unit(path):
    """Seconds per time step of a VCD file, from its header."""
    with open(path, errors="replace") as handle:
        header = handle.read(1 << 16)
    match = TIMESCALE.search(header)
    if not match:
        raise CheckError(f"{path}: no timescale in the header")
    return int(match.group(1)) * SECONDS[match.group(2)]


# ============================================================================
# Power
# ============================================================================
def power_session(case, plusarg, args, vcd, window_ps, stopped_from, folder):
    unit = vcd_unit(vcd)
    begin, end = (round(value * 1e-12 / unit) for value in window_ps)
    report = os.path.join(folder, "power.rpt")
    log_path = os.path.join(folder, "power.log")
    environment = dict(os.environ, IDLE_CASE=case, IDLE_REPORT=report, IDLE_VCD=vcd,
                       IDLE_SCOPE=SCOPE, IDLE_BEGIN=str(begin), IDLE_END=str(end),
                       IDLE_VCD_UNIT=f"{unit:g}",
                       IDLE_CYCLES=f"{args.from_cycle} {args.to_cycle}",
                       IDLE_TOP_NETLIST=args.top_netlist, IDLE_TILE_NETLIST=args.tile_netlist,
                       IDLE_TOP_SPEF=args.top_spef, IDLE_TILE_SPEF=args.tile_spef,
                       IDLE_SDC=args.sdc, IDLE_RUN=plusarg)
    if case == STOPPED_CASE:
        environment["IDLE_STOPPED_TILES"] = " ".join(stopped_from)
    elif stopped_from is not None:
        environment["IDLE_STOPPED_FROM"] = str(stopped_from)
    if "LIBS_TT" not in environment:
        raise CheckError("LIBS_TT is not set, so the typical libraries are unknown")
    command = shlex.split(args.layout_tool) + ["-log", log_path, args.tcl]
    started = time.monotonic()
    try:
        status = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=args.power_limit).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{case}: power session ran past {args.power_limit} s") from None
    if status != 0:
        raise CheckError(f"{case}: power session exit {status} (see {log_path})")
    if not os.path.isfile(report):
        raise CheckError(f"{case}: power session wrote no report (see {log_path})")
    print(f"{case}: power session in {time.monotonic() - started:.0f} s")
    return report


# ============================================================================
# Reports
# ============================================================================
HEADER_KEYS = {"case", "run", "top_netlist", "tile_netlist", "vcd", "window", "vcd_unit_s", "cycles",
               "leaf_instances", "tiles", "time_unit"}
OPTIONAL_KEYS = {"stopped_from", "stopped_tiles"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)"
TILE_ROW = re.compile(rf"^(g_tile\[\d+\]\.u_tile)\s+{NUMBER}$")
POWER_ROW = re.compile(rf"^({'|'.join(GROUPS)})\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}(?:\s+\S+%)?$")
POWER_FURNITURE = re.compile(r"^(Group\s+Internal\s+Switching\s+Leakage\s+Total"
                             r"|Power\s+Power\s+Power\s+Power \(Watts\)|-+|(?:\S+%\s*)+)$")
ACTIVITY_ROW = re.compile(r"^([A-Za-z_]+)\s+(\d+)$")


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no report {path}")
    with open(path) as handle:
        lines = [line.strip() for line in handle.read().splitlines()]
    lines = [line for line in lines if line]
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} has no end line, so its session stopped early")

    report = {"clock_period": {}, "activity": {}, "power": {}, "tile_power": {}}
    section = "header"
    for number, line in enumerate(lines[:-1], 1):
        where = f"{path}:{number}"
        if line in ("== activity", "== power", "== tiles"):
            section = {"tiles": "tile_power"}.get(line[3:], line[3:])
            if report[section]:
                raise CheckError(f"{where}: second {section} section")
            continue
        if line.startswith("elapsed_s "):
            report["elapsed_s"] = line.split()[1]
            continue
        if section == "header":
            key, _, value = line.partition(" ")
            value = value.strip()
            if key == "clock_period" and len(value.split()) == 2:
                name, period = value.split()
                report["clock_period"][name] = figure(period, where)
            elif key in HEADER_KEYS | OPTIONAL_KEYS and key not in report and value:
                report[key] = value
            else:
                raise CheckError(f"{where}: cannot parse '{line}'")
        elif section == "tile_power":
            match = TILE_ROW.match(line)
            if not match:
                raise CheckError(f"{where}: cannot parse '{line}'")
            report["tile_power"][match.group(1)] = figure(match.group(2), where)
        elif section == "activity":
            match = ACTIVITY_ROW.match(line)
            if not match:
                raise CheckError(f"{where}: cannot parse '{line}'")
            report["activity"][match.group(1)] = int(match.group(2))
        else:
            match = POWER_ROW.match(line)
            if match:
                report["power"][match.group(1)] = [figure(value, where) for value in match.groups()[1:]]
            elif not POWER_FURNITURE.match(line):
                raise CheckError(f"{where}: cannot parse '{line}'")

    missing = sorted(HEADER_KEYS - report.keys())
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    if not report["activity"]:
        raise CheckError(f"{path} has no activity section")
    if not report["power"]:
        raise CheckError(f"{path} has no power section")
    absent = [group for group in GROUPS if group not in report["power"]]
    if absent:
        raise CheckError(f"{path}: power section lacks {', '.join(absent)}")
    return report


def figure(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None


# ============================================================================
# Judge
# ============================================================================
def judge(full_path, idle_paths, limit_pct, annotated_pct, stopped_path=None, stopped_limit_pct=None):
    failures = []
    reports = {}
    expected = [("full", full_path)] + [(None, path) for path in idle_paths]
    if stopped_path:
        expected.append((STOPPED_CASE, stopped_path))
    for case, path in expected:
        try:
            report = read_report(path)
        except CheckError as error:
            failures.append(str(error))
            continue
        allowed = (case,) if case else IDLE_CASES
        if report["case"] not in allowed:
            failures.append(f"{path} is the report of case {report['case']}, not {' or '.join(allowed)}")
        elif report["case"] in reports:
            failures.append(f"{path} repeats case {report['case']}")
        else:
            reports[report["case"]] = report
    for case in IDLE_CASES:
        if case not in reports:
            failures.append(f"no report of case {case} among {', '.join(idle_paths)}")
    if "full" not in reports or len(reports) < 2:
        return failures

    full = reports["full"]
    for case, report in reports.items():
        if case == "full":
            continue
        for key in ("top_netlist", "tile_netlist", "cycles", "leaf_instances", "tiles"):
            if full[key] != report[key]:
                failures.append(f"{key} differs: {full[key]} at full load, {report[key]} in case {case}")

    rows = {}
    for case, report in reports.items():
        row = {}
        rows[case] = row

        # window against the clock
        try:
            first, last = (int(value) for value in report["cycles"].split())
            begin, end = (int(value) for value in report["window"].split())
            unit = float(report["vcd_unit_s"])
            scale = float(report["time_unit"])
        except ValueError:
            failures.append(f"{case}: window, cycles or units are not numbers")
            continue
        row["cycles"] = last - first
        row["window"] = f"{first} to {last}"
        period = report["clock_period"].get("clk")
        if row["cycles"] <= 0 or end <= begin:
            failures.append(f"{case}: empty window, cycles {first} to {last}")
        elif period is None or period <= 0:
            failures.append(f"{case}: no period of clk in the report")
        else:
            simulated = (end - begin) * unit / row["cycles"]
            row["period_ps"] = simulated * 1e12
            if abs(simulated / (period * scale) - 1) > PERIOD_TOLERANCE:
                failures.append(f"{case}: simulated clk period {simulated * 1e12:.2f} ps, "
                                f"constraints {period * scale * 1e12:.2f} ps")

        # The window holds edges first + 1 to last, and every one of them must
        # find the datapath stopped.
        if case == "runlow":
            try:
                stopped_from = int(report.get("stopped_from", ""))
            except ValueError:
                failures.append(f"{case}: no cycle from which the datapath is stopped")
            else:
                row["stopped_from"] = stopped_from
                if stopped_from > first + 1:
                    failures.append(f"{case}: datapath stopped from cycle {stopped_from}, "
                                    f"after the window opens at {first + 1}")

        # annotation
        counts = report["activity"]
        total_pins = sum(counts.values())
        annotated = total_pins - counts.get("unannotated", 0)
        row["annotated"] = 100.0 * annotated / total_pins if total_pins else 0.0
        row["pins"] = total_pins
        if row["annotated"] < annotated_pct:
            failures.append(f"{case}: activity annotated on {row['annotated']:.1f}% of "
                            f"{total_pins} pins, below {annotated_pct:g}%")

        # power by component; clock, sequential and combinational cells make the total
        power = report["power"]
        for group in ("Macro", "Pad"):
            if power[group][3] != 0:
                failures.append(f"{case}: {group} power {power[group][3] * MILLIWATT:.3f} mW, "
                                "but every cell of the flat design is a standard cell")
        cells = [sum(power[group][index] for group in ("Sequential", "Combinational", "Clock"))
                 for index in range(4)]
        row.update(internal=cells[0], switching=cells[1], leakage=cells[2], total=cells[3],
                   clock=power["Clock"][3])
        if abs(cells[3] - power["Total"][3]) > 1e-3 * max(power["Total"][3], 1e-12):
            failures.append(f"{case}: groups add up to {cells[3]:.6g} W, total {power['Total'][3]:.6g} W")
        for name in ("internal", "switching", "leakage", "total"):
            if not row[name] > 0:
                failures.append(f"{case}: {name} power is {row[name]:g} W")
        if case == "full" and not row["clock"] > 0:
            failures.append("full: clock network power is zero")

    # table
    print("standard-cell power at TT")
    print(f"{'case':8s}{'cycles':>14s}{'internal mW':>14s}{'switching mW':>14s}{'leakage mW':>12s}"
          f"{'clock mW':>11s}{'total mW':>11s}{'annotated':>11s}")
    for case, row in rows.items():
        if "total" not in row:
            continue
        print(f"{case:8s}{row['window']:>14s}{row['internal'] * MILLIWATT:14.3f}"
              f"{row['switching'] * MILLIWATT:14.3f}{row['leakage'] * MILLIWATT:12.3f}"
              f"{row['clock'] * MILLIWATT:11.3f}{row['total'] * MILLIWATT:11.3f}{row['annotated']:10.1f}%")

    # ratios, the larger one judged
    if not rows["full"].get("total", 0) > 0:
        return failures
    ratios = {}
    for case in IDLE_CASES:
        if "total" not in rows.get(case, {}):
            continue
        ratios[case] = 100.0 * rows[case]["total"] / rows["full"]["total"]
        source = f"{reports[case]['run']}, {reports[case]['vcd']}"
        if "stopped_from" in rows[case]:
            source += f", stopped from cycle {rows[case]['stopped_from']}"
        print(f"ratio {case:8s}{ratios[case]:6.2f}% of full load over cycles {rows[case]['window']} "
              f"({source})")
    if ratios:
        case = max(ratios, key=ratios.get)
        print(f"larger ratio {ratios[case]:.2f}% ({case}), limit {limit_pct:g}%")
        if ratios[case] > limit_pct:
            failures.append(f"idle power is {ratios[case]:.2f}% of full load in case {case}, "
                            f"above {limit_pct:g}%")
    if stopped_path:
        failures += judge_stopped(reports, rows, stopped_limit_pct)
    return failures


def judge_stopped(reports, rows, limit_pct):
    """Power with some channels stopped against full load, and each stopped
    tile's own power against the tiles with run low."""
    failures = []
    if "total" not in rows.get(STOPPED_CASE, {}):
        return [f"no power of case {STOPPED_CASE}"]
    stopped = reports[STOPPED_CASE]
    names = [f"g_tile[{index}].u_tile" for index in stopped.get("stopped_tiles", "").split()]
    if not names:
        return [f"case {STOPPED_CASE} names no stopped tile"]
    for case in ("full", "runlow", STOPPED_CASE):
        if len(reports.get(case, {}).get("tile_power", {})) != int(reports[case]["tiles"]):
            failures.append(f"case {case} gives the power of {len(reports[case]['tile_power'])} tiles "
                            f"of {reports[case]['tiles']}")
    if failures:
        return failures
    ratio = 100.0 * rows[STOPPED_CASE]["total"] / rows["full"]["total"]
    print(f"stopped {' '.join(names)}")
    print(f"ratio {STOPPED_CASE:8s}{ratio:6.2f}% of full load, limit {limit_pct:g}%")
    if ratio > limit_pct:
        failures.append(f"power with {len(names)} channels stopped is {ratio:.2f}% of full load, "
                        f"above {limit_pct:g}%")
    low = reports["runlow"]["tile_power"]
    mean_low = sum(low.values()) / len(low)
    full = reports["full"]["tile_power"]
    print(f"{'tile':20s}{'full mW':>10s}{'stopped mW':>12s}{'run low mW':>12s}")
    for name in sorted(full, key=lambda text: int(re.search(r"\d+", text).group())):
        mark = " stopped" if name in names else ""
        print(f"{name:20s}{full[name] * MILLIWATT:10.3f}{stopped['tile_power'][name] * MILLIWATT:12.3f}"
              f"{low[name] * MILLIWATT:12.3f}{mark}")
    for name in names:
        if name not in full:
            failures.append(f"stopped tile {name} is not in the reports")
    own = rows[STOPPED_CASE]["total"] - sum(stopped["tile_power"].values())
    print(f"top's own cells: full {(rows['full']['total'] - sum(full.values())) * MILLIWATT:.3f} mW, "
          f"stopped {own * MILLIWATT:.3f} mW, run low {(rows['runlow']['total'] - sum(low.values())) * MILLIWATT:.3f} mW")
    print(f"mean stopped tile {sum(stopped['tile_power'][n] for n in names) / len(names) * MILLIWATT:.3f} mW, "
          f"mean tile with run low {mean_low * MILLIWATT:.3f} mW")
    return failures


# ============================================================================
# Main
# ============================================================================
def run(args):
    started = time.monotonic()
    for path in (args.top_netlist, args.tile_netlist, args.top_spef, args.tile_spef,
                 args.sdc, args.bench, args.tcl):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"missing input {path}")
    if not 0 < args.from_cycle < args.to_cycle:
        raise CheckError(f"window from cycle {args.from_cycle} to {args.to_cycle} is empty")
    os.makedirs(args.out, exist_ok=True)

    models = os.path.join(args.out, "cells.v")
    connected, empty = write_cell_models([args.tile_netlist, args.top_netlist], args.liberty, models)
    print(f"cell models: {connected} from Liberty, {empty} without pins")

    reports = {}
    cases = list(CASES)
    if args.stopped_run:
        cases.append((STOPPED_CASE, args.stopped_run))
    for case, plusarg in cases:
        folder = os.path.join(args.out, case)
        os.makedirs(folder, exist_ok=True)
        for name in ("activity.vcd", "power.rpt", "simulation.log", "power.log"):
            if os.path.exists(os.path.join(folder, name)):
                os.remove(os.path.join(folder, name))
        vcd, window, stopped_from = simulate(case, plusarg, args, models, folder)
        reports[case] = power_session(case, plusarg, args, vcd, window, stopped_from, folder)
        if not args.keep_activity:
            os.remove(vcd)

    failures = judge(reports["full"], [reports[case] for case in IDLE_CASES], args.limit,
                     args.min_annotated, reports.get(STOPPED_CASE), args.stopped_limit)
    print(f"time: {time.monotonic() - started:.0f} s in all")
    return failures


def main():
    parser = argparse.ArgumentParser(description="idle-to-full-load power ratio of the routed top")
    commands = parser.add_subparsers(dest="command", required=True)

    measure = commands.add_parser("run", help="simulate every case, compute power and judge")
    measure.add_argument("--top-netlist", required=True)
    measure.add_argument("--tile-netlist", required=True)
    measure.add_argument("--top-spef", required=True)
    measure.add_argument("--tile-spef", required=True)
    measure.add_argument("--sdc", required=True)
    measure.add_argument("--liberty", nargs="+", required=True)
    measure.add_argument("--bench", required=True)
    measure.add_argument("--tcl", required=True)
    measure.add_argument("--simulator", required=True,
                         help="command with {files} and {top} in place of the file list and top")
    measure.add_argument("--layout-tool", required=True)
    measure.add_argument("--out", required=True)
    measure.add_argument("--from-cycle", type=int, required=True)
    measure.add_argument("--to-cycle", type=int, required=True)
    measure.add_argument("--simulation-limit", type=int, default=SIMULATION_LIMIT_S)
    measure.add_argument("--power-limit", type=int, default=POWER_LIMIT_S)
    measure.add_argument("--keep-activity", action="store_true")
    measure.add_argument("--stopped-run", help="bench plusargs of a workload with channels stopped")
    measure.add_argument("--stopped-limit", type=float, default=80.0,
                         help="its power in % of full load")

    check = commands.add_parser("judge", help="judge power reports against the full-load one")
    check.add_argument("full")
    check.add_argument("idle", nargs="+", help="reports of the run-low cases")
    check.add_argument("--stopped", help="report of the workload with channels stopped")
    check.add_argument("--stopped-limit", type=float, default=80.0, help="its power in % of full load")

    for command in (measure, check):
        command.add_argument("--limit", type=float, required=True, help="idle power in % of full load")
        command.add_argument("--min-annotated", type=float, required=True, help="% of pins")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    try:
        if args.command == "run":
            failures = run(args)
        else:
            failures = judge(args.full, args.idle, args.limit, args.min_annotated, args.stopped,
                             args.stopped_limit)
    except (CheckError, OSError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL  {failure}")
    print("idle_power: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
