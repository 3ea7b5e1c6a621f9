import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef", "fakeregfile_128x64.lef")] + [os.environ["SLICE_LEF"]]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(os.environ["DEF_FILE"], options, True)

# cell outlines with the named layers, by default M9 straps and pins
shown = tuple(os.environ.get("IMAGE_LAYERS", "M9 M4.PIN M5.PIN").split())
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name in shown or properties.name in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 800, 840)
