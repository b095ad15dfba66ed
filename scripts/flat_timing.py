#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : judge of the flat timing reports
# ============================================================================
import argparse
import re
import statistics
import sys
from pathlib import Path

PATH_HEADER = ["startpoint", "endpoint", "launch_clock", "capture_clock", "slack"]
CLOCK_HEADER = ["pin", "kind", "clock", "early", "late"]
ANNOTATION_HEADER = ["driver", "pin_capacitance", "ports"]
PATH_TABLES = ["setup", "hold", "setup_boundary", "hold_boundary"]
SINGLE_KEYS = {"corner", "mode", "top_netlist", "tile_netlist", "top_spef", "tile_spef", "time_unit",
               "leaf_instances", "worst_setup", "worst_hold", "tns_setup", "tns_hold", "unannotated",
               "elapsed_s"}
LIST_KEYS = {"tile", "clock_period", "rows"}
PICOSECOND = 1e-12
SKEW_KINDS = [("top", "within the top"), ("tile", "within a tile"), ("across", "across the boundary"),
              ("total", "between any two registers")]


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
        raise Unreadable(f"no summary ({path})")
    summary = {key: [] for key in LIST_KEYS}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} has no end line, so its session stopped early")
    for line_number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        if len(fields) < 2:
            raise Unreadable(f"{path}:{line_number}: cannot parse '{line}'")
        key, values = fields[0], fields[1:]
        if key in SINGLE_KEYS and len(values) == 1 and key not in summary:
            summary[key] = values[0]
        elif key in LIST_KEYS:
            summary[key].append(values)
        else:
            raise Unreadable(f"{path}:{line_number}: cannot parse '{line}'")
    missing = SINGLE_KEYS - summary.keys()
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(sorted(missing))}")
    return summary


def read_table(path, header, expected_rows):
    if not path.is_file():
        raise Unreadable(f"no report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path}: header is not {' '.join(header)}")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not all(fields[:2]):
            raise Unreadable(f"{path}:{line_number}: cannot parse '{line}'")
        rows.append(fields)
    if expected_rows is not None and len(rows) != expected_rows:
        raise Unreadable(f"{path} has {len(rows)} rows where its session wrote {expected_rows}")
    return rows


# ---------------------------------------------------------------- one session
def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


