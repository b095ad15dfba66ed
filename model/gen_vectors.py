#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : writes the tile and top test vectors
# ============================================================================

import argparse
import filecmp
import os
import random
import sys
import tempfile
import textwrap

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ddc_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
GENERATOR = "model/gen_vectors.py"

RESET_CYCLES = 8
OPERATION_SPACING = 32
FREQ, PHASE, SOURCE, CONTROL = 0, 1, 2, 3


# ----------------------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------------------

def random_samples(seed, shape):
    generator = random.Random(seed)
    count = int(np.prod(shape))
    values = [generator.getrandbits(12) for _ in range(count)]
    return (np.array(values, dtype=np.int64).reshape(shape) ^ 0x800) - 0x800


def tone_samples(lines, freq, amplitude, phase):
    samples = np.zeros((lines, 4), dtype=np.int64)
    for line in range(lines):
        for k in range(4):
            angle = (phase + (4 * line + k) * freq) & model.MASK32
            samples[line, k] = model.round_k(amplitude * model.cosine12(angle), 11)
    return samples


class TileScenario:
    fields = ("rst_n", "run_en", "nco_sync", "adc_valid", "cfg_wr", "cfg_addr", "cfg_data")

    def __init__(self, lines, seed):
        self.signals = {name: np.zeros(lines, dtype=np.int64) for name in self.fields}
        self.signals["adc_samples"] = random_samples(seed, (lines, 4))
        self.signals["adc_valid"][:] = 1
        self.signals["rst_n"][RESET_CYCLES:] = 1
        self.signals["run_en"][4:] = 1

    def write(self, line, field, value):
        self.signals["cfg_wr"][line] = 1
        self.signals["cfg_addr"][line] = field
        self.signals["cfg_data"][line] = value

    def sync(self, line):
        self.signals["nco_sync"][line] = 1

    def hold(self, name, start, stop, value):
        self.signals[name][start:stop] = value


class TopScenario:
    def __init__(self, lines, seed, run_from=4):
        self.signals = {name: np.zeros(lines, dtype=np.int64)
                        for name in ("rst_n", "run_en", "nco_sync")}
        self.signals["adc_samples"] = random_samples(seed, (lines, 4, 4))
        self.signals["adc_valid"] = np.ones((lines, 4), dtype=np.int64)
        self.signals["rst_n"][RESET_CYCLES:] = 1
        self.signals["run_en"][run_from:] = 1
        self.operations = []
        self.next_issue = RESET_CYCLES

    def operation(self, kind, channel, field, data=0, strobe=0xF, address=None):
        if address is None:
            address = 0x10 * channel + 4 * field
        issue = self.next_issue
        self.operations.append((issue, kind, strobe if kind == model.WRITE else 0, address, data))
        self.next_issue = issue + OPERATION_SPACING
        return issue

    def write(self, channel, field, data, strobe=0xF):
        return self.operation(model.WRITE, channel, field, data, strobe)

    def read(self, channel, field, address=None):
        return self.operation(model.READ, channel, field, address=address)

    def sync_after_operations(self):
        line = self.operations[-1][0] + model.OPERATION_GUARD_CYCLES
        self.signals["nco_sync"][line] = 1
        self.next_issue = line + 1
        return line

    def reset(self, start, cycles):
        self.signals["rst_n"][start:start + cycles] = 0
        self.next_issue = start + cycles


# ----------------------------------------------------------------------------
# Tile scenarios
# ----------------------------------------------------------------------------

def tile_workload():
    scenario = TileScenario(1300, seed=101)
    scenario.write(9, FREQ, 0x1C71C71C)
    scenario.write(11, PHASE, 0x2AAAAAAB)
    scenario.sync(14)
    return scenario


