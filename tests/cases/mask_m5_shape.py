#!/usr/bin/env python3
"""Copy a GDS with one M5 rectangle added to its top cell, a change that a metal-only ECO may not make."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
m5 = layout.layer(50, 0)
box = top.bbox()
center = box.center()
top.shapes(m5).insert(db.Box(center.x - 1000, center.y - 12, center.x + 1000, center.y + 12))
layout.write(sys.argv[2])
