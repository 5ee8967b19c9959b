#!/usr/bin/env python3
# NLF idle-to-full-load power ratio

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_activity

WINDOWS = ("load", "idle")
GROUPS = ("Clock", "Sequential", "Combinational")
report_lines = []


def say(text):
    print(text, flush=True)
    report_lines.append(text)


def leave(code):
    with open(os.path.join(arguments.build, "idle_ratio.rpt"), "w") as report:
        report.write("\n".join(report_lines) + "\n")
    sys.exit(code)


def fail(message):
    say(f"idle_ratio: {message}")
    say("IDLE RATIO FAIL")
    leave(2)


def need(path, what):
    if not path or not os.path.isfile(path):
        fail(f"missing {what}: {path}")
    return path


def start(command, log_path, environment=None):
    print(f"idle_ratio: running {' '.join(command)[:160]} > {log_path}", flush=True)
    log = open(log_path, "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)


def finish(processes, what):
    codes = [process.wait() for process in processes]
    if any(codes):
        fail(f"{what} exited with {codes}")


parser = argparse.ArgumentParser(description="Idle and full-load standard-cell power from the workload's activity")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", default="", help="extracted parasitics; without them wires are estimated from --def")
parser.add_argument("--def", dest="def_file", default="")
parser.add_argument("--rc", default="", help="layer resistance and capacitance script for the estimate")
parser.add_argument("--sdc", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--sim", required=True, help="gate-level run command")
parser.add_argument("--design", required=True, help="design file of the speed grade, for the bench and macros")
parser.add_argument("--lanes", type=int, required=True, help="lane count that the workload run must report")
parser.add_argument("--power", default="openroad -no_init -exit -threads 2")
parser.add_argument("--build", default="build/power")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--reuse-activity", action="store_true", help="take the window activity of the last run")
parser.add_argument("--period-ns", type=float, default=0.709)
parser.add_argument("--limit", type=float, default=15.0, help="largest idle share of full load, percent")
parser.add_argument("--min-annotated", type=float, default=95.0, help="smallest share of pins with activity, percent")
arguments = parser.parse_args()
began = time.time()
os.makedirs(arguments.build, exist_ok=True)
say(f"idle_ratio: netlist {arguments.netlist}")

# Check the inputs
need(arguments.netlist, "netlist")
need(arguments.sdc, "constraints")
for path in arguments.lib:
    need(path, "Liberty file")
for path in arguments.lef:
    need(path, "LEF file")
for flavour in ("RVT", "LVT", "SLVT"):
    if not any(f"_{flavour}_TT_" in os.path.basename(path) for path in arguments.lib):
        fail(f"no typical Liberty for {flavour}")
if arguments.spef:
    need(arguments.spef, "parasitics")
else:
    need(arguments.def_file, "DEF for the wire estimate")
    need(arguments.rc, "layer RC script")
    say("idle_ratio: no SPEF given, wire loads are estimated from placement")
with open(need(arguments.design, "design file")) as design_file:
    design = json.load(design_file)
bench = design["bench"]
defines = [f"+define+{name}={value}" for name, value in design.get("defines", {}).items()]
say(f"idle_ratio: P = {arguments.lanes}, design {arguments.design}, defines: {' '.join(defines) or 'none'}")
macro_models = [need(f"models/{name}.sv", "macro model") for name in design["macros"]]
build = arguments.build

# Copy the RVT cell models to LVT and SLVT names, because the kit models RVT alone
model_sources = sorted(glob.glob(os.path.join(arguments.cell_models, "asap7sc7p5t_*_RVT_TT_*.v")))
if len(model_sources) != 5:
    fail(f"expected 5 RVT cell model files in {arguments.cell_models}, found {len(model_sources)}")
cells_path = os.path.join(build, "cells.v")
with open(cells_path, "w") as cells:
    for suffix in ("R", "L", "SL"):
        for source in model_sources:
            with open(source) as model:
                cells.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", model.read()))

# List the grade's defines, then the sources with the bench first, so that the cell models' timescale stays
# with them
file_list = os.path.join(build, "files.f")
sources = bench["files"] + macro_models + [arguments.netlist, cells_path]
with open(file_list, "w") as listing:
    listing.write("\n".join(defines + [os.path.abspath(path) for path in sources]) + "\n")
workload = [word for entry in bench["plusargs"] if "workload" in entry for word in entry.split()]
if not workload:
    fail("no workload run among the bench's plusargs")
plusargs = workload + [f"+seed={arguments.seed}", f"+period_ns={arguments.period_ns:g}"]
simulator = shlex.split(arguments.sim)

windows_path = os.path.join(build, "windows.json")
if arguments.reuse_activity:
    # Take the windows and activity of the last run, when they are newer than the netlist
    try:
        with open(windows_path) as windows_file:
            saved = json.load(windows_file)
        spans = {window: tuple(saved[window]) for window in WINDOWS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no earlier windows to reuse: {error}")
    if saved.get("lanes") != arguments.lanes:
        fail(f"the earlier windows come from a run at P = {saved.get('lanes')}, not {arguments.lanes}")
    for window in WINDOWS:
        saif = os.path.join(build, f"{window}_nets.saif")
        if not os.path.isfile(saif) or os.path.getmtime(saif) < os.path.getmtime(arguments.netlist):
            fail(f"no {window} activity newer than the netlist to reuse: {saif}")
        say(f"idle_ratio: {window} window {spans[window][0]} to {spans[window][1]} ns, activity reused from {saif}")
else:
    # Run the whole workload on the netlist for its windows
    full_log = os.path.join(build, "full.log")
    finish([start(simulator + [bench["top"], file_list, os.path.join(build, "full"), "--"] + plusargs, full_log)],
           "the gate-level workload run")
    with open(full_log) as log:
        lines = [line.strip() for line in log]
    results = [line for line in lines if line.startswith("BENCH ")]
    if results != ["BENCH PASS"]:
        fail(f"the gate-level workload run did not pass: {results or 'no verdict'}")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (-?\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    for name in ("lanes", "load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"):
        if name not in figures:
            fail(f"no FIGURE {name} in {full_log}")
    if figures["lanes"] != arguments.lanes:
        fail(f"the netlist has P = {figures['lanes']}, the grade {arguments.lanes}")
    spans = {window: (figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]) for window in WINDOWS}
    for window, (begin, end) in spans.items():
        say(f"idle_ratio: {window} window {begin} to {end} ns, {(end - begin) / arguments.period_ns:.0f} core_clk cycles")

    # Record activity in both windows
    runs = []
    for window, (begin, end) in spans.items():
        saif = os.path.join(build, f"{window}_nets.saif")
        if os.path.exists(saif):
            os.remove(saif)
        command = simulator + [bench["top"], file_list, os.path.join(build, window),
                               "--window", saif, "nlf_tb/dut", str(begin * 1000), str(end * 1000), "--"] + plusargs
        runs.append(start(command, os.path.join(build, f"{window}_sim.log")))
    finish(runs, "a window run")
    with open(windows_path, "w") as windows_file:
        json.dump(dict(spans, lanes=arguments.lanes), windows_file)

# Spread each net's activity onto the pins of its cells, and check the clock and the window length
for window, (begin, end) in spans.items():
    try:
        summary = pin_activity.convert(os.path.join(build, f"{window}_nets.saif"), arguments.netlist, "nlf",
                                       "nlf_tb/dut", os.path.join(build, f"{window}_pins.saif"), "core_clk")
    except (OSError, pin_activity.ActivityError) as error:
        fail(str(error))
    if summary["timescale"] != "(TIMESCALE 1 ps)":
        fail(f"{window} activity has {summary['timescale']}, expected 1 ps")
    duration_ns = summary["duration"] / 1000.0
    if abs(duration_ns - (end - begin)) > arguments.period_ns:
        fail(f"{window} activity lasts {duration_ns:.3f} ns, the window {end - begin} ns")
    if not summary["clock_toggles"]:
        fail(f"core_clk does not toggle in the {window} window")
    period = 2.0 * duration_ns / summary["clock_toggles"]
    if abs(period / arguments.period_ns - 1.0) > 0.01:
        fail(f"core_clk period {period:.4f} ns in the {window} window, expected {arguments.period_ns} ns")
    say(f"idle_ratio: {window} activity on {summary['nets']} nets and {summary['pins']} pins, "
          f"{summary['missing']} pins without activity, core_clk period {period:.4f} ns")

# Compute the power of each window
runs = []
for window in WINDOWS:
    environment = dict(os.environ, POWER_LIBS=" ".join(arguments.lib), POWER_LEFS=" ".join(arguments.lef),
                       POWER_NETLIST=arguments.netlist, POWER_SPEF=arguments.spef, POWER_DEF=arguments.def_file,
                       POWER_RC=arguments.rc, POWER_SDC=arguments.sdc, POWER_SCOPE="nlf_tb/dut",
                       POWER_SAIF=os.path.join(build, f"{window}_pins.saif"),
                       POWER_JSON=os.path.join(build, f"{window}_power.json"))
    command = shlex.split(arguments.power) + [os.path.join(os.path.dirname(__file__), "window_power.tcl")]
    runs.append(start(command, os.path.join(build, f"{window}_power.log"), environment))
finish(runs, "a power run")

# Read back the groups and the annotation
power = {}
for window in WINDOWS:
    with open(os.path.join(build, f"{window}_power.log")) as log:
        text = log.read()
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation report in {window}_power.log")
    share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    if share < arguments.min_annotated:
        fail(f"{window}: activity on {share:.2f}% of pins, at least {arguments.min_annotated:g}% needed")
    say(f"idle_ratio: {window}: activity on {share:.2f}% of pins")
    try:
        with open(os.path.join(build, f"{window}_power.json")) as report:
            groups = json.load(report)
        power[window] = {group: 1000.0 * groups[group]["total"] for group in GROUPS + ("Macro",)}
    except (OSError, ValueError, KeyError) as error:
        fail(f"unreadable power report for the {window} window: {error}")
    power[window]["cells"] = sum(power[window][group] for group in GROUPS)

# Report both windows and the ratio
say(f"{'mW':16} {'full load':>10} {'idle':>10} {'idle %':>8}")
for group in GROUPS + ("cells", "Macro"):
    load_mw = power["load"][group]
    idle_mw = power["idle"][group]
    label = "standard cells" if group == "cells" else group.lower() + (" (left out)" if group == "Macro" else "")
    share = f"{100.0 * idle_mw / load_mw:8.2f}" if load_mw > 0 else f"{'-':>8}"
    say(f"{label:16} {load_mw:10.3f} {idle_mw:10.3f} {share}")
if power["load"]["cells"] <= 0:
    fail("no standard-cell power at full load")
ratio = 100.0 * power["idle"]["cells"] / power["load"]["cells"]
parasitics = f"SPEF {arguments.spef}" if arguments.spef else "wires estimated from placement"
say(f"idle_ratio: typical corner, {parasitics}, {time.time() - began:.0f} s")
verdict = "PASS" if ratio <= arguments.limit else "FAIL"
say(f"idle/full load {ratio:.2f}% of standard-cell power, limit at most {arguments.limit:g}%: {verdict}")
say(f"IDLE RATIO {verdict}")
leave(0 if verdict == "PASS" else 1)
