# ============================================================================
# metal_bends.py: no bend in M4 to M7, on the whole die
# ============================================================================
#
# The kit's design rule manual gives M4 to M7 one direction each, and rules
# M4.AUX.3 to M7.AUX.3 say that a shape of those layers may not bend: after
# merging, every shape is a rectangle. The flow's deck codes the rule, and
# sign-off runs the deck on a share of the die's windows only, so this check
# reads every shape of the die. A bend shows as a corner that turns inwards,
# which a manhattan shape has exactly when it is not a rectangle.
#
# Usage: $PYTHON_EXE scripts/metal_bends.py LAYOUT.gds TOP [REPORT.txt]
# Prints one line per layer, "metal_bends: LAYER COUNT at X Y ...", with the
# first inward corners, and a last line "PASS metal_bends ..." or
# "FAIL metal_bends ...".

import sys

import klayout.db as db

USAGE = "usage: $PYTHON_EXE scripts/metal_bends.py LAYOUT.gds TOP [REPORT.txt]"
LAYERS = (("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70))
DRAWN = 0
SHOWN = 4


def finish(verdict, message):
    print(f"{verdict} metal_bends {message}")
    sys.exit(0 if verdict == "PASS" else 1)


def inward_corners(polygon):
    """Points of the hull where the outline turns inwards (clockwise hulls in KLayout)."""
    points = list(polygon.each_point_hull())
    corners = []
    for at, point in enumerate(points):
        before, after = points[at - 1], points[(at + 1) % len(points)]
        cross = (point.x - before.x) * (after.y - point.y) - (point.y - before.y) * (after.x - point.x)
        if cross > 0:
            corners.append(point)
    return corners


def main():
    if len(sys.argv) not in (3, 4):
        print(USAGE)
        finish("FAIL", "bad arguments")
    gds, top_name = sys.argv[1], sys.argv[2]
    report_path = sys.argv[3] if len(sys.argv) == 4 else None

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        finish("FAIL", f"cannot read {gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        finish("FAIL", f"no cell {top_name} in {gds}")
    dbu = layout.dbu

    total, lines, counts = 0, [], {}
    for name, number in LAYERS:
        index = layout.find_layer(number, DRAWN)
        if index is None:
            finish("FAIL", f"no {name} ({number}/{DRAWN}) in {gds}")
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            finish("FAIL", f"{name} is empty in {gds}")
        places = []
        for polygon in region.each():
            if polygon.is_box():
                continue
            if polygon.holes() > 0:
                places.append((polygon.bbox().left, polygon.bbox().bottom))
            places += [(point.x, point.y) for point in inward_corners(polygon)]
        places = sorted(set(places))
        counts[name] = len(places)
        total += len(places)
        shown = " ".join(f"({x * dbu:.3f}, {y * dbu:.3f})" for x, y in places[:SHOWN])
        print(f"metal_bends: {name} {len(places)}" + (f" at {shown}" if places else ""))
        lines += [f"{name} {x * dbu:.4f} {y * dbu:.4f}\n" for x, y in places]

    if report_path:
        with open(report_path, "w") as handle:
            handle.writelines(lines)
    if total:
        broken = ", ".join(f"{name} {count}" for name, count in counts.items() if count)
        finish("FAIL", f"{total} inward corners: {broken}")
    finish("PASS", f"every shape of {', '.join(name for name, _ in LAYERS)} is a rectangle")


if __name__ == "__main__":
    main()
