#!/usr/bin/env python3
"""NLF hand-off constraints against the project's"""

import argparse
import concurrent.futures
import math
import os
import re
import shlex
import subprocess
import sys

# Ports whose slacks go into the report whatever they are
NOTED = ("scan_out[15]", "core_rst_n", "cfg_rst_n")
CHECKS = (("setup", 1), ("hold", 2))


class Unreadable(Exception):
    pass


def run(command, environment, log):
    print(f"views_sdc_compare: timing {environment['COMPARE_ROLE']} {environment['COMPARE_MODE']} "
          f"at {environment['COMPARE_CORNER']}", flush=True)
    with open(log, "w") as out:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=out, stderr=subprocess.STDOUT)
    with open(log) as out:
        text = out.read()
    if result.returncode:
        tail = "".join([line for line in text.splitlines(keepends=True) if "STA-1212" not in line][-20:])
        raise Unreadable(f"{log} ended with {result.returncode}\n{tail}")
    if "views_sdc_compare: " not in text:
        raise Unreadable(f"{log} has no closing line")
    # A constraint that the reader dropped would leave its port timed by what remains. STA-1212 is the kit's
    # Liberty, which has timing groups on output pins.
    faults = [line for line in text.splitlines() if re.match(r"\[(ERROR|WARNING) [A-Z]+-\d+\]", line)
              and "STA-1212" not in line]
    if faults:
        raise Unreadable(f"{log} has {len(faults)} messages from reading the design or SDC, first: {faults[0]}")


def number(word, path, line):
    try:
        value = float(word)
    except ValueError:
        raise Unreadable(f"unparsed slack in {path}: {line.strip()}")
    return None if math.isinf(value) or abs(value) > 1e20 else value


def read_slacks(path):
    slacks = {}
    count = None
    try:
        file = open(path)
    except OSError as error:
        raise Unreadable(f"no slacks: {error}")
    with file:
        for line in file:
            words = [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]
            if count is not None:
                raise Unreadable(f"line after the end mark in {path}: {line.strip()}")
            if len(words) == 2 and words[0] == "end" and words[1].isdigit():
                count = int(words[1])
                continue
            if len(words) != 4 or words[1] not in ("input", "output") or words[0] in slacks:
                raise Unreadable(f"unparsed line in {path}: {line.strip()}")
            slacks[words[0]] = (words[1], number(words[2], path, line), number(words[3], path, line))
    if count is None:
        raise Unreadable(f"{path} has no end mark, so it was cut short")
    if count != len(slacks) or not slacks:
        raise Unreadable(f"{path} lists {len(slacks)} ports but its end mark says {count}")
    return slacks


def figure(value):
    return "untimed" if value is None else f"{value:+.2f}"


def compare(project, handoff, tolerance):
    faults = []
    largest = {}
    for name in sorted(set(project) ^ set(handoff)):
        faults.append(f"{name} is a port in one session only")
    for name in sorted(set(project) & set(handoff)):
        if project[name][0] != handoff[name][0]:
            faults.append(f"{name} is an {project[name][0]} under the project SDC and an {handoff[name][0]} under the hand-off")
        for check, column in CHECKS:
            a, b = project[name][column], handoff[name][column]
            if (a is None) != (b is None):
                faults.append(f"{name} {check}: timed in one only (project {figure(a)}, hand-off {figure(b)})")
                continue
            if a is None:
                continue
            if check not in largest or abs(b - a) > abs(largest[check][0]):
                largest[check] = (b - a, name)
            if abs(b - a) > tolerance:
                faults.append(f"{name} {check}: project {a:+.2f}, hand-off {b:+.2f}, differs by {b - a:+.2f} ps")
    return faults, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off SDCs, DESIGN_MODE_CORNER.sdc")
    parser.add_argument("--design", default="nlf", help="cell name of the hand-off views")
    parser.add_argument("--project", nargs=2, action="append", metavar=("MODE", "SDC"), required=True)
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top", default="nlf", help="top module of the final netlist")
    parser.add_argument("--handoff-netlist", help="netlist of the hand-off views, the final netlist if not given")
    parser.add_argument("--handoff-spef", help="parasitics of the hand-off views, the final SPEF if not given")
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest slack difference of a port, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_sdc_compare.tcl")
    command = shlex.split(args.openroad) + [script]

    # Time the final netlist under the project SDC and the views' netlist under the hand-off SDC, one mode and
    # corner a session
    designs = {"project": (args.top, args.netlist, args.spef),
               "handoff": (args.design, args.handoff_netlist or args.netlist, args.handoff_spef or args.spef)}
    jobs = []
    for mode, project_sdc in args.project:
        for corner, libs in args.libs:
            for role, sdc in (("project", project_sdc),
                              ("handoff", os.path.join(args.handoff, f"{args.design}_{mode}_{corner}.sdc"))):
                stem = os.path.join(args.out, f"{role}_{mode}_{corner}")
                top, netlist, spef = designs[role]
                environment = {"COMPARE_ROLE": role, "COMPARE_MODE": mode, "COMPARE_CORNER": corner,
                               "COMPARE_LEFS": args.lefs, "COMPARE_LIBS": libs, "FINAL_NETLIST": netlist,
                               "COMPARE_TOP": top, "FINAL_SPEF": spef, "COMPARE_SDC": os.path.abspath(sdc),
                               "COMPARE_SLACKS": f"{stem}.slacks"}
                if os.path.exists(f"{stem}.slacks"):
                    os.remove(f"{stem}.slacks")
                jobs.append(((mode, corner, role), environment, f"{stem}.log"))
    errors = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run, command, environment, log) for key, environment, log in jobs}
        for key, future in futures.items():
            try:
                future.result()
            except Unreadable as error:
                errors[key] = str(error)

    # Compare every port's setup and hold slack
    lines = [f"Port slack under the hand-off SDCs in {args.handoff} against the project SDC, tolerance {args.tolerance} ps"]
    verdicts = []
    failed = False
    for mode, _ in args.project:
        for corner, _ in args.libs:
            try:
                for role in ("project", "handoff"):
                    if (mode, corner, role) in errors:
                        raise Unreadable(errors[(mode, corner, role)])
                project = read_slacks(os.path.join(args.out, f"project_{mode}_{corner}.slacks"))
                handoff = read_slacks(os.path.join(args.out, f"handoff_{mode}_{corner}.slacks"))
            except Unreadable as error:
                failed = True
                lines.append(f"{mode} {corner}: ERROR {error}")
                verdicts.append(f"FAIL {mode} {corner}: could not be compared")
                continue
            faults, largest = compare(project, handoff, args.tolerance)
            lines.append("")
            lines.append(f"{mode} {corner}: {len(project)} ports")
            for check, _ in CHECKS:
                gap, name = largest.get(check, (None, None))
                lines.append(f"  largest {check} difference " + (f"{gap:+.4f} ps at {name}" if name else "none, untimed"))
            for name in NOTED:
                if name in project and name in handoff:
                    lines.append(f"  {name:13} setup {figure(project[name][1]):>9} {figure(handoff[name][1]):>9}"
                                 f"   hold {figure(project[name][2]):>9} {figure(handoff[name][2]):>9}")
            lines += [f"  {fault}" for fault in faults]
            failed = failed or bool(faults)
            verdicts.append(f"{'FAIL' if faults else 'PASS'} {mode} {corner}: {len(faults)} port differences "
                            f"in {len(project)} ports")

    lines.append("")
    lines += verdicts
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "compare.rpt"), "w") as file:
        file.write(report)
    print(report, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
