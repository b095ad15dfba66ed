#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed level against its floorplan and scan targets
# ============================================================================
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import (BUFFER, FLOP, LATCH, PHYSICAL, SCAN_FLOP, TIE, LayoutError,  # noqa: E402
                           component_box, kit_lefs, read_def, read_lef)
from utilization import measure  # noqa: E402

# ---------------------------------------------------------------- targets
TARGETS = {
    "tile": {
        "design": "ddc_tile",
        "utilization_pct": 52.0,
        "utilization_above_pct": 10.0,
        "top_layer": "M5",
        "pin_layers": {"M3", "M5"},
        "max_aspect": 1.5,
        "chains": 4,
    },
    "top": {
        "design": "ddc_top",
        "utilization_pct": 58.0,
        "utilization_above_pct": 4.0,
        "top_layer": "M7",
        "outline_ratio": (2.5, 3.5),
        "tiles": (12, 16),
        "tile_master": "ddc_tile",
        "max_channel_um": 12.0,
        "chains": 16,
    },
}

# A placed level carries the scan swap, taps and the first repair on top of the
# start value, so the measured figure may lie this far below it, and above it
# by the level's utilization_above_pct (points). The top's own regions are
# held to 62% at placement from release 1.3 on, since its placement repair
# changes only the cells of failing paths.
UTILIZATION_BELOW = 2.0

EDGE_TOLERANCE_UM = 0.5


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"{'ok  ' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1
        return ok


