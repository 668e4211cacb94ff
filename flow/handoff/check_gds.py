# Hand-off GDS check

import os
import re
import sys

import pya as db

gds_file = os.environ["GDS"]
top_name = os.environ["TOP"]
def_file = os.environ["DEF"]
boundary_layer = db.LayerInfo(189, 4)
faults = []

# Take the outline from the DEF's die area
with open(def_file) as stream:
    head = stream.read(1 << 20)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M).group(1))
die_text = re.search(r"^DIEAREA (.*?);", head, re.M | re.S).group(1)
points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
if len(points) == 2:
    outline = db.Region(db.Box(points[0], points[1]))
else:
    outline = db.Region(db.Polygon(points))
print(f"Check GDS: outline of {top_name} from {def_file}, {len(points)} points")

# Read the layout and find its one top cell
layout = db.Layout()
layout.read(gds_file)
if round(1 / layout.dbu) != units:
    faults.append(f"database unit {layout.dbu} um, the DEF's 1/{units}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    faults.append(f"top cells {tops}, not {top_name} alone")
    print(f"Check GDS: FAIL {faults[-1]}")
    sys.exit(1)
top = layout.top_cell()
if top.bbox() != outline.bbox():
    faults.append(f"bounding box {top.bbox()}, the die's {outline.bbox()}")

# Every placed cell must hold a layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    faults.append(f"{len(empty)} cells without a layout: {' '.join(empty[:10])}")

# Nothing may lie outside the outline, the notch of a rectilinear one included
outside = db.Region(outline.bbox()) - outline
layers = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if top.bbox(index).empty():
        continue
    layers += 1
    if info.layer == boundary_layer.layer and info.datatype == boundary_layer.datatype:
        continue
    for area in outside.each():
        near = db.Region(top.begin_shapes_rec_touching(index, area.bbox()))
        stray = near & outside
        if not stray.is_empty():
            faults.append(f"layer {info} has {stray.count()} shapes outside the outline, first {stray.bbox()}")

# List the supply labels, which the chip's LVS reads
labels = {}
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        if re.match(r"^(VDD|VSS)", shape.text_string):
            labels.setdefault(str(layout.get_info(index)), []).append(shape.text_string)
for layer, names in labels.items():
    print(f"Check GDS: supply labels on {layer}: {' '.join(sorted(names))}")

print(f"Check GDS: {gds_file}, top {top_name}, {top.bbox().width() / units:.2f} x {top.bbox().height() / units:.2f} um,"
      f" {layout.cells()} cells, {layers} layers drawn")
for fault in faults:
    print(f"Check GDS: FAIL {fault}")
if faults:
    sys.exit(1)
print(f"Check GDS: {gds_file} passes")
