# ============================================================================
# metal_bends_cases.py: metal_bends against drawn bends
# ============================================================================
#
# Two small layouts on M4 to M7. The clean one holds rectangles only, some
# drawn as overlapping or abutting boxes that merge into one rectangle, and
# one shape in a cell. The bad one adds, on each layer, a strap whose end
# overlaps a narrower pad that runs past it, as a rail stack's pad across a
# strap's end does: one shape with two inward corners. The check must pass
# the first and fail the second with two corners on each layer.

import os
import subprocess
import sys

import klayout.db as db

OUT_DIR = "build/checks/metal_bends"
LAYERS = {"M4": 40, "M5": 50, "M6": 60, "M7": 70}


def nm(left, bottom, right, top):
    """A box in nanometres, at the kit's GDS unit of 0.25 nm."""
    return db.Box(*(round(value * 4) for value in (left, bottom, right, top)))


def layout(path, bad):
    ly = db.Layout()
    ly.dbu = 0.00025
    top = ly.create_cell("metal_bends_top")
    cell = ly.create_cell("metal_bends_cell")
    for name, number in LAYERS.items():
        shapes = top.shapes(ly.layer(number, 0))
        y = 10000 * list(LAYERS).index(name)
        # Clean: overlapping and abutting boxes of one width
        shapes.insert(nm(0, y, 1000, y + 288))
        shapes.insert(nm(800, y, 2000, y + 288))
        shapes.insert(nm(2000, y, 2500, y + 288))
        shapes.insert(nm(0, y + 1000, 500, y + 1032))
        cell.shapes(ly.layer(number, 0)).insert(nm(0, y, 400, y + 32))
        if bad:
            # A strap that ends across a pad narrower than itself
            shapes.insert(nm(0, y + 3000, 1000, y + 3288))
            shapes.insert(nm(950, y + 3117, 1084, y + 3171))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(0, -40000 * 4))))
    ly.write(path)


def run_check(path):
    result = subprocess.run([sys.executable, "scripts/metal_bends.py", path, "metal_bends_top"],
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
    print(f"metal_bends_cases: clean layout {clean}")
    status, lines = run_check(clean)
    if status != 0 or not lines or not lines[-1].startswith("PASS metal_bends"):
        failures.append("the clean layout did not pass")
    print(f"metal_bends_cases: bad layout {bad}")
    status, lines = run_check(bad)
    counts = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["metal_bends:"] and len(words) >= 3:
            counts[words[1]] = int(words[2])
    expected = {name: 2 for name in LAYERS}
    if status == 0 or not lines or not lines[-1].startswith("FAIL metal_bends 8 inward corners"):
        failures.append("the bad layout did not fail with 8 inward corners")
    if counts != expected:
        wrong = sorted(name for name in LAYERS if counts.get(name) != expected[name])
        failures.append(f"corner counts differ from two per layer on {', '.join(wrong)}")
    if failures:
        print(f"FAIL metal_bends_cases {'; '.join(failures)}")
        sys.exit(1)
    print("PASS metal_bends_cases the check passed the clean layout and failed the bad one with two inward corners on each of M4 to M7")


if __name__ == "__main__":
    main()
