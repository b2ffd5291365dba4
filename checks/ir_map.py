#!/usr/bin/env python3
# ============================================================================
# ir_map.py   Picture of the static drop at 1.25 times full load
# ============================================================================

import argparse
import csv
import os
import re
import struct
import sys
import tomllib
import zlib

SUPPLY_V = 0.70
LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0
NETS = ("VDD", "VSS")
PIXELS_PER_UM = 3
BIN_UM = 2.0
MARGIN = 12
BAR_WIDTH = 16
LEGEND_HEIGHT = 34

# Outline colours of the bump pads, apart from the colour scale
RAIL_RGB = {"VDD": (255, 255, 255), "VSS": (255, 0, 255)}

# 5x7 glyphs for the labels, one string of five bits a row
FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11001 11010 00010 00100 01000 01011 10011",
    " ": "00000 00000 00000 00000 00000 00000 00000", "x": "00000 00000 10001 01010 00100 01010 10001",
    "V": "10001 10001 10001 10001 10001 01010 00100", "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110", "m": "00000 00000 11010 10101 10101 10001 10001",
    "a": "00000 00000 01110 00001 01111 10001 01111", "l": "01100 00100 00100 00100 00100 00100 01110",
    "i": "00100 00000 01100 00100 00100 00100 01110", "t": "01000 01000 11100 01000 01000 01001 00110",
    "-": "00000 00000 00000 11111 00000 00000 00000", "=": "00000 00000 11111 00000 11111 00000 00000",
    "p": "00000 00000 11110 10001 11110 10000 10000", "d": "00001 00001 01101 10011 10001 10001 01111",
    "w": "00000 00000 10001 10001 10101 10101 01010", "o": "00000 00000 01110 10001 10001 10001 01110",
    "r": "00000 00000 10110 11001 10000 10000 10000", "s": "00000 00000 01111 10000 01110 00001 11110",
    "e": "00000 00000 01110 10001 11111 10000 01110", "u": "00000 00000 10001 10001 10001 10011 01101",
    "n": "00000 00000 10110 11001 10001 10001 10001", ",": "00000 00000 00000 00000 01100 00100 01000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
}