def tile_control():
    scenario = TileScenario(1460, seed=102)
    invalid = random.Random(1102)
    for line in range(20, 1460):
        if invalid.getrandbits(4) == 0:
            scenario.signals["adc_valid"][line] = 0
    scenario.write(10, FREQ, 0x0F5C28F6)
    scenario.write(12, PHASE, 0x40000000)
    scenario.sync(14)

    # run pauses of one to six cycles, at both output phases
    for number, start in enumerate((200, 301, 402, 503, 604, 705, 757)):
        length = (1, 2, 3, 4, 5, 6, 2)[number]
        scenario.hold("run_en", start, start + length, 0)

    # writes and a sync while run is low
    scenario.hold("run_en", 800, 860, 0)
    scenario.write(810, FREQ, 0xE3D70A3E)
    scenario.write(812, PHASE, 0x9E3779B9)
    scenario.sync(830)

    # back-to-back syncs
    scenario.write(950, FREQ, 0x2468ACE1)
    scenario.sync(1000)
    scenario.sync(1001)
    scenario.sync(1002)

    # write and sync at the same edge: the sync loads the older PHASE
    scenario.write(1100, PHASE, 0x12345678)
    scenario.sync(1100)
    scenario.sync(1200)
    return scenario


def tile_reset():
    scenario = TileScenario(900, seed=103)
    scenario.write(9, FREQ, 0x3A5E1F07)
    scenario.write(11, PHASE, 0x0BADF00D)
    scenario.sync(13)

    # reset in traffic with run high, a write in the first cycle after it
    scenario.hold("rst_n", 300, 303, 0)
    scenario.write(303, FREQ, 0x5555AAAB)
    scenario.write(305, PHASE, 0x70000000)
    scenario.sync(307)

    # reset with run low throughout, stopped where out_valid holds 1
    start = 560
    probe = model.simulate_tile(scenario.signals)
    if not probe["out_valid"][start]:
        start += 1
    scenario.hold("run_en", start, start + 30, 0)
    scenario.hold("rst_n", start + 5, start + 9, 0)
    scenario.write(start + 9, FREQ, 0xC0FFEE01)
    scenario.write(start + 11, PHASE, 0x33333333)
    scenario.sync(start + 14)
    return scenario


def tile_tone():
    lines = 640
    freq = 0x0A3D70A4
    scenario = TileScenario(lines, seed=104)
    scenario.signals["adc_samples"] = tone_samples(lines, freq, 1800, 0x1F000000)
    scenario.write(9, FREQ, freq)
    scenario.sync(12)

    # impulse at sample 2, placed so that its centre is a delivered word
    scenario.write(400, FREQ, 0)
    scenario.sync(403)
    scenario.signals["adc_samples"][400:] = 0
    line = 500
    probe = model.simulate_tile(scenario.signals)
    centre = line + model.WINDOW_WORDS // 2 + model.INGRESS_TO_TILE_OUTPUT - model.INGRESS_TO_TILE_INPUT
    if not probe["out_valid"][centre]:
        line += 1
    scenario.signals["adc_samples"][line, 2] = 2047
    return scenario


# ----------------------------------------------------------------------------
# Top scenarios
# ----------------------------------------------------------------------------

