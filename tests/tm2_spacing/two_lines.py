#!/usr/bin/env python3
import sys

import klayout.db as db

# two 6 um wide TopMetal2 lines, 100 um long, at the given space
output = sys.argv[1]
space = float(sys.argv[2])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_lines")
layer = layout.layer(134, 0)
width = 6.0
length = 100.0
top.shapes(layer).insert(db.DBox(0, 0, length, width))
top.shapes(layer).insert(db.DBox(0, width + space, length, 2 * width + space))
layout.write(output)
