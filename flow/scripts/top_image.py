import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, *congestion_file = sys.argv[1:]

# COLOURS BY GROUP
colours = {
    "tile": 0x000000,
    "notch": 0x808080,
    "partition": 0x4060a0,
    "u_scheduler": 0xd03030,
    "u_out_queue": 0x2080d0,
    "u_return": 0x30a050,
    "u_req_queue": 0xe09020,
    "u_ring_node": 0x9040c0,
    "u_regs": 0xc0a000,
    "spare": 0x000000,
    "other": 0xa0a0a0,
    "overflow": 0xff00ff,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sf_slice")
layers = {}
with open(boxes_file) as boxes:
    for line in boxes:
        group, *corners = line.split()
        if group not in layers:
            number = len(layers) + 1
            layers[group] = (number, layout.layer(number, 0, group))
        top.shapes(layers[group][1]).insert(db.Box(*map(int, corners)))

# GLOBAL-ROUTE OVERFLOW
# Each global cell that the router reports over capacity, on top of the cells.
if congestion_file:
    with open(congestion_file[0]) as report:
        corners = re.findall(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)", report.read())
    number = len(layers) + 1
    layers["overflow"] = (number, layout.layer(number, 0, "overflow"))
    for corner in corners:
        top.shapes(layers["overflow"][1]).insert(db.Box(*[round(float(value) * 1000) for value in corner]))

# VIEW
# Outlines are hollow, the notch is hatched and cells are solid.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for group, (number, index) in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    colour = colours.get(group, colours["other"])
    properties.frame_color = colour
    properties.fill_color = colour
    if group in ("tile", "partition"):
        properties.dither_pattern = 1
    elif group == "notch":
        properties.dither_pattern = 5
    else:
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 1075)
