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
from dataclasses import dataclass, replace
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
        Change("nlf_core.sv", 431, "l1_bias[24 * (8 * 32'(bias_set) + m) +: 24]",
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
        Change("nlf_ring_window.sv", 225, "ram_ce <= write | read_go;",
               "ram_ce <= write | (READ_ALWAYS ? 1'b1 : read_go);"),
        Change("nlf_core.sv", 324, ".OUT_PIXELS(4356)", ".OUT_PIXELS(4356),\n    .READ_ALWAYS(1'b1)"),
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
    gates_as_enables: bool = False
    tie: dict = None
    shared_ram: str = None
    frames: int = 2
    wrapper: str = None
    pdr_s: int = 60
    lemma_on_copy: bool = False
    lemma_wire: str = "u_lemma.bad"
    expose: list = None
    mask: dict = None
    induction: int = 0


# Module that each open formal proof compares, the modules below it that are cut at their pins,
# and whether the clock gates stay in the model, which then runs the clocks as logic. A proof with a
# lemma proves instead that the lemma's bad output never rises in the unchanged module.
#
# With gates_as_enables each nlf_clock_gate is cut and its flops take the gate's enable instead, and
# tie joins clock inputs whose flops carry the gate's enable in their own code. With shared_ram the
# fakeram instance of that name is cut on both sides and both read one shared RAM (shared_ram_miter.v).
# A wrapper in tests/mutants is read on both sides and is the top of the scope; a wrapper that is also
# the lemma has the single output bad. A mutant with a list of scopes passes when every one passes. A
# lemma is read from the unchanged RTL, or from the copy with lemma_on_copy, to see it fail.
#
# A scope with induction set is proved by k-induction over that many frames instead, with the base
# case checked by bounded model checking over frames cycles. Its lemma carries the helper invariants
# that make it inductive.
LOADER = ["nlf_pkg.sv", "nlf_loader.sv", "nlf_loader_framer.sv", "nlf_loader_left_store.sv",
          "nlf_loader_row_store.sv", "nlf_loader_tags.sv"]
RING = ["nlf_pkg.sv", "nlf_ring_window.sv", "nlf_sram_256x64.sv", "nlf_clock_gate.sv"]
RING_PARAMETERS = {"P": 5, "IN_WIDTH": 68, "OUT_WIDTH": 66, "IN_PIXELS": 4624, "OUT_PIXELS": 4356}
CORE = ["nlf_pkg.sv", "nlf_core.sv", "nlf_sequencer.sv", "nlf_tile_window.sv", "nlf_ring_window.sv",
        "nlf_mac_lane.sv", "nlf_requant_lane.sv", "nlf_write_queue.sv", "nlf_clock_gate.sv",
        "nlf_tile_buffer.sv", "nlf_sram_256x128.sv"]
CORE_BOXES = ["nlf_clock_gate", "nlf_ring_window", "nlf_mac_lane", "nlf_requant_lane", "nlf_write_queue",
              "fakeram_256x128"]
TILE_WRITES = Scope("tile_write_lemma", LOADER + ["nlf_clock_gate.sv"], {}, ["nlf_clock_gate", "nlf_loader_row_store"],
                    lemma="tile_write_lemma.sv", wrapper="tile_write_lemma.sv", gates_as_enables=True, pdr_s=900)
TILE_FILL = Scope("tile_scope", CORE + ["nlf_sram_256x64.sv"], {},
                  ["nlf_clock_gate", "nlf_mac_lane", "nlf_requant_lane", "fakeram_256x128", "fakeram_256x64"],
                  wrapper="tile_scope.sv", gates_as_enables=True, lemma="tile_fill_lemma.sv",
                  lemma_wire="u_core.u_lemma.bad", pdr_s=300)
TILE_CENTRE = replace(TILE_FILL, lemma="tile_centre_lemma.sv", induction=2, frames=24)
FULL_FLAGS = Scope("nlf_sequencer", ["nlf_pkg.sv", "nlf_sequencer.sv"], {"P": 5}, [], lemma="full_flag_lemma.sv")
TILE_SCOPE = Scope("tile_scope", CORE, {}, CORE_BOXES, wrapper="tile_scope.sv", gates_as_enables=True,
                   shared_ram="u_tile_buffer.g_macro[0].u_sram.u_macro", frames=6, pdr_s=900,
                   expose=["u_core.l1_inflight", "u_core.centre_inflight"],
                   mask={"tile_write": "tile_write & ~{{2{|{{gold:u_core.l1_inflight}[1], {gold:u_core.centre_inflight}[1]}}},"
                                       " {2{|{{gold:u_core.l1_inflight}[0], {gold:u_core.centre_inflight}[0]}}}}"})
SCOPES = {
    16: [TILE_WRITES, FULL_FLAGS, TILE_FILL, TILE_CENTRE, TILE_SCOPE],
    25: Scope("nlf_sequencer", ["nlf_pkg.sv", "nlf_sequencer.sv"], {"P": 5}, []),
    95: Scope("nlf_loader", LOADER, {}, ["nlf_loader_row_store"], lemma="take_top_lemma.sv"),
    111: Scope("nlf_ring_window", RING, RING_PARAMETERS, ["nlf_clock_gate", "fakeram_256x64"],
               mutant_parameters={"READ_ALWAYS": 1}, gates_as_enables=True, tie={"clk": "store_clk"},
               shared_ram="u_ring.u_macro", frames=6),
}

# A change that shows at the sequencer's outputs, to see the open proof fail
SURVIVORS[0] = ("control: weight set of a layer-3 group forced to 0, not a survivor", [
    Change("nlf_sequencer.sv", 335, "next_set <= set[out_block];", "next_set <= 2'd0;"),
])
SCOPES[0] = SCOPES[25]

# A loader that takes a full buffer, and a tile macro read one word off, to see the lemma and the
# proof of mutant 16 fail
SURVIVORS[2] = ("control: loader takes a header whatever the full flags, not a survivor", [
    Change("nlf_loader.sv", 179, "assign header_allowed = run & hdr_room & ~tile_full[next_buffer];",
           "assign header_allowed = run & hdr_room;"),
])
SCOPES[2] = replace(TILE_WRITES, lemma_on_copy=True)
SURVIVORS[3] = ("control: tile macro 0 reads the word after its address, not a survivor", [
    Change("nlf_tile_buffer.sv", 28, "assign addr = tile_wr_ce[i] ? tile_wr_addr[8 * PARITY +: 8] : tile_rd_addr[8 * i +: 8];",
           "assign addr = tile_wr_ce[i] ? tile_wr_addr[8 * PARITY +: 8] : tile_rd_addr[8 * i +: 8] + 8'(i == 0);"),
])
SCOPES[3] = TILE_SCOPE

# A tile buffer filled without being marked full, to see the fill lemma fail
SURVIVORS[4] = ("control: full flag never set by tile_done, not a survivor", [
    Change("nlf_sequencer.sv", 241, "full[b] <= 1'b1;", "full[b] <= 1'b0;"),
])
SCOPES[4] = replace(TILE_FILL, lemma_on_copy=True)

# Full flags that tile_done never sets, to see the link of the sequencer to the flag model fail
SURVIVORS[5] = ("control: full flag never set by tile_done, against the flag model, not a survivor",
                SURVIVORS[4][1])
SCOPES[5] = replace(FULL_FLAGS, lemma_on_copy=True)

# Centre reads that start in the wrong buffer after a reset, to see the centre-read lemma fail
SURVIVORS[6] = ("control: centre reads start in buffer 1, not a survivor", [
    Change("nlf_tile_window.sv", 435, "centre_block <= 1'b0;", "centre_block <= 1'b1;"),
])
SCOPES[6] = replace(TILE_CENTRE, lemma_on_copy=True)

# A ring read one word off, to see the shared-RAM proof fail
SURVIVORS[1] = ("control: ring reads the word after its index, not a survivor", [
    Change("nlf_ring_window.sv", 227, "ram_addr <= write ? written[7:0] : index[7:0];",
           "ram_addr <= write ? written[7:0] : index[7:0] + 8'd1;"),
])
SCOPES[1] = Scope("nlf_ring_window", RING, RING_PARAMETERS, ["nlf_clock_gate", "fakeram_256x64"],
                  gates_as_enables=True, tie={"clk": "store_clk"}, shared_ram="u_ring.u_macro", frames=6)

# Speed grade, P = 8. The sign-off draws the mutants of each grade on their own, so a number here can
# name another change than the same number at P = 5. Changes 0 to 6 are the bad inputs of the proofs
# that both grades share, and 7 to 12 those of the proofs made for P = 8.
P8_SURVIVORS = {
    16: SURVIVORS[16],
    17: ("bit 3 of the write queue's count inverted as the queue drains", [
        Change("nlf_write_queue.sv", 67, "count <= count - 4'd1;", "count <= (count - 4'd1) ^ 4'b1000;"),
    ]),
    25: SURVIVORS[25],
    90: ("pixel clock of the tile window enabled by stage 2 alone", [
        Change("nlf_tile_window.sv", 607, "assign pixel_enable = stage_valid[2] | stage_valid[3];",
               "assign pixel_enable = stage_valid[2] | 1'b0;"),
    ]),
    94: ("bit 3 of the ring 2 column cleared where a fill ends", [
        Change("nlf_ring_window.sv", 8, "parameter int OUT_PIXELS = 4356",
               "parameter int OUT_PIXELS = 4356,\n  parameter bit COLUMN_STUCK = 1'b0"),
        Change("nlf_ring_window.sv", 152, "filling <= 1'b0;",
               "filling <= 1'b0;\n        if (COLUMN_STUCK) column[3] <= 1'b0;"),
        Change("nlf_core.sv", 361, ".OUT_PIXELS(4096)", ".OUT_PIXELS(4096),\n    .COLUMN_STUCK(1'b1)"),
    ]),
    95: SURVIVORS[95],
    112: SURVIVORS[111],
}
for number in range(7):
    P8_SURVIVORS[number] = SURVIVORS[number]

RING1_P8 = dict(RING_PARAMETERS, P=8)
RING2_P8 = {"P": 8, "IN_WIDTH": 66, "OUT_WIDTH": 64, "IN_PIXELS": 4356, "OUT_PIXELS": 4096}
RING_SCOPE_P8 = replace(SCOPES[1], parameters=RING1_P8)
SEQUENCER_P8 = replace(SCOPES[25], parameters={"P": 8})
FULL_FLAGS_P8 = replace(FULL_FLAGS, parameters={"P": 8})
TILE_FILL_P8 = replace(TILE_FILL, parameters={"P": 8})
TILE_CENTRE_P8 = replace(TILE_CENTRE, parameters={"P": 8})
TILE_SCOPE_P8 = replace(TILE_SCOPE, parameters={"P": 8})

# Mutant 17 is equal to the RTL while every group loaded into the write queue has an even count. The
# window and ring lemmas give even heads, the sequencer lemma even loads from even heads, and the
# queue is then proved equal with bit 0 of its load count held low.
WINDOW_COUNTS = Scope("nlf_tile_window", ["nlf_pkg.sv", "nlf_tile_window.sv"], {"P": 8}, [],
                      lemma="window_count_lemma.sv")
RING_COUNTS = replace(RING_SCOPE_P8, shared_ram=None, lemma="ring_count_lemma.sv")
QUEUE_COUNTS = Scope("queue_count_lemma", ["nlf_pkg.sv", "nlf_sequencer.sv"], {"P": 8}, [],
                     lemma="queue_count_lemma.sv", wrapper="queue_count_lemma.sv", pdr_s=600)
QUEUE = Scope("queue_scope", ["nlf_pkg.sv", "nlf_write_queue.sv"], {"P": 8}, [], wrapper="queue_scope.sv")

# Mutant 90 is compared with the pixel clock gate in the model and from a reset in the first cycle
PIXELS = Scope("pixel_scope", ["nlf_pkg.sv", "nlf_tile_window.sv", "nlf_clock_gate.sv"], {"P": 8},
               ["nlf_clock_gate"], wrapper="pixel_scope.sv", gates_as_enables=True, frames=6, pdr_s=900)

P8_SCOPES = {
    16: [TILE_WRITES, FULL_FLAGS_P8, TILE_FILL_P8, TILE_CENTRE_P8, TILE_SCOPE_P8],
    17: [WINDOW_COUNTS, RING_COUNTS, QUEUE_COUNTS, QUEUE],
    25: SEQUENCER_P8,
    90: PIXELS,
    94: replace(RING_SCOPE_P8, parameters=RING2_P8, mutant_parameters={"COLUMN_STUCK": 1}),
    95: SCOPES[95],
    112: replace(RING_SCOPE_P8, mutant_parameters={"READ_ALWAYS": 1}),
    0: SEQUENCER_P8,
    1: RING_SCOPE_P8,
    2: SCOPES[2],
    3: TILE_SCOPE_P8,
    4: replace(TILE_FILL_P8, lemma_on_copy=True),
    5: replace(FULL_FLAGS_P8, lemma_on_copy=True),
    6: replace(TILE_CENTRE_P8, lemma_on_copy=True),
}

# Windows and loads of odd count, to see each lemma of mutant 17 fail
P8_SURVIVORS[7] = ("control: layer-1 windows of 7 pixels, not a survivor", [
    Change("nlf_tile_window.sv", 149, "remaining[3:0] : 4'(P);", "remaining[3:0] : 4'(P - 1);"),
])
P8_SCOPES[7] = replace(WINDOW_COUNTS, lemma_on_copy=True)
P8_SURVIVORS[8] = ("control: ring windows of 7 pixels, not a survivor", [
    Change("nlf_ring_window.sv", 98, "remaining[3:0] : 4'(P);", "remaining[3:0] : 4'(P - 1);"),
])
P8_SCOPES[8] = replace(RING_COUNTS, lemma_on_copy=True)
P8_SURVIVORS[9] = ("control: layer-1 group counts made odd by the sequencer, not a survivor", [
    Change("nlf_sequencer.sv", 352, "next_count <= l1_head_count;", "next_count <= l1_head_count | 4'd1;"),
])
P8_SCOPES[9] = replace(QUEUE_COUNTS, lemma_on_copy=True)

# Mutant 17 on a queue that may load odd counts, to see the queue proof fail
P8_SURVIVORS[10] = ("control: mutant 17 with odd load counts, not a survivor", P8_SURVIVORS[17][1])
P8_SCOPES[10] = replace(QUEUE, parameters={"P": 8, "EVEN_COUNTS": 0})

# Mutant 90 at P = 5, where groups cross a row end and take a second segment
P8_SURVIVORS[11] = ("control: mutant 90 at P = 5, not a survivor", P8_SURVIVORS[90][1])
P8_SCOPES[11] = replace(PIXELS, parameters={"P": 5})

# A column bit cleared as the column steps, to see the ring 2 proof fail. Bit 3 itself is first
# wrong after eight reads of a fill, deeper than the proof's search reaches in its time limit.
P8_SURVIVORS[12] = ("control: bit 0 of the ring 2 column cleared at each step, not a survivor", [
    Change("nlf_ring_window.sv", 8, "parameter int OUT_PIXELS = 4356",
           "parameter int OUT_PIXELS = 4356,\n  parameter bit COLUMN_STUCK = 1'b0"),
    Change("nlf_ring_window.sv", 138, "column <= column + 4'd1;",
           "column <= (column + 4'd1) & {3'b111, ~COLUMN_STUCK};"),
])
P8_SCOPES[12] = P8_SCOPES[94]

GRADES = {5: (SURVIVORS, SCOPES), 8: (P8_SURVIVORS, P8_SCOPES)}


def fail(message):
    print(f"survivors: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def rtl_files(folder):
    """Return the RTL of a folder, package first"""
    files = sorted(folder.glob("*.sv"))
    return [path for path in files if path.name.endswith("_pkg.sv")] + \
           [path for path in files if not path.name.endswith("_pkg.sv")]


def apply(number, changes, folder):
    """Copy the RTL into folder and make the mutant's edits, each exactly once on its line"""
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(RTL, folder)
    # Edit from the bottom up, so that a change that adds a line keeps the numbers above it
    for change in sorted(changes, key=lambda change: (change.file, -change.line)):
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


def prove(number, files, build, synth, hints, defines):
    """Prove the synthesized netlist of the unchanged RTL against the mutant as the reference"""
    equiv_run = os.environ.get("EQUIV_RUN")
    if not equiv_run:
        fail("EQUIV_RUN is not set; run through make survivors")
    command = shlex.split(equiv_run) + ["--final", str(build / "none.v"), "--synth", str(synth),
                                        "--hints", str(hints), "--build", str(build / "equiv")]
    command += [word for define in defines for word in ("--define", define)]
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


def box_source(folder, box):
    """Return the file that holds a cut module, in the RTL or among the models"""
    for path in (folder / f"{box}.sv", PROJECT / "models" / f"{box}.sv"):
        if path.is_file():
            return path
    fail(f"no source of {box}")


def elaborate(scope, folder, role, build, parameters):
    """Write the Yosys scripts that read one side of the proof into build/ROLE.il, and return the command"""
    boxes = build / f"{role}_boxes.sv"
    boxes.write_text("".join(f"(* blackbox *)\n{module_header(box_source(folder, box), box)}\nendmodule\n\n"
                             for box in scope.boxes))
    files = [folder / name for name in scope.files if name[:-3] not in scope.boxes]
    files += [boxes]
    if scope.clocked_logic:
        files += MODELS
    if scope.wrapper:
        files.append(PROJECT / "tests/mutants" / scope.wrapper)
    if scope.lemma and role == "gold" and scope.lemma != scope.wrapper:
        files.append(PROJECT / "tests/mutants" / scope.lemma)
    options = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    lines = [f"read_slang {options} --top {scope.top} " + " ".join(str(path) for path in files),
             f"hierarchy -top {scope.top}",
             "proc",
             "chformal -remove"]
    lines += [f"expose -evert {scope.top}/t:{box}" for box in scope.boxes
              if not (scope.gates_as_enables and box == "nlf_clock_gate")]
    if scope.lemma and role == "gold" and scope.lemma != scope.wrapper:
        lines += [f"delete -port {scope.top}/o:*", f"expose {scope.top}/w:{scope.lemma_wire}"]
    if scope.lemma and role == "gold" and scope.lemma == scope.wrapper:
        lines.append(f"delete -port {scope.top}/o:* {scope.top}/w:bad %d")
    if not scope.lemma:
        lines += [f"expose {scope.top}/w:{name}" for name in scope.expose or []]
    ending = ["opt_clean", f"rename {scope.top} {role}", f"write_rtlil {build / role}.il"]
    script = build / f"{role}.ys"
    if not scope.gates_as_enables:
        script.write_text("\n".join(lines + ending) + "\n")
        return ["yosys", "-q", "-l", str(build / f"{role}.log"), str(script)]

    # Flops behind a clock gate take its enable, in a pass between the two scripts. Arrays are mapped to
    # flops first, because a memory on a gated clock would otherwise keep its write port on the free clock.
    lines += ["flatten", "opt_clean", "memory -nomap", "memory_map", "opt_clean", "dffunmap", "opt_clean"]
    script.write_text("\n".join(lines) + "\n")
    after = build / f"{role}_after.ys"
    after.write_text("\n".join(["opt_clean", "check -assert"] + ending) + "\n")
    tie = ",".join(f"{keep}={gone}" for keep, gone in (scope.tie or {}).items())
    return ["env", f"BEFORE={script}", f"AFTER={after}", f"TIE={tie}", "yosys", "-q", "-l",
            str(build / f"{role}.log"), "-y", str(PROJECT / "tests/mutants/gates_as_enables.py")]


def ports(path, module):
    """Return the ports of a module in an RTLIL file as (name, direction, width)"""
    found = []
    inside = False
    for line in path.read_text().split("\n"):
        if line.startswith("module "):
            inside = line.split()[1] == f"\\{module}"
        match = re.match(r"\s+wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$", line) if inside else None
        if match:
            found.append((match.group(3), match.group(2), int(match.group(1) or 1)))
    if not found:
        fail(f"no ports of {module} in {path}")
    return found


def ident(name):
    """Return a Verilog identifier for a port name, escaped where it holds dots or brackets"""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def local(side, name):
    return f"{side}_" + re.sub(r"\W", "_", name)


def shared_ram_harness(scope, build):
    """Write the miter of both sides around one shared RAM, as build/harness.v"""
    gold = ports(build / "gold.il", "gold")
    gate = ports(build / "gate.il", "gate")
    if gold != gate:
        fail("the two sides of the proof have different ports")
    ram = scope.shared_ram + "."
    pins = {name[len(ram):]: (direction, width) for name, direction, width in gold if name.startswith(ram)}
    if set(pins) != {"rd_out", "addr_in", "we_in", "wd_in", "clk", "ce_in"}:
        fail(f"the pins of {scope.shared_ram} are not those of a fakeram: {sorted(pins)}")
    width = pins["rd_out"][1]

    # Shared inputs, compared outputs
    inputs = [(name, width) for name, direction, width in gold if direction == "input" and not name.startswith(ram)]
    outputs = [(name, width) for name, direction, width in gold if direction == "output" and not name.startswith(ram)]
    lines = ["module harness ("]
    lines += [f"  input wire [{width - 1}:0] {ident(name)}," for name, width in inputs]
    lines += [f"  input wire [{width - 1}:0] read_value,", "  output wire bad", ");", ""]
    for side in ("gold", "gate"):
        lines += [f"  wire [{width - 1}:0] {local(side, name)};" for name, width in outputs]
        lines += [f"  wire [{pins[pin][1] - 1}:0] {side}_ram_{pin};" for pin in sorted(pins)]
    lines.append("  wire ram_bad;")

    # Inputs that both sides see only where a proved lemma lets them through
    masked = {}
    for name, expression in (scope.mask or {}).items():
        width = dict(inputs)[name]
        masked[name] = f"masked_{name}"
        text = re.sub(r"\{gold:([^}]+)\}", lambda match: local("gold", match.group(1)), expression)
        lines.append(f"  wire [{width - 1}:0] masked_{name} = {text};")
    for side in ("gold", "gate"):
        connections = [f".{ident(name)}({masked.get(name, ident(name))})" for name, _ in inputs]
        connections += [f".{ident(name)}({local(side, name)})" for name, _ in outputs]
        connections += [f".\\{ram}{pin} ({side}_ram_{pin})" for pin in sorted(pins)]
        lines += ["", f"  {side} u_{side} (", "    " + ",\n    ".join(connections), "  );"]
    lines += ["", f"  shared_ram_miter #(.WIDTH({width})) u_ram (", "    .clk(clk), .read_value(read_value),"]
    for side in ("gold", "gate"):
        lines.append(f"    .{side}_ce({side}_ram_ce_in), .{side}_we({side}_ram_we_in), .{side}_addr({side}_ram_addr_in),"
                     f" .{side}_wdata({side}_ram_wd_in), .{side}_rdata({side}_ram_rd_out),")
    lines += ["    .bad(ram_bad)", "  );", ""]
    differs = " |\n    ".join(f"({local('gold', name)} != {local('gate', name)})" for name, _ in outputs)
    lines += [f"  assign bad = ram_bad |\n    {differs};", "", "endmodule", ""]
    (build / "harness.v").write_text("\n".join(lines))


def prove_open(number, scopes, folder, build):
    """Prove each scope of a mutant, and return whether all passed with the last verdict that failed"""
    if scopes is None:
        fail(f"no module scope is listed for mutant {number}")
    if not isinstance(scopes, list):
        scopes = [scopes]
    verdicts = [prove_scope(number, scope, folder, build / ("formal" if index == 0 else f"formal{index}"))
                for index, scope in enumerate(scopes)]
    failed = [verdict for ok, verdict in verdicts if not ok]
    return not failed, failed[-1] if failed else verdicts[-1][1]


def prove_scope(number, scope, folder, build):
    """Prove the mutant's module equal to the unchanged one with Yosys and ABC, from a start of zeros"""
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)

    # Read both sides, the unchanged module as gold, or only that one for a lemma
    gate_parameters = dict(scope.parameters, **(scope.mutant_parameters or {}))
    sides = [("gold", folder if scope.lemma_on_copy else RTL, scope.parameters)]
    if not scope.lemma:
        sides.append(("gate", folder, gate_parameters))
    for role, source, parameters in sides:
        command = elaborate(scope, source, role, build, parameters)
        status, _ = run(command, build / f"{role}.out", 600, build)
        if status != 0:
            print(f"survivors: mutant {number}: Yosys could not read the {role} side, see {build / role}.log")
            return False, "no model"

    # Build the miter as an AIGER file, all registers starting at zero
    lines = ["read_rtlil gold.il", "read_rtlil gate.il",
             "miter -equiv -flatten -ignore_gold_x gold gate miter", "hierarchy -top miter", "memory_map"]
    if scope.lemma:
        lines = ["read_rtlil gold.il", "rename gold miter", "hierarchy -top miter", "flatten", "memory_map"]
    if scope.shared_ram:
        shared_ram_harness(scope, build)
        lines = ["read_rtlil gold.il", "read_rtlil gate.il",
                 f"read_verilog {PROJECT / 'tests/mutants/shared_ram_miter.v'} harness.v",
                 "hierarchy -top harness", "proc", "flatten", "rename harness miter", "memory_map"]
    if scope.clocked_logic:
        lines.append("clk2fflogic")
    lines += ["opt_clean", "setundef -undriven -zero", "setundef -init -zero", "async2sync", "techmap",
              "opt -fast -nodffe -nosdff", "dffunmap", "aigmap", "opt_clean"]
    # An out-of-range select leaves constant x bits, which take the same zero on both sides
    if scope.shared_ram:
        lines.append("setundef -zero")
    lines += ["stat", "write_aiger -zinit miter.aig"]
    (build / "miter.ys").write_text("\n".join(lines) + "\n")
    status, _ = run(["yosys", "-l", "miter.log", "miter.ys"], build / "miter.out", 600, build)
    if status != 0 or not (build / "miter.aig").is_file():
        print(f"survivors: mutant {number}: no miter, see {build / 'miter.log'}")
        return False, "no miter"

    # Prove that the miter output never rises
    abc = (f"read_aiger miter.aig; print_stats; strash; "
           f"dprove -r -m -j -F {scope.frames} -V 0 -A 8 -E 500 -T {scope.pdr_s}")
    if scope.induction:
        abc = f"read_aiger miter.aig; print_stats; strash; bmc3 -F {scope.frames}; ind -F {scope.induction}"
    status, seconds = run(["yosys-abc", "-c", abc], build / "abc.log", 3600, build)
    text = (build / "abc.log").read_text()
    base = re.search(r"No output asserted in\s+(\d+) frames", text)
    if scope.induction and "was asserted" in text:
        verdict = "NOT EQUIVALENT"
    elif scope.induction and not (base and int(base.group(1)) >= scope.induction):
        verdict = "UNDECIDED"
    elif "Networks are equivalent" in text or "Property proved" in text:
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
    parser.add_argument("--lanes", type=int, choices=sorted(GRADES), default=5,
                        help="lane count P of the grade whose mutants are answered")
    parser.add_argument("--define", action="append", default=[],
                        help="define for the whole-design proofs, as NAME=VALUE")
    parser.add_argument("--control", action="store_true",
                        help="also run the bench test on the unchanged RTL, which must pass")
    args = parser.parse_args()

    survivors, scopes = GRADES[args.lanes]
    print(f"survivors: mutants of the grade at P = {args.lanes}")
    passed = 0
    failed = 0
    for number in args.prove + args.simulate + args.prove_open + args.fails_open:
        if number not in survivors:
            fail(f"no change is listed for mutant {number} at P = {args.lanes}")

    # The bench runs the RTL at its default lane count, which is P = 5
    if args.lanes != 5 and (args.simulate or args.control):
        fail(f"the four-state bench runs take P = 5 only, not P = {args.lanes}")

    # Unchanged RTL first, so that a failing mutant run means something
    if args.control:
        outcome = simulate("control", rtl_files(RTL), args.build.resolve() / "control", args.test, args.seed)
        ok = outcome == "BENCH PASS"
        passed, failed = passed + ok, failed + (not ok)

    # Mutants that a four-state run must catch
    for number in args.simulate:
        build = args.build.resolve() / str(number)
        print(f"survivors: mutant {number}: {survivors[number][0]}")
        files = apply(number, survivors[number][1], build / "rtl")
        outcome = simulate(number, files, build, args.test, args.seed)
        ok = outcome.startswith("BENCH FAIL")
        passed, failed = passed + ok, failed + (not ok)

    # Mutants to prove equal
    for number in args.prove:
        build = args.build.resolve() / str(number)
        print(f"survivors: mutant {number}: {survivors[number][0]}")
        files = apply(number, survivors[number][1], build / "rtl")
        ok, _ = prove(number, files, build, args.synth.resolve(), args.hints.resolve(), args.define)
        passed, failed = passed + ok, failed + (not ok)

    # Mutants to prove equal with the open tools, and changes that must fail there
    for number in args.prove_open + args.fails_open:
        build = args.build.resolve() / str(number)
        print(f"survivors: mutant {number}: {survivors[number][0]}")
        apply(number, survivors[number][1], build / "rtl")
        ok, verdict = prove_open(number, scopes.get(number), build / "rtl", build)
        if number in args.fails_open:
            ok = verdict == "NOT EQUIVALENT"
        passed, failed = passed + ok, failed + (not ok)

    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
