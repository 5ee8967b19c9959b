#!/usr/bin/env python3
# Pin map table

import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: pin_table.py FINAL_DEF")

# Read the pins of the final DEF
text = open(sys.argv[1]).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
area = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
if not units or not area or "\nPINS" not in text or "END PINS" not in text:
    sys.exit("pin_table: error: the DEF has no UNITS, DIEAREA or PINS section")
units = int(units.group(1))
die = [int(value) / units for value in area.groups()]
pins = text[text.index("\nPINS"):text.index("END PINS")]
buses = collections.OrderedDict()
for block in pins.split("\n    - ")[1:]:
    name = block.split()[0]
    if name in ("VDD", "VSS"):
        continue
    layer = re.search(r"LAYER (\S+)", block)
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if not layer or not place:
        sys.exit(f"pin_table: error: no layer or location for {name}")
    x, y = int(place.group(1)) / units, int(place.group(2)) / units
    edge = "south" if y < 1 else "north" if y > die[3] - 1 else "west" if x < 1 else "east"
    offset = x if edge in ("north", "south") else y
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    buses.setdefault(bus, []).append((offset, bit, edge, layer.group(1)))

# Print one row a port, in order along its edge
print(f"Die {die[2]:.2f} x {die[3]:.2f} um")
rows = sorted(buses.items(), key=lambda item: (item[1][0][2], min(pin[0] for pin in item[1])))
print(f"{'Port':<12}  {'Edge':<6}  {'Layer':<5}  {'From (um)':>9}  {'To (um)':>8}  Order")
for bus, members in rows:
    members.sort()
    edges = {(pin[2], pin[3]) for pin in members}
    if len(edges) != 1:
        sys.exit(f"pin_table: error: {bus} spans {sorted(edges)}")
    edge, layer = edges.pop()
    order = "-"
    if members[0][1] is not None:
        bits = [pin[1] for pin in members]
        if bits == sorted(bits):
            order = f"bit {bits[0]} first"
        elif bits == sorted(bits, reverse=True):
            order = f"bit {bits[0]} first"
        else:
            order = "mixed"
    print(f"{bus:<12}  {edge:<6}  {layer:<5}  {members[0][0]:>9.3f}  {members[-1][0]:>8.3f}  {order}")
