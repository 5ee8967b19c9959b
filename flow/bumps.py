#!/usr/bin/env python3
# Bump feed points

import argparse
import re
import sys

RAILS = ("VDD", "VSS")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(\S+)?\s*\)")


def fail(message):
    print(f"bumps: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    units = None
    die = None
    straps = {rail: [] for rail in RAILS}
    net = None
    in_special = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the placed DEF: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                corners = [(float(x), float(y)) for x, y, _ in POINT.findall(line)]
                if len(corners) != 2:
                    fail(f"DIEAREA is not a rectangle: {line.strip()}")
                die = corners
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net in RAILS and "M9" in words:
                strap = read_strap(words, line)
                if strap:
                    straps[net].append(strap)
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if die is None:
        fail(f"{path} has no DIEAREA line")
    scale = 1.0 / units
    die = [(x * scale, y * scale) for x, y in die]
    for rail in RAILS:
        if not straps[rail]:
            fail(f"{path} has no M9 straps on {rail}")
        straps[rail] = [tuple(value * scale for value in strap) for strap in straps[rail]]
    return die, straps


def read_strap(words, line):
    # Take only wire segments on M9, since vias and zero-width shapes are no strap
    layer = words.index("M9")
    if words[layer - 1] not in ("NEW", "ROUTED", "FIXED", "COVER"):
        return None
    width = float(words[layer + 1])
    points = POINT.findall(line)
    if width <= 0 or len(points) != 2:
        return None
    (x0, y0, _), (x1, y1, _) = points
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
    if x0 != x1 and y0 != y1:
        fail(f"diagonal M9 wire: {line.strip()}")
    half = width / 2
    if x0 == x1:
        return (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    return (min(x0, x1), y0 - half, max(x0, x1), y0 + half)


def place_bumps(die, pitch, pad, shift):
    # Each rail sits on its own square lattice at the bump pitch, with VSS offset by half a pitch
    # in x and y from VDD, so the two rails alternate in a checkerboard on a half-pitch grid.
    (die_x0, die_y0), (die_x1, die_y1) = die
    step = pitch / 2
    columns = int((die_x1 - die_x0 - pad) // step) + 1
    rows = int((die_y1 - die_y0 - pad) // step) + 1
    if columns < 2 or rows < 2:
        fail(f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um holds no bump pair")
    origin_x = (die_x0 + die_x1 - (columns - 1) * step) / 2 + shift[0]
    origin_y = (die_y0 + die_y1 - (rows - 1) * step) / 2 + shift[1]
    bumps = {rail: [] for rail in RAILS}
    for row in range(rows):
        for column in range(columns):
            if row % 2 != column % 2:
                continue
            x = origin_x + column * step
            y = origin_y + row * step
            if x - pad / 2 < die_x0 or x + pad / 2 > die_x1 or y - pad / 2 < die_y0 or y + pad / 2 > die_y1:
                continue
            bumps["VDD" if row % 2 == 0 else "VSS"].append((x, y))
    return bumps


def feed_points(bump, pad, straps, spacing):
    # Feed every strap that lies wholly under the pad, at even spacing along its length under the pad
    x, y = bump
    pad_x0, pad_y0, pad_x1, pad_y1 = x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2
    points = []
    for strap_x0, strap_y0, strap_x1, strap_y1 in sorted(straps):
        vertical = strap_y1 - strap_y0 >= strap_x1 - strap_x0
        if vertical:
            if strap_x0 < pad_x0 or strap_x1 > pad_x1:
                continue
            low, high = max(strap_y0, pad_y0), min(strap_y1, pad_y1)
            centre = (strap_x0 + strap_x1) / 2
        else:
            if strap_y0 < pad_y0 or strap_y1 > pad_y1:
                continue
            low, high = max(strap_x0, pad_x0), min(strap_x1, pad_x1)
            centre = (strap_y0 + strap_y1) / 2
        if high < low:
            continue
        count = int((high - low) / spacing + 1e-6) + 1
        gap = (high - low) / max(count - 1, 1)
        for index in range(count):
            along = low + index * gap
            points.append((centre, along) if vertical else (along, centre))
    return points


def write_toml(path, pitch, pad, bumps, points, command):
    lines = [
        "# Bump feed points for the static drop, generated by flow/bumps.py from the placed DEF.",
        f"# Do not edit. Regenerate with: {command}",
        f"# {pitch:g} um bump pitch on each rail, VSS offset by half a pitch in x and y, {pad:g} um pads,",
        "# fed along the M9 straps of the rail that lie wholly under each pad.",
        "",
        "[power]",
    ]
    for rail in RAILS:
        lines.append(f"# {len(bumps[rail])} {rail} bumps, {len(points[rail])} feed points")
        entries = ",\n".join(f'    ["M9", {x:.3f}, {y:.3f}]' for x, y in points[rail])
        lines.append(f"sources.{rail} = [\n{entries},\n]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_vsrc(prefix, points, voltage, size):
    for rail in RAILS:
        level = voltage if rail == "VDD" else 0.0
        with open(f"{prefix}_{rail}.vsrc", "w") as handle:
            for x, y in points[rail]:
                handle.write(f"{x:.3f}, {y:.3f}, {size:g}, {level:g}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the bump feed points of a placed DEF.")
    parser.add_argument("def_file", help="placed DEF with the power grid")
    parser.add_argument("--toml", help="sign-off sources file to write")
    parser.add_argument("--vsrc", help="prefix of the voltage-source files to write (PREFIX_VDD.vsrc, PREFIX_VSS.vsrc)")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch on each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size, um")
    parser.add_argument("--spacing", type=float, default=2.0, help="feed point spacing along a strap, um")
    parser.add_argument("--shift", type=float, nargs=2, default=(0.0, 0.0), metavar=("DX", "DY"),
                        help="shift of the bump array from the die centre, um")
    parser.add_argument("--voltage", type=float, default=0.7, help="VDD level in the voltage-source files, V")
    parser.add_argument("--command", default="make sources", help="command named in the sources file's header")
    args = parser.parse_args()
    if not args.toml and not args.vsrc:
        parser.error("give --toml, --vsrc or both")

    # Read the die and the M9 straps
    print(f"bumps: reading {args.def_file}")
    die, straps = read_def(args.def_file)
    (die_x0, die_y0), (die_x1, die_y1) = die
    print(f"bumps: die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, "
          f"M9 straps VDD {len(straps['VDD'])}, VSS {len(straps['VSS'])}")

    # Place the bumps and find their feed points
    bumps = place_bumps(die, args.pitch, args.pad, args.shift)
    points = {}
    for rail in RAILS:
        points[rail] = []
        for bump in bumps[rail]:
            fed = feed_points(bump, args.pad, straps[rail], args.spacing)
            if not fed:
                fail(f"{rail} bump at ({bump[0]:.3f}, {bump[1]:.3f}) has no whole M9 strap under its pad")
            points[rail].extend(fed)
        print(f"bumps: {rail} {len(bumps[rail])} bumps, {len(points[rail])} feed points")

    # Write the outputs
    if args.toml:
        write_toml(args.toml, args.pitch, args.pad, bumps, points, args.command)
        print(f"bumps: wrote {args.toml}")
    if args.vsrc:
        write_vsrc(args.vsrc, points, args.voltage, args.spacing)
        print(f"bumps: wrote {args.vsrc}_VDD.vsrc and {args.vsrc}_VSS.vsrc")


if __name__ == "__main__":
    main()
