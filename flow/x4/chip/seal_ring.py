"""Seal ring put flat into the chip's top cell, so that the GDS keeps the database's cells."""

import sys

import klayout.db as db

design, ring_path, output = sys.argv[1:4]

layout = db.Layout()
layout.read(design)
top = layout.top_cell()

# Every shape of the generator's layout, merged per layer
ring = db.Layout()
ring.read(ring_path)
for index in ring.layer_indexes():
    shapes = db.Region(ring.top_cell().begin_shapes_rec(index))
    if not shapes.is_empty():
        top.shapes(layout.layer(ring.get_info(index))).insert(shapes)

layout.write(output)
