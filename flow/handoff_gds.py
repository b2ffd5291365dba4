#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py   Hand-off GDS on the platform's layers only
# ============================================================================

import re
import sys

import klayout.db as db

# Arguments: LAYER_PROPERTIES GDS_IN GDS_OUT

# The GDS merge puts the layout's placement blockages, the notch included, on
# a layer of its own choosing that the platform does not name. Such layers
# are dropped, so that the parent gets no marker over the notch.
properties, source, target = sys.argv[1:]
named = {(int(layer), int(datatype))
         for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@\d+</source>", open(properties).read())}
if not named:
    sys.exit(f"no layers in {properties}")

layout = db.Layout()
layout.read(source)
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if (info.layer, info.datatype) in named:
        continue
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    print(f"dropped layer {info.layer}/{info.datatype}: {shapes} shapes")
    layout.delete_layer(index)

# Without time stamps, a rebuild of one layout gives the same bytes.
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"wrote {target}: {len(layout.layer_indexes())} layers, top cell {layout.top_cell().name}")
