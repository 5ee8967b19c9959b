#!/usr/bin/env python3
"""Rename check of the hand-off views on planted faults"""

import argparse
import shutil
import struct
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
CHECK = PROJECT / "flow/views_rename_check.py"

BGNSTR = 0x05
STRNAME = 0x06
LAYER = 0x0D
XY = 0x10


def records(data):
    offset = 0
    while offset < len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        yield offset, length, record
        offset += length


def top_offset(data, top):
    body = top.encode() + b"\0" * (len(top) % 2)
    for offset, length, record in records(data):
        if record == STRNAME and data[offset + 4:offset + length] == body:
            return offset
    sys.exit(f"rename_faults: no structure {top}")


def first_record(data, kind, start=0):
    for offset, length, record in records(data):
        if offset >= start and record == kind:
            return offset, length
    sys.exit(f"rename_faults: no record {kind:#x} after byte {start}")


# Each fault takes the renamed file's bytes and the top's name, and returns the bytes with one change
def gds_coordinate(data, top):
    offset, _ = first_record(data, XY, top_offset(data, top))
    value = struct.unpack_from(">i", data, offset + 4)[0]
    struct.pack_into(">i", data, offset + 4, value + 1)


def gds_layer(data, top):
    offset, _ = first_record(data, LAYER)
    struct.pack_into(">h", data, offset + 4, struct.unpack_from(">h", data, offset + 4)[0] + 1)


def gds_time_stamp(data, top):
    offset, _ = first_record(data, BGNSTR)
    struct.pack_into(">h", data, offset + 14, struct.unpack_from(">h", data, offset + 14)[0] ^ 1)


def gds_cell_name(data, top):
    offset, length = first_record(data, STRNAME)
    data[offset + 4] = ord("X") if data[offset + 4] != ord("X") else ord("Y")


def netlist_connection(data, top):
    text = data.decode()
    index = text.index(".Y(")
    data[:] = (text[:index] + ".Y(" + "renamed_" + text[index + 3:]).encode()


def netlist_line_dropped(data, top):
    lines = data.split(b"\n")
    del lines[len(lines) // 2]
    data[:] = b"\n".join(lines)


def netlist_other_module(data, top):
    data[:] = data.replace(f"module {top} (".encode(), f"module {top}_x (".encode(), 1)


def spef_value(data, top):
    index = data.index(b"\n*CAP\n")
    line_end = data.index(b"\n", index + 6)
    line = data[index + 6:line_end]
    data[index + 6:line_end] = line[:-1] + (b"1" if line[-1:] != b"1" else b"2")


FAULTS = {
    "gds_coordinate": ("gds", gds_coordinate, "one coordinate of the top's first element moved by 1 dbu"),
    "gds_layer": ("gds", gds_layer, "first LAYER record one layer up"),
    "gds_time_stamp": ("gds", gds_time_stamp, "a BGNSTR date changed"),
    "gds_cell_name": ("gds", gds_cell_name, "first structure's name changed"),
    "gds_not_renamed": ("gds", None, "signed-off GDS given as the renamed one"),
    "netlist_connection": ("netlist", netlist_connection, "one pin connection renamed"),
    "netlist_line_dropped": ("netlist", netlist_line_dropped, "one line dropped"),
    "netlist_other_module": ("netlist", netlist_other_module, "top module given another name"),
    "netlist_not_renamed": ("netlist", None, "signed-off netlist given as the renamed one"),
    "spef_value": ("spef", spef_value, "last digit of the first capacitance changed"),
}


def run_check(kind, signed, renamed, top, log):
    command = [sys.executable, str(CHECK), "--from", "nlf", "--to", top, f"--{kind}", str(signed), str(renamed)]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    lines = Path(log).read_text().splitlines()
    return result.returncode, [line for line in lines if " FAIL " in line or " PASS " in line]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for kind in ("gds", "netlist", "spef"):
        parser.add_argument(f"--{kind}", nargs=2, metavar=("SIGNED", "RENAMED"), required=True)
    parser.add_argument("--top", required=True, help="cell name of the hand-off views")
    parser.add_argument("--build", required=True)
    parser.add_argument("--only", nargs="*", help="faults to plant, every one if not given")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    files = {"gds": args.gds, "netlist": args.netlist, "spef": args.spef}

    # The check must pass on the views as written
    failed = 0
    for kind, (signed, renamed) in files.items():
        print(f"rename_faults: {kind} as written", flush=True)
        status, lines = run_check(kind, signed, renamed, args.top, build / f"{kind}_clean.log")
        print("\n".join(f"  {line}" for line in lines))
        if status != 0:
            print(f"rename_faults: FAIL {kind}: the check fails on the views as written")
            failed += 1

    # Each planted fault must make it fail
    for name, (kind, fault, text) in FAULTS.items():
        if args.only and name not in args.only:
            continue
        signed, renamed = files[kind]
        print(f"rename_faults: {name}: {text}", flush=True)
        if fault is None:
            planted = Path(signed)
        else:
            data = bytearray(Path(renamed).read_bytes())
            before = bytes(data)
            fault(data, args.top)
            if data == before:
                print(f"rename_faults: FAIL {name}: the fault changed nothing")
                failed += 1
                continue
            planted = build / f"{name}{Path(renamed).suffix}"
            planted.write_bytes(data)
        status, lines = run_check(kind, signed, planted, args.top, build / f"{name}.log")
        print("\n".join(f"  {line}" for line in lines))
        if fault is not None:
            planted.unlink()
        if status == 0:
            print(f"rename_faults: FAIL {name}: the check passed")
            failed += 1
        elif not any(" FAIL " in line for line in lines):
            print(f"rename_faults: FAIL {name}: the check ended with {status} but reported no fault")
            failed += 1
        else:
            print(f"rename_faults: caught {name}")

    print(f"rename_faults: {'FAIL' if failed else 'PASS'}, {failed} misses")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
