#!/usr/bin/env python3
"""Copy of a GDS of nce_top with one more Metal5 box, which the mask comparison must find."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("nce_top")
box = top.bbox()
metal5 = layout.layer(67, 0)
centre_x = (box.left + box.right) // 2
centre_y = (box.bottom + box.top) // 2
top.shapes(metal5).insert(db.Box(centre_x, centre_y, centre_x + 1000, centre_y + 1000))
layout.write(target)
