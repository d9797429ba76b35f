# ---------------------------------------------------------------------------
# layout_png.py  Picture of a placed layout from its DEF
# ---------------------------------------------------------------------------
# klayout -zz -r scripts/layout_png.py -rd def_file=X.def -rd lef=A.lef,B.lef -rd out=X.png

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef.split(",")
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_lef_pins = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

# Cell outlines, SRAM bodies and pins only
shown = {"OUTLINE": 0x3050b0, "M4.OBS": 0xe8c060, "M4.PIN": 0xd02020, "M5.PIN": 0xd02020}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source.split(" ")[0].split("@")[0]
    names = [key for key in shown if properties.name.startswith(key) or properties.source.startswith(key)]
    properties.visible = bool(names)
    if names:
        properties.fill_color = shown[names[0]]
        properties.frame_color = shown[names[0]]
        properties.dither_pattern = 1 if names[0] == "OUTLINE" else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(out, int(width) if "width" in globals() else 1600, int(height) if "height" in globals() else 900)
