#!/usr/bin/env python3
# ============================================================================
# quarter_budget.py   Density budget by quarter for a lane count
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402

QUARTERS = ("NW", "SW", "SE")
LABELS = {unit.key: unit.label for unit in unit_picture.UNITS}
KEYS = [unit.key for unit in unit_picture.UNITS]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def fail(message):
    sys.exit(f"quarter_budget.py: {message}")


def read_outline(path):
    """Die outline, notch corner and fixed macros of a DEF."""
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    units = die = None
    macros = []
    ended = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                die = unit_picture.points_of(stripped)
            elif stripped.startswith("- ") and " fakeram" in stripped:
                words = stripped.split()
                location = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
                if location is None:
                    fail(f"{path}: macro {words[1]} is not placed")
                macros.append((words[1], words[2], int(location.group(2)), int(location.group(3)),
                               location.group(4)))
            elif stripped.startswith("END DESIGN"):
                ended = True
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if not die:
        fail(f"{path}: no DIEAREA, so the quarters cannot be found")
    if not ended:
        fail(f"{path}: no END DESIGN, the file is cut off")
    if not macros:
        fail(f"{path}: no fixed macros")
    corner_x, corner_y, points = unit_picture.regions_of({"units": units, "die": die})
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    macros = [(name, master, x / units, y / units, orientation) for name, master, x, y, orientation in macros]
    return {"die": (min(xs), min(ys), max(xs), max(ys)), "corner": (corner_x, corner_y), "macros": macros}


def read_netlist(path, masters):
    """Cell area by unit of a synthesized netlist, macros apart."""
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    instance = re.compile(r"^\s+(\S+)\s+(\S+)\s*\(")
    areas = collections.Counter()
    counts = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match is None or match.group(1) not in masters:
                continue
            master, name = match.groups()
            width, height = masters[master]["size"]
            if master.startswith("fakeram"):
                key = "macros"
            else:
                key = unit_picture.unit_of_name(name) or "top"
            areas[key] += width * height
            counts[key] += 1
    if not counts:
        fail(f"{path}: no cell of the platform's libraries found")
    return areas, counts

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------


def quarter_cores(outline, margin):
    """Core of each quarter, with the margin along the notch edges."""
    left, bottom, right, top = outline["die"]
    corner_x, corner_y = outline["corner"]
    return {
        "NW": (left + margin, corner_y, corner_x - margin, top - margin),
        "SW": (left + margin, bottom + margin, corner_x, corner_y),
        "SE": (corner_x, bottom + margin, right - margin, corner_y - margin),
    }


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def free_areas(outline, masters, margin, halo, moved=None):
    """Quarter core less the macros' halo boxes."""
    cores = quarter_cores(outline, margin)
    free = {}
    for name, box in cores.items():
        free[name] = (box[2] - box[0]) * (box[3] - box[1])
    for instance, master, x, y, orientation in outline["macros"]:
        if moved and instance == moved[0]:
            x = moved[1]
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x - halo, y - halo, x + width + halo, y + height + halo)
        for name in QUARTERS:
            free[name] -= overlap(box, cores[name])
    return free


def placed_areas(path, masters):
    """Placed cell area of each unit in each quarter."""
    design = unit_picture.read_def(path)
    cells = unit_picture.classify(design, masters)
    corner_x, corner_y, _ = unit_picture.regions_of(design)
    areas = collections.defaultdict(collections.Counter)
    for cell in cells.values():
        if cell["kind"] in ("macro", "physical"):
            continue
        if cell["kind"] == "clock":
            key = "clock"
        else:
            key = cell["unit"] or "none"
        x = (cell["box"][0] + cell["box"][2]) / 2
        y = (cell["box"][1] + cell["box"][3]) / 2
        where = unit_picture.quarter(x, y, corner_x, corner_y)
        if where not in QUARTERS:
            fail(f"{path}: cell {cell['name']} lies in the notch")
        areas[key][where] += cell["area"]
    return areas

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


