#!/usr/bin/env python3
"""Leakage report on bad inputs"""

import gzip
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
SCRIPT = PROJECT / "flow/leakage.py"
CASES = PROJECT / "tests/cases/leakage"

# Sums of the case files by hand, reference and layout in uW
EXPECTED = {"TT": (1.800, 0.660), "SS": (6.000, 3.600)}


def inputs():
    return {
        "def": (CASES / "layout.def").read_text(),
        "reference": None,
        "TT": (CASES / "leakage_TT.lib").read_text(),
        "SS": (CASES / "leakage_SS.lib").read_text(),
        "min_reduction": None,
        "ceilings": [],
        "absent": [],
        "empty": [],
    }


def add_component(text, master):
    count = int(re.search(r"COMPONENTS (\d+) ;", text).group(1))
    text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + 1} ;")
    return text.replace("END COMPONENTS", f"    - extra {master} + PLACED ( 0 540 ) N ;\nEND COMPONENTS")


def keep_components(text, masters):
    lines = text.splitlines()
    kept = [line for line in lines if not line.startswith("    - ") or line.split()[2] in masters]
    count = sum(1 for line in kept if line.startswith("    - "))
    return re.sub(r"COMPONENTS \d+ ;", f"COMPONENTS {count} ;", "\n".join(kept) + "\n")


def drop_leakage(text, cell=None):
    start = text.index(f"  cell ({cell})") if cell else 0
    end = text.find("  cell (", start + 1) if cell else len(text)
    end = len(text) if end < 0 else end
    body = re.sub(r"    leakage_power \(\) \{.*?\n    \}\n", "", text[start:end], flags=re.S)
    return text[:start] + body + text[end:]


# Each case changes the good inputs and names a line that the report must print
def missing_cell(case):
    case["def"] = add_component(case["def"], "BUFx2_ASAP7_75t_R")
    return "TT: standard cell BUFx2_ASAP7_75t_R is in no Liberty file"


def cell_without_leakage(case):
    case["TT"] = drop_leakage(case["TT"], "NAND2xp5_ASAP7_75t_L")
    return "TT: standard cell NAND2xp5_ASAP7_75t_L has no leakage"


def liberty_without_leakage(case):
    case["SS"] = drop_leakage(case["SS"])
    return "SS: no leakage groups in"


def no_components(case):
    case["def"] = keep_components(case["def"], [])
    return "no standard cells counted"


def fillers_only(case):
    case["def"] = keep_components(case["def"], ["TAPCELL_ASAP7_75t_R", "FILLER_ASAP7_75t_R"])
    return "no standard cells counted"


def reduction_below_bar(case):
    case["reference"] = case["def"]
    case["min_reduction"] = 30
    return "TT leakage 0.00% below the reference, limit at least 30%: FAIL"


def one_corner_below_bar(case):
    case["reference"] = (CASES / "reference.def").read_text()
    case["min_reduction"] = 50
    return "SS leakage 40.00% below the reference, limit at least 50%: FAIL"


def ceiling_below_layout(case):
    case["ceilings"] = ["TT:0.659", "SS:3.6"]
    return "TT leakage 0.660 uW, limit at most 0.659 uW: FAIL"


def ceiling_unknown_corner(case):
    case["ceilings"] = ["FF:1.0"]
    return "ceiling 'FF:1.0' names a corner without Liberty files"


def ceiling_without_corner(case):
    case["ceilings"] = ["0.66"]
    return "ceiling '0.66' is not CORNER:UW"


def missing_liberty(case):
    case["absent"] = ["SS"]
    return "SS: cannot read"


def unparsed_liberty(case):
    case["TT"] = case["TT"].rstrip().removesuffix("}")
    return "TT: cannot read"


def no_liberty_files(case):
    case["empty"] = ["SS"]
    return "SS: no Liberty files"


CASES_BAD = {
    "missing_cell": (missing_cell, "a standard cell of the DEF in no Liberty file"),
    "cell_without_leakage": (cell_without_leakage, "a used Liberty cell without leakage groups"),
    "liberty_without_leakage": (liberty_without_leakage, "a Liberty file without leakage groups"),
    "no_components": (no_components, "a DEF without components"),
    "fillers_only": (fillers_only, "a DEF of taps and fillers alone"),
    "reduction_below_bar": (reduction_below_bar, "the layout given as its own reference, bar 30%"),
    "one_corner_below_bar": (one_corner_below_bar, "TT 63% and SS 40% below the reference, bar 50%"),
    "ceiling_below_layout": (ceiling_below_layout, "a TT ceiling 1 nW below the layout, SS at its ceiling"),
    "ceiling_unknown_corner": (ceiling_unknown_corner, "a ceiling at a corner without Liberty files"),
    "ceiling_without_corner": (ceiling_without_corner, "a ceiling without its corner"),
    "missing_liberty": (missing_liberty, "a Liberty file that does not exist"),
    "unparsed_liberty": (unparsed_liberty, "a Liberty file without its closing brace"),
    "no_liberty_files": (no_liberty_files, "a corner given no Liberty files"),
}


