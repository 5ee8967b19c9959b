#!/usr/bin/env python3
# NLF standard-cell leakage

import argparse
import gzip
import re
import sys

from layout_cells import read_components, read_lef

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP", "BLOCK"}
POWER_UNITS = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}
LIBERTY_PIECE = re.compile(r'/\*.*?\*/|"[^"]*"|[{};]', re.S)
LIBERTY_GROUP = re.compile(r"(\w+)\s*\((.*)\)\Z", re.S)
LIBERTY_SIMPLE = re.compile(r"(\w+)\s*:\s*(.*?)\Z", re.S)
report_lines = []


def say(text):
    print(text)
    report_lines.append(text)


def leave(code):
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(report_lines) + "\n")
    sys.exit(code)


def fail(message):
    say(f"leakage: {message}")
    say("LEAKAGE FAIL")
    leave(2)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        text = liberty.read().replace("\\\r\n", " ").replace("\\\n", " ")
    library = {}
    cells = {}
    groups = []
    cell = None
    leakage = None

    def keep(name, value):
        if len(groups) == 1:
            library[name] = value
        elif cell is not None and len(groups) == 2 and name == "cell_leakage_power":
            cell["cell_leakage_power"] = value
        elif leakage is not None and len(groups) == 3:
            leakage[name] = value

    # Walk the statements, keeping the library attributes and each cell's leakage groups
    pieces = []
    position = 0
    for match in LIBERTY_PIECE.finditer(text):
        pieces.append(text[position:match.start()])
        position = match.end()
        piece = match.group()
        if piece.startswith("/*"):
            pieces.append(" ")
            continue
        if piece.startswith('"'):
            pieces.append(piece)
            continue
        body = "".join(pieces).strip()
        pieces = []

        # Some cells end a simple attribute with the line instead of a semicolon (area of BUFx10 and others)
        if "\n" in body:
            lines = [line.strip() for line in body.split("\n") if line.strip()]
            for line in lines[:-1]:
                simple = LIBERTY_SIMPLE.match(line)
                if not simple:
                    raise ValueError(f"unparsed statement {line[:60]!r}")
                keep(simple.group(1), simple.group(2).strip())
            body = lines[-1]

        if piece == "{":
            group = LIBERTY_GROUP.match(body)
            if not group:
                raise ValueError(f"unparsed group {body[:60]!r}")
            kind = group.group(1)
            name = group.group(2).strip().strip('"')
            if not groups and (kind != "library" or library):
                raise ValueError(f"top group {kind} is not the one library group")
            groups.append(kind)
            if kind == "cell" and len(groups) == 2:
                if name in cells:
                    raise ValueError(f"cell {name} defined twice")
                cell = cells[name] = {"cell_leakage_power": None, "leakage_power": []}
            elif kind == "leakage_power" and cell is not None and len(groups) == 3:
                leakage = {}
                cell["leakage_power"].append(leakage)
        elif piece == "}":
            if body:
                raise ValueError(f"unterminated statement {body[:60]!r}")
            if not groups:
                raise ValueError("unbalanced }")
            groups.pop()
            if len(groups) == 1:
                cell = None
            elif len(groups) == 2:
                leakage = None
        else:
            simple = LIBERTY_SIMPLE.match(body)
            if simple:
                keep(simple.group(1), simple.group(2).strip())
            elif not LIBERTY_GROUP.match(body):
                raise ValueError(f"unparsed statement {body[:60]!r}")
    if groups or "".join(pieces).strip() or text[position:].strip():
        raise ValueError("file ends inside a group or statement")
    if not library:
        raise ValueError("no library group")
    return library, cells


def power_unit(text):
    match = re.fullmatch(r'"?\s*(\d+(?:\.\d*)?)\s*(pW|nW|uW|mW|W)\s*"?', text or "")
    if not match:
        raise ValueError(f"leakage_power_unit {text!r} not understood")
    return float(match.group(1)) * POWER_UNITS[match.group(2)]


