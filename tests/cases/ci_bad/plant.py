#!/usr/bin/env python3
# CI bad inputs

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
REPORTS = "reports/asap7/nlf/base"

# The macro that the macro and supply cases disturb, and its left-hand twin
MACRO = r"u_loader.u_row_store.g_macro\[1\].u_sram.u_macro"
TWIN = r"u_loader.u_row_store.g_macro\[0\].u_sram.u_macro"


def edit_text(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"plant: '{old}' is not in {path} exactly once")
    path.write_text(text.replace(old, new))
    print(f"plant: {path.name}: '{old}' -> '{new}'")


def component_position(lines, name):
    pattern = re.compile(r"^\s+- " + re.escape(name) + r" \S+ \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            return number, int(match.group(2)), int(match.group(3))
    sys.exit(f"plant: component {name} not found")


def macro_overlap(def_path):
    """Move the right-hand row-store macro half-way onto its left-hand twin."""
    lines = def_path.read_text().splitlines(keepends=True)
    twin_line, twin_x, twin_y = component_position(lines, TWIN)
    line_number, x, y = component_position(lines, MACRO)
    new_x = twin_x + 8640
    lines[line_number] = lines[line_number].replace(f"( {x} {y} )", f"( {new_x} {twin_y} )")
    def_path.write_text("".join(lines))
    print(f"plant: {def_path.name}: {MACRO} moved from ({x} {y}) to ({new_x} {twin_y}), onto {TWIN}")


def supply_open(def_path):
    """Take one macro's VDD pin off the VDD net, by spelling out the net's connections without it."""
    text = def_path.read_text()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    names = re.findall(r"^\s+- (\S+) ", components, re.M)
    if MACRO not in names:
        sys.exit(f"plant: component {MACRO} not found")
    connections = "\n      ".join(f"( {name} VDD )" for name in names if name != MACRO)
    old = "- VDD ( PIN VDD ) ( * VDD )"
    if text.count(old) != 1:
        sys.exit(f"plant: '{old}' is not in {def_path} exactly once")
    def_path.write_text(text.replace(old, "- VDD ( PIN VDD )\n      " + connections))
    print(f"plant: {def_path.name}: VDD lists {len(names) - 1} of {len(names)} components, not {MACRO}")


def signal_nets(lines):
    start = lines.index("END SPECIALNETS\n") + 1
    entry = None
    for number in range(start, len(lines)):
        line = lines[number]
        if line.startswith("    - "):
            entry = number
        if entry is not None and line.rstrip().endswith(";"):
            yield entry, number
            entry = None


def unrouted_net(def_path):
    """Remove every wire and via of the first routed signal net with three or more pins."""
    lines = def_path.read_text().splitlines(keepends=True)
    for first, last in signal_nets(lines):
        head = lines[first]
        if "+ USE SIGNAL" in head and head.count("(") >= 3 and last > first + 1:
            name = head.split()[1]
            del lines[first + 1:last + 1]
            lines[first] = head.rstrip("\n") + " ;\n"
            def_path.write_text("".join(lines))
            print(f"plant: {def_path.name}: net {name} lost its {last - first} lines of wires and vias")
            return
    sys.exit("plant: no routed signal net found")


def routing_short(def_path):
    """Copy a horizontal M2 wire of one signal net into the next one, so that the two nets short."""
    lines = def_path.read_text().splitlines(keepends=True)
    wire = re.compile(r"^\s+(?:\+ ROUTED|NEW) M2 \( (\d+) (\d+) \) \( (\d+) \* \)\s*;?\s*$")
    victim = None
    for first, last in signal_nets(lines):
        if "+ USE SIGNAL" not in lines[first]:
            continue
        if victim is None:
            victim = (first, last)
            continue
        for number in range(first, last + 1):
            match = wire.match(lines[number])
            if match and int(match.group(3)) - int(match.group(1)) >= 500:
                x1, y, x2 = match.group(1), match.group(2), match.group(3)
                victim_line = lines[victim[0] + 1]
                if "+ ROUTED" not in victim_line:
                    sys.exit("plant: the first signal net has no wires")
                donor = lines[first].split()[1]
                lines.insert(victim[0] + 2, f"      NEW M2 ( {x1} {y} ) ( {x2} * )\n")
                def_path.write_text("".join(lines))
                print(f"plant: {def_path.name}: net {lines[victim[0]].split()[1]} given the M2 wire "
                      f"({x1} {y}) to ({x2} {y}) of net {donor}")
                return
    sys.exit("plant: no M2 wire found")


def route_report(report_path):
    """Replace the router's report with one that holds a violation."""
    report_path.unlink()
    shutil.copyfile(HERE / "5_route_drc.rpt", report_path)
    print(f"plant: {report_path.name}: replaced by {HERE / '5_route_drc.rpt'}")


def tight_clock(copy):
    edit_text(copy / "constraints/nlf_func.sdc", "set core_period 709", "set core_period 660")


def unmatched_name(copy):
    edit_text(copy / "constraints/nlf_func.sdc",
              "set_false_path -hold -from [get_ports cfg_rst_n]", "set_false_path -hold -from [get_ports cfg_reset_n]")


def unconstrained_endpoint(copy):
    edit_text(copy / "constraints/nlf_func.sdc",
              "set csr_out [get_ports {csr_ack csr_rdata[*]}]", "set csr_out [get_ports {csr_rdata[*]}]")


# Each case: the CI step that must fail, the built file that it changes, and the change
CASES = {
    "unmatched_name": ("early", None, unmatched_name),
    "unconstrained_endpoint": ("early", None, unconstrained_endpoint),
    "macro_overlap_placed": ("floorplan", "nlf_placed.def", macro_overlap),
    "supply_open_placed": ("floorplan", "nlf_placed.def", supply_open),
    "macro_overlap": ("layout", "nlf_final.def", macro_overlap),
    "supply_open": ("layout", "nlf_final.def", supply_open),
    "unrouted_net": ("layout", "nlf_final.def", unrouted_net),
    "routing_short": ("layout", "nlf_final.def", routing_short),
    "route_report": ("route_drc", f"{REPORTS}/5_route_drc.rpt", route_report),
    "tight_clock": ("layout", None, tight_clock),
}


def mirror(source, target, keep):
    """Link every entry of source into target, but make real folders on the way to keep and copy keep itself."""
    target.mkdir(parents=True, exist_ok=True)
    for entry in source.iterdir():
        relative = entry.name
        if keep == relative:
            shutil.copyfile(entry, target / relative)
        elif keep and keep.startswith(relative + "/"):
            mirror(entry, target / relative, keep[len(relative) + 1:])
        else:
            os.symlink(entry.resolve(), target / relative)


def main():
    parser = argparse.ArgumentParser(description="Copy the project with one bad input for a CI step to fail on")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--build", default=str(PROJECT / "build/flow"), help="built flow folder to start from")
    parser.add_argument("--copy", help="folder of the copy (default build/ci_bad/CASE)")
    parser.add_argument("--step", action="store_true", help="print the CI step that must fail, and plant nothing")
    args = parser.parse_args()
    step, built_file, change = CASES[args.case]
    if args.step:
        print(step)
        return
    build = Path(args.build).resolve()
    copy = Path(args.copy or PROJECT / "build/ci_bad" / args.case).resolve()

    # Copy the tracked files with their times, so that make finds the built files up to date
    if copy.exists():
        shutil.rmtree(copy)
    tracked = subprocess.run(["git", "ls-files", "-z"], cwd=PROJECT, check=True, capture_output=True).stdout
    for name in tracked.decode().split("\0"):
        if not name or name == "build":
            continue
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(PROJECT / name, copy / name)
    print(f"plant: copied the project to {copy}")

    # Give the copy the shared lock beside it, as the project has
    shared = PROJECT.parent / "shared"
    beside = copy.parent / "shared"
    if shared.is_dir() and not beside.exists():
        beside.symlink_to(shared)

    # Link the built files, with a real copy of the one that the case changes
    mirror(build, copy / "build/flow", built_file)
    print(f"plant: linked {build} as {copy / 'build/flow'}")
    if built_file:
        change(copy / "build/flow" / built_file)
    else:
        change(copy)
    print(f"plant: now run, from {copy}: bash tests/ci.sh {step}")


if __name__ == "__main__":
    main()
