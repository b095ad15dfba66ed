#!/usr/bin/env python3
# ============================================================================
# pins.py : pin order and places along the level's edges
# ============================================================================
import argparse
import json
import re
import sys

TRACK = {"M3": (0.009, 0.036), "M5": (0.012, 0.048), "M4": (0.012, 0.048),
         "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
WIDTH = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_DEPTH = 0.4
END_ROOM = 1.0

# Tile pins along the spine edge, west to east, in the order in which the
# data crosses it: samples in, control, the clock at the middle, settings,
# then the filtered words out.
TILE_WEST = [r"adc_data\[(\d+)\]", r"adc_valid", r"scan_in\[(\d+)\]", r"scan_en",
             r"rst_n", r"run_en", r"nco_sync"]
TILE_MIDDLE = [r"clk"]
TILE_EAST = [r"cfg_wr", r"cfg_addr", r"cfg_data\[(\d+)\]", r"out_data\[(\d+)\]",
             r"out_valid", r"scan_out\[(\d+)\]"]


def ordered(names, patterns):
    """Names that match the patterns, pattern by pattern, buses by bit."""
    result = []
    for pattern in patterns:
        regex = re.compile(pattern + "$")
        found = [(regex.match(name), name) for name in names]
        found = [(int(m.group(1)) if m.groups() else 0, name) for m, name in found if m]
        result += [name for _, name in sorted(found)]
    return result


def snap_track(x, layer):
    offset, pitch = TRACK[layer]
    return round(offset + round((x - offset) / pitch) * pitch, 4)


def clear_of(spot, depth_span, edge, layer, blocked):
    """No supply shape on the layer within reach of a pin at spot."""
    half = WIDTH[layer] / 2 + 0.05
    for x_low, x_high, y_low, y_high in blocked.get(layer, []):
        along, across = ((y_low, y_high), (x_low, x_high)) if edge == "west" else \
                        ((x_low, x_high), (y_low, y_high))
        if across[1] + 0.1 < depth_span[0] or across[0] - 0.1 > depth_span[1]:
            continue
        if not (spot + half <= along[0] or spot - half >= along[1]):
            return False
    return True


def spread(names, low, high):
    if not names:
        return []
    step = (high - low) / len(names)
    return [(name, low + step * (index + 0.5)) for index, name in enumerate(names)]


def choose_layer(place, depth_span, edge, index, layers, blocked):
    """Alternate the pin layers; take the other one where a strap is in the way."""
    first = layers[index % len(layers)]
    for layer in [first] + [other for other in layers if other != first]:
        spot = snap_track(place, layer)
        if clear_of(spot, depth_span, edge, layer, blocked):
            return layer, spot
    raise SystemExit(f"pins.py: no free track near {place:.3f} on the {edge} edge")


def edge_commands(places, edge, die, layers, blocked):
    """place_pin commands for (name, place along the edge) on one edge."""
    lines = []
    border = {"north": die[3], "south": die[1], "west": die[0]}[edge]
    depth_span = (border - PIN_DEPTH, border) if edge == "north" else (border, border + PIN_DEPTH)
    for index, (name, place) in enumerate(places):
        layer, spot = choose_layer(place, depth_span, edge, index, layers, blocked)
        location = f"{border} {spot}" if edge == "west" else f"{spot} {border}"
        size = f"{PIN_DEPTH} {WIDTH[layer]}" if edge == "west" else f"{WIDTH[layer]} {PIN_DEPTH}"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{location}}} -pin_size {{{size}}} -force_to_die_boundary")
    return lines


# Top pins on the west edge, outwards from spine height: the write side and
# the AXI clock to the north, control and the read side to the south.
WEST_NORTH = [r"axi_aclk", r"axi_aresetn", r"s_axi_awaddr\[(\d+)\]", r"s_axi_awprot\[(\d+)\]",
              r"s_axi_awvalid", r"s_axi_awready", r"s_axi_wdata\[(\d+)\]", r"s_axi_wstrb\[(\d+)\]",
              r"s_axi_wvalid", r"s_axi_wready", r"s_axi_bresp\[(\d+)\]", r"s_axi_bvalid",
              r"s_axi_bready", r"scan_in\[(\d+)\]"]
