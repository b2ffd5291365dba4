#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py   Read-back of the hand-off GDS over the notch
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

from abstract import CELL, die_outline


def layer_names(path):
    text = open(path).read()
    found = re.findall(r"<name(?:>([^<]*)</name>|/>)\s*<source>(\d+)/(\d+)@\d+</source>", text)
    return {(int(layer), int(datatype)): " ".join(name.split()[3:]) or "unnamed" for name, layer, datatype in found}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--layers", required=True, help="the platform's layer properties")
    args = parser.parse_args()
    name = os.path.basename(args.gds)
    limit = f"top cell {CELL}, no shape over the notch"

    outline = die_outline(args.layout_def)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"fault: the GDS reader stopped: {error}")
        outline = None
    if outline is None:
        print(f"RESULT view {name} | not read, or no die area in {args.layout_def} | {limit} | FAIL")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(CELL)
    if tops != [CELL]:
        print(f"fault: top cells {' '.join(tops) or 'none'}")
    if top is None:
        print(f"RESULT view {name} | top cells {' '.join(tops) or 'none'} | {limit} | FAIL")
        return 1

    l_polygon = db.Polygon([db.Point(round(x / layout.dbu), round(y / layout.dbu)) for x, y in outline])
    l_region = db.Region(l_polygon)
    box = l_region.bbox()
    notch = db.Region(box) - l_region
    names = layer_names(args.layers)

    # Layers, and every shape that reaches over the notch or past the box
    faults = 0
    print(f"{'layer':>8}  {'name':<28} {'cell shapes':>11}  {'over the notch':>14}")
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                    layout.get_info(index).datatype)):
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        over = 0
        for part in notch.each():
            search = db.RecursiveShapeIterator(layout, top, index, part.bbox(), True)
            while not search.at_end():
                shape = search.shape()
                placed = search.trans()
                if shape.is_text():
                    point = placed * shape.text_pos
                    hit = part.inside(point) and not l_polygon.inside(point)
                    where = f"label {shape.text_string} at {point.x * layout.dbu:.3f} {point.y * layout.dbu:.3f}"
                else:
                    polygon = shape.polygon.transformed(placed)
                    hit = not (db.Region(polygon) & notch).is_empty()
                    where = f"{polygon.bbox().to_dtype(layout.dbu)}"
                if hit:
                    over += 1
                    if over <= 5:
                        print(f"fault: {info.layer}/{info.datatype} in {search.cell().name}: {where}")
                search.next()
        reach = top.bbox_per_layer(index)
        if not reach.empty() and not reach.inside(box):
            print(f"fault: {info.layer}/{info.datatype} reaches past the die box to {reach.to_dtype(layout.dbu)}")
            faults += 1
        faults += over
        label = names.get((info.layer, info.datatype), "not a layer of the platform")
        print(f"{info.layer:>5}/{info.datatype:<3} {label:<28} {shapes:>11}  {over:>14}")

    ok = faults == 0 and tops == [CELL]
    print(f"RESULT view {name} | top {CELL}, {len(layout.layer_indexes())} layers, {faults} shapes over the notch "
          f"or past the die | {limit} | {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
