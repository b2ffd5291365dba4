#!/usr/bin/env python3
# ============================================================================
# abstract.py   Abstract shapes held to the block's L outline
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

CELL = "bpe"


def die_outline(path):
    """Die polygon of a DEF in microns."""
    units = None
    with open(path, errors="replace") as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                units = int(found.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                return None
        else:
            return None
    if not units or len(points) < 2:
        return None
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return [(x / units, y / units) for x, y in points]


def um(value, layout):
    return f"{value * layout.dbu:.3f}"


def box_text(box, layout):
    return f"{um(box.left, layout)} {um(box.bottom, layout)} {um(box.right, layout)} {um(box.top, layout)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    args = parser.parse_args()

    outline = die_outline(args.layout_def)
    if outline is None:
        print(f"fault: no die area in {args.layout_def}")
        print("RESULT abstract outline | no die area | L of the layout | FAIL")
        return 1

    # Every RECT and POLYGON of the macro must come back as one shape.
    statements = 0
    in_macro = False
    with open(args.lef, errors="replace") as handle:
        for line in handle:
            if re.match(rf"\s*MACRO\s+{CELL}\s*$", line):
                in_macro = True
            elif re.match(rf"\s*END\s+{CELL}\s*$", line):
                in_macro = False
            elif in_macro and re.match(r"\s*(RECT|POLYGON)\b", line):
                statements += 1

    layout = db.Layout()
    try:
        layout.read(args.lef, db.LoadLayoutOptions())
    except RuntimeError as error:
        print(f"fault: the LEF reader stopped: {error}")
        print("RESULT abstract shapes outside the L | LEF not read | none | FAIL")
        return 1
    cell = layout.cell(CELL)
    if cell is None:
        print(f"fault: no macro {CELL} in {args.lef}")
        print("RESULT abstract shapes outside the L | no macro | none | FAIL")
        return 1

    l_polygon = db.Polygon([db.Point(round(x / layout.dbu), round(y / layout.dbu)) for x, y in outline])
    l_region = db.Region(l_polygon)
    box = l_polygon.bbox()
    notch = db.Region(box) - l_region
    print(f"L outline from {args.layout_def}: {' '.join(f'{x:g} {y:g}' for x, y in outline)}")
    print(f"notch: {' '.join(box_text(part.bbox(), layout) for part in notch.each())} um")

    # Shapes outside the L, by layer
    shapes = 0
    outside = []
    overlap = []
    size_box = None
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        for shape in cell.shapes(index).each():
            if name == "OUTLINE":
                size_box = shape.bbox()
                continue
            if shape.is_text():
                if not l_polygon.inside(shape.text_pos):
                    outside.append((name, f"label {shape.text_string} at {um(shape.text_pos.x, layout)} "
                                          f"{um(shape.text_pos.y, layout)}", "label"))
                continue
            if not name.endswith((".PIN", ".OBS")):
                outside.append((name, f"shape of an unexpected layer {box_text(shape.bbox(), layout)}", "layer"))
                continue
            shapes += 1
            if name.startswith("OVERLAP."):
                overlap.append(shape.polygon)
            beyond = db.Region(shape.polygon) - l_region
            if not beyond.is_empty():
                where = "in the notch" if (beyond - notch).is_empty() else "outside the L"
                outside.append((name, f"{box_text(shape.bbox(), layout)} um, "
                                      f"{beyond.area() * layout.dbu ** 2:.3f} um2 {where}", where))

    for name, text, _ in outside:
        print(f"fault: {name} {text}")
    read_ok = shapes == statements and statements > 0
    if not read_ok:
        print(f"fault: {shapes} shapes read back of {statements} RECT and POLYGON statements")
    in_notch = sum(1 for *_, where in outside if where == "in the notch")
    shapes_ok = read_ok and not outside
    print(f"RESULT abstract shapes outside the L | {len(outside)} of {shapes} ({in_notch} in the notch) | none | "
          f"{'PASS' if shapes_ok else 'FAIL'}")

    # Overlap polygon and size
    if not overlap:
        overlap_text = "missing"
    elif len(overlap) > 1:
        overlap_text = f"{len(overlap)} polygons"
    elif not (db.Region(overlap[0]) ^ l_region).is_empty():
        overlap_text = f"differs from the L ({' '.join(um(p.x, layout) + ' ' + um(p.y, layout) for p in overlap[0].each_point_hull())})"
    else:
        overlap_text = f"equal to the L ({overlap[0].num_points()} points)"
    overlap_ok = overlap_text.startswith("equal")
    print(f"RESULT abstract overlap polygon | {overlap_text} | equal to the L | {'PASS' if overlap_ok else 'FAIL'}")

    size_text = box_text(size_box, layout) if size_box else "missing"
    size_ok = size_box == box
    print(f"RESULT abstract size | {size_text} um | bounding box of the L | {'PASS' if size_ok else 'FAIL'}")

    return 0 if shapes_ok and overlap_ok and size_ok else 1


if __name__ == "__main__":
    sys.exit(main())
