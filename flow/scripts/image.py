import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
]
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# Cell outlines, the M5 and M6 straps and the pins only: the rails and the
# cells' own shapes would hide the placement.
shown = ("OUTLINE", "M5", "M6", "M5.PIN", "M6.PIN")
if "IMAGE_LAYERS" in os.environ:
    shown = tuple(os.environ["IMAGE_LAYERS"].split())
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = view.cellview(0).layout().get_info(properties.layer_index()).name
    properties.visible = name in shown
    layer.next()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1200, 1200)
