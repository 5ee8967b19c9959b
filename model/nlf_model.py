#!/usr/bin/env python3
# NLF reference model

import argparse
import sys
from pathlib import Path

import numpy as np

# Block geometry
BLOCK = 64
BORDER = 3
TILE = BLOCK + 2 * BORDER
BLOCK_BEATS = 257
PIXEL_BEATS = 256
BEAT_PIXELS = 16
PIXEL_MAX = 1023
STORE_COLUMNS = 30
LEFT_ROWS = BLOCK + BORDER

# Network shape
CHANNELS = 8
TAPS = 9
SETS = 4
SET_WORDS = 128
USED_WORDS = 90
LAYER2_BASE = 9
LAYER3_BASE = 81

# Register addresses
ADDR_ID = 0x0000
ADDR_CTRL = 0x0001
ADDR_STATUS = 0x0002
ADDR_BLOCK_COUNT = 0x0003
ADDR_THRESH = (0x0004, 0x0005, 0x0006)
ADDR_WEIGHT_ADDR = 0x0008
ADDR_WEIGHT_LO = 0x0009
ADDR_WEIGHT_HI = 0x000A
ADDR_PARAMETERS = 0x0100
SET_STRIDE = 0x40
L1_BIAS = 0x00
L1_SCALE = 0x08
L2_BIAS = 0x10
L2_SCALE = 0x18
L3_BIAS = 0x20
L3_SCALE = 0x21

ID_VALUE = 0x4E4C0100
HEADER_MASK = (1 << 25) - 1
BIAS_MASK = (1 << 24) - 1
SCALE_MASK = (1 << 21) - 1
STATUS_IDLE = 1 << 0
STATUS_BUSY = 1 << 1
STATUS_FRAMING_ERROR = 1 << 8
STATUS_COLUMN_ERROR = 1 << 9
STATUS_BUSY_ERROR = 1 << 10
STATUS_STICKY = STATUS_FRAMING_ERROR | STATUS_COLUMN_ERROR | STATUS_BUSY_ERROR

# Phase flags of a test case
# A cut phase is ended by a core reset once the header and rows 0 to 2 of its last block have been
# compared, because the top border of a block changes no later row.
FLAG_CORE_RESET = 1 << 0
FLAG_CUT = 1 << 1
CUT_BEATS = 1 + 3 * BLOCK // BEAT_PIXELS


# Arithmetic

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap24(values):
    values = np.asarray(values, dtype=np.int64)
    return ((values + (1 << 23)) & ((1 << 24) - 1)) - (1 << 23)


def first_layer_input(pixels):
    return (np.asarray(pixels, dtype=np.int64) - 512) >> 2


