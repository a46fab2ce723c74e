"""Hand-worked checks of the reference model."""

import sys

import tbu_model as tbu
from tbu_model import Entry, TileParam


def run(symbol, length):
    return symbol << 29 | length


def lit(count, bits):
    return 1 << 30 | count << 24 | bits


# Arithmetic

def test_interface_example():
    assert tbu.candidate(260, 100, 655, 85) == (2, 200, 3600, 4)
    assert tbu.candidate(tbu.sat16(260 - 40), 100, 655, 85) == (2, 200, 400, 4)
    assert tbu.candidate(-260, 100, 655, 85) == (-2, -200, 3600, 4)


def test_full_scale_magnitude():
    # a = 32768, p = 32768 * 65535 = 2147450880, m = 32767 clamped
    assert tbu.sat16(-32768 - 1) == -32768
    assert tbu.sat16(32767 - (-32768)) == 32767
    level, dequantized, distortion, rate = tbu.candidate(-32768, 1, 65535, 0)
    assert (level, dequantized) == (-8191, -8191)
    assert distortion == 24577 * 24577
    assert rate == 26


def test_level_clamp_edge():
    # 8191 * 65535 + 255 * 256 = 536862465, >> 16 = 8191, not clamped
    assert tbu.candidate(8191, 1, 65535, 255)[0] == 8191
    # 8192 * 65535 + 65280 = 536928000, >> 16 = 8192, clamped to 8191
    assert tbu.candidate(8192, 1, 65535, 255)[:2] == (8191, 8191)
    assert tbu.candidate(-8192, 1, 65535, 255)[:2] == (-8191, -8191)


def test_dequantized_clamp():
    # 32767 * 21845 >> 16 = 10922, m = 8191, 8191 * 5 = 40955 clamped to 32767
    assert tbu.candidate(32767, 5, 21845, 0) == (8191, 32767, 0, 26)
    # a power-of-two step reaches 32768: m = 1024, d = 32767, e = 1
    assert tbu.candidate(-32768, 32, 2048, 85) == (-1024, -32767, 1, 22)


def test_rate_steps():
    rates = [tbu.candidate(value, 1, 65535, 255)[3] for value in (0, 1, 2, 3, 4, 7, 8)]
    assert rates == [0, 2, 4, 4, 6, 6, 8]


# Decisions

def test_tie_is_intra():
    decision = tbu.decide_tile([500] * 64, [500] * 64, 0, 0)
    assert decision.ts == [0] * 64
    assert decision.refresh == 1
    decision = tbu.decide_tile([500] * 64, [500] * 63 + [499], 0, 0)
    assert decision.ts == [0] * 63 + [1]
    assert decision.refresh == 0


def test_tie_in_tile():
    # with a zero old buffer both candidates see the same residual
    param = TileParam(24, 2730, 85, 30, 0, 0)
    coefs = [(7 * index) % 301 - 150 for index in range(1024)]
    result = tbu.evaluate_tile(coefs, [0] * 1024, param, 0)
    assert result.j_intra == result.j_temporal
    assert result.decision.ts == [0] * 64
    assert result.decision.refresh == 1
    assert result.new_buffer == [tbu.candidate(c, 24, 2730, 85)[1] for c in coefs]


def test_refresh_bias_threshold():
    intra = [2000] * 64
    exact = [2000 - 5 * 256] + [2000] * 63
    assert tbu.decide_tile(intra, exact, 5, 0).refresh == 1
    assert tbu.decide_tile(intra, exact, 4, 0).refresh == 0
    above = [2000 - 5 * 256 - 1] + [2000] * 63
    decision = tbu.decide_tile(intra, above, 5, 0)
    assert decision.refresh == 0
    assert decision.ts == [1] + [0] * 63
    assert decision.j_ref - decision.j_keep == 1281


def test_force_clears_temporal():
    decision = tbu.decide_tile([9000] * 64, [10] * 64, 0, 1)
    assert decision.refresh == 1
    assert decision.refresh_by_cost == 0
    assert decision.ts == [0] * 64


