# ============================================================================
# test_model.py : self-checks of the DDC reference model
# ============================================================================

import math
import os
import random
import sys

# The design's least-squares loop would otherwise take every core of a shared machine.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ddc_model as model  # noqa: E402
import gen_vectors  # noqa: E402
import halfband_design  # noqa: E402

STAGES = ((model.H1, 0.45), (model.H2, 0.40), (model.H3, 0.30))


def tile_stimulus(lines):
    signals = {name: np.zeros(lines, dtype=np.int64) for name in gen_vectors.TileScenario.fields}
    signals["adc_samples"] = np.zeros((lines, 4), dtype=np.int64)
    signals["adc_valid"][:] = 1
    return signals


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_rounding_ties():
    assert model.round_k(64, 7) == 1
    assert model.round_k(-64, 7) == -1
    assert model.round_k(63, 7) == 0
    assert model.round_k(-63, 7) == 0
    assert model.round_k(192, 7) == 2
    assert model.round_k(-192, 7) == -2
    assert model.round_k(1 << 14, 15) == 1
    assert model.round_k(-(1 << 14), 15) == -1

    values = [random.Random(7).randrange(-1 << 30, 1 << 30) for _ in range(2000)]
    for k in (7, 15):
        expected = [math.copysign(math.floor(abs(v) / 2 ** k + 0.5), v) for v in values]
        assert list(model.round_k_array(values, k)) == [int(e) for e in expected]
        assert [model.round_k(v, k) for v in values] == [int(e) for e in expected]


def test_saturation():
    assert model.sat16(32767) == 32767
    assert model.sat16(32768) == 32767
    assert model.sat16(-32768) == -32768
    assert model.sat16(-32769) == -32768
    assert list(model.sat16_array(np.array([40000, -40000, 5]))) == [32767, -32768, 5]

    # worst-case pattern for HB1 overshoots full scale and must clip
    signs = [1 if h >= 0 else -1 for h in reversed(model.H1)]
    stream = np.array([32767 * s for s in signs] + [0], dtype=np.int64)
    exact = sum(abs(h) for h in model.H1) * 32767 / 32768
    assert exact > 32767
    assert model.hb1(stream)[2] == 32767
    assert model.hb1(-stream)[2] == -32768


def test_mixer_extremes():
    in_phase, quadrature = model.mix([-2048, 2047, 2047, -2048], [0, 0, 1 << 30, 1 << 30])
    assert list(in_phase) == [-32752, 32736, 0, 0]
    assert list(quadrature) == [0, 0, -32736, 32752]


# ----------------------------------------------------------------------------
# NCO
# ----------------------------------------------------------------------------

def test_nco_checks():
    assert model.cosine12(0) == 2047
    assert model.sine12(0) == 0
    assert model.sine12(1 << 30) == 2047
    assert model.sine12(1 << 31) == 0
    assert model.sine12(3 << 30) == -2047
    assert model.SINE_TABLE[0] == 0
    assert model.SLOPE_TABLE[0] == 402
    assert max(model.SINE_TABLE) < 1 << 15
    assert 0 < min(model.SLOPE_TABLE) and max(model.SLOPE_TABLE) < 1 << 9
    for i in (1, 64, 127):
        assert model.SINE_TABLE[i] == round(32752 * math.sin(math.pi / 2 * i / 128))


def test_nco_error():
    phases = np.arange(1 << 16, dtype=np.int64) << 16
    phases = phases + np.array([random.Random(3).getrandbits(16) for _ in range(1 << 16)])
    ideal = 2047 * np.sin(2 * np.pi * phases / 2 ** 32)
    error = np.abs(model.sine12_array(phases) - ideal)
    assert error.max() < 0.75
    assert np.array_equal(model.cosine12_array(phases[:4096]),
                          [model.cosine12(int(p)) for p in phases[:4096]])


# ----------------------------------------------------------------------------
# Filters
# ----------------------------------------------------------------------------

def test_coefficient_sums():
    for taps, _ in STAGES:
        centre = (len(taps) - 1) // 2
        assert sum(taps) == 32768
        assert taps[centre] == 16384
        assert tuple(reversed(taps)) == taps
        assert all(-32768 <= h < 32768 for h in taps)
        assert all(taps[centre + d] == 0 for d in range(2, centre + 1, 2))
        assert sum(abs(h) for h in taps) * 32768 < 1 << 31


