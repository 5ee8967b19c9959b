#!/usr/bin/env python3
"""Spare cell report on bad inputs"""

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
SCRIPT = PROJECT / "flow/spare_report.py"
CASE = PROJECT / "tests/cases/spares/layout.def"
CELLS = "INVx2 BUFx2 NAND2x1 NOR2x1 XOR2x1 AOI22x1 OAI22x1 SDFHx1 TIEHIx1 TIELOx1"


def add_register(text, name, x, y):
    count = int(re.search(r"COMPONENTS (\d+) ;", text).group(1))
    text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + 1} ;")
    return text.replace("END COMPONENTS", f"    - {name} DFFHQNx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;\nEND COMPONENTS")


def drop_component(text, name):
    count = int(re.search(r"COMPONENTS (\d+) ;", text).group(1))
    text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count - 1} ;")
    return re.sub(rf"\n    - {name} [^\n]*;", "", text)


# Each case changes the good DEF, and names its exit code and a line that the report must print
CASES = {
    "good": (lambda text: text, 0, "SPARE REPORT PASS"),
    "far register": (lambda text: add_register(text, "u_core.far_q", 60000, 10000), 1,
                     "1 of 2 registers stand farther than 30 um from a full cluster, such as u_core.far_q"),
    "missing kind": (lambda text: drop_component(text, "spare_x0y0_xor2"), 1,
                     "cluster x0y0: missing ['xor2'], extra none, wrong cell none"),
    "wrong drive": (lambda text: text.replace("NAND2x1_ASAP7_75t_R", "NAND2x2_ASAP7_75t_R"), 1,
                    "cluster x0y0: missing none, extra none, wrong cell ['nand2']"),
    "open flop clock": (lambda text: text.replace("( spare_x0y0_sdfh CLK ) ", ""), 1,
                        "cluster x0y0: input off the tie net while no output is used: spare_x0y0_sdfh"),
    "no components": (lambda text: re.sub(r"COMPONENTS.*END COMPONENTS\n", "", text, flags=re.S), 2,
                      "no COMPONENTS section"),
    "no nets": (lambda text: re.sub(r"NETS.*END NETS\n", "", text, flags=re.S), 2, "no NETS section"),
}


def main():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("spares: FLOW_HOME is not set, so the cell LEFs cannot be found")
        print("0 passed, 1 failed")
        sys.exit(1)
    lefs = [f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (change, code, expected) in CASES.items():
            layout = Path(folder) / "layout.def"
            layout.write_text(change(CASE.read_text()))
            command = [sys.executable, str(SCRIPT), str(layout), "--cells", CELLS]
            for lef in lefs:
                command += ["--lef", lef]
            result = subprocess.run(command, capture_output=True, text=True, timeout=120)
            found = expected in result.stdout
            ok = result.returncode == code and found
            print(f"spares: {name}: exit {result.returncode} (expected {code}), "
                  f"{'found' if found else 'missing'} '{expected}': {'pass' if ok else 'FAIL'}")
            if not ok:
                print(result.stdout[-2000:] + result.stderr[-2000:])
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
