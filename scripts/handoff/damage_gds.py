#!/usr/bin/env python3
"""Copy of the top's layout with one M3 wire drawn into the notch, for the layout check."""

import sys

import klayout.db as kdb

M3 = (30, 0)

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.cell("xchg_top")
side = top.bbox().width()
q = side // 2
wire = kdb.DBox(0, 0, 10.0, 0.072).to_itype(layout.dbu).moved(q - 1000, q + 4000)
top.shapes(layout.layer(*M3)).insert(wire)
layout.write(sys.argv[2])
print(f"M3 wire at {wire} written to {sys.argv[2]}")