WEST_SOUTH = [r"rst_n", r"run_en", r"nco_sync", r"scan_en", r"s_axi_araddr\[(\d+)\]",
              r"s_axi_arprot\[(\d+)\]", r"s_axi_arvalid", r"s_axi_arready",
              r"s_axi_rdata\[(\d+)\]", r"s_axi_rresp\[(\d+)\]", r"s_axi_rvalid",
              r"s_axi_rready", r"scan_out\[(\d+)\]"]
ADC = [rf"adc{n}_{field}" for n in range(4) for field in (r"data\[(\d+)\]", "valid")]
WEST_PITCH = 0.5
ADC_PITCH = 0.4

# The core clock enters between the ADC buses, where the converters' clock
# divider lies, so that its trunk starts at the array's middle.
CLOCK_GAP = 4.0


def top_pins(names, plan, layers, blocked):
    die = plan["die"]
    vertical = [layer for layer in layers if layer in ("M3", "M5", "M7")]
    horizontal = [layer for layer in layers if layer in ("M4", "M6")]
    lines = []

    # west edge, at spine height
    spine = plan["spine_y"]
    up = ordered(names, WEST_NORTH)
    down = ordered(names, WEST_SOUTH)
    places = [(name, spine + WEST_PITCH * (index + 0.5)) for index, name in enumerate(up)]
    places += [(name, spine - WEST_PITCH * (index + 0.5)) for index, name in enumerate(down)]
    lines += edge_commands(places, "west", die, horizontal, blocked)
    used = set(up + down)

    # ADC buses in the middle of the south edge, under the spine centre, with
    # the clock between the second and third bus
    middle = plan["array_middle"]
    adc = ordered(names, ADC)
    half = len(adc) // 2
    start = middle - CLOCK_GAP / 2 - ADC_PITCH * half
    places = [(name, start + ADC_PITCH * (index + 0.5)) for index, name in enumerate(adc[:half])]
    start = middle + CLOCK_GAP / 2
    places += [(name, start + ADC_PITCH * (index + 0.5)) for index, name in enumerate(adc[half:])]
    lines += edge_commands(places, "south", die, vertical, blocked)
    lines += edge_commands([("clk", middle)], "south", die, ["M7", "M5"], blocked)
    used |= set(adc) | {"clk"}

    # JESD words of each column's two tiles above that column
    width = plan["tile_size"][0]
    for column in range(plan["columns"]):
        tiles = sorted(t["index"] for t in plan["placements"] if t["column"] == column)
        x = next(t["x"] for t in plan["placements"] if t["column"] == column)
        words = []
        for tile in tiles:
            words += [f"jesd_data[{32 * tile + bit}]" for bit in range(32)] + [f"jesd_valid[{tile}]"]
        lines += edge_commands(spread(words, x + END_ROOM, x + width - END_ROOM), "north", die,
                               vertical, blocked)
        used |= set(words)

    missing = [name for name in names if name not in used]
    if missing:
        raise SystemExit(f"pins.py: no place for {' '.join(missing)}")
    return lines


def tile_pins(names, plan, layers, blocked, edge):
    die = plan["die"]
    middle = (die[0] + die[2]) / 2
    west = ordered(names, TILE_WEST)
    east = ordered(names, TILE_EAST)
    clock = ordered(names, TILE_MIDDLE)
    placed = set(west + east + clock)
    missing = [name for name in names if name not in placed]
    if missing:
        raise SystemExit(f"pins.py: no place for {' '.join(missing)}")

    places = spread(west, die[0] + END_ROOM, middle - 0.5)
    places += [(name, middle) for name in clock]
    places += spread(east, middle + 0.5, die[2] - END_ROOM)
    return edge_commands(places, edge, die, layers, blocked)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--plan", required=True, help="outline JSON of floorplan.py")
    parser.add_argument("--ports", required=True, help="port names, one a line")
    parser.add_argument("--straps", help="layer and box of each supply shape")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--edge", default="north")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.ports) as handle:
        names = [line.strip() for line in handle if line.strip()]
    blocked = {}
    if args.straps:
        with open(args.straps) as handle:
            for line in handle:
                layer, *box = line.split()
                blocked.setdefault(layer, []).append(tuple(float(edge) for edge in box))

    if args.level == "tile":
        lines = tile_pins(names, plan, args.layers, blocked, args.edge)
    else:
        lines = top_pins(names, plan, args.layers, blocked)

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins.py: {len(lines)} pins placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
