#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline, tile array and regions of a level
# ============================================================================
import argparse
import json
import math
import os
import re
import sys

ROW = 0.27
SITE = 0.054

# Plain flops become their scan twins after the floorplan, so the outline is
# sized for the twin.
SCAN_TWIN = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def snap(value, grid, up=True):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def netlist_cells(netlist):
    """Instances of the netlist as (master, name), names without escapes."""
    pattern = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")
    cells = []
    with open(netlist) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire"):
                cells.append(found.groups())
    return cells


def cell_area(master, sizes):
    """Area of a standard cell, with a flop taken as its scan twin."""
    for plain, twin in SCAN_TWIN.items():
        if master.startswith(plain):
            master = master.replace(plain, twin, 1)
    width, height = sizes[master]
    return width * height


def netlist_area(netlist, sizes):
    cells = [master for master, _ in netlist_cells(netlist) if "_ASAP7_75t_" in master]
    return sum(cell_area(master, sizes) for master in cells), len(cells)


# ---------------------------------------------------------------- tile
def tile_outline(args, sizes):
    area, count = netlist_area(args.netlist, sizes)
    core = area / args.utilization
    width = snap(math.sqrt(core / args.aspect), SITE)
    rows = math.ceil(core / width / ROW)
    rows += rows % 2
    height = round(rows * ROW, 4)
    margin = args.margin
    die = [0.0, 0.0, round(width + 2 * margin, 4), round(height + 2 * margin, 4)]
    return {
        "level": "tile",
        "cells": count,
        "cell_area_um2": round(area, 2),
        "utilization": round(area / (width * height), 4),
        "die": die,
        "core": [margin, margin, round(margin + width, 4), round(margin + height, 4)],
    }


def write_tile(plan, path):
    die, core = plan["die"], plan["core"]
    with open(path, "w") as handle:
        handle.write("# outline from the synthesized cell area\n")
        handle.write(f"initialize_floorplan -site $::env(SITE) "
                     f"-die_area {{{' '.join(map(str, die))}}} "
                     f"-core_area {{{' '.join(map(str, core))}}}\n")


# ---------------------------------------------------------------- top
# Regions of the top's own logic, each sized for its cells at the region
# utilization. Cells that no pattern names go with the spine.
GROUPS = {
    "west":  [r"^u_axi_slave\.", r"^u_register_file\."],
    "adc":   [r"^u_ingress\."],
    "north": [r"^g_tile\[\d+\]\.u_egress\."],
    "spine": [r"^u_control\.", r"^u_config_", r"^u_broadcast_",
              r"^g_tile\[\d+\]\.u_source_select\."],
}
TILE_NAME = re.compile(r"^g_tile\[(\d+)\]\.u_tile$")
WEST_BLOCK_HEIGHT = 80.0
ADC_CLUSTER_WIDTH = 96.0
STRIP_GAP = 1.08
MESH_PITCH = 10.8

# Tile origins lie on a common multiple of the M3 and M5 pitches and the
# site width, so that the tile pins stay on the top's tracks.
TRACK_GRID = 0.432


def group_of(name):
    for group, patterns in GROUPS.items():
        if any(re.match(pattern, name) for pattern in patterns):
            return group
    return "spine"


def rows_for(area, length, utilization):
    return max(2, math.ceil(area / utilization / length / ROW))


def free_rectangles(core, taken):
    """Core area left over by the taken rectangles, as few rectangles."""
    xs = sorted({core[0], core[2]} | {v for r in taken for v in (r[0], r[2])})
    ys = sorted({core[1], core[3]} | {v for r in taken for v in (r[1], r[3])})

    def covered(x, y):
        return any(r[0] <= x < r[2] and r[1] <= y < r[3] for r in taken)

    spans = []
    for y_low, y_high in zip(ys, ys[1:]):
        row = []
        for x_low, x_high in zip(xs, xs[1:]):
            if covered((x_low + x_high) / 2, (y_low + y_high) / 2):
                continue
            if row and abs(row[-1][2] - x_low) < 1e-6:
                row[-1][2] = x_high
            else:
                row.append([x_low, y_low, x_high, y_high])
        for span in row:
            above = next((r for r in spans if abs(r[3] - y_low) < 1e-6
                          and abs(r[0] - span[0]) < 1e-6 and abs(r[2] - span[2]) < 1e-6), None)
            if above:
                above[3] = y_high
            else:
                spans.append(span)
    return [[round(v, 4) for v in r] for r in spans
            if r[2] - r[0] > 0.3 and r[3] - r[1] > 0.3]


