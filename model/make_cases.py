#!/usr/bin/env python3
# NLF test vector generator

import argparse
import shutil
import textwrap
import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np

import nlf_model as nlf

REPOSITORY = Path(__file__).resolve().parents[1]
COMMAND = "python3 model/make_cases.py"
ENABLED_LIMIT = 20

# Columns that the edges case probes, and the rows above its probed blocks
PROBE_COLUMNS = (0, 3, 5, 6, 8, 13, 14, 17, 18, 19, 20, 21, 24, 25, 27, 28)
PROBE_ROWS_ABOVE = (1, 2, 4, 8, 16, 32, 64, 128, 254, 253, 251, 247, 239, 223, 191, 127)


# Picture content

def natural_picture(rng, height, width, edges=3, low=100, high=920):
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    picture = rng.uniform(-1.2, 1.2) * x + rng.uniform(-1.2, 1.2) * y
    picture += 110 * np.sin(x / rng.uniform(25, 45) + rng.uniform(0, 6)) * np.cos(y / rng.uniform(30, 60))

    # Add straight step edges at random angles
    for _ in range(edges):
        angle = rng.uniform(0, np.pi)
        x0, y0 = rng.uniform(0, width), rng.uniform(0, height)
        side = np.cos(angle) * (x - x0) + np.sin(angle) * (y - y0) > 0
        picture += rng.choice([-1, 1]) * rng.uniform(80, 220) * side

    # Fit the range, then add sensor noise
    picture = low + (picture - picture.min()) * (high - low) / (picture.max() - picture.min())
    picture += rng.normal(0, 6, picture.shape)
    return np.clip(np.rint(picture), 0, nlf.PIXEL_MAX).astype(np.int64)


def extreme_picture(rng, height, width):
    picture = natural_picture(rng, height, width)

    # Add saturated patches, a 0/1023 checkerboard and full-range noise
    for _ in range(6):
        top, left = rng.randint(0, height - 12), rng.randint(0, width - 12)
        picture[top:top + rng.randint(3, 12), left:left + rng.randint(3, 12)] = rng.choice([0, nlf.PIXEL_MAX])
    top, left = rng.randint(0, height - 16), rng.randint(0, width - 16)
    checker = (np.add.outer(np.arange(16), np.arange(16)) % 2) * nlf.PIXEL_MAX
    picture[top:top + 16, left:left + 16] = checker
    top, left = rng.randint(0, height - 20), rng.randint(0, width - 20)
    picture[top:top + 20, left:left + 20] = rng.randint(0, nlf.PIXEL_MAX + 1, (20, 20))
    return picture


def picture_block(picture, column, row):
    return picture[nlf.BLOCK * row:nlf.BLOCK * (row + 1), nlf.BLOCK * column:nlf.BLOCK * (column + 1)].copy()


# Weight sets

class SetDesign:
    """Weights and parameters of one weight set, as integers."""

    def __init__(self, w1, w2, w3):
        self.w1 = np.asarray(w1, dtype=np.int64)
        self.w2 = np.asarray(w2, dtype=np.int64)
        self.w3 = np.asarray(w3, dtype=np.int64)
        self.bias1 = [0] * nlf.CHANNELS
        self.bias2 = [0] * nlf.CHANNELS
        self.bias3 = 0
        self.scale1 = [(1, 0)] * nlf.CHANNELS
        self.scale2 = [(1, 0)] * nlf.CHANNELS
        self.scale3 = (1, 0)

    def network(self):
        split = lambda scales: (np.array([m for m, _ in scales]), np.array([s for _, s in scales]))
        return SimpleNamespace(
            w1=self.w1.reshape(nlf.TAPS, 1, nlf.CHANNELS), w2=self.w2,
            w3=self.w3.reshape(nlf.TAPS, nlf.CHANNELS, 1),
            bias1=self.bias1, bias2=self.bias2, bias3=[self.bias3],
            scale1=split(self.scale1), scale2=split(self.scale2), scale3=split([self.scale3]))

    def weight_writes(self, weight_set):
        writes = [(nlf.ADDR_WEIGHT_ADDR, weight_set * nlf.SET_WORDS)]
        for word in nlf.pack_weights(self.w1, self.w2, self.w3):
            writes += [(nlf.ADDR_WEIGHT_LO, word & 0xFFFFFFFF), (nlf.ADDR_WEIGHT_HI, word >> 32)]
        return writes

    def parameter_writes(self, weight_set):
        base = nlf.ADDR_PARAMETERS + nlf.SET_STRIDE * weight_set
        scale_value = lambda pair: pair[1] << 16 | pair[0]
        writes = []
        for o in range(nlf.CHANNELS):
            writes.append((base + nlf.L1_BIAS + o, self.bias1[o] & nlf.BIAS_MASK))
            writes.append((base + nlf.L1_SCALE + o, scale_value(self.scale1[o])))
            writes.append((base + nlf.L2_BIAS + o, self.bias2[o] & nlf.BIAS_MASK))
            writes.append((base + nlf.L2_SCALE + o, scale_value(self.scale2[o])))
        writes.append((base + nlf.L3_BIAS, self.bias3 & nlf.BIAS_MASK))
        writes.append((base + nlf.L3_SCALE, scale_value(self.scale3)))
        return writes


