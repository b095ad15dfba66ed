#!/usr/bin/env python3
# ============================================================================
# vt_share.py : cell count and threshold-voltage share
# ============================================================================
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*-?\s*(\S+?_ASAP7_75t_(L|SL|R|SRAM))\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOUR = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def masters(path):
    """Masters of the standard cells in a Verilog netlist or a DEF."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        pattern = re.compile(r"^\s*-\s+\S+\s+(\S+_ASAP7_75t_(L|SL|R|SRAM))\b", re.M)
        return [m.groups() for m in pattern.finditer(text[start:end])]
    return [m.groups() for m in (CELL.match(line) for line in text.splitlines()) if m]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--cap", type=float, default=0.28)
    parser.add_argument("--report")
    args = parser.parse_args()

    counts = collections.Counter()
    logic = 0
    for master, flavour in masters(args.design):
        if master.startswith(PHYSICAL):
            counts["physical"] += 1
            continue
        counts[FLAVOUR[flavour]] += 1
        logic += 1

    share = counts["SLVT"] / logic if logic else 0.0
    lines = [f"design        {args.design}",
             f"cells         {logic}",
             f"physical      {counts['physical']}"]
    lines += [f"{name:<13s} {counts[name]:<8d} {counts[name] / max(logic, 1):.3f}"
              for name in ("LVT", "SLVT", "RVT")]
    lines += [f"slvt_share    {share:.4f}",
              f"slvt_cap      {args.cap:.4f}",
              f"verdict       {'over' if share > args.cap else 'within'}"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if share > args.cap else 0


if __name__ == "__main__":
    sys.exit(main())
