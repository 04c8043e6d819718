"""Activ and GatPoly fill of the revised chip, taken from the base chip's GDS.

A metal-only revision keeps every mask below Metal1, fill included, so the
device fill is copied from the base rather than drawn again. The base's fill
script keeps every top-level instance's outline out, vias among them, so
drawing it again around the revision's new vias moves fill squares.

    $PYTHON_EXE base_device_fill.py BASE.gds IN.gds OUT.gds
"""
import sys

import klayout.db as db

FILL_LAYERS = [(1, 22), (5, 22)]

base_path, source, target = sys.argv[1:4]
base = db.Layout()
base.read(base_path)
layout = db.Layout()
layout.read(source)
if base.dbu != layout.dbu or base.top_cell().name != layout.top_cell().name:
    sys.exit("base_device_fill: %s and %s differ in top cell or unit" % (base_path, source))

# FILL SHAPES
counts = []
for number, datatype in FILL_LAYERS:
    shapes = base.top_cell().shapes(base.layer(number, datatype))
    if shapes.size() == 0:
        sys.exit("base_device_fill: the base holds no %d/%d fill" % (number, datatype))
    destination = layout.top_cell().shapes(layout.layer(number, datatype))
    if destination.size() != 0:
        sys.exit("base_device_fill: %s already holds %d/%d fill" % (source, number, datatype))
    destination.insert(shapes)
    counts.append("%d/%d: %d shapes" % (number, datatype, shapes.size()))
layout.write(target)
print("base_device_fill: copied from %s, %s" % (base_path, ", ".join(counts)))