# A cell's leakage is the mean of its state values, each state taken as equally likely, unless cell_leakage_power
# gives it. The groups of one state (one per supply pin) add up, and a cell with no when conditions adds up its
# unconditional groups.
def cell_leakage(view):
    if view["cell_leakage_power"] is not None:
        return float(view["cell_leakage_power"]), None
    states = {}
    unconditional = None
    conditions = set()
    for group in view["leakage_power"]:
        value = float(group["value"].strip('"'))
        when = group.get("when")
        if when is None:
            unconditional = (unconditional or 0.0) + value
            continue
        condition = (when, group.get("related_pg_pin"))
        if condition in conditions:
            raise ValueError(f"two leakage groups for when {when} on one supply pin")
        conditions.add(condition)
        states[when] = states.get(when, 0.0) + value
    if states:
        return sum(states.values()) / len(states), unconditional
    return unconditional, None


def read_corner(corner, paths):
    leakages = {}
    sources = {}
    nominal = None
    largest_difference = 0.0
    compared = 0
    for path in paths:
        try:
            library, cells = read_liberty(path)
            unit = power_unit(library.get("leakage_power_unit"))
            voltage = float(library["nom_voltage"])
            temperature = float(library["nom_temperature"])
        except (OSError, EOFError, ValueError, KeyError) as error:
            fail(f"{corner}: cannot read {path}: {error!r}")
        if not cells:
            fail(f"{corner}: no cells in {path}")
        if not any(view["leakage_power"] or view["cell_leakage_power"] is not None for view in cells.values()):
            fail(f"{corner}: no leakage groups in {path}")
        if nominal is None:
            nominal = (voltage, temperature, library.get("leakage_power_unit"))
        elif nominal[:2] != (voltage, temperature):
            fail(f"{corner}: {path} is at {voltage:g} V, {temperature:g} C, the corner's first file at "
                 f"{nominal[0]:g} V, {nominal[1]:g} C")
        for name, view in cells.items():
            if name in sources:
                fail(f"{corner}: cell {name} in both {sources[name]} and {path}")
            sources[name] = path
            try:
                value, unconditional = cell_leakage(view)
            except (ValueError, KeyError) as error:
                fail(f"{corner}: cell {name} in {path}: {error!r}")
            leakages[name] = None if value is None else value * unit
            if unconditional is not None and value:
                compared += 1
                largest_difference = max(largest_difference, abs(unconditional - value) / value)
    if nominal is None:
        fail(f"{corner}: no Liberty files")
    say(f"leakage: {corner} from {len(paths)} Liberty files, {len(leakages)} cells, nom_voltage {nominal[0]:g} V, "
        f"nom_temperature {nominal[1]:g} C, leakage_power_unit {nominal[2]}")
    if compared:
        say(f"leakage: {corner} state means against the unconditional groups of {compared} cells, "
            f"largest difference {100.0 * largest_difference:.4f}%")
    return leakages


def layout_leakage(role, path, masters, corners):
    try:
        components = read_components(path)
    except ValueError as error:
        fail(str(error))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    say(f"leakage: {role} {path}, {len(components)} components")

    # Sort the standard cells by flavour and add up their leakage
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    totals = {corner: {flavour: 0.0 for flavour in FLAVOURS.values()} for corner in corners}
    skipped = {}
    for master in components:
        view = masters.get(master)
        if view is None or view["class"] is None:
            fail(f"no LEF view with CLASS for {master}")
        if view["class"] in SKIPPED_CLASSES:
            skipped[view["class"]] = skipped.get(view["class"], 0) + 1
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            fail(f"no Vt flavour in the name of standard cell {master}")
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] += 1
        for corner, leakages in corners.items():
            if master not in leakages:
                fail(f"{corner}: standard cell {master} is in no Liberty file of the corner")
            if leakages[master] is None:
                fail(f"{corner}: standard cell {master} has no leakage in its Liberty")
            totals[corner][flavour] += leakages[master]

    if sum(counts.values()) == 0:
        fail(f"no standard cells counted in {path}")
    for corner, flavours in totals.items():
        if sum(flavours.values()) <= 0.0:
            fail(f"{corner}: the standard cells of {path} add up to {sum(flavours.values()):g} uW")
    say("leakage: left out " + (", ".join(f"{count} {name}" for name, count in sorted(skipped.items())) or "nothing"))
    return counts, totals


