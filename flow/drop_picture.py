# NLF static drop map

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path


def fail(text):
    print(f"drop_picture: error: {text}")
    sys.exit(1)


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


# Read the largest drop in each bin from a solver's voltage file
def read_drops(path, supply, ground, size):
    drops = {}
    worst = (0.0, None)
    try:
        with open(path, newline="") as voltages:
            reader = csv.DictReader(voltages)
            for row in reader:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
                drop = (voltage if ground else supply - voltage) * 1000
                key = (int(x / size), int(y / size))
                drops[key] = max(drops.get(key, 0.0), drop)
                if drop > worst[0]:
                    worst = (drop, (x, y, row["Instance"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not drops:
        fail(f"{path} holds no pins")
    return drops, worst


# Read the die size in um from the head of a DEF
def read_die(path):
    units = None
    try:
        with open(path) as def_file:
            for line in def_file:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and units:
                    x0, y0, x1, y1 = map(int, match.groups())
                    return (x1 - x0) / units, (y1 - y0) / units
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    fail(f"{path} gives no UNITS and DIEAREA before its components")


# Shade from dark blue at no drop through green and yellow to red at the full scale
def shade(ratio):
    stops = [(0.0, (20, 30, 110)), (0.35, (30, 150, 90)), (0.65, (240, 220, 40)), (1.0, (210, 30, 30))]
    ratio = min(max(ratio, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Draw the largest static drop in each bin, one map for each rail")
    parser.add_argument("ir_folder", help="the ir folder of a sign-off run, with NET.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its die size")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=2.0, help="drop in percent of the supply drawn red")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--zoom", type=int, default=2)
    args = parser.parse_args()

    die_width, die_height = read_die(args.def_file)
    full_scale = args.scale / 100 * args.supply * 1000
    columns = int(die_width / args.bin) + 1
    rows = int(die_height / args.bin) + 1
    gap = 6
    width = (2 * columns + gap) * args.zoom
    height = rows * args.zoom
    pixels = bytearray([40, 40, 40] * width * height)

    # Paint VDD on the left and VSS on the right, north up
    for panel, (net, ground) in enumerate((("VDD", False), ("VSS", True))):
        drops, worst = read_drops(Path(args.ir_folder) / f"{net}.voltage.csv", args.supply, ground, args.bin)
        x, y, instance = worst[1]
        print(f"drop_picture: {net} {len(drops)} bins, worst {worst[0]:.2f} mV "
              f"({worst[0] / args.supply / 10:.2f}%) at {instance} ({x:.2f}, {y:.2f})")
        left = panel * (columns + gap) * args.zoom
        for (column, row), drop in drops.items():
            if column >= columns or row >= rows:
                fail(f"{net} pin at bin ({column}, {row}) lies outside the die")
            colour = shade(drop / full_scale)
            for dy in range(args.zoom):
                line = (height - 1 - (row * args.zoom + dy)) * width
                for dx in range(args.zoom):
                    offset = (line + left + column * args.zoom + dx) * 3
                    pixels[offset:offset + 3] = bytes(colour)
    write_png(args.png, width, height, pixels)
    print(f"drop_picture: wrote {args.png}, {width} x {height}, red at {full_scale:.1f} mV")


if __name__ == "__main__":
    main()
