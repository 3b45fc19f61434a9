#!/usr/bin/env python3
"""Classes the detailed router's markers by layer, type and region."""
import argparse
import bisect
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="marker report of detailed_route -output_drc")
parser.add_argument("boxes", help="cell boxes by unit, from unit_image.tcl")
parser.add_argument("--strip", type=float, default=6.0, help="um from the pin edge that counts as its strip")
parser.add_argument("--beside", type=float, default=1.0, help="um around a clock gate or latch")
parser.add_argument("--markers", help="write each marker's box and class here, for the picture")
args = parser.parse_args()

# CELLS AND PINS
cells = []
pins = []
die = None
with open(args.boxes) as boxes:
    for number, line in enumerate(boxes, 1):
        fields = line.split()
        if len(fields) < 5:
            sys.exit(f"FAIL {args.boxes}:{number}: unreadable line")
        box = tuple(float(value) for value in fields[1:5])
        if fields[0] == "die":
            die = box
        elif fields[0] == "pin":
            pins.append(box)
        else:
            master = fields[5] if len(fields) > 5 else ""
            cells.append((box, fields[0], master))
if die is None or not pins or not cells:
    sys.exit(f"FAIL {args.boxes}: no die, pins or cells")

# The pin edge is the die edge nearest the pins' mean.
pin_x = sum((box[0] + box[2]) / 2 for box in pins) / len(pins)
pin_y = sum((box[1] + box[3]) / 2 for box in pins) / len(pins)
edges = {"west": pin_x - die[0], "east": die[2] - pin_x, "south": pin_y - die[1], "north": die[3] - pin_y}
pin_edge = min(edges, key=edges.get)

def from_pin_edge(x, y):
    return {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}[pin_edge]

# Cells in columns of 2 um, so that a marker finds its neighbours quickly.
column_width = 2.0
columns = collections.defaultdict(list)
for cell in cells:
    box = cell[0]
    for column in range(int(box[0] // column_width), int(box[2] // column_width) + 1):
        columns[column].append(cell)

def near(x0, y0, x1, y1, margin):
    found = []
    for column in range(int((x0 - margin) // column_width), int((x1 + margin) // column_width) + 1):
        for cell in columns.get(column, ()):
            box = cell[0]
            if box[0] <= x1 + margin and box[2] >= x0 - margin and box[1] <= y1 + margin and box[3] >= y0 - margin:
                found.append(cell)
    return found

# MARKERS
marker_pattern = re.compile(r"bbox = \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\)\s*-\s*\(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\)\s*on Layer\s+(\S+)")
markers = []
kind = None
with open(args.report) as report:
    for number, line in enumerate(report, 1):
        text = line.strip()
        if text.startswith("violation type:"):
            kind = text.split(":", 1)[1].strip()
        elif text.startswith("bbox"):
            match = marker_pattern.search(text)
            if match is None or kind is None:
                sys.exit(f"FAIL {args.report}:{number}: unparsed marker line: {text}")
            x0, y0, x1, y1 = (float(match.group(index)) for index in range(1, 5))
            markers.append((kind, match.group(5), (x0, y0, x1, y1)))
            kind = None
        elif text and not text.startswith(("srcs:", "congestion", "comment")):
            sys.exit(f"FAIL {args.report}:{number}: unparsed line: {text}")

def region(box):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    if from_pin_edge(x, y) < args.strip:
        return "pin-edge strip"
    neighbours = near(*box, args.beside)
    if any(cell[2].startswith(("ICG", "DLL")) for cell in neighbours):
        return "beside clock gate or latch"
    units = collections.Counter(cell[1] for cell in near(*box, 0.5))
    if not units:
        units = collections.Counter(cell[1] for cell in neighbours)
    return units.most_common(1)[0][0] if units else "no cell"

by_layer = collections.Counter()
by_type = collections.Counter()
by_region = collections.Counter()
by_layer_type = collections.Counter()
by_region_layer = collections.Counter()
rows = []
for kind, layer, box in markers:
    place = region(box)
    by_layer[layer] += 1
    by_type[kind] += 1
    by_region[place] += 1
    by_layer_type[(layer, kind)] += 1
    by_region_layer[(place, layer)] += 1
    rows.append((kind, layer, place, box))

if args.markers:
    with open(args.markers, "w") as output:
        for kind, layer, place, box in rows:
            output.write(f"marker {box[0]} {box[1]} {box[2]} {box[3]} {layer} {kind.replace(' ', '_')}\n")

# The area of each region, for markers per 100 um2
unit_area = collections.Counter()
for box, unit, master in cells:
    unit_area[unit] += (box[2] - box[0]) * (box[3] - box[1])

def table(title, counter, total):
    print(f"\n{title}")
    width = max(len(str(key)) for key in counter) if counter else 10
    for key, count in counter.most_common():
        print(f"  {str(key):<{width}}  {count:7d}  {100.0 * count / total:5.1f}%")

total = len(markers)
print(f"markers {total} in {args.report}")
print(f"pin edge {pin_edge}, strip {args.strip} um")
if total:
    table("by layer", by_layer, total)
    table("by type", by_type, total)
    table("by region", by_region, total)
    table("by layer and type (20 largest)", collections.Counter(dict(by_layer_type.most_common(20))), total)
    print("\ncell area by unit (um2)")
    for unit, area in unit_area.most_common():
        print(f"  {unit:<10}  {area:9.1f}  {by_region.get(unit, 0) / area * 100:6.2f} markers per 100 um2")
