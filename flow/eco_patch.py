#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : netlist difference as database edits
# ============================================================================
"""Compares the release netlist with the netlist of the patched RTL and
writes the edits that bring the routed database to the new function.

Every register input, block input pin and output port of the new netlist is
a root. A root's fan-in cone is simulated down to registers, ports, block
outputs and constants, with the register names at the leaves. A root whose
function or leaves differ from the old root's, or that is new, is patched:
the gates of its cone are copied, except where a net of the cone has the
function of an old net of the same module, which is then reused from the
database. Registers only in the old netlist are removed.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
SCAN_PORTS = ("scan_in", "scan_out", "scan_en")


# ---------------------------------------------------------------- netlist
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|\S")
    for match in pattern.finditer(text):
        yield match.group(0)


def plain(name):
    if name.startswith("\\"):
        return name[1:]
    return name


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        self.directions = directions
        self.parse(open(path).read())
        self.index()

    def parse(self, text):
        words = list(tokens(text))
        position = 0
        widths = {}

        def take():
            nonlocal position
            word = words[position]
            position += 1
            return word

        while position < len(words):
            word = take()
            if word in ("input", "output"):
                width = None
                if words[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                names = []
                while True:
                    names.append(plain(take()))
                    separator = take()
                    if separator == ";":
                        break
                for name in names:
                    if width is None:
                        self.ports[name] = word
                    else:
                        for bit in range(min(width), max(width) + 1):
                            self.ports[f"{name}[{bit}]"] = word
                    widths[name] = width
            elif word == "wire":
                while take() != ";":
                    pass
            elif word in ("module", "endmodule"):
                if word == "module":
                    while take() != ";":
                        pass
            elif word == "assign":
                raise SystemExit("eco_patch: assign statements are not handled")
            else:
                cell = word
                name = plain(take())
                if take() != "(":
                    raise SystemExit(f"eco_patch: cannot read instance {name}")
                pins = {}
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word == ",":
                        continue
                    pin = word[1:] if word.startswith(".") else None
                    if pin is None or pin == "":
                        pin = take()
                    if take() != "(":
                        raise SystemExit(f"eco_patch: cannot read pin of {name}")
                    nets = []
                    depth = 0
                    while True:
                        word = take()
                        if word == "(":
                            depth += 1
                        elif word == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        elif word in ("{", "}", ","):
                            continue
                        else:
                            nets.append(plain(word))
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    elif nets:
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                take()
                self.cells[name] = (cell, pins)

    def direction(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        try:
            return self.directions[cell][base]
        except KeyError:
            raise SystemExit(f"eco_patch: no direction for {cell}/{pin}")

    def index(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "OUTPUT":
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))

    def is_leaf_cell(self, name):
        cell = self.cells[name][0]
        return bool(SEQUENTIAL.match(cell)) or cell not in self.directions or self.directions[cell].get("_block")

    def roots(self):
        result = {}
        for name, (cell, pins) in self.cells.items():
            if not self.is_leaf_cell(name):
                continue
            for pin, net in pins.items():
                if self.direction(cell, pin) != "INPUT":
                    continue
                if pin in ("CLK", "clk", "SE", "SI") or pin.startswith(SCAN_PORTS):
                    continue
                result[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith(SCAN_PORTS):
                result[("port", port)] = port
        return result


# ---------------------------------------------------------------- signatures
# Every net gets the value of its cone under the same random patterns at
# the leaves, which are keyed by name, so that equal signatures in the two
# netlists mean the same function of the same registers and ports. The
# ECO's equivalence check then proves the result.
# Blocks of patterns with a leaf at 1 with these chances, so that wide AND
# and OR trees, such as one-hot selects, still show a change.
BIASES = (1 / 2, 1 / 8, 7 / 8, 1 / 32, 31 / 32, 1 / 128, 127 / 128)
BLOCK = 1024
PATTERNS = BLOCK * len(BIASES)
MASK = (1 << PATTERNS) - 1


def leaf_pattern(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest(), "big")
    generator = random.Random(seed)
    pattern = 0
    for bias in BIASES:
        block = 0
        for bit in range(BLOCK):
            if generator.random() < bias:
                block |= 1 << bit
        pattern = (pattern << BLOCK) | block
    return pattern


class Signatures:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.leaf_memo = {}

    def leaf(self, net):
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return ("const", net[-1])
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("open", net)
        if driver[0] == "port":
            return ("port", driver[1])
        name, pin = driver[1], driver[2]
        if self.netlist.is_leaf_cell(name):
            return ("seq", name, pin)
        return None

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.memo[current] = MASK if leaf[1] == "1" else 0
                else:
                    self.memo[current] = leaf_pattern("|".join(leaf))
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current][1], self.netlist.drivers[current][2]
            cell, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if self.netlist.direction(cell, p) == "INPUT"}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((cell, pin))
            if function is None:
                raise SystemExit(f"eco_patch: no function for {cell}/{pin}")
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = eval(function, {"__builtins__": {}}, values) & MASK
            stack.pop()
        return self.memo[net]

    def leaves(self, net):
        """Names of the leaves of a net's cone, as one frozen set."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.leaf_memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.leaf_memo[current] = frozenset() if leaf[0] == "const" else frozenset(["|".join(leaf)])
                stack.pop()
                continue
            name = self.netlist.drivers[current][1]
            cell, pins = self.netlist.cells[name]
            inputs = [n for p, n in pins.items() if self.netlist.direction(cell, p) == "INPUT"]
            missing = [n for n in inputs if n not in self.leaf_memo]
            if missing:
                stack.extend(missing)
                continue
            self.leaf_memo[current] = frozenset().union(*(self.leaf_memo[n] for n in inputs))
            stack.pop()
        return self.leaf_memo[net]

    def key(self, net):
        return (self(net), self.leaves(net))


