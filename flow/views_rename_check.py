#!/usr/bin/env python3
"""NLF hand-off views against the signed-off files"""

import argparse
import re
import struct
import sys

ENDLIB = 0x04
STRNAME = 0x06
SNAME = 0x12
RECORD_NAMES = {STRNAME: "STRNAME", SNAME: "SNAME"}

# Lines that name the top: the netlist's module and the SPEF's design
MODULE = re.compile(r"^(module\s+)(\S+?)(?=[\s(;]|$)")
DESIGN = re.compile(r'^(\*DESIGN\s+")([^"]*)"')


class Mismatch(Exception):
    pass


def gds_names(path):
    """Offsets of the structure name records, and the end of the library"""
    with open(path, "rb") as file:
        data = file.read()
    names = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise Mismatch(f"{path}: record header cut off at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise Mismatch(f"{path}: bad record length {length} at byte {offset}")
        if record in RECORD_NAMES:
            names.append((offset, length, record))
        offset += length
        if record == ENDLIB:
            return data, names
    raise Mismatch(f"{path}: no end of library record")


def gds_text(body):
    return body.rstrip(b"\0").decode("ascii", "replace")


def top_structures(data, names):
    defined, referenced = set(), set()
    for offset, length, record in names:
        (defined if record == STRNAME else referenced).add(gds_text(data[offset + 4:offset + length]))
    return defined, defined - referenced


def check_gds(signed, renamed, old, new):
    print(f"views_rename_check: reading {signed}", flush=True)
    data_a, names_a = gds_names(signed)
    print(f"views_rename_check: reading {renamed}", flush=True)
    data_b, names_b = gds_names(renamed)
    if len(names_a) != len(names_b):
        raise Mismatch(f"GDS: {len(names_a)} name records in {signed}, {len(names_b)} in {renamed}")

    # Compare the bytes between name records, then each name record
    changed = 0
    start_a = start_b = 0
    for (offset_a, length_a, record_a), (offset_b, length_b, record_b) in zip(names_a, names_b):
        if data_a[start_a:offset_a] != data_b[start_b:offset_b]:
            raise Mismatch(f"GDS: records differ between byte {start_a} and {offset_a} of {signed}")
        body_a = gds_text(data_a[offset_a + 4:offset_a + length_a])
        body_b = gds_text(data_b[offset_b + 4:offset_b + length_b])
        if record_a != record_b or data_a[offset_a + 3] != data_b[offset_b + 3]:
            raise Mismatch(f"GDS: record at byte {offset_a} of {signed} is {RECORD_NAMES[record_a]}, "
                           f"at byte {offset_b} of {renamed} {RECORD_NAMES[record_b]}")
        if data_a[offset_a:offset_a + length_a] != data_b[offset_b:offset_b + length_b]:
            if (body_a, body_b) != (old, new):
                raise Mismatch(f"GDS: {RECORD_NAMES[record_a]} {body_a} at byte {offset_a} of {signed} "
                               f"is {body_b} in {renamed}")
            changed += 1
        start_a, start_b = offset_a + length_a, offset_b + length_b
    if data_a[start_a:] != data_b[start_b:]:
        raise Mismatch(f"GDS: records differ after byte {start_a} of {signed}")

    # The one top cell is the one renamed
    defined, tops = top_structures(data_a, names_a)
    if tops != {old}:
        raise Mismatch(f"GDS: top cells of {signed} are {sorted(tops)}, not {old}")
    if new != old and new in defined:
        raise Mismatch(f"GDS: {signed} already has a cell named {new}")
    _, tops = top_structures(data_b, names_b)
    if tops != {new}:
        raise Mismatch(f"GDS: top cells of {renamed} are {sorted(tops)}, not {new}")
    if changed != (new != old):
        raise Mismatch(f"GDS: {changed} name records changed, expected {int(new != old)}")
    return f"GDS: {len(names_a)} name records, {changed} changed, top {new}, every other byte equal"


def check_lines(kind, signed, renamed, pattern, old, new):
    print(f"views_rename_check: reading {signed} and {renamed}", flush=True)
    with open(signed, "rb") as file:
        lines_a = file.read().split(b"\n")
    with open(renamed, "rb") as file:
        lines_b = file.read().split(b"\n")
    if len(lines_a) != len(lines_b):
        raise Mismatch(f"{kind}: {len(lines_a)} lines in {signed}, {len(lines_b)} in {renamed}")

    # Only the line that names the top may differ, and only in that name
    changed = 0
    for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b), 1):
        if line_a == line_b:
            match = pattern.match(line_a.decode("ascii", "replace"))
            if match and match.group(2) != new:
                raise Mismatch(f"{kind}: line {number} of {renamed} still names {match.group(2)}")
            continue
        text_a = line_a.decode("ascii", "replace")
        match = pattern.match(text_a)
        expected = text_a[:match.start(2)] + new + text_a[match.end(2):] if match and match.group(2) == old else None
        if expected is None or line_b.decode("ascii", "replace") != expected:
            raise Mismatch(f"{kind}: line {number} differs: {text_a.strip()[:80]!r} against "
                           f"{line_b.decode('ascii', 'replace').strip()[:80]!r}")
        changed += 1
    if changed != (new != old):
        raise Mismatch(f"{kind}: {changed} lines renamed, expected {int(new != old)}")
    return f"{kind}: {len(lines_a)} lines, {changed} changed, top {new}, every other line equal"