def choose_scale(peak, target):
    """Return (M, S) with peak x M / 2^S close to target, using the widest M."""
    factor = target / max(float(peak), 1.0)
    shift = 31
    while shift > 0 and round(factor * (1 << shift)) > 0xFFFF:
        shift -= 1
    return min(0xFFFF, max(1, round(factor * (1 << shift)))), shift


def layer_sums(design, tiles, layer):
    """Return the exact bias-free sums of one layer over the tiles, one column a channel."""
    network = design.network()
    weights = (network.w1, network.w2, network.w3)[layer - 1]
    sums = []
    for tile in tiles:
        values = tile_input(tile)
        if layer >= 2:
            values = run_layer1(design, values)
        if layer >= 3:
            values = run_layer2(design, values)
        sums.append(nlf.convolve(values, weights, [0] * weights.shape[2], wrap=False).reshape(-1, weights.shape[2]))
    return np.concatenate(sums)


def calibrate(design, rng, tiles, first_layer=1, hidden_target=120, residual_target=16):
    """Set biases and scales so that activations fill INT8 and residuals stay small."""
    spread = lambda values: float(np.std(values)) or 1.0
    for layer, biases, scales in ((1, design.bias1, design.scale1), (2, design.bias2, design.scale2)):
        if layer < first_layer:
            continue
        sums = layer_sums(design, tiles, layer)
        for o in range(nlf.CHANNELS):
            biases[o] = int(-np.median(sums[:, o]) + rng.uniform(-0.4, 0.4) * spread(sums[:, o]))
            scales[o] = choose_scale(np.percentile(np.abs(sums[:, o] + biases[o]), 99.5), hidden_target)

    sums = layer_sums(design, tiles, 3)[:, 0]
    design.bias3 = int(-np.median(sums))
    design.scale3 = choose_scale(np.percentile(np.abs(sums + design.bias3), 99), residual_target)
    return design


def run_layer1(design, inputs):
    network = design.network()
    acc = nlf.convolve(inputs, network.w1, network.bias1)
    return np.maximum(nlf.requantize(acc, *network.scale1, -128, 127), 0)


def run_layer2(design, hidden):
    network = design.network()
    acc = nlf.convolve(hidden, network.w2, network.bias2)
    return np.maximum(nlf.requantize(acc, *network.scale2, -128, 127), 0)


def wrapping_bias(sums, fraction, upward):
    """Return a bias that makes the given fraction of sums wrap past one end of INT24."""
    if upward:
        return (1 << 23) - 1 - int(np.percentile(sums, 100 * (1 - fraction)))
    return -(1 << 23) - int(np.percentile(sums, 100 * fraction))


def random_design(rng, tiles):
    w1 = rng.normal(0, 28, (nlf.TAPS, nlf.CHANNELS)) + rng.normal(0, 14, nlf.CHANNELS)
    w2 = rng.normal(0, 22, (nlf.TAPS, nlf.CHANNELS, nlf.CHANNELS))
    w3 = rng.normal(0, 22, (nlf.TAPS, nlf.CHANNELS))
    clip = lambda values: np.clip(np.rint(values), -127, 127).astype(np.int64)
    return calibrate(SetDesign(clip(w1), clip(w2), clip(w3)), rng, tiles)


def calibration_tiles(seed):
    rng = np.random.RandomState(seed)
    picture = natural_picture(rng, 128, 128)
    return [nlf.build_tile(picture_block(picture, c, r)) for r in range(2) for c in range(2)]