# Colour scale from no drop (dark blue) to the limit (red)
STOPS = [(0.0, (48, 18, 59)), (0.25, (40, 120, 240)), (0.5, (30, 200, 160)),
         (0.75, (250, 200, 40)), (1.0, (200, 30, 20))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def put(pixels, x, y, rgb):
    if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
        pixels[y][x] = rgb


def fill(pixels, x1, y1, x2, y2, rgb):
    for y in range(y1, y2 + 1):
        for x in range(x1, x2 + 1):
            put(pixels, x, y, rgb)


def frame(pixels, x1, y1, x2, y2, rgb, width=1):
    for inset in range(width):
        for x in range(x1 + inset, x2 - inset + 1):
            put(pixels, x, y1 + inset, rgb)
            put(pixels, x, y2 - inset, rgb)
        for y in range(y1 + inset, y2 - inset + 1):
            put(pixels, x1 + inset, y, rgb)
            put(pixels, x2 - inset, y, rgb)


def text_width(text, scale):
    return 6 * scale * len(text) - scale


def draw_text(pixels, x, y, text, rgb=(0, 0, 0), scale=2):
    for character in text:
        rows = FONT.get(character, FONT[" "]).split()
        for row_index, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    fill(pixels, x + column * scale, y + row_index * scale,
                         x + column * scale + scale - 1, y + row_index * scale + scale - 1, rgb)
        x += 6 * scale


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def die_outline(def_path):
    text = open(def_path).read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    return [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]


def inside(point, polygon):
    x, y = point
    result = False
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            result = not result
    return result


def read_drops(path, net):
    """Drop in volts at full load at each node."""
    drops = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        reader.fieldnames = [name.strip() for name in reader.fieldnames or []]
        for field in ("X location", "Y location", "Voltage"):
            if field not in reader.fieldnames:
                raise ValueError(f"{path} has no column '{field}'")
        for entry in reader:
            try:
                x = float(entry["X location"])
                y = float(entry["Y location"])
                volts = float(entry["Voltage"])
            except (TypeError, ValueError):
                raise ValueError(f"{path} line {reader.line_num} is not a node: {entry}") from None
            drops.append((x, y, SUPPLY_V - volts if net == "VDD" else volts))
    if not drops:
        raise ValueError(f"{path} holds no node")
    return drops


def read_bumps(path):
    """Pads as (net, x, y) and the pad's half width, from the flow's bump file."""
    text = open(path).read()
    size = re.search(r"^#.*?(\d+(?:\.\d+)?) um pads", text, re.M)
    pads = [(net, float(x), float(y))
            for net, x, y in re.findall(r"^#\s+(VDD|VSS)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", text, re.M)]
    if size is None or not pads:
        raise ValueError(f"{path} gives no bump pads or pad size")
    return pads, float(size.group(1)) / 2.0


def read_feeds(path, pads, half):
    """Sign-off's feed points, each of which must lie under a pad of its rail."""
    with open(path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    feeds = []
    for net in NETS:
        points = sources.get(net)
        if not points:
            raise ValueError(f"{path} has no power.sources.{net}")
        for layer, x, y in points:
            if not any(pad_net == net and abs(x - px) <= half and abs(y - py) <= half for pad_net, px, py in pads):
                raise ValueError(f"{net} feed point {layer} ({x:.3f}, {y:.3f}) is under no {net} bump pad")
            feeds.append((net, x, y))
    for pad_net, px, py in pads:
        if not any(net == pad_net and abs(x - px) <= half and abs(y - py) <= half for net, x, y in feeds):
            raise ValueError(f"{pad_net} bump pad at ({px:.3f}, {py:.3f}) has no feed point in {path}")
    return feeds


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def panel(drops, outline, net, pads, half, feeds):
    width_um = max(x for x, _ in outline)
    height_um = max(y for _, y in outline)
    columns = int(width_um / BIN_UM) + 1
    rows = int(height_um / BIN_UM) + 1
    scale = 100.0 * LOAD_FACTOR / SUPPLY_V
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = min(columns - 1, max(0, int(x / BIN_UM)))
        row = min(rows - 1, max(0, int(y / BIN_UM)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    width = int(width_um * PIXELS_PER_UM)
    height = int(height_um * PIXELS_PER_UM)
    total_width = width + 2 * MARGIN + BAR_WIDTH + 90
    total_height = height + 2 * MARGIN + 24 + LEGEND_HEIGHT
    pixels = [[(255, 255, 255)] * total_width for _ in range(total_height)]
    top = MARGIN + 24
    for py in range(height):
        y_um = height_um - (py + 0.5) / PIXELS_PER_UM
        row = grid[min(rows - 1, int(y_um / BIN_UM))]
        for px in range(width):
            x_um = (px + 0.5) / PIXELS_PER_UM
            if not inside((x_um, y_um), outline):
                pixels[top + py][MARGIN + px] = (225, 225, 225)
                continue
            value = row[min(columns - 1, int(x_um / BIN_UM))]
            pixels[top + py][MARGIN + px] = (255, 255, 255) if value is None else colour(value * scale / LIMIT_PCT)

    def at(x_um, y_um):
        return MARGIN + int(round(x_um * PIXELS_PER_UM)), top + int(round((height_um - y_um) * PIXELS_PER_UM))

    # Scale bar from 0 to the limit
    bar_x = MARGIN + width + MARGIN
    for py in range(height):
        rgb = colour(1.0 - py / max(1, height - 1))
        for px in range(BAR_WIDTH):
            pixels[top + py][bar_x + px] = rgb
    draw_text(pixels, bar_x + BAR_WIDTH + 4, top, f"{LIMIT_PCT:.1f}%")
    draw_text(pixels, bar_x + BAR_WIDTH + 4, top + height // 2 - 7, f"{LIMIT_PCT / 2:.1f}%")
    draw_text(pixels, bar_x + BAR_WIDTH + 4, top + height - 14, "0.0%")

    # Bump pads of both rails and their feed points
    for pad_net, x, y in pads:
        x1, y1 = at(x - half, y + half)
        x2, y2 = at(x + half, y - half)
        frame(pixels, x1 - 1, y1 - 1, x2 + 1, y2 + 1, (0, 0, 0))
        frame(pixels, x1, y1, x2, y2, RAIL_RGB[pad_net], width=2)
        frame(pixels, x1 + 2, y1 + 2, x2 - 2, y2 - 2, (0, 0, 0))
        label_x = (x1 + x2 - text_width(pad_net, 1)) // 2
        fill(pixels, label_x - 1, y1 + 4, label_x + text_width(pad_net, 1), y1 + 12, (0, 0, 0))
        draw_text(pixels, label_x, y1 + 5, pad_net, RAIL_RGB[pad_net], scale=1)
    for feed_net, x, y in feeds:
        px, py = at(x, y)
        fill(pixels, px - 2, py - 2, px + 2, py + 2, (0, 0, 0))
        fill(pixels, px - 1, py - 1, px + 1, py + 1, RAIL_RGB[feed_net])

    # Worst point and its label
    worst_x, worst_y, worst = max(drops, key=lambda node: node[2])
    worst_mv = 1000.0 * LOAD_FACTOR * worst
    worst_pct = worst * scale
    px, py = at(worst_x, worst_y)
    for radius, rgb in ((10, (0, 0, 0)), (9, (255, 255, 255)), (8, (255, 255, 255)), (7, (0, 0, 0))):
        frame(pixels, px - radius, py - radius, px + radius, py + radius, rgb)
    fill(pixels, px - 1, py - 1, px + 1, py + 1, (0, 0, 0))
    label = f"{worst_mv:.1f} mV {worst_pct:.2f}%"
    label_width = text_width(label, 2)
    label_x = px + 16 if px + 16 + label_width < MARGIN + width else px - 16 - label_width
    label_y = min(max(py - 7, top + 2), top + height - 16)
    fill(pixels, label_x - 3, label_y - 3, label_x + label_width + 2, label_y + 16, (255, 255, 255))
    frame(pixels, label_x - 3, label_y - 3, label_x + label_width + 2, label_y + 16, (0, 0, 0))
    draw_text(pixels, label_x, label_y, label)

    draw_text(pixels, MARGIN, 6, f"{net}  {LOAD_FACTOR:.2f}x  max {worst_pct:.2f}%  {worst_mv:.1f} mV"
              f"  at ({worst_x:.1f}, {worst_y:.1f}) um")

    # Legend
    legend_y = top + height + MARGIN
    x = MARGIN
    for pad_net in NETS:
        fill(pixels, x, legend_y, x + 13, legend_y + 13, (128, 128, 128))
        frame(pixels, x, legend_y, x + 13, legend_y + 13, RAIL_RGB[pad_net], width=2)
        frame(pixels, x - 1, legend_y - 1, x + 14, legend_y + 14, (0, 0, 0))
        draw_text(pixels, x + 20, legend_y, f"{pad_net} pad")
        x += 20 + text_width(f"{pad_net} pad", 2) + 24
    for inset, rgb in ((0, (0, 0, 0)), (1, (255, 255, 255)), (2, (255, 255, 255)), (3, (0, 0, 0))):
        frame(pixels, x + inset, legend_y + inset, x + 13 - inset, legend_y + 13 - inset, rgb)
    draw_text(pixels, x + 20, legend_y, "worst point")
    return pixels, (worst_x, worst_y, worst)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the drop files NET.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose outline is drawn")
    parser.add_argument("--bumps", help="bump file of the flow, by default bumps.toml beside the layout")
    parser.add_argument("--config", default="signoff/bpe.toml", help="sign-off configuration with the feed points")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    bumps_path = arguments.bumps or os.path.join(os.path.dirname(arguments.def_path), "bumps.toml")

    try:
        outline = die_outline(arguments.def_path)
        pads, half = read_bumps(bumps_path)
        feeds = read_feeds(arguments.config, pads, half)
        panels = []
        worst = {}
        for net in NETS:
            path = os.path.join(arguments.folder, f"{net}.voltage.csv")
            if not os.path.exists(path):
                raise ValueError(f"no drop file {path}")
            pixels, worst[net] = panel(read_drops(path, net), outline, net, pads, half, feeds)
            panels.append(pixels)
    except (OSError, ValueError, TypeError, AttributeError, tomllib.TOMLDecodeError) as error:
        print(error)
        print(f"RESULT IR map | not drawn | picture of both rails | FAIL")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    write_png(arguments.output, [row for pixels in panels for row in pixels])

    # Drop table
    print(f"Static drop from {arguments.folder}, scaled linearly with load. The figures are estimates,")
    print("because the memories' power is the assumed figure of the specification.")
    print()
    print(f"{'rail':4s}  {'load':>5s}  {'drop mV':>8s}  {'supply %':>8s}  {'worst x um':>10s}  {'worst y um':>10s}")
    for net in NETS:
        x, y, drop = worst[net]
        for load in (1.0, LOAD_FACTOR):
            print(f"{net:4s}  {load:5.2f}  {1000.0 * load * drop:8.2f}  {100.0 * load * drop / SUPPLY_V:8.2f}"
                  f"  {x:10.3f}  {y:10.3f}")
    print(f"{len(pads)} bump pads of {2 * half:.0f} um, {len(feeds)} feed points from {arguments.config}")
    print()

    for net in NETS:
        x, y, drop = worst[net]
        print(f"RESULT IR drop {net} | {1000.0 * drop:.2f} mV ({100.0 * drop / SUPPLY_V:.2f} %) at full load, "
              f"{1000.0 * LOAD_FACTOR * drop:.2f} mV ({100.0 * LOAD_FACTOR * drop / SUPPLY_V:.2f} %) at "
              f"{LOAD_FACTOR:.2f} times, worst at ({x:.2f}, {y:.2f}) um, estimate | figure only | INFO")
    figure = ", ".join(f"{net} {100.0 * LOAD_FACTOR * value[2] / SUPPLY_V:.2f} %" for net, value in worst.items())
    print(f"RESULT IR map | {figure} at {LOAD_FACTOR:.2f} times full load, {arguments.output} | picture of both rails | PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