class Session:
    def __init__(self, folder, corner, mode, tiles):
        self.name = f"{corner} {mode}"
        self.summary = read_summary(folder / "summary.rpt")
        summary = self.summary
        if (summary["corner"], summary["mode"]) != (corner, mode):
            raise Unreadable(f"summary is of {summary['corner']} {summary['mode']}")
        if abs(number(summary["time_unit"], "time_unit") / PICOSECOND - 1) > 1e-6:
            raise Unreadable(f"time unit is {summary['time_unit']} s, not 1 ps")
        self.tiles = [values[0] for values in summary["tile"]]
        if len(self.tiles) != tiles:
            raise Unreadable(f"{len(self.tiles)} tile instances linked, {tiles} expected")
        counts = {}
        for values in summary["rows"]:
            if len(values) != 2:
                raise Unreadable(f"cannot parse rows {' '.join(values)}")
            counts[values[0]] = int(number(values[1], "rows"))
        missing = set(PATH_TABLES + ["clock_pins"]) - counts.keys()
        if missing:
            raise Unreadable(f"summary gives no row count of {', '.join(sorted(missing))}")

        self.paths = {}
        for table in PATH_TABLES:
            file = folder / (table + ".tsv" if "boundary" in table else table + "_endpoints.tsv")
            rows = read_table(file, PATH_HEADER, counts[table])
            self.paths[table] = [(start, end, launch, capture, number(slack, file.name))
                                 for start, end, launch, capture, slack in rows]
        clock_file = folder / "clock_pins.tsv"
        self.clock_pins = [(pin, kind, clock, number(early, clock_file.name), number(late, clock_file.name))
                           for pin, kind, clock, early, late
                           in read_table(clock_file, CLOCK_HEADER, counts["clock_pins"])]
        annotation_file = folder / "unannotated.tsv"
        self.unannotated = [(driver, number(capacitance, annotation_file.name) > 0
                             or number(ports, annotation_file.name) > 0)
                            for driver, capacitance, ports
                            in read_table(annotation_file, ANNOTATION_HEADER,
                                          int(number(summary["unannotated"], "unannotated")))]
        self.partial = self.read_annotation(folder / "annotation.rpt", len(self.unannotated))
        setup_file = folder / "check_setup.rpt"
        if not setup_file.is_file():
            raise Unreadable(f"no report {setup_file}")
        self.setup_warnings = [line for line in setup_file.read_text().splitlines() if line.strip()]
        self.elapsed = number(summary["elapsed_s"], "elapsed_s")

    @staticmethod
    def read_annotation(path, listed):
        if not path.is_file():
            raise Unreadable(f"no report {path}")
        counts = {}
        for line in path.read_text().splitlines():
            match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line)
            if match:
                counts[match.group(2)] = int(match.group(1))
            elif not line.startswith(" "):
                raise Unreadable(f"{path}: cannot parse '{line}'")
        if len(counts) != 2:
            raise Unreadable(f"{path} lacks the counts of unannotated drivers")
        if counts["unannotated"] != listed:
            raise Unreadable(f"{path} counts {counts['unannotated']} unannotated drivers, "
                             f"the session listed {listed}")
        return counts["partially unannotated"]

    def partition(self, pin):
        for tile in self.tiles:
            if pin.startswith(tile + "/"):
                return tile
        return "top"

    def worst(self, table):
        rows = self.paths[table]
        if not rows:
            raise Unreadable(f"no paths in {table}")
        return min(rows, key=lambda row: row[4])

    def violations(self, table, limit):
        return sum(1 for row in self.paths[table] if row[4] < limit)

    # Clock arrival midway between early and late, which takes the derates
    # out of the comparison.
    def arrivals(self):
        registers = {}
        for pin, kind, clock, early, late in self.clock_pins:
            if kind == "register":
                registers[instance_of(pin)] = (clock, (early + late) / 2)
        return registers

    def skew(self):
        registers = self.arrivals()
        largest = {}
        seen = set()
        for table in PATH_TABLES:
            for start, end, _, _, _ in self.paths[table]:
                launch, capture = instance_of(start), instance_of(end)
                if launch not in registers or capture not in registers or (launch, capture) in seen:
                    continue
                seen.add((launch, capture))
                value = registers[capture][1] - registers[launch][1]
                sides = (self.partition(start), self.partition(end))
                if sides[0] != sides[1]:
                    kind = "across"
                elif sides[0] == "top":
                    kind = "top"
                else:
                    kind = "tile"
                for group in (kind, "total"):
                    if group not in largest or abs(value) > abs(largest[group][0]):
                        largest[group] = (value, launch, capture)
        return largest, len(seen)

    def insertion(self):
        groups = {"tile clock pins": [], "tile registers": []}
        for pin, kind, clock, early, late in self.clock_pins:
            middle = (early + late) / 2
            if kind == "tile_pin":
                groups["tile clock pins"].append(middle)
            elif self.partition(pin) != "top":
                groups["tile registers"].append(middle)
            else:
                groups.setdefault(f"top registers, {clock}", []).append(middle)
        return groups


