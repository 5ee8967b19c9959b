"""Standard-cell models for gate-level simulation"""

import os
import re
import sys
from pathlib import Path

MODEL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
VT_SUFFIXES = ("R", "L", "SL")
CLOCK_TO_OUTPUT_NS = 0.05

block_pattern = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)
output_buffer = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def write_models(path):
    """Write one file with every cell in each Vt flavour and each primitive once"""
    sources = sorted(MODEL_DIR.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) != 5:
        sys.exit(f"cell_models: expected 5 RVT model files in {MODEL_DIR}, found {len(sources)}")

    modules = {}
    primitives = {}
    for source in sources:
        for match in block_pattern.finditer(source.read_text()):
            kind, name = match.group(1), match.group(2)
            table = modules if kind == "module" else primitives
            table.setdefault(name, match.group(0))

    # Delay the flip-flop and latch outputs, but never a clock gate output. With zero delay everywhere, a flop at
    # the end of a deeper clock branch would take the data that its neighbour launched at the same edge.
    delayed = 0
    for name, text in modules.items():
        text, count = output_buffer.subn(rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, \3);", text)
        modules[name] = text
        delayed += count

    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    for suffix in VT_SUFFIXES:
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            renamed = name[: -len("R")] + suffix
            lines.append(text.replace(name, renamed, 1))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells in {len(VT_SUFFIXES)} Vt flavours, {len(primitives)} primitives, "
          f"{delayed} sequential outputs delayed by {CLOCK_TO_OUTPUT_NS} ns, written to {path}")


if __name__ == "__main__":
    write_models(sys.argv[1])
