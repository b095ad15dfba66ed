#!/usr/bin/env python3
# ============================================================================
# utilization.py : placed utilization of a level from its DEF
# ============================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import (PHYSICAL, TAP, LayoutError, component_box, inside, kit_lefs,  # noqa: E402
                           read_def, read_lef, union_area)


def measure(design, masters, sites):
    """Utilization of the level's own cells over the area where they may stand.

    A level with hardened blocks (the top) counts only the cells inside its
    placement area: its regions if the DEF has any, else the rows, less the
    blocks and the placement blockages. A level without blocks counts every
    cell over its rows.
    """
    rows = design.row_boxes(sites)
    if not rows:
        raise LayoutError("the DEF has no rows")

    blocks = []
    cells = []
    missing = set()
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            missing.add(component.master)
            continue
        if master.kind == "BLOCK":
            blocks.append(component_box(component, master))
        elif not PHYSICAL.match(component.master) or TAP.match(component.master):
            cells.append((component, master))
    if missing:
        raise LayoutError(f"masters in no LEF: {', '.join(sorted(missing))}")

    unplaced = [c.name for c, _ in cells if c.status == "UNPLACED"]
    if unplaced:
        raise LayoutError(f"{len(unplaced)} cells are not placed, {unplaced[0]} first")

    if design.regions:
        area_boxes = [box for _, boxes in design.regions.values() for box in boxes]
    else:
        area_boxes = rows
    removed = blocks + design.placement_blockages
    own_area = union_area(area_boxes, removed)
    if own_area <= 0.0:
        raise LayoutError("the level's own placement area is empty")

    own_cells = 0.0
    outside_cells = []
    for component, master in cells:
        box = component_box(component, master)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if inside(centre, area_boxes) and not inside(centre, removed):
            own_cells += master.area
        else:
            outside_cells.append(component)

    core = union_area(rows)
    return {
        "core_area_um2": core,
        "block_area_um2": union_area(blocks),
        "own_area_um2": own_area,
        "own_cell_area_um2": own_cells,
        "utilization_pct": 100.0 * own_cells / own_area,
        "cells": len(cells),
        "cells_outside": outside_cells,
        "has_blocks": bool(blocks),
    }


def main():
    parser = argparse.ArgumentParser(description="placed utilization of a level")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's (hardened blocks)")
    parser.add_argument("--min", type=float, help="lowest utilization allowed, in percent")
    parser.add_argument("--max", type=float, help="highest utilization allowed, in percent")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(kit_lefs() + args.lef)
        design = read_def(args.def_file)
        figures = measure(design, masters, sites)
    except LayoutError as error:
        print(f"utilization: FAIL: {error}")
        return 1

    where = "own regions" if figures["has_blocks"] else "core"
    print(f"utilization: {design.name}: {figures['utilization_pct']:.1f}% over the {where} "
          f"({figures['own_cell_area_um2']:.0f} of {figures['own_area_um2']:.0f} um2, {figures['cells']} cells)")
    if figures["cells_outside"]:
        print(f"utilization: {len(figures['cells_outside'])} cells stand outside the own regions")

    value = figures["utilization_pct"]
    if args.min is not None and value < args.min:
        print(f"utilization: FAIL: {value:.1f}% is below {args.min}%")
        return 1
    if args.max is not None and value > args.max:
        print(f"utilization: FAIL: {value:.1f}% is above {args.max}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
