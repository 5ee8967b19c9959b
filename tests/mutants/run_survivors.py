#!/usr/bin/env python3
"""Surviving mutants, applied by hand to a copy of the RTL"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
RTL = PROJECT / "rtl"
BENCH = [PROJECT / "tb" / name for name in ("nlf_tb_pkg.sv", "nlf_tb_csr_master.sv", "nlf_tb_source.sv",
                                            "nlf_tb_sink.sv", "nlf_tb.sv")]
MODELS = sorted((PROJECT / "models").glob("*.sv"))


@dataclass
class Change:
    file: str
    line: int
    old: str
    new: str


# Each mutant as the sign-off mutant check words it, written as source edits. A change that the
# sign-off makes in one instance only gets a parameter that the other instances leave at its default.
SURVIVORS = {
    13: ("bit 10 of the layer-1 bias index of MAC 2 stuck at 1, past the 768-bit vector", [
        Change("nlf_core.sv", 419, "l1_bias[24 * (8 * 32'(bias_set) + m) +: 24]",
               "l1_bias[(24 * (8 * 32'(bias_set) + m) | ((m == 2) ? 1024 : 0)) +: 24]"),
    ]),
    16: ("read register of tile macro 0 loaded in every cycle", [
        Change("nlf_sram_256x128.sv", 3, "module nlf_sram_256x128 (",
               "module nlf_sram_256x128 #(parameter bit READ_ALWAYS = 1'b0) ("),
        Change("nlf_sram_256x128.sv", 43, "read_pending <= ce & ~we;",
               "read_pending <= READ_ALWAYS ? 1'b1 : (ce & ~we);"),
        Change("nlf_tile_buffer.sv", 30, "nlf_sram_256x128 u_sram (",
               "nlf_sram_256x128 #(.READ_ALWAYS(i == 0)) u_sram ("),
    ]),
    25: ("count of a copy group taken from the layer-1 head", [
        Change("nlf_sequencer.sv", 340, "next_count <= out_count;",
               "next_count <= pick2 ? l2_head_count : l1_head_count;"),
    ]),
    95: ("row-store beat taken in any phase", [
        Change("nlf_loader.sv", 501, "assign take_top = (phase == PHASE_TOP) & emit_valid;",
               "assign take_top = 1'b1 & emit_valid;"),
    ]),
    111: ("ring 1 macro enabled in every cycle", [
        Change("nlf_ring_window.sv", 8, "parameter int OUT_PIXELS = 4356",
               "parameter int OUT_PIXELS = 4356,\n  parameter bit READ_ALWAYS = 1'b0"),
        Change("nlf_ring_window.sv", 224, "ram_ce <= write | read_go;",
               "ram_ce <= write | (READ_ALWAYS ? 1'b1 : read_go);"),
        Change("nlf_core.sv", 327, ".OUT_PIXELS(4356)", ".OUT_PIXELS(4356),\n    .READ_ALWAYS(1'b1)"),
    ]),
}


@dataclass
class Scope:
    top: str
    files: list
    parameters: dict
    boxes: list
    clocked_logic: bool = False
    mutant_parameters: dict = None
    lemma: str = None


# Module that each open formal proof compares, the modules below it that are cut at their pins,
# and whether the clock gates stay in the model, which then runs the clocks as logic. A proof with a
# lemma proves instead that the lemma's bad output never rises in the unchanged module.
LOADER = ["nlf_pkg.sv", "nlf_loader.sv", "nlf_loader_framer.sv", "nlf_loader_left_store.sv",
          "nlf_loader_row_store.sv", "nlf_loader_tags.sv"]
RING = ["nlf_pkg.sv", "nlf_ring_window.sv", "nlf_sram_256x64.sv", "nlf_clock_gate.sv"]
SCOPES = {
    25: Scope("nlf_sequencer", ["nlf_pkg.sv", "nlf_sequencer.sv"], {"P": 5}, []),
    95: Scope("nlf_loader", LOADER, {}, ["nlf_loader_row_store"], lemma="take_top_lemma.sv"),
    111: Scope("nlf_ring_window", RING, {"P": 5, "IN_WIDTH": 68, "OUT_WIDTH": 66, "IN_PIXELS": 4624,
                                         "OUT_PIXELS": 4356}, [], True, {"READ_ALWAYS": 1}),
}

# A change that shows at the sequencer's outputs, to see the open proof fail
SURVIVORS[0] = ("control: weight set of a layer-3 group forced to 0, not a survivor", [
    Change("nlf_sequencer.sv", 335, "next_set <= set[out_block];", "next_set <= 2'd0;"),
])
SCOPES[0] = SCOPES[25]


def fail(message):
    print(f"survivors: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def rtl_files(folder):
    """Return the RTL of a folder, package first"""
    files = sorted(folder.glob("*.sv"))
    return [path for path in files if path.name.endswith("_pkg.sv")] + \
           [path for path in files if not path.name.endswith("_pkg.sv")]


def apply(number, folder):
    """Copy the RTL into folder and make the mutant's edits, each exactly once on its line"""
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(RTL, folder)
    # Edit from the bottom up, so that a change that adds a line keeps the numbers above it
    for change in sorted(SURVIVORS[number][1], key=lambda change: (change.file, -change.line)):
        path = folder / change.file
        lines = path.read_text().split("\n")
        line = lines[change.line - 1]
        if line.count(change.old) != 1:
            fail(f"mutant {number}: {change.file}:{change.line} does not hold '{change.old}' once")
        lines[change.line - 1] = line.replace(change.old, change.new)
        path.write_text("\n".join(lines))
    subprocess.run(["diff", "-r", str(RTL), str(folder)], stdout=open(folder.parent / "mutant.diff", "w"))
    return rtl_files(folder)


