#!/usr/bin/env python3
"""Equivalence of the last netlist of the flow with the RTL"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path
from string import Template

TOOLS = Path(__file__).resolve().parent
LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
MACROS = ("fakeram_256x64", "fakeram_256x128")
BUDGET_S = 1800


def fail(message):
    print(f"equiv: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def run(command, log, timeout_s):
    """Run a tool into a log and return its exit status"""
    print(f"equiv: {' '.join(str(word) for word in command[:3])} ..., log {log}")
    try:
        with open(log, "w") as out:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout_s,
                                  cwd=log.parent).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout_s} s, see {log}")


def liberty_files():
    """Return the slow-corner libraries that synthesis reads, standard cells first"""
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(LIBRARY_DIR.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {vt} slow library in {LIBRARY_DIR}, found {len(found)}")
            files += found
    files += [LIBRARY_DIR / f"{macro}.lib" for macro in MACROS]
    for path in files:
        if not path.is_file():
            fail(f"missing library {path}")
    return files


def copy_without_scan_out(source, target, keep_scan_flops):
    """Copy the netlist with scan_out turned from a port into a wire"""
    text = source.read_text()

    # Take the multiplexer off each scan flop, because the checker leaves the routed netlist undecided with them
    # (no relation between the registers after 12 minutes) and proves it in about a minute without them.
    if not keep_scan_flops:
        text = plain_scan_flops(text)
    header_end = text.index(");")
    header, count_header = re.subn(r",\s*scan_out\b", "", text[:header_end])
    body, count_body = re.subn(r"^(\s*)output\s+(\[15:0\]\s+)?scan_out;", r"\1wire \2scan_out;", text[header_end:],
                               count=1, flags=re.M)
    if count_header != 1 or count_body != 1:
        fail(f"scan_out port not found once in {source}")
    target.write_text(header + body)


def instances(text):
    """Yield the cell type, instance name and pin connections of each instance"""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        yield match.group(1), match.group(2), pins, match


def plain_scan_flops(text):
    """Replace each scan flop by the plain flop that it is with scan_en low

    Every SE pin must reach scan_en through buffers and an even number of inverters, so that the constant
    scan_en of the job selects D at each of them. Unused spare flops, whose QN drives nothing, have SE tied low.
    """
    drivers = {}
    for cell, _, pins, _ in instances(text):
        if re.match(r"(BUF|HB\d)", cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"].strip()] = (pins["A"].strip(), False)
        elif re.match(r"(CK)?INV", cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"].strip()] = (pins["A"].strip(), True)

    def reaches_scan_en(net):
        inverted = False
        for _ in range(64):
            if net == "scan_en":
                return not inverted
            if net not in drivers:
                return False
            net, inverting = drivers[net]
            inverted ^= inverting
        return False

    pieces = []
    last = 0
    count = 0
    spares = 0
    for cell, name, pins, match in instances(text):
        scan = re.match(r"SDFHx(\d)_ASAP7_75t_(\w+)$", cell)
        if not scan:
            continue
        spare = re.match(r"\\?spare_x\d+y\d+_sdfh$", name) and not pins.get("QN", "").strip()
        if not spare and not reaches_scan_en(pins.get("SE", "").strip()):
            fail(f"the SE pin of {name} does not follow scan_en")
        spares += int(bool(spare))
        strength = min(int(scan.group(1)), 3)
        connections = ", ".join(f".{pin}({pins[pin].strip()})" for pin in ("CLK", "D", "QN") if pin in pins)
        pieces += [text[last:match.start()], f" DFFHQNx{strength}_ASAP7_75t_{scan.group(2)} {name} ({connections});"]
        last = match.end()
        count += 1
    pieces.append(text[last:])
    print(f"equiv: {count} scan flops replaced by plain flops in the copy, {spares} of them spare flops whose QN "
          "drives nothing")
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", type=Path, required=True, help="netlist after routing")
    parser.add_argument("--synth", type=Path, required=True, help="synthesized netlist")
    parser.add_argument("--hints", type=Path, required=True, help="hints folder written by synthesis")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--top", default="nlf")
    parser.add_argument("--keep-scan-flops", action="store_true",
                        help="compare the scan flops as they are, which the checker leaves undecided")
    parser.add_argument("--budget", type=int, default=BUDGET_S, help="wall-clock budget of the proof in seconds")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="macro for the RTL read, repeated, as synthesis got it")
    parser.add_argument("rtl", type=Path, nargs="+")
    args = parser.parse_args()

    # Take the later of the final and the synthesized netlist
    if not args.synth.is_file():
        fail(f"missing {args.synth}")
    netlist = args.synth
    if args.final.is_file() and args.final.stat().st_mtime >= args.synth.stat().st_mtime:
        netlist = args.final
    print(f"equiv: comparing {netlist} with the RTL, defines: {' '.join(args.define) or 'none'}")
    for path in [args.hints, *args.rtl]:
        if not path.exists():
            fail(f"missing {path}")

    # Inputs one folder below the real working folder, since the checker refuses links and its own folder
    work = args.build.resolve()
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)
    for stale in ("report.json", "eqcheck.log"):
        (work / stale).unlink(missing_ok=True)
    libraries = liberty_files()
    shutil.copytree(args.hints.resolve(), inputs / "hints")
    copy_without_scan_out(netlist.resolve(), inputs / "net.v", args.keep_scan_flops)

    # Write the reference without scan_out, with the macros and the clock gate as library cells
    reference_libraries = [LIBRARY_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
    reference_libraries += [LIBRARY_DIR / f"{macro}.lib" for macro in MACROS]
    command = ["gatesyn", "ref", "--top", args.top, "--remove-port", "scan_out", "--findings",
               str(inputs / "findings.txt"), "-o", str(inputs / "ref.v")]
    for library in reference_libraries:
        command += ["--lib", str(library)]
    for define in args.define:
        command += ["-D", define]
    command += [str(path.resolve()) for path in args.rtl]
    if run(command, work / "ref.log", 600) != 0 or not (inputs / "ref.v").is_file():
        fail(f"the reference was not written, see {work / 'ref.log'}")
    findings = (inputs / "findings.txt").read_text().splitlines()
    for kind in ("stop", "undriven", "z", "latch", "full_case", "parallel_case"):
        named = [line for line in findings if line.split(" ", 1)[0] == kind]
        if named:
            fail(f"the reference findings name {kind}: {named[0]}")

    # Fill the job template
    threads = os.environ.get("NUM_CORES", "4")
    job = Template((TOOLS / "equiv.yaml.in").read_text()).substitute(
        top=args.top, threads=threads, budget_s=args.budget,
        liberty_files=", ".join(f"'{path}'" for path in libraries))
    for hint_file in (inputs / "hints").iterdir():
        for key, value in re.findall(r"^# the job needs (\w+): (\S+)", hint_file.read_text(), re.M):
            if not re.search(rf"^{key}: {re.escape(value)}$", job, re.M):
                fail(f"{hint_file.name} asks for {key}: {value}, which the job lacks")
    job_file = work / "job.yaml"
    job_file.write_text(job)

    # Prove, and pass only on exit 0 with an equivalent verdict
    start = time.monotonic()
    status = run(["eqcheck", "--config", "job.yaml"], work / "equiv.log", args.budget + 300)
    seconds = time.monotonic() - start
    verdict = ""
    report = work / "report.json"
    if report.is_file():
        result = json.loads(report.read_text())
        verdict = result.get("verdict", "")
        print(f"equiv: {verdict}: {result.get('claim') or result.get('why')}")
    for line in (work / "equiv.log").read_text().splitlines():
        if "Verdict:" in line or "error" in line.lower():
            print("  " + line.split("] ", 3)[-1][:400])
    print(f"equiv: exit {status} after {seconds:.0f} s")
    passed = status == 0 and verdict == "EQUIVALENT"
    print(f"{int(passed)} passed, {int(not passed)} failed")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