# ---------------------------------------------------------------- settings
def read_settings(paths):
    pattern = re.compile(r"^(?:[^#=]*?:\s*)?(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = pattern.match(line.split("#", 1)[0].rstrip())
                if found:
                    settings[found.group(1)] = found.group(2)
    return settings


def layer_index(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else None


# ---------------------------------------------------------------- pins
def pin_edge(box, die):
    distances = {
        "west": abs(box[0] - die[0]),
        "east": abs(die[2] - box[2]),
        "south": abs(box[1] - die[1]),
        "north": abs(die[3] - box[3]),
    }
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE_UM else None


def signal_pins(design):
    return [pin for pin in design.pins.values()
            if not pin.special and pin.use not in ("POWER", "GROUND")]


def expected_top_edge(name):
    if name.startswith("adc") or name == "clk":
        return "south"
    if name.startswith("jesd_"):
        return "north"
    return "west"


def check_pins(report, design, level, target):
    pins = signal_pins(design)
    if not report.check(bool(pins), f"{len(pins)} signal pins in the DEF"):
        return
    unplaced = [pin.name for pin in pins if not pin.placed or not pin.boxes]
    report.check(not unplaced, "every signal pin is placed"
                 + (f" ({len(unplaced)} are not, {unplaced[0]} first)" if unplaced else ""))

    wrong_side = []
    for pin in pins:
        if not pin.boxes:
            continue
        want = "north" if level == "tile" else expected_top_edge(pin.name)
        edges = {pin_edge(box, design.die) for _, box in pin.boxes}
        if edges != {want}:
            wrong_side.append(f"{pin.name} on {'/'.join(sorted(str(e) for e in edges))}, not {want}")
    where = "the spine edge (north)" if level == "tile" else "their edges (ADC and clk south, JESD north, rest west)"
    report.check(not wrong_side, f"signal pins on {where}"
                 + (f" ({len(wrong_side)} wrong: {wrong_side[0]} first)" if wrong_side else ""))

    top = layer_index(target["top_layer"])
    high = sorted({layer for pin in pins for layer in pin.layers if (layer_index(layer) or 99) > top})
    report.check(not high, f"no signal pin above {target['top_layer']}" + (f" (found {', '.join(high)})" if high else ""))
    if "pin_layers" in target:
        other = sorted({layer for pin in pins for layer in pin.layers} - target["pin_layers"])
        report.check(not other, f"pins only on {' and '.join(sorted(target['pin_layers']))}"
                     + (f" (found {', '.join(other)})" if other else ""))


# ---------------------------------------------------------------- outline and tiles
def check_outline(report, design, level, target):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    if level == "tile":
        aspect = max(width, height) / min(width, height)
        report.check(aspect <= target["max_aspect"],
                     f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.2f} (at most {target['max_aspect']})")
    else:
        low, high = target["outline_ratio"]
        ratio = width / height
        report.check(low <= ratio <= high, f"outline {width:.1f} x {height:.1f} um, ratio {ratio:.2f} ({low} to {high})")


def check_tiles(report, design, masters, target):
    name = target["tile_master"]
    master = masters.get(name)
    tiles = [c for c in design.components.values() if c.master == name]
    low, high = target["tiles"]
    if not report.check(low <= len(tiles) <= high, f"{len(tiles)} tiles placed ({low} to {high})"):
        return
    if not report.check(master is not None and master.width > 0, f"LEF of {name} read"):
        return
    unplaced = [t.name for t in tiles if t.status not in ("PLACED", "FIXED")]
    report.check(not unplaced, "every tile is placed" + (f" ({unplaced[0]} is not)" if unplaced else ""))

    boxes = {t.name: component_box(t, master) for t in tiles}
    lowest = min(t.y for t in tiles)
    highest = max(t.y for t in tiles)
    middle = (lowest + highest) / 2
    south = sorted((t for t in tiles if highest > lowest and t.y < middle), key=lambda t: t.x)
    north = sorted((t for t in tiles if t not in south), key=lambda t: t.x)
    count = len(tiles)
    report.check(sorted((len(south), len(north))) == sorted((count // 2, math.ceil(count / 2))),
                 f"two rows of {len(south)} (south) and {len(north)} (north)")

    wrong = [f"{t.name} {t.orient}" for t in south if t.orient != "N"]
    wrong += [f"{t.name} {t.orient}" for t in north if t.orient != "FS"]
    report.check(not wrong, "south row R0 (N), north row MX (FS)" + (f": {', '.join(wrong[:3])}" if wrong else ""))

    limit = target["max_channel_um"]
    widest = 0.0
    for row in (south, north):
        for left, right in zip(row, row[1:]):
            widest = max(widest, boxes[right.name][0] - boxes[left.name][2])
    report.check(widest <= limit, f"channels between tiles in a row at most {limit:g} um (widest {widest:.2f})")
    if south and north:
        spine = min(boxes[t.name][1] for t in north) - max(boxes[t.name][3] for t in south)
        report.check(0 < spine <= limit, f"spine between the rows {spine:.2f} um (at most {limit:g})")


# ---------------------------------------------------------------- utilization and keep-outs
def check_utilization(report, design, masters, sites, level, target):
    try:
        figures = measure(design, masters, sites)
    except LayoutError as error:
        report.check(False, f"utilization: {error}")
        return
    start = target["utilization_pct"]
    value = figures["utilization_pct"]
    where = "own regions" if level == "top" else "core"
    above = target["utilization_above_pct"]
    report.check(start - UTILIZATION_BELOW <= value <= start + above,
                 f"utilization {value:.1f}% over the {where}, start value {start:g}% "
                 f"(allowed {start - UTILIZATION_BELOW:g} to {start + above:g})")

    if level == "top":
        report.check(bool(design.placement_blockages or design.regions),
                     f"{len(design.placement_blockages)} placement blockages and {len(design.regions)} regions "
                     "keep the top's logic out of the channels")
        outside = [c for c in figures["cells_outside"] if not PHYSICAL.match(c.master)]
        logic = [c for c in outside if not (BUFFER.match(c.master) or TIE.match(c.master))]
        report.check(not logic, f"only buffers and inverters outside the own regions ({len(outside)} there"
                     + (f", {len(logic)} others, {logic[0].name} ({logic[0].master}) first)" if logic else ")"))


# ---------------------------------------------------------------- settings
def check_settings(report, settings, level, target):
    def value(key):
        if key not in settings:
            report.check(False, f"setting {key} is in the flow's settings")
            return None
        return settings[key]

    utilization = value("CORE_UTILIZATION")
    if utilization is not None:
        number = float(utilization)
        number = number * 100 if number <= 1 else number
        report.check(abs(number - target["utilization_pct"]) < 0.01,
                     f"start utilization {number:g}% (target {target['utilization_pct']:g}%)")
    top_layer = value("MAX_ROUTING_LAYER")
    if top_layer is not None:
        report.check(top_layer == target["top_layer"], f"routing up to {top_layer} (target {target['top_layer']})")
    bottom_layer = value("MIN_ROUTING_LAYER")
    if bottom_layer is not None:
        report.check((layer_index(bottom_layer) or 0) >= 1 and (layer_index(bottom_layer) or 99) <= 2,
                     f"routing from {bottom_layer}")
    chains = value("SCAN_CHAINS")
    if chains is not None:
        report.check(chains.isdigit() and int(chains) == target["chains"],
                     f"{chains} scan chains set (target {target['chains']})")
    if level == "tile":
        aspect = value("CORE_ASPECT_RATIO")
        if aspect is not None:
            ratio = float(aspect)
            ratio = max(ratio, 1 / ratio)
            report.check(ratio <= target["max_aspect"], f"core aspect {aspect} (at most {target['max_aspect']})")
        edge = value("PIN_EDGE")
        if edge is not None:
            report.check(edge == "north", f"pin edge {edge} (north, toward the spine in R0)")
        layers = value("PIN_LAYERS")
        if layers is not None:
            report.check(set(layers.split()) <= target["pin_layers"], f"pin layers {layers}")


# ---------------------------------------------------------------- scan chains
def net_index(design):
    """Each (instance, pin) or ('PIN', port) to its net."""
    index = {}
    for net, connections in design.nets.items():
        for connection in connections:
            index[connection] = net
    return index


def direction_of(design, masters, instance, pin):
    if instance == "PIN":
        port = design.pins.get(pin)
        return "OUTPUT" if port is None else ("INPUT" if port.direction == "OUTPUT" else "OUTPUT")
    component = design.components.get(instance)
    if component is None:
        return ""
    master = masters.get(component.master)
    return master.pins.get(re.sub(r"\[\d+\]$", "", pin), master.pins.get(pin, "")) if master else ""


def trace_chain(design, masters, nets_of, start, tile_master):
    """Follow scan_in[N] to scan_out[M] through flops, tiles, buffers and lockup latches."""
    visited_flops = []
    tiles = 0
    net = nets_of.get(("PIN", start))
    seen_nets = set()
    while True:
        if net is None:
            return visited_flops, tiles, None, "not connected"
        # breadth-first through buffers, inverters and lockup latches, to the next scan element
        frontier = [net]
        found = []
        while frontier:
            current = frontier.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            for instance, pin in design.nets.get(current, []):
                if direction_of(design, masters, instance, pin) != "INPUT":
                    continue
                if instance == "PIN":
                    found.append(("port", pin, None))
                    continue
                component = design.components[instance]
                master = component.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, component))
                elif master == tile_master and pin.startswith("scan_in"):
                    found.append(("tile", instance, pin))
                elif (BUFFER.match(master) and pin == "A") or (LATCH.match(master) and pin == "D"):
                    output = "Y" if BUFFER.match(master) else "Q"
                    following = nets_of.get((instance, output))
                    if following is not None:
                        frontier.append(following)
        elements = [f for f in found if f[0] != "port" or f[1].startswith("scan_out")]
        if not elements:
            return visited_flops, tiles, None, f"ends at net {net} with no scan element"
        if len(elements) > 1:
            return visited_flops, tiles, None, f"forks at net {net} into {len(elements)} scan elements"
        kind, name, detail = elements[0]
        if kind == "port":
            return visited_flops, tiles, name, ""
        if kind == "tile":
            tiles += 1
            net = nets_of.get((name, detail.replace("scan_in", "scan_out")))
            continue
        visited_flops.append(name)
        master = masters[detail.master]
        outputs = [p for p in ("QN", "Q") if p in master.pins and (name, p) in nets_of]
        net = nets_of.get((name, outputs[0])) if outputs else None


def check_chains(report, design, masters, target, unstitched_ok):
    flops = [c for c in design.components.values() if FLOP.match(c.master)]
    scan = [c for c in flops if SCAN_FLOP.match(c.master)]
    plain = [c for c in flops if not SCAN_FLOP.match(c.master)]
    if not report.check(bool(flops), f"{len(flops)} flip-flops in the DEF"):
        return
    report.check(not plain, f"full scan: {len(scan)} scan flops, {len(plain)} plain"
                 + (f" ({plain[0].name} {plain[0].master} first)" if plain else ""))
    if not design.nets:
        report.check(False, "the DEF has a NETS section to trace the chains in")
        return

    nets_of = net_index(design)
    count = target["chains"]
    starts = [f"scan_in[{i}]" for i in range(count)]
    missing = [s for s in starts if s not in design.pins]
    if not report.check(not missing, f"{count} scan_in ports" + (f" ({missing[0]} missing)" if missing else "")):
        return

    stitched = [s for s in starts if nets_of.get(("PIN", s)) and len(design.nets[nets_of[("PIN", s)]]) > 1]
    if not stitched and unstitched_ok:
        print(f"note  scan chains are not stitched yet: {len(scan)} scan flops wait for the stitch")
        return

    on_chain = set()
    lengths = []
    tile_master = target.get("tile_master", "")
    for index, start in enumerate(starts):
        flops_on, tiles, end, problem = trace_chain(design, masters, nets_of, start, tile_master)
        on_chain.update(flops_on)
        lengths.append(len(flops_on))
        want = f"scan_out[{index}]"
        through = f" and {tiles} tile chains" if tiles else ""
        report.check(not problem and end == want,
                     f"chain {index}: {start} to {end or '?'}, {len(flops_on)} flops{through}"
                     + (f" ({problem})" if problem else "" if end == want else f" (should end at {want})"))
    left = [c.name for c in scan if c.name not in on_chain]
    report.check(not left, f"every scan flop is on a chain" + (f" ({len(left)} are not, {left[0]} first)" if left else ""))
    # At the top the tiles' own chains make up most of each chain, so only the
    # tile is held to balanced lengths.
    if lengths and min(lengths) > 0 and not tile_master:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check(spread <= 0.1, f"chain lengths {min(lengths)} to {max(lengths)} flops, within 10%")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="a placed DEF against the floorplan and scan targets")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's (the tile, at the top)")
    parser.add_argument("--settings", action="append", default=[], help="the flow's settings of the level (make)")
    parser.add_argument("--unstitched-ok", action="store_true", help="accept a DEF from before the scan stitch")
    args = parser.parse_args()

    target = TARGETS[args.level]
    report = Report()
    try:
        masters, sites = read_lef(kit_lefs() + args.lef)
        design = read_def(args.def_file)
        settings = read_settings(args.settings)
    except (LayoutError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("check_floorplan: FAIL")
        return 1

    print(f"check_floorplan: {args.level} {design.name} from {args.def_file}")
    report.check(design.name == target["design"], f"design {design.name} (expected {target['design']})")
    report.check(bool(args.settings), "flow settings given")
    check_settings(report, settings, args.level, target)
    check_outline(report, design, args.level, target)
    check_utilization(report, design, masters, sites, args.level, target)
    if args.level == "top":
        check_tiles(report, design, masters, target)
    else:
        blocks = [c.name for c in design.components.values()
                  if masters.get(c.master) is not None and masters[c.master].kind == "BLOCK"]
        report.check(not blocks, "no macros in the tile" + (f" ({blocks[0]})" if blocks else ""))
    check_pins(report, design, args.level, target)
    high = sorted(layer for layer in design.routed_layers
                  if (layer_index(layer) or 99) > layer_index(target["top_layer"]))
    report.check(not high, f"no routed wire above {target['top_layer']}" + (f" ({', '.join(high)})" if high else ""))
    check_chains(report, design, masters, target, args.unstitched_ok)

    print(f"check_floorplan: {'PASS' if report.failures == 0 else f'FAIL ({report.failures})'}")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
