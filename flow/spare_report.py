#!/usr/bin/env python3
# NLF spare cell report

import argparse
import math
import re
import sys
from collections import defaultdict

import numpy

from layout_cells import read_lef, read_net_pins, read_placements

SPARE_NAME = re.compile(r"spare_(x\d+y\d+)_([a-z0-9]+)$")
REGISTER_MASTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_\w+$")


def fail(message):
    print(f"spare_report: {message}")
    print("SPARE REPORT FAIL")
    sys.exit(2)


def kind_of(cell):
    return re.sub(r"x[0-9p]+f?$", "", cell.lower())


parser = argparse.ArgumentParser(description="Spare cell clusters of a placed or routed DEF, and their reach")
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
parser.add_argument("--cells", required=True, help="cells of a full cluster, such as 'INVx2 TIELOx1'")
parser.add_argument("--vt-suffix", default="_ASAP7_75t_R")
parser.add_argument("--reach", type=float, default=30.0, help="farthest a register may stand from a full cluster, um")
parser.add_argument("--design", default="nlf")
parser.add_argument("--command", default="make spare_report", help="command named in the report as its maker")
parser.add_argument("--out", help="reStructuredText report")
arguments = parser.parse_args()

# Read the views and the placed components
masters = {}
for path in arguments.lef:
    read_lef(path, masters)
try:
    placements = read_placements(arguments.def_file)
    spare_nets = read_net_pins(arguments.def_file, lambda instance: instance.startswith("spare_"))
except (OSError, ValueError) as error:
    fail(str(error))
net_of = {}
for net, pins in spare_nets.items():
    for instance, pin in pins:
        net_of[(instance, pin)] = net
print(f"spare_report: {arguments.def_file}: {len(placements)} components")

required = {kind_of(cell): cell + arguments.vt_suffix for cell in arguments.cells.split()}
if len(required) != len(arguments.cells.split()):
    fail(f"two cells of '{arguments.cells}' share a kind")

# Sort the components into spare cells by cluster and registers
clusters = defaultdict(dict)
registers = []
strays = []
for name, master, x, y, orientation in placements:
    if master not in masters or masters[master]["size"] is None:
        fail(f"no LEF size for {master} of {name}")
    width, height = masters[master]["size"]
    centre = (x + width / 2, y + height / 2)
    spare = SPARE_NAME.match(name)
    if spare:
        cluster, kind = spare.groups()
        if kind in clusters[cluster]:
            fail(f"cluster {cluster} has two cells of kind {kind}")
        clusters[cluster][kind] = (name, master, x, y, orientation, centre)
    elif name.startswith("spare_"):
        strays.append(name)
    elif REGISTER_MASTER.match(master):
        registers.append((name, centre))
if not registers:
    fail("no register in the DEF")
print(f"spare_report: {len(registers)} registers, {len(clusters)} spare clusters")

# Sort each spare cell as free (inputs on its cluster's tie net, outputs open), used (an output on a net) or badly
# tied (an input elsewhere while no output is used)
def state_of(cluster, kind, name, master):
    tie_net = f"spare_{cluster}_tielo_net"
    inputs_tied = True
    outputs_used = False
    for pin, view in masters[master]["pins"].items():
        if view["use"] in ("POWER", "GROUND"):
            continue
        net = net_of.get((name, pin))
        if view["direction"] == "INPUT" and net != tie_net:
            inputs_tied = False
        elif view["direction"] == "OUTPUT" and net is not None and not (kind == "tielo" and net == tie_net):
            outputs_used = True
    if kind == "tielo" and net_of.get((name, "L")) != tie_net:
        return "bad"
    return "used" if outputs_used else "free" if inputs_tied else "bad"


# Check every cluster for each kind at its drive strength and Vt, free for use
failures = []
full = []
used = []
for cluster in sorted(clusters):
    cells = clusters[cluster]
    missing = sorted(set(required) - set(cells))
    extra = sorted(set(cells) - set(required))
    wrong = sorted(kind for kind in set(cells) & set(required) if cells[kind][1] != required[kind])
    states = {kind: state_of(cluster, kind, cells[kind][0], cells[kind][1]) for kind in cells}
    bad = sorted(cells[kind][0] for kind in cells if states[kind] == "bad")
    used += sorted(cells[kind][0] for kind in cells if states[kind] == "used")
    if missing or extra or wrong:
        failures.append(f"cluster {cluster}: missing {missing or 'none'}, extra {extra or 'none'}, "
                        f"wrong cell {wrong or 'none'}")
    if bad:
        failures.append(f"cluster {cluster}: input off the tie net while no output is used: {', '.join(bad)}")
    if not (missing or extra or wrong or bad) and all(state == "free" for state in states.values()):
        full.append(cluster)
