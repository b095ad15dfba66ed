#!/usr/bin/env python3
# ============================================================================
# liberty_view.py : Liberty model against its netlist, per port group
# ============================================================================
import argparse
import fnmatch
import hashlib
import json
import re
import sys
from pathlib import Path

PORT_HEADER = ["port", "direction", "setup", "hold", "arrival_max", "arrival_min"]
REFERENCE_HEADER = ["pin", "early", "late"]
SUMMARY_KEYS = {"side", "corner", "time_unit", "leaf_instances", "parasitics", "port_rows",
                "reference_rows", "elapsed_s"}
PICOSECOND = 1e-12

# ---------------------------------------------------------------- port groups
# Every port of a level falls in the first group that matches it. Groups
# with a reason are shown but not judged.
GROUPS = {
    "ddc_top": [
        ("ADC", ["adc*_data[*]", "adc*_valid"], None),
        ("JESD", ["jesd_data[*]", "jesd_valid[*]"], None),
        ("AXI4-Lite", ["s_axi_*", "axi_aresetn"], None),
        ("run and sync", ["run_en", "nco_sync"], None),
        ("core reset", ["rst_n"], None),
        ("scan out", ["scan_out[*]"], "test output, whose func budget only keeps the chain ends short"),
        ("scan in", ["scan_in[*]"], "test input, which the func multiplexers ignore"),
        ("scan enable", ["scan_en"], "held at 0 in func"),
        ("clocks", ["clk", "axi_aclk"], "clocks, whose slack also covers paths inside the level"),
    ],
    "ddc_tile": [
        ("ADC", ["adc_data[*]", "adc_valid"], None),
        ("configuration", ["cfg_*"], None),
        ("run and sync", ["run_en", "nco_sync"], None),
        ("core reset", ["rst_n"], None),
        ("outputs", ["out_data[*]", "out_valid"], None),
        ("scan out", ["scan_out[*]"], "test output, whose func budget only keeps the chain ends short"),
        ("scan in", ["scan_in[*]"], "test input, which the func multiplexers ignore"),
        ("scan enable", ["scan_en"], "held at 0 in func"),
        ("clocks", ["clk"], "clock, whose slack also covers paths inside the level"),
    ],
}

# Figures per group: for inputs, the worst slack of the paths from them; for
# outputs, the worst slack of the paths to them and their latest and
# earliest data arrival (clock-to-output).
INPUT_FIGURES = [("setup", "setup from inputs", min), ("hold", "hold from inputs", min)]
OUTPUT_FIGURES = [("setup", "setup to outputs", min), ("hold", "hold to outputs", min),
                  ("arrival_max", "clock-to-output max", max), ("arrival_min", "clock-to-output min", min)]
SIDES = ["reference", "netlist", "model"]

# An input path starts at its port delay alone, whether that counts from a
# reference pin or has the pin's arrival folded in, so both netlist sessions
# must agree on inputs. Outputs differ by the clock reconvergence credit
# between the launch register and the reference pin.
FOLDING_TOLERANCE = 0.5


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


# ---------------------------------------------------------------- Liberty pins
def liberty_ports(path, cell):
    text = path.read_text()
    start = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text, re.M)
    if not start:
        raise Unreadable(f"{path} has no cell {cell}")
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text[:start.start()], re.S):
        bounds = dict(re.findall(r'(bit_from|bit_to)\s*:\s*(\d+)', match.group(2)))
        if len(bounds) == 2:
            types[match.group(1)] = (int(bounds["bit_from"]), int(bounds["bit_to"]))
    ports = {}
    buses = {}
    for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text[start.end():]):
        kind, name = match.groups()
        body = text[start.end() + match.end():start.end() + match.end() + 400]
        direction = re.search(r'direction\s*:\s*(\w+)', body)
        if not direction:
            raise Unreadable(f"{path}: {kind} {name} has no direction")
        if kind == "bus":
            bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', body)
            if not bus_type or bus_type.group(1) not in types:
                raise Unreadable(f"{path}: bus {name} has no known bus_type")
            buses[name] = (direction.group(1), types[bus_type.group(1)])
        elif "[" not in name:
            ports[name] = direction.group(1)
    return ports, buses


