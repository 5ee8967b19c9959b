# NLF reference model checks

import json
import shlex
import sys
from pathlib import Path

import numpy as np
import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

import nlf_model as nlf  # noqa: E402


# Helpers

def header(column, row, qp=0, enable=0):
    return column | row << 8 | qp << 16 | enable << 24


def block_stream(head, pixels, last=True):
    beats = [(head, False)] + [(data, False) for data in nlf.block_to_beats(pixels)]
    beats[-1] = (beats[-1][0], last)
    return beats


def pattern(seed, low=0, high=1024):
    return np.random.RandomState(seed).randint(low, high, (64, 64))


def output_block(beats):
    assert len(beats) == 257
    assert [last for _, last in beats] == [False] * 256 + [True]
    return nlf.beats_to_block([data for data, _ in beats[1:]])


# Arithmetic

def test_first_layer_input():
    assert list(nlf.first_layer_input([0, 3, 4, 511, 512, 513, 516, 1023])) == [-128, -128, -127, -1, 0, 0, 1, 127]


def test_wrap24():
    values = [0, (1 << 23) - 1, 1 << 23, -(1 << 23), -(1 << 23) - 1, 3 << 24, (5 << 24) + 7]
    assert list(nlf.wrap24(values)) == [0, (1 << 23) - 1, -(1 << 23), -(1 << 23), (1 << 23) - 1, 0, 7]


def test_convolve_wraps_both_ways():
    ones = np.ones((3, 3, 1), dtype=np.int64)
    weights = np.ones((9, 1, 2), dtype=np.int64)
    weights[:, 0, 1] = -1
    acc = nlf.convolve(ones, weights, [(1 << 23) - 5, -(1 << 23) + 5])
    assert acc.tolist() == [[[-(1 << 23) + 4, (1 << 23) - 4]]]


