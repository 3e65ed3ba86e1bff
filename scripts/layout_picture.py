import os
import sys

import pya

definition = os.environ["PICTURE_DEF"]
picture = os.environ["PICTURE_PNG"]
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [lef_dir + name for name in lefs]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")

# SHOWN LAYERS
# Signal metal and the macros' obstructions only. The cell outlines of the
# fillers, the implant layers and the M1, M8 and M9 supply shapes would cover
# the routing at this size.
shown = ("M2 ", "M3 ", "M4 ", "M5 ", "M6 ", "M7 ", "M4.OBS ")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source.startswith(shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(picture, 500, 720)

if not os.path.getsize(picture):
    sys.exit("layout_picture: no picture written")