def arith_designs(rng, tiles):
    """Return the four weight sets of the arithmetic case."""
    sparse = lambda shape, limit, density: (rng.randint(-limit, limit + 1, shape)
                                            * (rng.uniform(0, 1, shape) < density)).astype(np.int64)

    # Set 0: S = 0 everywhere, small sparse weights
    zero_shift = SetDesign(sparse((9, 8), 1, 0.4), sparse((9, 8, 8), 1, 0.1), sparse((9, 8), 1, 0.1))
    zero_shift.bias1 = [int(v) for v in rng.randint(-40, 41, 8)]
    zero_shift.bias2 = [int(v) for v in rng.randint(-60, 61, 8)]
    zero_shift.scale1 = [(int(m), 0) for m in rng.randint(0, 3, 8)]
    # M = 3 on half of the layer-2 channels adds carries to the low columns of the product
    # tree, which M = 1 leaves empty
    zero_shift.scale2 = [(1, 0), (3, 0)] * 4
    sums = layer_sums(zero_shift, tiles, 3)
    low, high = np.percentile(sums, 3), np.percentile(sums, 97)
    zero_shift.bias3 = -int((low + high) / 2)
    zero_shift.scale3 = (max(1, int(np.ceil(2100 / max(high - low, 1)))), 0)

    # Set 1: S = 31 with large biases on half of the channels
    wide_shift = random_design(rng, tiles)
    for o in range(0, 8, 2):
        wide_shift.bias1[o] = int(rng.randint(-(1 << 22), 1 << 22))
        wide_shift.scale1[o] = (0xFFFF, 31)
    calibrate(wide_shift, rng, tiles, first_layer=2)
    for o in range(1, 8, 2):
        wide_shift.bias2[o] = int(rng.randint(-(1 << 22), 1 << 22))
        wide_shift.scale2[o] = (int(rng.randint(0x8000, 0x10000)), 31)
    wide_shift.bias3 = -(3 << 20)
    wide_shift.scale3 = (0xFFFF, 31)

    # Set 2: M = 0 on some channels, and one wrapping channel in layers 1 and 2
    zero_multiplier = random_design(rng, tiles)
    for o in (1, 3, 6):
        zero_multiplier.scale1[o] = (0, zero_multiplier.scale1[o][1])
    zero_multiplier.bias1[7] = wrapping_bias(layer_sums(zero_multiplier, tiles, 1)[:, 7], 0.3, True)
    calibrate(zero_multiplier, rng, tiles, first_layer=2)
    for o in (0, 5):
        zero_multiplier.scale2[o] = (0, zero_multiplier.scale2[o][1])
    zero_multiplier.bias2[4] = wrapping_bias(layer_sums(zero_multiplier, tiles, 2)[:, 4], 0.3, False)
    calibrate(zero_multiplier, rng, tiles, first_layer=3)

    # Set 3: accumulators that wrap both ways, requantization that saturates both ways
    wrapping = SetDesign(rng.randint(-128, 128, (9, 8)), rng.randint(-128, 128, (9, 8, 8)),
                         rng.randint(-128, 128, (9, 8)))
    for layer, biases, scales in ((1, wrapping.bias1, wrapping.scale1), (2, wrapping.bias2, wrapping.scale2)):
        sums = layer_sums(wrapping, tiles, layer)
        for o in range(nlf.CHANNELS):
            if o < 4:
                biases[o] = wrapping_bias(sums[:, o], 0.3, o < 2)
                scales[o] = (2, 16)
            else:
                biases[o] = int(-np.median(sums[:, o]))
                scales[o] = choose_scale(np.percentile(np.abs(sums[:, o] + biases[o]), 90), 200)
    sums = layer_sums(wrapping, tiles, 3)[:, 0]
    wrapping.bias3 = wrapping_bias(sums, 0.3, True)
    wrapping.scale3 = (1, 14)
    return [zero_shift, wide_shift, zero_multiplier, wrapping]


# Streams

def block_beats(column, row, qp, enable, pixels):
    beats = [(nlf.make_header(column, row, qp, enable), False)]
    beats += [(data, False) for data in nlf.block_to_beats(pixels)]
    beats[-1] = (beats[-1][0], True)
    return beats


def threshold_writes(thresholds):
    return list(zip(nlf.ADDR_THRESH, thresholds))


def load_writes(designs, sets):
    writes = []
    for weight_set in sets:
        writes += designs[weight_set].weight_writes(weight_set)
        writes += designs[weight_set].parameter_writes(weight_set)
    return writes


class Block:
    def __init__(self, column, row, qp, enable, pixels, beats=None):
        self.column, self.row, self.qp, self.enable = column, row, qp, enable
        self.pixels = pixels
        self.beats = beats if beats is not None else block_beats(column, row, qp, enable, pixels)


class Phase:
    def __init__(self, flags=0, checked=True):
        self.flags = flags
        self.checked = checked
        self.setup = []
        self.blocks = []


class Case:
    def __init__(self, name, summary, details, main_build=True):
        self.name = name
        self.main_build = main_build
        self.summary = summary
        self.details = " ".join(details.split())
        self.phases = []

    def phase(self, flags=0, checked=True):
        self.phases.append(Phase(flags, checked))
        return self.phases[-1]


# Statistics

