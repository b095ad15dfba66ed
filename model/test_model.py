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
