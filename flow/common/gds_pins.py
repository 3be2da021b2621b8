# Pin shapes on drawing layers

import sys

import klayout.db as db

# Metal layers of sky130 (li1 to met5), pin and drawing datatypes
METAL_LAYERS = range(67, 73)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
print(f"gds_pins: {source}, top cell {top.name}")

# Copy the top cell's pin shapes onto the drawing layer
# The layout writes a port's shape on the pin datatype alone, and wires of the
# next level that end on it would otherwise stop short of metal.
total = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer not in METAL_LAYERS or info.datatype != PIN_DATATYPE:
        continue
    shapes = top.shapes(index)
    count = shapes.size()
    if count == 0:
        continue
    drawing = layout.layer(info.layer, DRAWING_DATATYPE)
    top.shapes(drawing).insert(shapes)
    print(f"gds_pins: {count} shapes from {info.layer}/{PIN_DATATYPE} to {info.layer}/{DRAWING_DATATYPE}")
    total += count

if total == 0:
    sys.exit("gds_pins: no pin shapes in the top cell")

layout.write(target)
print(f"gds_pins: wrote {target} with {total} pin shapes copied")
