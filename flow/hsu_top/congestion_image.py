import os
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")

# MARKERS BY DIRECTION AND OVERFLOW
# Horizontal overflow is drawn in reds and vertical in blues, darker for
# more overflow in a gcell. Slices and SRAMs are outlined.
bins = [(1, "1"), (3, "2-3"), (1 << 30, "4+")]
colours = {
    "horizontal": [0xFFB0B0, 0xFF4040, 0xA00000],
    "vertical": [0xB0C8FF, 0x4070FF, 0x0020A0],
}
layers = {}
for index, name in enumerate(["slice", "sram"]):
    layers[name] = layout.layer(pya.LayerInfo(index + 1, 0, name))
for direction in colours:
    for index, (limit, label) in enumerate(bins):
        name = "%s %s" % (direction, label)
        layers[(direction, index)] = layout.layer(pya.LayerInfo(10 + len(layers), 0, name))

count = 0
with open(os.environ["CONGESTION_BOXES"]) as boxes:
    for line in boxes:
        kind, *values = line.split()
        if kind in ("slice", "sram"):
            top.shapes(layers[kind]).insert(pya.DBox(*map(float, values)))
            continue
        x1, y1, x2, y2, overflow = map(float, values)
        index = next(index for index, (limit, label) in enumerate(bins) if overflow <= limit)
        top.shapes(layers[(kind, index)]).insert(pya.DBox(x1, y1, x2, y2))
        count += 1
if not any(not top.shapes(layers[name]).is_empty() for name in ("slice", "sram")):
    raise SystemExit("no macros in " + os.environ["CONGESTION_BOXES"])

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name
    if name in ("slice", "sram"):
        properties.frame_color = 0xFFFFFF if name == "slice" else 0xFFE119
        properties.dither_pattern = 1
        properties.width = 2
    else:
        direction, label = name.split()
        index = [entry[1] for entry in bins].index(label)
        properties.fill_color = colours[direction][index]
        properties.frame_color = colours[direction][index]
        properties.dither_pattern = 0
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["CONGESTION_PNG"], 2000, 1000)
print("congestion picture: %d markers" % count)
