# Cell density map of bdof_satd in 5 um bins, from the boxes that layout_dump.tcl writes
# klayout -zz -r scripts/density_map.py -rd boxes=FILE.txt -rd out=FILE.png
import os
import tempfile

import pya

step = 5.0
levels = 10

cells = []
die = None
with open(boxes) as source:
    for line in source:
        group, *corners = line.split()
        corners = [float(value) for value in corners]
        if group == "die":
            die = corners
        else:
            cells.append((group, corners))

columns = int((die[2] - die[0]) / step) + 1
rows = int((die[3] - die[1]) / step) + 1
used = [[0.0] * columns for _ in range(rows)]
blocked = [[0.0] * columns for _ in range(rows)]

# Area of each cell spread over the bins it covers
for group, (x0, y0, x1, y1) in cells:
    target = blocked if group == "macro" else used
    for row in range(int((y0 - die[1]) // step), int((y1 - die[1]) // step) + 1):
        for column in range(int((x0 - die[0]) // step), int((x1 - die[0]) // step) + 1):
            bx0 = die[0] + column * step
            by0 = die[1] + row * step
            overlap_x = min(x1, bx0 + step) - max(x0, bx0)
            overlap_y = min(y1, by0 + step) - max(y0, by0)
            if overlap_x > 0 and overlap_y > 0 and row < rows and column < columns:
                target[row][column] += overlap_x * overlap_y

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("density")
layers = [layout.layer(level + 1, 0) for level in range(levels + 1)]
for row in range(rows):
    for column in range(columns):
        free = step * step - blocked[row][column]
        box = pya.DBox(die[0] + column * step, die[1] + row * step, die[0] + (column + 1) * step, die[1] + (row + 1) * step)
        if free < 0.1 * step * step:
            top.shapes(layers[levels]).insert(box)
            continue
        density = min(used[row][column] / free, 0.999)
        top.shapes(layers[int(density * levels)]).insert(box)

handle, shapes = tempfile.mkstemp(suffix=".gds")
os.close(handle)
layout.write(shapes)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(shapes, False)
view.clear_layers()
view.max_hier()

# White at 0%, red at 100%, macros in dark grey
for level in range(levels + 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{level + 1}/0"
    if level == levels:
        colour = 0x303030
    else:
        shade = 255 - int(255 * level / (levels - 1))
        colour = (255 << 16) | (shade << 8) | shade
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(out, 1200, 640)
os.remove(shapes)

over = sum(1 for row in range(rows) for column in range(columns)
           if step * step - blocked[row][column] >= 0.1 * step * step
           and used[row][column] / (step * step - blocked[row][column]) > 0.9)
print(f"wrote {out}; {over} bins of {step} um over 90% full")
