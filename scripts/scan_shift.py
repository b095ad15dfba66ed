#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================
import argparse
import gzip
import os
import random
import re
import shlex
import subprocess
import sys
import time

SHIFT_HALF_PERIOD_PS = 5000
CLOCK_TO_OUTPUT_PS = 10
MARGIN = 64
SIMULATION_LIMIT_S = 600


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
LIBERTY_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([!'*&+|^()])|([01]))")


def liberty_expression(text):
    """A Liberty function as a Verilog expression over the same names."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"Liberty function not understood: {text!r}")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    def parse_or(index):
        left, index = parse_xor(index)
        while index < len(tokens) and tokens[index] in ("+", "|"):
            right, index = parse_xor(index + 1)
            left = f"({left} | {right})"
        return left, index

    def parse_xor(index):
        left, index = parse_and(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = parse_and(index + 1)
            left = f"({left} ^ {right})"
        return left, index

    def parse_and(index):
        left, index = parse_not(index)
        while index < len(tokens) and tokens[index] not in ("+", "|", "^", ")"):
            if tokens[index] in ("*", "&"):
                index += 1
            right, index = parse_not(index)
            left = f"({left} & {right})"
        return left, index

    def parse_not(index):
        if index >= len(tokens):
            raise CheckError(f"Liberty function ends early: {text!r}")
        if tokens[index] == "!":
            operand, index = parse_not(index + 1)
            value = f"(~{operand})"
        elif tokens[index] == "(":
            value, index = parse_or(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise CheckError(f"Liberty function lacks ')': {text!r}")
            index += 1
        elif tokens[index] in ("0", "1"):
            value = f"1'b{tokens[index]}"
            index += 1
        elif re.match(r"[A-Za-z_]", tokens[index]):
            value = tokens[index]
            index += 1
        else:
            raise CheckError(f"Liberty function not understood: {text!r}")
        while index < len(tokens) and tokens[index] == "'":
            value = f"(~{value})"
            index += 1
        return value, index

    expression, index = parse_or(0)
    if index != len(tokens):
        raise CheckError(f"Liberty function not understood: {text!r}")
    return expression


def liberty_block(text, start):
    """Text of the group whose '{' is at or after start."""
    opening = text.index("{", start)
    depth = 0
    quoted = False
    for index in range(opening, len(text)):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif not quoted and char == "{":
            depth += 1
        elif not quoted and char == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise CheckError("Liberty group without its '}'")


def attribute(block, name):
    match = re.search(rf"\b{name}\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", block)
    return match.group(1).strip('"') if match else None


def top_level_groups(block, kind):
    """(argument, body) of each group of one kind directly inside block."""
    groups = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", block):
        prefix = block[:match.start()]
        if prefix.count("{") - prefix.count("}") != 0:
            continue
        groups.append((match.group(1).strip().strip('"'), liberty_block(block, match.start())))
    return groups


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            cells[name] = liberty_cell(name, liberty_block(text, match.start()))
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise CheckError(f"cells missing from the Liberty files: {' '.join(missing)}")
    return cells


def liberty_cell(name, block):
    cell = {"name": name, "inputs": [], "outputs": {}, "ff": None, "latch": None, "gate": None}
    for pin, body in top_level_groups(block, "pin"):
        direction = attribute(body, "direction")
        if direction == "input":
            cell["inputs"].append(pin)
        elif direction == "output":
            function = attribute(body, "function") or attribute(body, "state_function")
            cell["outputs"][pin] = function
        elif direction != "internal":
            raise CheckError(f"{name}: pin {pin} has direction {direction}")
        for role in ("enable", "test", "clock", "out"):
            if attribute(body, f"clock_gate_{role}_pin") == "true":
                cell.setdefault("gate_pins", {})[role] = pin
    for states, body in top_level_groups(block, "ff"):
        cell["ff"] = ([s.strip() for s in states.split(",")],
                      attribute(body, "clocked_on"), attribute(body, "next_state"))
        if attribute(body, "clear") or attribute(body, "preset"):
            raise CheckError(f"{name}: flop with clear or preset")
    for states, body in top_level_groups(block, "latch"):
        cell["latch"] = ([s.strip() for s in states.split(",")],
                         attribute(body, "enable"), attribute(body, "data_in"))
    category = attribute(block, "clock_gating_integrated_cell")
    if category:
        cell["gate"] = category
    return cell


# ============================================================================
# Cell models
# ============================================================================
def cell_model(cell):
    name = cell["name"]
    ports = cell["inputs"] + list(cell["outputs"])
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in cell["inputs"]]
    lines += [f"  output {pin};" for pin in cell["outputs"]]

    if cell["gate"]:
        # Only the latch-before-AND gate is expected; its Liberty statetable
        # is written out here as the latch it describes.
        pins = cell.get("gate_pins", {})
        if cell["gate"] != "latch_posedge_precontrol" or len(pins) != 4:
            raise CheckError(f"{name}: clock gate {cell['gate']} not modelled")
        lines += ["  reg enabled;",
                  f"  always @* if (!{pins['clock']}) enabled <= #{CLOCK_TO_OUTPUT_PS} "
                  f"{pins['enable']} | {pins['test']};",
                  f"  assign {pins['out']} = {pins['clock']} & enabled;"]
    elif cell["ff"]:
        (state, *others), clock, next_state = cell["ff"]
        lines += [f"  reg {state};",
                  f"  always @(posedge {liberty_expression(clock)}) "
                  f"{state} <= #{CLOCK_TO_OUTPUT_PS} {liberty_expression(next_state)};"]
        lines += [f"  wire {other} = ~{state};" for other in others]
    elif cell["latch"]:
        (state, *others), enable, data = cell["latch"]
        lines += [f"  reg {state};",
                  f"  always @* if ({liberty_expression(enable)}) "
                  f"{state} <= #{CLOCK_TO_OUTPUT_PS} {liberty_expression(data)};"]
        lines += [f"  wire {other} = ~{state};" for other in others]

    for pin, function in cell["outputs"].items():
        if cell["gate"]:
            continue
        if not function:
            raise CheckError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def evaluate(expression, values):
    """Two-state value of a Verilog expression made by liberty_expression."""
    python = expression.replace("1'b0", "0").replace("1'b1", "1").replace("~", "1 ^ ")
    python = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: str(values[m.group(0)]), python)
    return eval(python) & 1


def scan_step(cell):
    """For a flop: the scan input pin and whether the output inverts it, from
    the next-state and output functions with the scan enable high."""
    (state, *others), _, next_state = cell["ff"]
    if "SE" not in cell["inputs"] or "SI" not in cell["inputs"]:
        raise CheckError(f"{cell['name']}: a flop without SE and SI is no scan flop")
    if len(cell["outputs"]) != 1:
        raise CheckError(f"{cell['name']}: scan flop with {len(cell['outputs'])} outputs")
    pin, function = next(iter(cell["outputs"].items()))
    expression = liberty_expression(next_state)
    results = set()
    for scan_in in (0, 1):
        for other in range(1 << len(cell["inputs"])):
            values = {p: (other >> i) & 1 for i, p in enumerate(cell["inputs"])}
            values.update(SE=1, SI=scan_in)
            values[state] = evaluate(expression, values)
            for name in others:
                values[name] = 1 - values[state]
            results.add((scan_in, evaluate(liberty_expression(function), values)))
    if results == {(0, 0), (1, 1)}:
        return pin, False
    if results == {(0, 1), (1, 0)}:
        return pin, True
    raise CheckError(f"{cell['name']}: output does not follow SI with SE high")


def pass_step(cell):
    """For a one-input cell or a latch: its input and whether it inverts."""
    if cell["latch"]:
        (state, *_), _, data = cell["latch"]
        if len(cell["outputs"]) == 1 and next(iter(cell["outputs"].values())) == state:
            return data, False
        return None
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1 or cell["ff"] or cell["gate"]:
        return None
    source = cell["inputs"][0]
    expression = liberty_expression(next(iter(cell["outputs"].values())))
    outputs = [evaluate(expression, {source: value}) for value in (0, 1)]
    if outputs == [0, 1]:
        return source, False
    if outputs == [1, 0]:
        return source, True
    return None


# ============================================================================
# Netlist
# ============================================================================
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "space":
            line += value.count("\n")
        else:
            tokens.append((kind, value[1:] if kind == "escaped" else value, line))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []


def read_netlist(path):
    with open(path) as handle:
        tokens = verilog_tokens(handle.read(), path)
    modules = {}
    statements, current = [], []
    for token in tokens:
        current.append(token)
        if token[1] == ";" and token[0] == "symbol":
            statements.append(current)
            current = []
        elif token == ("name", "endmodule", token[2]):
            statements.append(current)
            current = []
    if current:
        raise CheckError(f"{path}:{current[0][2]}: statement without ';'")

    module = None
    for statement in statements:
        words = [value for _, value, _ in statement]
        line = statement[0][2]
        if words[0] == "module":
            module = Module(words[1])
            modules[module.name] = module
            module.ports = [w for w in words[3:] if w not in (",", ")", ";")]
        elif module is None:
            raise CheckError(f"{path}:{line}: text outside a module")
        elif words == ["endmodule"]:
            module = None
        elif words[0] in ("input", "output", "wire"):
            declaration(module, words, path, line)
        elif words[0] == "assign":
            raise CheckError(f"{path}:{line}: assign statements are not expected")
        elif statement[0][0] in ("name", "escaped") and statement[1][0] in ("name", "escaped"):
            module.instances.append(instance(module, statement, path))
        else:
            raise CheckError(f"{path}:{line}: unparsed statement {' '.join(words[:6])}")
    return modules


def declaration(module, words, path, line):
    kind, rest = words[0], words[1:-1]
    width = None
    if rest[:1] == ["["]:
        if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
            raise CheckError(f"{path}:{line}: unparsed range")
        width = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        if kind != "wire":
            module.direction[name] = kind
        if width:
            module.width[name] = width


def bits(module, name):
    if name in module.width:
        msb, lsb = module.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def expression_bits(module, tokens, path):
    """Bit names, MSB first, of a connection; constants as '0' and '1'."""
    result = []
    index = 0
    while index < len(tokens):
        kind, value, line = tokens[index]
        if value in ("{", "}", ",") and kind == "symbol":
            index += 1
        elif kind == "constant":
            size, digits = value.split("'")
            base = digits[0].lower()
            if base != "b":
                raise CheckError(f"{path}:{line}: constant {value} not in binary")
            digits = digits[1:].replace("_", "")
            width = int(size) if size else len(digits)
            result += list(digits.rjust(width, "0")[-width:])
            index += 1
        elif kind in ("name", "escaped"):
            if index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                if tokens[index + 3][1] == "]":
                    result.append(f"{value}[{tokens[index + 2][1]}]")
                    index += 4
                elif tokens[index + 3][1] == ":" and tokens[index + 5][1] == "]":
                    msb, lsb = int(tokens[index + 2][1]), int(tokens[index + 4][1])
                    step = -1 if msb >= lsb else 1
                    result += [f"{value}[{b}]" for b in range(msb, lsb + step, step)]
                    index += 6
                else:
                    raise CheckError(f"{path}:{line}: unparsed select of {value}")
            else:
                result += bits(module, value)
                index += 1
        else:
            raise CheckError(f"{path}:{line}: unparsed connection near {value!r}")
    return result


def instance(module, statement, path):
    master, name = statement[0][1], statement[1][1]
    body = statement[2:-1]
    line = statement[0][2]
    if not body or body[0][1] != "(" or body[-1][1] != ")":
        raise CheckError(f"{path}:{line}: unparsed instance {name}")
    body = body[1:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index][1] == ",":
            index += 1
            continue
        if body[index][1] != "." or body[index + 2][1] != "(":
            raise CheckError(f"{path}:{body[index][2]}: unparsed pin of {name}")
        pin = body[index + 1][1]
        depth, end = 0, index + 2
        while True:
            if body[end][1] == "(":
                depth += 1
            elif body[end][1] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = expression_bits(module, body[index + 3:end], path)
        index = end + 1
    return master, name, pins


# ============================================================================
# Chain tracing
# ============================================================================
class Design:
    """Drivers of every net and the role of every cell on a scan path."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.steps = {}
        self.traced = {}
        self.drivers = {}
        self.connections = {}
        self.flops = {}
        for module in modules.values():
            self.index(module)

    def pin_bits(self, master, pin, bit_count):
        if master in self.cells:
            return [pin]
        return bits(self.modules[master], pin) if bit_count > 1 else [pin]

    def index(self, module):
        drivers = {}
        connections = {}
        flops = []
        for name in module.ports:
            if module.direction.get(name) == "input":
                for bit in bits(module, name):
                    drivers[bit] = ("port", bit)
        for master, name, pins in module.instances:
            if master in self.cells:
                cell = self.cells[master]
                outputs = cell["outputs"]
                if cell["ff"]:
                    flops.append(name)
            elif master in self.modules:
                child = self.modules[master]
                outputs = {p for p, d in child.direction.items() if d == "output"}
            else:
                raise CheckError(f"{module.name}: no model or netlist for {master}")
            for pin, nets in pins.items():
                pin_names = self.pin_bits(master, pin, len(nets))
                if len(pin_names) != len(nets):
                    raise CheckError(f"{module.name}/{name}: {pin} has {len(nets)} bits, "
                                     f"{master} has {len(pin_names)}")
                for pin_name, net in zip(pin_names, nets):
                    connections[(name, pin_name)] = net
                    if pin in outputs and net not in ("0", "1"):
                        if net in drivers:
                            raise CheckError(f"{module.name}: net {net} has two drivers")
                        drivers[net] = ("cell", name, master, pin_name)
        self.drivers[module.name] = drivers
        self.connections[module.name] = connections
        self.flops[module.name] = flops

    def step(self, master, rule):
        if (master, rule) not in self.steps:
            self.steps[(master, rule)] = rule(self.cells[master])
        return self.steps[(master, rule)]

    def all_flops(self, module_name, prefix=""):
        found = [prefix + name for name in self.flops[module_name]]
        for master, name, _ in self.modules[module_name].instances:
            if master in self.modules:
                found += self.all_flops(master, f"{prefix}{name}/")
        return found

    def trace(self, module_name, port):
        """Walk back from an output port to the input port that feeds it, with
        the flops passed (output end first), inversions and latches."""
        key = (module_name, port)
        if key not in self.traced:
            self.traced[key] = self.walk(module_name, port)
        return self.traced[key]

    def walk(self, module_name, port):
        drivers = self.drivers[module_name]
        connections = self.connections[module_name]
        flops, latches, inversions = [], [], 0
        net = port
        for _ in range(len(drivers) + 2):
            if net in ("0", "1"):
                raise CheckError(f"{port}: chain cut at a constant {net}")
            driver = drivers.get(net)
            if driver is None:
                raise CheckError(f"{port}: net {net} has no driver")
            if driver[0] == "port":
                return driver[1], flops, latches, inversions
            _, name, master, pin = driver
            if master in self.modules:
                try:
                    entry, inner_flops, inner_latches, inner_inversions = self.trace(master, pin)
                except CheckError as error:
                    raise CheckError(f"{name}/{error}") from None
                flops += [f"{name}/{flop}" for flop in inner_flops]
                latches += [f"{name}/{latch}" for latch in inner_latches]
                inversions += inner_inversions
                net = connections[(name, entry)]
                continue
            cell = self.cells[master]
            if cell["ff"]:
                scan_pin, inverts = self.step(master, scan_step)
                if pin != scan_pin:
                    raise CheckError(f"{name}: chain leaves {master} by {pin}")
                self.check_enable(module_name, name)
                flops.append(name)
                inversions += inverts
                net = connections.get((name, "SI"))
                continue
            step = self.step(master, pass_step)
            if step is None:
                raise CheckError(f"{name}: chain passes through {master}")
            source, inverts = step
            if cell["latch"]:
                latches.append(name)
            inversions += inverts
            net = connections.get((name, source))
        raise CheckError(f"{port}: chain runs in a loop")

    # The timing repair may drive SE through a pair of inverters in place of
    # a buffer, so inversions are counted and must cancel.
    def check_enable(self, module_name, flop):
        net = self.connections[module_name].get((flop, "SE"))
        inversions = 0
        for _ in range(64):
            driver = self.drivers[module_name].get(net)
            if driver is None:
                break
            if driver[0] == "port":
                if driver[1] == "scan_en" and inversions % 2 == 0:
                    return
                if driver[1] == "scan_en":
                    raise CheckError(f"{flop}: SE is driven from scan_en inverted")
                break
            step = self.step(driver[2], pass_step) if driver[2] in self.cells else None
            if step is None:
                break
            inversions += step[1]
            net = self.connections[module_name].get((driver[1], step[0]))
        raise CheckError(f"{flop}: SE is not driven from scan_en")


# ============================================================================
# Chain report
# ============================================================================
REPORT_CHAIN = re.compile(r"^chain\s+(\d+)\s+flops\s+(\d+)\s+from\s+(\S+)((?:\s+\S+\s+\d+)+)\s*$")
REPORT_LOCKUPS = re.compile(r"^lockup latches\s+(\d+)\s*$")
REPORT_LOCKUP = re.compile(r"^\s+chain\s+(\d+):\s+(\S+)\s+->\s+(\S+)\s*$")
REPORT_BRANCHES = re.compile(r"^branch order\s*$")
REPORT_BRANCH_CHAIN = re.compile(
    r"^\s+chain\s+(\d+)\s+flops\s+(\d+)\s+latches\s+(\d+)\s+(\S+)((?:\s+>\s+\S+:\d+)+)\s*$")
REPORT_CHANGES = re.compile(r"^branch changes\s+(\d+):\s+(\d+) behind a lockup latch,\s+(\d+) without\s*$")


def read_report(path):
    chains, lockups, lockup_count = {}, [], None
    branch_chains, changes = {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if match := REPORT_BRANCH_CHAIN.match(line):
                index, count, latches, _, runs = match.groups()
                counts = [int(run.rsplit(":", 1)[1]) for run in runs.split(">")[1:]]
                if sum(counts) != int(count):
                    raise CheckError(f"{path}:{number}: branch counts do not add up to {count}")
                branch_chains[int(index)] = (int(latches), int(count), number)
            elif REPORT_BRANCHES.match(line):
                continue
            elif match := REPORT_CHANGES.match(line):
                changes = tuple(int(value) for value in match.groups())
            elif match := REPORT_CHAIN.match(line):
                index, count, entry, clocks = match.groups()
                words = clocks.split()
                per_clock = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
                if sum(per_clock.values()) != int(count):
                    raise CheckError(f"{path}:{number}: clock counts do not add up to {count}")
                chains[int(index)] = {"flops": int(count), "entry": entry.replace("\\", "")}
            elif match := REPORT_LOCKUPS.match(line):
                lockup_count = int(match.group(1))
            elif match := REPORT_LOCKUP.match(line):
                lockups.append((int(match.group(1)), match.group(2), match.group(3)))
            else:
                raise CheckError(f"{path}:{number}: unparsed line {line!r}")
    if not chains:
        raise CheckError(f"{path}: no chain section")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    if lockup_count is None:
        raise CheckError(f"{path}: no lockup latch section")
    if lockup_count != len(lockups):
        raise CheckError(f"{path}: {lockup_count} lockup latches counted, {len(lockups)} listed")

    # The branch order, where given, must agree with the chains and latches.
    for index, (latches, flops, number) in sorted(branch_chains.items()):
        listed = sum(1 for chain, _, _ in lockups if chain == index)
        if index not in chains or flops != chains[index]["flops"] or latches != listed:
            raise CheckError(f"{path}:{number}: branch order of chain {index} does not match "
                             f"its flops or lockup latches")
    if branch_chains and (changes is None or sorted(branch_chains) != sorted(chains)):
        raise CheckError(f"{path}: branch order incomplete")
    if changes is not None and (changes[1] != len(lockups) or changes[0] != changes[1] + changes[2]):
        raise CheckError(f"{path}: branch change totals do not add up")
    if changes is not None and changes[2]:
        raise CheckError(f"{path}: {changes[2]} branch changes without a lockup latch")
    return chains, lockups


# ============================================================================
# Stimulus
# ============================================================================
def patterns(chain, cycles, seed):
    """Walking one, walking zero, alternating and random bits, then
    alternating to the end."""
    generator = random.Random(seed * 1000 + chain)
    walk = [1 if i == chain % 16 else 0 for i in range(MARGIN)]
    walk += [0 if i == (chain * 7) % 16 else 1 for i in range(MARGIN)]
    alternate = [(i + chain) % 2 for i in range(MARGIN)]
    spread = [generator.randint(0, 1) for _ in range(MARGIN)]
    stream = walk + alternate + spread
    stream += [(i + chain) % 2 for i in range(cycles - len(stream))]
    return stream[:cycles]


def write_vectors(directory, chains, seed):
    longest = max(chain["length"] for chain in chains)
    cycles = 4 * MARGIN + longest + MARGIN
    streams = [patterns(index, cycles, seed) for index, chain in enumerate(chains)]
    with open(os.path.join(directory, "stimulus.mem"), "w") as stimulus, \
         open(os.path.join(directory, "expected.mem"), "w") as expected:
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[c][cycle]) for c in reversed(range(len(chains)))) + "\n")
            row = []
            for index in reversed(range(len(chains))):
                length, inverts = chains[index]["length"], chains[index]["inverts"]
                # The bit set up before edge t is at scan_out after edge t + length - 1.
                source = cycle - length + 1
                row.append("x" if source < 0 else str(streams[index][source] ^ inverts))
            expected.write("".join(row) + "\n")
    return cycles