def test_residual_saturates():
    # c - b = -32769 saturates to -32768, the same residual as intra
    param = TileParam(1, 65535, 0, 0, 0, 0)
    result = tbu.evaluate_tile([-32768] * 1024, [1] * 1024, param, 0)
    assert result.j_temporal == result.j_intra == [16 * 24577 * 24577] * 64
    assert result.decision.ts == [0] * 64


def test_temporal_rebuild_saturates():
    # b = 32760, c = 32767: r_T = 7, m = (19110 + 51200) >> 16 = 1, b + 24 saturates
    param = TileParam(24, 2730, 200, 36, 0, 0)
    old = [32760] * 1024
    result = tbu.evaluate_tile([32767] * 1024, old, param, 0)
    assert result.decision.ts == [1] * 64
    assert result.levels == [1] * 1024
    assert result.new_buffer == [32767] * 1024


# Run-length words

def test_word_formats():
    assert tbu.run_word(1, 0xFFFFF) == 0x200FFFFF
    assert tbu.lit_word([1, 0, 1]) == 0x43000005
    assert tbu.EMPTY_WORD == 0x80000000
    assert tbu.decode_word(0x43000005) == ('LIT', 3, [1, 0, 1])


def test_segment_interface_example():
    ts = [0] * 5 + [1] * 2 + [0] * 57
    assert tbu.segment(ts, 0, 10) == ([run(0, 15), lit(2, 0b11)], 0, 57)


def test_segment_no_run_closes():
    assert tbu.segment([1] * 64, 0, 0) == ([], 1, 64)
    assert tbu.segment([1] * 64, 1, 100) == ([], 1, 164)


def test_segment_first_index_zero():
    # the tile changes symbol at once: j = k = 0, no literal
    assert tbu.segment([1] * 64, 0, 30) == ([run(0, 30)], 1, 64)
    ts = [1] * 10 + [0] * 54
    assert tbu.segment(ts, 0, 30) == ([run(0, 30), lit(10, 0x3FF)], 0, 54)


def test_segment_last_index():
    assert tbu.segment([1] * 63 + [0], 1, 5) == ([run(1, 68)], 0, 1)
    assert tbu.segment([1] * 63 + [0], 0, 0) == ([run(1, 63)], 0, 1)


def test_literal_of_24_bits():
    ts = [0] + [index % 2 for index in range(1, 25)] + [1] * 39
    assert tbu.segment(ts, 0, 0) == ([run(0, 1), lit(24, 0x555555)], 1, 39)
    ts = [0] + [index % 2 for index in range(1, 26)] + [0] * 38
    assert tbu.segment(ts, 0, 0) == ([run(0, 1), lit(24, 0x555555), lit(1, 1)], 0, 38)


def test_literal_of_62_bits():
    ts = [0] + [1, 1, 0] * 20 + [1, 1, 0]
    words, symbol, length = tbu.segment(ts, 0, 0)
    assert words == [run(0, 1), lit(24, 0x6DB6DB), lit(24, 0x6DB6DB), lit(14, 0x36DB)]
    assert (symbol, length) == (0, 1)


# Slices, ring and coders

def still_tile(number, first=0, last=0, parity=0):
    return Entry(5, 0, parity, first, last, tile=number, coefs=[0] * 1024)


def test_skip_and_picture_end():
    store = {}
    param = TileParam(24, 2730, 85, 30, 0, 0)
    model = tbu.SliceModel(3, store)
    output = model.step(Entry(5, 0, 0, 0, 1), param, tbu.pack_token(3, 1, 7))
    assert output.segment == [run(1, 7)]
    assert output.token_out == 0x800000
    assert output.rfr == 0b0110
    output = model.step(Entry(5, 0, 0, 0, 0), param, tbu.pack_token(3, 1, 7))
    assert output.segment == [tbu.EMPTY_WORD]
    assert output.token_out == tbu.pack_token(0, 1, 7) == 0x900007
    model = tbu.SliceModel(2, store)
    output = model.step(Entry(5, 0, 0, 0, 1), param, tbu.pack_token(2, 1, 7))
    assert output.segment == [tbu.EMPTY_WORD]
    assert output.token_out == 0xF00007


