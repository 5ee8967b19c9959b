#!/usr/bin/env python3
"""NLF hand-off cell name"""

import argparse
import re
import struct
import sys

# GDS records: end of library, structure name, referenced structure name
ENDLIB = 0x04
STRNAME = 0x06
SNAME = 0x12


def gds_string(text):
    data = text.encode("ascii")
    return data + b"\0" * (len(data) % 2)


def rename_gds(source, target, old, new):
    data = open(source, "rb").read()
    old_body, new_body = gds_string(old), gds_string(new)
    pieces = []
    start = 0
    offset = 0
    structures = set()
    renamed = 0
    while offset < len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            sys.exit(f"views_rename: {source}: bad record length {length} at byte {offset}")
        if record in (STRNAME, SNAME):
            body = data[offset + 4:offset + length]
            if record == STRNAME:
                structures.add(body)
            if body == old_body:
                pieces.append(data[start:offset])
                pieces.append(struct.pack(">HBB", 4 + len(new_body), record, data[offset + 3]) + new_body)
                start = offset + length
                renamed += record == STRNAME
        offset += length
        if record == ENDLIB:
            break
    else:
        sys.exit(f"views_rename: {source}: no end of library record")
    if renamed != 1:
        sys.exit(f"views_rename: {source}: {renamed} structures named {old}, not one")
    if new != old and new_body in structures:
        sys.exit(f"views_rename: {source}: a structure is already named {new}")

    # Keep the end padding as it stands
    pieces.append(data[start:])
    with open(target, "wb") as out:
        out.writelines(pieces)


def rename_lines(source, target, pattern, old, new, what):
    found = 0
    with open(source, newline="") as file, open(target, "w", newline="") as out:
        for line in file:
            match = pattern.match(line)
            if match and match.group(2) == old:
                line = match.group(1) + new + line[match.end(2):]
                found += 1
            out.write(line)
    if found != 1:
        sys.exit(f"views_rename: {source}: {found} {what} named {old}, not one")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("format", choices=("gds", "verilog", "spef"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--from", dest="old", required=True, help="top cell of the flow's file")
    parser.add_argument("--to", dest="new", required=True, help="cell name of the hand-off views")
    args = parser.parse_args()

    if args.format == "gds":
        rename_gds(args.source, args.target, args.old, args.new)
    elif args.format == "verilog":
        rename_lines(args.source, args.target, re.compile(r"(module\s+)(\S+?)(?=[\s(;])"), args.old, args.new,
                     "modules")
    else:
        rename_lines(args.source, args.target, re.compile(r'(\*DESIGN\s+")([^"]*)(?=")'), args.old, args.new,
                     "designs")
    print(f"views_rename: {args.target}, top {args.old} named {args.new}")


if __name__ == "__main__":
    main()
