#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in a netlist or DEF
# ============================================================================
import argparse
import collections
import re
import sys

LIMIT_PCT = 28.0

CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(SL|L|R|SRAM))\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+(\w+_ASAP7_75t_(SL|L|R|SRAM))\b", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def count(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
        if not components:
            raise ValueError(f"{path}: no COMPONENTS section")
        found = [(m.group(1), m.group(2)) for m in DEF_CELL.finditer(components.group(1))]
    else:
        found = [(m.group(1), m.group(2)) for m in CELL.finditer(text)]
    tally = collections.Counter(FLAVOURS[flavour] for name, flavour in found if not PHYSICAL.match(name))
    return tally


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of one level")
    parser.add_argument("netlist", help="gate-level Verilog or a DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share allowed, in percent")
    args = parser.parse_args()

    try:
        tally = count(args.netlist)
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL: {error}")
        return 1
    total = sum(tally.values())
    if total == 0:
        print(f"slvt_share: FAIL: no ASAP7 cell found in {args.netlist}")
        return 1

    share = 100.0 * tally["SLVT"] / total
    flavours = ", ".join(f"{name} {tally[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if tally[name])
    print(f"slvt_share: {share:.1f}% of {total} cells ({flavours}), limit {args.limit:g}%")
    if share > args.limit:
        print("slvt_share: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