def top_workload():
    scenario = TopScenario(2560, seed=201)
    plan = [
        # channel, source, freq, phase
        (0, 1, 0x13579BDF, 0x40000000),
        (1, 1, 0x13579BDF, 0x40000000),
        (2, 1, 0x13579BDF, 0x40000000),
        (3, 1, 0x13579BDF, 0x40000000),
        (4, 2, 0xF0F0F0F1, 0),
        (5, 2, 0xF0F0F0F1, 0),
        (6, 2, 0x0CCCCCCD, 0),
        (7, 3, 0x27D27D28, 0x8C000000),
        (8, 0, 0x11111111, 0),
        (9, 1, 0x89ABCDEF, 0),
        (10, 2, 0xDB6DB6DB, 0),
        (11, 3, 0x06666666, 0x01234567),
        (12, 0, 0xFEDCBA98, 0),
        (13, 1, 0x3C3C3C3C, 0),
        (14, 2, 0x5A5A5A5A, 0),
        (15, 3, 0x7FFFFFFF, 0),
    ]
    for channel, source, freq, phase in plan:
        if channel == 9:
            scenario.write(channel, FREQ, freq & 0x0000FFFF, strobe=0x3)
            scenario.write(channel, FREQ, freq & 0xFFFF0000, strobe=0xC)
        else:
            scenario.write(channel, FREQ, freq)
        if source:
            scenario.write(channel, SOURCE, source | 0xFFFFFFFC)
        if phase:
            scenario.write(channel, PHASE, phase)
    scenario.operation(model.WRITE, 0, 0, 0xFFFFFFFF, address=0x10C)
    scenario.operation(model.WRITE, 0, 0, 0xFFFFFFFF, address=0x03C)
    sync = scenario.sync_after_operations()

    # read-back after the sync
    scenario.read(9, FREQ)
    scenario.read(7, PHASE)
    scenario.read(15, SOURCE)
    scenario.read(3, 3)
    scenario.operation(model.READ, 0, 0, address=0x100)
    scenario.operation(model.READ, 0, 0, address=0xFFE)
    scenario.read(11, PHASE, address=0x0B7)
    scenario.groups = [[0, 1, 2, 3], [4, 5]]
    scenario.hops = [(sync, scenario.groups, False)]
    return scenario


def _hop_setup(scenario):
    # distinct FREQ (tile 4s keeps 0) and SOURCE = tile mod 4
    for channel in range(model.NUM_TILES):
        if channel % 4:
            scenario.write(channel, SOURCE, channel % 4)
        if channel >= 4:
            scenario.write(channel, FREQ, (0x0B1C2D3F * channel) & model.MASK32)
    return scenario.sync_after_operations()


def top_hop():
    scenario = TopScenario(2000, seed=202)
    first = _hop_setup(scenario)

    # groups share a source, take a common FREQ and PHASE
    for channel in range(model.NUM_TILES):
        group = channel % 4
        scenario.write(channel, FREQ, (0x1FEDCBA7 + 0x2B000000 * group) & model.MASK32)
        if group in (1, 3):
            scenario.write(channel, PHASE, 0x5000000 * group)
    hop = scenario.sync_after_operations()
    groups = [[c for c in range(model.NUM_TILES) if c % 4 == g] for g in range(4)]
    scenario.hops = [(first, None, False), (hop, groups, True)]
    return scenario


def top_hop_runlow():
    scenario = TopScenario(2200, seed=203)
    first = _hop_setup(scenario)

    # every tile takes the same settings, synced inside a run-low window
    for channel in range(model.NUM_TILES):
        scenario.write(channel, FREQ, 0x2D82D82D)
        if channel % 4 != 2:
            scenario.write(channel, SOURCE, 2)
    hop = scenario.sync_after_operations()
    scenario.signals["run_en"][hop - 20:hop + 37] = 0
    scenario.hops = [(first, None, False), (hop, [list(range(model.NUM_TILES))], False)]
    return scenario


def top_impulse():
    lines = 320
    scenario = TopScenario(lines, seed=204)
    scenario.read(0, FREQ)
    scenario.read(15, SOURCE)
    scenario.signals["adc_samples"][:, 0, :] = 0

    # centre of the response on a delivered word
    line = 180
    probe = model.simulate_top(scenario.signals, scenario.operations)
    centre = line + model.WINDOW_WORDS // 2 + model.INGRESS_TO_JESD
    if not probe["jesd_valid"][centre][0]:
        line += 1
    scenario.signals["adc_samples"][line, 0, 2] = 2047
    scenario.impulse = line
    scenario.hops = []
    return scenario


