# Renders a placed or routed DEF to a PNG for the README (klayout -b -r scripts/layout_image.py -rd def=... -rd image=...)
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
for macro in os.environ["MACROS"].split():
    lefs.append(os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp"))
# The grid on Metal5 and TopMetal1 hides the placement, so leave it out of the picture
grid_layers = {66, 67, 125, 126}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    if properties.source_layer in grid_layers:
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(width) // 2)
