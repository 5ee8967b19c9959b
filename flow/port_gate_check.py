#!/usr/bin/env python3
# NLF port to clock-gate enable check

import argparse
import collections
import gzip
import os
import re
import sys

group_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
attribute_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s*:\s*\"?([^\";]*)\"?\s*;")
sequential_groups = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


def fail(message):
    print(f"port_gate_check: {message}")
    print("PORT GATE CHECK FAIL")
    sys.exit(2)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.sequential = False
        self.enable_pins = set()
        self.test_pins = set()


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    pin = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            # Drop quoted text first, so that braces in strings are not counted
            bare = re.sub(r"\"[^\"]*\"", "\"\"", line)
            match = group_pattern.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 2:
                    pin = name
                elif kind in sequential_groups and cell is not None:
                    cell.sequential = True
                stack.append((kind, name))
            attribute = attribute_pattern.match(line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "clock_gating_integrated_cell":
                    cell.sequential = True
                elif pin is not None and key == "direction":
                    cell.directions[pin] = value
                elif pin is not None and key == "clock_gate_enable_pin" and value == "true":
                    cell.enable_pins.add(pin)
                elif pin is not None and key == "clock_gate_test_pin" and value == "true":
                    cell.test_pins.add(pin)

            # Open unnamed groups and close groups as their braces say
            for _ in range(bare.count("{") - (1 if match else 0)):
                stack.append(("", ""))
            for _ in range(bare.count("}")):
                if not stack:
                    fail(f"unbalanced braces in {path}")
                kind, _name = stack.pop()
                if kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                if kind == "cell":
                    cell = None
                    pin = None
    if stack:
        fail(f"unclosed group in {path}")


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unparsed concatenation: {expression[:80]}")
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression]


def read_netlist(path):
    ports = collections.OrderedDict()
    instances = []
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        fail(f"no module in {path}")
    if text.count("endmodule") != 1:
        fail(f"{path} holds {text.count('endmodule')} modules, the check reads a flat netlist")
    body = module.group(3)
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    declaration = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)")
    for statement in statements:
        match = declaration.match(statement)
        if match:
            kind, _, high, low, names = match.groups()
            for name in [part.strip() for part in names.split(",")]:
                if kind == "input":
                    if high is None:
                        ports[name] = [name]
                    else:
                        step = -1 if int(high) >= int(low) else 1
                        ports[name] = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            continue
        match = instance.match(statement)
        if not match:
            fail(f"unparsed statement: {' '.join(statement.split())[:120]}")
        cell_name, instance_name, pins_text = match.groups()
        pins = {}
        for pin, expression in connection.findall(pins_text):
            pins[pin] = split_nets(expression)
        leftover = connection.sub("", pins_text).replace(",", "").strip()
        if leftover:
            fail(f"unparsed connection of {instance_name}: {leftover[:80]}")
        instances.append((cell_name, instance_name, pins))
    return ports, instances


parser = argparse.ArgumentParser(description="Fail where an input port reaches a clock-gate enable through logic")
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--clock", action="append", default=[], help="clock port, left out of the check")
parser.add_argument("--test-enable", default="scan_en", help="the one input allowed at the gates' test pins")
parser.add_argument("--report", default="")
arguments = parser.parse_args()

# Read the cells, then the netlist
for path in [arguments.netlist] + arguments.lib:
    if not os.path.isfile(path):
        fail(f"missing file {path}")
cells = {}
for path in arguments.lib:
    read_liberty(path, cells)
print(f"port_gate_check: {len(cells)} cells read from {len(arguments.lib)} Liberty files")
ports, instances = read_netlist(arguments.netlist)
print(f"port_gate_check: {len(instances)} instances and {len(ports)} input ports in {arguments.netlist}")
for clock in arguments.clock:
    if clock not in ports:
        fail(f"clock {clock} is no input port")
if arguments.test_enable not in ports:
    fail(f"test enable {arguments.test_enable} is no input port")

# Index the loads of each net, and the outputs of each combinational cell
loads = collections.defaultdict(list)
outputs = {}
gated_clocks = {}
gates = []
for cell_name, instance_name, pins in instances:
    cell = cells.get(cell_name)
    if cell is None:
        fail(f"cell {cell_name} of {instance_name} is in no Liberty file")
    driven = []
    for pin, nets in pins.items():
        direction = cell.directions.get(pin)
        if direction is None:
            fail(f"pin {pin} of {cell_name} ({instance_name}) has no direction")
        if direction == "input":
            for net in nets:
                loads[net].append((instance_name, cell, pin))
        elif direction == "output":
            driven.extend(nets)
    if not cell.sequential:
        outputs[instance_name] = driven
    if cell.enable_pins:
        gates.append(instance_name)
        gated_clocks[instance_name] = driven
if not gates:
    fail("no clock-gate cell in the netlist")
print(f"port_gate_check: {len(gates)} clock gates")



def gated_register(gate):
    names = sorted(load[0] for net in gated_clocks[gate] for load in loads.get(net, []))
    if not names:
        return "nothing"
    return f"{names[0]} and {len(names) - 1} more" if len(names) > 1 else names[0]


# Walk the combinational fan-out of each input port, stopping at sequential cells
violations = []
summary = []
for port, bits in ports.items():
    if port in arguments.clock:
        continue
    depth = {net: 0 for net in bits}
    queue = collections.deque(bits)
    seen_cells = set()
    reached = {}
    while queue:
        net = queue.popleft()
        for instance_name, cell, pin in loads.get(net, []):
            if pin in cell.enable_pins or (pin in cell.test_pins and port != arguments.test_enable):
                reached.setdefault((instance_name, pin), depth[net])
            if cell.sequential or instance_name in seen_cells:
                continue
            seen_cells.add(instance_name)
            for driven in outputs[instance_name]:
                if driven not in depth:
                    depth[driven] = depth[net] + 1
                    queue.append(driven)
    summary.append(f"port_gate_check: {port:<12} {len(seen_cells):6d} cells in its cone, "
                   f"{len(reached)} clock-gate enables reached")
    for (instance_name, pin), levels in sorted(reached.items()):
        violations.append(f"port_gate_check: {port} reaches {instance_name}/{pin} through {levels} cells, "
                          f"gating {gated_register(instance_name)}")

# Report
lines = summary + violations
lines.append(f"port_gate_check: {len(violations)} enables reached from {len(ports) - len(arguments.clock)} "
             f"input ports, {len(gates)} gates")
lines.append("PORT GATE CHECK " + ("FAIL" if violations else "PASS"))
print("\n".join(lines))
if arguments.report:
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
sys.exit(1 if violations else 0)
