#!/usr/bin/env python3
"""Congestion picture of a routed run"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 2.5
COLOURS = {
    "background": (16, 16, 16),
    "core": (60, 60, 60),
    "macro": (120, 170, 90),
    "horizontal": (230, 60, 40),
    "vertical": (250, 200, 40),
}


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


def read_congestion(report_path):
    boxes = []
    kind = None
    for line in Path(report_path).read_text().splitlines():
        line = line.strip()
        if line.startswith("violation type:"):
            kind = "vertical" if "Vertical" in line else "horizontal"
        elif line.startswith("bbox"):
            found = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if not found or kind is None:
                fail(f"unreadable line in {report_path}: {line}")
            boxes.append((kind, *map(float, found.groups())))
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the macros and the overflowing gcells of a routed run.")
    parser.add_argument("def_path")
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    # Read the layout and the global router's congestion report
    die, macros = read_macros(arguments.def_path, arguments.lef)
    boxes = read_congestion(arguments.report)
    print(f"congestion_picture: {len(macros)} macros, {len(boxes)} overflowing gcell edges")

    # Paint the die, the macros and the overflow
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [[COLOURS["core"]] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                line[column] = colour

    for x, y, w, h in macros:
        paint(x, y, x + w, y + h, COLOURS["macro"])
    for kind, x0, y0, x1, y1 in boxes:
        paint(x0, y0, x1, y1, COLOURS[kind])
    write_png(arguments.png, width, height, pixels)
    print(f"congestion_picture: wrote {arguments.png}")


if __name__ == "__main__":
    main()
