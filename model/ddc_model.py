# ============================================================================
# ddc_model.py : bit-exact and cycle-exact DDC reference model
# ============================================================================

import math

import numpy as np

NUM_TILES = 16

# Filter coefficients, scale 2^15
H1 = (-1103, 0, 9295, 16384, 9295, 0, -1103)
H2 = (318, 0, -1905, 0, 9779, 16384, 9779, 0, -1905, 0, 318)
H3 = (38, 0, -90, 0, 189, 0, -352, 0, 609, 0, -1019, 0, 1724, 0, -3248, 0, 10341,
      16384,
      10341, 0, -3248, 0, 1724, 0, -1019, 0, 609, 0, -352, 0, 189, 0, -90, 0, 38)

# Pipeline depths, counted in datapath edges from the ADC ingress register
INGRESS_TO_TILE_INPUT = 3
INGRESS_TO_TILE_OUTPUT = 17
INGRESS_TO_JESD = 18

# Control tree: a pin sampled at edge E acts at E + 3, the tile port at E + 1
CONTROL_DEPTH = 3

# Output cadence and filter span
FILL_COUNT = 64
WINDOW_WORDS = 41
LEAST_FILL_COUNT = INGRESS_TO_TILE_OUTPUT + WINDOW_WORDS
SETTLING_WORDS = (INGRESS_TO_JESD + WINDOW_WORDS - 1) // 2
GROUP_DELAY_CYCLES = 20.25

MASK32 = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def round_k(value, k):
    half = 1 << (k - 1)
    if value >= 0:
        return (value + half) >> k
    return -((-value + half) >> k)


def sat16(value):
    return max(-32768, min(32767, value))


def round_k_array(values, k):
    values = np.asarray(values, dtype=np.int64)
    magnitude = (np.abs(values) + (1 << (k - 1))) >> k
    return np.where(values < 0, -magnitude, magnitude)


def sat16_array(values):
    return np.clip(values, -32768, 32767)


# ----------------------------------------------------------------------------
# NCO table and look-up
# ----------------------------------------------------------------------------

def _round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


SINE_PEAK = 32752
SINE_TABLE = tuple(_round_half_away(SINE_PEAK * math.sin(math.pi / 2 * i / 128))
                   for i in range(128))
SLOPE_TABLE = tuple((SINE_TABLE[i + 1] if i < 127 else SINE_PEAK) - SINE_TABLE[i]
                    for i in range(128))


def sine12(phase):
    quadrant = (phase >> 30) & 3
    position = (phase >> 16) & 0x3FFF
    if quadrant & 1:
        position ^= 0x3FFF
    index = position >> 7
    fraction = position & 0x7F
    value = SINE_TABLE[index] * 128 + SLOPE_TABLE[index] * fraction
    magnitude = (value + 1024) >> 11
    return -magnitude if quadrant & 2 else magnitude


def cosine12(phase):
    return sine12((phase + (1 << 30)) & MASK32)


_SINE_ARRAY = np.array(SINE_TABLE, dtype=np.int64)
_SLOPE_ARRAY = np.array(SLOPE_TABLE, dtype=np.int64)


def sine12_array(phases):
    phases = np.asarray(phases, dtype=np.int64)
    quadrant = (phases >> 30) & 3
    position = (phases >> 16) & 0x3FFF
    position = np.where(quadrant & 1, position ^ 0x3FFF, position)
    index = position >> 7
    fraction = position & 0x7F
    value = _SINE_ARRAY[index] * 128 + _SLOPE_ARRAY[index] * fraction
    magnitude = (value + 1024) >> 11
    return np.where(quadrant & 2, -magnitude, magnitude)


def cosine12_array(phases):
    return sine12_array((np.asarray(phases, dtype=np.int64) + (1 << 30)) & MASK32)


# ----------------------------------------------------------------------------
# Mixer and half-band decimators
# ----------------------------------------------------------------------------

def mix(samples, phases):
    samples = np.asarray(samples, dtype=np.int64)
    in_phase = sat16_array(round_k_array(samples * cosine12_array(phases), 7))
    quadrature = sat16_array(round_k_array(-(samples * sine12_array(phases)), 7))
    return in_phase, quadrature


def _stage(taps, stream, step):
    # stream[0] is the oldest sample; out[j] takes stream[step*j + step - 1] as newest
    accumulator = np.convolve(np.asarray(stream, dtype=np.int64),
                              np.array(taps, dtype=np.int64))
    newest = np.arange(step - 1, len(stream), step)
    return sat16_array(round_k_array(accumulator[newest], 15))


