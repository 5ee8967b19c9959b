#!/usr/bin/env python3
"""Four-state reset check of the RTL and the synthesized netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(PROJECT / "tests/scan_shift"))
import cell_models  # noqa: E402

TESTBENCH = PROJECT / "tests/reset_check/reset_check_tb.sv"


def rtl_sources():
    """Return the RTL, package first, and the cell and memory models"""
    rtl = sorted((PROJECT / "rtl").glob("*.sv"))
    packages = [path for path in rtl if path.name.endswith("_pkg.sv")]
    others = [path for path in rtl if path not in packages]
    return packages + others + sorted((PROJECT / "models").glob("*.sv"))


def simulate(sim_run, build, name, sources, options, timeout_s):
    """Run the testbench on one design and return its passed and failed counts"""
    run_dir = build / name
    run_dir.mkdir(parents=True, exist_ok=True)
    log = run_dir / "sim.log"
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        print(f"reset_check: {name}: missing {missing[0]}")
        return 0, 1
    command = shlex.split(sim_run) + ["reset_check_tb"] + [str(path) for path in sources] + options
    print(f"reset_check: {name}: simulating {len(sources)} files, log {log}")
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout_s,
                                    cwd=run_dir).returncode
    except subprocess.TimeoutExpired:
        print(f"reset_check: {name}: timed out after {timeout_s} s")
        return 0, 1
    seconds = time.monotonic() - start

    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("reset_check:"):
            print("  " + line)
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not counts:
        print(f"reset_check: {name}: no result (exit {status}); last lines of the log:")
        for line in text.splitlines()[-15:]:
            print("    " + line)
        return 0, 1
    passed, failed = map(int, counts[-1])
    if status != 0 or "RESET PASS" not in text.splitlines():
        failed = max(failed, 1)
    print(f"reset_check: {name}: {passed} passed, {failed} failed, exit {status}, {seconds:.0f} s")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, help="synthesized netlist, simulated after the RTL")
    parser.add_argument("--rtl", type=Path, nargs="*", help="RTL files in place of rtl/")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="macro for the RTL, repeated, as synthesis got it")
    parser.add_argument("--lanes", type=int, required=True, help="lane count that the ID register must show")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    sim_run = os.environ.get("SIM_RUN")
    if not sim_run:
        print("reset_check: SIM_RUN is not set; run through make reset_check")
        print("0 passed, 1 failed")
        sys.exit(1)
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    models = sorted((PROJECT / "models").glob("*.sv"))

    # RTL, with the build's defines
    print(f"reset_check: P = {args.lanes}, defines: {' '.join(args.define) or 'none'}")
    sources = [path.resolve() for path in args.rtl] + models if args.rtl else rtl_sources()
    plusargs = [f"+lanes={args.lanes}"]
    rtl_options = [f"+define+{define}" for define in args.define] + plusargs
    passed, failed = simulate(sim_run, build, "rtl", sources + [TESTBENCH], rtl_options, args.timeout)

    # Synthesized netlist, with the platform's cell models
    if args.netlist:
        cells = build / "cells.v"
        cell_models.write_models(cells)
        memories = [path for path in models if path.name.startswith("fakeram_")]
        run_passed, run_failed = simulate(sim_run, build, "netlist", [cells, *memories, args.netlist.resolve(),
                                                                      TESTBENCH], plusargs, args.timeout)
        passed += run_passed
        failed += run_failed

    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
