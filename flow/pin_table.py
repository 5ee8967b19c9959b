#!/usr/bin/env python3
# Pin map and keep-outs

import collections
import re
import sys

EDGES = ("west", "north", "east", "south")
RAILS = ("VDD", "VSS")
RECT = re.compile(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW) (M\d+)")


def fail(message):
    sys.exit(f"pin_table: error: {message}")


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"the DEF has no {name} section")
    return text[start:end]


def layer_span(layers):
    numbers = sorted(int(layer[1:]) for layer in layers)
    if numbers != list(range(numbers[0], numbers[-1] + 1)):
        return ", ".join(f"M{number}" for number in numbers)
    return f"M{numbers[0]} to M{numbers[-1]}"


if len(sys.argv) != 2:
    sys.exit("usage: pin_table.py FINAL_DEF")

# Read the outline
text = open(sys.argv[1]).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
area = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
if not units or not area:
    fail("the DEF has no UNITS or DIEAREA line")
units = int(units.group(1))
die = [int(value) / units for value in area.groups()]

# Read the signal pins and the supply straps
buses = collections.OrderedDict()
straps = {rail: [] for rail in RAILS}
for block in section(text, "PINS").split("\n    - ")[1:]:
    name = block.split()[0]
    shapes = [(match.group(1), [int(value) / units for value in match.groups()[1:]])
              for match in RECT.finditer(block)]
    places = [[int(value) / units for value in match.groups()] for match in PLACE.finditer(block)]
    if not shapes or len(places) not in (1, len(shapes)):
        fail(f"no layer or location for {name}")
    if name in RAILS:
        for (layer, (x0, y0, x1, y1)), (x, y) in zip(shapes, places * len(shapes)):
            straps[name].append((layer, x + x0, y + y0, x + x1, y + y1))
        continue
    layer, (x0, y0, x1, y1) = shapes[0]
    x, y = places[0]
    edge = "south" if y < 1 else "north" if y > die[3] - 1 else "west" if x < 1 else "east"
    offset = x if edge in ("north", "south") else y
    size = f"{x1 - x0:.3f} x {y1 - y0:.3f}"
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    buses.setdefault(bus, []).append((offset, bit, edge, layer, size))
for rail in RAILS:
    if not straps[rail]:
        fail(f"no {rail} pin shapes")

# Print one row a port, in order along each edge
print(f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, offsets from the south-west corner "
      "(y on the west and east edges, x on the north and south edges)")
print(f"{'Port':<12}  {'Edge':<6}  {'Layer':<5}  {'From (um)':>9}  {'To (um)':>8}  {'Bits':<10}  Pin (um)")
rows = sorted(buses.items(), key=lambda item: (EDGES.index(item[1][0][2]), min(pin[0] for pin in item[1])))
for bus, members in rows:
    members.sort()
    places = {(pin[2], pin[3], pin[4]) for pin in members}
    if len(places) != 1:
        fail(f"{bus} spans {sorted(places)}")
    edge, layer, size = places.pop()
    bits = "-"
    if members[0][1] is not None:
        order = [pin[1] for pin in members]
        if order not in (sorted(order), sorted(order, reverse=True)):
            fail(f"{bus} is not in bit order along its edge")
        bits = f"{order[0]} to {order[-1]}"
    print(f"{bus:<12}  {edge:<6}  {layer:<5}  {members[0][0]:>9.3f}  {members[-1][0]:>8.3f}  {bits:<10}  {size}")

# Print the supply pins
for rail in RAILS:
    for layer in sorted({strap[0] for strap in straps[rail]}):
        shapes = sorted(strap[1:] for strap in straps[rail] if strap[0] == layer)
        upright = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in shapes)
        widths = sorted({round((x1 - x0) if upright else (y1 - y0), 3) for x0, y0, x1, y1 in shapes})
        centres = sorted(((x0 + x1) / 2) if upright else ((y0 + y1) / 2) for x0, y0, x1, y1 in shapes)
        reach = (min(shape[1] for shape in shapes), max(shape[3] for shape in shapes)) if upright else \
            (min(shape[0] for shape in shapes), max(shape[2] for shape in shapes))
        axis, across = ("x", "y") if upright else ("y", "x")
        print(f"{rail} pins: {len(shapes)} {layer} straps {' '.join(f'{width:g}' for width in widths)} um wide, "
              f"{'vertical' if upright else 'horizontal'}, centres at {axis} {centres[0]:.2f} to {centres[-1]:.2f} um, "
              f"{across} {reach[0]:.2f} to {reach[1]:.2f} um")

# Print the layers that the block uses over its outline
signal_layers = set(ROUTE_LAYER.findall(section(text, "NETS")))
supply_layers = set(ROUTE_LAYER.findall(section(text, "SPECIALNETS")))
if not signal_layers or not supply_layers:
    fail("no routed wires in NETS or SPECIALNETS")
print(f"Keep-out: signal wires on {layer_span(signal_layers)} and supply wires on {layer_span(supply_layers)}, "
      "across the whole outline")
