#!/usr/bin/env python3
# ============================================================================
# sdc_view.py : judge of the SDC view timing reports
# ============================================================================
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SINGLE_KEYS = {"level", "mode", "corner", "netlist", "block_lib", "spef", "sdc", "time_unit",
               "leaf_instances", "registers", "clocks", "sdc_read", "setup_endpoints",
               "hold_endpoints", "worst_setup", "worst_hold", "unannotated", "elapsed_s"}
ANNOTATION_HEADER = ["driver", "pin_capacitance", "ports"]
UNMATCHED = re.compile(r"\b(port|pin|cell|net|clock|instance|lib_cell|lib_pin)s? '([^']*)' not found")
UNCONSTRAINED = re.compile(r"There (?:are|is) (\d+) unconstrained endpoints?")
PICOSECOND = 1e-12
NANOSECOND = 1000.0


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- readers
def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def read_summary(path):
    if not path.is_file():
        raise Unreadable(f"no summary ({path}), so its session did not finish")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} has no end line, so its session stopped early")
    summary = {}
    for line_number, line in enumerate(lines[:-1], 1):
        fields = line.split(None, 1)
        if len(fields) != 2 or fields[0] not in SINGLE_KEYS or fields[0] in summary:
            raise Unreadable(f"{path}:{line_number}: cannot parse '{line}'")
        summary[fields[0]] = fields[1].strip()
    missing = SINGLE_KEYS - summary.keys()
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(sorted(missing))}")
    return summary


def read_lines(path):
    if not path.is_file():
        raise Unreadable(f"no report {path}")
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def read_unannotated(path, expected_rows):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ANNOTATION_HEADER:
        raise Unreadable(f"{path}: header is not {' '.join(ANNOTATION_HEADER)}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0]:
            raise Unreadable(f"{path}: cannot parse '{line}'")
        loaded = number(fields[1], path.name) > 0 or number(fields[2], path.name) > 0
        rows.append((fields[0], loaded))
    if len(rows) != expected_rows:
        raise Unreadable(f"{path} has {len(rows)} rows where its session wrote {expected_rows}")
    return rows


def read_annotation(path, listed):
    counts = {}
    for line in read_lines(path):
        match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
        elif " " in line:
            raise Unreadable(f"{path}: cannot parse '{line}'")
    if len(counts) != 2:
        raise Unreadable(f"{path} lacks the counts of unannotated drivers")
    if counts["unannotated"] != listed:
        raise Unreadable(f"{path} counts {counts['unannotated']} unannotated drivers, "
                         f"the session listed {listed}")
    return counts["partially unannotated"]


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------- one session
class Session:
    def __init__(self, folder, level, mode, corner, inputs):
        self.name = f"{level} {mode} {corner}"
        summary = read_summary(folder / "summary.rpt")
        if (summary["level"], summary["mode"], summary["corner"]) != (level, mode, corner):
            raise Unreadable(f"summary is of {summary['level']} {summary['mode']} {summary['corner']}")
        for key in ("netlist", "sdc"):
            if Path(summary[key]) != inputs[key]:
                raise Unreadable(f"session read {summary[key]}, not {inputs[key]}")
        if abs(number(summary["time_unit"], "time_unit") / PICOSECOND - 1) > 1e-6:
            raise Unreadable(f"time unit is {summary['time_unit']} s, not 1 ps")
        self.summary = summary
        self.setup = number(summary["worst_setup"], "worst_setup")
        self.hold = number(summary["worst_hold"], "worst_hold")
        self.endpoints = [int(number(summary[key], key)) for key in ("setup_endpoints", "hold_endpoints")]
        self.elapsed = number(summary["elapsed_s"], "elapsed_s")

        self.messages = read_lines(folder / "read_sdc.rpt")
        self.unmatched = [line for line in self.messages if UNMATCHED.search(line)]
        self.setup_lines = read_lines(folder / "check_setup.rpt")
        self.unconstrained = sum(int(match.group(1)) for match in map(UNCONSTRAINED.search, self.setup_lines)
                                 if match)

        rows = read_unannotated(folder / "unannotated.tsv", int(number(summary["unannotated"], "unannotated")))
        self.loaded = [driver for driver, loaded in rows if loaded]
        self.unloaded = len(rows) - len(self.loaded)
        self.partial = read_annotation(folder / "annotation.rpt", len(rows))


# ---------------------------------------------------------------- report
def signed(value):
    return "--" if value is None else f"{value:+.2f}"


def signoff_figures(path):
    if not path.is_file():
        raise Unreadable(f"no sign-off report {path}")
    try:
        return json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"cannot read the figures of {path}: {error}") from None