def scale(acc, multiplier, shift):
    """Return acc x M, rounded and shifted right by S, before saturation.

    M and S may be arrays that broadcast along the last axis of acc.
    """
    acc = np.asarray(acc, dtype=np.int64)
    multiplier = np.asarray(multiplier, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    product = acc * multiplier

    # Add the rounding term only for S > 0, since 2^(S-1) is not an integer at S = 0
    rounding = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    return (product + rounding) >> shift


def requantize(acc, multiplier, shift, low, high):
    return np.clip(scale(acc, multiplier, shift), low, high)


def convolve(inputs, weights, bias, wrap=True):
    """Run one 3 x 3 layer without padding.

    inputs is (height, width, in channels), weights is (9, in, out) indexed by
    tap 3 dy + dx, bias is (out,). The result is the 24-bit wrapped sum, or the
    exact sum with wrap=False.
    """
    inputs = np.asarray(inputs, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    height = inputs.shape[0] - 2
    width = inputs.shape[1] - 2
    acc = np.zeros((height, width, weights.shape[2]), dtype=np.int64)
    acc += np.asarray(bias, dtype=np.int64)
    for dy in range(3):
        for dx in range(3):
            window = inputs[dy:dy + height, dx:dx + width, :]
            acc += window @ weights[3 * dy + dx]
    return wrap24(acc) if wrap else acc


# Weight words

def word_bytes(word):
    return [sign_extend(word >> (8 * k), 8) for k in range(8)]


def bytes_word(values):
    word = 0
    for k, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * k)
    return word


def pack_weights(w1, w2, w3):
    """Return the 90 words of a set from w1[t][o], w2[t][c][o] and w3[t][c]."""
    words = [bytes_word(w1[t]) for t in range(TAPS)]
    words += [bytes_word(w2[t][c]) for t in range(TAPS) for c in range(CHANNELS)]
    words += [bytes_word(w3[t]) for t in range(TAPS)]
    return words


def unpack_weights(words):
    w1 = np.array([word_bytes(words[t]) for t in range(TAPS)], dtype=np.int64)
    w2 = np.array([[word_bytes(words[LAYER2_BASE + 8 * t + c]) for c in range(CHANNELS)]
                   for t in range(TAPS)], dtype=np.int64)
    w3 = np.array([word_bytes(words[LAYER3_BASE + t]) for t in range(TAPS)], dtype=np.int64)
    return w1, w2, w3


class Network:
    """Decoded weights and parameters of one weight set."""

    def __init__(self, words, registers, weight_set):
        w1, w2, w3 = unpack_weights(words)
        self.w1 = w1.reshape(TAPS, 1, CHANNELS)
        self.w2 = w2
        self.w3 = w3.reshape(TAPS, CHANNELS, 1)

        base = ADDR_PARAMETERS + SET_STRIDE * weight_set

        def field(offset, count):
            return [registers.get(base + offset + o, 0) for o in range(count)]

        self.bias1 = [sign_extend(v, 24) for v in field(L1_BIAS, CHANNELS)]
        self.bias2 = [sign_extend(v, 24) for v in field(L2_BIAS, CHANNELS)]
        self.bias3 = [sign_extend(v, 24) for v in field(L3_BIAS, 1)]
        self.scale1 = split_scales(field(L1_SCALE, CHANNELS))
        self.scale2 = split_scales(field(L2_SCALE, CHANNELS))
        self.scale3 = split_scales(field(L3_SCALE, 1))


def split_scales(values):
    multipliers = np.array([v & 0xFFFF for v in values], dtype=np.int64)
    shifts = np.array([(v >> 16) & 0x1F for v in values], dtype=np.int64)
    return multipliers, shifts


def run_network(tile, network):
    """Filter a 70 x 70 tile. Returns every intermediate and the 64 x 64 output."""
    tile = np.asarray(tile, dtype=np.int64)
    result = {}

    # Layer 1
    result["acc1"] = convolve(first_layer_input(tile)[:, :, None], network.w1, network.bias1)
    result["h1"] = np.maximum(requantize(result["acc1"], *network.scale1, -128, 127), 0)

    # Layer 2
    result["acc2"] = convolve(result["h1"], network.w2, network.bias2)
    result["h2"] = np.maximum(requantize(result["acc2"], *network.scale2, -128, 127), 0)

    # Layer 3 and residual
    result["acc3"] = convolve(result["h2"], network.w3, network.bias3)
    result["residual"] = requantize(result["acc3"], *network.scale3, -1024, 1023)[:, :, 0]
    block = tile[BORDER:BORDER + BLOCK, BORDER:BORDER + BLOCK]
    result["output"] = np.clip(block + result["residual"], 0, PIXEL_MAX)
    return result


# Tile borders

def build_tile(block, above=None, left=None):
    """Build the 70 x 70 tile of a 64 x 64 block.

    above holds rows 61 to 63 of the block above (3 x 64) and left the stored
    tile columns 64 to 66 of the block to the left (67 x 3). None means that
    neighbour is not valid.
    """
    tile = np.zeros((TILE, TILE), dtype=np.int64)
    inner = slice(BORDER, BORDER + BLOCK)
    tile[inner, inner] = block

    # Fill top border
    if above is None:
        tile[0:BORDER, inner] = tile[BORDER, inner]
    else:
        tile[0:BORDER, inner] = above

    # Fill left border, top rows included
    if left is None:
        tile[0:LEFT_ROWS, 0:BORDER] = tile[0:LEFT_ROWS, BORDER:BORDER + 1]
    else:
        tile[0:LEFT_ROWS, 0:BORDER] = left

    # Fill right border
    last_column = BORDER + BLOCK - 1
    tile[0:LEFT_ROWS, last_column + 1:] = tile[0:LEFT_ROWS, last_column:last_column + 1]

    # Fill bottom border
    last_row = BORDER + BLOCK - 1
    tile[last_row + 1:, :] = tile[last_row, :]
    return tile


def left_store_columns(tile):
    return np.array(tile[0:LEFT_ROWS, BLOCK:BLOCK + BORDER], dtype=np.int64)


# Beats

def unpack_beat(data):
    return [(data >> (10 * j)) & 0x3FF for j in range(BEAT_PIXELS)]


def pack_beat(pixels):
    data = 0
    for j, pixel in enumerate(pixels):
        data |= (int(pixel) & 0x3FF) << (10 * j)
    return data


def beats_to_block(beats):
    pixels = [unpack_beat(data) for data in beats]
    return np.array(pixels, dtype=np.int64).reshape(BLOCK, BLOCK)


def block_to_beats(block):
    flat = np.asarray(block, dtype=np.int64).reshape(PIXEL_BEATS, BEAT_PIXELS)
    return [pack_beat(row) for row in flat]


def make_header(column, row, qp, enable):
    return (column & 0xFF) | (row & 0xFF) << 8 | (qp & 0xFF) << 16 | (enable & 1) << 24


def parse_header(data):
    return data & 0xFF, (data >> 8) & 0xFF, (data >> 16) & 0xFF, (data >> 24) & 1


# Block state

class NlfModel:
    """Architectural state of one NLF block, stepped a block at a time."""

    def __init__(self, lanes=8):
        self.lanes = lanes

        # SRAM contents survive a core reset and start at zero here
        self.weights = [[0] * SET_WORDS for _ in range(SETS)]
        self.row_store = np.zeros((BORDER, STORE_COLUMNS * BLOCK), dtype=np.int64)
        self.left_pixels = np.zeros((LEFT_ROWS, BORDER), dtype=np.int64)
        self.core_reset()

    def core_reset(self):
        self.run = 0
        self.thresholds = [0, 0, 0]
        self.weight_address = 0
        self.staged_low = 0
        self.parameters = {}
        self.status_sticky = 0
        self.block_count = 0
        self.row_tags = [None] * STORE_COLUMNS
        self.left_valid = False
        self.left_position = (0, 0)
        self.dropping = False

    # Register port

    def idle(self):
        return self.run == 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.run = data & 1
            return
        if address == ADDR_STATUS:
            self.status_sticky &= ~(data & STATUS_STICKY)
            return
        configuration = (address in ADDR_THRESH or address in
                         (ADDR_WEIGHT_ADDR, ADDR_WEIGHT_LO, ADDR_WEIGHT_HI)
                         or parameter_mask(address) is not None)
        if not configuration:
            return
        if not self.idle():
            self.status_sticky |= STATUS_BUSY_ERROR
            return

        if address in ADDR_THRESH:
            self.thresholds[ADDR_THRESH.index(address)] = data & 0xFF
        elif address == ADDR_WEIGHT_ADDR:
            self.weight_address = data & 0x1FF
        elif address == ADDR_WEIGHT_LO:
            self.staged_low = data
        elif address == ADDR_WEIGHT_HI:
            weight_set, index = divmod(self.weight_address, SET_WORDS)
            self.weights[weight_set][index] = data << 32 | self.staged_low
            self.weight_address = (self.weight_address + 1) & 0x1FF
        else:
            self.parameters[address] = data & parameter_mask(address)

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE | (self.lanes & 0xFF)
        if address == ADDR_CTRL:
            return self.run
        if address == ADDR_STATUS:
            return self.status_sticky | (STATUS_IDLE if self.idle() else 0)
        if address == ADDR_BLOCK_COUNT:
            return self.block_count
        if address in ADDR_THRESH:
            return self.thresholds[ADDR_THRESH.index(address)]
        if address == ADDR_WEIGHT_ADDR:
            return self.weight_address
        if address in (ADDR_WEIGHT_LO, ADDR_WEIGHT_HI):
            if not self.idle():
                self.status_sticky |= STATUS_BUSY_ERROR
                return 0
            weight_set, index = divmod(self.weight_address, SET_WORDS)
            word = self.weights[weight_set][index]
            return word & 0xFFFFFFFF if address == ADDR_WEIGHT_LO else word >> 32
        if parameter_mask(address) is not None:
            return self.parameters.get(address, 0)
        return 0

    # Weight sets

    def weight_set(self, qp):
        return sum(1 for threshold in self.thresholds if qp >= threshold)

    def network(self, weight_set):
        return Network(self.weights[weight_set], self.parameters, weight_set)

    # Halo stores

    def neighbours(self, column, row):
        """Return the above rows and left columns that a block may use, or None."""
        if column >= STORE_COLUMNS:
            return None, None
        above = None
        if row > 0 and self.row_tags[column] == row - 1:
            above = self.row_store[:, BLOCK * column:BLOCK * (column + 1)].copy()
        left = None
        if column > 0 and self.left_valid and self.left_position == (column - 1, row):
            left = self.left_pixels.copy()
        return above, left

    def block_tile(self, column, row, block):
        above, left = self.neighbours(column, row)
        return build_tile(block, above, left)

    def store(self, column, row, tile):
        self.row_store[:, BLOCK * column:BLOCK * (column + 1)] = tile[BLOCK:BLOCK + BORDER, BORDER:BORDER + BLOCK]
        self.row_tags[column] = row
        self.left_pixels = left_store_columns(tile)
        self.left_position = (column, row)
        self.left_valid = True

    # Streams

    def stream(self, beats):
        """Take input beats (data, last) and return the output beats (data, last).

        The stream must not end inside a block. A long block that is still
        dropping beats at the end carries on dropping in the next call.
        """
        output = []
        pending = []
        for data, last in beats:
            if self.dropping:
                self.dropping = not last
                continue
            pending.append(data)
            if last or len(pending) == BLOCK_BEATS:
                if len(pending) < BLOCK_BEATS or not last:
                    self.status_sticky |= STATUS_FRAMING_ERROR
                self.dropping = not last
                output += self.process_block(pending)
                pending = []
        if pending:
            raise ValueError(f"input ends inside a block after {len(pending)} beats")
        return output

    def process_block(self, beats):
        header = beats[0]
        pixel_beats = list(beats[1:])

        # Complete a short block
        padding = pixel_beats[-1] if pixel_beats else 0
        pixel_beats += [padding] * (PIXEL_BEATS - len(pixel_beats))
        block = beats_to_block(pixel_beats)

        column, row, qp, enable = parse_header(header)
        tile = self.block_tile(column, row, block)
        if column < STORE_COLUMNS:
            self.store(column, row, tile)
        else:
            self.status_sticky |= STATUS_COLUMN_ERROR

        if enable:
            result = run_network(tile, self.network(self.weight_set(qp)))["output"]
        else:
            result = block
        self.block_count = (self.block_count + 1) & 0xFFFFFFFF

        output = [(header & HEADER_MASK, False)]
        output += [(data, False) for data in block_to_beats(result)]
        output[-1] = (output[-1][0], True)
        return output


def parameter_mask(address):
    """Return the field mask of a parameter register, or None if unlisted."""
    if not ADDR_PARAMETERS <= address < ADDR_PARAMETERS + SETS * SET_STRIDE:
        return None
    offset = (address - ADDR_PARAMETERS) % SET_STRIDE
    if offset < L1_SCALE or L2_BIAS <= offset < L2_SCALE or offset == L3_BIAS:
        return BIAS_MASK
    if offset < L3_BIAS or offset == L3_SCALE:
        return SCALE_MASK
    return None


# Case files

def read_hex_lines(path, digits):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if len(text) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
        values.append(int(text, 16))
    return values


def read_phase(directory):
    """Read one phase. Returns (flags, setup writes, input beats, output beats)."""
    directory = Path(directory)
    sizes = read_hex_lines(directory / "sizes.hex", 8)
    if len(sizes) != 4:
        raise ValueError(f"{directory}/sizes.hex: expected 4 lines, got {len(sizes)}")
    setup = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex_lines(directory / "setup.hex", 12)]
    inputs = [(value & ((1 << 160) - 1), bool(value >> 160 & 1)) for value in read_hex_lines(directory / "in.hex", 41)]
    outputs = [(value & ((1 << 160) - 1), bool(value >> 160 & 1)) for value in read_hex_lines(directory / "out.hex", 41)]
    for name, count, expected in (("setup", len(setup), sizes[0]), ("in", len(inputs), sizes[1]),
                                  ("out", len(outputs), sizes[2])):
        if count != expected:
            raise ValueError(f"{directory}/{name}.hex has {count} lines, sizes.hex says {expected}")
    return sizes[3], setup, inputs, outputs


