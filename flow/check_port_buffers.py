# NLF input port buffers

import argparse
import gzip
import math
import re
import sys


def fail(message):
    print(f"check_port_buffers: error: {message}")
    sys.exit(1)


# Read each cell's pins from the Liberty files and name the buffers and inverters
def read_single_stage_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*(cell|pin|pg_pin|bus)\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)", line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {})
                        pin = None
                    elif kind == "pin" and cell is not None:
                        pin = cell.setdefault(name, {})
                    else:
                        pin = None
                    continue
                if pin is None:
                    continue
                match = re.match(r"\s*(direction|function)\s*:\s*\"?([^\";]+)\"?\s*;", line)
                if match:
                    pin[match.group(1)] = match.group(2).strip()
    if not cells:
        fail("no cells in the Liberty files")
    kinds = {}
    for name, pins in cells.items():
        inputs = [pin for pin, fields in pins.items() if fields.get("direction") == "input"]
        outputs = [fields for fields in pins.values() if fields.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        function = re.sub(r"[\s()]", "", outputs[0].get("function", ""))
        if function == inputs[0]:
            kinds[name] = "buffer"
        elif function == "!" + inputs[0]:
            kinds[name] = "inverter"
    return kinds


# Split a DEF section into its statements, each a list of words
def statements(lines):
    pending = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        pending.extend(words)
        if pending[-1] == ";":
            yield pending
            pending = []
    if pending:
        fail(f"unterminated statement: {' '.join(pending[:8])}")


def read_def(path):
    sections = {"COMPONENTS": [], "PINS": [], "NETS": []}
    units = None
    current = None
    try:
        with open(path) as def_file:
            for line in def_file:
                if current is None:
                    match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                    if match:
                        units = int(match.group(1))
                    words = line.split()
                    if words and words[0] in sections:
                        current = words[0]
                    continue
                if line.startswith(f"END {current}"):
                    current = None
                    continue
                sections[current].append(line)
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    if units is None:
        fail(f"{path} has no UNITS")
    for name, lines in sections.items():
        if not lines:
            fail(f"{path} has no {name} section")

    components = {}
    for words in statements(sections["COMPONENTS"]):
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component: {' '.join(words[:8])}")
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                location = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        components[words[1]] = {"master": words[2], "location": location}

    pins = {}
    for words in statements(sections["PINS"]):
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed pin: {' '.join(words[:8])}")
        fields = {"direction": None, "location": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                fields["direction"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                fields["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        pins[words[1]] = fields

    nets = {}
    for words in statements(sections["NETS"]):
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed net: {' '.join(words[:8])}")
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                fail(f"unparsed connection of net {words[1]}")
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections
    return components, pins, nets


# Read the clock ports from the SDC's create_clock lines
def read_clock_ports(path):
    ports = set()
    with open(path) as sdc:
        for line in sdc:
            if re.match(r"\s*create_clock\b", line):
                match = re.search(r"\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
                if not match:
                    fail(f"unparsed create_clock line: {line.strip()}")
                ports.update(match.group(1).split())
    if not ports:
        fail(f"{path} creates no clock on a port")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Fail for any data input port without a single buffer beside its pin")
    parser.add_argument("def_file")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--distance", type=float, required=True, help="largest pin to buffer distance in um")
    args = parser.parse_args()

    kinds = read_single_stage_cells(args.lib)
    clocks = read_clock_ports(args.sdc)
    components, pins, nets = read_def(args.def_file)
    print(f"check_port_buffers: {args.def_file}: {len(components)} components, {len(pins)} pins, {len(nets)} nets")

    inputs = sorted(name for name, fields in pins.items() if fields["direction"] == "INPUT")
    missing_clocks = sorted(clocks - set(inputs))
    if missing_clocks:
        fail(f"clock ports not among the DEF's inputs: {' '.join(missing_clocks)}")
    failures = 0
    passes = 0
    for name in inputs:
        if name not in nets:
            fail(f"input {name} has no net")
        if pins[name]["location"] is None:
            fail(f"input {name} is not placed")
        loads = [(instance, pin) for instance, pin in nets[name] if instance != "PIN"]
        loads += [("PIN", pin) for instance, pin in nets[name] if instance == "PIN" and pin != name]
        if name in clocks:
            print(f"check_port_buffers: clock {name} drives {len(loads)} pins, left to the clock tree")
            continue
        problem = None
        if len(loads) != 1:
            problem = f"drives {len(loads)} pins"
        elif loads[0][0] == "PIN":
            problem = f"drives the port {loads[0][1]} directly"
        else:
            instance = loads[0][0]
            if instance not in components:
                fail(f"input {name} drives {instance}, which is no component")
            master = components[instance]["master"]
            if master not in kinds:
                problem = f"drives {instance} ({master}), which is no buffer or inverter"
            elif components[instance]["location"] is None:
                fail(f"{instance} on input {name} is not placed")
            else:
                pin_x, pin_y = pins[name]["location"]
                cell_x, cell_y = components[instance]["location"]
                distance = math.hypot(cell_x - pin_x, cell_y - pin_y)
                if distance > args.distance:
                    problem = f"drives {instance} ({master}) {distance:.1f} um from its pin, over {args.distance:g}"
        if problem:
            failures += 1
            print(f"check_port_buffers: FAIL {name} {problem}")
        else:
            passes += 1
    print(f"check_port_buffers: {passes} data inputs buffered beside their pins, {failures} not, "
          f"{len(clocks)} clock inputs left out")
    if failures or not passes:
        print("check_port_buffers: FAIL")
        sys.exit(1)
    print("check_port_buffers: PASS")


if __name__ == "__main__":
    main()
