# ============================================================================
# gds_layers_m8.py: gds_layers must reject one added M8 shape
# ============================================================================

import os
import subprocess
import sys

import klayout.db as db

USAGE = "usage: $PYTHON_EXE tests/cases/gds_layers_m8.py [LAYOUT.gds]"
OUT_DIR = "build/checks/gds_layers"
M8 = (80, 0)


def run_check(gds):
    result = subprocess.run([sys.executable, "scripts/gds_layers.py", gds], capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    for line in lines:
        print(f"  {line}")
    return result.returncode, lines[-1] if lines else ""


def small_layout(path):
    """A two-cell layout on M1 to M7 and their vias, as a stand-in."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gds_layers_top")
    leaf = layout.create_cell("gds_layers_leaf")
    for number in (19, 20, 30, 40, 50, 60, 70, 21, 25, 35, 45, 55, 65):
        leaf.shapes(layout.layer(number, 0)).insert(db.Box(0, 0, 1000, 200))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(0, 0))))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(0, 2000))))
    layout.write(path)


def main():
    if len(sys.argv) > 2:
        print(USAGE)
        sys.exit(2)
    os.makedirs(OUT_DIR, exist_ok=True)
    if len(sys.argv) == 2:
        source = sys.argv[1]
    else:
        source = os.path.join(OUT_DIR, "small.gds")
        small_layout(source)

    # Copy with one M8 box in the top cell
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    box = top.bbox()
    top.shapes(layout.layer(*M8)).insert(db.Box(box.left, box.bottom, box.left + 200, box.bottom + 200))
    broken = os.path.join(OUT_DIR, "with_m8_" + os.path.basename(source))
    layout.write(broken)

    print(f"gds_layers_m8: unchanged {source}")
    clean_status, clean_line = run_check(source)
    print(f"gds_layers_m8: copy with one M8 shape {broken}")
    broken_status, broken_line = run_check(broken)

    failures = []
    if clean_status != 0 or not clean_line.startswith("PASS gds_layers"):
        failures.append("the unchanged layout did not pass")
    if broken_status == 0 or not broken_line.startswith("FAIL gds_layers 1 shapes"):
        failures.append("the added M8 shape was not reported as the one failure")
    if failures:
        print(f"FAIL gds_layers_m8 {'; '.join(failures)}")
        sys.exit(1)
    print(f"PASS gds_layers_m8 the check passed {os.path.basename(source)} and failed its copy with one M8 shape")


if __name__ == "__main__":
    main()