def block_statistics(model, block):
    tile = model.block_tile(block.column, block.row, block.pixels)
    weight_set = model.weight_set(block.qp)
    network = model.network(weight_set)
    result = nlf.run_network(tile, network)
    row = {"set": weight_set}
    for layer, scales in (("1", network.scale1), ("2", network.scale2)):
        raw = nlf.convolve(tile_input(tile) if layer == "1" else result["h1"],
                           network.w1 if layer == "1" else network.w2,
                           network.bias1 if layer == "1" else network.bias2, wrap=False)
        unsaturated = nlf.scale(result["acc" + layer], *scales)
        hidden = result["h" + layer]
        row["wrap" + layer] = np.mean(raw != result["acc" + layer])
        row["low" + layer] = np.mean(unsaturated < -128)
        row["high" + layer] = np.mean(unsaturated > 127)
        row["zero" + layer] = np.mean(hidden == 0)
        row["p50_" + layer] = np.percentile(hidden, 50)
        row["p99_" + layer] = np.percentile(hidden, 99)
    raw = nlf.convolve(result["h2"], network.w3, network.bias3, wrap=False)
    residual = nlf.scale(result["acc3"], *network.scale3)[:, :, 0]
    block_pixels = tile[3:67, 3:67]
    row["wrap3"] = np.mean(raw != result["acc3"])
    row["low3"] = np.mean(residual < -1024)
    row["high3"] = np.mean(residual > 1023)
    row["r50"] = np.percentile(np.abs(result["residual"]), 50)
    row["r99"] = np.percentile(np.abs(result["residual"]), 99)
    row["clip"] = np.mean((block_pixels + result["residual"] < 0) | (block_pixels + result["residual"] > 1023))
    row["changed"] = np.mean(result["output"] != block_pixels)
    return row


def tile_input(tile):
    return nlf.first_layer_input(tile)[:, :, None]


def print_statistics(case_name, rows):
    print(f"  activations of {case_name}: fractions wrapped (wrap) and saturated low and high (sat),")
    print("  L1 and L2 after ReLU (zero fraction, p50, p99), L3 residual (|r| p50, p99), output clipped")
    print("    block     set | wrap  sat         zero p50 p99 | wrap  sat         zero p50 p99 |"
          " wrap  sat         |r|50 |r|99  clip")
    for position, row in rows:
        line = f"    {str(position):9} {row['set']}  |"
        for layer in "12":
            line += (f" {row['wrap' + layer]:.3f} {row['low' + layer]:.3f}/{row['high' + layer]:.3f}"
                     f" {row['zero' + layer]:.2f} {row['p50_' + layer]:3.0f} {row['p99_' + layer]:3.0f} |")
        line += (f" {row['wrap3']:.3f} {row['low3']:.3f}/{row['high3']:.3f}"
                 f" {row['r50']:5.0f} {row['r99']:5.0f} {row['clip']:.3f}")
        print(line)


# Case definitions

def base_designs():
    rng = np.random.RandomState(1001)
    tiles = calibration_tiles(1000) + calibration_tiles(1002) + calibration_tiles(1003)
    return [random_design(rng, tiles) for _ in range(nlf.SETS)]


def workload_case(designs):
    case = Case("workload", "four filtered blocks of a 128 x 128 picture, one per weight set", """
        A picture of gradients, edges and noise is sent as blocks (22,0), (23,0), (22,1) and
        (23,1), with QP 22, 25, 30 and 37 against thresholds 25, 30 and 35, so that they use sets
        0 to 3 in turn (two QPs equal a threshold). The weights and parameters of all four sets are
        calibrated so that hidden activations fill INT8 and rarely saturate. Block (23,1) follows
        (22,1), so its top border shows whether the row tag of column 23 kept row 0.""")
    picture = natural_picture(np.random.RandomState(2001), 128, 128, edges=4)
    phase = case.phase()
    thresholds = (25, 30, 35)
    phase.setup = threshold_writes(thresholds) + load_writes(designs, range(4))
    for (column, row), qp in zip(((0, 0), (1, 0), (0, 1), (1, 1)), (22, 25, 30, 37)):
        phase.blocks.append(Block(22 + column, row, qp, 1, picture_block(picture, column, row)))
    return case


def backpressure_case(designs):
    case = Case("backpressure", "two filtered blocks for random out_ready", """
        Blocks (15,1) with QP 160 (set 3) and (16,1) with QP 12 (set 0), thresholds 50, 100 and 150.
        Blocks (15,0), (16,0) and (17,1) with enable 0 are sent first, so that both filtered blocks
        take their top borders from the row store after another row was written.""")
    picture = natural_picture(np.random.RandomState(3001), 64, 128)
    above = natural_picture(np.random.RandomState(3002), 64, 3 * nlf.BLOCK)
    phase = case.phase()
    phase.setup = threshold_writes((50, 100, 150)) + load_writes(designs, (0, 3))
    for number, (column, row) in enumerate(((15, 0), (16, 0), (17, 1))):
        phase.blocks.append(Block(column, row, 0, 0, picture_block(above, number, 0)))
    phase.blocks.append(Block(15, 1, 160, 1, picture_block(picture, 0, 0)))
    phase.blocks.append(Block(16, 1, 12, 1, picture_block(picture, 1, 0)))
    return case


