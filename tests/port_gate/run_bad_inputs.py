#!/usr/bin/env python3
"""Port to clock-gate enable check on bad inputs"""

import glob
import os
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
CHECK = PROJECT / "flow/port_gate_check.py"
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

HEAD = """module nlf(core_clk, in_valid, scan_en, out);
  input core_clk;
  input in_valid;
  input scan_en;
  output out;
  wire held;
  wire enable;
  wire gated;
"""
FLOP = """  DFFHQNx1_ASAP7_75t_R \\u_port.held  (
    .CLK(core_clk),
    .D(in_valid),
    .QN(held)
  );
"""
GATED = """  DFFHQNx1_ASAP7_75t_R u_out (
    .CLK(gated),
    .D(held),
    .QN(out)
  );
endmodule
"""


def gate(enable, test):
    return f"""  ICGx1_ASAP7_75t_R \\u_gate.u_icg  (
    .GCLK(gated),
    .CLK(core_clk),
    .ENA({enable}),
    .SE({test})
  );
"""


def run(netlist, folder, name):
    path = folder / f"{name}.v"
    path.write_text(netlist)
    libs = [glob.glob(str(LIB_DIR / f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"))[0] for group in ("SEQ", "SIMPLE")]
    command = [sys.executable, str(CHECK), "--netlist", str(path), "--clock", "core_clk", "--test-enable", "scan_en"]
    for lib in libs:
        command += ["--lib", lib]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)

        # A registered enable passes
        code, text = run(HEAD + FLOP + gate("held", "scan_en") + GATED, scratch, "good")
        print(f"port_gate cases: registered enable: exit {code}")
        if code != 0 or "PORT GATE CHECK PASS" not in text:
            print(text)
            failures += 1

        # Each bad input must fail
        and_gate = """  AND2x2_ASAP7_75t_R u_and (
    .A(in_valid),
    .B(held),
    .Y(enable)
  );
"""
        bad = {
            "port through a gate to ENA": HEAD + FLOP + and_gate + gate("enable", "scan_en") + GATED,
            "port straight to ENA": HEAD + FLOP + gate("in_valid", "scan_en") + GATED,
            "data port at SE": HEAD + FLOP + gate("held", "in_valid") + GATED,
            "test enable at ENA": HEAD + FLOP + gate("scan_en", "scan_en") + GATED,
            "cell in no Liberty file": HEAD + FLOP.replace("DFFHQNx1", "DFFHQNx9") + gate("held", "scan_en") + GATED,
            "unparsed statement": HEAD + "  assign enable = held;\n" + FLOP + gate("held", "scan_en") + GATED,
            "no clock gate": HEAD + FLOP + GATED.replace("gated", "core_clk"),
        }
        for name, netlist in bad.items():
            code, text = run(netlist, scratch, name.replace(" ", "_"))
            caught = code != 0 and "PORT GATE CHECK FAIL" in text
            print(f"port_gate cases: {name}: exit {code}, {'failed as it must' if caught else 'NOT CAUGHT'}")
            if not caught:
                print(text)
                failures += 1

        # A missing netlist fails
        command = [sys.executable, str(CHECK), "--netlist", str(scratch / "missing.v"), "--lib", "none.lib"]
        result = subprocess.run(command, capture_output=True, text=True)
        caught = result.returncode != 0 and "PORT GATE CHECK FAIL" in result.stdout
        print(f"port_gate cases: missing netlist: exit {result.returncode}, {'failed as it must' if caught else 'NOT CAUGHT'}")
        if not caught:
            failures += 1

    print(f"port_gate cases: {failures} failures")
    sys.exit(1 if failures else 0)


main()