def test_dc_gain():
    for level in (-32768, -20000, -12345, 1, 16384, 20000, 32767):
        stream = np.full(4 * 80, level, dtype=np.int64)
        z = model.cascade(stream)
        assert np.all(z[40:] == level)


def test_stopband_attenuation():
    for taps, edge in STAGES:
        assert halfband_design.stopband_attenuation(taps, edge) > 55


def test_design_reproduces_coefficients():
    for (count, edge), (taps, _) in zip(halfband_design.STAGES, STAGES):
        assert halfband_design.quantise(halfband_design.design(count, edge)) == taps


def test_cascade_direct_form():
    generator = random.Random(11)
    m = [generator.randrange(-32768, 32768) for _ in range(4 * 60)]

    def y1(j):
        return model.sat16(model.round_k(sum(model.H1[t] * m[2 * j + 1 - t] for t in range(7)), 15))

    def y2(w):
        return model.sat16(model.round_k(sum(model.H2[t] * y1(2 * w + 1 - t) for t in range(11)), 15))

    def z(w):
        return model.sat16(model.round_k(sum(model.H3[t] * y2(w - t) for t in range(35)), 15))

    fast = model.cascade(np.array(m))
    for w in range(40, 60):
        assert fast[w] == z(w)


def test_tone_gain():
    # a tone at the NCO frequency comes out at DC with the mixer's gain
    freq = 0x0A3D70A4
    samples = gen_vectors.tone_samples(400, freq, 1800, 0)
    phases = [(4 * line + k) * freq & model.MASK32 for line in range(400) for k in range(4)]
    in_phase, quadrature = model.mix(samples.reshape(-1), phases)
    z_in_phase = model.cascade(in_phase)[100:]
    z_quadrature = model.cascade(quadrature)[100:]
    expected = 1800 * 2047 / 2048 * 2047 / 128 / 2
    image = expected * 10 ** (-55 / 20)
    assert abs(z_in_phase.mean() / expected - 1) < 0.001
    assert np.abs(z_quadrature).max() < image
    assert np.abs(z_in_phase - expected).max() < image


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

def test_impulse_latency():
    scenario = gen_vectors.top_impulse()
    result = model.simulate_top(scenario.signals, scenario.operations)
    peaks = []
    for line, row in enumerate(result["jesd_data"]):
        for tile, word in enumerate(row):
            if word is not None and model.unpack_output(word)[0] != 0:
                peaks.append((model.unpack_output(word)[0], line, tile))
    top = max(p[0] for p in peaks)
    lines = {p[1] for p in peaks if p[0] == top}
    assert len(lines) == 1 and len([p for p in peaks if p[0] == top]) == model.NUM_TILES
    launch = lines.pop()
    figure = math.ceil((launch - scenario.impulse + 1) - model.GROUP_DELAY_CYCLES)
    assert figure == 19


def test_first_window_after_reset():
    # X state before the reset, run low through it
    signals = tile_stimulus(200)
    signals["rst_n"][10:] = 1
    signals["run_en"][20:] = 1
    result = model.simulate_tile(signals)
    release = max(c for c, e in enumerate(result["edges"]) if e["reset"])
    z_known = result["z"][2]
    first_known = None
    for line, index in enumerate(result["out_index"]):
        if index is not None and 0 <= index < len(z_known) and z_known[index]:
            first_known = result["edges"][line]["filled"]
            break
    first_valid = next(c for c, v in enumerate(result["out_valid"]) if v)
    assert first_known == model.LEAST_FILL_COUNT == 58
    assert result["edges"][first_valid]["filled"] == model.FILL_COUNT
    assert first_valid > release
    assert z_known[result["out_index"][first_valid]]


def test_control_latency():
    signals = {"rst_n": np.ones(60, dtype=np.int64), "run_en": np.ones(60, dtype=np.int64),
               "nco_sync": np.zeros(60, dtype=np.int64),
               "adc_valid": np.ones((60, 4), dtype=np.int64),
               "adc_samples": np.zeros((60, 4, 4), dtype=np.int64)}
    signals["rst_n"][:8] = 0
    signals["run_en"][30] = 0
    signals["nco_sync"][40] = 1
    result = model.simulate_top(signals, [])
    assert [c for c, e in enumerate(result["edges"]) if e["enabled"] is False] == [33]
    assert [c for c, e in enumerate(result["edges"]) if e["sync"]] == [43]


