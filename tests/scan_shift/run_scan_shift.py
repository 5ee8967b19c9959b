#!/usr/bin/env python3
"""Scan shift simulation of the final netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

CHAINS = 16
PROJECT = Path(__file__).resolve().parents[2]
TESTBENCH = PROJECT / "tests/scan_shift/scan_shift_tb.sv"
MEMORY_MODELS = sorted((PROJECT / "models").glob("fakeram_*.sv"))


def fail(message):
    print(f"scan_shift: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def read_chains(path):
    """Return the flop names of each chain, from scan_in to scan_out"""
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != CHAINS:
        fail(f"{path} has {len(lines)} chains, not {CHAINS}")
    names = [name for chain in lines for name in chain]
    if len(set(names)) != len(names):
        fail(f"{path} names a flop in more than one place")
    return lines


def read_netlist_cells(path):
    """Return the instance names of the scan flops, of the lockup latches and of the unused spare flops"""
    instance = re.compile(r"^\s*(SDFH\w+|D[HL]L\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    spare_name = re.compile(r"spare_x\d+y\d+_sdfh$")
    scan_flops = set()
    latches = []
    spares = []
    for match in instance.finditer(path.read_text()):
        name = match.group(2).lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if spare_name.match(name) and not pins.get("QN", "").strip():
            spares.append(name)
        elif match.group(1).startswith("SDFH"):
            scan_flops.add(name)
        else:
            latches.append(name)
    return scan_flops, latches, spares


def write_lockup_checks(path, latches):
    """Write the module that watches each lockup latch through its pins"""
    lines = ["// Lockup latch checks, written by run_scan_shift.py", "", "module scan_lockup_checks (",
             "  input logic core_clk,", "  input logic shifting", ");", ""]
    for index, latch in enumerate(latches):
        pins = {pin: f"scan_shift_tb.dut.{latch}.{pin}" for pin in ("CLK", "D", "Q")}
        lines += [f"  scan_lockup_check check_{index} (",
                  "    .core_clk(core_clk),", "    .shifting(shifting),",
                  f"    .clk({pins['CLK']}),", f"    .d({pins['D']}),", f"    .q({pins['Q']})", "  );", ""]
    lines += ["  task automatic finish();"]
    for index, latch in enumerate(latches):
        lines.append(f'    scan_shift_tb.report("lockup {latch}", check_{index}.failures(), check_{index}.detail());')
    lines += ["  endtask", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_probes(path, chains):
    """Write the module that reads the QN pin of every chained flop, with its chain and position"""
    flops = [(chain, position, name) for chain, members in enumerate(chains) for position, name in enumerate(members)]
    lines = ["// Scan flop probes, written by run_scan_shift.py", "", "package scan_probe_pkg;", ""]
    lines.append(f"  localparam int COUNT = {len(flops)};")
    lines.append("  localparam int CHAIN [COUNT] = '{" + ", ".join(str(flop[0]) for flop in flops) + "};")
    lines.append("  localparam int POSITION [COUNT] = '{" + ", ".join(str(flop[1]) for flop in flops) + "};")
    lines += ["", "endpackage", "", "module scan_probes (", "  output logic [scan_probe_pkg::COUNT-1:0] qn", ");",
              ""]
    for index, (_, _, name) in enumerate(flops):
        lines.append(f"  assign qn[{index}] = scan_shift_tb.dut.\\{name} .QN;")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def simulate(sim_run, build, sources, lengths, cfg_lag_ns, timeout_s):
    """Run one shift and return its passed and failed counts"""
    name = f"lag_{cfg_lag_ns:g}ns"
    log = build / f"{name}.log"
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs.append(f"+cfg_lag_ns={cfg_lag_ns}")
    command = shlex.split(sim_run) + ["scan_shift_tb"] + [str(source) for source in sources] + plusargs
    print(f"scan_shift: simulating with cfg_clk {cfg_lag_ns} ns after core_clk, log {log}")
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout_s,
                                    cwd=build).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {timeout_s} s, see {log}")
    seconds = time.monotonic() - start

    text = log.read_text()
    for line in text.splitlines():
        if re.match(r"scan_shift: [\w ]+: (pass|FAIL),", line):
            print("  " + line)
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    verdict = "SCAN PASS" in text.splitlines()
    if not counts:
        print(f"scan_shift: no result in {log} (exit {status}); last lines:")
        for line in text.splitlines()[-15:]:
            print("    " + line)
        return 0, 1
    passed, failed = map(int, counts[-1])
    if status != 0 or not verdict:
        failed = max(failed, 1)
    print(f"scan_shift: {name}: {passed} passed, {failed} failed, exit {status}, {seconds:.0f} s")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--lag-ns", type=float, default=3.0)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    sim_run = os.environ.get("SIM_RUN")
    if not sim_run:
        fail("SIM_RUN is not set; run through make scan_shift")
    for path in [args.netlist, args.chains, TESTBENCH, *MEMORY_MODELS]:
        if not path.is_file():
            fail(f"missing {path}")
    if args.chains.stat().st_mtime > args.netlist.stat().st_mtime:
        fail(f"{args.chains} is newer than {args.netlist}, so they come from different runs")
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Check the chain file against the netlist
    chains = read_chains(args.chains)
    lengths = [len(chain) for chain in chains]
    scan_flops, latches, spares = read_netlist_cells(args.netlist)
    listed = {name for chain in chains for name in chain}
    missing = sorted(listed - scan_flops)
    unlisted = sorted(scan_flops - listed)
    print(f"scan_shift: {args.netlist}: {len(scan_flops)} scan flops, lockup latches {' '.join(latches) or 'none'}")
    print(f"scan_shift: {len(spares)} spare flops whose QN drives nothing are left out of the chains")
    print(f"scan_shift: {args.chains}: chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
    if missing:
        fail(f"{len(missing)} flops of the chain file are no scan flops of the netlist, such as {missing[0]}")
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are in no chain, such as {unlisted[0]}")
    if not latches:
        fail("the netlist has no lockup latch")

    # Prepare the sources
    cells = build / "cells.v"
    cell_models.write_models(cells)
    lockup_checks = build / "scan_lockup_checks.sv"
    write_lockup_checks(lockup_checks, latches)
    probes = build / "scan_probes.sv"
    write_probes(probes, chains)
    sources = [cells, *MEMORY_MODELS, args.netlist.resolve(), lockup_checks, probes, TESTBENCH]

    # Shift with both clocks in phase, then with cfg_clk late, which only the lockup latch lets pass
    passed = failed = 0
    for lag in (0.0, args.lag_ns):
        run_passed, run_failed = simulate(sim_run, build, sources, lengths, lag, args.timeout)
        passed += run_passed
        failed += run_failed
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
