#!/usr/bin/env python3
# Tile window band net count

import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\S+_ASAP7_75t_\S+|fakeram\S+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")


def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    current = None
    text = ""
    for line in open(path):
        match = CELL.match(line)
        if match:
            current = (match.group(1), match.group(2).lstrip("\\"))
            text = line
        elif current:
            text += line
        if current and ");" in line:
            pins = [(pin, net.strip()) for pin, net in PIN.findall(text)]
            cells[current[1]] = (current[0], pins)
            for pin, net in pins:
                if pin not in OUTPUTS:
                    loads[net].append(current[1])
            current = None
    return cells, loads


def cone(cells, loads, starts):
    # Follow the outputs of the start registers through logic to the next registers
    nets = set()
    ends = set()
    stack = [net for start in starts for pin, net in cells[start][1] if pin in OUTPUTS]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for load in loads[net]:
            if cells[load][0].startswith(SEQUENTIAL):
                ends.add(load)
            else:
                stack += [out for pin, out in cells[load][1] if pin in OUTPUTS]
    return nets, ends


def main():
    parser = argparse.ArgumentParser(description="Count the nets of the tile window's two cones in a netlist.")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    print(f"band_nets: reading {arguments.netlist}")
    cells, loads = read_netlist(arguments.netlist)
    reads = [name for name, (master, _) in cells.items()
             if name.startswith("u_tile_buffer.") and ".rdata[" in name and master.startswith(SEQUENTIAL)]
    if not reads:
        print("band_nets: no tile read registers found")
        sys.exit(1)
    select_nets, select_ends = cone(cells, loads, reads)
    store = [name for name in select_ends if name.startswith("u_core.u_tile_window.store")]
    if not store:
        print("band_nets: no window store registers behind the read registers")
        sys.exit(1)
    row_nets, row_ends = cone(cells, loads, store)
    print(f"band_nets: slot select {len(select_nets)} nets from {len(reads)} read registers to {len(select_ends)} registers")
    print(f"band_nets: row output {len(row_nets)} nets from {len(store)} store registers to {len(row_ends)} registers")
    print(f"band_nets: both {len(select_nets) + len(row_nets)} nets")


if __name__ == "__main__":
    main()