def registers_case(designs):
    case = Case("registers", "threshold, weight and parameter rewrites between two phases", """
        In p0 thresholds 20, 40 and 60 give block (0,0) with QP 45 set 2. In p1 the unordered
        thresholds 50, 10 and 60 give the same QP set 1, whose weights and parameters p1 rewrites.
        The rewrite sets WEIGHT_ADDR with bits above 8 set, writes WEIGHT_LO twice before the
        first WEIGHT_HI and sets unused bits in the parameter data. p1 also writes ID,
        BLOCK_COUNT, the unlisted addresses 0x0007, 0x0162 and 0x0200, and all ones to STATUS,
        none of which changes the function. Block (1,0) of p1 uses (0,0) as its left neighbour.""")
    rng = np.random.RandomState(4001)
    picture = natural_picture(rng, 64, 128)
    qp = 45

    # Select set 2 with ordered thresholds
    first = case.phase()
    first.setup = threshold_writes((20, 40, 60)) + load_writes(designs, (1, 2))
    first.blocks.append(Block(0, 0, qp, 1, picture_block(picture, 0, 0)))

    # Select set 1 for the same QP with unordered thresholds, and rewrite set 1
    second = case.phase()
    replacement = random_design(rng, calibration_tiles(4002))
    words = nlf.pack_weights(replacement.w1, replacement.w2, replacement.w3)
    second.setup = threshold_writes((50, 10, 60))
    second.setup += [(nlf.ADDR_WEIGHT_ADDR, 0xFE000000 | nlf.SET_WORDS)]
    for index, word in enumerate(words):
        if index == 0:
            second.setup.append((nlf.ADDR_WEIGHT_LO, 0xDEADBEEF))
        second.setup += [(nlf.ADDR_WEIGHT_LO, word & 0xFFFFFFFF), (nlf.ADDR_WEIGHT_HI, word >> 32)]
    parameters = replacement.parameter_writes(1)
    second.setup += [(address, data | (0xA5A5A5A5 & ~nlf.parameter_mask(address) & 0xFFFFFFFF))
                     for address, data in parameters]

    # Write registers that must ignore the data
    second.setup += [(nlf.ADDR_ID, 0xFFFFFFFF), (nlf.ADDR_BLOCK_COUNT, 0x12345678), (0x0007, 0xFFFFFFFF),
                     (nlf.ADDR_PARAMETERS + nlf.SET_STRIDE + 0x22, 0xFFFFFFFF), (0x0200, 0xFFFFFFFF),
                     (nlf.ADDR_STATUS, 0xFFFFFFFF)]
    second.blocks.append(Block(1, 0, qp, 1, picture_block(picture, 1, 0)))
    return case


def resets_case(designs):
    case = Case("resets", "two blocks cut by a core reset, then weights kept across it", """
        p0 sends (0,0) with set 0 and (1,0) with set 3, and is meant to be cut by a core reset, so
        its out.hex need not be checked. p1 follows the core reset. Its setup writes the thresholds
        and the parameters of sets 0 and 3 again but no weight, then it sends (0,1) filtered with
        set 3 and (1,1) with enable 0. Once (0,0) has been accepted before the reset, the stores hold
        it, so (0,1) shows whether the reset cleared the row tags.""")
    picture = natural_picture(np.random.RandomState(5001), 64, 128)
    thresholds = (30, 30, 30)

    first = case.phase(checked=False)
    first.setup = threshold_writes(thresholds) + load_writes(designs, (0, 3))
    first.blocks.append(Block(0, 0, 20, 1, picture_block(picture, 0, 0)))
    first.blocks.append(Block(1, 0, 40, 1, picture_block(picture, 1, 0)))

    # Reload thresholds and parameters only, since weights survive in SRAM
    second = case.phase(flags=1)
    second.setup = threshold_writes(thresholds)
    for weight_set in (0, 3):
        second.setup += designs[weight_set].parameter_writes(weight_set)
    second.blocks.append(Block(0, 1, 40, 1, picture_block(picture, 1, 0)))
    second.blocks.append(Block(1, 1, 20, 0, picture_block(picture, 0, 0)))
    return case


