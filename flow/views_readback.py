#!/usr/bin/env python3
"""NLF view read-back"""

import argparse
import concurrent.futures
import math
import os
import re
import shlex
import subprocess
import sys

CLOCKS = {"core_clk", "cfg_clk"}
SUPPLY_LAYERS = {"M8", "M9"}

# Read-backs: the sessions of each, and which slacks are compared with which
# Both modes are read back as their SDCs hold scan_en, with the clock gates of the kit's Liberty open as sign-off
# reads them (views_liberty.tcl). The shift view takes the arcs of scan_en from a model with scan_en free, so they
# are read back apart, with scan_en free on both sides.
READBACKS = {
    "func": {"title": "functional mode", "roles": ("flat", "handoff", "view"),
             "compare": (("handoff", "flat"), ("view", "flat"))},
    "shift": {"title": "shift mode", "roles": ("flat", "handoff", "view"),
              "compare": (("handoff", "flat"), ("view", "flat"))},
    "shift_scan_en": {"title": "shift mode with scan_en free", "roles": ("handoff", "view"),
                      "compare": (("view", "handoff"),), "only": {"scan_en"}},
}
ROLE_TITLES = {"flat": "flat layout under the project SDC", "handoff": "flat layout under the hand-off SDC"}

# Ports that each read-back leaves out of the comparison, and shows apart
# scan_en is held by case analysis in both modes, so it has no arc there. The ports under a bound that ignores clock
# latency are judged on their own, from the bounds of the hand-off SDC.
LEFT_OUT = {"func": {"scan_en"}, "shift": {"scan_en"}, "shift_scan_en": set()}
CLOCK_BOUND = re.compile(r"^set_max_delay\s+-ignore_clock_latency\s.*$", re.MULTILINE)
PORT = re.compile(r"\[get_ports\s+(?:\{([^}]+)\}|([^\s\]]+))\]")
SCAN_EN_CASE = re.compile(r"^set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]\s*$", re.MULTILINE)


def rtl_ports(path):
    with open(path) as file:
        text = file.read()
    header = text[text.index("module nlf"):text.index(");")]
    ports = {}
    for direction, high, low, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        sys.exit("views_readback: no ports found in the RTL")
    return ports


