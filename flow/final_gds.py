#!/usr/bin/env python3
# ============================================================================
# final_gds.py   Merged GDS written again without time stamps
# ============================================================================

import sys

import klayout.db as db

# Arguments: GDS_IN GDS_OUT

# The merge stamps the library and every cell with the time of the run, so
# two builds of one layout differ in their bytes. The layout is written
# again unchanged, with the stamps left at zero.
source, target = sys.argv[1:]

layout = db.Layout()
layout.read(source)

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"wrote {target}: {layout.cells()} cells, {len(layout.layer_indexes())} layers, top cell {layout.top_cell().name}")
