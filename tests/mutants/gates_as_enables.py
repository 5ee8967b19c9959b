# Clock gates as enables, for the open proofs
#
# Run inside Yosys as yosys -y, with the scripts before and after it in BEFORE and AFTER. BEFORE must
# leave a flat design in which nlf_clock_gate is kept as a cell. Each flop on a gated clock then moves
# to the gate's input clock and holds its value where enable, rst and test_en are all low. The clock pin
# of a cut module sees the free-running clock. TIE joins clock inputs, as KEEP=GONE pairs.

import os
import sys

from pyosys import libyosys as ys

GATE = "\\nlf_clock_gate"


def fail(message):
    print(f"gates_as_enables: {message}")
    sys.stdout.flush()
    os._exit(1)


# Names are kept for the whole run, because a name freed by Python can leave the module's tables stale.
NAMES = []


def name(kind, cell):
    NAMES.append(ys.IdString("$ungate$" + kind + "$" + "".join(c if c.isalnum() else "_" for c in cell.name.str())))
    return NAMES[-1]


def port(cell, name):
    return cell.getPort(ys.IdString(f"\\{name}"))


def main():
    design = ys.yosys_get_design()
    ys.run_pass(f"script {os.environ['BEFORE']}", design)
    top = design.top_module()
    if top is None:
        fail("no top module")

    # every flop a plain one
    flops = []
    for cell in top.selected_cells():
        kind = cell.type.str()
        if kind == "$dff":
            flops.append(cell)
        elif kind in ("$adff", "$aldff", "$dffsr", "$dlatch", "$sr", "$mem", "$mem_v2", "$dffe", "$sdff",
                      "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre", "$ff", "$memwr", "$memwr_v2",
                      "$memrd", "$memrd_v2", "$meminit", "$meminit_v2"):
            fail(f"{cell.name.str()} is a {kind}; run memory_map and dffunmap first")

    # tied clock inputs
    for pair in filter(None, os.environ.get("TIE", "").split(",")):
        keep, gone = pair.split("=")
        keep_wire = top.wire(ys.IdString(f"\\{keep}"))
        gone_wire = top.wire(ys.IdString(f"\\{gone}"))
        if keep_wire is None or gone_wire is None:
            fail(f"no clock {keep} or {gone} in {top.name.str()}")
        moved = [flop for flop in flops if flop.getPort(ys.IdString("\\CLK")) == ys.SigSpec(gone_wire)]
        for flop in moved:
            flop.setPort(ys.IdString("\\CLK"), ys.SigSpec(keep_wire))
        print(f"gates_as_enables: {len(moved)} flops moved from {gone} to {keep}")

    # each gate
    gates = [cell for cell in top.selected_cells() if cell.type.str() == GATE]
    total = 0
    for gate in gates:
        gclk = port(gate, "gclk")
        enable = top.Or(name("or1", gate), port(gate, "enable"), port(gate, "rst"))
        enable = top.Or(name("or2", gate), enable, port(gate, "test_en"))
        clock = port(gate, "clk")
        moved = [flop for flop in flops if flop.getPort(ys.IdString("\\CLK")) == gclk]
        for flop in moved:
            data = flop.getPort(ys.IdString("\\D"))
            state = flop.getPort(ys.IdString("\\Q"))
            held = top.Mux(name("mux", flop), state, data, enable)
            flop.setPort(ys.IdString("\\D"), held)
            flop.setPort(ys.IdString("\\CLK"), clock)
        top.remove(gate)
        top.connect(gclk, clock)
        total += len(moved)
        print(f"gates_as_enables: {gate.name.str()}: {len(moved)} flops")

    # every flop left runs on an input clock
    for cell in top.selected_cells():
        if cell.type.str() == "$dff":
            clock = cell.getPort(ys.IdString("\\CLK"))
            if not clock.is_wire() or not clock.as_wire().port_input:
                fail(f"{cell.name.str()} still runs on {clock.as_wire().name.str() if clock.is_wire() else 'logic'}")
    print(f"gates_as_enables: {len(gates)} gates, {total} flops given enables")
    ys.run_pass(f"script {os.environ['AFTER']}", design)

    # Leave at once, because the embedded interpreter can crash on its way out of Yosys.
    sys.stdout.flush()
    os._exit(0)


main()
