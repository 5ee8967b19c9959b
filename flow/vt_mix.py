#!/usr/bin/env python3
# NLF Vt mix

import argparse
import re
import sys

from layout_cells import read_components, read_lef

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP", "BLOCK"}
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
    say(f"vt_mix: {message}")
    say("VT MIX FAIL")
    leave(2)


parser = argparse.ArgumentParser(description="Vt shares of the standard cells in a routed DEF")
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
parser.add_argument("--slvt-max", type=float, default=28.0, help="largest SLVT share by count, percent")
parser.add_argument("--rvt-min", type=float, default=35.0, help="smallest RVT share by count, percent")
parser.add_argument("--report", help="file that receives a copy of the output")
arguments = parser.parse_args()

# Read the cell views
masters = {}
for path in arguments.lef:
    try:
        read_lef(path, masters)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
say(f"vt_mix: {len(masters)} masters from {len(arguments.lef)} LEF files")

# Read the placed instances
try:
    components = read_components(arguments.def_file)
except ValueError as error:
    fail(str(error))
except OSError as error:
    fail(f"cannot read {arguments.def_file}: {error}")
say(f"vt_mix: {len(components)} components in {arguments.def_file}")

# Sort standard cells by flavour
counts = {flavour: 0 for flavour in FLAVOURS.values()}
areas = {flavour: 0.0 for flavour in FLAVOURS.values()}
skipped = {}
for master in components:
    view = masters.get(master)
    if view is None or view["class"] is None or view["area"] is None:
        fail(f"no LEF view with CLASS and SIZE for {master}")
    if view["class"] in SKIPPED_CLASSES:
        skipped[view["class"]] = skipped.get(view["class"], 0) + 1
        continue
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        fail(f"no Vt flavour in the name of standard cell {master}")
    flavour = FLAVOURS[match.group(1)]
    counts[flavour] += 1
    areas[flavour] += view["area"]

total_count = sum(counts.values())
total_area = sum(areas.values())
if total_count == 0:
    fail("no standard cells counted")
say("vt_mix: left out " + ", ".join(f"{count} {name}" for name, count in sorted(skipped.items())))

# Report the shares
say(f"{'Vt':6} {'cells':>8} {'count %':>8} {'area um2':>10} {'area %':>7}")
shares = {}
for flavour in FLAVOURS.values():
    shares[flavour] = 100.0 * counts[flavour] / total_count
    say(f"{flavour:6} {counts[flavour]:8d} {shares[flavour]:8.2f} {areas[flavour]:10.1f} "
        f"{100.0 * areas[flavour] / total_area:7.2f}")
say(f"{'all':6} {total_count:8d} {100.0:8.2f} {total_area:10.1f} {100.0:7.2f}")

# Judge the count shares
slvt_ok = shares["SLVT"] <= arguments.slvt_max
rvt_ok = shares["RVT"] >= arguments.rvt_min
say(f"SLVT {shares['SLVT']:.2f}% of cells, limit at most {arguments.slvt_max:g}%: {'PASS' if slvt_ok else 'FAIL'}")
say(f"RVT {shares['RVT']:.2f}% of cells, limit at least {arguments.rvt_min:g}%: {'PASS' if rvt_ok else 'FAIL'}")
if slvt_ok and rvt_ok:
    say("VT MIX PASS")
    leave(0)
say("VT MIX FAIL")
leave(1)