def test_convolve_tap_order():
    inputs = np.arange(16).reshape(4, 4, 1)
    for t in range(9):
        weights = np.zeros((9, 1, 1), dtype=np.int64)
        weights[t, 0, 0] = 1
        acc = nlf.convolve(inputs, weights, [0])
        assert acc[1, 0, 0] == inputs[1 + t // 3, t % 3, 0]


@pytest.mark.parametrize("acc, multiplier, shift, low, high, expected", [
    (100, 3, 2, -128, 127, 75),          # (300 + 2) >> 2
    (3, 1, 1, -128, 127, 2),             # half rounds up
    (-3, 1, 1, -128, 127, -1),           # (-3 + 1) >> 1, half rounds toward +inf
    (-5, 1, 1, -128, 127, -2),
    (-7, 1, 2, -128, 127, -2),           # (-7 + 2) >> 2 is -5 >> 2, a floor, not a truncation
    (1, 1, 1, -128, 127, 1),
    (-1, 1, 1, -128, 127, 0),
    (7, 1, 0, -128, 127, 7),             # S = 0 adds no rounding term
    (-3, 5, 0, -128, 127, -15),
    (50, 2, 0, -128, 127, 100),
    (1000, 40000, 20, -128, 127, 38),    # (40,000,000 + 2^19) >> 20
    (128, 1, 0, -128, 127, 127),
    (-128, 1, 0, -128, 127, -128),
    (-129, 1, 0, -128, 127, -128),
    (255, 1, 1, -128, 127, 127),         # 128 saturates
    (-257, 1, 1, -128, 127, -128),       # exactly -128
    (-258, 1, 1, -128, 127, -128),       # -129 saturates
    (12345, 0, 5, -128, 127, 0),         # M = 0 leaves only the rounding term, 16 >> 5
    (5000, 1, 0, -1024, 1023, 1023),
    (-5000, 1, 0, -1024, 1023, -1024),
    (2047, 1, 1, -1024, 1023, 1023),     # 1024 saturates
    (-2049, 1, 1, -1024, 1023, -1024),   # -2048 >> 1
    ((1 << 23) - 1, 0xFFFF, 31, -1024, 1023, 256),
    (-(1 << 23), 0xFFFF, 31, -1024, 1023, -256),
    ((1 << 23) - 1, 0xFFFF, 31, -128, 127, 127),
])
def test_requantize(acc, multiplier, shift, low, high, expected):
    assert int(nlf.requantize(acc, multiplier, shift, low, high)) == expected


def test_requantize_per_channel():
    acc = np.array([[10, 10, 10]])
    assert nlf.requantize(acc, np.array([1, 3, 5]), np.array([0, 1, 2]), -128, 127).tolist() == [[10, 15, 13]]


# Registers

def test_reset_values():
    model = nlf.NlfModel(lanes=8)
    assert model.read(nlf.ADDR_ID) == 0x4E4C0108
    assert nlf.NlfModel(lanes=10).read(nlf.ADDR_ID) == 0x4E4C010A
    assert model.read(nlf.ADDR_CTRL) == 0
    assert model.read(nlf.ADDR_STATUS) == 0x00000001
    assert model.read(nlf.ADDR_BLOCK_COUNT) == 0
    for address in (0x4, 0x5, 0x6, 0x8, 0x100, 0x108, 0x121, 0x1E1):
        assert model.read(address) == 0


def test_field_masks_and_unlisted_addresses():
    model = nlf.NlfModel()
    writes = {0x0004: 0xFF, 0x0008: 0x1FF, 0x0100: 0xFFFFFF, 0x0108: 0x1FFFFF, 0x0110: 0xFFFFFF,
              0x0118: 0x1FFFFF, 0x0120: 0xFFFFFF, 0x0121: 0x1FFFFF, 0x01C7: 0xFFFFFF, 0x01DF: 0x1FFFFF}
    for address in list(writes) + [0x0007, 0x0122, 0x013F, 0x0200, 0x00FF, 0x0000, 0x0003]:
        model.write(address, 0xFFFFFFFF)
    for address, expected in writes.items():
        assert model.read(address) == expected, hex(address)
    for address in (0x0007, 0x0122, 0x013F, 0x0200, 0x00FF):
        assert model.read(address) == 0, hex(address)
    assert model.read(nlf.ADDR_ID) == 0x4E4C0108
    assert model.read(nlf.ADDR_BLOCK_COUNT) == 0
    assert model.read(nlf.ADDR_STATUS) == 1


def test_configuration_refused_while_running():
    model = nlf.NlfModel()
    model.write(nlf.ADDR_THRESH[0], 7)
    model.write(nlf.ADDR_CTRL, 1)
    assert model.read(nlf.ADDR_STATUS) & 1 == 0
    model.write(nlf.ADDR_THRESH[0], 9)
    model.write(0x0100, 5)
    assert model.read(nlf.ADDR_THRESH[0]) == 7
    assert model.read(0x0100) == 0
    assert model.read(nlf.ADDR_WEIGHT_LO) == 0
    assert model.read(nlf.ADDR_STATUS) == nlf.STATUS_BUSY_ERROR

    # Clear busy_error with a W1C write
    model.write(nlf.ADDR_CTRL, 0)
    model.write(nlf.ADDR_STATUS, nlf.STATUS_BUSY_ERROR)
    assert model.read(nlf.ADDR_STATUS) == 1


def test_weight_window():
    model = nlf.NlfModel()
    model.write(nlf.ADDR_WEIGHT_ADDR, 0xFE000000 | 130)
    assert model.read(nlf.ADDR_WEIGHT_ADDR) == 130
    model.write(nlf.ADDR_WEIGHT_LO, 0x11223344)
    model.write(nlf.ADDR_WEIGHT_HI, 0x55667788)
    assert model.weights[1][2] == 0x5566778811223344
    assert model.read(nlf.ADDR_WEIGHT_ADDR) == 131

    # Read back at the written address
    model.write(nlf.ADDR_WEIGHT_ADDR, 130)
    assert model.read(nlf.ADDR_WEIGHT_LO) == 0x11223344
    assert model.read(nlf.ADDR_WEIGHT_HI) == 0x55667788

    # Wrap the address after the last word
    model.write(nlf.ADDR_WEIGHT_ADDR, 511)
    model.write(nlf.ADDR_WEIGHT_LO, 1)
    model.write(nlf.ADDR_WEIGHT_HI, 2)
    assert model.weights[3][127] == 0x0000000200000001
    assert model.read(nlf.ADDR_WEIGHT_ADDR) == 0

    # Clear the staged half on a core reset, keep the SRAM
    model.write(nlf.ADDR_WEIGHT_LO, 0xAAAAAAAA)
    model.core_reset()
    model.write(nlf.ADDR_WEIGHT_ADDR, 5)
    model.write(nlf.ADDR_WEIGHT_HI, 0xBBBBBBBB)
    assert model.weights[0][5] == 0xBBBBBBBB00000000
    assert model.weights[1][2] == 0x5566778811223344


@pytest.mark.parametrize("thresholds, qp, expected", [
    ((20, 40, 60), 0, 0), ((20, 40, 60), 19, 0), ((20, 40, 60), 20, 1), ((20, 40, 60), 40, 2),
    ((20, 40, 60), 59, 2), ((20, 40, 60), 60, 3), ((20, 40, 60), 255, 3),
    ((50, 10, 60), 45, 1), ((0, 0, 0), 0, 3), ((255, 255, 255), 254, 0), ((200, 0, 200), 128, 1),
])
def test_weight_set_choice(thresholds, qp, expected):
    model = nlf.NlfModel()
    for address, value in zip(nlf.ADDR_THRESH, thresholds):
        model.write(address, value)
    assert model.weight_set(qp) == expected


# Framing

def test_good_block_passes_unchanged():
    model = nlf.NlfModel()
    pixels = pattern(1)
    output = model.stream(block_stream(header(3, 4, 200) | 0xFF << 25 | 1 << 159, pixels))
    assert output[0] == (header(3, 4, 200), False)
    assert (output_block(output) == pixels).all()
    assert model.read(nlf.ADDR_STATUS) == 1
    assert model.read(nlf.ADDR_BLOCK_COUNT) == 1


def test_short_block_repeats_last_pixel_beat():
    model = nlf.NlfModel()
    beats = block_stream(header(0, 0), pattern(2))[:100]
    beats[-1] = (beats[-1][0], True)
    output = model.stream(beats)
    data = [value for value, _ in output]
    assert len(output) == 257
    assert data[1:100] == [value for value, _ in beats[1:]]
    assert data[100:] == [beats[-1][0]] * 157
    assert model.read(nlf.ADDR_STATUS) & nlf.STATUS_FRAMING_ERROR


def test_header_only_block_is_zero():
    model = nlf.NlfModel()
    output = model.stream([(header(1, 0), True)])
    assert output[0] == (header(1, 0), False)
    assert (output_block(output) == 0).all()
    assert model.read(nlf.ADDR_STATUS) & nlf.STATUS_FRAMING_ERROR


def test_long_block_drops_up_to_last():
    model = nlf.NlfModel()
    first, second = pattern(3), pattern(4)
    beats = block_stream(header(0, 0), first, last=False)
    beats += [(header(9, 9, 9, 1), False)] * 42 + [(12345, True)]
    beats += block_stream(header(1, 0), second)
    output = model.stream(beats)
    assert len(output) == 514
    assert (output_block(output[:257]) == first).all()
    assert output[257] == (header(1, 0), False)
    assert (output_block(output[257:]) == second).all()
    assert model.read(nlf.ADDR_STATUS) & nlf.STATUS_FRAMING_ERROR
    assert model.read(nlf.ADDR_BLOCK_COUNT) == 2


def test_long_block_dropping_continues_across_calls():
    model = nlf.NlfModel()
    assert len(model.stream(block_stream(header(0, 0), pattern(5), last=False))) == 257
    assert model.stream([(1, False), (2, True)]) == []
    assert len(model.stream(block_stream(header(1, 0), pattern(6)))) == 257


def test_framing_error_clears_on_write_one():
    model = nlf.NlfModel()
    model.stream([(header(0, 0), True)])
    model.write(nlf.ADDR_STATUS, nlf.STATUS_FRAMING_ERROR)
    assert model.read(nlf.ADDR_STATUS) == 1


def test_stream_cannot_end_inside_block():
    with pytest.raises(ValueError):
        nlf.NlfModel().stream(block_stream(header(0, 0), pattern(7))[:50])


# Tile borders

BLOCK = np.arange(64 * 64).reshape(64, 64) + 10000
ABOVE = np.arange(3 * 64).reshape(3, 64) + 20000
LEFT = np.arange(67 * 3).reshape(67, 3) + 30000


def test_tile_without_neighbours():
    tile = nlf.build_tile(BLOCK)
    assert (tile[3:67, 3:67] == BLOCK).all()
    for r in range(3):
        assert (tile[r, 3:67] == BLOCK[0]).all()
    assert tile[0, 0] == BLOCK[0, 0]
    assert tile[0, 69] == BLOCK[0, 63]
    assert tile[69, 0] == BLOCK[63, 0]
    assert tile[69, 69] == BLOCK[63, 63]
    assert tile[40, 1] == BLOCK[37, 0]
    assert tile[40, 68] == BLOCK[37, 63]
    assert tile[68, 40] == BLOCK[63, 37]


def test_tile_with_above_only():
    tile = nlf.build_tile(BLOCK, above=ABOVE)
    assert (tile[0:3, 3:67] == ABOVE).all()
    assert tile[1, 0] == ABOVE[1, 0]
    assert tile[2, 2] == ABOVE[2, 0]
    assert tile[0, 69] == ABOVE[0, 63]
    assert tile[2, 67] == ABOVE[2, 63]
    assert tile[69, 0] == BLOCK[63, 0]


def test_tile_with_left_only():
    tile = nlf.build_tile(BLOCK, left=LEFT)
    assert (tile[0:67, 0:3] == LEFT).all()
    assert (tile[0, 3:67] == BLOCK[0]).all()
    assert (tile[67, 0:3] == LEFT[66]).all()
    assert (tile[69, 0:3] == LEFT[66]).all()
    assert tile[0, 69] == BLOCK[0, 63]


def test_tile_with_both_neighbours():
    tile = nlf.build_tile(BLOCK, above=ABOVE, left=LEFT)
    assert (tile[0:67, 0:3] == LEFT).all()
    assert (tile[0:3, 3:67] == ABOVE).all()
    assert (tile[67:70, 0:3] == LEFT[66]).all()
    assert (tile[0:3, 67:70].T == ABOVE[:, 63]).all()
    assert tile[69, 69] == BLOCK[63, 63]


def test_left_store_holds_top_border_rows():
    tile = nlf.build_tile(BLOCK, above=ABOVE)
    stored = nlf.left_store_columns(tile)
    assert stored.shape == (67, 3)
    assert (stored[0:3] == ABOVE[:, 61:64]).all()
    assert (stored[3:] == BLOCK[:, 61:64]).all()


# Halo stores

def send(model, column, row, pixels, enable=0, qp=0):
    return model.stream(block_stream(header(column, row, qp, enable), pixels))


def test_neighbour_validity():
    model = nlf.NlfModel()
    assert model.neighbours(1, 0) == (None, None)
    send(model, 0, 0, pattern(10))

    above, left = model.neighbours(1, 0)
    assert above is None and left is not None
    above, left = model.neighbours(0, 1)
    assert above is not None and left is None
    assert model.neighbours(1, 1) == (None, None)
    assert model.neighbours(0, 2) == (None, None)
    assert model.neighbours(2, 0) == (None, None)


def test_stores_hold_block_content():
    model = nlf.NlfModel()
    first, second = pattern(11), pattern(12)
    send(model, 4, 7, first)
    send(model, 5, 7, second)
    tile = model.block_tile(5, 8, pattern(13))
    assert (tile[0:3, 3:67] == second[61:64]).all()
    tile = model.block_tile(6, 7, pattern(13))
    assert (tile[3:67, 0:3] == second[:, 61:64]).all()
    assert (tile[0:3, 0:3] == second[0, 61:64]).all()


def test_block_reads_store_before_writing_it():
    model = nlf.NlfModel()
    top, bottom = pattern(14), pattern(15)
    send(model, 2, 0, top)
    expected = model.block_tile(2, 1, bottom)
    assert (expected[0:3, 3:67] == top[61:64]).all()
    send(model, 2, 1, bottom)
    assert (model.row_store[:, 128:192] == bottom[61:64]).all()
    assert model.row_tags[2] == 1


def test_column_30_uses_and_writes_no_store():
    model = nlf.NlfModel()
    send(model, 29, 0, pattern(16))
    stored = model.row_store.copy()
    send(model, 30, 0, pattern(17))
    assert model.read(nlf.ADDR_STATUS) & nlf.STATUS_COLUMN_ERROR
    assert (model.row_store == stored).all()
    assert model.left_position == (29, 0)
    assert model.neighbours(30, 1) == (None, None)
    assert model.neighbours(31, 0) == (None, None)

    # Check that column 29 keeps its row tag
    above, _ = model.neighbours(29, 1)
    assert above is not None


def test_out_of_order_block_breaks_left_neighbour():
    model = nlf.NlfModel()
    send(model, 3, 1, pattern(18))
    send(model, 7, 0, pattern(19))
    _, left = model.neighbours(4, 1)
    assert left is None
    above, _ = model.neighbours(7, 1)
    assert above is not None


def test_core_reset_clears_tags_and_keeps_pixels():
    model = nlf.NlfModel()
    pixels = pattern(20)
    send(model, 0, 0, pixels)
    model.core_reset()
    assert model.neighbours(0, 1) == (None, None)
    assert model.neighbours(1, 0) == (None, None)
    assert (model.row_store[:, 0:64] == pixels[61:64]).all()


def test_enabled_block_updates_stores_like_enable_0():
    pixels = pattern(21, 200, 800)
    enabled, disabled = nlf.NlfModel(), nlf.NlfModel()
    send(enabled, 0, 0, pixels, enable=1)
    send(disabled, 0, 0, pixels, enable=0)
    assert (enabled.row_store == disabled.row_store).all()
    assert (enabled.left_pixels == disabled.left_pixels).all()
    assert enabled.row_tags == disabled.row_tags


# Network

def scalar_requantize(acc, multiplier, shift, low, high):
    value = acc * multiplier
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return min(max(value, low), high)


def scalar_wrap(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def scalar_pixel(tile, weights, y, x):
    """Compute one output pixel with plain integers straight from the layer sums."""
    w1, w2, w3, bias1, bias2, bias3, scale1, scale2, scale3 = weights

    def h1(row, column, channel):
        total = bias1[channel]
        for t in range(9):
            pixel = int(tile[row + t // 3][column + t % 3])
            total += ((pixel - 512) >> 2) * w1[t][channel]
        return max(scalar_requantize(scalar_wrap(total), *scale1[channel], -128, 127), 0)

    def h2(row, column, channel):
        total = bias2[channel]
        for t in range(9):
            for c in range(8):
                total += h1(row + t // 3, column + t % 3, c) * w2[t][c][channel]
        return max(scalar_requantize(scalar_wrap(total), *scale2[channel], -128, 127), 0)

    total = bias3
    for t in range(9):
        for c in range(8):
            total += h2(y + t // 3, x + t % 3, c) * w3[t][c]
    residual = scalar_requantize(scalar_wrap(total), *scale3, -1024, 1023)
    return min(max(int(tile[y + 3][x + 3]) + residual, 0), 1023)


def random_weights(seed, extreme):
    rng = np.random.RandomState(seed)
    w1 = rng.randint(-128, 128, (9, 8)).tolist()
    w2 = rng.randint(-128, 128, (9, 8, 8)).tolist()
    w3 = rng.randint(-128, 128, (9, 8)).tolist()
    bias_limit = 1 << 23 if extreme else 1 << 14
    bias1 = rng.randint(-bias_limit, bias_limit, 8).tolist()
    bias2 = rng.randint(-bias_limit, bias_limit, 8).tolist()
    bias3 = int(rng.randint(-bias_limit, bias_limit))
    if extreme:
        scale = lambda: (int(rng.randint(0, 1 << 16)), int(rng.choice([0, 1, 13, 20, 31])))
    else:
        scale = lambda: (int(rng.randint(1 << 15, 1 << 16)), int(rng.randint(20, 26)))
    scale1 = [scale() for _ in range(8)]
    scale2 = [scale() for _ in range(8)]
    return w1, w2, w3, bias1, bias2, bias3, scale1, scale2, scale()


def load_set(model, weight_set, weights):
    """Write a set through the register port, packing words as the weight table gives them."""
    w1, w2, w3, bias1, bias2, bias3, scale1, scale2, scale3 = weights
    words = [w1[t] for t in range(9)]
    words += [w2[t][c] for t in range(9) for c in range(8)]
    words += [w3[t] for t in range(9)]
    model.write(nlf.ADDR_WEIGHT_ADDR, 128 * weight_set)
    for values in words:
        word = sum((value & 0xFF) << (8 * k) for k, value in enumerate(values))
        model.write(nlf.ADDR_WEIGHT_LO, word & 0xFFFFFFFF)
        model.write(nlf.ADDR_WEIGHT_HI, word >> 32)

    base = 0x100 + 0x40 * weight_set
    for o in range(8):
        model.write(base + o, bias1[o] & 0xFFFFFF)
        model.write(base + 0x08 + o, scale1[o][1] << 16 | scale1[o][0])
        model.write(base + 0x10 + o, bias2[o] & 0xFFFFFF)
        model.write(base + 0x18 + o, scale2[o][1] << 16 | scale2[o][0])
    model.write(base + 0x20, bias3 & 0xFFFFFF)
    model.write(base + 0x21, scale3[1] << 16 | scale3[0])


@pytest.mark.parametrize("extreme", [False, True])
def test_network_against_scalar_sums(extreme):
    model = nlf.NlfModel()
    weights = random_weights(30 + extreme, extreme)
    load_set(model, 2, weights)
    model.write(nlf.ADDR_THRESH[0], 10)
    model.write(nlf.ADDR_THRESH[1], 20)
    model.write(nlf.ADDR_THRESH[2], 30)

    # Send a left neighbour first so that the tile has a real border
    send(model, 0, 0, pattern(31))
    pixels = pattern(32)
    tile = model.block_tile(1, 0, pixels)
    result = output_block(send(model, 1, 0, pixels, enable=1, qp=25))
    for y, x in ((0, 0), (0, 63), (63, 0), (63, 63), (31, 17), (5, 60)):
        assert result[y, x] == scalar_pixel(tile, weights, y, x), (y, x)


def test_set_selects_its_own_weights():
    model = nlf.NlfModel()
    for weight_set in range(4):
        load_set(model, weight_set, random_weights(40 + weight_set, False))
    for address, value in zip(nlf.ADDR_THRESH, (10, 20, 30)):
        model.write(address, value)
    pixels = pattern(44)
    tile = nlf.build_tile(pixels)
    for weight_set, qp in enumerate((5, 15, 25, 35)):
        result = output_block(send(model, 0, 0, pixels, enable=1, qp=qp))
        assert result[10, 10] == scalar_pixel(tile, random_weights(40 + weight_set, False), 10, 10)


# Committed vectors

def test_committed_cases_match_model():
    cases = sorted(path for path in (REPOSITORY / "tests" / "cases").iterdir() if path.is_dir() and path.name not in ("ci_bad", "leakage", "lef_compare", "spares", "csr_reset_cut"))
    assert len(cases) == 8
    for case in cases:
        for phase, _, expected, produced in nlf.replay_case(case, 8):
            print(f"replaying {phase.relative_to(REPOSITORY)}")
            assert produced == expected, phase


# Row-store coverage

def bench_cases():
    """Return the case folders of the bench's runs in design.json."""
    design = json.loads((REPOSITORY / "design.json").read_text())
    names = set()
    for plusargs in design["bench"]["plusargs"]:
        for word in shlex.split(plusargs):
            if word.startswith("+test="):
                names.add(word[len("+test="):])
    return [REPOSITORY / "tests" / "cases" / name for name in sorted(names)
            if (REPOSITORY / "tests" / "cases" / name).is_dir()]


def write_case(folder, phases):
    """Write a case of (flags, blocks) phases, each block (column, row, enable), through a fresh model."""
    model = nlf.NlfModel()
    for number, (flags, blocks) in enumerate(phases):
        if flags & nlf.FLAG_CORE_RESET:
            model.core_reset()
        inputs = []
        for index, (column, row, enable) in enumerate(blocks):
            inputs += block_stream(header(column, row, enable=enable), pattern(100 + index))
        nlf.write_phase(folder / f"p{number}", flags, [], inputs, model.stream(inputs))
    return folder


def test_every_column_has_a_filtered_block_below_a_stored_one():
    cases = bench_cases()
    assert {case.name for case in cases} >= {"workload", "edges", "arith"}
    coverage = nlf.row_store_coverage(cases)
    for column, blocks in coverage.items():
        print(f"column {column}: {len(blocks)} filtered blocks below a stored one, "
              f"{sum(other for _, _, other in blocks)} after another row")
    missing = [column for column, blocks in coverage.items() if not blocks]
    assert not missing, f"columns without a filtered block below a stored one: {missing}"


def test_column_coverage_finds_a_missing_column(tmp_path):
    # Fill every column but 7 below a stored block, with another row written in between
    blocks = [(column, 0, 0) for column in range(30)]
    blocks += [(column, 1, 1) for column in range(30) if column != 7]
    write_case(tmp_path / "all_but_7", [(0, blocks)])

    # Column 7 filtered below a block of the wrong row, and below a block cleared by a core reset
    write_case(tmp_path / "wrong_row", [(0, [(7, 0, 0), (7, 2, 1)])])
    write_case(tmp_path / "reset", [(0, [(7, 0, 0)]), (nlf.FLAG_CORE_RESET, [(7, 1, 1)])])

    coverage = nlf.row_store_coverage([tmp_path / "all_but_7", tmp_path / "wrong_row", tmp_path / "reset"])
    assert [column for column, blocks in coverage.items() if not blocks] == [7]
    assert [other for _, _, other in coverage[0]] == [False]
    assert [other for _, _, other in coverage[1]] == [True]
    assert [other for _, _, other in coverage[29]] == [True]

    # A block right below its stored block, with nothing written in between
    write_case(tmp_path / "direct", [(0, [(7, 4, 0), (7, 5, 1)])])
    coverage = nlf.row_store_coverage([tmp_path / "direct"])
    assert [(row, other) for _, row, other in coverage[7]] == [(5, False)]