def print_table(counts, totals):
    total_count = sum(counts.values())
    corner_totals = {corner: sum(flavours.values()) for corner, flavours in totals.items()}
    header = f"{'Vt':6} {'cells':>8} {'count %':>8}"
    for corner in totals:
        header += f" {corner + ' uW':>11} {corner + ' %':>7}"
    say(header)
    shares = {}
    for flavour in FLAVOURS.values():
        shares[flavour] = 100.0 * counts[flavour] / total_count
        line = f"{flavour:6} {counts[flavour]:8d} {shares[flavour]:8.2f}"
        for corner, flavours in totals.items():
            line += f" {flavours[flavour]:11.3f} {100.0 * flavours[flavour] / corner_totals[corner]:7.2f}"
        say(line)
    line = f"{'all':6} {total_count:8d} {100.0:8.2f}"
    for corner in totals:
        line += f" {corner_totals[corner]:11.3f} {100.0:7.2f}"
    say(line)
    return shares, corner_totals


parser = argparse.ArgumentParser(description="Liberty leakage of the standard cells in a routed DEF, by Vt")
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True,
                    help="corner name and its Liberty files, separated by spaces; repeated")
parser.add_argument("--reference-def", help="routed DEF of the reference layout")
parser.add_argument("--min-reduction", type=float, help="smallest leakage reduction against the reference at "
                    "every corner, percent")
parser.add_argument("--ceiling", action="append", default=[], metavar="CORNER:UW",
                    help="largest leakage at a corner, such as an earlier release's, in uW; repeated")
parser.add_argument("--report", help="file that receives a copy of the output")
arguments = parser.parse_args()
if arguments.min_reduction is not None and not arguments.reference_def:
    parser.error("--min-reduction needs --reference-def")

# Read the cell views
masters = {}
for path in arguments.lef:
    try:
        read_lef(path, masters)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
say(f"leakage: {len(masters)} masters from {len(arguments.lef)} LEF files")

# Read the Liberty of each corner
corners = {}
for corner, files in arguments.libs:
    if corner in corners:
        fail(f"corner {corner} given twice")
    corners[corner] = read_corner(corner, files.split())

# Read the ceilings
ceilings = {}
for text in arguments.ceiling:
    match = re.fullmatch(r"(\w+):(\d+(?:\.\d*)?)", text)
    if not match:
        fail(f"ceiling {text!r} is not CORNER:UW")
    if match.group(1) not in corners:
        fail(f"ceiling {text!r} names a corner without Liberty files")
    if match.group(1) in ceilings:
        fail(f"corner {match.group(1)} given two ceilings")
    ceilings[match.group(1)] = float(match.group(2))

# Report the layout, and judge it against the ceilings
counts, totals = layout_leakage("layout", arguments.def_file, masters, corners)
shares, corner_totals = print_table(counts, totals)
passed = True
for corner, ceiling in ceilings.items():
    corner_passed = round(corner_totals[corner], 3) <= ceiling
    passed = passed and corner_passed
    say(f"{corner} leakage {corner_totals[corner]:.3f} uW, limit at most {ceiling:.3f} uW: "
        f"{'PASS' if corner_passed else 'FAIL'}")
if not arguments.reference_def:
    say("LEAKAGE PASS" if passed else "LEAKAGE FAIL")
    leave(0 if passed else 1)

# Report the reference and the reduction at each corner
reference_counts, reference_totals = layout_leakage("reference", arguments.reference_def, masters, corners)
reference_shares, reference_corner_totals = print_table(reference_counts, reference_totals)
say(f"{'':14} {'reference':>10} {'layout':>10} {'reduction %':>11}")
for flavour in ("SLVT", "RVT"):
    say(f"{flavour + ' count %':14} {reference_shares[flavour]:10.2f} {shares[flavour]:10.2f}")
reductions = {}
for corner in corners:
    before = reference_corner_totals[corner]
    after = corner_totals[corner]
    reductions[corner] = 100.0 * (before - after) / before
    say(f"{corner + ' uW':14} {before:10.3f} {after:10.3f} {reductions[corner]:11.2f}")

# Judge the reduction at each corner
if arguments.min_reduction is None:
    say("LEAKAGE PASS" if passed else "LEAKAGE FAIL")
    leave(0 if passed else 1)
for corner, reduction in reductions.items():
    corner_passed = reduction >= arguments.min_reduction
    passed = passed and corner_passed
    say(f"{corner} leakage {reduction:.2f}% below the reference, limit at least {arguments.min_reduction:g}%: "
        f"{'PASS' if corner_passed else 'FAIL'}")
if passed:
    say("LEAKAGE PASS")
    leave(0)
say("LEAKAGE FAIL")
leave(1)