def read_functions(paths):
    """Output functions of the Liberty cells as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = python_expression(match.group(1))
    return functions


def python_expression(text):
    text = text.strip()
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*|\))\s*'", r"(~\1)", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK_ONE", re.sub(r"\b0\b", "0", text))
    return text.replace("MASK_ONE", str(MASK))


# ---------------------------------------------------------------- cell views
def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                directions[macro]["_block"] = True
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def module_of(name):
    """Instance path of a cell's module; a cone is reused only inside it,
    where the floorplan has put its logic."""
    return name.rsplit(".", 1)[0] if "." in name else ""


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def port_name(name):
    return name


# ---------------------------------------------------------------- patch
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--database-netlist", required=True,
                        help="netlist written from the database, whose cells may be reused")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions = read_directions(options.lef)
    functions = read_functions(options.liberty)
    old = Netlist(options.old, directions)
    new = Netlist(options.new, directions)
    old_hash = Signatures(old, functions)
    new_hash = Signatures(new, functions)

    old_roots = old.roots()
    new_roots = new.roots()

    # Old nets by hash, for reuse. Nets driven by gates only; leaves are
    # found by name anyway.
    in_database = set()
    for line in open(options.database_netlist):
        match = re.match(r"\s*[A-Za-z0-9_]+\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\(", line)
        if match:
            in_database.add(plain(match.group(1)))
    reusable = {}
    for net, driver in old.drivers.items():
        if driver[1] not in in_database:
            continue
        if driver[0] == "cell" and not old.is_leaf_cell(driver[1]):
            reusable.setdefault((old_hash.key(net), module_of(driver[1])), (driver[1], driver[2]))

    changed = []
    for root, net in sorted(new_roots.items()):
        if root not in old_roots or old_hash.key(old_roots[root]) != new_hash.key(net):
            changed.append(root)

    new_registers = sorted(n for n in new.cells if new.is_leaf_cell(n) and n not in old.cells)
    gone_registers = sorted(n for n in old.cells if old.is_leaf_cell(n) and n not in new.cells)
    for name in new_registers + gone_registers:
        cell = (new.cells.get(name) or old.cells.get(name))[0]
        if not re.match(r"^DFF", cell):
            raise SystemExit(f"eco_patch: {name} ({cell}) is a new or removed cell the patch cannot handle")
    # The ECO stage clocks new registers from free clk leaves only.
    for name in new_registers:
        clock = new.cells[name][1].get("CLK")
        if clock != "clk":
            raise SystemExit(f"eco_patch: new register {name} is clocked by {clock}, not the free clk")

    lines = []
    report = []
    net_ids = {}
    copied = []
    reused = []
    counter = [0]

    def net_ref(net):
        """Tcl expression of the database net that carries new net NET."""
        if net in net_ids:
            return net_ids[net]
        key = f"$eco_net({len(net_ids)})"
        leaf = new_hash.leaf(net)
        if leaf is not None:
            kind = leaf[0]
            if kind == "const":
                lines.append(f"set eco_net({len(net_ids)}) [eco_constant {leaf[1]}]")
            elif kind == "port":
                lines.append(f"set eco_net({len(net_ids)}) [eco_port_net {{{port_name(leaf[1])}}}]")
            elif kind == "seq":
                lines.append(f"set eco_net({len(net_ids)}) [eco_output_net {{{database_name(leaf[1])}}} {{{leaf[2]}}}]")
            else:
                raise SystemExit(f"eco_patch: net {net} has no driver")
            net_ids[net] = key
            return key
        digest = (new_hash.key(net), module_of(new.drivers[net][1]))
        if digest in reusable:
            gate, pin = reusable[digest]
            lines.append(f"set eco_net({len(net_ids)}) [eco_output_net {{{database_name(gate)}}} {{{pin}}}]")
            reused.append(gate)
            net_ids[net] = key
            return key
        name, pin = new.drivers[net][1], new.drivers[net][2]
        cell, pins = new.cells[name]
        counter[0] += 1
        gate = f"eco_cell_{counter[0]}"
        index = len(net_ids)
        net_ids[net] = key
        lines.append(f"set eco_net({index}) [eco_new_net eco_net_{counter[0]}]")
        connections = []
        for other_pin, other_net in sorted(pins.items()):
            if new.direction(cell, other_pin) == "OUTPUT":
                if other_pin == pin:
                    connections.append(f"{other_pin} $eco_net({index})")
            else:
                connections.append(f"{other_pin} {net_ref(other_net)}")
        lines.append(f"eco_new_cell {gate} {cell} [list {' '.join(connections)}]")
        copied.append((gate, cell, name))
        return key

    # New registers first, so that cones can name their outputs.
    for name in new_registers:
        cell, pins = new.cells[name]
        output = [p for p in pins if new.direction(cell, p) == "OUTPUT"]
        lines.append(f"eco_new_register {{{database_name(name)}}} {cell} {{{' '.join(output)}}}")

    for root in changed:
        net = new_roots[root]
        reference = net_ref(net)
        if root[0] == "port":
            lines.append(f"eco_attach_port {{{port_name(root[1])}}} {reference}")
        else:
            lines.append(f"eco_attach {{{database_name(root[0])}}} {{{root[1]}}} {reference}")

    for name in gone_registers:
        lines.append(f"eco_remove_register {{{database_name(name)}}}")

    with open(options.tcl, "w") as out:
        out.write("# Generated by flow/eco_patch.py from the release and patched netlists; do not edit.\n")
        out.write("\n".join(lines) + "\n")

    with open(options.report, "w") as out:
        out.write(f"roots compared     {len(new_roots)}\n")
        out.write(f"roots patched      {len(changed)}\n")
        out.write(f"registers added    {len(new_registers)}\n")
        out.write(f"registers removed  {len(gone_registers)}\n")
        out.write(f"gates copied       {len(copied)}\n")
        out.write(f"old nets reused    {len(set(reused))}\n\n")
        for root in changed:
            out.write(f"patched  {root[0]}/{root[1]}\n")
        for name in new_registers:
            out.write(f"added    {name}\n")
        for name in gone_registers:
            out.write(f"removed  {name}\n")
    print(open(options.report).read().split("\n\n")[0])


if __name__ == "__main__":
    sys.exit(main())