def test_refresh_coder():
    coder = tbu.RefreshCoder()
    for flag in (1, 1, 0, 1):
        coder.flag(flag)
    coder.end_picture()
    coder.flag(1)
    coder.end_picture()
    assert coder.words == [run(1, 2), run(0, 1), run(1, 1), run(1, 1)]


def test_force_state():
    state = tbu.ForceState()
    # port 0, channel 5: picture in progress, then the first whole picture
    assert state.entry(0, 5, 0) == 1
    assert state.entry(0, 5, 1) == 1
    assert state.entry(0, 5, 0) == 1
    # the next first tile of picture ends the force on port 0 only
    assert state.entry(0, 5, 1) == 0
    assert state.entry(0, 5, 1) == 0
    # port 1 lags behind and is still forced for the same picture
    assert state.entry(1, 5, 1) == 1
    assert state.entry(1, 5, 0) == 1
    # another channel keeps its own count
    assert state.entry(0, 6, 0) == 1


def test_unit_of_zero_tiles():
    # zero coefficients over a zero buffer: every TU ties, every tile refreshes
    steps = [[still_tile(10 + band, 1, 1) for band in range(4)]]
    params = {5: [tbu.ParamSet(24, 2730, 24, 2730, 85, 30, 0)] * 2}
    store = {10 + band: [0] * 1024 for band in range(4)}
    result = tbu.run_unit(params, steps, store)
    assert result.tsr_words == [run(0, 256)]
    assert result.rfr_words == [run(1, 4)]
    assert [model.outputs[0].segment for model in result.slices] == [[tbu.EMPTY_WORD]] * 3 + [[run(0, 256)]]
    assert result.level_beats == [[0] * 128] * 4
    assert result.refreshes == [1] * 4


def test_unit_picture_of_two_steps():
    steps = [[still_tile(10 + band, first=1) for band in range(4)],
             [still_tile(20 + band, last=1) for band in range(4)]]
    params = {5: [tbu.ParamSet(24, 2730, 24, 2730, 85, 30, 0)] * 2}
    store = {tile: [0] * 1024 for tile in (10, 11, 12, 13, 20, 21, 22, 23)}
    result = tbu.run_unit(params, steps, store)
    assert result.tsr_words == [run(0, 512)]
    assert result.rfr_words == [run(1, 8)]
    assert result.slices[0].outputs[1].token_in == tbu.pack_token(0, 0, 256)


# Packing

def test_param_pack():
    param = TileParam(0xABC, 0x1234, 0x56, 0x789A, 0xBCDE, 1)
    assert param.pack() == 0x1BCDE789A561234ABC
    assert TileParam.unpack(param.pack()) == param
    assert tbu.param_address(47, 1, 6) == 0x1000 + 0x40 * 47 + 0x20 + 24


def test_sidebands():
    entry = Entry(33, 2, 1, 1, 0, tile=0xFFFFF, forced_refresh=1, coefs=[-1] * 1024)
    beats = tbu.tile_beats(entry, 100, 0x12345, None)
    assert beats[0] >> 128 == 0x9A1FFFFF
    assert beats[1] >> 128 == 0x36412345
    assert beats[2] >> 128 == 0
    assert beats[127] >> 128 == 0x40000000
    assert beats[5] & ((1 << 128) - 1) == (1 << 128) - 1
    skip = Entry(33, 2, 1, 0, 1)
    assert tbu.skip_beat(skip, 65) >> 128 == 0xFA140001


def test_line_layout():
    coefs = [row for row in range(128) for _ in range(8)]
    lines = tbu.tile_lines(3, coefs)
    assert lines[0][0] == 96
    assert lines[31][0] == 127
    address, data = lines[1]
    assert data >> 128 & 0xFFFF == 5
    assert data >> 496 == 7


def test_level_pack():
    assert tbu.pack_levels([-1, 0, 0, 0, 0, 0, 0, 8191]) == 0x3FFF | 8191 << 98


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith('test_') and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f'FAIL {name} {error}')
    print(f'{len(tests) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
