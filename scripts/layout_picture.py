# ============================================================================
# layout_picture.py: PNG of a placed or routed DEF
# ============================================================================
# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=DEF
#        -rd lef_files=LEF:LEF:... -rd png_file=OUT.png

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files.split(":")
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Supply straps
# Straps and rails cover the cells at this scale, so the layers above M1
# are hidden.
hidden = ("M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name.startswith(hidden) or properties.name.startswith(hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 600)
