import os
import pya

colours = {
    "input": 0x8dd3c7, "cache": 0xe41a1c, "decide": 0xff7f00, "queue": 0x377eb8,
    "lanes": 0x4daf4a, "merge": 0x984ea3, "store": 0xa65628, "control": 0xf781bf,
    "other": 0xbbbbbb, "pin": 0x000000, "markers": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}
die = None
with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        fields = line.split()
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        box = pya.DBox(x0, y0, x1, y1)
        if fields[0] == "die":
            die = box
            continue
        if fields[0] == "pin":
            # Pins are drawn larger than they are, so that the edge shows.
            box = box.enlarged(0.6, 0.6)
        unit = fields[0] if fields[0] in colours else "other"
        if unit not in layers:
            layers[unit] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, unit))
        top.shapes(layers[unit]).insert(box)
outline = layout.layer(pya.LayerInfo(100, 0, "outline"))
top.shapes(outline).insert(die)

# ROUTER MARKERS
# Markers are drawn larger than they are, over cells in a lighter fill.
marker_file = os.environ.get("IMAGE_MARKERS")
if marker_file:
    markers = layout.layer(pya.LayerInfo(101, 0, "markers"))
    with open(marker_file) as lines:
        for line in lines:
            x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
            top.shapes(markers).insert(pya.DBox(x0, y0, x1, y1).enlarged(0.25, 0.25))
    layers["markers"] = markers

# The view draws from a file, with one layer of solid fill for each unit.
scratch = os.environ["IMAGE_PNG"] + ".oas"
layout.write(scratch)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(scratch, False)
view.max_hier()
view.clear_layers()
for unit, layer in list(layers.items()) + [("outline", outline)]:
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    colour = colours.get(unit, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if unit != "outline" else 1
    if marker_file and unit not in ("outline", "markers", "pin"):
        properties.dither_pattern = 5
    properties.width = 1
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(die.enlarged(2.0, 2.0))
view.save_image(os.environ["IMAGE_PNG"], 900, 900)
os.remove(scratch)
print("legend:", ", ".join(f"{unit} #{colours.get(unit, 0):06x}" for unit in layers))