def edges_case(designs):
    case = Case("edges", "a picture two block rows deep across all 30 columns, and blocks off the store", """
        Row 0 is sent in raster order with enable 0, then row 1 with (1,1), (2,1), (12,1), (26,1)
        and (29,1) filtered (sets 0, 1, 0, 1 and 2). Block (30,1) with enable 0 is sent between
        (1,1) and (2,1), so (2,1) still has (1,1) as its left neighbour and takes its top border
        from its own words of the row store. Blocks (1,1), (12,1) and (26,1) each follow the block
        of row 1 to their left, so their top borders show whether the row tag of their own column
        kept row 0 while other columns were written. Block (28,0) with new content is sent again between (28,1) and (29,1), so (29,1)
        replicates its left border because the left store holds the wrong row. Block (31,1) with
        enable 0 ends p0. Each later phase follows a core reset and probes one of the 16 columns
        that no other case fills below a stored block: it sends the block above with enable 0,
        then the block to the left (to the right in column 0) in the probed row, then the probed
        block filtered with sets 0, 1 and 2 in turn. The rows above the probed blocks set each bit
        of the row tag once high and once low. The phase is cut after the header and rows 0 to 2
        of the filtered block.""")
    rng = np.random.RandomState(6001)
    picture = natural_picture(rng, 128, 30 * nlf.BLOCK, edges=12)
    other = natural_picture(rng, 64, 3 * nlf.BLOCK, edges=2)
    phase = case.phase()
    phase.setup = threshold_writes((100, 150, 200)) + load_writes(designs, (0, 1, 2))
    filtered = {(1, 1): 90, (2, 1): 120, (12, 1): 95, (26, 1): 130, (29, 1): 170}
    qp = lambda: int(rng.randint(0, 256))

    # Send row 0, all enable 0
    for column in range(30):
        phase.blocks.append(Block(column, 0, qp(), 0, picture_block(picture, column, 0)))

    # Send row 1 with a column-30 block between (1,1) and (2,1), and (28,0) again before (29,1)
    for column in range(30):
        if column == 29:
            phase.blocks.append(Block(28, 0, qp(), 0, picture_block(other, 2, 0)))
        enable = 1 if (column, 1) in filtered else 0
        block_qp = filtered.get((column, 1), qp())
        phase.blocks.append(Block(column, 1, block_qp, enable, picture_block(picture, column, 1)))
        if column == 1:
            phase.blocks.append(Block(30, 1, qp(), 0, picture_block(other, 0, 0)))
    phase.blocks.append(Block(31, 1, qp(), 0, picture_block(other, 1, 0)))

    # Probe the remaining columns, one cut phase each
    for number, (column, above) in enumerate(zip(PROBE_COLUMNS, PROBE_ROWS_ABOVE)):
        weight_set = number % 3
        neighbour = column - 1 if column > 0 else column + 1
        probe = case.phase(flags=nlf.FLAG_CORE_RESET | nlf.FLAG_CUT)
        probe.setup = threshold_writes((100, 150, 200)) + designs[weight_set].parameter_writes(weight_set)
        probe.blocks.append(Block(column, above, 0, 0, picture_block(picture, column, 0)))
        probe.blocks.append(Block(neighbour, above + 1, 0, 0, picture_block(picture, neighbour, 1)))
        probe.blocks.append(Block(column, above + 1, (90, 120, 170)[weight_set], 1, picture_block(picture, column, 1)))
    return case


def framing_case(designs):
    case = Case("framing", "short, long and header-only blocks around two good blocks", """
        (4,0) and (7,0) with enable 0 fill the row store above the two good blocks. (3,1) enable 0
        ends with in_last on its 100th beat and is padded. (4,1) is filtered (set 3) and uses the
        padded block as its left neighbour. Its header has ones in the ignored bits 159:25, which
        its output header clears. (5,1) enable 0 runs to 300 beats, and the dropped beats include
        a header of an enabled block. (6,1) enable 0 has in_last on its header and becomes zero
        pixels. (7,1) is filtered (set 0) with the zero block on its left.""")
    rng = np.random.RandomState(7001)
    picture = natural_picture(rng, 64, 5 * nlf.BLOCK)
    above = natural_picture(np.random.RandomState(7002), 64, 2 * nlf.BLOCK)
    phase = case.phase()
    phase.setup = threshold_writes((64, 64, 64)) + load_writes(designs, (0, 3))
    phase.blocks.append(Block(4, 0, 10, 0, picture_block(above, 0, 0)))
    phase.blocks.append(Block(7, 0, 10, 0, picture_block(above, 1, 0)))

    # Cut a block after its 100th beat, header included
    short = Block(3, 1, 10, 0, None, block_beats(3, 1, 10, 0, picture_block(picture, 0, 0))[:100])
    short.beats[-1] = (short.beats[-1][0], True)
    short.pixels = nlf.beats_to_block([data for data, _ in short.beats[1:]] + [short.beats[-1][0]] * 157)
    phase.blocks.append(short)

    # Fill the ignored header bits of the good block
    good = Block(4, 1, 100, 1, picture_block(picture, 1, 0))
    good.beats[0] = (good.beats[0][0] | int(rng.randint(1, 1 << 30)) << 129 | 0x5A << 25, False)
    phase.blocks.append(good)

    # Run a block on to 300 beats, with header-like beats among those dropped
    long = Block(5, 1, 20, 0, picture_block(picture, 2, 0))
    long.beats[-1] = (long.beats[-1][0], False)
    extra = [(int(rng.randint(0, 1 << 30)) << 128 | int(rng.randint(0, 1 << 30)), False) for _ in range(43)]
    extra[0] = (nlf.make_header(6, 1, 200, 1), False)
    extra[-1] = (extra[-1][0], True)
    long.beats += extra
    phase.blocks.append(long)

    empty = Block(6, 1, 30, 0, np.zeros((64, 64), dtype=np.int64), [(nlf.make_header(6, 1, 30, 0), True)])
    phase.blocks.append(empty)

    phase.blocks.append(Block(7, 1, 5, 1, picture_block(picture, 4, 0)))
    return case


