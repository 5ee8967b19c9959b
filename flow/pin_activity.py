#!/usr/bin/env python3
# NLF pin activity from net activity

import argparse
import re
import sys

RECORD = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)


class ActivityError(Exception):
    pass


def plain(name):
    if name.startswith("\\"):
        return name[1:].strip()
    return name.strip()


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_saif(path, scope):
    """Return the header lines and the records of the nets directly in the scope."""
    header = []
    records = {}
    open_items = []
    path_names = []
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("(INSTANCE "):
                open_items.append("INSTANCE")
                path_names.append(line.split()[1])
            elif line in ("(SAIFILE", "(NET", "(PORT"):
                open_items.append(line[1:])
            elif line == ")" and open_items:
                if open_items.pop() == "INSTANCE":
                    path_names.pop()
            elif open_items == ["SAIFILE"] and re.match(r"^\(\w+ .*\)$", line):
                header.append(line)
            elif RECORD.match(line) and open_items[-1:] == ["NET"]:
                if path_names == scope:
                    name, record = line[1:].split(" ", 1)
                    records[name.replace("\\", "")] = record
            else:
                raise ActivityError(f"{path}:{number}: unparsed line: {line}")
    if open_items:
        raise ActivityError(f"{path}: ends inside {open_items[-1]}")
    if not records:
        raise ActivityError(f"{path}: no nets under {'/'.join(scope)}")
    return header, records


def read_netlist(path, top):
    """Return (instance, pin, net) for every connected cell pin of the top module."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ActivityError(f"{path}: no module {top}")
    pins = []
    skipped = 0
    for statement in match.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            raise ActivityError(f"{path}: assign statements are not handled: {statement[:80]}")
        found = INSTANCE.match(statement)
        if not found:
            raise ActivityError(f"{path}: unparsed statement: {statement[:80]}")
        instance = plain(found.group(2))
        for pin, expression in CONNECTION.findall(found.group(3)):
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [plain(bit) for bit in expression.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if re.match(r"^\d+'", bit):
                        skipped += 1
                        continue
                    pins.append((instance, f"{pin}[{index}]", bit))
            elif re.match(r"^\d+'", expression):
                skipped += 1
            else:
                pins.append((instance, pin, plain(expression)))
    return pins, skipped


def write_pin_saif(path, header, scope, records, pins):
    by_instance = {}
    missing = 0
    for instance, pin, net in pins:
        record = records.get(net)
        if record is None:
            missing += 1
            continue
        by_instance.setdefault(instance, []).append(f"({saif_name(pin)} {record}")
    with open(path, "w") as saif:
        saif.write("(SAIFILE\n" + "\n".join(header) + "\n")
        for name in scope:
            saif.write(f"(INSTANCE {name}\n")
        saif.write("(NET\n" + "\n".join(f"({saif_name(net)} {record}" for net, record in records.items()) + "\n)\n")
        for instance, entries in by_instance.items():
            saif.write(f"(INSTANCE {saif_name(instance)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        saif.write(")\n" * (len(scope) + 1))
    return missing


def convert(net_saif, netlist, top, scope_text, pin_saif, clock):
    scope = scope_text.split("/")
    header, records = read_saif(net_saif, scope)
    pins, constants = read_netlist(netlist, top)
    missing = write_pin_saif(pin_saif, header, scope, records, pins)
    duration = next((int(line.split()[1].rstrip(")")) for line in header if line.startswith("(DURATION")), None)
    timescale = next((line for line in header if line.startswith("(TIMESCALE")), None)
    if duration is None or timescale is None:
        raise ActivityError(f"{net_saif}: no DURATION or TIMESCALE")
    toggles = None
    if clock in records:
        toggles = int(re.search(r"\(TC (\d+)\)", records[clock]).group(1))
    return {"nets": len(records), "pins": len(pins), "missing": missing, "constants": constants,
            "duration": duration, "timescale": timescale, "clock_toggles": toggles}


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Spread the net activity of a flat netlist onto its cell pins")
    parser.add_argument("net_saif")
    parser.add_argument("netlist")
    parser.add_argument("pin_saif")
    parser.add_argument("--top", default="nlf")
    parser.add_argument("--scope", default="nlf_tb/dut")
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()
    try:
        summary = convert(arguments.net_saif, arguments.netlist, arguments.top, arguments.scope,
                          arguments.pin_saif, arguments.clock)
    except (OSError, ActivityError) as error:
        print(f"pin_activity: {error}")
        sys.exit(2)
    print("pin_activity: " + ", ".join(f"{key} {value}" for key, value in summary.items()))
