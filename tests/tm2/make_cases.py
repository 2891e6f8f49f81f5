#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent.parent
CHECK = ROOT / "scripts" / "check_tm2_spacing.py"

TOPMETAL2 = db.LayerInfo(134, 0)
TOPMETAL1 = db.LayerInfo(126, 0)
METAL1 = db.LayerInfo(8, 0)


def rectangle(cell, layer, left, bottom, width, height):
    cell.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + height))


def legal_lines(cell, layer):
    # Two 10 um straps at exactly the 5 um space over 200 um.
    rectangle(cell, layer, 0, 0, 10, 200)
    rectangle(cell, layer, 15, 0, 10, 200)

    # Wide strap and a 3 um line 3 um away, but side by side for 40 um only.
    rectangle(cell, layer, 60, 0, 10, 200)
    rectangle(cell, layer, 73, 80, 3, 40)

    # Two 4 um lines 2.5 um apart over 200 um: neither is wide.
    rectangle(cell, layer, 100, 0, 4, 200)
    rectangle(cell, layer, 106.5, 0, 4, 200)

    # A line of exactly 5 um beside a 4 um line 3 um away over 100 um: not wide.
    rectangle(cell, layer, 140, 0, 5, 100)
    rectangle(cell, layer, 148, 0, 4, 100)


def illegal_pair(cell, layer):
    # 10 um strap and a 3 um line 4 um away over 60 um.
    rectangle(cell, layer, 200, 0, 10, 200)
    rectangle(cell, layer, 214, 70, 3, 60)


def illegal_wide_pair(cell, layer):
    # Two 10 um straps 4 um apart over 100 um.
    rectangle(cell, layer, 300, 0, 10, 100)
    rectangle(cell, layer, 314, 0, 10, 100)


def write_case(path, name, draw):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    draw(layout, cell)
    layout.write(str(path))


def draw_good(layout, cell):
    legal_lines(cell, layout.layer(TOPMETAL2))


def draw_bad(layout, cell):
    layer = layout.layer(TOPMETAL2)
    legal_lines(cell, layer)
    illegal_pair(cell, layer)


def draw_bad_wide(layout, cell):
    layer = layout.layer(TOPMETAL2)
    legal_lines(cell, layer)
    illegal_wide_pair(cell, layer)


def draw_empty(layout, cell):
    legal_lines(cell, layout.layer(TOPMETAL1))
    illegal_pair(cell, layout.layer(METAL1))


# CASES
# name, drawing, check options, expected exit code, expected violations
CASES = [
    ("good", draw_good, [], 0, 0),
    ("bad", draw_bad, [], 1, 1),
    ("bad_wide", draw_bad_wide, [], 1, 1),
    ("empty", draw_empty, [], 1, 0),
    ("empty_expected", draw_empty, ["--expect-none"], 0, 0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "tm2"))
    parser.add_argument("--run", action="store_true", help="run the check on every case")
    parser.add_argument("--python", default=sys.executable)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = 0
    for name, draw, options, expected_code, expected_violations in CASES:
        path = out / f"{name}.gds"
        write_case(path, f"TM2_{name.upper()}", draw)
        if not args.run:
            continue

        result = subprocess.run([args.python, str(CHECK), str(path)] + options, capture_output=True, text=True)
        print(result.stdout, end="")
        violations = len(re.findall(r"^  violation ", result.stdout, re.M))
        if result.returncode == expected_code and violations == expected_violations:
            print(f"case {name}: as expected (exit {result.returncode}, violations {violations})")
        else:
            failures += 1
            print(f"case {name}: exit {result.returncode} with violations {violations}, "
                  f"expected exit {expected_code} with violations {expected_violations}")

    if failures:
        print(f"{failures} of {len(CASES)} cases wrong")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