def top_plan(args, sizes):
    tile_width, tile_height = sizes["ddc_tile"]
    cells = netlist_cells(args.netlist)
    tiles = sorted(int(TILE_NAME.match(name).group(1))
                   for master, name in cells if master == "ddc_tile")
    count = len(tiles)
    columns = (count + 1) // 2

    areas = dict.fromkeys(GROUPS, 0.0)
    own = 0
    for master, name in cells:
        if "_ASAP7_75t_" in master:
            areas[group_of(name)] += cell_area(master, sizes)
            own += 1

    utilization = args.utilization
    channel = float(os.environ.get("CHANNEL_WIDTH", 8))
    spine = float(os.environ.get("SPINE_HEIGHT", 12))
    margin = args.margin

    # West block, centred on the spine, beside the tile array
    west_width = snap(areas["west"] / utilization / WEST_BLOCK_HEIGHT, SITE)
    array_x = snap(margin + west_width + channel, TRACK_GRID)
    array_width = columns * tile_width + (columns - 1) * channel
    array_end = array_x + array_width

    # North band and ADC cluster, in strips of one height at both edges that
    # also hold a pair of M8 straps over their centres.
    strap_width = float(os.environ.get("STRAP_WIDTH", 1.6))
    strap_spacing = float(os.environ.get("STRAP_SPACING", 0.8))
    pair = 2 * strap_width + strap_spacing
    north_rows = rows_for(areas["north"], array_width, utilization)
    adc_rows = rows_for(areas["adc"], ADC_CLUSTER_WIDTH, utilization)
    strip = max(north_rows, adc_rows, math.ceil((pair + 0.8) / ROW)) * ROW

    south_y = snap(margin + strip + STRIP_GAP, ROW)
    north_y = round(south_y + tile_height + spine, 4)
    top_y = snap(north_y + tile_height + STRIP_GAP, ROW)
    die = [0.0, 0.0, round(snap(array_end, SITE) + margin, 4), round(top_y + strip + margin, 4)]
    core = [margin, margin, round(die[2] - margin, 4), round(die[3] - margin, 4)]
    spine_y = round(south_y + tile_height + spine / 2, 4)
    array_middle = round(array_x + array_width / 2, 4)

    # Spine band along the middle of the spine
    spine_rows = rows_for(areas["spine"], array_end - core[0], utilization)
    band = spine_rows * ROW
    if band > spine - 2 * ROW:
        raise SystemExit(f"floorplan.py: spine band of {band:.2f} um does not fit the spine")
    band_y = snap(spine_y - band / 2, ROW, up=False)

    # As the RTL numbers them: tile i in column i/2, in the north row for odd i
    placements = []
    for index in tiles:
        column, north = index // 2, index % 2
        x = round(array_x + column * (tile_width + channel), 4)
        placements.append({"name": f"g_tile[{index}].u_tile", "index": index, "column": column,
                            "x": x, "y": north_y if north else south_y,
                            "orientation": "MX" if north else "R0"})

    south_middle = core[1] + strip / 2
    north_middle = core[3] - strip / 2
    adc_y = snap(south_middle - adc_rows * ROW / 2, ROW, up=False)
    north_band_y = snap(north_middle - north_rows * ROW / 2, ROW, up=False)
    regions = {
        "west": [core[0], snap(spine_y - WEST_BLOCK_HEIGHT / 2, ROW),
                 round(core[0] + west_width, 4), snap(spine_y + WEST_BLOCK_HEIGHT / 2, ROW)],
        "spine": [core[0], band_y, round(array_end, 4), round(band_y + band, 4)],
        "adc": [snap(array_middle - ADC_CLUSTER_WIDTH / 2, SITE), adc_y,
                snap(array_middle + ADC_CLUSTER_WIDTH / 2, SITE), round(adc_y + adc_rows * ROW, 4)],
        "north": [array_x, north_band_y, round(array_end, 4), round(north_band_y + north_rows * ROW, 4)],
    }

    # The west block and the spine band meet at the spine, where the band
    # starts at the block's east edge.
    regions["spine"][0] = regions["west"][2]

    # M8 pairs over both strips and the spine, evenly between them
    half = spine_y - south_middle
    mesh_pitch = round(half / round(half / MESH_PITCH), 4)
    mesh_offset = round(south_middle - core[1] - pair / 2, 4)

    # Vertical channels between the tiles of a row stay open for buffers and
    # repeaters, which belong to no region.
    channels = []
    for column in range(columns - 1):
        x = round(array_x + column * (tile_width + channel) + tile_width, 4)
        for row_y in (south_y, north_y):
            channels.append([x, row_y, round(x + channel, 4), round(row_y + tile_height, 4)])

    taken = list(regions.values()) + channels
    taken += [[t["x"], t["y"], round(t["x"] + tile_width, 4), round(t["y"] + tile_height, 4)]
              for t in placements]

    return {
        "level": "top",
        "cells": own,
        "tiles": count,
        "columns": columns,
        "cell_area_um2": round(sum(areas.values()), 2),
        "group_area_um2": {group: round(area, 2) for group, area in areas.items()},
        "die": die,
        "core": core,
        "tile_size": [tile_width, tile_height],
        "spine_y": spine_y,
        "mesh_pitch": mesh_pitch,
        "mesh_offset": mesh_offset,
        "array_middle": array_middle,
        "placements": placements,
        "regions": regions,
        "group_patterns": {group: GROUPS[group] for group in GROUPS},
        "channels": channels,
        "blockages": free_rectangles(core, taken),
        "region_utilization": {group: round(areas[group] / ((r[2] - r[0]) * (r[3] - r[1])), 3)
                               for group, r in regions.items()},
    }


