import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()

# ROUTING LAYERS
# M2 to M7 in the kit's GDS numbering, drawn solid
colours = {20: 0x4e79a7, 30: 0xf28e2b, 40: 0x59a14f, 50: 0xe15759, 60: 0x76b7b2, 70: 0xb07aa1}
view.clear_layers()
for number, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
view.save_image(png_file, width, int(width * box.height() / box.width()))
