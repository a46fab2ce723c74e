"""Bit-accurate transaction model of the TBU."""

from dataclasses import dataclass, field

TILE_COEFS = 1024
TILE_ROWS = 128
TILE_TUS = 64
TU_COEFS = 16
ROW_COEFS = 8
LINE_ROWS = 4
TILE_LINES = TILE_ROWS // LINE_ROWS
BANDS = 4

RUN_MAX = (1 << 20) - 1
LIT_BITS = 24
EMPTY_WORD = 0x80000000

PLANE_Y = 0
PLANE_U = 1
PLANE_V = 2

PARAM_BASE = 0x1000


def sat16(value):
    return max(-32768, min(32767, value))


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# Coefficient arithmetic

def candidate(residual, qstep, qrecip, rounding):
    """Quantize one residual; returns (level, dequantized, distortion, rate)."""
    magnitude = -residual if residual < 0 else residual
    scaled = magnitude * qrecip
    assert scaled < 1 << 31
    m = min(8191, (scaled + (rounding << 8)) >> 16)
    level = -m if residual < 0 else m
    d = min(32767, m * qstep)
    dequantized = -d if residual < 0 else d
    error = magnitude - d
    distortion = error * error
    rate = 0 if m == 0 else 2 * (m.bit_length() - 1) + 2
    return level, dequantized, distortion, rate


@dataclass
class TileDecision:
    ts: list
    refresh: int
    refresh_by_cost: int
    j_ref: int
    j_keep: int


def decide_tile(j_intra, j_temporal, bias, force):
    """TU choice and tile refresh from the 64 TU costs of both candidates."""
    ts = [1 if jt < ji else 0 for ji, jt in zip(j_intra, j_temporal)]
    j_ref = sum(j_intra)
    j_keep = sum(min(ji, jt) for ji, jt in zip(j_intra, j_temporal))
    assert j_ref < 1 << 42 and j_keep < 1 << 42
    refresh_by_cost = 1 if j_ref - j_keep <= bias << 8 else 0
    refresh = 1 if force or refresh_by_cost else 0
    if refresh:
        ts = [0] * TILE_TUS
    return TileDecision(ts, refresh, refresh_by_cost, j_ref, j_keep)


@dataclass
class TileResult:
    levels: list
    new_buffer: list
    decision: TileDecision
    j_intra: list
    j_temporal: list
    old: list