def run(command, log, timeout_s, cwd):
    print(f"survivors: {' '.join(str(word) for word in command[:4])} ..., log {log}")
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout_s,
                                    cwd=cwd).returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, time.monotonic() - start


def prove(number, files, build, synth, hints):
    """Prove the synthesized netlist of the unchanged RTL against the mutant as the reference"""
    equiv_run = os.environ.get("EQUIV_RUN")
    if not equiv_run:
        fail("EQUIV_RUN is not set; run through make survivors")
    command = shlex.split(equiv_run) + ["--final", str(build / "none.v"), "--synth", str(synth),
                                        "--hints", str(hints), "--build", str(build / "equiv")]
    command = ["env"] + command + [str(path) for path in files]
    status, seconds = run(command, build / "equiv.log", 3600, PROJECT)
    text = (build / "equiv.log").read_text()
    verdict = re.search(r"^equiv: ([A-Z -]+):", text, re.M)
    verdict = verdict.group(1) if verdict else "no verdict"
    print(f"survivors: mutant {number}: proof {verdict}, exit {status}, {seconds:.0f} s")
    return status == 0 and verdict == "EQUIVALENT", verdict


def module_header(path, module):
    """Return the text of a module's header, from its name to the end of its port list"""
    match = re.search(rf"^module\s+{module}\b.*?\);", path.read_text(), re.M | re.S)
    if not match:
        fail(f"no header of {module} in {path}")
    return match.group(0)


def elaborate(scope, folder, role, build, parameters):
    """Write the Yosys script that reads one side of the proof into build/ROLE.il"""
    boxes = build / f"{role}_boxes.sv"
    boxes.write_text("".join(f"(* blackbox *)\n{module_header(folder / (box + '.sv'), box)}\nendmodule\n\n"
                             for box in scope.boxes))
    files = [folder / name for name in scope.files if name[:-3] not in scope.boxes]
    files += [boxes]
    if scope.clocked_logic:
        files += MODELS
    if scope.lemma and role == "gold":
        files.append(PROJECT / "tests/mutants" / scope.lemma)
    options = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    lines = [f"read_slang {options} --top {scope.top} " + " ".join(str(path) for path in files),
             f"hierarchy -top {scope.top}",
             "proc",
             "chformal -remove"]
    lines += [f"expose -evert {scope.top}/t:{box}" for box in scope.boxes]
    if scope.lemma and role == "gold":
        lines += [f"delete -port {scope.top}/o:*", f"expose {scope.top}/w:u_lemma.bad"]
    lines += ["opt_clean", f"rename {scope.top} {role}", f"write_rtlil {build / role}.il"]
    script = build / f"{role}.ys"
    script.write_text("\n".join(lines) + "\n")
    return script


def prove_open(number, folder, build):
    """Prove the mutant's module equal to the unchanged one with Yosys and ABC, from a start of zeros"""
    scope = SCOPES.get(number)
    if scope is None:
        fail(f"no module scope is listed for mutant {number}")
    build = build / "formal"
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)

    # Read both sides, the unchanged module as gold, or only that one for a lemma
    gate_parameters = dict(scope.parameters, **(scope.mutant_parameters or {}))
    sides = [("gold", RTL, scope.parameters)]
    if not scope.lemma:
        sides.append(("gate", folder, gate_parameters))
    for role, source, parameters in sides:
        script = elaborate(scope, source, role, build, parameters)
        status, _ = run(["yosys", "-q", "-l", str(build / f"{role}.log"), str(script)], build / f"{role}.out",
                        600, build)
        if status != 0:
            print(f"survivors: mutant {number}: Yosys could not read the {role} side, see {build / role}.log")
            return False, "no model"

    # Build the miter as an AIGER file, all registers starting at zero
    lines = ["read_rtlil gold.il", "read_rtlil gate.il",
             "miter -equiv -flatten -ignore_gold_x gold gate miter", "hierarchy -top miter", "memory_map"]
    if scope.lemma:
        lines = ["read_rtlil gold.il", "rename gold miter", "hierarchy -top miter", "flatten", "memory_map"]
    if scope.clocked_logic:
        lines.append("clk2fflogic")
    lines += ["opt_clean", "setundef -undriven -zero", "setundef -init -zero", "async2sync", "techmap",
              "opt -fast -nodffe -nosdff", "dffunmap", "aigmap", "opt_clean", "stat", "write_aiger -zinit miter.aig"]
    (build / "miter.ys").write_text("\n".join(lines) + "\n")
    status, _ = run(["yosys", "-l", "miter.log", "miter.ys"], build / "miter.out", 600, build)
    if status != 0 or not (build / "miter.aig").is_file():
        print(f"survivors: mutant {number}: no miter, see {build / 'miter.log'}")
        return False, "no miter"

    # Prove that the miter output never rises
    abc = "read_aiger miter.aig; print_stats; strash; dprove -r -m -j -F 2 -V 0 -A 8 -E 500"
    status, seconds = run(["yosys-abc", "-c", abc], build / "abc.log", 3600, build)
    text = (build / "abc.log").read_text()
    if "Networks are equivalent" in text or "Property proved" in text:
        verdict = "LEMMA PROVED" if scope.lemma else "EQUIVALENT"
    elif "Networks are not equivalent" in text or "was asserted" in text:
        verdict = "NOT EQUIVALENT"
    else:
        verdict = "UNDECIDED"
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    size = f"{stats.group(3)} latches, {stats.group(4)} AND gates" if stats else "size not read"
    print(f"survivors: mutant {number}: open proof of {scope.top}: {verdict}, {size}, {seconds:.0f} s")
    return verdict in ("EQUIVALENT", "LEMMA PROVED"), verdict