def test_sync_and_write_same_edge():
    signals = tile_stimulus(40)
    signals["rst_n"][4:] = 1
    signals["run_en"][:] = 1
    for line, field, value in ((6, 1, 0x100), (10, 1, 0x200)):
        signals["cfg_wr"][line] = 1
        signals["cfg_addr"][line] = field
        signals["cfg_data"][line] = value
    signals["nco_sync"][10] = 1
    signals["nco_sync"][20] = 1
    signals["nco_sync"][21] = 1
    result = model.simulate_tile(signals)
    pairs, edges = result["pairs"], result["edges"]
    paired = {c: pairs[e["datapath_edges"] - 1][0] for c, e in enumerate(edges) if e["enabled"]}
    assert paired[12] == 0x100
    assert paired[13] == 0x100
    assert paired[22] == 0x200 and paired[23] == 0x200


def test_pauses_lose_no_word():
    plain = gen_vectors.tile_workload()
    paused = gen_vectors.tile_workload()
    run = paused.signals["run_en"]
    run[:] = plain.signals["run_en"]
    for start, length in ((300, 3), (377, 4), (450, 1), (519, 2)):
        run[start:start + length] = 0

    def delivered(scenario):
        result = model.simulate_tile(scenario.signals)
        words = []
        for line in range(1, len(run)):
            fresh = result["edges"][line]["enabled"] and result["out_valid"][line]
            if fresh:
                words.append(result["out_data"][line])
        return words, result

    # the paused run sees the same words on its datapath edges
    words_plain, _ = delivered(plain)
    enabled = [c for c in range(len(run)) if c >= 1 and plain.signals["run_en"][c - 1]]
    enabled_paused = [c for c in range(len(run)) if c >= 1 and run[c - 1]]
    for name in ("adc_valid", "adc_samples"):
        source = plain.signals[name].copy()
        target = paused.signals[name]
        for a, b in zip(enabled_paused, enabled):
            target[a] = source[b]
    words_paused, result = delivered(paused)
    assert len(words_paused) > 500
    assert words_paused == words_plain[:len(words_paused)]


def test_hop_settling_count():
    scenario = gen_vectors.top_hop()
    result = model.simulate_top(scenario.signals, scenario.operations)
    notes = gen_vectors.check_hops("top_hop", scenario, result)
    last = [n[2] for n in notes if n[1] is not None and len(n[1]) > 1 and n[0] == scenario.hops[-1][0]]
    assert max(last) == model.SETTLING_WORDS == 29


# ----------------------------------------------------------------------------
# Channel stop
# ----------------------------------------------------------------------------

CONTROL = 3
STOPPED, REFERENCE, OTHER = 6, 2, 11


def stop_scenario(span, run_low=None, stop_value=1, lines=1100):
    # Tiles 2 and 6 take the same settings, and the sync after them stops tile 6.
    scenario = gen_vectors.TopScenario(lines, seed=206)
    for channel in (STOPPED, REFERENCE):
        scenario.write(channel, gen_vectors.FREQ, 0x1B4E81B5)
        scenario.write(channel, gen_vectors.PHASE, 0x6A000000)
        scenario.write(channel, gen_vectors.SOURCE, 1)
    scenario.write(OTHER, gen_vectors.FREQ, 0xE1234567)
    scenario.write(STOPPED, CONTROL, stop_value)
    stop = scenario.sync_after_operations()

    # A resume closer than the AXI guard is staged at the stop's load edge.
    staged = []
    if span > model.OPERATION_GUARD_CYCLES:
        scenario.write(STOPPED, CONTROL, 0)
    else:
        staged.append((stop + model.CONTROL_DEPTH, STOPPED, "stop", 0))
    resume = stop + span
    scenario.signals["nco_sync"][resume] = 1
    if run_low is not None:
        scenario.signals["run_en"][resume + run_low[0]:resume + run_low[1]] = 0
    return scenario, stop, resume, staged


def simulate_stop(scenario, staged, phase_correction=True):
    return model.simulate_top(scenario.signals, scenario.operations, channel_stop=True,
                              phase_correction=phase_correction, staged_writes=staged)


def delivered_lines(result, line, tile):
    return [(c, result["jesd_data"][c][tile]) for c in range(line + 1, len(result["jesd_valid"]))
            if result["jesd_valid"][c][tile]]