# ---------------------------------------------------------------- report
def signed(value):
    return f"{value:+.2f}"


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing reports of the routed top.")
    parser.add_argument("reports", type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--slack-limit", type=float, default=0.0)
    parser.add_argument("--skew-top-limit", type=float, required=True)
    parser.add_argument("--skew-tile-limit", type=float, required=True)
    parser.add_argument("--skew-across-limit", type=float, required=True)
    parser.add_argument("--skew-total-limit", type=float, required=True)
    arguments = parser.parse_args()
    skew_limits = {kind: getattr(arguments, f"skew_{kind}_limit") for kind, _ in SKEW_KINDS}

    verdicts = []
    sessions = {}
    for corner in arguments.corners:
        for mode in arguments.modes:
            try:
                sessions[corner, mode] = Session(arguments.reports / f"{corner}_{mode}", corner, mode,
                                                 arguments.tiles)
            except Unreadable as error:
                verdicts.append(("FAIL", f"{corner} {mode}: {error}"))

    limit = arguments.slack_limit
    print(f"Flat timing of {arguments.reports}, slack limit {limit:g} ps, skew limits "
          + ", ".join(f"{skew_limits[kind]:g} ps {label}" for kind, label in SKEW_KINDS))
    for level in ("top", "tile"):
        read = sorted({f"{session.summary[level + '_netlist']} with {session.summary[level + '_spef']}"
                       for session in sessions.values()})
        print(f"{level.capitalize():<5} {'; '.join(read) or 'no session was read'}")
    print()
    print("Slack and skew in ps. Across means through a tile pin for slack, and between the top and a tile, or")
    print("two tiles, for skew. Violations count endpoints under the slack limit.")
    print()
    print(f"{'Session':<10} {'Setup':>9} {'Hold':>8} {'Setup':>9} {'Hold':>8} {'Violations':>11} "
          f"{'Skew':>8} {'Skew':>8} {'Skew':>8} {'Register':>9} {'Session':>8}")
    print(f"{'':<10} {'':>9} {'':>8} {'across':>9} {'across':>8} {'setup/hold':>11} "
          f"{'top':>8} {'tile':>8} {'across':>8} {'pairs':>9} {'time s':>8}")
    details = []
    for (corner, mode), session in sessions.items():
        try:
            worst = {table: session.worst(table) for table in PATH_TABLES}
            largest, pairs = session.skew()
        except Unreadable as error:
            verdicts.append(("FAIL", f"{session.name}: {error}"))
            continue
        fails = [session.violations(table, limit) for table in ("setup", "hold")]
        skews = [signed(largest[kind][0]) if kind in largest else "--" for kind in ("top", "tile", "across")]
        print(f"{session.name:<10} {signed(worst['setup'][4]):>9} {signed(worst['hold'][4]):>8} "
              f"{signed(worst['setup_boundary'][4]):>9} {signed(worst['hold_boundary'][4]):>8} "
              f"{fails[0]:>5} / {fails[1]:<3} {skews[0]:>8} {skews[1]:>8} {skews[2]:>8} {pairs:>9} "
              f"{session.elapsed:>8.1f}")

        for check in ("setup", "hold"):
            reported = number(session.summary[f"worst_{check}"], f"worst_{check}")
            if abs(reported - worst[check][4]) > 0.01:
                verdicts.append(("FAIL", f"{check} {session.name}: endpoint list gives {signed(worst[check][4])} ps "
                                         f"where the tool's worst slack is {signed(reported)} ps"))
            for table, label in ((check, check), (f"{check}_boundary", f"{check} across the boundary")):
                start, end, launch, capture, slack = worst[table]
                verdict = "PASS" if slack >= limit else "FAIL"
                count = session.violations(table, limit)
                verdicts.append((verdict, f"{label} {session.name}: {signed(slack)} ps, {count} violating "
                                          f"endpoints, worst {start} ({launch}) -> {end} ({capture})"))
                if table.endswith("boundary"):
                    details.append(f"  {session.name:<9} {check:<6} {signed(slack):>8}  {start} -> {end}")

        for kind, label in SKEW_KINDS:
            if kind not in largest:
                verdicts.append(("FAIL", f"skew {label} {session.name}: no register pair found"))
                continue
            value, launch, capture = largest[kind]
            verdict = "PASS" if abs(value) <= skew_limits[kind] else "FAIL"
            verdicts.append((verdict, f"skew {label} {session.name}: {signed(value)} ps, limit "
                                      f"{skew_limits[kind]:g} ps, {launch} -> {capture}"))

        loaded = [driver for driver, has_loads in session.unannotated if has_loads]
        verdicts.append(("FAIL" if loaded or session.partial else "PASS",
                         f"parasitics {session.name}: {len(loaded)} loaded drivers without parasitics, "
                         f"{session.partial} in part" + (f", first {loaded[0]}" if loaded else "")))
        verdicts.append(("FAIL" if session.setup_warnings else "PASS",
                         f"constraints {session.name}: {len(session.setup_warnings)} check_setup lines"
                         + (f", first '{session.setup_warnings[0]}'" if session.setup_warnings else "")))

    print()
    print("Worst paths through a tile pin:")
    for line in details:
        print(line)

    print()
    print("Clock insertion delay from the clock port, midway between early and late (ps, min / mean / max):")
    for corner in arguments.corners:
        session = sessions.get((corner, arguments.modes[0]))
        if session is None:
            continue
        for group, values in session.insertion().items():
            if not values:
                verdicts.append(("FAIL", f"insertion {session.name}: no {group}"))
                continue
            print(f"  {corner:<3} {group:<24} {min(values):8.1f} {statistics.mean(values):8.1f} "
                  f"{max(values):8.1f}  ({len(values)} pins)")

    print()
    for verdict, text in verdicts:
        print(f"{verdict}  {text}")
    failed = sum(1 for verdict, _ in verdicts if verdict == "FAIL")
    print(f"flat_timing: {'FAIL' if failed else 'PASS'}, {failed} failed of {len(verdicts)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
