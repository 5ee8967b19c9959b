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
RESETS = {"core_rst_n", "cfg_rst_n"}
CONSTANT = {"scan_en"}
# Paths under set_max_delay -ignore_clock_latency, whose latency the model's arcs hold
UNLATENCIED = {"scan_out[15]"}
SUPPLY_LAYERS = {"M8", "M9"}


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


def write_wrapper(path, ports):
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
    lines += [f"  nlf u_nlf ({connections});", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def run(command, environment, log):
    print(f"views_readback: {environment['READBACK_ROLE']} at {environment['READBACK_CORNER']}", flush=True)
    with open(log, "w") as out:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode:
        with open(log) as out:
            tail = out.readlines()[-20:]
        sys.exit(f"views_readback: {log} ended with {result.returncode}\n{''.join(tail)}")


def number(word):
    value = float(word)
    return None if math.isinf(value) or abs(value) > 1e20 else value


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            if len(words) != 4:
                sys.exit(f"views_readback: unparsed slack line in {path}: {line.strip()}")
            name, direction, setup, hold = (word.strip("{}") for word in words)
            slacks[name] = (direction, number(setup), number(hold))
    return slacks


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


def compare(flat, view, corner):
    rows = []
    differences = []
    for direction in ("input", "output"):
        names = sorted(name for name, entry in flat.items()
                       if entry[0] == direction and name not in CLOCKS | RESETS | CONSTANT | UNLATENCIED)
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
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--model-derate", choices=("sdc", "none"), default="sdc",
                        help="derate the model's arcs as the SDC derates every cell (sdc), or not at all (none)")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest slack difference of a port, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    ports = rtl_ports(args.rtl)
    wrapper = os.path.join(args.out, "nlf_top.v")
    write_wrapper(wrapper, ports)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_readback.tcl")
    command = shlex.split(args.openroad) + [script]

    # Time the flat layout and the views at each corner
    jobs = []
    for corner, libs in args.libs:
        common = {"READBACK_CORNER": corner, "READBACK_LIBS": libs}
        jobs.append((dict(common, READBACK_ROLE="flat", READBACK_LEFS=args.lefs, FINAL_DEF=args.def_file,
                          FINAL_SPEF=args.spef, READBACK_SDC=args.sdc,
                          READBACK_SLACKS=os.path.join(args.out, f"flat_{corner}.slacks")),
                     os.path.join(args.out, f"flat_{corner}.log")))
        jobs.append((dict(common, READBACK_ROLE="handoff", READBACK_LEFS=args.lefs, FINAL_DEF=args.def_file,
                          FINAL_SPEF=args.spef, READBACK_SDC=os.path.join(args.views, "sdc", f"nlf_func_{corner}.sdc"),
                          READBACK_SLACKS=os.path.join(args.out, f"handoff_{corner}.slacks")),
                     os.path.join(args.out, f"handoff_{corner}.log")))
        jobs.append((dict(common, READBACK_ROLE="view", READBACK_TECH_LEF=args.tech_lef,
                          READBACK_VIEW_LEF=os.path.join(args.views, "nlf.lef"),
                          READBACK_VIEW_LIB=os.path.join(args.views, f"nlf_{corner}.lib"),
                          READBACK_WRAPPER=wrapper, READBACK_MODEL_DERATE=args.model_derate,
                          READBACK_SDC=os.path.join(args.views, "sdc", f"nlf_func_{corner}.sdc"),
                          READBACK_PINS=os.path.join(args.out, f"pins_{corner}.txt"),
                          READBACK_SLACKS=os.path.join(args.out, f"view_{corner}.slacks")),
                     os.path.join(args.out, f"view_{corner}.log")))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in [pool.submit(run, command, environment, log) for environment, log in jobs]:
            future.result()

    # Check the abstract's pins against the RTL
    width, height, count, placement, supplies, faults = check_pins(
        os.path.join(args.out, f"pins_{args.libs[0][0]}.txt"), ports)
    lines = [f"Abstract: {width} x {height} um, {count} signal pins for {len(ports)} RTL port bits"]
    lines += [f"  {layer} {side}: {number} pins" for (layer, side), number in sorted(placement.items())]
    lines += [f"  {name} on {', '.join(layers)}" for name, layers in supplies.items()]

    # Compare the port slacks: the flat layout under the hand-off SDC, then the views, against the project SDC
    for other, title in (("handoff", "flat layout under the hand-off SDC"),
                         ("view", f"views, model derate {args.model_derate}")):
        lines.append("")
        lines.append(f"Port slack (ps), flat layout under the project SDC against the {title}")
        lines.append(f"{'corner':6} {'ports':6} {'check':5} {'flat':>8} {other:>8} {'diff':>6}  largest port difference")
        for corner, _ in args.libs:
            flat = read_slacks(os.path.join(args.out, f"flat_{corner}.slacks"))
            view = read_slacks(os.path.join(args.out, f"{other}_{corner}.slacks"))
            rows, differences = compare(flat, view, corner)
            faults += differences
            for corner_name, direction, check, flat_worst, _, view_worst, _, largest, largest_port in rows:
                gap = None if flat_worst is None or view_worst is None else view_worst - flat_worst
                lines.append(f"{corner_name:6} {direction:6} {check:5} {figure(flat_worst):>8} {figure(view_worst):>8} "
                             f"{figure(gap):>6}  {largest:+.1f} at {largest_port}")
                if abs(largest) > args.tolerance:
                    faults.append(f"{other} {corner_name} {direction} {check}: {largest_port} differs by {largest:+.1f} ps")

    # Show the ports left out above
    lines.append("")
    lines.append("Ports left out (ps): flat setup and hold slack, then the views'")
    for corner, _ in args.libs:
        flat = read_slacks(os.path.join(args.out, f"flat_{corner}.slacks"))
        view = read_slacks(os.path.join(args.out, f"view_{corner}.slacks"))
        for name in sorted(RESETS | CONSTANT | UNLATENCIED):
            lines.append(f"{corner:6} {name:14} {figure(flat[name][1]):>8} {figure(flat[name][2]):>8}"
                         f"   {figure(view[name][1]):>8} {figure(view[name][2]):>8}")

    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults] or ["PASS views agree with the flat layout"]
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, f"readback_{args.model_derate}.rpt"), "w") as file:
        file.write(report)
    print(report, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