def write_wrapper(arguments):
    ports, buses = liberty_ports(arguments.liberty, arguments.cell)
    names = sorted(ports) + sorted(buses)
    lines = [f"module {arguments.module} ({', '.join(names)});"]
    for name in sorted(ports):
        lines.append(f"  {ports[name]} {name};")
    for name in sorted(buses):
        direction, (first, last) = buses[name]
        lines.append(f"  {direction} [{first}:{last}] {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {arguments.cell} model (\n    {connections});")
    lines.append("endmodule")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"{arguments.output}: {len(ports)} pins and {len(buses)} buses of {arguments.cell}")
    return 0


# ---------------------------------------------------------------- constraints
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) (.*)$")


def read_references(path):
    rows = read_table(path, REFERENCE_HEADER, None)
    arrivals = {}
    for pin, early, late in rows:
        arrivals[pin] = (number(early, path.name), number(late, path.name))
    return arrivals


# The clock arrival at a reference pin is folded into each port delay that
# counts from it: the late arrival into late input delays and the early one
# into early input delays, and the other way round for output delays, whose
# late budget meets an early capture clock.
def write_constraints(arguments):
    arrivals = read_references(arguments.arrivals)
    kept = []
    folded = 0
    for line in arguments.sdc.read_text().splitlines():
        reference = REFERENCE.search(line)
        if reference:
            match = PORT_DELAY.match(line)
            words = line.split()
            if (not match or reference.group(1) not in arrivals or "-clock_fall" in words
                    or ("-max" in words) == ("-min" in words)):
                raise Unreadable(f"{arguments.sdc}: cannot fold '{line}'")
            command, delay, rest = match.groups()
            early, late = arrivals[reference.group(1)]
            if command == "set_input_delay":
                delay = float(delay) + (late if "-max" in words else early)
            else:
                delay = float(delay) - (early if "-max" in words else late)
            line = f"{command} {delay:.4f} {REFERENCE.sub('', rest)}"
            folded += 1
        kept.append(line)
    arguments.output.write_text("\n".join(kept) + "\n")
    print(f"{arguments.output}: {folded} port delays folded")
    return 0


# ---------------------------------------------------------------- readers
def read_table(path, header, expected_rows):
    if not path.is_file():
        raise Unreadable(f"no report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path}: header is not {' '.join(header)}")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[0]:
            raise Unreadable(f"{path}:{line_number}: cannot parse '{line}'")
        rows.append(fields)
    if expected_rows is not None and len(rows) != expected_rows:
        raise Unreadable(f"{path} has {len(rows)} rows where its session wrote {expected_rows}")
    return rows


def read_summary(path):
    if not path.is_file():
        raise Unreadable(f"no summary ({path})")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} has no end line, so its session stopped early")
    summary = {}
    for line_number, line in enumerate(lines[:-1], 1):
        fields = line.split(None, 1)
        if len(fields) != 2 or fields[0] not in SUMMARY_KEYS or fields[0] in summary:
            raise Unreadable(f"{path}:{line_number}: cannot parse '{line}'")
        summary[fields[0]] = fields[1].strip()
    missing = SUMMARY_KEYS - summary.keys()
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(sorted(missing))}")
    return summary


class Session:
    def __init__(self, folder, side, corner):
        self.name = f"{side} {corner}"
        self.summary = read_summary(folder / "summary.rpt")
        if (self.summary["side"], self.summary["corner"]) != (side, corner):
            raise Unreadable(f"summary is of {self.summary['side']} {self.summary['corner']}")
        if abs(number(self.summary["time_unit"], "time_unit") / PICOSECOND - 1) > 1e-6:
            raise Unreadable(f"time unit is {self.summary['time_unit']} s, not 1 ps")
        rows = read_table(folder / "ports.tsv", PORT_HEADER,
                          int(number(self.summary["port_rows"], "port_rows")))
        self.ports = {}
        for name, direction, *figures in rows:
            if direction not in ("input", "output"):
                raise Unreadable(f"{folder / 'ports.tsv'}: port {name} is {direction}")
            values = [None if text == "none" else number(text, "ports.tsv") for text in figures]
            self.ports[name] = (direction, dict(zip(PORT_HEADER[2:], values)))
        self.parasitics = self.summary["parasitics"]
        setup_file = folder / "check_setup.rpt"
        if not setup_file.is_file():
            raise Unreadable(f"no report {setup_file}")
        self.setup_warnings = [line for line in setup_file.read_text().splitlines() if line.strip()]