def main():
    parser = argparse.ArgumentParser(description="Judge the timing of the delivered SDC views.")
    parser.add_argument("reports", type=Path)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--setup-tolerance", type=float, required=True)
    parser.add_argument("--hold-tolerance", type=float, required=True)
    parser.add_argument("--optimism-tolerance", type=float, required=True)
    parser.add_argument("--record", type=Path)
    arguments = parser.parse_args()
    tolerance = {"setup": arguments.setup_tolerance, "hold": arguments.hold_tolerance}

    verdicts = []

    # Delivered files
    read = {}
    for level in arguments.levels:
        folder = arguments.handoff / level
        files = [folder / f"{level}.v", folder / f"{level}.spef"]
        files += [folder / f"{level}_{mode}.sdc" for mode in arguments.modes]
        if level != arguments.block:
            files += [arguments.handoff / arguments.block / f"{arguments.block}_{corner.lower()}.lib"
                      for corner in arguments.corners]
        for path in files:
            if not path.is_file():
                verdicts.append(("FAIL", f"input {path} is missing"))
            elif path.stat().st_size == 0:
                verdicts.append(("FAIL", f"input {path} is empty"))
            elif str(path) not in read:
                read[str(path)] = file_sum(path)

    # Sign-off figures
    figures = {}
    for level in arguments.levels:
        try:
            figures[level] = signoff_figures(arguments.signoff / level / "report.json")
        except Unreadable as error:
            verdicts.append(("FAIL", f"{level}: {error}"))

    sessions = {}
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in arguments.corners:
                inputs = {"netlist": arguments.handoff / level / f"{level}.v",
                          "sdc": arguments.handoff / level / f"{level}_{mode}.sdc"}
                try:
                    sessions[level, mode, corner] = Session(arguments.reports / f"{level}_{mode}_{corner}",
                                                            level, mode, corner, inputs)
                except Unreadable as error:
                    verdicts.append(("FAIL", f"{level} {mode} {corner}: {error}"))

    print(f"SDC views of {arguments.handoff} against {arguments.signoff}, tolerance {tolerance['setup']:g} ps "
          f"on setup and {tolerance['hold']:g} ps on hold below sign-off, {arguments.optimism_tolerance:g} ps above")
    print()
    print("Worst slack in ps from this check and from the sign-off run of each level, and their difference.")
    print()
    print(f"{'Session':<20} {'Setup':>9} {'Sign-off':>9} {'Diff':>7} {'Hold':>8} {'Sign-off':>9} {'Diff':>7} "
          f"{'Endpoints':>10} {'Time s':>7}")
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in arguments.corners:
                session = sessions.get((level, mode, corner))
                name = f"{level} {mode} {corner}"
                row = {}
                for check in ("setup", "hold"):
                    ours = None if session is None else getattr(session, check)
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    theirs = figures.get(level, {}).get(key)
                    if theirs is not None and not isinstance(theirs, (int, float)):
                        theirs = f"'{theirs}'"
                    elif theirs is not None:
                        theirs = theirs * NANOSECOND
                    if isinstance(theirs, str):
                        verdicts.append(("FAIL", f"{name} {check}: sign-off figure {key} is {theirs}"))
                        theirs = None
                    elif theirs is None and level in figures:
                        verdicts.append(("FAIL", f"{name} {check}: sign-off gives no {key}"))
                    difference = None if ours is None or theirs is None else ours - theirs
                    row[check] = (ours, theirs, difference)
                    if difference is None:
                        continue
                    verdict = "PASS" if -tolerance[check] <= difference <= arguments.optimism_tolerance else "FAIL"
                    verdicts.append((verdict, f"{name} {check}: check {signed(ours)} ps, sign-off "
                                              f"{signed(theirs)} ps, difference {signed(difference)} ps"))
                endpoints = "--" if session is None else f"{session.endpoints[0]}"
                elapsed = "--" if session is None else f"{session.elapsed:.1f}"
                print(f"{name:<20} {signed(row['setup'][0]):>9} {signed(row['setup'][1]):>9} "
                      f"{signed(row['setup'][2]):>7} {signed(row['hold'][0]):>8} {signed(row['hold'][1]):>9} "
                      f"{signed(row['hold'][2]):>7} {endpoints:>10} {elapsed:>7}")
                if session is None:
                    continue

                if session.unmatched:
                    first = UNMATCHED.search(session.unmatched[0])
                    verdicts.append(("FAIL", f"{name} constraints: {len(session.unmatched)} unmatched, "
                                             f"{first.group(1)} '{first.group(2)}' not found"))
                others = [line for line in session.messages if line not in session.unmatched]
                if others:
                    verdicts.append(("FAIL", f"{name} constraints: {len(others)} other messages while "
                                             f"reading, first '{others[0]}'"))
                if session.summary["sdc_read"] != "whole":
                    verdicts.append(("FAIL", f"{name} constraints: the view was not read to its end"))
                if not session.unmatched and not others and session.summary["sdc_read"] == "whole":
                    verdicts.append(("PASS", f"{name} constraints: every object matched, clocks "
                                             f"{session.summary['clocks']}"))

                if session.setup_lines or min(session.endpoints) == 0:
                    verdicts.append(("FAIL", f"{name} endpoints: {session.unconstrained} unconstrained, "
                                             f"{len(session.setup_lines)} check_setup lines"
                                             + (f", first '{session.setup_lines[0]}'" if session.setup_lines
                                                else ", no endpoint timed")))
                else:
                    verdicts.append(("PASS", f"{name} endpoints: none unconstrained, {session.endpoints[0]} "
                                             f"timed for setup and {session.endpoints[1]} for hold"))

                if session.summary["spef"] == "none":
                    verdicts.append(("FAIL", f"{name} parasitics: no SPEF read"))
                else:
                    verdict = "FAIL" if session.loaded or session.partial else "PASS"
                    verdicts.append((verdict, f"{name} parasitics: {len(session.loaded)} loaded drivers "
                                              f"without parasitics, {session.partial} in part, "
                                              f"{session.unloaded} unloaded"
                                              + (f", first {session.loaded[0]}" if session.loaded else "")))

    if not verdicts:
        verdicts.append(("FAIL", "nothing was judged"))
    print()
    for verdict, text in verdicts:
        print(f"{verdict}  {text}")
    failed = sum(1 for verdict, _ in verdicts if verdict == "FAIL")
    outcome = "FAIL" if failed else "PASS"
    print(f"sdc_view: {outcome}, {failed} failed of {len(verdicts)}")

    if arguments.record is not None:
        record = {"check": "check-sdc-views", "verdict": outcome, "inputs": read}
        arguments.record.write_text(json.dumps(record, indent=2) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
