# Picture of the routed bdof_satd GDS with the platform's layer colours
# klayout -zz -r scripts/gds_picture.py -rd gds=FILE.gds -rd lyp=FILE.lyp -rd out=FILE.png
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()

# Drawn routing layers M2 to M7 only, so that neither the cells nor the
# supply mesh on M8 and M9 covers the signal wires
shown = {f"M{number} drawing" for number in range(2, 8)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = any(node.name.endswith(name) for name in shown)
    layer.next()
view.zoom_fit()
view.save_image(out, 1400, 720)
print(f"wrote {out}")
