import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1:]

# LAYERS
# Die outline, SRAMs, logic cells and spare cells, each in its own colour.
styles = {
    "die": (0, 0x000000, 1),
    "macro": (1, 0x6a8caf, 0),
    "cell": (2, 0x404040, 0),
    "spare": (3, 0xd04020, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, (number, colour, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
# The canvas suits the bank's tall outline unless LAYOUT_IMAGE_SIZE gives another.
width, height = map(int, os.environ.get("LAYOUT_IMAGE_SIZE", "280 1000").split())
view.save_image(png_file, width, height)
