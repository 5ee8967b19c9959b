#!/usr/bin/env python3
"""Frozen-start digest check on bad inputs"""

import struct
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
CHECK = PROJECT / "flow/layout_digest.py"


def record(kind, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, 2 if kind == 0x01 else 6) + body


def small_gds(stamp):
    dates = struct.pack(">12h", *([2026, 12, 23, 20, 0, stamp] * 2))
    return (struct.pack(">HBBh", 6, 0x00, 2, 600) + record(0x01, dates) + record(0x02, b"NLF\0")
            + struct.pack(">HBB", 20, 0x03, 5) + bytes(16) + struct.pack(">HBB", 4, 0x04, 0))


def layout(folder, stamp=0, netlist="module nlf(); endmodule\n"):
    folder.mkdir(parents=True)
    (folder / "nlf_final.def").write_text("DESIGN nlf ;\nEND DESIGN\n")
    (folder / "nlf_final.v").write_text(netlist)
    (folder / "nlf_final.gds").write_bytes(small_gds(stamp))
    return folder


def run(*arguments):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        released = layout(scratch / "released")
        digests = scratch / "released.sha256"
        code, text = run(released, "--write", digests, "--title", "Small released layout")
        if code:
            sys.exit(f"layout_digest cases: writing the digests failed\n{text}")
        lines = digests.read_text().splitlines()

        # The same layout, written again at another time, passes
        code, text = run(layout(scratch / "rebuilt", stamp=7), "--expect", digests)
        print(f"layout_digest cases: rebuilt at another time: exit {code}")
        if code:
            print(text)
            failures += 1

        # Each bad input must fail
        bad = {
            "changed netlist": (layout(scratch / "changed", netlist="module nlf(input a); endmodule\n"), digests),
            "missing layout file": (scratch / "empty", digests),
            "digest line cut short": (released, lines[:2] + [lines[2][:40] + "  nlf_final.def"] + lines[3:]),
            "digest of one file missing": (released, lines[:-1]),
            "digest given twice": (released, lines + [lines[-1]]),
            "missing digest file": (released, scratch / "none.sha256"),
        }
        (scratch / "empty").mkdir()
        for name, (folder, expected) in bad.items():
            if isinstance(expected, list):
                path = scratch / (name.replace(" ", "_") + ".sha256")
                path.write_text("\n".join(expected) + "\n")
                expected = path
            code, text = run(folder, "--expect", expected)
            seen = "FAIL" in text and code != 0
            print(f"layout_digest cases: {name}: exit {code}, {'fails as it must' if seen else 'NOT REJECTED'}")
            if not seen:
                print(text)
                failures += 1

    print("layout_digest cases: " + ("PASS" if not failures else f"FAIL, {failures} cases wrong"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
