# ============================================================================
# short_gaps_cases.py: short_gaps against drawn gaps of known size
# ============================================================================
#
# Two small layouts on M1, M2 and M3. The clean one holds gaps that meet
# their rule exactly and shapes that must not pair: a side-to-side gap of
# 16 nm between long edges (rule S.1, not this check's), lone pads of 24 and
# 20 nm whose opposite edges face inwards, a tip 25 nm from a side, and on
# M1 a 20 nm tip-to-side gap inside a cell, which the check leaves to the
# kit. The bad one adds, on each layer, one gap under each of S.2 to S.5.
# The check must pass the first and fail the second with one marker for
# each of the twelve rules.

import os
import subprocess
import sys

import klayout.db as db

OUT_DIR = "build/checks/short_gaps"
LAYERS = {"M1": 19, "M2": 20, "M3": 30}


def nm(left, bottom, right, top):
    """A box in nanometres, at the kit's GDS unit of 0.25 nm."""
    return db.Box(*(round(value * 4) for value in (left, bottom, right, top)))


def layout(path, bad):
    ly = db.Layout()
    ly.dbu = 0.00025
    top = ly.create_cell("short_gaps_top")
    cell = ly.create_cell("short_gaps_cell")
    for name, number in LAYERS.items():
        shapes = top.shapes(ly.layer(number, 0))
        y = 10000 * list(LAYERS).index(name)
        # Clean: S.1 only, lone pads, a tip exactly 25 nm from a side
        shapes.insert(nm(0, y + 3000, 500, y + 3040))
        shapes.insert(nm(0, y + 3056, 500, y + 3096))
        shapes.insert(nm(2000, y, 2024, y + 24))
        shapes.insert(nm(2000, y + 1000, 2020, y + 1020))
        shapes.insert(nm(0, y + 4500, 500, y + 4518))
        shapes.insert(nm(525, y + 4400, 1000, y + 4600))
        if bad:
            # S.2: an 18 nm tip 20 nm from a side
            shapes.insert(nm(0, y, 500, y + 18))
            shapes.insert(nm(520, y - 100, 600, y + 118))
            # S.4: two 18 nm tips 26 nm apart
            shapes.insert(nm(0, y + 1000, 500, y + 1018))
            shapes.insert(nm(526, y + 1000, 1000, y + 1018))
            # S.3: two 30 nm tips 25 nm apart
            shapes.insert(nm(0, y + 2000, 500, y + 2030))
            shapes.insert(nm(525, y + 2000, 1000, y + 2030))
            # S.5: an 18 nm tip 26 nm from a 30 nm tip
            shapes.insert(nm(0, y + 4000, 500, y + 4018))
            shapes.insert(nm(526, y + 4000, 1000, y + 4030))
    # Inside a cell, on M1: a tip 20 nm from a side
    m1 = cell.shapes(ly.layer(LAYERS["M1"], 0))
    m1.insert(nm(0, 0, 500, 18))
    m1.insert(nm(520, -100, 600, 118))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(0, -40000 * 4))))
    ly.write(path)


def run_check(path):
    result = subprocess.run([sys.executable, "scripts/short_gaps.py", path, "short_gaps_top"],
                            capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    for line in lines:
        print(f"  {line}")
    return result.returncode, lines


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    clean, bad = os.path.join(OUT_DIR, "clean.gds"), os.path.join(OUT_DIR, "bad.gds")
    layout(clean, False)
    layout(bad, True)

    failures = []
    print(f"short_gaps_cases: clean layout {clean}")
    status, lines = run_check(clean)
    if status != 0 or not lines or not lines[-1].startswith("PASS short_gaps"):
        failures.append("the clean layout did not pass")
    print(f"short_gaps_cases: bad layout {bad}")
    status, lines = run_check(bad)
    counts = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["short_gaps:"] and len(words) >= 3:
            counts[words[1]] = int(words[2])
    expected = {f"{name}.S.{rule}": 1 for name in LAYERS for rule in (2, 3, 4, 5)}
    if status == 0 or not lines or not lines[-1].startswith("FAIL short_gaps 12 gaps"):
        failures.append("the bad layout did not fail with 12 gaps")
    if counts != expected:
        wrong = sorted(rule for rule in set(counts) | set(expected) if counts.get(rule) != expected.get(rule))
        failures.append(f"marker counts differ from one per rule at {', '.join(wrong)}")
    if failures:
        print(f"FAIL short_gaps_cases {'; '.join(failures)}")
        sys.exit(1)
    print("PASS short_gaps_cases the check passed the clean layout and failed the bad one once on each of S.2 to S.5 on M1, M2 and M3")


if __name__ == "__main__":
    main()
