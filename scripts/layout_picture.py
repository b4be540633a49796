# Draws a placed or routed DEF as a PNG:
#   klayout -zz -r scripts/layout_picture.py -rd layout=build/x.def -rd image=x.png
# Cells and macros come from the kit's LEFs. The power mesh is left out, so cells, macros, fences
# and signal wires show.
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routes = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()

# only cell and macro outlines and the lower metals, so the M8 and M9 pins hide nothing
shown = ("OUTLINE", "M1", "M2", "M3", "M4")
layer = view.begin_layers()
while not layer.at_end():
    name = layer.current().source_name
    layer.current().visible = any(name.startswith(prefix) for prefix in shown)
    layer.next()
view.zoom_fit()
view.save_image(image, 900, 600)
print("wrote", image)