def top_pause():
    scenario = TopScenario(1480, seed=205, run_from=20)

    # power-up with run low through the reset; access in the first cycle after it
    scenario.write(0, FREQ, 0x1999999A)
    scenario.write(5, SOURCE, 3)
    scenario.write(5, FREQ, 0x1999999A)
    scenario.write(10, PHASE, 0x77777777)
    first = scenario.sync_after_operations()

    # run pauses of one to six cycles, at both output phases
    for start, length in ((400, 1), (481, 2), (562, 3), (643, 4), (724, 5), (805, 6), (851, 2)):
        scenario.signals["run_en"][start:start + length] = 0

    # core reset in traffic, access in the first cycle after it
    scenario.reset(950, RESET_CYCLES)
    scenario.write(3, FREQ, 0x0A0A0A0B)
    scenario.write(3, SOURCE, 1)
    scenario.read(3, FREQ)
    scenario.read(5, FREQ)
    second = scenario.sync_after_operations()
    scenario.hops = [(first, None, False), (second, None, False)]
    return scenario


def top_stop_source():
    # ADC 1 drives 1000 in every sample, the others 0; every channel on ADC 1
    # at FREQ 0 and PHASE 0, loaded by a sync
    scenario = TopScenario(1600, seed=206)
    scenario.signals["adc_samples"][:] = 0
    scenario.signals["adc_samples"][:, 1, :] = 1000
    for channel in range(model.NUM_TILES):
        scenario.write(channel, SOURCE, 1)
    first = scenario.sync_after_operations()
    stopped = (0, 9)

    # channels 0 (west) and 9 (east) stopped, moved to ADC 2 by a sync while
    # stopped, and resumed, with run high; channels 5 and 13 move with them
    # and keep running, so that each resumed tile has a running twin
    for field, value in ((CONTROL, 1), (SOURCE, 2), (CONTROL, 0)):
        for channel in stopped + ((5, 13) if field == SOURCE else ()):
            scenario.write(channel, field, value)
        scenario.sync_after_operations()

    # the same back to ADC 1, with run low over the sync that loads it
    for field, value in ((CONTROL, 1), (SOURCE, 1), (CONTROL, 0)):
        for channel in stopped:
            scenario.write(channel, field, value)
        sync = scenario.sync_after_operations()
        if field == SOURCE:
            scenario.signals["run_en"][sync - 12:sync + 9] = 0
    scenario.hops = [(first, None, False)]
    return scenario


# ----------------------------------------------------------------------------
# Release 1.2 copies
# ----------------------------------------------------------------------------

def top_workload_v12():
    # CONTROL of channel 3 with STOP clear, so that every channel runs and the
    # read-back of 0 still shows bits 31:1 reading as zero
    scenario = top_workload()
    scenario.operations = [
        (issue, kind, strobe, address, 0xFFFFFFFE if kind == model.WRITE and address == 0x03C else data)
        for issue, kind, strobe, address, data in scenario.operations]
    return scenario


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def banner(name, description):
    rule = "// " + "=" * 76
    return [rule, f"// {name} : {description}", rule]


def tile_lines(signals, result):
    lines = []
    for c in range(len(signals["rst_n"])):
        valid = result["out_valid"][c]
        value = 0
        if valid is not None:
            value |= 1 << 119
            if valid:
                value |= 1 << 118 | result["out_data"][c] << 86
        value |= int(signals["rst_n"][c]) << 85
        value |= int(signals["run_en"][c]) << 84
        value |= int(signals["nco_sync"][c]) << 83
        value |= int(signals["adc_valid"][c]) << 82
        value |= model.pack_adc(signals["adc_samples"][c]) << 34
        value |= int(signals["cfg_wr"][c]) << 33
        value |= int(signals["cfg_addr"][c]) << 32
        value |= int(signals["cfg_data"][c]) & model.MASK32
        lines.append(f"{value:030x}")
    return lines


