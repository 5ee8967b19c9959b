#!/usr/bin/env python3
"""Routing demand of a global route"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 2.5
BIN = 2.16
COLOURS = {
    "core": (40, 40, 40),
    "macro": (150, 220, 110),
}
RAMP = [
    (0.5, (60, 60, 90)),
    (0.7, (70, 110, 170)),
    (0.85, (240, 200, 50)),
    (1.0, (240, 130, 40)),
    (99.0, (230, 40, 40)),
]

# Layers of the signal route by direction, their pitches, and the router's layer adjustment
# The macros block M1 to M4.
PITCHES = {
    "horizontal": {"M2": 0.036, "M4": 0.048, "M6": 0.064},
    "vertical": {"M3": 0.036, "M5": 0.048, "M7": 0.064},
}
MACRO_LAYERS = {"M2", "M3", "M4"}
ADJUSTMENT = 0.25


def fail(text):
    print(f"congestion_picture: {text}")
    sys.exit(1)


def read_macros(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{def_path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    macros = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (fakeram\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        macros.append((int(x) / scale, int(y) / scale, width, height))
    return die, macros


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def read_segments(path, scale):
    # Sum the wire length of each direction in every bin
    demand = {direction: {} for direction in PITCHES}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            continue
        x0, y0, layer, x1, y1, layer_end = fields
        if layer != layer_end:
            continue
        if layer in PITCHES["horizontal"] and y0 == y1:
            direction, fixed, start, end = "horizontal", int(y0), int(x0), int(x1)
        elif layer in PITCHES["vertical"] and x0 == x1:
            direction, fixed, start, end = "vertical", int(x0), int(y0), int(y1)
        else:
            continue
        across = int(fixed / scale / BIN)
        low, high = sorted((start / scale, end / scale))
        along = int(low / BIN)
        while along * BIN < high:
            overlap = min(high, (along + 1) * BIN) - max(low, along * BIN)
            key = (along, across) if direction == "horizontal" else (across, along)
            demand[direction][key] = demand[direction].get(key, 0.0) + overlap
            along += 1
    return demand


def capacity(direction, column, row, macros, adjustment):
    # Count the tracks of one direction that a bin keeps after the router's layer adjustment
    x = (column + 0.5) * BIN
    y = (row + 0.5) * BIN
    over_macro = any(mx <= x <= mx + mw and my <= y <= my + mh for mx, my, mw, mh in macros)
    tracks = 0.0
    for layer, pitch in PITCHES[direction].items():
        if over_macro and layer in MACRO_LAYERS:
            continue
        tracks += BIN / pitch * (1 - adjustment[direction])
    return tracks * BIN


def shade(ratio):
    for limit, colour in RAMP:
        if ratio < limit:
            return colour
    return RAMP[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Draw the macros and the routing demand of a global route.")
    parser.add_argument("def_path")
    parser.add_argument("segments")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--vertical-adjustment", type=float, default=ADJUSTMENT,
                        help="reserve of the vertical layers, as the router was given it")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="also report the worst bin inside this area, in um")
    arguments = parser.parse_args()
    adjustment = {"horizontal": ADJUSTMENT, "vertical": arguments.vertical_adjustment}

    # Read the layout and the global route
    die, macros = read_macros(arguments.def_path, arguments.lef)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(arguments.def_path).read_text())
    demand = read_segments(arguments.segments, float(units.group(1)))
    ratios = {}
    for direction, lengths in demand.items():
        if not lengths:
            fail(f"no {direction} segment in {arguments.segments}")
        direction_ratios = {key: length / capacity(direction, *key, macros, adjustment)
                            for key, length in lengths.items()}
        worst = max(direction_ratios, key=direction_ratios.get)
        over = sum(1 for ratio in direction_ratios.values() if ratio >= 1.0)
        print(f"congestion_picture: {direction} worst bin at {worst[0] * BIN:.1f} {worst[1] * BIN:.1f} um, "
              f"{100 * direction_ratios[worst]:.0f}% of its tracks; {over} bins at 100% or more")
        if arguments.window:
            x0, y0, x1, y1 = arguments.window
            inside = {key: ratio for key, ratio in direction_ratios.items()
                      if x0 <= key[0] * BIN and (key[0] + 1) * BIN <= x1 and y0 <= key[1] * BIN and (key[1] + 1) * BIN <= y1}
            if not inside:
                fail(f"no {direction} bin with wire lies inside the window {x0} {y0} {x1} {y1}")
            worst = max(inside, key=inside.get)
            print(f"congestion_picture: {direction} worst bin in the window at {worst[0] * BIN:.1f} "
                  f"{worst[1] * BIN:.1f} um, {100 * inside[worst]:.0f}% of its tracks, {len(inside)} bins")
        for key, ratio in direction_ratios.items():
            ratios[key] = max(ratio, ratios.get(key, 0.0))
    print(f"congestion_picture: {len(macros)} macros, {len(ratios)} bins of {BIN} um with wire")

    # Paint the die, the demand and the macro outlines
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [[COLOURS["core"]] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                line[column] = colour

    for (column, row), ratio in ratios.items():
        paint(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN, shade(ratio))
    for x, y, w, h in macros:
        paint(x, y, x + w, y, COLOURS["macro"])
        paint(x, y + h, x + w, y + h, COLOURS["macro"])
        paint(x, y, x, y + h, COLOURS["macro"])
        paint(x + w, y, x + w, y + h, COLOURS["macro"])
    write_png(arguments.png, width, height, pixels)
    print(f"congestion_picture: wrote {arguments.png}")


if __name__ == "__main__":
    main()
