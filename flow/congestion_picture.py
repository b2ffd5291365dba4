#!/usr/bin/env python3
# ============================================================================
# congestion_picture.py   Global-route overflow gcells drawn on the die
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db

# Band, cut lines and band window as offsets (um) from the notch corner
BAND_OFFSETS = (-49.384, -41.0, 50.616, -2.0)
CUT_OFFSETS = (-49.384, -29.384, -9.384, 0.0, 10.616, 30.616, 50.616)
WINDOW_OFFSETS = (-59.384, -51.0, 60.616, 9.0)

# Overflow 1, 2, 3, 4 and more; at most zero (only when measured as usage - capacity)
OVERFLOW_COLOURS = [(1, 0xffd21f), (2, 0xff8a00), (3, 0xe0201a), (4, 0x7a0010)]
NO_OVERFLOW_COLOUR = 0x9ab8d0
MACRO_COLOUR = 0xe4e4e4
MACRO_FRAME = 0xb0b0b0
NOTCH_COLOUR = 0xf4f4f4
LINE_COLOUR = 0x000000
BAND_COLOUR = 0x1060c0
CUT_COLOUR = 0x7090b0

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------


def read_congestion(path):
    """Entries of a global-route congestion report, coordinates in um."""
    entries = []
    text = open(path).read()
    for chunk in text.split("violation type:")[1:]:
        kind = chunk.split("\n", 1)[0].strip()
        numbers = re.search(r"capacity:\s*(-?\d+)\s+usage:\s*(-?\d+)\s+congestion:\s*(-?\d+)", chunk)
        box = re.search(r"bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)"
                        r"(?:\s+on Layer\s+(\S+))?", chunk)
        if numbers is None or box is None:
            sys.exit(f"{path}: entry without capacity/usage or bbox: {chunk[:120]!r}")
        capacity, usage, congestion = map(int, numbers.groups())
        entries.append({"kind": kind, "capacity": capacity, "usage": usage, "congestion": congestion,
                        "box": tuple(float(value) for value in box.groups()[:4]),
                        "layer": box.group(5) or "-",
                        "nets": len(re.findall(r"net:", chunk))})
    if not entries:
        sys.exit(f"{path}: no congestion entries")
    return entries


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "fake*.lef")):
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    """Die outline and memory macro boxes (um); stops after COMPONENTS."""
    units = outline = None
    macros = []
    missing = set()
    in_components = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_components:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)]
                elif stripped.startswith("COMPONENTS "):
                    in_components = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            words = stripped.split()
            if len(words) < 3 or words[0] != "-" or not words[2].startswith("fakeram"):
                continue
            location = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
            if words[2] not in sizes:
                missing.add(words[2])
                continue
            width, height = sizes[words[2]]
            if location.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(location.group(2)) / units, int(location.group(3)) / units
            macros.append((words[1].replace("\\", ""), (x, y, x + width, y + height)))
    if units is None or not outline:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS or no DIEAREA")
    if not in_components:
        sys.exit(f"{path}: no COMPONENTS")
    if missing:
        sys.exit("no LEF size for " + " ".join(sorted(missing)))
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return [(x / units, y / units) for x, y in outline], macros


def notch_corner(outline):
    """Half the die's width and height (um), on a 1 nm grid."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    return round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3)


def from_corner(corner, offsets):
    """Corner-relative x, y pairs (um) as die coordinates."""
    return tuple(round(corner[index % 2] + offset, 3) for index, offset in enumerate(offsets))


def overflow_of(entry, measure):
    return entry["congestion"] if measure == "congestion" else entry["usage"] - entry["capacity"]


def colour_of(value):
    if value <= 0:
        return NO_OVERFLOW_COLOUR
    for limit, colour in OVERFLOW_COLOURS:
        if value <= limit:
            return colour
    return OVERFLOW_COLOURS[-1][1]


def notch_of(outline):
    """The die's bounding box less the outline, as boxes (an L has one)."""
    box = db.DBox()
    for x, y in outline:
        box += db.DPoint(x, y)
    region = db.Region(db.Box(box.to_itype(0.001))) - db.Region(db.Polygon(
        db.DPolygon([db.DPoint(x, y) for x, y in outline]).to_itype(0.001)))
    return box, [polygon.bbox().to_dtype(0.001) for polygon in region.each()]

# ----------------------------------------------------------------------------
# Histogram
# ----------------------------------------------------------------------------


