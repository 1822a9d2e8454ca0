#!/usr/bin/env python3
# ============================================================================
# withdrawn_macro_gds.py
# Writes a layout holding the withdrawn 256x128 macro
# ============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: withdrawn_macro_gds.py OUT.gds")

layout = db.Layout()
layout.dbu = 0.001

# Macro cell with its outline on the boundary layer
macro = layout.create_cell("fakeram_256x128")
boundary = layout.layer(100, 0)
macro.shapes(boundary).insert(db.Box(0, 0, 20000, 40000))

top = layout.create_cell("withdrawn_macro")
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(5000, 5000))))

layout.write(sys.argv[1])