def arith_case():
    case = Case("arith", "one block per set: S = 0, S = 31, M = 0, and wrapping, saturating sums", """
        Blocks (9,1), (10,1), (11,1) and (9,3) with QP 5, 10, 25 and 30 against thresholds 10, 20
        and 30 use sets 0 to 3 (two QPs equal a threshold). Blocks (9,0), (10,0), (11,0) and (8,1)
        with enable 0 come first, so that the blocks of row 1 take their top borders from the row
        store and (9,1) its left border from (8,1). Block (9,3) replicates its top border, because
        the row tag of column 9 holds row 1. Set 0 has S = 0 on every channel, M = 3 on half of the layer-2 channels and a
        layer-3 result that saturates both ways. Set
        1 has S = 31 and large biases on half of the layer-1 and layer-2 channels and on layer 3.
        Set 2 has M = 0 on five hidden channels and one wrapping channel in layers 1 and 2. Set 3
        has full-range weights, biases that wrap the accumulators of two channels upward and two
        downward in layers 1 and 2 and of layer 3 upward, and requantization that saturates both
        ways. The pixels include 0 and
        1023, patches of each, a checkerboard of both and full-range noise.""")
    rng = np.random.RandomState(8001)
    picture = extreme_picture(rng, 64, 4 * nlf.BLOCK)
    designs = arith_designs(rng, [nlf.build_tile(picture_block(picture, column, 0)) for column in range(4)])
    above = extreme_picture(np.random.RandomState(8002), 64, 4 * nlf.BLOCK)
    phase = case.phase()
    phase.setup = threshold_writes((10, 20, 30)) + load_writes(designs, range(4))
    for number, (x, y) in enumerate(((9, 0), (10, 0), (11, 0), (8, 1))):
        phase.blocks.append(Block(x, y, 0, 0, picture_block(above, number, 0)))
    for column, ((x, y), qp) in enumerate(zip(((9, 1), (10, 1), (11, 1), (9, 3)), (5, 10, 25, 30))):
        phase.blocks.append(Block(x, y, qp, 1, picture_block(picture, column, 0)))
    return case


def smoke_case(designs):
    case = Case("smoke", "one filtered and one enable-0 block for short builds", """
        (0,0) filtered with set 1, then (1,0) with enable 0.""", main_build=False)
    picture = natural_picture(np.random.RandomState(9001), 64, 128)
    phase = case.phase()
    phase.setup = threshold_writes((20, 40, 60)) + load_writes(designs, (1,))
    phase.blocks.append(Block(0, 0, 30, 1, picture_block(picture, 0, 0)))
    phase.blocks.append(Block(1, 0, 31, 0, picture_block(picture, 1, 0)))
    return case


# Generation

def generate(case, statistics):
    """Run a case through a fresh model. Returns the output beats of every phase."""
    model = nlf.NlfModel()
    outputs = []
    rows = []
    for phase in case.phases:
        if phase.flags & nlf.FLAG_CORE_RESET:
            model.core_reset()
        for address, data in phase.setup:
            model.write(address, data)
        produced = []
        for block in phase.blocks:
            if block.enable and statistics:
                rows.append(((block.column, block.row), block_statistics(model, block)))
            produced += model.stream(block.beats)
        outputs.append(produced)
    return outputs, rows


def coverage_table(coverage):
    """Return the row-store coverage of the bench's cases as table lines."""
    rule = "======  ======  =============  ==============================="
    lines = [rule, "Column  Blocks  Another row    First block", rule]
    for column, blocks in coverage.items():
        crossed = sum(1 for _, _, other in blocks if other)
        first = f"{blocks[0][0].parent.name} {blocks[0][0].name}, row {blocks[0][1]}" if blocks else "none"
        lines.append(f"{column:<6}  {len(blocks):<6}  {crossed:<13}  {first}")
    return lines + [rule]


