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
import zlib

SUPPLY_V = 0.70
LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0
NETS = ("VDD", "VSS")
PIXELS_PER_UM = 3
BIN_UM = 2.0
MARGIN = 12
BAR_WIDTH = 16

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


def draw_text(pixels, x, y, text, rgb=(0, 0, 0), scale=2):
    for character in text:
        rows = FONT.get(character, FONT[" "]).split()
        for row_index, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            py = y + row_index * scale + dy
                            px = x + column * scale + dx
                            if 0 <= py < len(pixels) and 0 <= px < len(pixels[0]):
                                pixels[py][px] = rgb
        x += 6 * scale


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
    """Scaled drop in percent of the supply at each node."""
    drops = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        reader.fieldnames = [name.strip() for name in reader.fieldnames or []]
        for field in ("X location", "Y location", "Voltage"):
            if field not in reader.fieldnames:
                raise ValueError(f"{path} has no column '{field}'")
        for entry in reader:
            volts = float(entry["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            drops.append((float(entry["X location"]), float(entry["Y location"]),
                          100.0 * LOAD_FACTOR * drop / SUPPLY_V))
    if not drops:
        raise ValueError(f"{path} holds no node")
    return drops


def panel(drops, outline, net):
    width_um = max(x for x, _ in outline)
    height_um = max(y for _, y in outline)
    columns = int(width_um / BIN_UM) + 1
    rows = int(height_um / BIN_UM) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = min(columns - 1, max(0, int(x / BIN_UM)))
        row = min(rows - 1, max(0, int(y / BIN_UM)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    width = int(width_um * PIXELS_PER_UM)
    height = int(height_um * PIXELS_PER_UM)
    total_width = width + 2 * MARGIN + BAR_WIDTH + 90
    total_height = height + 2 * MARGIN + 24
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
            pixels[top + py][MARGIN + px] = (255, 255, 255) if value is None else colour(value / LIMIT_PCT)

    # Scale bar from 0 to the limit
    bar_x = MARGIN + width + MARGIN
    for py in range(height):
        rgb = colour(1.0 - py / max(1, height - 1))
        for px in range(BAR_WIDTH):
            pixels[top + py][bar_x + px] = rgb
    draw_text(pixels, bar_x + BAR_WIDTH + 4, top, f"{LIMIT_PCT:.1f}%")
    draw_text(pixels, bar_x + BAR_WIDTH + 4, top + height // 2 - 7, f"{LIMIT_PCT / 2:.1f}%")
    draw_text(pixels, bar_x + BAR_WIDTH + 4, top + height - 14, "0.0%")

    worst = max(drop for _, _, drop in drops)
    draw_text(pixels, MARGIN, 6, f"{net}  {LOAD_FACTOR:.2f}x  max {worst:.2f}%  {worst * SUPPLY_V * 10:.1f} mV")
    return pixels, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the drop files NET.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose outline is drawn")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        outline = die_outline(arguments.def_path)
        panels = []
        worst = {}
        for net in NETS:
            path = os.path.join(arguments.folder, f"{net}.voltage.csv")
            if not os.path.exists(path):
                raise ValueError(f"no drop file {path}")
            pixels, worst[net] = panel(read_drops(path, net), outline, net)
            panels.append(pixels)
    except (OSError, ValueError, AttributeError) as error:
        print(error)
        print(f"RESULT IR map | not drawn | picture of both rails | FAIL")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    write_png(arguments.output, [row for pixels in panels for row in pixels])
    figure = ", ".join(f"{net} {value:.2f} %" for net, value in worst.items())
    print(f"RESULT IR map | {figure} at {LOAD_FACTOR:.2f} times full load, {arguments.output} | picture of both rails | PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
