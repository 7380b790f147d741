"""Writes a GDS with an M7 strap, a V7 cut and an M8 strap on it, in ASAP7's GDS layers, to the path given."""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("upper_layers")

# M7 strap, V7 cut, M8 strap
for layer, box in (((70, 0), (0.0, 0.0, 0.544, 10.0)),
                   ((75, 0), (0.2, 4.9, 0.344, 5.1)),
                   ((80, 0), (-2.0, 4.7, 8.0, 5.3))):
    top.shapes(layout.layer(*layer)).insert(kdb.DBox(*box))

options = kdb.SaveLayoutOptions()
options.write_timestamp = False
layout.write(sys.argv[1], options)