def write_wrapper(path, ports, cell):
    buses = {}
    for name, direction in ports.items():
        base, _, bit = name.partition("[")
        entry = buses.setdefault(base, [direction, []])
        if bit:
            entry[1].append(int(bit.rstrip("]")))
    lines = [f"module nlf_top ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines += [f"  {cell} u_nlf ({connections});", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def run(command, environment, log):
    print(f"views_readback: {environment['READBACK_ROLE']} in {environment['READBACK_MODE']} at "
          f"{environment['READBACK_CORNER']}", flush=True)
    with open(log, "w") as out:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode:
        with open(log) as out:
            tail = out.readlines()[-20:]
        sys.exit(f"views_readback: {log} ended with {result.returncode}\n{''.join(tail)}")


def number(word):
    value = float(word)
    return None if math.isinf(value) or abs(value) > 1e20 else value


def read_slacks(path, ports):
    if not os.path.isfile(path):
        sys.exit(f"views_readback: no slack report {path}")
    slacks = {}
    with open(path) as file:
        for line in file:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            if len(words) != 4:
                sys.exit(f"views_readback: unparsed slack line in {path}: {line.strip()}")
            name, direction, setup, hold = (word.strip("{}") for word in words)
            slacks[name] = (direction, number(setup), number(hold))
    if set(slacks) != set(ports):
        missing = sorted(set(ports) - set(slacks))
        extra = sorted(set(slacks) - set(ports))
        sys.exit(f"views_readback: {path} does not list the RTL ports (missing {missing[:5]}, extra {extra[:5]})")
    return slacks


def free_scan_en(source, target):
    with open(source) as file:
        text = file.read()
    text, count = SCAN_EN_CASE.subn("", text)
    if count != 1:
        sys.exit(f"views_readback: {source} holds {count} case analysis lines on scan_en, expected 1")
    with open(target, "w") as file:
        file.write(text)


def port_bounds(path):
    with open(path) as file:
        names = sorted({name for line in CLOCK_BOUND.findall(file.read()) for name in map("".join, PORT.findall(line))})
    if not names:
        sys.exit(f"views_readback: {path} bounds no port, where the resets have a bound each")
    return names


def read_bounds(path, names):
    if not os.path.isfile(path):
        sys.exit(f"views_readback: no bound report {path}")
    bounds = {}
    with open(path) as file:
        for line in file:
            words = [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]
            if len(words) != 3 or words[1] not in ("bound", "clocks", "untimed"):
                sys.exit(f"views_readback: unparsed bound line in {path}: {line.strip()}")
            bounds[words[0]] = (words[1], number(words[2]))
    if set(bounds) != set(names):
        sys.exit(f"views_readback: {path} lists {sorted(bounds)}, not the bounded ports {names}")
    return bounds


def edge(box, width, height):
    x0, y0, x1, y1 = box
    sides = [side for side, touches in
             (("W", x0 <= 0.001), ("E", x1 >= width - 0.001), ("S", y0 <= 0.001), ("N", y1 >= height - 0.001))
             if touches]
    return "".join(sides) or "inside"


def check_pins(path, ports):
    faults = []
    pins = {}
    with open(path) as file:
        size = file.readline().split()
        width, height = float(size[1]), float(size[2])
        for line in file:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            name, signal, direction, layer = (word.strip("{}") for word in words[1:5])
            box = [float(word) for word in words[5:9]]
            pins.setdefault(name, []).append((signal, direction, layer, edge(box, width, height)))

    signals = {name: shapes for name, shapes in pins.items() if shapes[0][0] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        faults.append(f"RTL port {name} has no pin in the abstract")
    for name in sorted(set(signals) - set(ports)):
        faults.append(f"abstract pin {name} is no RTL port")
    for name in sorted(set(ports) & set(signals)):
        direction = signals[name][0][1].lower()
        if direction != ports[name]:
            faults.append(f"pin {name} is {direction} in the abstract and {ports[name]} in the RTL")
        if any(shape[3] == "inside" for shape in signals[name]):
            faults.append(f"pin {name} does not reach an edge")

    placement = {}
    for name, shapes in signals.items():
        for _, _, layer, side in shapes:
            placement[(layer, side)] = placement.get((layer, side), 0) + 1
    supplies = {}
    for name in ("VDD", "VSS"):
        layers = sorted({shape[2] for shape in pins.get(name, [])})
        supplies[name] = layers
        if not SUPPLY_LAYERS <= set(layers):
            faults.append(f"supply pin {name} is on {layers or 'no layer'}, not on both M8 and M9")
    return width, height, len(signals), placement, supplies, faults


def worst(slacks, names, column):
    values = [(slacks[name][column], name) for name in names if slacks[name][column] is not None]
    return min(values) if values else (None, None)


def compare(flat, view, corner, ports):
    rows = []
    differences = []
    for direction in ("input", "output"):
        names = sorted(name for name in ports if flat[name][0] == direction)
        if not names:
            continue
        for column, check in ((1, "setup"), (2, "hold")):
            flat_worst, flat_port = worst(flat, names, column)
            view_worst, view_port = worst(view, names, column)
            largest, largest_port = 0.0, None
            for name in names:
                a, b = flat[name][column], view[name][column]
                if (a is None) != (b is None):
                    differences.append(f"{corner} {check} {name}: timed in one run only (flat {a}, view {b})")
                    continue
                if a is not None and abs(b - a) > abs(largest):
                    largest, largest_port = b - a, name
            rows.append((corner, direction, check, flat_worst, flat_port, view_worst, view_port, largest, largest_port))
    return rows, differences


def figure(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="project SDC of the functional mode")
    parser.add_argument("--shift-sdc", required=True, help="project SDC of the shift mode")
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--model-derate", choices=("sdc", "none"), default="sdc",
                        help="derate the model's arcs as the SDC derates every cell (sdc), or not at all (none)")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest slack difference of a port, ps")
    parser.add_argument("--cell", default="nlf", help="cell of the views, and stem of their file names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    ports = rtl_ports(args.rtl)
    wrapper = os.path.join(args.out, "nlf_top.v")
    write_wrapper(wrapper, ports, args.cell)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_readback.tcl")
    command = shlex.split(args.openroad) + [script]

    # Constraints, view and bounded ports of each read-back at each corner
    plans = []
    for corner, libs in args.libs:
        func_handoff = os.path.join(args.views, "sdc", f"{args.cell}_func_{corner}.sdc")
        shift_handoff = os.path.join(args.views, "sdc", f"{args.cell}_shift_{corner}.sdc")
        for path in (func_handoff, shift_handoff):
            if not os.path.isfile(path):
                sys.exit(f"views_readback: no hand-off SDC {path}, run make views_sdc")
        free_handoff = os.path.join(args.out, f"nlf_shift_scan_en_{corner}.sdc")
        free_scan_en(shift_handoff, free_handoff)
        plans += [("func", corner, libs, args.sdc, func_handoff, f"{args.cell}_{corner}.lib", port_bounds(func_handoff)),
                  ("shift", corner, libs, args.shift_sdc, shift_handoff, f"{args.cell}_shift_{corner}.lib",
                   port_bounds(shift_handoff)),
                  ("shift_scan_en", corner, libs, None, free_handoff, f"{args.cell}_shift_{corner}.lib",
                   port_bounds(free_handoff))]

    # Time the flat layout and the views
    jobs = []
    liberty = os.path.join(args.out, "liberty")
    for mode, corner, libs, project, handoff, view, bounded in plans:
        name = f"{mode}_{corner}"
        common = {"READBACK_CORNER": corner, "READBACK_LIBS": libs, "READBACK_MODE": mode,
                  "READBACK_LIBERTY": liberty, "READBACK_BOUNDED": " ".join(bounded)}
        roles = READBACKS[mode]["roles"]
        for role, sdc in (("flat", project), ("handoff", handoff)):
            if role in roles:
                jobs.append((dict(common, READBACK_ROLE=role, READBACK_LEFS=args.lefs, FINAL_DEF=args.def_file,
                                  FINAL_SPEF=args.spef, READBACK_SDC=sdc,
                                  READBACK_SLACKS=os.path.join(args.out, f"{role}_{name}.slacks"),
                                  READBACK_BOUNDS=os.path.join(args.out, f"{role}_{name}.bounds")),
                             os.path.join(args.out, f"{role}_{name}.log")))
        if "view" in roles:
            view_lib = os.path.join(args.views, view)
            if not os.path.isfile(view_lib):
                sys.exit(f"views_readback: no timing view {view_lib}, run make views_timing")
            jobs.append((dict(common, READBACK_ROLE="view", READBACK_TECH_LEF=args.tech_lef,
                              READBACK_VIEW_LEF=os.path.join(args.views, f"{args.cell}.lef"), READBACK_VIEW_LIB=view_lib,
                              READBACK_WRAPPER=wrapper, READBACK_CELL=args.cell, READBACK_MODEL_DERATE=args.model_derate,
                              READBACK_SDC=handoff, READBACK_PINS=os.path.join(args.out, f"pins_{name}.txt"),
                              READBACK_SLACKS=os.path.join(args.out, f"view_{name}.slacks"),
                              READBACK_BOUNDS=os.path.join(args.out, f"view_{name}.bounds")),
                         os.path.join(args.out, f"view_{name}.log")))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in [pool.submit(run, command, environment, log) for environment, log in jobs]:
            future.result()

    # Check the abstract's pins against the RTL
    width, height, count, placement, supplies, faults = check_pins(
        os.path.join(args.out, f"pins_func_{args.libs[0][0]}.txt"), ports)
    lines = [f"Abstract: {width} x {height} um, {count} signal pins for {len(ports)} RTL port bits"]
    lines += [f"  {layer} {side}: {number} pins" for (layer, side), number in sorted(placement.items())]
    lines += [f"  {name} on {', '.join(layers)}" for name, layers in supplies.items()]

    # Compare the port slacks of each read-back
    slacks = {}
    bounds = {}
    bounded = {}
    for mode, corner, *_, names in plans:
        bounded[mode, corner] = names
        for role in READBACKS[mode]["roles"]:
            stem = os.path.join(args.out, f"{role}_{mode}_{corner}")
            slacks[role, mode, corner] = read_slacks(f"{stem}.slacks", ports)
            bounds[role, mode, corner] = read_bounds(f"{stem}.bounds", names)
    corners = [corner for corner, _ in args.libs]
    for mode, readback in READBACKS.items():
        for other, reference in readback["compare"]:
            title = ROLE_TITLES.get(other, f"views, model derate {args.model_derate}")
            lines.append("")
            lines.append(f"Port slack (ps) in the {readback['title']}, {ROLE_TITLES[reference]} against the {title}")
            lines.append(f"{'corner':6} {'ports':6} {'check':5} {reference:>8} {other:>8} {'diff':>6}  "
                         f"largest port difference")
            for corner in corners:
                names = readback.get("only") or set(ports) - CLOCKS - LEFT_OUT[mode] - set(bounded[mode, corner])
                rows, differences = compare(slacks[reference, mode, corner], slacks[other, mode, corner], corner,
                                            names)
                faults += [f"{mode} {other} {difference}" for difference in differences]
                for corner_name, direction, check, flat_worst, _, view_worst, _, largest, largest_port in rows:
                    gap = None if flat_worst is None or view_worst is None else view_worst - flat_worst
                    lines.append(f"{corner_name:6} {direction:6} {check:5} {figure(flat_worst):>8} "
                                 f"{figure(view_worst):>8} {figure(gap):>6}  {largest:+.1f} at {largest_port}")
                    if abs(largest) > args.tolerance:
                        faults.append(f"{mode} {other} {corner_name} {direction} {check}: {largest_port} differs by "
                                      f"{largest:+.1f} ps")

    # Judge the ports under a bound that ignores clock latency, which must be timed by that bound in every session
    lines.append("")
    lines.append("Ports under a bound that ignores clock latency (ps): what times the worst setup path in the "
                 "reference and the other, their slacks, and the difference")
    for mode, readback in READBACKS.items():
        if "only" in readback:
            continue
        for other, reference in readback["compare"]:
            for corner in corners:
                for name in bounded[mode, corner]:
                    (first_kind, first), (second_kind, second) = (bounds[reference, mode, corner][name],
                                                                  bounds[other, mode, corner][name])
                    lines.append(f"{mode:13} {other:7} {corner:6} {name:14} {first_kind:7} {second_kind:7} "
                                 f"{figure(first):>9} {figure(second):>9} "
                                 f"{figure(None if first is None or second is None else second - first):>6}")
                    if "bound" != first_kind or "bound" != second_kind:
                        faults.append(f"{mode} {other} {corner} {name}: timed by {first_kind} in the {reference} "
                                      f"and by {second_kind} in the {other}, not by its bound")
                    elif first is None or second is None:
                        faults.append(f"{mode} {other} {corner} {name}: bound without slack ({first}, {second})")
                    elif abs(second - first) > args.tolerance:
                        faults.append(f"{mode} {other} {corner} {name}: bound differs by {second - first:+.1f} ps")

    # Show the ports left out above
    lines.append("")
    lines.append("Ports left out (ps): setup and hold slack of the reference, then the other's")
    for mode, readback in READBACKS.items():
        for other, reference in readback["compare"]:
            for corner in corners:
                first, second = slacks[reference, mode, corner], slacks[other, mode, corner]
                for name in sorted(LEFT_OUT[mode]):
                    lines.append(f"{mode:13} {other:7} {corner:6} {name:14} {figure(first[name][1]):>8} "
                                 f"{figure(first[name][2]):>8}   {figure(second[name][1]):>8} "
                                 f"{figure(second[name][2]):>8}")

    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults] or ["PASS views agree with the flat layout"]
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, f"readback_{args.model_derate}.rpt"), "w") as file:
        file.write(report)
    print(report, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