def top_lines(signals, result):
    lines = []
    for c in range(len(signals["rst_n"])):
        valid = result["jesd_valid"][c]
        value = 0
        if all(v is not None for v in valid):
            value |= 1 << 727
            for tile, bit in enumerate(valid):
                if bit:
                    value |= 1 << (711 + tile)
                    value |= result["jesd_data"][c][tile] << (199 + 32 * tile)
        value |= int(signals["rst_n"][c]) << 198
        value |= int(signals["run_en"][c]) << 197
        value |= int(signals["nco_sync"][c]) << 196
        for adc in range(4):
            word = int(signals["adc_valid"][c][adc]) << 48 | model.pack_adc(signals["adc_samples"][c][adc])
            value |= word << (49 * adc)
        lines.append(f"{value:0182x}")
    return lines


def axi_lines(expected, lines):
    out = []
    for issue, kind, strobe, response, address, data in expected:
        value = issue << 80 | kind << 78 | strobe << 74 | response << 72 | (address & 0xFFF) << 60
        out.append(f"{value | (data & model.MASK32):024x}")
    out.append(f"{lines << 80 | model.END << 78:024x}")
    return out


# ----------------------------------------------------------------------------
# Scenario checks
# ----------------------------------------------------------------------------

def check_pauses(run, valid_trace, depth):
    # (length parity, out_valid held) of every run pause
    covered = set()
    for start in range(1, len(run)):
        if run[start - 1] and not run[start]:
            stop = start
            while stop < len(run) and not run[stop]:
                stop += 1
            covered.add(((stop - start) % 2, bool(valid_trace[start + depth - 1])))
    return covered


def check_hops(name, scenario, result):
    notes = []
    syncs = [h[0] for h in scenario.hops]
    for sync, groups, tight in scenario.hops:
        if not groups:
            continue
        later = [s for s in syncs if s > sync]
        stop = later[0] + model.CONTROL_DEPTH if later else len(result["jesd_valid"])
        for group in groups:
            streams = [model.delivered_after(result, sync + model.CONTROL_DEPTH, tile) for tile in group]
            limit = len(model.delivered_after(result, stop, group[0]))
            length = min(len(s) for s in streams) - limit
            differs = [len({s[i] for s in streams}) > 1 for i in range(length)]
            if length < model.SETTLING_WORDS + 100:
                raise AssertionError(f"{name}: hop at {sync} compares only {length} words")
            if any(differs[model.SETTLING_WORDS:]):
                raise AssertionError(f"{name}: tiles {group} differ after {model.SETTLING_WORDS} words")
            last = max([i + 1 for i, d in enumerate(differs) if d] or [0])
            notes.append((sync, group, last, length))
        if tight and not any(n[2] == model.SETTLING_WORDS for n in notes if n[0] == sync):
            raise AssertionError(f"{name}: no group differs at word {model.SETTLING_WORDS} of the hop at {sync}")
    return notes


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------

TILE_SCENARIOS = {
    "tile_workload": (tile_workload, "sustained workload, random full-scale samples",
                      "Random full-scale samples with valid high, FREQ and PHASE written "
                      "and synced, run high throughout."),
    "tile_control": (tile_control, "run pauses, syncs and writes with run low",
                     "Run pauses of one to six cycles at both output phases, writes and a "
                     "sync with run low, back-to-back syncs, a write and a sync at one edge, "
                     "and words with adc_valid low."),
    "tile_reset": (tile_reset, "resets in traffic, with run high and low",
                   "A reset in traffic with run high and one with run low throughout, each "
                   "followed by a write in the first cycle after it and a sync."),
    "tile_tone": (tile_tone, "tone at the NCO frequency, then an impulse",
                  "A tone at the NCO frequency, which comes out at DC, then an impulse at "
                  "sample 2 whose response is centred on a delivered word."),
}

