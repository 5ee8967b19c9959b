#!/usr/bin/env python3
"""NLF hand-off constraints"""

import argparse
import os
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")
PORT = re.compile(r"\[get_ports \{([^}]+)\}\]$")
CLOCK_BOUND = re.compile(r"^set_max_delay -ignore_clock_latency -from \[get_clocks \{([^}]+)\}\] "
                         r"-to \[get_clocks \{([^}]+)\}\] (-?[0-9.]+)$")


def read_references(path):
    arrivals = {}
    with open(path) as file:
        for line in file:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            if len(words) != 4:
                sys.exit(f"views_sdc: unparsed reference line: {line.strip()}")
            name, clock, early, late = (word.strip("{}") for word in words)
            arrivals[name] = (clock, float(early), float(late))
    return arrivals


def read_bounds(path):
    bounds = {}
    try:
        file = open(path)
    except OSError as error:
        sys.exit(f"views_sdc: no list of ports under the crossing bounds: {error}")
    with file:
        for line in file:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            if len(words) != 3:
                sys.exit(f"views_sdc: unparsed bound line: {line.strip()}")
            port, start, end = (word.strip("{}") for word in words)
            bounds.setdefault((start, end), []).append(port)
    return bounds


def commands(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = re.sub(r"\s+", " ", line).strip()
        if line and not line.startswith("#"):
            yield line


def resolve(line, arrivals):
    found = REFERENCE.search(line)
    if not found:
        return line, None
    match = DELAY.match(line)
    if not match:
        sys.exit(f"views_sdc: reference pin outside a port delay: {line}")
    command, value, rest = match.groups()
    if found.group(1) not in arrivals:
        sys.exit(f"views_sdc: no arrival recorded at {found.group(1)}")
    clock, early, late = arrivals[found.group(1)]
    if f"[get_clocks {{{clock}}}]" not in rest:
        sys.exit(f"views_sdc: {found.group(1)} is clocked by {clock}, not by the delay's clock: {line}")
    if " -max " in f" {rest} ":
        arrival = late
    elif " -min " in f" {rest} ":
        arrival = early
    else:
        sys.exit(f"views_sdc: port delay without -min or -max: {line}")

    # An input is launched that much later, and an output captured that much later
    delay = float(value) + arrival if command == "set_input_delay" else float(value) - arrival
    rest = REFERENCE.sub("", rest)
    return f"{command} {delay:.4f} {rest}", found.group(1)


def port_bounds(line, bounds, resolved):
    """Bounds of their own for the ports under a crossing bound that ignores clock latency"""
    match = CLOCK_BOUND.match(line)
    if not match:
        if "-ignore_clock_latency" in line and any(f"[get_ports {{{port}}}]" in line for _, port in resolved):
            sys.exit(f"views_sdc: a bound that ignores clock latency names a port with a reference pin: {line}")
        if line.startswith("set_min_delay") and "-ignore_clock_latency" in line:
            sys.exit(f"views_sdc: no rule for a lower bound that ignores clock latency: {line}")
        return []
    start, end, value = match.group(1), match.group(2), float(match.group(3))
    lines = []
    for port in sorted(bounds.pop((start, end), [])):
        # An output is captured that much later, and an input launched that much later
        if ("set_output_delay", port) in resolved:
            clock, late = resolved[("set_output_delay", port)]
            expected, ends, bound = end, f"-from [get_clocks {{{start}}}] -to [get_ports {{{port}}}]", value - late
        elif ("set_input_delay", port) in resolved:
            clock, late = resolved[("set_input_delay", port)]
            expected, ends, bound = start, f"-from [get_ports {{{port}}}] -to [get_clocks {{{end}}}]", value + late
        else:
            sys.exit(f"views_sdc: {port} is under the {start} to {end} bound but has no resolved -max delay")
        if clock != expected:
            sys.exit(f"views_sdc: {port} is under the {start} to {end} bound but its delay is against {clock}")
        lines.append(f"set_max_delay -ignore_clock_latency {ends} {bound:.4f}")
    if lines:
        lines.insert(0, "# The bound above ignores clock latency, so it also drops the reference arrival that the port delays"
                        " hold.\n# Each port on a path under it gets a bound of its own, corrected by that arrival.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("resolved", help="SDC written in a session of one mode and corner")
    parser.add_argument("references", help="reference pins with their clock and early and late arrival")
    parser.add_argument("--source", required=True, help="project SDC of the mode")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--design", required=True, help="cell name of the hand-off views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arrivals = read_references(args.references)
    bounds = read_bounds(os.path.splitext(args.references)[0] + ".bounds")
    lines = []
    used = set()
    resolved = {}
    for line in commands(args.resolved):
        line, pin = resolve(line, arrivals)
        lines.append(line)
        if pin:
            used.add(pin)
            if " -max " in line:
                clock, _, late = arrivals[pin]
                port = PORT.search(line)
                if not port:
                    sys.exit(f"views_sdc: no single port in the delay: {line}")
                resolved[(line.split()[0], port.group(1))] = (clock, late)
    if not used:
        sys.exit("views_sdc: no port delay with a reference pin, so nothing was resolved")

    # Name the views' cell as the current design
    designs = [index for index, line in enumerate(lines) if line.split()[0] == "current_design"]
    if len(designs) != 1:
        sys.exit(f"views_sdc: {len(designs)} current_design lines in {args.resolved}, not one")
    lines[designs[0]] = f"current_design {args.design}"

    # Keep the crossing bounds on the ports that the reference arrival moved
    lines = [added for line in lines for added in [line] + port_bounds(line, bounds, resolved)]
    if bounds:
        sys.exit(f"views_sdc: no crossing bound in the SDC for {sorted(bounds)}")

    # Sort the library cell derates, which the writer gives in no fixed order
    places = [index for index, line in enumerate(lines)
              if line.startswith("set_timing_derate") and "get_lib_cells" in line]
    for index, line in zip(places, sorted(lines[index] for index in places)):
        lines[index] = line

    with open(args.out, "w") as out:
        out.write(f"# Generated by 'make views' from {args.source} at {args.corner} (flow/views_sdc.py); do not edit.\n")
        out.write("# Port delays count from the clock edge at the block's clock port. Each already holds the clock\n")
        out.write(f"# arrival at {args.corner} of the register that the project SDC took as reference, late for -max\n")
        out.write("# and early for -min, so the file is only valid at this corner.\n")
        for pin in sorted(used):
            clock, early, late = arrivals[pin]
            out.write(f"# {clock}: {pin}, early {early:.4f}, late {late:.4f}\n")
        out.write("\n".join(lines) + "\n")
    print(f"views_sdc: {args.out} with {len(used)} reference pins resolved")


if __name__ == "__main__":
    main()
