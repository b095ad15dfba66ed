#!/usr/bin/env python3
# ============================================================================
# scan_stitch.py : scan chain order by placement
# ============================================================================
import argparse
import collections
import math
import re
import sys

Flop = collections.namedtuple("Flop", "name x y clock")
Head = collections.namedtuple("Head", "chain name pin x y clock")

BAND = 1.08


def read_cells(path):
    flops, heads = [], {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["flop"]:
                _, name, x, y, clock = words
                flops.append(Flop(name, float(x), float(y), clock))
            elif words[:1] == ["head"]:
                _, chain, name, pin, x, y, clock = words
                heads[int(chain)] = Head(int(chain), name, pin, float(x), float(y), clock)
    return flops, heads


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
def share_out(flops, heads):
    """Each flop to a near head, with the chains kept within one flop of
    equal length."""
    capacity = math.ceil(len(flops) / len(heads))
    pairs = sorted((math.hypot(f.x - h.x, f.y - h.y), index, chain)
                   for index, f in enumerate(flops) for chain, h in heads.items())
    groups = {chain: [] for chain in heads}
    taken = set()
    for _, index, chain in pairs:
        if index in taken or len(groups[chain]) >= capacity:
            continue
        groups[chain].append(flops[index])
        taken.add(index)
    return groups


def nearest_walk(flops, x, y):
    left = list(flops)
    order = []
    while left:
        step = min(left, key=lambda f: (math.hypot(f.x - x, f.y - y), f.name))
        left.remove(step)
        order.append(step)
        x, y = step.x, step.y
    return order


# ---------------------------------------------------------------- commands
def chain_commands(index, head, chain, lockups):
    lines = [f"# chain {index}: {len(chain)} flops"]
    if head:
        lines.append(f"scan_link {{{head.name}}} {{{head.pin}}} {{{chain[0].name}}} SI")
        before_clock = head.clock
    else:
        lines.append(f"scan_head {{scan_in[{index}]}} {{{chain[0].name}}} SI")
        before_clock = chain[0].clock
    for before, after in zip(chain, chain[1:]):
        if before.clock != after.clock:
            lockups.append((index, before.clock, after.clock))
            lines.append(f"scan_lockup {{{before.name}}} QN CLK {{{after.name}}} SI "
                         f"scan_lockup_{index}_{len(lockups)}")
        else:
            lines.append(f"scan_link {{{before.name}}} QN {{{after.name}}} SI")
    if head and head.clock != chain[0].clock:
        raise SystemExit(f"scan_stitch.py: chain {index} leaves its block on another clock")
    lines.append(f"scan_tail {{{chain[-1].name}}} QN {{scan_out[{index}]}}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--tail-clocks", default="",
                        help="CLOCK:CHAIN,... clocks whose registers end that chain alone")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flops, heads = read_cells(args.cells)
    tails = {}
    for item in filter(None, re.split(r"[,\s]+", args.tail_clocks)):
        clock, chain = item.split(":")
        tails[clock] = int(chain)

    main_flops = [f for f in flops if f.clock not in tails]
    if heads:
        if sorted(heads) != list(range(args.chains)):
            raise SystemExit(f"scan_stitch.py: chains {sorted(heads)} enter blocks, "
                             f"not 0 to {args.chains - 1}")
        groups = share_out(main_flops, heads)
        chains = {c: nearest_walk(g, heads[c].x, heads[c].y) for c, g in groups.items()}
    else:
        chains = {c: u_order(g) for c, g in enumerate(split_by_x(main_flops, args.chains))}

    # Registers of a tail clock follow the chain's own, behind a lockup latch.
    for clock, chain in tails.items():
        own = [f for f in flops if f.clock == clock]
        last = chains[chain][-1] if chains[chain] else heads[chain]
        chains[chain] += nearest_walk(own, last.x, last.y)

    lines, lockups, report = [], [], []
    for index in range(args.chains):
        chain = chains[index]
        if not chain:
            raise SystemExit(f"scan_stitch.py: chain {index} is empty")
        lines += chain_commands(index, heads.get(index), chain, lockups)
        clocks = collections.Counter(f.clock for f in chain)
        entry = f"{heads[index].name}/{heads[index].pin}" if index in heads else f"scan_in[{index}]"
        report.append(f"chain {index:2d}  flops {len(chain):5d}  from {entry}  "
                      + "  ".join(f"{clock} {count}" for clock, count in sorted(clocks.items())))

    report.append(f"lockup latches {len(lockups)}")
    report += [f"  chain {index}: {old} -> {new}" for index, old, new in lockups]
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