PLAN_QUARTER = {"West": "SW"}
SHORT = {"t1": "T1", "la": "LA", "t2": "T2", "lb": "LB", "t3": "T3", "seq": "seq", "agu": "agu",
         "pbuf": "pbuf", "rf": "rf", "funnel": "funnel", "host": "host"}


def plan_of(key):
    if key in PLAN_MOVES:
        return PLAN_MOVES[key]
    unit = next(unit for unit in unit_picture.UNITS if unit.key == key)
    return PLAN_QUARTER.get(unit.plan, unit.plan)


# Units that a floorplan moves to another quarter, as UNIT=QUARTER
PLAN_MOVES = {}


def budget_table(title, free, areas):
    """Budget of the plan's units and density of the cells in each quarter."""
    print(title)
    print()
    print(f"{'Quarter':<8} {'Free':>7} {'Plan units':<30} {'Area':>6} {'Budget':>7} {'Cells':>6} {'Density':>8}")
    print("-" * 78)
    for where in QUARTERS:
        keys = [key for key in KEYS if plan_of(key) == where]
        planned = sum(sum(areas[key].values()) for key in keys)
        inside = sum(quarters[where] for quarters in areas.values())
        names = ", ".join(SHORT[key] for key in keys)
        print(f"{where:<8} {free[where]:>7,.0f} {names:<30} {planned:>6,.0f} {100 * planned / free[where]:>6.1f}% "
              f"{inside:>6,.0f} {100 * inside / free[where]:>7.1f}%")
    print()


