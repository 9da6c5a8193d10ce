# Layout picture of bdof_satd from the instance boxes that layout_dump.tcl writes
# klayout -zz -r scripts/layout_picture.py -rd boxes=FILE.txt -rd out=FILE.png
import os
import tempfile

import pya

# Colours by group
colours = {
    "die": 0x000000,
    "tap": 0xd0d0d0,
    "other": 0xa0a0a0,
    "fetch": 0x4060c0,
    "gradient": 0x20a040,
    "correlation": 0xe08020,
    "correction": 0xc02060,
    "satd": 0x8040c0,
    "macro": 0x303030,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bdof_satd")
layers = {}
for number, group in enumerate(colours):
    layers[group] = layout.layer(number + 1, 0, group)

with open(boxes) as source:
    for line in source:
        group, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        box = pya.DBox(x0, y0, x1, y1)
        if group == "die":
            top.shapes(layers[group]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.4))
        else:
            top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
handle, shapes = tempfile.mkstemp(suffix=".gds")
os.close(handle)
layout.write(shapes)
index = view.load_layout(shapes, False)
view.clear_layers()
view.max_hier()
for group, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(group) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(out, 1200, 640)
os.remove(shapes)
print(f"wrote {out}")