def run(case, folder):
    folder.mkdir()
    (folder / "layout.def").write_text(case["def"])
    paths = {}
    for corner in ("TT", "SS"):
        path = folder / f"leakage_{corner}.lib.gz"
        paths[corner] = "" if corner in case["empty"] else str(path)
        if corner in case["absent"] or corner in case["empty"]:
            continue
        with gzip.open(path, "wt") as liberty:
            liberty.write(case[corner])
    command = [sys.executable, str(SCRIPT), str(folder / "layout.def"), "--lef", str(CASES / "cells.lef"),
               "--libs", "TT", paths["TT"], "--libs", "SS", paths["SS"], "--report", str(folder / "leakage.rpt")]
    if case["reference"] is not None:
        (folder / "reference.def").write_text(case["reference"])
        command += ["--reference-def", str(folder / "reference.def")]
    if case["min_reduction"] is not None:
        command += ["--min-reduction", str(case["min_reduction"])]
    for ceiling in case["ceilings"]:
        command += ["--ceiling", ceiling]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, folder / "leakage.rpt"


def main():
    misses = 0
    with tempfile.TemporaryDirectory() as temporary:
        temporary = Path(temporary)

        # The good input must pass with the hand sums
        print("leakage_bad: good: layout 63% and 40% below the reference, bar 30%, at its ceilings, SS Liberty "
              "gzipped", flush=True)
        case = inputs()
        case["reference"] = (CASES / "reference.def").read_text()
        case["min_reduction"] = 30
        case["ceilings"] = ["TT:0.66", "SS:3.6"]
        status, output, report = run(case, temporary / "good")
        lines = output.splitlines()
        sums = {}
        for line in lines:
            words = line.split()
            if len(words) == 5 and words[1] == "uW" and words[0] in EXPECTED:
                sums[words[0]] = (float(words[2]), float(words[3]))
        print("\n".join(f"  {line}" for line in lines[-8:]))
        if status != 0 or lines[-1:] != ["LEAKAGE PASS"]:
            print(f"leakage_bad: FAIL good: the report ended with {status} on the good input")
            misses += 1
        elif any(abs(a - b) > 5e-4 for corner in EXPECTED for a, b in zip(sums.get(corner, ()), EXPECTED[corner])) \
                or sums.keys() != EXPECTED.keys():
            print(f"leakage_bad: FAIL good: sums {sums}, expected {EXPECTED}")
            misses += 1
        elif not report.exists() or report.read_text() != output:
            print("leakage_bad: FAIL good: the report file differs from the printed report")
            misses += 1
        else:
            print("leakage_bad: good input passed with the hand sums")

        # Each bad input must fail, for its own reason
        for name, (change, text) in CASES_BAD.items():
            print(f"leakage_bad: {name}: {text}", flush=True)
            case = inputs()
            expected = change(case)
            status, output, report = run(case, temporary / name)
            lines = output.splitlines()
            reasons = ("leakage: TT:", "leakage: SS:", "leakage: no ", "leakage: ceiling", "leakage: corner")
            print("\n".join(f"  {line}" for line in lines if "FAIL" in line or line.startswith(reasons)))
            if status == 0:
                print(f"leakage_bad: FAIL {name}: the report passed")
                misses += 1
            elif lines[-1:] != ["LEAKAGE FAIL"]:
                print(f"leakage_bad: FAIL {name}: the report ended with {status} without LEAKAGE FAIL")
                misses += 1
            elif not any(expected in line for line in lines):
                print(f"leakage_bad: FAIL {name}: no line with '{expected}'")
                misses += 1
            elif not report.exists() or "LEAKAGE FAIL" not in report.read_text():
                print(f"leakage_bad: FAIL {name}: no LEAKAGE FAIL in the report file")
                misses += 1
            else:
                print(f"leakage_bad: caught {name}")

    print(f"leakage_bad: {'FAIL' if misses else 'PASS'}, {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
