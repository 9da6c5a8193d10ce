# Layout picture of bdof_satd from the instance boxes that layout_dump.tcl writes
# klayout -zz -r scripts/layout_picture.py -rd boxes=FILE.txt -rd out=FILE.png
import os
import tempfile

import pya

# Colours and legend names by group
groups = {
    "die": (0x000000, ""),
    "tap": (0xe4e4e4, "taps, decap, fill"),
    "other": (0xa0a0a0, "control, repair buffers"),
    "clock": (0x202020, "clock tree"),
    "fetch": (0x4060c0, "row fetch"),
    "gradient": (0x20a040, "gradients"),
    "correlation": (0xe08020, "correlation"),
    "solver": (0x00a0a0, "shift solver"),
    "correction": (0xc02060, "correction"),
    "satd": (0x8040c0, "SATD, cost FIFO"),
    "macro": (0x000000, ""),
    "label": (0x000000, ""),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bdof_satd")
layers = {group: layout.layer(number + 1, 0, group) for number, group in enumerate(groups)}


def outline(layer, x0, y0, x1, y1, width):
    points = [pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)]
    top.shapes(layer).insert(pya.DPath(points, width))


# Macros are drawn as outlines over the cells, named at their centre
die = None
macros = []
with open(boxes) as source:
    for line in source:
        group, *fields = line.split()
        x0, y0, x1, y1 = (float(value) for value in fields[:4])
        if group == "die":
            die = (x0, y0, x1, y1)
            outline(layers[group], x0, y0, x1, y1, 0.6)
        elif group == "macro":
            macros.append((x0, y0, x1, y1, fields[4]))
        else:
            top.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1))
if die is None:
    raise SystemExit("layout_picture: no die line in " + boxes)
for x0, y0, x1, y1, name in macros:
    outline(layers["macro"], x0, y0, x1, y1, 0.8)
    short = name.split(".")[-2] if name.endswith("u_ram") else name
    text = pya.DText(short.replace("u_", ""), (x0 + x1) / 2, (y0 + y1) / 2)
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(text)

# Legend under the die, in two rows
named = [group for group, (colour, name) in groups.items() if name]
for index, group in enumerate(named):
    x = die[0] + (die[2] - die[0]) / 5 * (index % 5)
    y = die[1] - 8 - 8 * (index // 5)
    top.shapes(layers[group]).insert(pya.DBox(x, y, x + 5, y + 5))
    top.shapes(layers["label"]).insert(pya.DText(groups[group][1], x + 7, y + 1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-text-size", "4")
view.set_config("text-color", "#000000")
handle, shapes = tempfile.mkstemp(suffix=".gds")
os.close(handle)
layout.write(shapes)
view.load_layout(shapes, False)
view.clear_layers()
view.max_hier()
for group, (colour, name) in groups.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(groups).index(group) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(die[0] - 3, die[1] - 20, die[2] + 3, die[3] + 3))
view.save_image(out, 1200, 700)
os.remove(shapes)
print(f"wrote {out}")
