# Homer-ACQ layout picture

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

# Read the DEF with cell outlines from the LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.macro_resolution_mode = 1
print(f"image: reading {definition}")

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

# Show cell outlines, the SRAMs by their M4 obstruction, and the pins
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
shown = {"OUTLINE ": 0xb0b0b0, "M4.OBS ": 0x3050c0, "M4.PIN ": 0xe02020, "M5.PIN ": 0xe02020}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = next((key for key in shown if properties.source.startswith(key)), None)
    properties.visible = key is not None
    if key is not None:
        properties.fill_color = shown[key]
        properties.frame_color = shown[key]
        properties.dither_pattern = 0 if key == "M4.OBS " else 1
        properties.width = 2 if key.endswith("PIN ") else 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(picture, 480, 640)
print(f"image: wrote {picture}")