# ---------------------------------------------------------------- grouping
def group_of(port, level):
    for entry in GROUPS[level]:
        if any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in entry[1]):
            return entry
    return None


def group_figures(session, level):
    figures = {}
    for port, (direction, values) in session.ports.items():
        entry = group_of(port, level)
        if entry is None:
            continue
        for key, label, pick in INPUT_FIGURES if direction == "input" else OUTPUT_FIGURES:
            figure = figures.setdefault((entry[0], label), [pick, None])
            if values[key] is not None:
                figure[1] = values[key] if figure[1] is None else pick(figure[1], values[key])
    return {key: value for key, (_, value) in figures.items()}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------- judge
def compare(arguments, verdicts):
    level = arguments.level
    judged = {entry[0] for entry in GROUPS[level] if entry[2] is None}
    rows = []
    for corner in arguments.corners:
        sessions = {}
        for side in SIDES:
            try:
                sessions[side] = Session(arguments.reports / corner / side, side, corner)
            except Unreadable as error:
                verdicts.append(("FAIL", f"{side} {corner}: {error}"))
        if len(sessions) < len(SIDES):
            continue

        if sessions["netlist"].parasitics == "none":
            verdicts.append(("FAIL", f"parasitics {corner}: the netlist was timed without SPEF"))
        for session in sessions.values():
            warnings = session.setup_warnings
            verdicts.append(("FAIL" if warnings else "PASS",
                             f"constraints {session.name}: {len(warnings)} check_setup lines"
                             + (f", first '{warnings[0]}'" if warnings else "")))
        ports = sessions["netlist"].ports.keys()
        if ports != sessions["model"].ports.keys():
            only = sorted(ports ^ sessions["model"].ports.keys())
            verdicts.append(("FAIL", f"ports {corner}: netlist and model differ in {len(only)} ports, "
                                     f"first {only[0]}"))

        loose = sorted(port for port in ports | sessions["model"].ports.keys() if group_of(port, level) is None)
        if loose:
            verdicts.append(("FAIL", f"ports {corner}: {len(loose)} ports are in no group of {level}, "
                                     f"first {loose[0]}"))

        figures = {side: group_figures(session, level) for side, session in sessions.items()}
        for group in sorted(judged - {key[0] for key in figures["netlist"]}):
            verdicts.append(("FAIL", f"{group} {corner}: the group matches no port of the netlist"))
        order = [entry[0] for entry in GROUPS[level]]
        keys = sorted(figures["netlist"].keys() | figures["model"].keys(),
                      key=lambda key: (order.index(key[0]), key[1]))
        for key in keys:
            group, label = key
            values = [figures[side].get(key) for side in SIDES]
            if group not in judged:
                if any(value is not None for value in values):
                    rows.append((corner, group, label, values, False))
                continue
            rows.append((corner, group, label, values, True))
            where = f"{group} {label} {corner}"
            reference, netlist, model = values
            if label.endswith("from inputs") and None not in (reference, netlist) \
                    and abs(reference - netlist) > FOLDING_TOLERANCE:
                verdicts.append(("FAIL", f"{where}: the folded port delays give {netlist:.2f} ps where the "
                                         f"reference pins give {reference:.2f} ps"))
            if netlist is None or model is None:
                missing = " and ".join(side for side, value in (("netlist", netlist), ("model", model))
                                       if value is None)
                verdicts.append(("FAIL", f"{where}: no path in the {missing}, so an arc is missing"))
                continue
            difference = model - netlist
            verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
            verdicts.append((verdict, f"{where}: netlist {netlist:.2f} ps, model {model:.2f} ps, "
                                      f"difference {difference:+.2f} ps"))
    return rows