TOP_SCENARIOS = {
    "top_workload": (top_workload, "sustained workload on sixteen channels",
                     "All four ADCs random, sixteen channels set to various sources and "
                     "frequencies (tiles 0 to 3 and 4 to 5 alike), partial-strobe, reserved "
                     "and DECERR accesses, a sync and read-back."),
    "top_hop": (top_hop, "coherent hop in four groups, run high",
                "Distinct settings in every tile, then a hop to four groups of four tiles "
                "with the same settings, synced with run high."),
    "top_hop_runlow": (top_hop_runlow, "coherent hop of all tiles, sync with run low",
                       "Distinct settings in every tile, then a hop of all sixteen tiles to "
                       "one source and frequency, synced inside a run-low window."),
    "top_impulse": (top_impulse, "impulse through ADC 0 for the latency",
                    "An impulse at sample 2 on ADC 0, seen by every tile at reset settings, "
                    "for the ADC latency."),
    "top_pause": (top_pause, "run pauses, resets and first-cycle accesses",
                  "Power-up with run low through the reset, run pauses of one to six cycles "
                  "at both output phases, and a core reset in traffic, each reset followed "
                  "by an access in its first cycle."),
}


# Scenarios of the channel stop (release 1.2 on), simulated with it
STOP_SCENARIOS = {
    "top_stop_source": (top_stop_source, "SOURCE loaded while channels are stopped",
                        "ADC 1 at 1000 and the others at 0; channels 0 and 9 stopped, moved "
                        "from ADC 1 to ADC 2 by a sync while stopped (with 5 and 13 running) "
                        "and resumed, then the same back to ADC 1 with run low over the sync "
                        "that loads it."),
}

# AXI lists of release 1.2 for the lanes of a release 1.1 scenario
AXI_V12 = {
    "top_workload": (top_workload_v12,
                     "AXI4-Lite operations of top_workload from release 1.2, with the expected "
                     "responses. CONTROL of channel 3 is written with 0xFFFFFFFE, so every "
                     "channel runs and the lanes are those of top_workload.hex."),
}


def generate(folder):
    summary = []

    for name, (build, description, detail) in TILE_SCENARIOS.items():
        scenario = build()
        result = model.simulate_tile(scenario.signals)
        lines = tile_lines(scenario.signals, result)
        if name == "tile_control":
            covered = check_pauses(scenario.signals["run_en"], result["out_valid"], 1)
            if covered != {(0, False), (0, True), (1, False), (1, True)}:
                raise AssertionError(f"{name}: pauses cover only {sorted(covered)}")
        write_file(folder, f"{name}.hex", description, lines)
        delivered = sum(1 for v in result["out_valid"] if v)
        summary.append((f"{name}.hex", len(lines), delivered, detail))

    for name, (build, description, detail) in TOP_SCENARIOS.items():
        scenario = build()
        result = model.simulate_top(scenario.signals, scenario.operations)
        check_hops(name, scenario, result)
        if name == "top_pause":
            covered = check_pauses(scenario.signals["run_en"], result["out_valid"], model.CONTROL_DEPTH)
            if covered != {(0, False), (0, True), (1, False), (1, True)}:
                raise AssertionError(f"{name}: pauses cover only {sorted(covered)}")
        lines = top_lines(scenario.signals, result)
        write_file(folder, f"{name}.hex", description, lines)
        delivered = sum(1 for v in result["jesd_valid"] if v[0])
        summary.append((f"{name}.hex", len(lines), delivered, detail))
        # A scenario with a list from release 1.2 on has no other list: the
        # release 1.1 list is still simulated, to compare, but no run reads it.
        if name not in AXI_V12:
            write_file(folder, f"{name}_axi.hex", "AXI4-Lite operations for " + name,
                       axi_lines(result["axi"], len(lines)))
            summary.append((f"{name}_axi.hex", len(result["axi"]) + 1, None,
                            "AXI4-Lite operations of " + name + ", with the expected responses."))

        if name in AXI_V12:
            build_v12, detail_v12 = AXI_V12[name]
            scenario = build_v12()
            result_v12 = model.simulate_top(scenario.signals, scenario.operations, channel_stop=True)
            if top_lines(scenario.signals, result_v12) != lines:
                raise AssertionError(f"{name}: release 1.2 lanes differ from {name}.hex")
            changed = [pair for pair in zip(result["axi"], result_v12["axi"]) if pair[0] != pair[1]]
            if len(changed) != 1 or len(result["axi"]) != len(result_v12["axi"]):
                raise AssertionError(f"{name}: release 1.2 AXI list differs in {len(changed)} operations")
            write_file(folder, f"{name}_axi_v12.hex", "AXI4-Lite operations for " + name + " on release 1.2",
                       axi_lines(result_v12["axi"], len(lines)))
            summary.append((f"{name}_axi_v12.hex", len(result_v12["axi"]) + 1, None, detail_v12))

    for name, (build, description, detail) in STOP_SCENARIOS.items():
        scenario = build()
        result = model.simulate_top(scenario.signals, scenario.operations, channel_stop=True)
        check_hops(name, scenario, result)
        lines = top_lines(scenario.signals, result)
        write_file(folder, f"{name}.hex", description, lines)
        delivered = sum(1 for v in result["jesd_valid"] if v[0])
        summary.append((f"{name}.hex", len(lines), delivered, detail))
        write_file(folder, f"{name}_axi.hex", "AXI4-Lite operations for " + name,
                   axi_lines(result["axi"], len(lines)))
        summary.append((f"{name}_axi.hex", len(result["axi"]) + 1, None,
                        "AXI4-Lite operations of " + name + ", with the expected responses."))

    write_readme(folder, summary)


