#!/usr/bin/env python3
"""Digests of a flow build's final layout files, and their comparison with another build."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

FINAL_FILES = ("nlf_final.def", "nlf_final.gds", "nlf_final.v")

# GDS records whose body is twelve 2-byte dates: BGNLIB and BGNSTR
DATED_RECORDS = {0x01, 0x05}
ENDLIB = 0x04


def gds_digest(path):
    data = path.read_bytes()
    sha = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        chunk = data[offset:offset + length]

        # Blank the modification and access dates, which differ between runs
        if record in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: dated record of {length} bytes at byte {offset}")
            chunk = chunk[:4] + bytes(24)
        sha.update(chunk)
        offset += length

        # Only padding may follow the end of the library
        if record == ENDLIB:
            if any(data[offset:]):
                raise ValueError(f"{path}: data after the end of the library")
            return sha.hexdigest()
    raise ValueError(f"{path}: no end of library record")


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def digests(build):
    result = {}
    for name in FINAL_FILES:
        path = Path(build) / name
        if not path.is_file():
            raise ValueError(f"{path}: missing")
        print(f"layout_digest: reading {path}", flush=True)
        result[name] = file_digest(path)
    return result


def read_expected(path):
    expected = {}
    with open(path) as digest_file:
        for number, line in enumerate(digest_file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2 or len(words[0]) != 64 or words[1] not in FINAL_FILES or words[1] in expected:
                raise ValueError(f"{path}:{number}: not a digest line: {line.rstrip()}")
            expected[words[1]] = words[0]
    missing = [name for name in FINAL_FILES if name not in expected]
    if missing:
        raise ValueError(f"{path}: no digest of {', '.join(missing)}")
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="flow build folder with the final DEF, GDS and netlist")
    parser.add_argument("--against", help="second flow build folder, whose files must be equal")
    parser.add_argument("--expect", help="digest file of a released layout, whose files must be equal")
    parser.add_argument("--write", help="write the digests to this file, under the title given by --title")
    parser.add_argument("--title", default="Digests of a released layout", help="title line of the written file")
    args = parser.parse_args()
    if args.against and args.expect:
        parser.error("give --against or --expect, not both")

    try:
        ours = digests(args.build)
        theirs = digests(args.against) if args.against else None
        if args.expect:
            theirs = read_expected(args.expect)
    except (OSError, ValueError) as error:
        print(f"layout_digest: FAIL: {error}")
        return 1

    if args.write:
        with open(args.write, "w") as out:
            out.write(f"# {args.title}\n# Written by flow/layout_digest.py --write; the GDS digest leaves out its dates\n")
            for name in FINAL_FILES:
                out.write(f"{ours[name]}  {name}\n")
        print(f"layout_digest: written {args.write}")

    # Print the sha256 of each file, the GDS with its dates blanked
    status = 0
    for name in FINAL_FILES:
        print(f"{ours[name]}  {name}  {args.build}")
        if theirs is None:
            continue
        print(f"{theirs[name]}  {name}  {args.against or args.expect}")
        if ours[name] != theirs[name]:
            print(f"layout_digest: {name} differs")
            status = 1
    if theirs is not None:
        print("layout_digest: " + ("FAIL: the layouts differ" if status else "the layouts are equal"))
    return status


if __name__ == "__main__":
    sys.exit(main())
