# ============================================================================
# gds_layers.py: no shape on M8, M9, V7 or V8
# ============================================================================

import os
import re
import sys

import klayout.db as db

USAGE = "usage: $PYTHON_EXE scripts/gds_layers.py LAYOUT.gds [LAYERS.lyt]"
REMOVED = ("M8", "M9", "V7", "V8")


def finish(verdict, message):
    print(f"{verdict} gds_layers {message}")
    sys.exit(0 if verdict == "PASS" else 1)


def removed_layer_numbers(technology):
    """GDS layer number of each removed layer, from the kit's layer map."""
    with open(technology) as handle:
        text = handle.read()
    # The file holds one layer map per reader format; only one is filled.
    maps = " ".join(re.findall(r"<layer-map>(.*?)</layer-map>", text, re.S))
    numbers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", maps):
        base = name.split(".")[0]
        if base in REMOVED and name == base:
            numbers[base] = int(layer)
    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        finish("FAIL", f"layer map in {technology} lacks {' '.join(missing)}")
    return numbers


def main():
    if len(sys.argv) not in (2, 3):
        print(USAGE)
        finish("FAIL", "bad arguments")
    gds = sys.argv[1]
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt")
    technology = sys.argv[2] if len(sys.argv) == 3 else kit
    for path in (gds, technology):
        if not os.path.isfile(path):
            finish("FAIL", f"missing file {path}")
    numbers = removed_layer_numbers(technology)

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        finish("FAIL", f"cannot read {gds}: {error}")
    if layout.cells() == 0:
        finish("FAIL", f"no cells in {gds}")

    # Shapes of every datatype of each removed layer, in every cell
    # Labels and pins count, because they sit on the same GDS layer.
    counts = {name: 0 for name in REMOVED}
    datatypes = {name: set() for name in REMOVED}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, number in numbers.items():
            if info.layer != number:
                continue
            shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
            counts[name] += shapes
            if shapes:
                datatypes[name].add(info.datatype)

    for name in REMOVED:
        kinds = ",".join(str(datatype) for datatype in sorted(datatypes[name])) or "-"
        print(f"gds_layers: {name:3s} layer {numbers[name]:3d}  {counts[name]:8d} shapes  datatypes {kinds}")

    total = sum(counts.values())
    tops = [cell.name for cell in layout.top_cells()]
    tops = tops[0] if len(tops) == 1 else f"{len(tops)} top cells"
    figure = f"{total} shapes on M8, M9, V7 and V8 in {os.path.basename(gds)} ({tops}, {layout.cells()} cells)"
    finish("FAIL" if total else "PASS", figure)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        finish("FAIL", f"stopped: {error}")
