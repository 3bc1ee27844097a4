# ============================================================================
# routed_image.py: picture of a routed layout from its GDS
# ============================================================================
# Usage: routed_image.py GDS LAYER_PROPERTIES PNG [WIDTH]
# Only the routing layers M3 to M7 are shown, each in a solid colour.

import sys

import klayout.lay as lay

gds_file, properties_file, image_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 800

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(properties_file)
view.max_hier()

colours = {"M3": 0x3060d0, "M4": 0x20a040, "M5": 0xd04040, "M6": 0xd0a020, "M7": 0x9050c0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    properties.visible = len(words) >= 5 and words[3] in colours and words[4] == "drawing"
    if properties.visible:
        properties.fill_color = colours[words[3]]
        properties.frame_color = colours[words[3]]
    properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.zoom_fit()

box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(image_file, width, height)