def write_readme(directory, table, cases, coverage):
    lines = [
        "Generated test cases",
        "====================",
        "",
        "Every file below this folder is generated by the reference model's vector",
        "generator, except in ``ci_bad`` (the planted bad inputs of CI),",
        "``leakage`` (a small DEF, LEF and two Liberty files written by hand for the",
        "leakage report's bad-input run), ``lef_compare`` (abstracts with one",
        "change each, written by its own ``make_cases.py`` for the LEF check's",
        "bad-input run), ``spares`` (a small DEF of one spare cluster and one",
        "register for the spare report's bad-input run) and ``csr_reset_cut`` (the",
        "register port as it was before its port registers took an enable, for the",
        "bad-input run of the register-port reset test). Do not edit the generated",
        "files by hand.",
        f"You regenerate them with ``{COMMAND}``",
        "from the repository root, and the output is the same on every run.",
        "",
        "Each case starts from reset. Its phases ``p0``, ``p1`` and so on run in",
        "order on one continuing block state, and each phase has four files:",
        "",
        "=========  ==================================================================",
        "File       Contents",
        "=========  ==================================================================",
        "sizes.hex  setup lines, input beats, output beats and flags, 8 hex digits each",
        "setup.hex  register writes made while idle, ``{addr[15:0], data[31:0]}``",
        "in.hex     input beats, ``{3'b000, last, data[159:0]}``",
        "out.hex    expected output beats, same format",
        "=========  ==================================================================",
        "",
        "Flag bit 0 marks a core reset before the phase's setup. The setup never sets",
        "CTRL.run, so you set it after the setup, and clear it and wait for idle",
        "before the next phase. Flag bit 1 marks a cut phase: you compare its output",
        f"up to the header and rows 0 to 2 of its last block ({nlf.CUT_BEATS} beats), then cut it",
        "with a core reset, which stands for the one that the next phase asks for.",
        "",
        "=============  ======  =======  ======  ======  ========================================",
        "Case           Phase   Enabled  In      Out     Contents",
        "=============  ======  =======  ======  ======  ========================================",
    ]
    lines += table
    lines += ["=============  ======  =======  ======  ======  ========================================", ""]
    lines += ["Cases", "-----", ""]
    for case in cases:
        lines += [f"``{case.name}``", ""] + textwrap.wrap(case.details, 79) + [""]
    lines += ["Row-store coverage", "------------------", ""]
    lines += textwrap.wrap(
        "Every block column of the row store has a filtered block whose top border comes from the "
        "store, in the cases that the bench runs. Blocks counts them, and Another row counts those "
        "after which another column wrote another row before the filtered block was sent, which a "
        "row tag written by the wrong column shows.", 79)
    lines += [""] + coverage_table(coverage) + [""]
    (directory / "README.rst").write_text("\n".join(lines))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the testbench's vectors in tests/cases.")
    parser.add_argument("--output", default=str(REPOSITORY / "tests" / "cases"), help="target directory")
    arguments = parser.parse_args(argv)
    target = Path(arguments.output)

    print("calibrating weight sets")
    designs = base_designs()
    cases = [workload_case(designs), backpressure_case(designs), registers_case(designs),
             resets_case(designs), edges_case(designs), framing_case(designs), arith_case(),
             smoke_case(designs)]

    table = []
    enabled_total = 0
    enabled_budget = 0
    probes = 0
    for case in cases:
        print(f"case {case.name}: {case.summary}")
        outputs, rows = generate(case, statistics=case.name in ("workload", "arith", "registers", "smoke"))
        shutil.rmtree(target / case.name, ignore_errors=True)
        for number, (phase, produced) in enumerate(zip(case.phases, outputs)):
            inputs = [beat for block in phase.blocks for beat in block.beats]
            nlf.write_phase(target / case.name / f"p{number}", phase.flags, phase.setup, inputs, produced)
            enabled = sum(block.enable for block in phase.blocks)
            enabled_total += enabled
            if case.main_build and phase.checked:
                cut = phase.blocks[-1].enable if phase.flags & nlf.FLAG_CUT else 0
                enabled_budget += enabled - cut
                probes += cut
            print(f"  p{number}: {len(phase.setup)} setup writes, {len(phase.blocks)} blocks, "
                  f"{enabled} enabled, {len(inputs)} beats in, {len(produced)} beats out")
            summary = case.summary if number == 0 else ""
            table.append(f"{case.name if number == 0 else '':13}  p{number:<5}  {enabled:<7}  "
                         f"{len(inputs):<6}  {len(produced):<6}  {summary}".rstrip())
        if rows:
            print_statistics(case.name, rows)
    print(f"enabled blocks over all cases: {enabled_total}, of which {enabled_budget} are run to completion "
          f"on the main build (limit {ENABLED_LIMIT}) and {probes} are cut after row 2")
    if enabled_budget > ENABLED_LIMIT:
        print("FAIL: too many enabled blocks for the main build")
        return 1

    # Check that every stored column has a filtered block below a stored one
    coverage = nlf.row_store_coverage([target / case.name for case in cases if case.main_build])
    print("row-store coverage of the main build:")
    for line in coverage_table(coverage):
        print("  " + line)
    missing = [column for column, blocks in coverage.items() if not blocks]
    if missing:
        print(f"FAIL: no filtered block below a stored one in columns {', '.join(map(str, missing))}")
        return 1
    write_readme(target, table, cases, coverage)

    # Replay the written files through a fresh model
    failures = 0
    for case in cases:
        for phase, _, expected, produced in nlf.replay_case(target / case.name, 8):
            if expected != produced:
                print(f"FAIL replay of {phase}")
                failures += 1
    print("replay of the written files: " + ("FAILED" if failures else "ok"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