def hb1(mixed):
    return _stage(H1, mixed, 2)


def hb2(first):
    return _stage(H2, first, 2)


def hb3(second):
    # Every word is computed here. The tile computes only the words of the
    # delivered parity, which are the only ones compared.
    return _stage(H3, second, 1)


def cascade(mixed):
    return hb3(hb2(hb1(mixed)))


def pack_output(in_phase, quadrature):
    return ((int(quadrature) & 0xFFFF) << 16) | (int(in_phase) & 0xFFFF)


def unpack_output(word):
    in_phase = word & 0xFFFF
    quadrature = (word >> 16) & 0xFFFF
    return in_phase - 65536 * (in_phase >> 15), quadrature - 65536 * (quadrature >> 15)


def pack_adc(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= (int(sample) & 0xFFF) << (12 * k)
    return word


# ----------------------------------------------------------------------------
# One channel: tile control, NCO and source select
# ----------------------------------------------------------------------------

def _and3(left, right):
    if left is False or right is False:
        return False
    if left is None or right is None:
        return None
    return True


class Channel:
    """Free-clock state of one tile (and, at the top, its source select).

    None stands for an unknown value, as after power-up.
    """

    def __init__(self):
        self.staged = {"freq": None, "phase": None, "source": None}
        self.freq = None
        self.phase = None
        self.source = None
        self.accumulator = None
        self.filled = None
        self.pairs = []
        self.sources = []
        self.out_valid = None
        self.out_index = None

    def edge(self, enabled, reset, sync, write=None):
        accumulator = self.accumulator
        freq = self.freq
        filled = self.filled

        # datapath edge: NCO stage 1, ingress and output register
        if enabled is None and (self.pairs or self.filled is not None):
            raise ValueError("unknown run enable after the state became known")
        if enabled:
            self.pairs.append((accumulator, freq))
            self.sources.append(self.source)
            self.out_index = len(self.pairs) - 1 - INGRESS_TO_TILE_OUTPUT

        # out_valid is on the free clock: cleared by the reset, loaded on datapath edges
        if reset is None:
            self.out_valid = None
        elif reset:
            self.out_valid = False
        elif enabled:
            count = None if filled is None else filled + 1
            self.out_valid = None if count is None else count >= FILL_COUNT and count % 2 == 0

        # free-clock registers
        if reset is None:
            self.staged = dict.fromkeys(self.staged)
            self.freq = self.phase = self.source = self.accumulator = self.filled = None
            return
        if reset:
            self.staged = {"freq": 0, "phase": 0, "source": 0}
            self.freq = self.phase = self.source = self.accumulator = 0
            self.filled = 0
            return
        staged = dict(self.staged)
        if sync:
            self.freq = staged["freq"]
            self.phase = staged["phase"]
            self.source = staged["source"]
            self.accumulator = staged["phase"]
        elif enabled and accumulator is not None and freq is not None:
            self.accumulator = (accumulator + 4 * freq) & MASK32
        elif enabled:
            self.accumulator = None
        if enabled and filled is not None:
            self.filled = min(filled + 1, 1 << 20)
        if write is not None:
            field, value = write
            self.staged[field] = value


class ChannelStop:
    """Staged and active STOP of one channel, kept in the spine, and whether
    its tile is an odd number of datapath edges behind the running tiles.

    The active STOP is given at the edge at which it acts on the channel's
    run registers, which is where the model counts a sync's load.
    """

    def __init__(self):
        self.staged = None
        self.active = None
        self.behind = None
        self.resets = [None, None]

    def edge(self, enabled, reset, sync, write, resume_next, correction=True):
        """Run of the channel (source select and egress) and of its tile."""

        # The reset clears the copies at the edges at which it acts on the
        # register file, and the cleared active STOP reaches the run registers
        # two edges later, so a stopped channel runs again from E + 5.
        cleared = self.resets.pop(0)
        self.resets.append(reset)
        if cleared is None:
            self.staged = self.active = None
        elif cleared:
            self.staged = self.active = False
        else:
            if sync:
                self.active = self.staged
            if write is not None:
                self.staged = bool(write)
        running = _and3(enabled, None if self.active is None else not self.active)

        # parity held clear while the tiles' reset acts
        if reset is None or reset:
            self.behind = None if reset is None else False
            return running, running
        if running is None or self.behind is None:
            self.behind = None
            return running, running

        # The resume is known one edge ahead. If the tile would then be an odd
        # number of edges behind, it alone takes this edge, stale word and all,
        # so that its output phase matches the running tiles' again.
        missed = bool(enabled) and not running
        resuming = resume_next and self.active is True and self.staged is False
        extra = correction and resuming and self.behind != missed
        tile_run = running or extra
        self.behind = self.behind != (bool(enabled) != tile_run)
        return running, tile_run


def channel_outputs(pairs, words):
    """z for every ingress index, and whether it is known.

    words[j] is (valid, four samples) or None when unknown.
    """
    count = len(pairs)
    samples = np.zeros((count, 4), dtype=np.int64)
    phases = np.zeros((count, 4), dtype=np.int64)
    known = np.zeros(count, dtype=bool)
    for j in range(count):
        accumulator, freq = pairs[j]
        word = words[j] if j < len(words) else None
        if accumulator is None or freq is None or word is None:
            continue
        valid, values = word
        known[j] = True
        if valid:
            samples[j] = values
        phases[j] = [(accumulator + k * freq) & MASK32 for k in range(4)]
    in_phase, quadrature = mix(samples.reshape(-1), phases.reshape(-1))
    z_in_phase = cascade(in_phase)
    z_quadrature = cascade(quadrature)

    # z[j] needs words j-40 .. j
    span = np.concatenate(([0], np.cumsum(~known)))
    z_known = np.zeros(count, dtype=bool)
    for j in range(WINDOW_WORDS - 1, count):
        z_known[j] = span[j + 1] - span[j + 1 - WINDOW_WORDS] == 0
    return z_in_phase, z_quadrature, z_known


def _word_value(z_in_phase, z_quadrature, z_known, index):
    if index is None or index < 0 or index >= len(z_known) or not z_known[index]:
        return None
    return pack_output(z_in_phase[index], z_quadrature[index])


# ----------------------------------------------------------------------------
# Tile at its ports
# ----------------------------------------------------------------------------

def simulate_tile(stimulus):
    """Expected out_valid and out_data just after every clk edge.

    stimulus holds equal-length sequences: rst_n, run_en, nco_sync, adc_valid,
    adc_samples (four per line), cfg_wr, cfg_addr, cfg_data.
    """
    lines = len(stimulus["rst_n"])
    channel = Channel()
    inputs = []
    registers = None
    valid_trace = []
    index_trace = []
    edges = []

    for line in range(lines):
        if registers is None:
            enabled = reset = write = None
            sync = False
        else:
            enabled = bool(registers["run_en"])
            reset = not registers["rst_n"]
            sync = bool(registers["nco_sync"])
            write = None
            if registers["cfg_wr"]:
                field = "phase" if registers["cfg_addr"] else "freq"
                write = (field, registers["cfg_data"] & MASK32)
        if enabled:
            inputs.append((bool(stimulus["adc_valid"][line]),
                           tuple(int(s) for s in stimulus["adc_samples"][line])))
        channel.edge(enabled, reset, sync, write)
        edges.append({"enabled": enabled, "reset": reset, "sync": sync,
                      "filled": channel.filled, "datapath_edges": len(channel.pairs)})
        valid_trace.append(channel.out_valid)
        index_trace.append(channel.out_index)
        registers = {name: int(stimulus[name][line])
                     for name in ("rst_n", "run_en", "nco_sync", "cfg_wr", "cfg_addr", "cfg_data")}

    # the tile input register holds the word paired three datapath edges earlier
    words = [inputs[j + INGRESS_TO_TILE_INPUT] if j + INGRESS_TO_TILE_INPUT < len(inputs) else None
             for j in range(len(channel.pairs))]
    z_in_phase, z_quadrature, z_known = channel_outputs(channel.pairs, words)

    out_data = []
    for valid, index in zip(valid_trace, index_trace):
        value = _word_value(z_in_phase, z_quadrature, z_known, index)
        if valid and value is None:
            raise ValueError("valid output word with an unknown window")
        out_data.append(value if valid else None)
    return {"out_valid": valid_trace, "out_data": out_data, "out_index": index_trace,
            "edges": edges, "pairs": channel.pairs, "z": (z_in_phase, z_quadrature, z_known)}


# ----------------------------------------------------------------------------
# Register file and AXI4-Lite operations
# ----------------------------------------------------------------------------

WRITE, READ, END = 1, 2, 0
OKAY, SLVERR, DECERR = 0, 2, 3
FIELDS = ("freq", "phase", "source")
FIELD_MASKS = {"freq": MASK32, "phase": MASK32, "source": 3, "stop": 1}


class RegisterFile:
    def __init__(self, num_tiles=NUM_TILES, channel_stop=False):
        # Offset 0xC is CONTROL from release 1.2 on and reserved before it.
        self.num_tiles = num_tiles
        self.fields = FIELDS + ("stop",) if channel_stop else FIELDS
        self.reset()

    def reset(self):
        self.values = [dict.fromkeys(self.fields, 0) for _ in range(self.num_tiles)]

    def decode(self, address):
        address &= 0xFFC
        channel, index = address >> 4, (address & 0xC) >> 2
        if channel >= self.num_tiles:
            return None, None
        return channel, self.fields[index] if index < len(self.fields) else None

    def write(self, address, data, strobe):
        channel, field = self.decode(address)
        if channel is None:
            return DECERR, None
        if field is None:
            return OKAY, None
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        value = (self.values[channel][field] & ~mask) | (data & mask)
        self.values[channel][field] = value & FIELD_MASKS[field]
        return OKAY, (channel, field, self.values[channel][field])

    def read(self, address):
        channel, field = self.decode(address)
        if channel is None:
            return DECERR, 0
        if field is None:
            return OKAY, 0
        return OKAY, self.values[channel][field]


# Model time at which a write is taken to reach the staged registers
WRITE_LANDING_CYCLES = 32
# Cycles kept free between an operation and the next sync or reset
OPERATION_GUARD_CYCLES = 64


def resolve_axi(operations, rst_n, nco_sync, num_tiles=NUM_TILES, channel_stop=False):
    """Expected responses and read data, and the staged writes in model time.

    operations: (issue cycle, WRITE or READ, strobe, address, data) in issue order.
    """
    registers = RegisterFile(num_tiles, channel_stop)
    resets = [c for c in range(len(rst_n)) if not rst_n[c]]
    syncs = [c for c in range(len(nco_sync)) if nco_sync[c]]
    expected = []
    landings = []
    last_issue = None
    done = set()
    for issue, kind, strobe, address, data in operations:
        if last_issue is not None and issue - last_issue < WRITE_LANDING_CYCLES:
            raise ValueError(f"operation at {issue} too close to the one before")
        last_issue = issue
        if not rst_n[issue]:
            raise ValueError(f"operation at {issue} issued in reset")
        for cycle in resets:
            if cycle < issue and cycle not in done:
                registers.reset()
                done.add(cycle)
        guard = range(issue, issue + OPERATION_GUARD_CYCLES)
        if any(c in guard for c in resets) or any(c in guard for c in syncs):
            raise ValueError(f"operation at {issue} within {OPERATION_GUARD_CYCLES} "
                             "cycles of a sync or reset")
        if kind == WRITE:
            response, landed = registers.write(address, data, strobe)
            expected.append((issue, kind, strobe, response, address, data))
            if landed is not None:
                landings.append((issue + WRITE_LANDING_CYCLES,) + landed)
        else:
            response, value = registers.read(address)
            expected.append((issue, kind, 0, response, address, value))
    return expected, landings


# ----------------------------------------------------------------------------
# Top partition at its ports
# ----------------------------------------------------------------------------

def simulate_top(stimulus, operations, num_tiles=NUM_TILES, channel_stop=False,
                 phase_correction=True, staged_writes=()):
    """Expected jesd_valid and jesd_data just after every clk edge, and the
    AXI operations with their expected responses.

    stimulus: rst_n, run_en, nco_sync (per line), adc_valid (four per line),
    adc_samples (four ADCs of four samples per line).

    channel_stop models release 1.2, in which offset 0xC of a channel is
    CONTROL and its STOP bit stops the channel from the next sync. Without it
    the word is reserved, as in release 1.1. phase_correction=False leaves
    out the tile's extra edge at a resume. staged_writes holds landings
    (cycle, channel, field, value) added to those of the operations, for
    writes closer to a sync than the AXI model's guard allows.
    """
    lines = len(stimulus["rst_n"])
    rst_n = [int(v) for v in stimulus["rst_n"]]
    run_en = [int(v) for v in stimulus["run_en"]]
    nco_sync = [int(v) for v in stimulus["nco_sync"]]
    expected_axi, landings = resolve_axi(operations, rst_n, nco_sync, num_tiles, channel_stop)
    landing_at = {}
    for cycle, channel, field, value in list(landings) + list(staged_writes):
        if field == "stop" and not channel_stop:
            raise ValueError("STOP written without the channel stop")
        landing_at.setdefault(cycle, []).append((channel, field, value))

    channels = [Channel() for _ in range(num_tiles)]
    stops = [ChannelStop() for _ in range(num_tiles)] if channel_stop else None
    jesd_valid = [None] * num_tiles
    jesd_index = [None] * num_tiles
    valid_trace = []
    index_trace = []
    tile_valid = []
    edges = []
    channel_run = []
    tile_run = []

    # Ingress and broadcast run with the block, the source select with its
    # channel. Each register holds the channel's word with its source applied.
    ingress = [None] * num_tiles
    broadcast = [None] * num_tiles
    selected = [None] * num_tiles
    captured = [[] for _ in range(num_tiles)]

    for line in range(lines):
        source_line = line - CONTROL_DEPTH
        if source_line < 0:
            enabled = reset = None
            sync = False
        else:
            enabled = bool(run_en[source_line])
            reset = not rst_n[source_line]
            sync = bool(nco_sync[source_line])
        resume_line = source_line + 1
        resume_next = resume_line >= 0 and bool(nco_sync[resume_line]) and bool(rst_n[resume_line])
        writes = {}
        for channel, field, value in landing_at.get(line, []):
            writes.setdefault(channel, []).append((field, value))

        runs = []
        for number, channel in enumerate(channels):
            previous_valid = channel.out_valid
            previous_index = channel.out_index
            pending = writes.get(number, [])
            if len(pending) > 1:
                raise ValueError(f"two writes reach channel {number} at edge {line}")
            write = pending[0] if pending else None

            # channel stop
            running = tile_enabled = enabled
            if stops:
                stop_write = None
                if write is not None and write[0] == "stop":
                    stop_write, write = write[1], None
                running, tile_enabled = stops[number].edge(enabled, reset, sync, stop_write,
                                                           resume_next, phase_correction)
            runs.append((running, tile_enabled))

            # top datapath registers
            if tile_enabled:
                captured[number].append(selected[number])
            if running:
                selected[number] = broadcast[number]
            if enabled:
                broadcast[number] = ingress[number]
                if channel.source is None:
                    ingress[number] = None
                else:
                    adc = channel.source
                    ingress[number] = (bool(stimulus["adc_valid"][line][adc]),
                                       tuple(int(s) for s in stimulus["adc_samples"][line][adc]))
            channel.edge(tile_enabled, reset, sync, write)

            # JESD egress: valid on the free clock, data on the channel's datapath edges
            jesd_valid[number] = _and3(running, previous_valid)
            if running:
                jesd_index[number] = previous_index
        edges.append({"enabled": enabled, "reset": reset, "sync": sync,
                      "filled": channels[0].filled, "datapath_edges": len(channels[0].pairs)})
        tile_valid.append(channels[0].out_valid)
        valid_trace.append(list(jesd_valid))
        index_trace.append(list(jesd_index))
        channel_run.append([r[0] for r in runs])
        tile_run.append([r[1] for r in runs])

    # The tile input register's word at tile edge j + 3 is paired with P at
    # edge j. Words still in the top's registers complete the last three.
    streams = []
    for number in range(num_tiles):
        words = captured[number] + [selected[number], broadcast[number], ingress[number]]
        streams.append(channel_outputs(channels[number].pairs, words[INGRESS_TO_TILE_INPUT:]))
    data_trace = []
    for line in range(lines):
        row = []
        for number in range(num_tiles):
            valid = valid_trace[line][number]
            value = _word_value(*streams[number], index_trace[line][number])
            if valid and value is None:
                raise ValueError("valid JESD word with an unknown window")
            row.append(value if valid else None)
        data_trace.append(row)
    return {"jesd_valid": valid_trace, "jesd_data": data_trace, "jesd_index": index_trace,
            "axi": expected_axi, "edges": edges, "out_valid": tile_valid, "streams": streams,
            "sources": [channel.sources for channel in channels],
            "channel_run": channel_run, "tile_run": tile_run}


# ----------------------------------------------------------------------------
# Coherent hop
# ----------------------------------------------------------------------------

def delivered_after(result, line, tile):
    """Words of one tile with jesd_valid high at edges after the given line."""
    return [result["jesd_data"][c][tile] for c in range(line + 1, len(result["jesd_valid"]))
            if result["jesd_valid"][c][tile]]


def hop_mismatches(result, sync_line, group, until=None):
    """Per delivered word after the sync's phase load, whether the group differs."""
    load = sync_line + CONTROL_DEPTH
    streams = [delivered_after(result, load, tile) for tile in group]
    length = min(len(s) for s in streams)
    if until is not None:
        length = min(length, until)
    return [len({s[i] for s in streams}) > 1 for i in range(length)]
