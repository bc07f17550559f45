# ============================================================================
# stream.py: final DEF to GDS on the seven-layer stack
# ============================================================================

# The layer map comes from the cut stack's .lyt, so M8, M9, V7 and V8 have
# no GDS layer and nothing can be written to them.

import argparse
import os
import re
import sys

import klayout.db as pya

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("tech_file")
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
arguments = parser.parse_args()

technology = pya.Technology()
technology.load(arguments.tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False

# Routed block
layout = pya.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)

# Cell layouts
# The DEF reader makes each library cell from its LEF abstract. Those cells
# are emptied and replaced by the kit's drawn cells. The fakeram SRAMs have
# no drawn layout, so they stay empty cells, as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.cells:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
final = result.create_cell(top.name)
final.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fakeram7_", cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
for cell in result.top_cells():
    if cell.name != top.name:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(arguments.gds_file)
print(f"stream: {arguments.gds_file} written, {result.cells()} cells")