def judge(arguments):
    verdicts = []
    for path in arguments.inputs:
        if not path.is_file() or path.stat().st_size == 0:
            verdicts.append(("FAIL", f"input {path} is missing or empty"))
    rows = compare(arguments, verdicts)

    print(f"Liberty model of {arguments.level} against its netlist, tolerance {arguments.tolerance:g} ps")
    print()
    print("Worst slack, and latest or earliest output arrival, per group in ps. The first netlist column")
    print("counts the port delays from the SDC's reference pins; the other two from the clock ports, with")
    print("the reference pins' arrivals folded in. Groups in brackets are not judged.")
    print()
    print(f"{'Corner':<7} {'Group':<17} {'Figure':<21} {'Reference':>10} {'Netlist':>9} {'Model':>9} "
          f"{'Difference':>11}")
    for corner, group, label, values, judged in rows:
        texts = ["--" if value is None else f"{value:.2f}" for value in values]
        difference = "--" if None in values[1:] else f"{values[2] - values[1]:+.2f}"
        name = group if judged else f"({group})"
        print(f"{corner:<7} {name:<17} {label:<21} {texts[0]:>10} {texts[1]:>9} {texts[2]:>9} {difference:>11}")
    print()
    print("Ports not judged:")
    for group, patterns, reason in GROUPS[arguments.level]:
        if reason is not None:
            print(f"  {' '.join(patterns):<24} {reason}")
    print()
    if not rows:
        verdicts.append(("FAIL", "no figure was compared"))
    for verdict, text in verdicts:
        print(f"{verdict}  {text}")
    failed = sum(1 for verdict, _ in verdicts if verdict == "FAIL")
    result = "FAIL" if failed else "PASS"
    print(f"liberty_view: {result}, {failed} failed of {len(verdicts)}")

    if arguments.record:
        read = [path for path in arguments.inputs + arguments.optional if path.is_file()]
        record = {"check": arguments.check, "verdict": result,
                  "inputs": {str(path): sha256(path) for path in read}}
        arguments.record.write_text(json.dumps(record, indent=2) + "\n")
    return 0 if result == "PASS" else 1


# ---------------------------------------------------------------- damaged model
# Timing groups of one type are dropped from the named pins, so that a check
# can be seen to fail on a model that lacks them.
def remove_arcs(arguments):
    text = arguments.liberty.read_text()
    removed = 0
    output = []
    position = 0
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if not any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in arguments.pins):
            continue
        end = block_end(text, match.end())
        body = text[match.end():end]
        kept = []
        cursor = 0
        for timing in re.finditer(r'timing\s*\(\s*\)\s*\{', body):
            if timing.start() < cursor:
                continue
            close = block_end(body, timing.end())
            if re.search(r'timing_type\s*:\s*"?%s"?\s*;' % re.escape(arguments.timing_type),
                         body[timing.end():close]):
                kept.append(body[cursor:timing.start()])
                cursor = close + 1
                removed += 1
        kept.append(body[cursor:])
        output.append(text[position:match.end()])
        output.append("".join(kept))
        position = end
    output.append(text[position:])
    if not removed:
        raise Unreadable(f"{arguments.liberty}: no {arguments.timing_type} arc on {' '.join(arguments.pins)}")
    arguments.output.write_text("".join(output))
    print(f"{arguments.output}: {removed} {arguments.timing_type} arcs removed")
    return 0


def block_end(text, start):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Unreadable("unbalanced braces in the Liberty file")


def main():
    parser = argparse.ArgumentParser(description="Compare a level's Liberty model with its netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="netlist with one instance of the model")
    wrapper.add_argument("liberty", type=Path)
    wrapper.add_argument("--cell", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--output", type=Path, required=True)
    wrapper.set_defaults(run=write_wrapper)

    constraints = commands.add_parser("constraints", help="SDC view for one side of the comparison")
    constraints.add_argument("sdc", type=Path)
    constraints.add_argument("--arrivals", type=Path, required=True)
    constraints.add_argument("--output", type=Path, required=True)
    constraints.set_defaults(run=write_constraints)

    judging = commands.add_parser("judge", help="compare the two sides per group and corner")
    judging.add_argument("reports", type=Path)
    judging.add_argument("--level", choices=sorted(GROUPS), required=True)
    judging.add_argument("--corners", nargs="+", required=True)
    judging.add_argument("--tolerance", type=float, required=True)
    judging.add_argument("--record", type=Path)
    judging.add_argument("--check", default="check-liberty-views")
    judging.add_argument("--inputs", type=Path, nargs="*", default=[])
    judging.add_argument("--optional", type=Path, nargs="*", default=[])
    judging.set_defaults(run=judge)

    removing = commands.add_parser("remove-arcs", help="copy of a model without some arcs")
    removing.add_argument("liberty", type=Path)
    removing.add_argument("--pins", nargs="+", required=True)
    removing.add_argument("--timing-type", required=True)
    removing.add_argument("--output", type=Path, required=True)
    removing.set_defaults(run=remove_arcs)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
