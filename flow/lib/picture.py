# ============================================================================
# picture.py: layout picture of the routed block
# ============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

# Routing layers only
# Cell internals, fill and cell frames would turn the picture grey at this
# scale, so only the routing layers M2 to M7 are drawn, each in its own
# colour.
layers = [
    ("M2", 20, 0, 0x4060ff),
    ("M3", 30, 0, 0x40c040),
    ("M4", 40, 0, 0xe0a000),
    ("M5", 50, 0, 0xc040c0),
    ("M6", 60, 0, 0x00b0b0),
    ("M7", 70, 0, 0xe04040),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(arguments.gds_file, True)
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in layers:
    node = lay.LayerProperties()
    node.source = f"{layer}/{datatype}@{index + 1}"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if name == "M7" else 1
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
box = view.cellview(index).layout().top_cell().dbbox()
view.zoom_box(box)
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.png_file, arguments.width, height)
print(f"picture: {arguments.png_file}, {arguments.width} x {height}")
