# Homer-ACQ routed layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
]

# Read the DEF with its wires, the SRAMs by their obstructions
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_special_routing = True
config.produce_via_geometry = False
config.produce_fills = False
config.macro_resolution_mode = 1
print(f"route_image: reading {definition}")

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

# Colour the signal layers, the supply mesh and the SRAMs
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
shown = {
    "M2 ": 0x9fb7d0, "M3 ": 0x7fbf7f, "M4 ": 0xd8a040, "M5 ": 0xc060c0,
    "M6 ": 0x40a0a0, "M7 ": 0xd05050, "M9 ": 0x404040, "M4.OBS ": 0x3050c0,
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = next((key for key in shown if properties.source.startswith(key)), None)
    properties.visible = key is not None
    if key is not None:
        properties.fill_color = shown[key]
        properties.frame_color = shown[key]
        properties.dither_pattern = 0 if key == "M4.OBS " else 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(picture, 720, 960)
print(f"route_image: wrote {picture}")