def missed_edges(result, tile):
    return sum(1 for c, edge in enumerate(result["edges"])
               if edge["enabled"] and not result["channel_run"][c][tile])


def extra_edges(result, tile):
    return [c for c, runs in enumerate(result["tile_run"])
            if runs[tile] and not result["channel_run"][c][tile]]


def settled_words(result, resume):
    # from the 30th word after the resume's load, with the edge of each
    load = resume + model.CONTROL_DEPTH
    resumed = delivered_lines(result, load, STOPPED)
    running = delivered_lines(result, load, REFERENCE)
    length = min(len(resumed), len(running))
    assert length > model.SETTLING_WORDS + 300
    return resumed[model.SETTLING_WORDS:length], running[model.SETTLING_WORDS:length]


def check_resumed(result, resume):
    resumed, running = settled_words(result, resume)
    assert resumed == running


def test_stop_register():
    registers = model.RegisterFile(channel_stop=True)
    assert registers.write(0x06C, 0xFFFFFFFF, 0xF) == (model.OKAY, (6, "stop", 1))
    assert registers.read(0x06C) == (model.OKAY, 1)
    assert registers.write(0x06C, 0, 0xE) == (model.OKAY, (6, "stop", 1))
    assert registers.write(0x06C, 0xFE, 0x1) == (model.OKAY, (6, "stop", 0))
    assert registers.write(0x10C, 1, 0xF) == (model.DECERR, None)

    # reserved word before release 1.2
    registers = model.RegisterFile()
    assert registers.write(0x06C, 1, 0xF) == (model.OKAY, None)
    assert registers.read(0x06C) == (model.OKAY, 0)


def test_stopped_lane_holds_and_others_run():
    scenario, stop, resume, staged = stop_scenario(101)
    result = simulate_stop(scenario, staged)
    plain = model.simulate_top(scenario.signals, scenario.operations)
    first, last = stop + model.CONTROL_DEPTH, resume + model.CONTROL_DEPTH - 1

    # nothing delivered while stopped, data held
    held = result["jesd_index"][first - 1][STOPPED]
    for line in range(first, last + 1):
        assert result["channel_run"][line][STOPPED] is False
        assert result["jesd_valid"][line][STOPPED] is False
        assert result["jesd_data"][line][STOPPED] is None
        assert result["jesd_index"][line][STOPPED] == held
    assert any(result["jesd_valid"][line][STOPPED] for line in range(first - 2, first))
    assert missed_edges(result, STOPPED) == resume - stop

    # the stopped lane before its stop and every other lane throughout
    for line in range(len(result["jesd_valid"])):
        for tile in range(model.NUM_TILES):
            if tile != STOPPED or line < first:
                assert result["jesd_valid"][line][tile] == plain["jesd_valid"][line][tile]
                assert result["jesd_data"][line][tile] == plain["jesd_data"][line][tile]
    assert result["axi"] == plain["axi"]


RESUME_CASES = {
    "odd": (101, None, 1, True),
    "even": (100, None, 0, False),
    "consecutive": (1, None, 1, True),
    "run_low": (77, (-10, 20), 1, True),
}


@pytest.mark.parametrize("case", sorted(RESUME_CASES))
def test_resume_matches_running_lane(case):
    span, run_low, parity, extra = RESUME_CASES[case]
    scenario, stop, resume, staged = stop_scenario(span, run_low)
    result = simulate_stop(scenario, staged)

    # missed edges and the tile's extra edge
    assert missed_edges(result, STOPPED) % 2 == parity
    assert extra_edges(result, STOPPED) == ([resume + 2] if extra else [])
    if run_low is not None:
        assert result["edges"][resume + 2]["enabled"] is False

    check_resumed(result, resume)


def test_resume_needs_phase_correction():
    scenario, _, resume, staged = stop_scenario(101)
    result = simulate_stop(scenario, staged, phase_correction=False)
    assert extra_edges(result, STOPPED) == []
    with pytest.raises(AssertionError):
        check_resumed(result, resume)

    # the lane delivers at the other output phase
    resumed, running = settled_words(result, resume)
    assert not {line for line, _ in resumed} & {line for line, _ in running}

    # an even span needs no correction
    scenario, _, resume, staged = stop_scenario(100)
    check_resumed(simulate_stop(scenario, staged, phase_correction=False), resume)