def main():
    parser = argparse.ArgumentParser(description="Density budget by quarter for a lane count")
    parser.add_argument("--placed", required=True, help="placed DEF of the reference release")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the reference release")
    parser.add_argument("--new-netlist", required=True, help="synthesized netlist at the new lane count")
    parser.add_argument("--new-floorplan", required=True, help="floorplan DEF at the new lane count")
    parser.add_argument("--platform", required=True, help="platform directory with lef/")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--margin", type=float, default=2.16, help="core margin, notch edges included")
    parser.add_argument("--memory", default="u_seq.u_prog.u_macro", help="macro moved in the variant")
    parser.add_argument("--memory-x", type=float, default=121.44, help="its lower-left x in the variant (um)")
    parser.add_argument("--old-lanes", type=int, default=3)
    parser.add_argument("--new-lanes", type=int, default=4)
    parser.add_argument("--plan", action="append", default=[], metavar="UNIT=QUARTER",
                        help="a unit planned in another quarter on the new floorplan (t3=SE)")
    arguments = parser.parse_args()

    for move in arguments.plan:
        key, _, where = move.partition("=")
        if key not in KEYS or where not in QUARTERS:
            fail(f"--plan {move}: not a unit key and quarter")
        PLAN_MOVES[key] = where

    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(arguments.platform, "lef", "fake*.lef")))
    if not lefs:
        fail(f"no LEF files under {arguments.platform}/lef")
    masters = unit_picture.read_lef(lefs)

    # Outlines first, so a bad DEF stops the run early
    reference = read_outline(arguments.placed)
    derivative = read_outline(arguments.new_floorplan)
    if not any(instance == arguments.memory for instance, *_ in derivative["macros"]):
        fail(f"{arguments.new_floorplan}: no macro {arguments.memory}")

    old_synth, old_counts = read_netlist(arguments.netlist, masters)
    new_synth, new_counts = read_netlist(arguments.new_netlist, masters)
    placed = placed_areas(arguments.placed, masters)

    # Growth by unit
    old, new = arguments.old_lanes, arguments.new_lanes
    print(f"Synthesized area by unit, {old} and {new} lanes (um2, macros apart)")
    print()
    print(f"{'Unit':<24} {f'{old} lanes':>9} {f'{new} lanes':>9} {'Growth':>8} {'Ratio':>6}")
    print("-" * 60)
    ratio = {}
    for key in KEYS + ["top", "macros"]:
        label = {"top": "Top level, no prefix", "macros": "Macros"}.get(key, LABELS.get(key))
        ratio[key] = new_synth[key] / old_synth[key] if old_synth[key] else 1.0
        print(f"{label:<24} {old_synth[key]:>9,.1f} {new_synth[key]:>9,.1f} "
              f"{new_synth[key] - old_synth[key]:>+8,.1f} {ratio[key]:>6.3f}")
    print("-" * 60)
    old_total, new_total = sum(old_synth.values()), sum(new_synth.values())
    print(f"{'Total':<24} {old_total:>9,.1f} {new_total:>9,.1f} {new_total - old_total:>+8,.1f}")
    print(f"{'Cells':<24} {sum(old_counts.values()):>9,} {sum(new_counts.values()):>9,}")
    print()

    # Placed areas, scaled by the synthesized growth
    scaled = collections.defaultdict(collections.Counter)
    for key, quarters in placed.items():
        factor = ratio.get(key, ratio["top"])
        for where, area in quarters.items():
            scaled[key][where] = area * factor

    print("Placed area by unit and quarter (um2), own cells and cells taken by loads")
    print()
    print(f"{'Unit':<24} " + " ".join(f"{where:>6}" for where in QUARTERS) + f" {'Total':>6}  "
          + " ".join(f"{where:>6}" for where in QUARTERS) + f" {'Total':>6}")
    print(f"{'':<24} {f'{old} lanes, placed':<27}  {f'{new} lanes, scaled':<27}")
    print("-" * 84)
    for key in KEYS + ["none", "clock"]:
        label = {"none": "No unit (top ratio)", "clock": "Clock cells (top ratio)"}.get(key, LABELS.get(key))
        row = [placed[key][where] for where in QUARTERS]
        grown = [scaled[key][where] for where in QUARTERS]
        print(f"{label:<24} " + " ".join(f"{value:>6,.0f}" for value in row) + f" {sum(row):>6,.0f}  "
              + " ".join(f"{value:>6,.0f}" for value in grown) + f" {sum(grown):>6,.0f}")
    print()

    # Budgets
    old_free = free_areas(reference, masters, arguments.margin, arguments.halo)
    new_free = free_areas(derivative, masters, arguments.margin, arguments.halo)
    moved_free = free_areas(derivative, masters, arguments.margin, arguments.halo,
                            (arguments.memory, arguments.memory_x))
    memory = next(macro for macro in derivative["macros"] if macro[0] == arguments.memory)
    width = masters[memory[1]]["size"][0]

    budget_table(f"Release outline, {old} lanes as placed", old_free, placed)
    budget_table(f"New outline, {old} lanes as placed", new_free, placed)
    budget_table(f"New outline, {new} lanes", new_free, scaled)

    # Memory straddling the quarter line
    span = f"{arguments.memory} at x {arguments.memory_x:.2f} to {arguments.memory_x + width:.2f} um"
    budget_table(f"New outline, {old} lanes as placed, {span}", moved_free, placed)
    budget_table(f"New outline, {new} lanes, {span}", moved_free, scaled)

    print("Free area gained by the memory's move (um2): "
          + ", ".join(f"{where} {new_free[where] - moved_free[where]:+,.0f}" for where in QUARTERS))
    print(f"Release outline: die {reference['die'][2]:.3f} x {reference['die'][3]:.3f} um, "
          f"corner ({reference['corner'][0]:.3f}, {reference['corner'][1]:.3f})")
    print(f"New outline: die {derivative['die'][2]:.3f} x {derivative['die'][3]:.3f} um, "
          f"corner ({derivative['corner'][0]:.3f}, {derivative['corner'][1]:.3f})")
    print()
    print("Free is the quarter's core less the macros' halo boxes (um2). Area is the whole area of the")
    print("units planned in the quarter, the payload buffer's logic with the south-west (um2), and")
    print("Budget is Area over Free. Cells is the area of every cell whose centre lies in the quarter,")
    print("cells without a unit included, and Density is Cells over Free. At four lanes each unit's")
    print("placed area is scaled by its synthesized growth and keeps its release quarter shares.")


if __name__ == "__main__":
    main()
