# Picture of the routed bdof_satd GDS with the platform's layer colours
# klayout -zz -r scripts/gds_picture.py -rd gds=FILE.gds -rd lyp=FILE.lyp -rd out=FILE.png
import pya

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()

# Drawn routing layers M2 to M7 only, each in a colour of its own, so that
# neither the cells nor the supply mesh on M8 and M9 covers the signal wires
colours = {"M2": 0x4060ff, "M3": 0x40c040, "M4": 0xff4040, "M5": 0xffa020, "M6": 0x20d0e0, "M7": 0xe040e0}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    shown = [metal for metal in colours if node.name.endswith(f" {metal} drawing")]
    node.visible = bool(shown)
    if shown:
        node.fill_color = colours[shown[0]]
        node.frame_color = colours[shown[0]]
        node.dither_pattern = 0
        node.transparent = False
    layer.next()
view.zoom_fit()
view.save_image(out, 1400, 720)
print(f"wrote {out}")
