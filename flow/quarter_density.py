#!/usr/bin/env python3
# ============================================================================
# quarter_density.py   Cell density of each quarter of the L
# ============================================================================

import argparse
import glob
import re
import sys

QUARTERS = ("NW", "SW", "SE")
SKIPPED = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")


def cell_sizes(platform):
    sizes = {}
    files = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(f"{platform}/lef/fakeram*.lef")
    if not files:
        sys.exit(f"no cell LEF found under {platform}/lef")
    for path in files:
        name = None
        for line in open(path):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def quarter(x, y, corner):
    if x >= corner[0]:
        return "SE"
    return "NW" if y >= corner[1] else "SW"


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--halo", type=float, default=2.0)
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.platform)
    text = open(arguments.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    points = re.search(r"DIEAREA ([^;]*);", text)
    if units is None or points is None:
        sys.exit(f"{arguments.def_file}: no UNITS DISTANCE MICRONS or no DIEAREA")
    units = int(units.group(1))
    coordinates = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points.group(1))]
    if len(coordinates) < 2:
        sys.exit(f"{arguments.def_file}: DIEAREA has fewer than two points")
    xs, ys = [x for x, _ in coordinates], [y for _, y in coordinates]
    die = [min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units]

    # Quarters split at the notch corner, half the die's width and height
    corner = (round((min(xs) + max(xs)) / 2) / units, round((min(ys) + max(ys)) / 2) / units)
    margin = 2.16
    core = {
        "NW": (die[0] + margin, corner[1], corner[0] - margin, die[3] - margin),
        "SW": (die[0] + margin, die[1] + margin, corner[0], corner[1]),
        "SE": (corner[0], die[1] + margin, die[2] - margin, corner[1] - margin),
    }

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cell_area = dict.fromkeys(QUARTERS, 0.0)
    blocked = dict.fromkeys(QUARTERS, 0.0)
    unknown = set()
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components):
        master = match.group(2)
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        x, y = int(match.group(4)) / units, int(match.group(5)) / units
        width, height = sizes[master]
        if match.group(6) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fakeram"):
            box = (x - arguments.halo, y - arguments.halo, x + width + arguments.halo, y + height + arguments.halo)
            for name in QUARTERS:
                blocked[name] += overlap(box, core[name])
        else:
            cell_area[quarter(x + width / 2, y + height / 2, corner)] += width * height
    if unknown:
        sys.exit(f"no size for masters: {' '.join(sorted(unknown)[:5])}")

    print(f"{'Quarter':8} {'Core':>8} {'Macros':>8} {'Free':>8} {'Cells':>8} {'Density':>8}")
    for name in QUARTERS:
        box = core[name]
        area = (box[2] - box[0]) * (box[3] - box[1])
        free = area - blocked[name]
        print(f"{name:8} {area:8.0f} {blocked[name]:8.0f} {free:8.0f} {cell_area[name]:8.0f} "
              f"{100 * cell_area[name] / free:7.1f}%")


if __name__ == "__main__":
    main()
