#!/usr/bin/env python3
"""LEF interface check on bad inputs"""

import filecmp
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
CHECK = PROJECT / "flow/lef_compare.py"
CASES = PROJECT / "tests/cases/lef_compare"
RELEASED = PROJECT / "views/nlf_p8.lef"


def run(new):
    result = subprocess.run([sys.executable, str(CHECK), str(RELEASED), str(new)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)

        # The committed cases must equal the generator's output
        generated = subprocess.run([sys.executable, str(CASES / "make_cases.py"), "--output", str(scratch)],
                                   capture_output=True, text=True)
        names = sorted(path.name for path in CASES.glob("*.lef"))
        if generated.returncode or not names:
            sys.exit(f"lef_compare cases: the generator failed\n{generated.stdout}{generated.stderr}")
        for name in names:
            same = (scratch / name).exists() and filecmp.cmp(scratch / name, CASES / name, shallow=False)
            print(f"lef_compare cases: {name} {'equals' if same else 'DIFFERS FROM'} the generator's output")
            failures += not same

        # The released abstract and an obstruction change pass
        for name, path in {"released abstract": RELEASED, "obstruction changed": CASES / "obstruction_changed.lef"}.items():
            code, text = run(path)
            print(f"lef_compare cases: {name}: exit {code}, {'passes' if code == 0 else 'NOT PASSED'}")
            if code:
                print(text)
                failures += 1

        # Each bad input must fail
        lines = RELEASED.read_text().splitlines(keepends=True)
        (scratch / "cut.lef").write_text("".join(lines[: len(lines) // 2]))
        (scratch / "other_size.lef").write_text("".join(line.replace("SIZE 282.42 BY 189", "SIZE 282.42 BY 190")
                                                        for line in lines))
        bad = {
            "pin moved": CASES / "pin_moved.lef",
            "pin order": CASES / "pin_order.lef",
            "size changed": scratch / "other_size.lef",
            "file cut short": scratch / "cut.lef",
            "missing file": scratch / "none.lef",
        }
        for name, path in bad.items():
            code, text = run(path)
            seen = code != 0 and ("FAIL" in text or "error" in text)
            print(f"lef_compare cases: {name}: exit {code}, {'fails as it must' if seen else 'NOT REJECTED'}")
            if not seen:
                print(text)
                failures += 1

    print("lef_compare cases: " + ("PASS" if not failures else f"FAIL, {failures} cases wrong"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
