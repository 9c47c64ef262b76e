#!/usr/bin/env python3
"""A copy of a GDS with one Activ box more in its top cell"""

# Usage: make_bad.py IN.gds OUT.gds

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.bbox()
top.shapes(layout.layer(1, 0)).insert(db.Box(box.left + 1000, box.bottom + 1000, box.left + 2000, box.bottom + 2000))
layout.write(sys.argv[2])
print(f"make_bad: {sys.argv[2]} has one Activ box more")
