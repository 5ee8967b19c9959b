#!/usr/bin/env python3
# Placement of the units

import argparse
import re
import sys
from collections import defaultdict

UNITS = [
    ("loader", r"u_loader\."),
    ("tile window", r"u_core\.u_tile_window\."),
    ("ring window 1", r"u_core\.u_ring1\."),
    ("ring window 2", r"u_core\.u_ring2\."),
    ("sequencer", r"u_core\.u_sequencer\."),
    ("lane {}", r"u_core\.g_lane\\?\[(\d+)\\?\]\."),
    ("requant {}", r"u_core\.g_requant\\?\[(\d+)\\?\]\."),
    ("queue", r"u_core\.u_queue\."),
    ("packer", r"u_packer\."),
    ("registers", r"u_regs\."),
]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Print where the registers of each unit stand in a placed DEF.")
    parser.add_argument("def_path")
    arguments = parser.parse_args()
    text = open(arguments.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        print("unit_places: no UNITS line")
        sys.exit(1)
    scale = float(units.group(1))

    # Collect the registers of each unit, whose names keep the hierarchy
    places = defaultdict(list)
    for line in text.splitlines():
        match = COMPONENT.match(line)
        if not match or not match.group(2).startswith(("SDFH", "DFF")):
            continue
        name = match.group(1)
        for label, pattern in UNITS:
            found = re.match(pattern, name)
            if found:
                key = label.format(*found.groups())
                places[key].append((int(match.group(3)) / scale, int(match.group(4)) / scale))
                break
    if not places:
        print("unit_places: no unit registers found")
        sys.exit(1)

    # Print the centre and the middle 80% of each unit's registers
    print(f"{'unit':<16} {'registers':>9} {'x centre':>9} {'y centre':>9}  {'x 10%..90%':>15}  {'y 10%..90%':>15}")
    for label, _ in UNITS:
        keys = sorted((key for key in places if re.fullmatch(label.replace("{}", r"\d+"), key)),
                      key=lambda key: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", key)])
        for key in keys:
            xs = sorted(x for x, _ in places[key])
            ys = sorted(y for _, y in places[key])
            count = len(xs)
            low, high = count // 10, count - 1 - count // 10
            print(f"{key:<16} {count:>9} {sum(xs) / count:>9.1f} {sum(ys) / count:>9.1f}  "
                  f"{xs[low]:>7.1f}..{xs[high]:<7.1f}  {ys[low]:>7.1f}..{ys[high]:<7.1f}")
    for label, _ in UNITS:
        if not any(re.fullmatch(label.replace("{}", r"\d+"), key) for key in places):
            print(f"unit_places: no registers of {label.format('*')}")
            sys.exit(1)


if __name__ == "__main__":
    main()
