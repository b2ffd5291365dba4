#!/usr/bin/env python3
# ============================================================================
# drc_windows.py   Windows that sign-off's DRC runs covered together
# ============================================================================

import argparse
import glob
import json
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def windows(folder):
    """Grid index of each window that a run's deck read, from the window's
    GDS clip. The die is cut into as many windows as 10 um fit, rounded up,
    so a window is a little under 10 um on each side."""
    found = set()
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not paths:
        raise SystemExit(f"no window clips in {folder}/drc")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-6)

        # The clip keeps the die's outline and whole rails and straps, so the
        # window is where the layers that the clip cuts lie, a little more
        # than one window wide.
        centres = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty() and box.width() <= 1.5 * WINDOW_UM and box.height() <= 1.5 * WINDOW_UM:
                centres.append(box.center())
        if not centres:
            raise SystemExit(f"{path} has no layer cut to a window")
        x = sorted(point.x for point in centres)[len(centres) // 2]
        y = sorted(point.y for point in centres)[len(centres) // 2]
        found.add((int(x // (die.width() / columns)), int(y // (die.height() / rows))))
    return found, (columns, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    arguments = parser.parse_args()

    union = set()
    print(f"{'run':40s} {'windows':>7s} {'new':>5s} {'verdict':>8s} {'non-stock':>9s} {'stock markers':>13s}")
    for folder in arguments.runs:
        report = json.load(open(os.path.join(folder, "report.json")))
        check = report["checks"]["drc"]
        figures = check.get("figures", {})
        value = lambda name: figures[name]["value"] if name in figures else None
        found, grid = windows(folder)
        new = found - union
        union |= found
        print(f"{folder:40s} {len(found):7d} {len(new):5d} {check['status']:>8s} "
              f"{value('drc_violations')!s:>9s} {value('drc_stock_markers')!s:>13s}")
    columns, rows = grid
    print(f"together: {len(union)} of the die's {columns * rows} windows ({columns} x {rows})")

    # Map of the covered windows, north at the top
    for y in reversed(range(rows)):
        print("".join("#" if (x, y) in union else "." for x in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