def check_lef(path, new):
    with open(path) as file:
        text = file.read()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    foreign = re.findall(r"^\s+FOREIGN (\S+) ", text, re.M)
    ends = [name for name in re.findall(r"^END (\S+)$", text, re.M) if name not in ("UNITS", "LIBRARY")]
    if macros != [new] or foreign != [new] or ends != [new]:
        raise Mismatch(f"LEF: {path} has MACRO {macros}, FOREIGN {foreign}, END {ends}, not {new} alone")
    return f"LEF: {path} holds MACRO {new} with FOREIGN {new}"


def check_liberty(path, new):
    with open(path) as file:
        text = file.read()
    library = re.findall(r"^library \((\S+)\)", text, re.M)
    cells = re.findall(r'^\s+cell \("?([^")]+)"?\)', text, re.M)
    if len(library) != 1 or not library[0].startswith(f"{new}_") or cells != [new]:
        raise Mismatch(f"Liberty: {path} has library {library} and cells {cells}")
    return f"Liberty: {path} holds library {library[0]} with cell {new}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="old", required=True, help="top cell of the signed-off files")
    parser.add_argument("--to", dest="new", required=True, help="cell name of the hand-off views")
    parser.add_argument("--gds", nargs=2, metavar=("SIGNED", "RENAMED"))
    parser.add_argument("--netlist", nargs=2, metavar=("SIGNED", "RENAMED"))
    parser.add_argument("--spef", nargs=2, metavar=("SIGNED", "RENAMED"))
    parser.add_argument("--lef")
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()
    if not (args.gds or args.netlist or args.spef or args.lef or args.lib):
        parser.error("nothing to check")

    checks = []
    if args.gds:
        checks.append(lambda: check_gds(*args.gds, args.old, args.new))
    if args.netlist:
        checks.append(lambda: check_lines("netlist", *args.netlist, MODULE, args.old, args.new))
    if args.spef:
        checks.append(lambda: check_lines("SPEF", *args.spef, DESIGN, args.old, args.new))
    if args.lef:
        checks.append(lambda: check_lef(args.lef, args.new))
    for path in args.lib:
        checks.append(lambda path=path: check_liberty(path, args.new))

    failed = 0
    for check in checks:
        try:
            print(f"views_rename_check: PASS {check()}", flush=True)
        except (Mismatch, OSError) as error:
            print(f"views_rename_check: FAIL {error}", flush=True)
            failed += 1
    print(f"views_rename_check: {len(checks) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