def write_top(plan, path):
    die, core = plan["die"], plan["core"]
    with open(path, "w") as handle:
        handle.write("# outline from the tile array, the strips and the west block\n")
        handle.write(f"initialize_floorplan -site $::env(SITE) "
                     f"-die_area {{{' '.join(map(str, die))}}} "
                     f"-core_area {{{' '.join(map(str, core))}}}\n")

    lines = ["# M8 mesh rows, read by the power grid script",
             f"set mesh_offset {plan['mesh_offset']}",
             f"set mesh_pitch {plan['mesh_pitch']}",
             "",
             "# tiles: south row R0, north row MX, pins facing the spine"]
    for tile in plan["placements"]:
        lines.append(f"place_macro -macro_name {{{tile['name']}}} -location {{{tile['x']} {tile['y']}}} "
                     f"-orientation {tile['orientation']} -exact")
    lines.append("")
    lines.append("# regions of the top's own cells")
    for group, box in plan["regions"].items():
        patterns = " ".join(f"{{{p}}}" for p in plan["group_patterns"][group])
        lines.append(f"fence {group} {{{' '.join(map(str, box))}}} {{{patterns}}}")
    lines.append("fence_rest spine")
    lines.append("")
    lines.append("# soft blockages over the spine and strips outside the regions")
    for box in plan["blockages"]:
        lines.append(f"create_blockage -soft -region {{{' '.join(map(str, box))}}}")
    with open(os.path.join(os.path.dirname(path), "macros.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, default=1.0)
    parser.add_argument("--margin", type=float, default=0.54)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    if args.level == "tile":
        plan = tile_outline(args, sizes)
        write_tile(plan, args.tcl)
    else:
        plan = top_plan(args, sizes)
        write_top(plan, args.tcl)

    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=2)
    print(json.dumps({key: plan[key] for key in ("cells", "cell_area_um2", "die")
                      + (("region_utilization",) if args.level == "top" else ())}))
    return 0


if __name__ == "__main__":
    sys.exit(main())
