#!/usr/bin/env python3
# ============================================================================
# hold_cells.py : hold cells by the path class they serve
# ============================================================================
import argparse
import collections
import csv
import math
import re
import statistics
import sys
from pathlib import Path

COLUMNS = ["cell", "master", "area_um2", "x_um", "y_um", "chain", "chain_cells", "startpoint",
           "start_master", "start_group", "launch_pin", "endpoint", "end_master", "end_group",
           "start_clock", "end_clock", "corner", "slack_ps", "launch_ps", "arrival_ps",
           "required_ps", "scan_pins"]
CLASSES = [
    ("adc", "ADC inputs"),
    ("crossing", "clk and axi_aclk crossings"),
    ("scan", "scan links"),
    ("other", "other functional paths"),
    ("untimed", "no timed path"),
]
TILE_MASTER = "ddc_tile"


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- reading
def read_table(path):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist, so its session failed or never ran")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        rows = list(reader)
        header = reader.fieldnames or []
    if header[:len(COLUMNS)] != COLUMNS:
        raise Unreadable(f"{path} does not begin with the columns {' '.join(COLUMNS)}")
    corners = [name[len("slack_"):] for name in header[len(COLUMNS):] if name.startswith("slack_")]
    if not corners:
        raise Unreadable(f"{path} has no slack column of any corner")
    if not rows:
        raise Unreadable(f"{path} lists no hold cell")
    return rows, corners


# ---------------------------------------------------------------- classes
def path_class(row):
    if row["startpoint"] == "-":
        return "untimed"
    if row["start_master"] == "port" and row["startpoint"].startswith("adc"):
        return "adc"
    if row["scan_pins"] != "-":
        return "scan"
    if row["start_clock"] != row["end_clock"]:
        return "crossing"
    return "other"


def group_of(pin, master):
    """Port bus, tile pin bus or register unit, with indices folded."""
    name = re.sub(r"\[\d+\]", "[*]", pin.replace("\\", ""))
    if master == "port":
        return "port " + name.split("[")[0]
    instance, _, pin_name = name.rpartition("/")
    if master == TILE_MASTER:
        return "tile " + pin_name.split("[")[0]
    parts = instance.split(".")
    unit = ".".join(parts[:2]) if parts[0] == "g_tile[*]" else parts[0]
    if master.startswith("DLL"):
        return f"{unit} latch"
    return f"{unit} {pin_name}" if pin_name in ("D", "SI") else unit


def link_of(row):
    if row["startpoint"] == "-":
        return "-"
    start = group_of(row["launch_pin"], row["start_master"])
    return f"{start} -> {group_of(row['endpoint'], row['end_master'])}"


def spare_cells(row, corners, margin):
    """Cells of the chain whose delay the worst path through it does not need."""
    fraction = 1.0
    for corner in corners:
        slack, delay = row[f"slack_{corner}"], row[f"hold_delay_{corner}"]
        if slack == "-" or float(delay) <= 0:
            return 0
        fraction = min(fraction, (float(slack) - margin) / float(delay))
    return math.floor(int(row["chain_cells"]) * max(0.0, fraction))


# ---------------------------------------------------------------- summaries
class Stage:
    def __init__(self, path, margin):
        self.name = path.stem
        self.rows, corners = read_table(path)
        for row in self.rows:
            row["class"] = path_class(row)
            row["link"] = link_of(row)
            groups = {row["start_group"], row["end_group"]}
            row["across"] = len(groups) == 2 and not groups & {"port", "-"}
        self.chains = {}
        for row in self.rows:
            self.chains.setdefault(row["chain"], dict(row, spare=spare_cells(row, corners, margin)))
        self.cells = {row["cell"] for row in self.rows}

    def rows_of(self, key):
        return self.rows if key == "all" else [row for row in self.rows if row["class"] == key]

    def chains_of(self, key):
        return [chain for chain in self.chains.values() if key in ("all", chain["class"])]


