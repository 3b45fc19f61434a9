import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x64.lef"),
    os.environ["SLICE_LEF"],
]
options.lefdef_config.produce_cell_outlines = True
# The build folder holds the top's own copy of the slice LEF beside the DEF.
options.lefdef_config.read_lef_with_def = False
# The macros name a foreign layout, which is not read here: draw them from their LEF.
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# GROUPS
# Each bank's and slice's cells are filled in its own colour, banks in warm
# and slices in cool shades, with its region's outline in white. The
# requesters' registers at the spine's centre are grey, the L2 engine light
# grey, the flush hold cyan, and the port cells fixed under their tracks
# white.
bank_colours = [0xE6194B, 0xF58231, 0xFFE119, 0xBFEF45, 0xFABED4, 0xFFD8B1, 0x9A6324, 0x800000]
slice_colours = [0x4363D8, 0x42D4F4, 0x3CB44B, 0x911EB4, 0xF032E6, 0x469990, 0xDCBEFF, 0x000075]
layout = view.cellview(0).layout()
top = view.cellview(0).cell
group_layers = {}
with open(os.environ["IMAGE_GROUPS"]) as groups:
    for line in groups:
        kind, owner, *corners = line.split()
        name = owner if kind == "cell" else "region"
        if name not in group_layers:
            group_layers[name] = layout.layer(pya.LayerInfo(1000 + len(group_layers), 0, name))
        top.shapes(group_layers[name]).insert(pya.DBox(*map(float, corners)))
if not any(name.startswith(("bank", "slice")) for name in group_layers):
    raise SystemExit("no bank or slice cells in " + os.environ["IMAGE_GROUPS"])
view.add_missing_layers()


def group_colour(name):
    if name == "centre":
        return 0x808080
    if name == "l2":
        return 0xC0C0C0
    if name == "ports":
        return 0xFFFFFF
    if name == "flush":
        return 0x00FFFF
    kind, index = re.fullmatch(r"(bank|slice)(\d+)", name).groups()
    return (bank_colours if kind == "bank" else slice_colours)[int(index)]


# Cell and macro outlines, the slices' M6 supply pins, the M9 straps, the
# top's pins and the groups: the lower straps and the cells' own shapes would
# hide the placement.
shown = ("OUTLINE", "M6.PIN", "M9", "M4.PIN", "M7.PIN")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name
    properties.visible = name in shown or name in group_layers
    if name == "region":
        properties.frame_color = 0xFFFFFF
        properties.dither_pattern = 1
        properties.width = 2
    elif name in group_layers:
        properties.fill_color = group_colour(name)
        properties.frame_color = group_colour(name)
        properties.dither_pattern = 0
    layer.next()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 2000, 1000)
