# ==========================================================================
# layout_image.py : small picture of the placed tile
# ==========================================================================

import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/sg13g2_tech.lef",
                                   platform + "/lef/sg13g2_stdcell.lef"]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(platform + "/sg13g2.lyp")
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 640, 640)