# ============================================================================
# Main
# ============================================================================
def run(args):
    started = time.monotonic()
    failures = []
    os.makedirs(args.out, exist_ok=True)

    # netlists and report
    modules = {}
    for path in args.netlist:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    if args.top not in modules:
        raise CheckError(f"no module {args.top} in the netlists")
    block_reports = {}
    for item in args.block_report:
        block, path = item.split("=", 1)
        if block not in modules:
            raise CheckError(f"block {block} of {path} is not in the netlists")
        block_reports[block] = read_report(path)[0]
    report, lockups = read_report(args.report)
    print(f"report: {len(report)} chains, {len(lockups)} lockup latches")

    # cell models
    masters = {master for module in modules.values() for master, _, pins in module.instances if pins}
    masters -= set(modules)
    cells = read_liberty(args.liberty, masters)
    # Tap cells and the like have no Liberty view and no pins.
    for module in modules.values():
        for master, _, pins in module.instances:
            if not pins and master not in cells and master not in modules:
                cells[master] = {"name": master, "inputs": [], "outputs": {}, "ff": None,
                                 "latch": None, "gate": None}
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        for name in sorted(cells):
            handle.write(cell_model(cells[name]) + "\n\n")
    print(f"cell models: {len(cells)} from {len(args.liberty)} Liberty files")

    # chains from the netlist
    design = Design(modules, cells)
    top = modules[args.top]
    ports = [f"scan_out[{index}]" for index in range(len(report))]
    if bits(top, "scan_out") != list(reversed(ports)) or bits(top, "scan_in") != \
            [f"scan_in[{index}]" for index in reversed(range(len(report)))]:
        raise CheckError(f"{args.top}: scan ports do not match {len(report)} chains")
    chains = []
    on_chain = {}
    block_prefixes = tuple(f"{name}/" for master, name, _ in top.instances if master in modules)
    for index, port in enumerate(ports):
        try:
            entry, flops, latches, inversions = design.trace(args.top, port)
        except CheckError as error:
            failures.append(f"chain {index}: {error}")
            # A chain that cannot be traced is still shifted, at its reported
            # length, so that the simulation shows the fault as well.
            chains.append({"length": report[index]["flops"] + block_flops(report[index], block_reports, top),
                           "inverts": 0})
            continue
        flops.reverse()
        for flop in flops:
            if flop in on_chain:
                failures.append(f"chain {index}: {flop} is also on chain {on_chain[flop]}")
            on_chain[flop] = index
        own = [f for f in flops if not f.startswith(block_prefixes)]
        expected = report[index]["flops"] + block_flops(report[index], block_reports, top)
        print(f"chain {index:2d}  {entry:>11s} to {port:<12s} flops {len(flops):5d} "
              f"(own {len(own)})  latches {len(latches)}  inversions {inversions}")
        if entry != f"scan_in[{index}]":
            failures.append(f"chain {index}: starts at {entry}")
        if len(own) != report[index]["flops"]:
            failures.append(f"chain {index}: {len(own)} flops of its own, report has {report[index]['flops']}")
        if len(flops) != expected:
            failures.append(f"chain {index}: {len(flops)} flops in the netlist, {expected} from the reports")
        chains.append({"length": len(flops), "inverts": inversions % 2})
        reported_latches = sum(1 for chain, _, _ in lockups if chain == index)
        if len(latches) != reported_latches:
            failures.append(f"chain {index}: {len(latches)} latches in the netlist, "
                            f"{reported_latches} lockup latches reported")

    # every flop on a chain
    every = design.all_flops(args.top)
    missing = [flop for flop in every if flop not in on_chain]
    reported = sum(chain["flops"] for chain in report.values())
    reported += sum(block_flops(chain, block_reports, top) for chain in report.values())
    print(f"flops: {len(every)} in the netlist, {len(on_chain)} on chains, {reported} in the reports")
    if missing:
        failures.append(f"{len(missing)} flops on no chain, first {missing[0]}")
    if reported != len(every):
        failures.append(f"reports list {reported} flops, the netlist has {len(every)}")

    # simulation
    cycles = write_vectors(args.out, chains, args.seed)
    files = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(files, "w") as handle:
        handle.write(f"+define+SCAN_DUT={args.top}\n+define+SCAN_CHAINS={len(chains)}\n")
        handle.write(f"+define+SCAN_CYCLES={cycles}\n+define+SCAN_HALF_PERIOD={SHIFT_HALF_PERIOD_PS}\n")
        if "axi_aclk" in top.direction:
            handle.write("+define+SCAN_AXI_CLOCK\n")
        handle.write(os.path.abspath(os.path.join(args.out, "cells.v")) + "\n")
        for path in args.netlist:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(args.bench) + "\n")
    command = shlex.split(args.simulator.format(files=files, top="scan_shift_tb"))
    log_path = os.path.join(args.out, "simulation.log")
    print(f"simulation: {len(chains)} chains, {cycles} shift cycles")
    simulation_started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    cwd=args.out, timeout=args.time_limit).returncode
    except subprocess.TimeoutExpired:
        failures.append(f"simulation ran past {args.time_limit} s")
        status = None
    simulated = time.monotonic() - simulation_started
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("scan_shift_tb:"):
            print(line)
    verdict = re.search(r"^scan_shift_tb: (\d+) mismatches in (\d+) checked bits", text, re.M)
    if status not in (0, None):
        failures.append(f"simulation exit {status} (see {log_path})")
    if not verdict:
        failures.append(f"simulation gave no verdict (see {log_path})")
    elif int(verdict.group(1)):
        failures.append(f"simulation: {verdict.group(1)} mismatches at scan_out")
    elif int(verdict.group(2)) == 0:
        failures.append("simulation checked no bits")

    print(f"time: {simulated:.1f} s simulation, {time.monotonic() - started:.1f} s in all")
    return failures


def block_flops(chain, block_reports, top):
    """Flops in the blocks that a chain passes before the level's own flops,
    from the blocks' reports: a chain that enters at a block's scan_out has
    passed all of that block's chains in series."""
    entry = chain["entry"]
    if entry.startswith("scan_in["):
        return 0
    name, _, pin = entry.partition("/")
    masters = {instance: master for master, instance, _ in top.instances}
    if pin.startswith("scan_out[") and masters.get(name) in block_reports:
        return sum(c["flops"] for c in block_reports[masters[name]].values())
    raise CheckError(f"chain entry {entry} is neither a scan_in port nor a block with a report")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist")
    parser.add_argument("--report", required=True, help="chain report of the top netlist's level")
    parser.add_argument("--block-report", action="append", default=[], metavar="MODULE=REPORT")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--time-limit", type=int, default=SIMULATION_LIMIT_S)
    args = parser.parse_args()

    try:
        failures = run(args)
    except (CheckError, OSError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL  {failure}")
    print("scan_shift: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