def simulate(number, files, build, test, seed):
    """Run one bench test on the mutant in the four-state simulator"""
    sim_run = os.environ.get("SIM_RUN")
    if not sim_run:
        fail("SIM_RUN is not set; run through make survivors")
    run_dir = build / f"sim_{test}"
    run_dir.mkdir(parents=True, exist_ok=True)
    command = shlex.split(sim_run) + ["nlf_tb"] + [str(path) for path in files + MODELS + BENCH]
    command += [f"+test={test}", f"+seed={seed}", f"+cases={PROJECT / 'tests/cases'}"]
    status, seconds = run(command, run_dir / "sim.log", 3600, run_dir)
    text = (run_dir / "sim.log").read_text()
    outcome = re.search(r"^(BENCH PASS|BENCH FAIL.*)$", text, re.M)
    outcome = outcome.group(1) if outcome else f"no bench verdict (exit {status})"
    print(f"survivors: mutant {number}: {test} in {seconds:.0f} s: {outcome[:300]}")
    return outcome


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=PROJECT / "build/mutants")
    parser.add_argument("--synth", type=Path, default=PROJECT / "build/flow/synth/nlf.v")
    parser.add_argument("--hints", type=Path, default=PROJECT / "build/flow/synth/hints")
    parser.add_argument("--prove", type=int, nargs="*", default=[], help="mutants to prove equal to the RTL")
    parser.add_argument("--prove-open", type=int, nargs="*", default=[],
                        help="mutants to prove equal with the open tools, on the module of their scope")
    parser.add_argument("--fails-open", type=int, nargs="*", default=[],
                        help="changes that the open proof must find unequal")
    parser.add_argument("--simulate", type=int, nargs="*", default=[],
                        help="mutants to run on the bench, which must fail")
    parser.add_argument("--test", default="smoke", help="bench test for --simulate")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--control", action="store_true",
                        help="also run the bench test on the unchanged RTL, which must pass")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for number in args.prove + args.simulate + args.prove_open + args.fails_open:
        if number not in SURVIVORS:
            fail(f"no change is listed for mutant {number}")

    # Unchanged RTL first, so that a failing mutant run means something
    if args.control:
        outcome = simulate("control", rtl_files(RTL), args.build.resolve() / "control", args.test, args.seed)
        ok = outcome == "BENCH PASS"
        passed, failed = passed + ok, failed + (not ok)

    # Mutants that a four-state run must catch
    for number in args.simulate:
        build = args.build.resolve() / str(number)
        print(f"survivors: mutant {number}: {SURVIVORS[number][0]}")
        files = apply(number, build / "rtl")
        outcome = simulate(number, files, build, args.test, args.seed)
        ok = outcome.startswith("BENCH FAIL")
        passed, failed = passed + ok, failed + (not ok)

    # Mutants to prove equal
    for number in args.prove:
        build = args.build.resolve() / str(number)
        print(f"survivors: mutant {number}: {SURVIVORS[number][0]}")
        files = apply(number, build / "rtl")
        ok, _ = prove(number, files, build, args.synth.resolve(), args.hints.resolve())
        passed, failed = passed + ok, failed + (not ok)

    # Mutants to prove equal with the open tools, and changes that must fail there
    for number in args.prove_open + args.fails_open:
        build = args.build.resolve() / str(number)
        print(f"survivors: mutant {number}: {SURVIVORS[number][0]}")
        apply(number, build / "rtl")
        ok, verdict = prove_open(number, build / "rtl", build)
        if number in args.fails_open:
            ok = verdict == "NOT EQUIVALENT"
        passed, failed = passed + ok, failed + (not ok)

    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
