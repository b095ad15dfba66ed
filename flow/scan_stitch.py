#!/usr/bin/env python3
# ============================================================================
# scan_stitch.py : scan chain order by placement and clock branch
# ============================================================================
import argparse
import collections
import math
import re
import sys

Flop = collections.namedtuple("Flop", "name x y clock branch")
Head = collections.namedtuple("Head", "chain name pin x y clock branch")
Point = collections.namedtuple("Point", "x y")

BAND = 1.08
BALANCE = 0.10
LOOKAHEAD = 10
BLOCK_CLOCK_PIN = "clk"


class StitchError(Exception):
    pass


def read_cells(path):
    flops, heads, tails = [], {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[:1] == ["flop"] and len(words) == 6:
                _, name, x, y, clock, branch = words
                flops.append(Flop(name, float(x), float(y), clock, branch))
            elif words[:1] == ["head"] and len(words) == 8:
                _, chain, name, pin, x, y, clock, branch = words
                heads[int(chain)] = Head(int(chain), name, pin, float(x), float(y), clock, branch)
            elif words[:1] == ["tail"] and len(words) == 4:
                tails[int(words[1])] = Point(float(words[2]), float(words[3]))
            else:
                raise StitchError(f"{path}:{number}: unparsed line {line.strip()!r}")
    return flops, heads, tails


def distance(a, b):
    return math.hypot(a.x - b.x, a.y - b.y)


def centre(flops):
    return Point(sum(f.x for f in flops) / len(flops), sum(f.y for f in flops) / len(flops))


# ---------------------------------------------------------------- chains from ports
def split_by_x(flops, count):
    """Consecutive groups along x with about equal counts."""
    ordered = sorted(flops, key=lambda f: (f.x, f.y, f.name))
    size = math.ceil(len(ordered) / count)
    return [ordered[index * size:(index + 1) * size] for index in range(count)]


def serpentine(flops, downwards):
    """Bands along y, the direction along x turning at each band."""
    bands = collections.defaultdict(list)
    for flop in flops:
        bands[int(flop.y // BAND)].append(flop)
    order = []
    for turn, band in enumerate(sorted(bands, reverse=downwards)):
        order += sorted(bands[band], key=lambda f: (f.x, f.name), reverse=bool(turn % 2))
    return order


def u_order(group):
    """Down the west half of the group and back up the east half, so that both
    ends lie at the edge that holds the scan pins."""
    ordered = sorted(group, key=lambda f: (f.x, f.name))
    half = len(ordered) // 2
    return serpentine(ordered[:half], True) + serpentine(ordered[half:], False)


# ---------------------------------------------------------------- chains from blocks
def nearest_walk(flops, x, y):
    left = list(flops)
    order = []
    while left:
        step = min(left, key=lambda f: (math.hypot(f.x - x, f.y - y), f.name))
        left.remove(step)
        order.append(step)
        x, y = step.x, step.y
    return order


def share_branches(flops, heads, ports):
    """Whole clock branches to chains in a sweep from the heads farthest
    from the scan_out ports towards them, so that each chain holds branches
    beside its head or on its way to its port. Only a branch longer than a
    chain's share is divided. Each chain takes those of the next few
    branches that come nearest to filling it, and the chains left share the
    rest equally."""
    chains = sorted(heads, key=lambda c: (-distance(heads[c], ports), c))
    share = math.ceil(len(flops) / len(chains))

    branches = collections.defaultdict(list)
    for flop in flops:
        branches[flop.branch].append(flop)
    pending = [(sorted(members, key=lambda f: (-distance(f, ports), f.name)), len(members) > share)
               for _, members in sorted(branches.items(),
                                        key=lambda item: (-distance(centre(item[1]), ports), item[0]))]

    groups = {}
    left = len(flops)
    slack = int(share * BALANCE / 4)
    for done, chain in enumerate(chains):
        target = round(left / (len(chains) - done))
        group = []
        while pending and len(group) < target:
            room = target - len(group)
            window = list(range(min(LOOKAHEAD, len(pending))))
            divided = next((i for i in window if pending[i][1]), None)
            whole = [i for i in window if divided is None or i < divided]
            if divided is None:
                chosen = best_fit([len(pending[i][0]) for i in whole], room, slack)
            else:
                chosen = []
                for index in whole:
                    if len(pending[index][0]) <= room - sum(len(pending[i][0]) for i in chosen):
                        chosen.append(index)
            for index in chosen:
                group += pending[index][0]
            if divided is not None:
                members = pending[divided][0]
                room = target - len(group)
                group += members[:room]
                pending[divided] = (members[room:], True)
            pending = [item for index, item in enumerate(pending) if index not in chosen and item[0]]
            if divided is None and len(chosen) < len(whole):
                break
        groups[chain] = group
        left -= len(group)
    if pending:
        raise StitchError(f"{sum(len(m) for m, _ in pending)} flops are left over")
    return groups


def best_fit(sizes, room, slack):
    """Indices of the sizes whose sum comes nearest to room, at most slack
    over it, earlier ones preferred."""
    best = None
    for mask in range(1 << len(sizes)):
        chosen = [i for i in range(len(sizes)) if mask >> i & 1]
        total = sum(sizes[i] for i in chosen)
        if total > room + slack:
            continue
        key = (abs(room - total), sum(chosen), chosen)
        if best is None or key < best:
            best = key
    return best[2]


def branch_order(head, end, runs):
    """Order of a chain's branches from its head to its port: nearest branch
    first, then any stretch reversed that shortens the way."""
    points = {name: centre(members) for name, members in runs.items()}
    order = []
    here = head
    left = sorted(runs)
    while left:
        step = min(left, key=lambda name: (distance(here, points[name]), name))
        left.remove(step)
        order.append(step)
        here = points[step]

    def length(sequence):
        stops = [head] + [points[name] for name in sequence] + [end]
        return sum(distance(a, b) for a, b in zip(stops, stops[1:]))

    better = True
    while better:
        better = False
        for first in range(len(order) - 1):
            for last in range(first + 1, len(order)):
                trial = order[:first] + order[first:last + 1][::-1] + order[last + 1:]
                if length(trial) < length(order) - 1e-9:
                    order, better = trial, True
    return order


def walk_branches(head, end, flops):
    runs = collections.defaultdict(list)
    for flop in flops:
        runs[flop.branch].append(flop)
    chain = []
    x, y = head.x, head.y
    for name in branch_order(Point(head.x, head.y), end, runs):
        chain += nearest_walk(runs[name], x, y)
        x, y = chain[-1].x, chain[-1].y
    return chain


# ---------------------------------------------------------------- commands
def chain_commands(index, head, chain):
    """Tcl of one chain, with a lockup latch wherever the chain passes to
    another clock branch, and the latches as (chain, from, to) branches. The
    latch is clocked like the side that launches."""
    lines = [f"# chain {index}: {len(chain)} flops"]
    lockups = []

    def lockup(source, pin, clock_pin, branch, target):
        lockups.append((index, branch, target.branch))
        return (f"scan_lockup {{{source}}} {{{pin}}} {clock_pin} {{{target.name}}} SI "
                f"scan_lockup_{index}_{len(lockups)} {{{branch}}}")

    if head and head.branch != chain[0].branch:
        lines.append(lockup(head.name, head.pin, BLOCK_CLOCK_PIN, head.branch, chain[0]))
    elif head:
        lines.append(f"scan_link {{{head.name}}} {{{head.pin}}} {{{chain[0].name}}} SI")
    else:
        lines.append(f"scan_head {{scan_in[{index}]}} {{{chain[0].name}}} SI")
    for before, after in zip(chain, chain[1:]):
        if before.branch != after.branch:
            lines.append(lockup(before.name, "QN", "CLK", before.branch, after))
        else:
            lines.append(f"scan_link {{{before.name}}} QN {{{after.name}}} SI")
    lines.append(f"scan_tail {{{chain[-1].name}}} QN {{scan_out[{index}]}}")
    return lines, lockups


# ---------------------------------------------------------------- check of a stitch
TCL_WORD = re.compile(r"\{([^{}]*)\}|(\S+)")


def check_stitch(lines, flops, heads):
    """Every link between two clock branches must pass a lockup latch, which
    is kept on the branch of the side that launches, and every flop is on
    exactly one chain."""
    branch_of = {f.name: f.branch for f in flops}
    blocks = {h.name: h.branch for h in heads.values()}
    branch_of.update(blocks)
    failures = []
    seen = collections.Counter()
    chain = "?"
    for number, line in enumerate(lines, 1):
        if match := re.match(r"^# chain (\d+):", line):
            chain = match.group(1)
            continue
        if not line.strip() or line.startswith("#"):
            continue
        words = [plain or braced for braced, plain in TCL_WORD.findall(line)]
        command, arguments = words[0], words[1:]
        if command == "scan_link" and len(arguments) == 4:
            source, target = arguments[0], arguments[2]
        elif command == "scan_lockup" and len(arguments) == 7:
            source, target = arguments[0], arguments[3]
            if arguments[6] != branch_of.get(source):
                failures.append(f"chain {chain}: latch {arguments[5]} is kept on branch {arguments[6]}, "
                                f"its source {source} is on {branch_of.get(source)}")
        elif command == "scan_head" and len(arguments) == 3:
            source, target = None, arguments[1]
        elif command == "scan_tail" and len(arguments) == 3:
            source, target = arguments[0], None
        else:
            failures.append(f"line {number}: unparsed command {line.strip()!r}")
            continue
        for name in (source, target):
            if name is not None and name not in branch_of:
                failures.append(f"chain {chain}: {name} is neither a flop nor a block of the cells")
        if target in branch_of and target not in blocks:
            seen[target] += 1
        if command == "scan_link" and source in branch_of and target in branch_of \
                and branch_of[source] != branch_of[target]:
            failures.append(f"chain {chain}: {source} ({branch_of[source]}) feeds {target} "
                            f"({branch_of[target]}) without a lockup latch")
    failures += [f"{name} is on {count} chains" for name, count in sorted(seen.items()) if count > 1]
    failures += [f"{f.name} is on no chain" for f in flops if not seen[f.name]]
    return failures


# ---------------------------------------------------------------- report
def branch_runs(chain):
    runs = []
    for flop in chain:
        if runs and runs[-1][0] == flop.branch:
            runs[-1][1] += 1
        else:
            runs.append([flop.branch, 1])
    return runs


def write_report(chains, heads, lockups):
    lines = []
    for index, chain in enumerate(chains):
        clocks = collections.Counter(f.clock for f in chain)
        entry = f"{heads[index].name}/{heads[index].pin}" if index in heads else f"scan_in[{index}]"
        lines.append(f"chain {index:2d}  flops {len(chain):5d}  from {entry}  "
                     + "  ".join(f"{clock} {count}" for clock, count in sorted(clocks.items())))
    lines.append(f"lockup latches {len(lockups)}")
    lines += [f"  chain {index}: {old} -> {new}" for index, old, new in lockups]

    # Chains that start in blocks also list their branches in order.
    if heads:
        changes = 0
        lines.append("branch order")
        for index, chain in enumerate(chains):
            runs = branch_runs(chain)
            latches = sum(1 for chain_index, _, _ in lockups if chain_index == index)
            changes += len(runs) - 1 + (heads[index].branch != chain[0].branch)
            lines.append(f"  chain {index:2d}  flops {len(chain):5d}  latches {latches:3d}  "
                         f"{heads[index].branch} > "
                         + " > ".join(f"{name}:{count}" for name, count in runs))
        lines.append(f"branch changes {changes}: {len(lockups)} behind a lockup latch, "
                     f"{changes - len(lockups)} without")
    return lines


# ---------------------------------------------------------------- main
def stitch(args):
    flops, heads, tails = read_cells(args.cells)
    if args.check:
        with open(args.check) as handle:
            return check_stitch(handle.read().splitlines(), flops, heads)

    tail_clocks = {}
    for item in filter(None, re.split(r"[,\s]+", args.tail_clocks)):
        clock, chain = item.split(":")
        tail_clocks[clock] = int(chain)

    main_flops = [f for f in flops if f.clock not in tail_clocks]
    if heads:
        lost = [f.name for f in flops if f.branch == "none"]
        if lost:
            raise StitchError(f"{len(lost)} flops have no clock branch, first {lost[0]}")
        if sorted(heads) != list(range(args.chains)):
            raise StitchError(f"chains {sorted(heads)} enter blocks, not 0 to {args.chains - 1}")
        if sorted(tails) != sorted(heads):
            raise StitchError(f"scan_out ports {sorted(tails)} do not match the chains")
        groups = share_branches(main_flops, heads, centre(list(tails.values())))
        chains = {c: walk_branches(heads[c], tails[c], g) for c, g in groups.items()}
        lengths = [len(chain) for chain in chains.values()]
        if max(lengths) - min(lengths) > BALANCE * max(lengths):
            raise StitchError(f"chains of {min(lengths)} to {max(lengths)} flops differ by more "
                              f"than {BALANCE:.0%}")
    else:
        chains = {c: u_order(g) for c, g in enumerate(split_by_x(main_flops, args.chains))}

    # Registers of a tail clock follow the chain's own, behind a lockup latch.
    for clock, chain in tail_clocks.items():
        own = [f for f in flops if f.clock == clock]
        last = chains[chain][-1] if chains[chain] else heads[chain]
        chains[chain] += nearest_walk(own, last.x, last.y)

    lines, lockups = [], []
    for index in range(args.chains):
        chain = chains[index]
        if not chain:
            raise StitchError(f"chain {index} is empty")
        commands, latches = chain_commands(index, heads.get(index), chain)
        lines += commands
        lockups += latches

    failures = check_stitch(lines, flops, heads)
    if not failures:
        report = write_report([chains[i] for i in range(args.chains)], heads, lockups)
        with open(args.tcl, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("--chains", type=int)
    parser.add_argument("--tail-clocks", default="",
                        help="CLOCK:CHAIN,... clocks whose registers end that chain alone")
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    parser.add_argument("--check", metavar="TCL", help="check a written stitch against the cells")
    args = parser.parse_args()
    if not args.check and (args.chains is None or not args.tcl or not args.report):
        parser.error("--chains, --tcl and --report are needed unless --check is given")

    try:
        failures = stitch(args)
    except (StitchError, OSError, ValueError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print("scan_stitch: FAIL")
        return 1
    if args.check:
        print("scan_stitch: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