def histogram(entries, measure, band, step):
    inside = []
    for entry in entries:
        x0, y0, x1, y1 = entry["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if band[0] <= x < band[2] and band[1] <= y < band[3]:
            inside.append((x, entry))
    lines = []
    layers = sorted({entry["layer"] for _, entry in inside})
    total = sum(max(0, overflow_of(entry, measure)) for entry in entries)
    in_band = sum(max(0, overflow_of(entry, measure)) for _, entry in inside)
    label = "congestion" if measure == "congestion" else "usage - capacity"
    lines.append(f"Overflow ({label}) inside the band x {band[0]:g}-{band[2]:g}, y {band[1]:g}-{band[3]:g} um "
                 f"(gcell centres): {in_band} of {total} tracks in {len(inside)} of {len(entries)} gcells")
    if layers == ["-"]:
        lines.append("The report gives no layer (\"on Layer -\"), so by column only.")
    lines.append("")
    header = (f"{'Column x (um)':<14} {'Gcells':>6} {'H':>4} {'V':>4} {'Overflow':>8} {'Max':>4} "
              f"{'Cong.':>6} {'Use-cap':>7}  Bar (overflow)")
    lines.append(header)
    lines.append("-" * len(header))
    start = band[0]
    totals = collections.Counter()
    while start < band[2] - 1e-9:
        stop = min(start + step, band[2])
        column = [entry for x, entry in inside if start <= x < stop]
        values = [max(0, overflow_of(entry, measure)) for entry in column]
        horizontal = sum(1 for entry in column if entry["kind"].startswith("Horizontal"))
        congestion = sum(entry["congestion"] for entry in column)
        difference = sum(entry["usage"] - entry["capacity"] for entry in column)
        lines.append(f"{f'{start:g}-{stop:g}':<14} {len(column):>6} {horizontal:>4} {len(column) - horizontal:>4} "
                     f"{sum(values):>8} {max(values) if values else 0:>4} {congestion:>6} {difference:>7}  "
                     + "#" * max(0, (sum(values) + 4) // 5))
        totals.update({"gcells": len(column), "h": horizontal, "overflow": sum(values),
                       "congestion": congestion, "difference": difference})
        start = stop
    lines.append("-" * len(header))
    lines.append(f"{'Band':<14} {totals['gcells']:>6} {totals['h']:>4} {totals['gcells'] - totals['h']:>4} "
                 f"{totals['overflow']:>8} {'':>4} {totals['congestion']:>6} {totals['difference']:>7}")
    if layers != ["-"]:
        lines.append("")
        lines.append("By layer inside the band:")
        for layer in layers:
            values = [max(0, overflow_of(entry, measure)) for _, entry in inside if entry["layer"] == layer]
            lines.append(f"  {layer:<6} {len(values):>5} gcells, overflow {sum(values)}")
    lines.append("")
    lines.append("Cong. is the report's congestion value, Use-cap its usage - capacity. They differ in some")
    lines.append("gcells: the router counts overflow against an adjusted capacity (GRT-9010 in the log), which")
    lines.append("can be below the capacity the report prints. Overflow counts a gcell's value when above zero.")
    lines.append("Bar: one # per 5 tracks of overflow.")
    return lines

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------


def draw(outline, macros, entries, measure, title, path, width, window, band, cuts):
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = []

    def layer(colour, fill=True, frame=None, line=1, style=0):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((len(layers) + 1, colour, fill, colour if frame is None else frame, line, style))
        return top.shapes(index)

    def label(shapes, text, x, y, size, across="left", up="bottom"):
        item = db.DText(text, db.DTrans(0, False, x, y))
        item.size = size
        item.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[across]
        item.valign = {"top": db.VAlign.VAlignTop, "middle": db.VAlign.VAlignCenter,
                       "bottom": db.VAlign.VAlignBottom}[up]
        shapes.insert(item)

    def text_width(text, size):
        # Advance of the view's text font, about 0.78 of the text size
        return 0.78 * len(text) * size

    die, notches = notch_of(outline)
    view_box = db.DBox(*window) if window else die

    def clipped(box):
        if not box.overlaps(view_box):
            return None
        return box & view_box

    def lines_inside(points, shapes, closed=True):
        # Outline edges, cut to the drawn region so that its border is not taken for one
        pairs = list(zip(points, points[1:] + (points[:1] if closed else [])))
        region = db.Region(db.Box(view_box.to_itype(0.001)))
        edges = db.Edges([db.Edge(db.DEdge(db.DPoint(*a), db.DPoint(*b)).to_itype(0.001)) for a, b in pairs])
        for edge in (edges & region).each():
            edge = edge.to_dtype(0.001)
            shapes.insert(db.DPath([edge.p1, edge.p2], 0))

    # Text and margins scale with the drawn region
    unit = view_box.width() / 100.0
    text_size = 1.6 * unit

    # Notch, macros, die outline
    notch_shapes = layer(NOTCH_COLOUR, frame=NOTCH_COLOUR)
    notch_text = layer(0x909090, line=0)
    for box in notches:
        shown = clipped(box)
        if shown:
            notch_shapes.insert(shown)
            if shown.height() > 4 * text_size:
                label(notch_text, "notch (not core)", shown.center().x, shown.center().y, 1.4 * text_size,
                      across="centre", up="middle")
    macro_shapes = layer(MACRO_COLOUR, frame=MACRO_COLOUR)
    macro_frames = layer(MACRO_FRAME, fill=False)
    for name, (x0, y0, x1, y1) in macros:
        shown = clipped(db.DBox(x0, y0, x1, y1))
        if shown:
            macro_shapes.insert(shown)
            lines_inside([(x0, y0), (x0, y1), (x1, y1), (x1, y0)], macro_frames)
    die_shapes = layer(LINE_COLOUR, fill=False, line=2)
    lines_inside(outline, die_shapes)

    # Gcells by overflow
    fills = {colour: layer(colour) for colour in [NO_OVERFLOW_COLOUR] + [colour for _, colour in OVERFLOW_COLOURS]}
    vertical_shapes = layer(LINE_COLOUR, fill=False, line=1)
    shown_entries = []
    for entry in entries:
        shown = clipped(db.DBox(*entry["box"]))
        if shown is None:
            continue
        shown_entries.append(entry)
        fills[colour_of(overflow_of(entry, measure))].insert(shown)
        if entry["kind"].startswith("Vertical"):
            vertical_shapes.insert(shown)

    # Band and its cut lines
    band_shapes = layer(BAND_COLOUR, fill=False, line=2)
    lines_inside([(band[0], band[1]), (band[0], band[3]), (band[2], band[3]), (band[2], band[1])], band_shapes)
    cut_shapes = layer(CUT_COLOUR, fill=False, line=1)
    cut_text = layer(CUT_COLOUR, line=0)
    last_right = None
    lowest = 0.0
    for cut in cuts:
        lines_inside([(cut, band[1]), (cut, band[3])], cut_shapes, closed=False)
        if window and view_box.left < cut < view_box.right:
            # A label that would run into its west neighbour goes a row lower. Glyphs at this size are
            # nearly a full text size wide, wider than text_width assumes.
            text = f"x={cut:g}"
            size = 0.75 * text_size
            half = 0.5 * len(text) * size
            drop = 0.0
            if last_right is not None and cut - half < last_right + 0.5 * unit:
                drop = text_size
            label(cut_text, text, cut, band[1] - 0.4 * unit - drop, size, across="centre", up="top")
            if not drop:
                last_right = cut + half
            lowest = max(lowest, drop)
    band_text = layer(BAND_COLOUR, line=0)
    band_label = f"band x {band[0]:g}-{band[2]:g}, y {band[1]:g}-{band[3]:g} um"
    if window:
        # Under the band's east end, below the cut labels
        label(band_text, band_label, band[2], band[1] - 2.2 * unit - lowest, text_size, across="right", up="top")
    else:
        # East of the band, in the long leg's free space
        label(band_text, "band", band[2] + 5.0 * unit, (band[1] + band[3]) / 2 + 0.3 * unit, 0.85 * text_size,
              up="bottom")
        label(band_text, band_label[5:], band[2] + 5.0 * unit, (band[1] + band[3]) / 2 - 0.3 * unit,
              0.85 * text_size, up="top")

    # Title above, legend below the drawn region
    title_text = layer(LINE_COLOUR, line=0)
    label(title_text, title, view_box.left, view_box.top + 1.5 * unit, 1.4 * text_size)
    counts = collections.Counter(colour_of(overflow_of(entry, measure)) for entry in entries)
    names = [(colour, f"{limit}" if limit < OVERFLOW_COLOURS[-1][0] else f"{limit}+")
             for limit, colour in OVERFLOW_COLOURS]
    if counts[NO_OVERFLOW_COLOUR]:
        names.insert(0, (NO_OVERFLOW_COLOUR, "<=0"))
    measure_name = "report's congestion value" if measure == "congestion" else "usage - capacity"
    legend_text = layer(LINE_COLOUR, line=0)
    x = view_box.left
    y = view_box.bottom - 3.2 * unit
    heading = f"Overflow of a gcell ({measure_name}), gcells:"
    label(legend_text, heading, x, y, text_size, up="middle")
    x += text_width(heading, text_size) + 2.0 * unit
    for colour, name in names:
        fills[colour].insert(db.DBox(x, y - 0.9 * unit, x + 1.8 * unit, y + 0.9 * unit))
        text = f"{name}: {counts[colour]}"
        label(legend_text, text, x + 2.5 * unit, y, text_size, up="middle")
        x += 2.5 * unit + text_width(text, text_size) + 2.5 * unit
    total = sum(max(0, overflow_of(entry, measure)) for entry in entries)
    sides = sorted(round(entry["box"][2] - entry["box"][0], 3) for entry in entries)
    gcell = sides[len(sides) // 2]
    notes = [f"{len(entries)} gcells, {total} tracks over in all"
             + (f"; {len(shown_entries)} gcells in this window" if window else "")
             + f". Gcells drawn to scale ({gcell:g} um).",
             "Framed squares: vertical congestion. Grey boxes: memory macros. Blue: the band and its cut lines."]
    for row, text in enumerate(notes):
        label(legend_text, text, view_box.left, y - (2.8 + 2.4 * row) * unit, 0.85 * text_size, up="middle")
    right = max(view_box.right, x, view_box.left + max(text_width(text, 0.85 * text_size) for text in notes))
    margin_bottom = 3.2 * unit + (2.8 + 2.4 * len(notes)) * unit

    shown = shown_entries
    view_frame = db.DBox(view_box.left - 2.0 * unit, view_box.bottom - margin_bottom,
                         right + 2.0 * unit, view_box.top + 6.0 * unit)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "1")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("drawing-workers", "2")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, colour, fill, frame, line, style in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = frame
        node.text_color = frame
        node.dither_pattern = 0 if fill else 1
        node.width = line
        node.line_style = style
        view.insert_layer(view.end_layers(), node)
    frame = view_frame
    height = int(round(width * frame.height() / frame.width()))
    view.save_image_with_options(path, width, height, 0, 2, 0, frame, False)
    print(f"wrote {path}: {width} x {height} px, {len(shown)} gcells drawn in the frame")

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Global-route congestion report drawn on the die")
    parser.add_argument("report", help="congestion report (congestion.rpt)")
    parser.add_argument("def_file", help="DEF with the die area and the memory macros")
    parser.add_argument("--title", required=True, help="title line of the picture")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7",
                        help="platform directory with lef/fake*.lef (default %(default)s)")
    parser.add_argument("--window", type=float, nargs="*", metavar="X0 Y0 X1 Y1",
                        help="draw only this region (um), enlarged; without values, the band's surroundings "
                             "(notch corner plus " + ", ".join(f"{offset:g}" for offset in WINDOW_OFFSETS) + ")")
    parser.add_argument("--measure", choices=("congestion", "usage-capacity"), default="congestion",
                        help="overflow of a gcell: the report's congestion value (default; it sums to the "
                             "router's overflow) or usage - capacity")
    parser.add_argument("--band", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="band (um, default notch corner plus "
                             + ", ".join(f"{offset:g}" for offset in BAND_OFFSETS) + ")")
    parser.add_argument("--column", type=float, default=10.0, help="histogram column width (um)")
    parser.add_argument("--width", type=int, default=1800, help="picture width (px)")
    arguments = parser.parse_args()
    if not arguments.title.strip():
        parser.error("--title must not be empty")
    window = arguments.window
    if window and len(window) != 4:
        parser.error("--window takes four values or none")
    if window and not (window[0] < window[2] and window[1] < window[3]):
        parser.error("--window needs x0 < x1 and y0 < y1")

    entries = read_congestion(arguments.report)
    sizes = read_sizes(arguments.platform)
    outline, macros = read_def(arguments.def_file, sizes)

    # Defaults follow the notch corner
    corner = notch_corner(outline)
    band = tuple(arguments.band or from_corner(corner, BAND_OFFSETS))
    cuts = tuple(round(corner[0] + offset, 3) for offset in CUT_OFFSETS)
    if window == []:
        window = from_corner(corner, WINDOW_OFFSETS)

    measure = arguments.measure
    draw(outline, macros, entries, measure, arguments.title, arguments.output, arguments.width,
         window, band, cuts)
    print()
    for line in histogram(entries, measure, band, arguments.column):
        print(line)


if __name__ == "__main__":
    main()