def evaluate_tile(coefs, old, param, header_forced):
    """Evaluate one tile against its old buffer with a TileParam."""
    intra = []
    temporal = []
    j_intra = []
    j_temporal = []

    for tu in range(TILE_TUS):
        sums = [0, 0, 0, 0]
        for index in range(tu * TU_COEFS, (tu + 1) * TU_COEFS):
            c = coefs[index]
            b = old[index]
            q_i, dq_i, d_i, r_i = candidate(c, param.qstep, param.qrecip, param.rounding)
            q_t, dq_t, d_t, r_t = candidate(sat16(c - b), param.qstep, param.qrecip, param.rounding)
            intra.append((q_i, dq_i))
            temporal.append((q_t, dq_t))
            sums[0] += d_i
            sums[1] += r_i
            sums[2] += d_t
            sums[3] += r_t
        assert sums[0] < 1 << 35 and sums[2] < 1 << 35
        assert sums[1] < 1 << 9 and sums[3] < 1 << 9
        j_intra.append(sums[0] + param.lam * sums[1])
        j_temporal.append(sums[2] + param.lam * sums[3])
        assert j_intra[-1] < 1 << 36 and j_temporal[-1] < 1 << 36

    force = header_forced or param.force
    decision = decide_tile(j_intra, j_temporal, param.bias, force)

    levels = []
    new_buffer = []
    for index in range(TILE_COEFS):
        if decision.ts[index // TU_COEFS]:
            levels.append(temporal[index][0])
            new_buffer.append(sat16(old[index] + temporal[index][1]))
        else:
            levels.append(intra[index][0])
            new_buffer.append(intra[index][1])
    return TileResult(levels, new_buffer, decision, j_intra, j_temporal, list(old))


# Parameters

@dataclass
class ParamSet:
    qstep_y: int
    qrecip_y: int
    qstep_c: int
    qrecip_c: int
    rounding: int
    lam: int
    bias: int

    def fields(self):
        return [self.qstep_y, self.qrecip_y, self.qstep_c, self.qrecip_c,
                self.rounding, self.lam, self.bias]

    def select(self, plane, force):
        if plane == PLANE_Y:
            return TileParam(self.qstep_y, self.qrecip_y, self.rounding, self.lam, self.bias, force)
        return TileParam(self.qstep_c, self.qrecip_c, self.rounding, self.lam, self.bias, force)


@dataclass
class TileParam:
    qstep: int
    qrecip: int
    rounding: int
    lam: int
    bias: int
    force: int

    def pack(self):
        return (self.qstep
                | self.qrecip << 12
                | self.rounding << 28
                | self.lam << 36
                | self.bias << 52
                | self.force << 68)

    @classmethod
    def unpack(cls, value):
        return cls(value & 0xFFF, value >> 12 & 0xFFFF, value >> 28 & 0xFF,
                   value >> 36 & 0xFFFF, value >> 52 & 0xFFFF, value >> 68 & 1)


def param_address(channel, parity, field_index):
    return PARAM_BASE + 0x40 * channel + 0x20 * parity + 4 * field_index


def param_writes(params):
    """Register writes (address, data) that load a table {channel: [set0, set1]}."""
    writes = []
    for channel in sorted(params):
        for parity, param_set in enumerate(params[channel]):
            for field_index, value in enumerate(param_set.fields()):
                writes.append((param_address(channel, parity, field_index), value))
    return writes


# Forced refresh after a core reset

FORCE_PICTURES = 2


class ForceState:
    """Spine force after a core reset, one counter per port and channel.

    Each counter counts the first-of-picture entries that its port has seen
    since the reset, up to FORCE_PICTURES, and an entry is forced while its
    count (its own flag included) is below that. The picture in progress at
    the reset and the first whole picture after it are then refreshed on every
    band, whatever the skew between ports.
    """

    def __init__(self):
        self.count = {}

    def entry(self, band, channel, first_of_picture):
        count = self.count.get((band, channel), 0)
        if first_of_picture:
            count = min(FORCE_PICTURES, count + 1)
        self.count[(band, channel)] = count
        return 1 if count < FORCE_PICTURES else 0


# Run-length words

def run_word(symbol, length):
    assert 1 <= length <= RUN_MAX
    return symbol << 29 | length


def lit_word(bits):
    assert 1 <= len(bits) <= LIT_BITS
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return 1 << 30 | len(bits) << 24 | value


def decode_word(word):
    kind = word >> 30
    if kind == 0:
        return ('RUN', word >> 29 & 1, word & 0xFFFFF)
    if kind == 1:
        count = word >> 24 & 0x1F
        return ('LIT', count, [word >> i & 1 for i in range(count)])
    if kind == 2:
        return ('EMPTY',)
    raise ValueError(f'bad word {word:08x}')


def segment(ts, symbol, length):
    """Run-length words of one tile's TU bits given the incoming open run.

    Returns (words, outgoing symbol, outgoing length). An empty word list
    means that no run closed.
    """
    if length == 0:
        symbol = ts[0]
    first = next((i for i, bit in enumerate(ts) if bit != symbol), None)
    if first is None:
        return [], symbol, length + TILE_TUS

    words = [run_word(symbol, length + first)]
    last_start = first
    for index in range(TILE_TUS - 1, first, -1):
        if ts[index] != ts[index - 1]:
            last_start = index
            break
    for start in range(first, last_start, LIT_BITS):
        words.append(lit_word(ts[start:min(start + LIT_BITS, last_start)]))
    return words, ts[last_start], TILE_TUS - last_start


def pack_token(position, symbol, length):
    if length == 0:
        symbol = 0
    return 1 << 23 | (position & 3) << 21 | symbol << 20 | length


def unpack_token(token):
    return token >> 21 & 3, token >> 20 & 1, token & 0xFFFFF


class RefreshCoder:
    """Refresh flags of the tiles in surface order as RUN words."""

    def __init__(self):
        self.symbol = 0
        self.length = 0
        self.words = []

    def flag(self, value):
        if self.length and value != self.symbol:
            self.words.append(run_word(self.symbol, self.length))
            self.length = 0
        self.symbol = value
        self.length += 1

    def end_picture(self):
        if self.length:
            self.words.append(run_word(self.symbol, self.length))
        self.length = 0


# Beats, rows and lines

def pack_row(values):
    row = 0
    for position, value in enumerate(values):
        row |= to_unsigned(value, 16) << (16 * position)
    return row


def pack_levels(levels):
    beat = 0
    for position, value in enumerate(levels):
        beat |= to_unsigned(value, 14) << (14 * position)
    return beat


def tile_rows(coefs):
    return [pack_row(coefs[ROW_COEFS * r:ROW_COEFS * (r + 1)]) for r in range(TILE_ROWS)]


def tile_lines(tile, coefs):
    """(line address, 512-bit line) pairs of one tile's buffer."""
    rows = tile_rows(coefs)
    lines = []
    for line in range(TILE_LINES):
        data = 0
        for position in range(LINE_ROWS):
            data |= rows[LINE_ROWS * line + position] << (128 * position)
        lines.append((tile * TILE_LINES + line, data))
    return lines


@dataclass
class Entry:
    """One band's entry at a tile step: a tile, or a skip marker when tile is None."""
    channel: int
    plane: int
    parity: int
    first_of_picture: int = 0
    last_of_picture: int = 0
    tile: int = None
    forced_refresh: int = 0
    coefs: list = None

    @property
    def skip(self):
        return self.tile is None


def tile_beats(entry, step, next1, next2):
    """The 128 ingress beats of a tile; next1 and next2 are tile numbers or None."""
    beats = []
    for row in range(TILE_ROWS):
        if row == 0:
            sideband = (1 << 31 | entry.parity << 28 | entry.plane << 26
                        | entry.channel << 20 | entry.tile)
        elif row == 1:
            sideband = ((next1 is not None) << 29 | entry.first_of_picture << 28
                        | entry.last_of_picture << 27 | entry.forced_refresh << 26
                        | (step & 63) << 20 | (next1 or 0))
        elif row == 2:
            sideband = (next2 is not None) << 29 | (next2 or 0)
        elif row == TILE_ROWS - 1:
            sideband = 1 << 30
        else:
            sideband = 0
        data = pack_row(entry.coefs[ROW_COEFS * row:ROW_COEFS * (row + 1)])
        beats.append(sideband << 128 | data)
    return beats


def skip_beat(entry, step):
    sideband = (7 << 29 | entry.parity << 28 | entry.plane << 26 | entry.channel << 20
                | entry.first_of_picture << 19 | entry.last_of_picture << 18 | (step & 63))
    return sideband << 128


def port_beats(entries, first_step):
    """Ingress beats of one port for its list of entries, one entry a step."""
    tiles = [i for i, entry in enumerate(entries) if not entry.skip]
    beats = []
    for index, entry in enumerate(entries):
        step = first_step + index
        if entry.skip:
            beats.append(skip_beat(entry, step))
            continue
        later = [entries[i].tile for i in tiles if i > index]
        next1 = later[0] if len(later) > 0 else None
        next2 = later[1] if len(later) > 1 else None
        beats.extend(tile_beats(entry, step, next1, next2))
    return beats


# Slice

@dataclass
class EntryOutput:
    """What a slice gives for one entry."""
    param: int
    token_in: int
    token_out: int
    segment: list
    rfr: int
    level_beats: list
    written_rows: list
    result: TileResult = None


class SliceModel:
    """One slice: evaluation, writeback and its part of the ring."""

    def __init__(self, band, frame_store):
        self.band = band
        self.frame_store = frame_store
        self.outputs = []

    def step(self, entry, param, token_in):
        position, symbol, length = unpack_token(token_in)
        words = []
        result = None
        level_beats = []
        written_rows = []

        if entry.skip:
            refresh = 0
        else:
            old = self.frame_store[entry.tile]
            result = evaluate_tile(entry.coefs, old, param, entry.forced_refresh)
            refresh = result.decision.refresh
            for row in range(TILE_ROWS):
                levels = result.levels[ROW_COEFS * row:ROW_COEFS * (row + 1)]
                level_beats.append(pack_levels(levels))
            written_rows = [(entry.tile, row) for row in tile_rows(result.new_buffer)]
            self.frame_store[entry.tile] = result.new_buffer
            words, symbol, length = segment(result.decision.ts, symbol, length)

        if position == BANDS - 1 and entry.last_of_picture:
            if length:
                words.append(run_word(symbol, length))
            length = 0
        if not words:
            words = [EMPTY_WORD]

        rfr = (refresh | entry.skip << 1 | entry.last_of_picture << 2
               | entry.first_of_picture << 3)
        token_out = pack_token(position + 1, symbol, length)
        output = EntryOutput(param.pack(), token_in, token_out, words, rfr,
                             level_beats, written_rows, result)
        self.outputs.append(output)
        return output

    def tsr_words(self):
        """Segment words with their last flag, as (last, word) pairs."""
        pairs = []
        for output in self.outputs:
            for index, word in enumerate(output.segment):
                pairs.append((int(index == len(output.segment) - 1), word))
        return pairs


def run_slice(band, entries, params, tokens_in, frame_store):
    """One slice alone, with the ring closed outside: params are TileParams."""
    model = SliceModel(band, frame_store)
    for entry, param, token in zip(entries, params, tokens_in):
        model.step(entry, param, token)
    return model


# Whole unit

@dataclass
class UnitResult:
    slices: list
    level_beats: list
    tsr_words: list
    rfr_words: list
    frame_store: dict
    forces: dict = field(default_factory=dict)
    tiles: list = field(default_factory=list)
    refreshes: list = field(default_factory=list)


def check_steps(steps):
    for index, step in enumerate(steps):
        assert len(step) == BANDS, f'step {index} has {len(step)} entries'
        marks = {(entry.first_of_picture, entry.last_of_picture) for entry in step}
        assert len(marks) == 1, f'step {index} mixes picture marks'
        assert any(not entry.skip for entry in step), f'step {index} has no tile'


def run_unit(params, steps, frame_store):
    """Run the unit after a core reset.

    params: {channel: [set for parity 0, set for parity 1]}; steps: lists of
    four Entry; frame_store: {tile: 1024 coefficients}, updated in place.
    """
    check_steps(steps)
    force_state = ForceState()
    slices = [SliceModel(band, frame_store) for band in range(BANDS)]
    coder = RefreshCoder()
    tsr = []
    forces = {}
    tiles = [0] * BANDS
    refreshes = [0] * BANDS
    token = pack_token(0, 0, 0)

    for step_index, step in enumerate(steps):
        for band, entry in enumerate(step):
            force = force_state.entry(band, entry.channel, entry.first_of_picture)
            if not entry.skip:
                forces[(step_index, band)] = force
            param = params[entry.channel][entry.parity].select(entry.plane, force)
            output = slices[band].step(entry, param, token)
            token = output.token_out
            tsr.extend(word for word in output.segment if word != EMPTY_WORD)
            if not entry.skip:
                coder.flag(output.rfr & 1)
                tiles[band] += 1
                refreshes[band] += output.rfr & 1
        if step[BANDS - 1].last_of_picture:
            coder.end_picture()

    level_beats = [[beat for output in model.outputs for beat in output.level_beats]
                   for model in slices]
    return UnitResult(slices, level_beats, tsr, coder.words, frame_store,
                      forces, tiles, refreshes)


def force_bits(steps, lags):
    """Spine force bit of every tile when port b runs lags[b] steps late."""
    order = sorted(((index + lags[band], band, index)
                    for index in range(len(steps)) for band in range(BANDS)))
    state = ForceState()
    forces = {}
    for _, band, index in order:
        entry = steps[index][band]
        force = state.entry(band, entry.channel, entry.first_of_picture)
        if not entry.skip:
            forces[(index, band)] = force
    return forces


def skew_sensitive_tiles(steps, result, max_lag):
    """Tiles whose outcome would change if one port ran up to max_lag steps
    ahead of or behind the others."""
    sensitive = set()
    for band in range(BANDS):
        for lag in range(1, max_lag + 1):
            for sign in (1, -1):
                lags = [0] * BANDS
                lags[band] = sign * lag
                for key, force in force_bits(steps, lags).items():
                    if force == result.forces[key]:
                        continue
                    index, tile_band = key
                    output = result.slices[tile_band].outputs[index]
                    entry = steps[index][tile_band]
                    if not (entry.forced_refresh or output.result.decision.refresh_by_cost):
                        sensitive.add(key)
    return sorted(sensitive)
