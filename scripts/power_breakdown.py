#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power of a level by unit and class
# ============================================================================
import argparse
import collections
import json
import os
import re
import sys

from scan_shift import CheckError, read_liberty, read_netlist

MILLIWATT = 1e3
TOLERANCE_PCT = 0.1
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ("internal", "switching", "leakage", "total")

# ---------------------------------------------------------------- units
# Rows by instance name, first match wins. The units of the RTL come first,
# then the cells that the layout and the ECO add outside them. The top's
# tree names the buffer behind each clock gate clock_gate_UNIT, and that
# buffer is a tree buffer like the others.
UNITS = {
    "ddc_tile": [
        ("NCO and its table", r"u_nco\."),
        ("mixer", r"u_mixer\."),
        ("HB1", r"u_hb1_[iq]\."),
        ("HB2", r"u_hb2_[iq]\."),
        ("HB3", r"u_hb3_[iq]\."),
        ("tile control and run gates", r"u_ctrl\.|u_(front|rail_[iq])_gate\."),
        ("input and output registers", r"(samples|out_[iq])\["),
    ],
    "ddc_top": [
        ("ADC ingress and broadcast", r"u_ingress\.|u_broadcast_(west|east)\."),
        ("source selects", r"g_tile\[\d+\]\.u_source_select\."),
        ("register file, AXI slave, config bus", r"u_register_file\.|u_axi_slave\.|u_config_(west|east)\."),
        ("control tree", r"u_control\.|u_channel_stop\."),
        ("egress", r"g_tile\[\d+\]\.u_egress\."),
    ],
}
OUTSIDE = [
    ("clock tree", r"clkbuf_|clock_(trunk|spine|tap|registers|north|south|axi|pad|gate_)"),
    ("hold buffers", r"hold\d+$"),
    ("repair buffers", r"(rebuffer|load_slew|max_length|split|wire|max_cap)\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("scan buffers and lockup latches", r"scan_out_\d+_drive$|eco_scan_\d+$|scan_lockup_\d+_\d+$"),
]
BUFFER_ROWS = ("repair buffers", "port buffers", "scan buffers and lockup latches")
MACROS = "tiles"
PHYSICAL = "fill, decap and tap"
UNATTRIBUTED = "logic reaching no register"

# Synthesis and the ECO's patch name their gates by number. Such a gate is
# given to the units of the registers and clock gates that its output cone
# reaches, split by their count, or else to those of its input cone.
LOGIC = re.compile(r"^(_\d+_|eco_cell_\d+|remap\d+)$")
HOLD = re.compile(r"^hold\d+$")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


# ============================================================================
# Inputs
# ============================================================================
def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CheckError(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not all(NUMBER.match(text) for text in fields[2:]):
                raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
            name, cell = fields[:2]
            values = [float(text) for text in fields[2:]]
            if name in rows:
                raise CheckError(f"{path}:{number}: {name} is listed twice")
            if min(values) < 0:
                raise CheckError(f"{path}:{number}: negative power for {name}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-12):
                raise CheckError(f"{path}:{number}: {name} totals {values[3]:g} W, "
                                 f"its parts {sum(values[:3]):g} W")
            rows[name] = (cell, values)
    if not rows:
        raise CheckError(f"{path} lists no instance")
    return rows


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot parse component '{statement.strip()[:60]}'")
        components[words[1].replace("\\", "")] = words[2]
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components, header says {section.group(1)}")
    return components


def read_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    wanted = ["power_mw"] + [f"{name}_power_mw" for name in
                             ("internal", "switching", "leakage", "clock", "sequential",
                              "combinational", "macro")]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CheckError(f"{path} gives no {', '.join(missing)}")
    return report.get("top"), figures


def level_inputs(folder):
    paths = {"instances": os.path.join(folder, "power", "instances.tsv"),
             "report": os.path.join(folder, "report.json"),
             "netlist": os.path.join(folder, "layout", "final.v"),
             "def": os.path.join(folder, "layout", "final.def")}
    for path in paths.values():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"missing input {path}")
    return paths


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    """Cells of a flat netlist with the drivers and loads of every net."""

    def __init__(self, module, cells, macros):
        self.module = module
        self.cells = cells
        self.macros = macros
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name in module.ports:
            for bit in self.port_bits(name):
                if module.direction.get(name) == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads[bit].append(("port", name))
        for master, name, pins in module.instances:
            self.masters[name] = master
            self.pins[name] = pins
            outputs = self.outputs(master)
            for pin, nets in pins.items():
                for net in nets:
                    if net in ("0", "1"):
                        continue
                    if pin in outputs:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def port_bits(self, name):
        if name in self.module.width:
            msb, lsb = self.module.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def outputs(self, master):
        if master in self.macros:
            return self.macros[master]["outputs"]
        return self.cells[master]["outputs"]

    def inputs(self, name):
        master = self.masters[name]
        outputs = self.outputs(master)
        return [net for pin, nets in self.pins[name].items() if pin not in outputs
                for net in nets if net not in ("0", "1")]

    def output_nets(self, name):
        outputs = self.outputs(self.masters[name])
        return [net for pin, nets in self.pins[name].items() if pin in outputs for net in nets]

    def kind(self, name):
        master = self.masters[name]
        if master in self.macros:
            return "macro"
        cell = self.cells[master]
        if cell["gate"]:
            return "gate"
        if cell["ff"]:
            return "flop"
        if cell["latch"]:
            return "latch"
        return "logic"

    def clock_pins(self, name):
        master = self.masters[name]
        if master in self.macros:
            return self.macros[master]["clocks"]
        cell = self.cells[master]
        if cell["gate"]:
            return {cell["gate_pins"]["clock"]}
        if cell["ff"]:
            return set(IDENTIFIER.findall(cell["ff"][1]))
        if cell["latch"]:
            return set(IDENTIFIER.findall(cell["latch"][1]))
        return set()


def liberty_cells(paths, masters):
    cells = read_liberty(paths, masters)
    for name, cell in cells.items():
        if cell["gate"] and "clock" not in cell.get("gate_pins", {}):
            raise CheckError(f"{name}: clock gate without a clock pin in Liberty")
    return cells


def clock_network(netlist):
    """Cells between the clock roots and the clock pins of registers, clock
    gates and macros, found by walking back from those pins; and the roots."""
    pending = []
    for name in netlist.masters:
        clocks = netlist.clock_pins(name)
        for pin, nets in netlist.pins[name].items():
            if pin in clocks:
                pending += [net for net in nets if net not in ("0", "1")]
    members = set()
    roots = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise CheckError(f"clock net {net} has no driver")
        name, pin = driver
        if name == "port":
            roots.add(pin)
            continue
        kind = netlist.kind(name)
        if kind == "gate":
            members.add(name)
        elif kind == "logic":
            members.add(name)
            pending += netlist.inputs(name)
        else:
            roots.add(f"{name}/{pin}")
    return members, roots


# ============================================================================
# Rows
# ============================================================================
def name_rows(design):
    if design not in UNITS:
        raise CheckError(f"no units are known for the design {design}")
    return [(row, re.compile(f"^({pattern})")) for row, pattern in UNITS[design] + OUTSIDE]


def row_of_name(name, rules):
    for row, pattern in rules:
        if pattern.match(name):
            return row
    return None


def cone(start, step, edge, cache):
    """Bits of the register-like cells reached from start, memoized. step
    gives the next cells, and a cell in edge ends a path with its bit. A
    loop, which the netlist checks exclude, adds nothing."""
    stack = [(start, False)]
    visiting = set()
    while stack:
        name, expanded = stack.pop()
        if name in cache:
            continue
        if not expanded:
            if name in visiting:
                continue
            visiting.add(name)
            stack.append((name, True))
            stack += [(other, False) for other in step(name) if other not in edge and other not in cache]
            continue
        bits = 0
        for other in step(name):
            bits |= edge[other] if other in edge else cache.get(other, 0)
        cache[name] = bits
    return cache[start]


def attribute_logic(netlist, clocked, logic_cells, register_rows):
    """Share of each unit row in every numbered gate."""
    index = {name: position for position, name in enumerate(sorted(register_rows))}
    edge = {name: 1 << position for name, position in index.items()}
    masks = collections.defaultdict(int)
    for name, row in register_rows.items():
        masks[row] |= edge[name]
    combinational = {name for name in netlist.masters
                     if netlist.kind(name) == "logic" and name not in clocked}

    def forward(name):
        following = []
        for net in netlist.output_nets(name):
            for load, pin in netlist.loads.get(net, []):
                if load in edge and pin not in netlist.clock_pins(load):
                    following.append(load)
                elif load in combinational:
                    following.append(load)
        return following

    def backward(name):
        following = []
        for net in netlist.inputs(name):
            driver = netlist.drivers.get(net, ("port", ""))[0]
            if driver in edge or driver in combinational:
                following.append(driver)
        return following

    ahead, behind = {}, {}
    shares = {}
    for name in logic_cells:
        bits = cone(name, forward, edge, ahead)
        if not bits:
            bits = cone(name, backward, edge, behind)
        weights = {row: (bits & mask).bit_count() for row, mask in masks.items()}
        weights = {row: count for row, count in weights.items() if count}
        total = sum(weights.values())
        shares[name] = {row: count / total for row, count in weights.items()} if total else {}
    return shares


CLASS_ROWS = ("clock network", "  tree buffers and inverters", "  clock gates", "  other cells on clock nets",
              "registers", "  flip-flops", "  latches",
              "combinational logic", "  logic", "  hold buffers", "  repair, port and scan buffers")


class Layout:
    """Unit shares and class of every cell of a level."""

    def __init__(self):
        self.units = {}
        self.classes = {}
        self.clocked = set()
        self.roots = set()
        self.numbered = 0
        self.naming = ""


def classify(netlist, design):
    rules = name_rows(design)
    layout = Layout()
    layout.clocked, layout.roots = clock_network(netlist)

    # name rows, then numbered gates by their cones
    named = {}
    numbered = []
    for name in netlist.masters:
        if netlist.kind(name) == "macro":
            named[name] = MACROS
        elif LOGIC.match(name):
            numbered.append(name)
        else:
            row = row_of_name(name, rules)
            if row is None:
                raise CheckError(f"{name} ({netlist.masters[name]}) matches no unit or other row of {design}")
            named[name] = row
    register_rows = {name: row for name, row in named.items()
                     if netlist.kind(name) in ("flop", "latch", "gate")}
    shares = attribute_logic(netlist, layout.clocked, numbered, register_rows)
    layout.numbered = len(numbered)
    for name in netlist.masters:
        if name in named:
            layout.units[name] = {named[name]: 1.0}
        else:
            layout.units[name] = shares[name] or {UNATTRIBUTED: 1.0}

    for name in netlist.masters:
        kind = netlist.kind(name)
        cell = netlist.masters[name]
        if kind == "macro":
            layout.classes[name] = (MACROS, MACROS)
        elif name in layout.clocked:
            if kind == "gate":
                member = "  clock gates"
            elif BUFFER_OR_INVERTER.match(cell) and len(netlist.inputs(name)) == 1:
                member = "  tree buffers and inverters"
            else:
                member = "  other cells on clock nets"
            layout.classes[name] = ("clock network", member)
        elif kind in ("flop", "latch"):
            layout.classes[name] = ("registers", "  flip-flops" if kind == "flop" else "  latches")
        elif kind == "gate":
            raise CheckError(f"clock gate {name} drives no clock pin")
        elif HOLD.match(name):
            layout.classes[name] = ("combinational logic", "  hold buffers")
        elif named.get(name) in BUFFER_ROWS:
            layout.classes[name] = ("combinational logic", "  repair, port and scan buffers")
        else:
            layout.classes[name] = ("combinational logic", "  logic")

    # clock network by netlist against the names
    on_clock = collections.Counter(named.get(name, "numbered gates") for name in layout.clocked)
    rows = sorted(on_clock.items(), key=lambda item: (-item[1], item[0]))
    off_clock = sum(1 for name, row in named.items() if row == "clock tree" and name not in layout.clocked)
    layout.naming = (f"cells on clock nets by name row: {', '.join(f'{row} {count}' for row, count in rows)}; "
                     f"clock tree cells off clock nets: {off_clock}")
    return layout


# ============================================================================
# Breakdown
# ============================================================================
class Table:
    def __init__(self):
        self.rows = collections.OrderedDict()

    def add(self, row, values, cells=1.0):
        entry = self.rows.setdefault(row, [0.0, 0.0, 0.0, 0.0, 0.0])
        for position, value in enumerate(values):
            entry[position] += value * MILLIWATT
        entry[4] += cells

    def total(self):
        rows = [entry for row, entry in self.rows.items() if not row.startswith("  ")]
        return [sum(entry[position] for entry in rows) for position in range(5)]


def breakdown(args):
    level = level_inputs(args.folder)
    design, figures = read_figures(level["report"])
    instances = read_instances(level["instances"])
    components = read_components(level["def"])

    # macros and their own runs
    macro_runs = {}
    for text in args.macro:
        master, _, folder = text.partition("=")
        if not master or not folder:
            raise CheckError(f"--macro {text} is not MASTER=FOLDER")
        paths = level_inputs(folder)
        _, macro_figures = read_figures(paths["report"])
        modules = read_netlist(paths["netlist"])
        if master not in modules:
            raise CheckError(f"{paths['netlist']} holds no module {master}")
        macro_netlist = Netlist(modules[master], liberty_cells(args.liberty, masters_of(modules[master])), {})
        _, roots = clock_network(macro_netlist)
        module = modules[master]
        macro_runs[master] = {"figures": macro_figures, "clocks": {root for root in roots if "/" not in root},
                              "outputs": {port for port in module.ports if module.direction.get(port) == "output"}}

    modules = read_netlist(level["netlist"])
    if design not in modules:
        raise CheckError(f"{level['netlist']} holds no module {design}")
    module = modules[design]
    standard = masters_of(module) - set(macro_runs)
    netlist = Netlist(module, liberty_cells(args.liberty, standard), macro_runs)

    # every line against the DEF and the netlist
    for name, (cell, values) in instances.items():
        if components.get(name) != cell:
            raise CheckError(f"{name} ({cell}) of {level['instances']} is not so in {level['def']}")
        if name in netlist.masters:
            if netlist.masters[name] != cell:
                raise CheckError(f"{name} is {cell} in the power table, {netlist.masters[name]} in the netlist")
        elif cell in netlist.cells or cell in macro_runs or any(values):
            raise CheckError(f"{name} ({cell}) has power or Liberty but is not in {level['netlist']}")
    for name in components:
        if name not in instances:
            raise CheckError(f"{name} of {level['def']} is not in {level['instances']}")
    for name in netlist.masters:
        if name not in instances:
            raise CheckError(f"{name} of {level['netlist']} is not in {level['instances']}")

    layout = classify(netlist, design)

    # tables
    units = Table()
    for row, _ in name_rows(design):
        units.rows[row] = [0.0] * 5
    units.rows[PHYSICAL] = [0.0] * 5
    shared = [0, 0.0]
    classes = Table()
    for row in CLASS_ROWS + (PHYSICAL,):
        classes.rows[row] = [0.0] * 5
    flavours = Table()
    clock_cells = Table()
    for name, (cell, values) in instances.items():
        if name not in netlist.masters:
            units.add(PHYSICAL, values)
            classes.add(PHYSICAL, values)
            continue
        if netlist.kind(name) == "macro":
            continue
        shares = layout.units[name]
        for row, share in shares.items():
            units.add(row, [value * share for value in values], share)
        if len(shares) > 1:
            shared[0] += 1
            shared[1] += values[3] * MILLIWATT
        group, member = layout.classes[name]
        classes.add(group, values)
        classes.add(member, values)
        flavour = FLAVOUR.search(cell)
        flavours.add(FLAVOURS[flavour.group(1)] if flavour else "other", values)
        if group == "clock network":
            clock_cells.add(cell, values)

    # macros as sign-off counts them: each with its own run's figures
    macro_total = 0.0
    for master, run in macro_runs.items():
        count = sum(1 for name in netlist.masters if netlist.masters[name] == master)
        own = run["figures"]
        values = [own[f"{name}_power_mw"] / MILLIWATT * count for name in ("internal", "switching", "leakage")]
        values.append(own["power_mw"] / MILLIWATT * count)
        for table in (units, classes):
            table.add(f"{MACROS} ({count} x {master})", values, count)
        macro_total += own["power_mw"] * count
    if abs(macro_total - figures["macro_power_mw"]) > TOLERANCE_PCT / 100 * max(figures["power_mw"], 1e-9):
        raise CheckError(f"macros give {macro_total:.4f} mW from their own runs, "
                         f"sign-off counts {figures['macro_power_mw']:.4f} mW")
    return design, figures, layout, units, classes, flavours, clock_cells, shared


def masters_of(module):
    return {master for master, _, _ in module.instances}


# ============================================================================
# Report
# ============================================================================
def print_table(title, table, level_total):
    print(title)
    print(f"  {'row':40s}{'cells':>8s}{'internal':>10s}{'switching':>11s}{'leakage':>9s}"
          f"{'total':>9s}{'share':>8s}")
    print(f"  {'':40s}{'':>8s}{'mW':>10s}{'mW':>11s}{'mW':>9s}{'mW':>9s}{'%':>8s}")
    for row, entry in table.rows.items():
        internal, switching, leakage, total, cells = entry
        print(f"  {row:40s}{cells:8.0f}{internal:10.3f}{switching:11.3f}{leakage:9.3f}"
              f"{total:9.3f}{100 * total / level_total:8.2f}")
    internal, switching, leakage, total, cells = table.total()
    print(f"  {'total':40s}{cells:8.0f}{internal:10.3f}{switching:11.3f}{leakage:9.3f}"
          f"{total:9.3f}{100 * total / level_total:8.2f}")
    print()


def report(args):
    design, figures, layout, units, classes, flavours, clock_cells, shared = breakdown(args)
    level_total = figures["power_mw"]
    print(f"power of {design} from {args.folder}, sign-off total {level_total:.3f} mW")
    print(f"clock roots: {' '.join(sorted(layout.roots))}")
    print()
    print_table("by unit", units, level_total)
    print(f"numbered gates: {layout.numbered}, given to units by their cones; {shared[0]} of them "
          f"({shared[1]:.3f} mW) serve several units and are split by register count")
    print()
    print_table("by class", classes, level_total)
    print_table("by threshold voltage (cells of the level, no macros)", flavours, level_total)

    print(layout.naming)
    print("clock network by cell")
    for cell, entry in sorted(clock_cells.rows.items(), key=lambda item: -item[1][3]):
        print(f"  {cell:40s}{entry[4]:8.0f}{entry[3]:9.3f} mW")
    print()

    # figures against sign-off
    failures = []
    own = classes.total()
    macro_rows = [entry for row, entry in classes.rows.items() if row.startswith(MACROS)]
    macro_sum = [sum(entry[position] for entry in macro_rows) for position in range(4)]
    for position, name in enumerate(FIGURES):
        if name == "total":
            ours, theirs = own[3], level_total
        else:
            ours, theirs = own[position] - macro_sum[position], figures[f"{name}_power_mw"]
        difference = 100 * (ours - theirs) / max(theirs, 1e-9)
        print(f"{name + ' power':18s}{ours:10.3f} mW, sign-off {theirs:10.3f} mW ({difference:+.3f}%)")
        if abs(difference) > args.tolerance:
            failures.append(f"{name} power adds up to {ours:.4f} mW, sign-off gives {theirs:.4f} mW "
                            f"({difference:+.3f}%, limit {args.tolerance:g}%)")
    for row, group in (("clock network", "clock"), ("registers", "sequential"),
                       ("combinational logic", "combinational")):
        print(f"{row + ' class':28s}{classes.rows[row][3]:10.3f} mW, sign-off {group} group "
              f"{figures[f'{group}_power_mw']:10.3f} mW")
    return failures


def main():
    parser = argparse.ArgumentParser(description="sign-off power of a level by unit and class")
    parser.add_argument("folder", help="sign-off run of the level (power/, layout/, report.json)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--macro", action="append", default=[],
                        help="MASTER=FOLDER: a hardened block and its own sign-off run")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT, help="% of the level's figures")
    args = parser.parse_args()

    try:
        failures = report(args)
    except (CheckError, OSError, ValueError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL  {failure}")
    print("power_breakdown: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