for name in strays:
    failures.append(f"{name} is named as a spare but not as spare_<cluster>_<kind>")
print(f"spare_report: {len(full)} full clusters, {len(used)} spare cells in use")

# Find each register's nearest full cluster, measured to the farthest of the cluster's cells
register_points = numpy.array([centre for _, centre in registers])
reach = numpy.full(len(registers), math.inf)
nearest = numpy.full(len(registers), -1)
served = defaultdict(int)
for index, cluster in enumerate(full):
    points = numpy.array([cell[5] for cell in clusters[cluster].values()])
    distance = numpy.zeros(len(registers))
    for point in points:
        distance = numpy.maximum(distance, numpy.hypot(register_points[:, 0] - point[0],
                                                       register_points[:, 1] - point[1]))
    closer = distance < reach
    reach[closer] = distance[closer]
    nearest[closer] = index
for index in nearest:
    if index >= 0:
        served[full[index]] += 1
far = numpy.flatnonzero(reach > arguments.reach)
worst = int(numpy.argmax(reach))
worst_text = "none, no full cluster" if not full else f"{reach[worst]:.2f} um ({registers[worst][0]})"
print(f"spare_report: farthest register from a full cluster: {worst_text}")
if len(far):
    failures.append(f"{len(far)} of {len(registers)} registers stand farther than {arguments.reach:g} um from a full "
                    f"cluster, such as {registers[far[0]][0]}")

# Write the report
lines = []
title = f"Spare cells of {arguments.design}"
lines += [title, "=" * len(title), ""]
lines += [f"This file is generated by ``flow/spare_report.py`` (``{arguments.command}``) from the final DEF of "
          f"``{arguments.design}``. Do not edit it by hand.", ""]
summary = [
    ("Clusters", f"{len(clusters)}, {len(full)} of them full"),
    ("Spare cells in use", f"{len(used)}"),
    ("Cells of a full cluster", f"{', '.join(arguments.cells.split())} ({arguments.vt_suffix.lstrip('_')})"),
    ("Registers", f"{len(registers)}"),
    ("Farthest register from a full cluster", worst_text),
    ("Limit", f"{arguments.reach:g} um"),
    ("Result", "PASS" if not failures else "FAIL"),
]
width = max(len(key) for key, _ in summary)
value_width = max(len(value) for _, value in summary)
rule = "=" * width + "  " + "=" * value_width
lines += [rule, f"{'Figure':<{width}}  Value", rule]
lines += [f"{key:<{width}}  {value}" for key, value in summary]
lines += [rule, ""]
lines += ["A cluster is full when it holds every kind and each of its cells is free, with its inputs on the "
          "cluster's tie net and its outputs open. A register's distance to a cluster is taken from its centre to "
          "the centre of the farthest cell of the cluster, so that every kind lies within that distance.", ""]
if used:
    lines += ["Spare cells in use: " + ", ".join(used) + ".", ""]
if failures:
    lines += ["Failures:", ""] + [f"* {failure}" for failure in failures] + [""]

if clusters:
    lines += ["Clusters", "--------", ""]
    header = ("Cluster", "Centre x (um)", "Centre y (um)", "Spread (um)", "Registers served")
    rows = []
    for cluster in sorted(clusters, key=lambda name: tuple(int(part) for part in re.findall(r"\d+", name))[::-1]):
        centres = [cell[5] for cell in clusters[cluster].values()]
        middle_x = sum(point[0] for point in centres) / len(centres)
        middle_y = sum(point[1] for point in centres) / len(centres)
        spread = max(math.hypot(point[0] - middle_x, point[1] - middle_y) for point in centres)
        rows.append((cluster, f"{middle_x:.2f}", f"{middle_y:.2f}", f"{spread:.2f}", str(served.get(cluster, 0))))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * size for size in widths)
    lines += [rule, "  ".join(f"{text:<{size}}" for text, size in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{text:<{size}}" for text, size in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]

    lines += ["Cells", "-----", ""]
    header = ("Instance", "Cell", "x (um)", "y (um)", "Orientation")
    rows = []
    for cluster in sorted(clusters):
        for kind in sorted(clusters[cluster]):
            name, master, x, y, orientation, _ = clusters[cluster][kind]
            rows.append((name, master, f"{x:.3f}", f"{y:.3f}", orientation))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * size for size in widths)
    lines += [rule, "  ".join(f"{text:<{size}}" for text, size in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{text:<{size}}" for text, size in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]

if arguments.out:
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print(f"spare_report: report written to {arguments.out}")
for failure in failures:
    print(f"spare_report: {failure}")
print("SPARE REPORT PASS" if not failures else "SPARE REPORT FAIL")
sys.exit(1 if failures else 0)