def test_reset_releases_stopped_channel():
    # The stop misses an odd number of edges before the reset, and a second
    # stop after it misses an even number, so a parity kept across the reset
    # would give the second resume an extra edge.
    scenario, stop, _, _ = stop_scenario(1, lines=1500)
    scenario.signals["nco_sync"][stop + 1] = 0
    reset = stop + 201
    scenario.reset(reset, gen_vectors.RESET_CYCLES)
    scenario.read(STOPPED, CONTROL)
    scenario.write(STOPPED, CONTROL, 1)
    second = scenario.sync_after_operations()
    scenario.write(STOPPED, CONTROL, 0)
    resume = second + 100
    scenario.signals["nco_sync"][resume] = 1
    result = simulate_stop(scenario, [])
    first = stop + model.CONTROL_DEPTH
    released = reset + model.CONTROL_DEPTH + 2
    assert (released - 2 - first) % 2 == 1
    assert missed_edges(result, STOPPED) == released - first + resume - second

    # stopped up to E + 4, running from E + 5
    for line in range(first, released):
        assert result["edges"][line]["enabled"] is True
        assert result["channel_run"][line][STOPPED] is False
        assert result["tile_run"][line][STOPPED] is False
        assert result["jesd_valid"][line][STOPPED] is False
    for line in range(released, second + model.CONTROL_DEPTH):
        assert result["channel_run"][line][STOPPED] is True
        assert result["tile_run"][line][STOPPED] is True
    assert result["axi"][-3][3:] == (model.OKAY, 0x10 * STOPPED + 0xC, 0)

    # every setting is back to 0, so every lane delivers the same words at the same edges
    after = reset + gen_vectors.RESET_CYCLES
    streams = [[(line, word) for line, word in delivered_lines(result, after, tile)
                if line < second + model.CONTROL_DEPTH]
               for tile in (0, STOPPED, REFERENCE)]
    assert len(streams[0]) > 10
    assert streams[1] == streams[0] and streams[2] == streams[0]

    # the parity restarted with the reset
    assert extra_edges(result, STOPPED) == []
    check_resumed(result, resume)


SYNC_DURING_RESET_CASES = {
    "first_low": (0, [0, 1]),
    "second_low": (1, [1]),
    "third_low": (2, []),
    "last_low": (gen_vectors.RESET_CYCLES - 1, []),
    "first_high": (gen_vectors.RESET_CYCLES, []),
}


@pytest.mark.parametrize("case", sorted(SYNC_DURING_RESET_CASES))
def test_sync_during_reset(case):
    # CONTROL is staged 1 but never loaded before the reset. A sync sampled
    # with the reset's first two low samples loads the active STOP at E + 1 or
    # E + 2, before the reset clears it, so the channel misses E + 3 or E + 4.
    offset, stopped = SYNC_DURING_RESET_CASES[case]
    scenario = gen_vectors.TopScenario(500, seed=206)
    scenario.write(STOPPED, CONTROL, 1)
    reset = scenario.next_issue + model.OPERATION_GUARD_CYCLES
    scenario.reset(reset, gen_vectors.RESET_CYCLES)
    scenario.signals["nco_sync"][reset + offset] = 1
    scenario.next_issue += 1
    scenario.read(STOPPED, CONTROL)
    scenario.sync_after_operations()
    result = simulate_stop(scenario, [])
    first = reset + model.CONTROL_DEPTH
    missed = [line - first for line, edge in enumerate(result["edges"])
              if edge["enabled"] and not result["channel_run"][line][STOPPED]]
    assert missed == stopped
    assert extra_edges(result, STOPPED) == []
    assert result["axi"][-1][3:] == (model.OKAY, 0x10 * STOPPED + 0xC, 0)


@pytest.mark.parametrize("name", ["top_hop", "top_hop_runlow", "top_impulse", "top_pause", "control_zero"])
def test_unused_stop_matches_release_1_1(name):
    if name == "control_zero":
        scenario = stop_scenario(101, stop_value=0)[0]
    else:
        scenario = gen_vectors.TOP_SCENARIOS[name][0]()
    plain = model.simulate_top(scenario.signals, scenario.operations)
    result = model.simulate_top(scenario.signals, scenario.operations, channel_stop=True)
    assert result["jesd_valid"] == plain["jesd_valid"]
    assert result["jesd_data"] == plain["jesd_data"]
    assert result["axi"] == plain["axi"]