def columns(header, rows):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    text = [" ".join(f"{cell:<{widths[0]}}" if index == 0 else f"{cell:>{widths[index]}}"
                     for index, cell in enumerate(line)) for line in [header] + rows]
    return [text[0], "-" * len(text[0])] + text[1:]


def count_table(stages):
    lines = ["Hold cells by path class: cells, chains, area (um2) and cells beyond the margin", ""]
    header = ["class"]
    for stage in stages:
        header += [f"{stage.name} cells", "chains", "um2", "beyond"]
    rows = []
    for key, label in CLASSES + [("all", "all")]:
        row = [label]
        for stage in stages:
            rows_here, chains = stage.rows_of(key), stage.chains_of(key)
            row += [len(rows_here), len(chains),
                    f"{sum(float(r['area_um2']) for r in rows_here):.1f}",
                    sum(chain["spare"] for chain in chains)]
        if key != "untimed" or any(row[1::4]):
            rows.append(row)
    return lines + columns(header, rows)


def added_table(stages):
    lines = ["", "Hold cells first seen at each stage", ""]
    header = ["stage", "new"] + [key for key, _ in CLASSES[:-1]] + ["gone"]
    rows, before = [], set()
    for stage in stages:
        new = collections.Counter(row["class"] for row in stage.rows if row["cell"] not in before)
        rows.append([stage.name, sum(new.values())] + [new[key] for key, _ in CLASSES[:-1]]
                    + [len(before - stage.cells)])
        before = stage.cells
    return lines + columns(header, rows)


def stage_details(stage, top):
    lines = ["", f"== {stage.name}"]
    for key, label in CLASSES:
        rows = stage.rows_of(key)
        if not rows:
            continue
        chains = stage.chains_of(key)
        across = sum(1 for row in rows if row["across"])
        lines += ["", f"{label}: {len(rows)} cells in {len(chains)} chains, "
                      f"{sum(float(row['area_um2']) for row in rows):.1f} um2, "
                      f"{across} between two clock branches, "
                      f"{sum(chain['spare'] for chain in chains)} beyond the margin", ""]

        links = collections.defaultdict(list)
        for chain in chains:
            links[chain["link"]].append(chain)
        ranked = sorted(links.items(), key=lambda item: -sum(int(c["chain_cells"]) for c in item[1]))
        table = []
        for link, members in ranked[:top]:
            slacks = [float(c["slack_ps"]) for c in members if c["slack_ps"] != "-"]
            table.append([link, sum(int(c["chain_cells"]) for c in members), len(members),
                          f"{statistics.median(slacks):.1f}" if slacks else "-",
                          sum(c["spare"] for c in members)])
        lines += columns(["link", "cells", "chains", "median slack", "beyond margin"], table)

        ends = collections.defaultdict(list)
        for chain in chains:
            ends[chain["endpoint"]].append(chain)
        ranked = sorted(ends.items(), key=lambda item: (-sum(int(c["chain_cells"]) for c in item[1]),
                                                        item[0]))
        table = []
        for endpoint, members in ranked[:top]:
            worst = min(members, key=lambda c: float(c["slack_ps"]) if c["slack_ps"] != "-" else 1e9)
            table.append([endpoint, sum(int(c["chain_cells"]) for c in members), worst["slack_ps"],
                          worst["corner"], worst["launch_ps"], worst["required_ps"],
                          f"{worst['start_group']} -> {worst['end_group']}", worst["launch_pin"]])
        lines += [""] + columns(["endpoint", "cells", "slack", "corner", "launch", "required",
                                 "clock branches", "launched at"], table)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", type=Path,
                        help="tables of hold_cells.tcl, in stage order")
    parser.add_argument("--margin", type=float, required=True,
                        help="hold margin of the repair in ps, kept when counting spare cells")
    parser.add_argument("--top", type=int, default=5, help="links and endpoints listed per class")
    args = parser.parse_args()

    try:
        stages = [Stage(path, args.margin) for path in args.tables]
    except Unreadable as problem:
        print(f"FAIL  {problem}")
        return 1

    lines = count_table(stages) + added_table(stages)
    for stage in stages:
        lines += stage_details(stage, args.top)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