def write_file(folder, name, description, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(banner(name, description + ", generated by " + GENERATOR) + lines))
        handle.write("\n")


def write_readme(folder, summary):
    text = [
        "Test vectors",
        "============",
        "",
        f"Every file in this folder is written by ``{GENERATOR}`` from the reference",
        "model and must not be edited by hand. ``python3 model/gen_vectors.py``",
        "rewrites them, and ``python3 model/gen_vectors.py --check`` fails when a",
        "file here differs from what the generator writes now.",
        "",
        "The formats are given in the DDC specification, section 8.2. Each hex file",
        "starts with a three-line ``//`` banner, which ``$readmemh`` skips. Lines",
        "with check_valid at 0 are the first cycles after power-up, before the reset",
        "reaches ``out_valid`` or ``jesd_valid``. In the top files ``axi_aresetn``",
        f"follows ``rst_n``. AXI operations are at least {OPERATION_SPACING} cycles apart and",
        f"at least {model.OPERATION_GUARD_CYCLES} cycles before the next sync or reset.",
        "",
        "The files are listed below with their number of lines after the banner",
        "(operations for the AXI files, the end marker included) and the number of",
        "words delivered per tile.",
        "",
    ]
    rule = "============================  =====  =====  " + "=" * 60
    text += [rule, "File                          Lines  Words  Content", rule]
    for name, count, delivered, detail in summary:
        words = "" if delivered is None else str(delivered)
        lines = textwrap.wrap(detail, 60)
        text.append(f"{'``' + name + '``':28s}  {count:<5d}  {words:5s}  {lines[0]}".rstrip())
        text += [" " * 44 + line for line in lines[1:]]
    text += [rule, ""]
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Write the DDC test vectors.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--output", default=CASES)
    arguments = parser.parse_args()

    if not arguments.check:
        os.makedirs(arguments.output, exist_ok=True)
        generate(arguments.output)
        return 0

    with tempfile.TemporaryDirectory() as folder:
        generate(folder)
        fresh = sorted(os.listdir(folder))
        # sub-folders hold other checks' inputs and are not compared
        present = sorted(name for name in os.listdir(arguments.output)
                         if os.path.isfile(os.path.join(arguments.output, name))) \
            if os.path.isdir(arguments.output) else []
        match, mismatch, errors = filecmp.cmpfiles(folder, arguments.output, fresh, shallow=False)
        extra = sorted(set(present) - set(fresh))
        for name in mismatch + errors:
            print(f"differs or missing: tests/cases/{name}")
        for name in extra:
            print(f"not written by the generator: tests/cases/{name}")
        if mismatch or errors or extra:
            return 1
    print(f"tests/cases matches {GENERATOR} ({len(fresh)} files)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