def write_phase(directory, flags, setup, inputs, outputs):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    sizes = [len(setup), len(inputs), len(outputs), flags]
    (directory / "sizes.hex").write_text("".join(f"{value:08x}\n" for value in sizes))
    (directory / "setup.hex").write_text("".join(f"{address:04x}{data:08x}\n" for address, data in setup))
    for name, beats in (("in.hex", inputs), ("out.hex", outputs)):
        (directory / name).write_text("".join(f"{int(last) << 160 | data:041x}\n" for data, last in beats))


def phase_directories(case):
    phases = sorted(Path(case).glob("p[0-9]*"), key=lambda path: int(path.name[1:]))
    if not phases:
        raise FileNotFoundError(f"{case}: no phase directories")
    return phases


def replay_case(case, lanes):
    """Run every phase of a case through a fresh model. Yields (phase, inputs, expected, produced)."""
    model = NlfModel(lanes)
    for phase in phase_directories(case):
        flags, setup, inputs, expected = read_phase(phase)
        if flags & 1:
            model.core_reset()
        for address, data in setup:
            model.write(address, data)
        yield phase, inputs, expected, model.stream(inputs)


# Row-store coverage

class _StoreRecorder(NlfModel):
    """Model that notes, for each block, whether its top border came from the row store."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.writes = []
        self.blocks = []

    def process_block(self, beats):
        column, row, _, enable = parse_header(beats[0])
        above, _ = self.neighbours(column, row)
        crossed = False
        if above is not None:
            last = max(index for index, (written, _) in enumerate(self.writes) if written == column)
            crossed = any(written != column and written_row != row - 1
                          for written, written_row in self.writes[last + 1:])
        self.blocks.append((column, row, enable, above is not None, crossed))
        if column < STORE_COLUMNS:
            self.writes.append((column, row))
        return super().process_block(beats)


def row_store_coverage(cases, lanes=8):
    """Return the filtered blocks that take their top border from the row store, by column.

    Each entry is (phase, row, crossed), where crossed tells that another column wrote another row into
    the store after the block above was stored. Such a block shows a row-tag fault of its column in its
    first three output rows, which the bench compares in every phase, cut phases included.
    """
    coverage = {column: [] for column in range(STORE_COLUMNS)}
    for case in cases:
        model = _StoreRecorder(lanes)
        for phase in phase_directories(case):
            flags, setup, inputs, _ = read_phase(phase)
            if flags & FLAG_CORE_RESET:
                model.core_reset()
            for address, data in setup:
                model.write(address, data)
            model.blocks = []
            model.stream(inputs)
            for column, row, enable, above, crossed in model.blocks:
                if enable and above:
                    coverage[column].append((phase, row, crossed))
    return coverage


# Command line

def case_directories(paths):
    """Expand the given paths to case directories. A folder of cases gives each case in it."""
    cases = []
    for path in map(Path, paths):
        if list(path.glob("p[0-9]*")):
            cases.append(path)
        elif path.is_dir():
            cases += sorted(child for child in path.iterdir() if list(child.glob("p[0-9]*")))
        else:
            raise FileNotFoundError(f"{path}: not a case directory")
    if not cases:
        raise FileNotFoundError(f"no case directories in {' '.join(paths)}")
    return cases


def command_check(arguments):
    failures = 0
    for case in case_directories(arguments.cases):
        try:
            for phase, _, expected, produced in replay_case(case, arguments.lanes):
                mismatches = [n for n, pair in enumerate(zip(expected, produced)) if pair[0] != pair[1]]
                if len(expected) != len(produced):
                    print(f"FAIL {phase}: {len(produced)} output beats, expected {len(expected)}")
                    failures += 1
                elif mismatches:
                    print(f"FAIL {phase}: {len(mismatches)} beats differ, first at beat {mismatches[0]}")
                    failures += 1
                else:
                    print(f"ok   {phase}: {len(produced)} output beats")
        except (ValueError, FileNotFoundError) as error:
            print(f"FAIL {case}: {error}")
            failures += 1
    print("check failed" if failures else "check passed")
    return 1 if failures else 0


def command_run(arguments):
    for phase, _, _, produced in replay_case(arguments.case, arguments.lanes):
        target = Path(arguments.output) / phase.name
        target.mkdir(parents=True, exist_ok=True)
        (target / "out.hex").write_text("".join(f"{int(last) << 160 | data:041x}\n" for data, last in produced))
        print(f"wrote {target / 'out.hex'} ({len(produced)} beats)")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Bit-exact reference model of the NLF block. It replays test cases "
                    "(tests/cases/<case>/p<N>/ with sizes.hex, setup.hex, in.hex, out.hex).")
    parser.add_argument("--lanes", type=int, default=8, help="P, as read back in the ID register (default 8)")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="replay cases and compare with their out.hex")
    check.add_argument("cases", nargs="+", help="case directories, or folders of cases")
    check.set_defaults(handler=command_check)

    run = commands.add_parser("run", help="replay a case and write the model's out.hex for each phase")
    run.add_argument("case", help="case directory")
    run.add_argument("--output", required=True, help="directory that receives p<N>/out.hex")
    run.set_defaults(handler=command_run)

    arguments = parser.parse_args(argv)
    try:
        return arguments.handler(arguments)
    except (ValueError, FileNotFoundError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
