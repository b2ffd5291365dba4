#!/usr/bin/env python3
# ============================================================================
# unit_picture.py   Placed cells by unit, picture and table
# ============================================================================

import argparse
import math
import collections
import fnmatch
import glob
import os
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

Unit = collections.namedtuple("Unit", "key label prefixes colour plan")

# Plan regions are the quarters of the floorplan's placement regions that
# name the unit. The payload buffer's region is its macro's west edge.
UNITS = [
    Unit("t1",     "T1 table layer",          ("u_t1",),                          0x1f77b4, "NW"),
    Unit("la",     "LA logic layer",          ("u_la",),                          0xff7f0e, "NW"),
    Unit("t2",     "T2 table layer",          ("u_t2",),                          0x2ca02c, "SW"),
    Unit("lb",     "LB logic layer",          ("u_lb",),                          0xd62728, "NW"),
    Unit("t3",     "T3 table layer",          ("u_t3",),                          0x9467bd, "SW"),
    Unit("seq",    "Sequencer",               ("u_seq",),                         0x8c564b, "SE"),
    Unit("agu",    "Address generators",      ("u_agu",),                         0xe8b400, "SE"),
    Unit("pbuf",   "Payload buffer",          ("u_pbuf",),                        0xe377c2, "West"),
    Unit("rf",     "Register file",           ("u_rf",),                          0x9c9c00, "SE"),
    Unit("funnel", "CRC funnel",              ("u_funnel",),                      0x1a3c5a, "SW"),
    Unit("host",   "Host port and registers", ("u_axil", "u_regs", "u_reset_sync_*"), 0x17becf, "SE"),
]

CLOCK_COLOUR   = 0xd4d4d4
LOOSE_COLOUR   = 0x7a7a7a
MACRO_COLOUR   = 0xf2f2f2
LINE_COLOUR    = 0x000000
REGION_COLOUR  = 0x555555
PIN_COLOURS    = {"west": 0x0090c0, "south": 0xc0204a, "north": 0x208020, "east": 0x806000}

PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_NAMES      = re.compile(r"^(clkbuf|clkload|host_clock_delay)")

# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------


def read_lef(paths):
    """Size and output pins of every macro, in microns."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": None, "outputs": set()}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] in ("OUTPUT", "INOUT"):
                    masters[macro]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters


def points_of(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": [], "nets": [], "clock_nets": set()}
    section = None
    expected = {}
    ended = False
    net = None
    in_header = False
    pin = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    design["die"] = points_of(stripped)
                elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section, count = stripped.split()[:2]
                    expected[section] = int(count)
                elif stripped.startswith("END DESIGN"):
                    ended = True
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                # One line a component, as the layout tool writes them
                if stripped.startswith("- "):
                    words = stripped.split()
                    location = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
                    if location is None:
                        sys.exit(f"{path}: component {words[1]} is not placed")
                    design["components"].append((words[1], words[2], int(location.group(2)),
                                                 int(location.group(3)), location.group(4)))

            elif section == "PINS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    pin = {"name": words[1], "use": None, "layer": None, "place": None}
                    design["pins"].append(pin)
                use = re.search(r"\+\s+USE\s+(\S+)", stripped)
                if use:
                    pin["use"] = use.group(1)
                layer = re.search(r"\+\s+LAYER\s+(\S+)", stripped)
                if layer and pin["layer"] is None:
                    pin["layer"] = layer.group(1)
                place = re.search(r"\+\s+(PLACED|FIXED)\s+(\(.*\))\s+(\S+)", stripped)
                if place and pin["place"] is None:
                    pin["place"] = points_of(place.group(2))[0]

            elif section == "NETS":
                if stripped.startswith("- "):
                    name, _, rest = stripped[2:].partition(" ")
                    net = {"name": name, "terms": []}
                    design["nets"].append(net)
                    in_header = True
                    stripped = rest
                if not in_header:
                    continue
                cut = len(stripped)
                for mark in ("+", ";"):
                    position = stripped.find(mark)
                    if position >= 0:
                        cut = min(cut, position)
                net["terms"].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped[:cut]))
                if cut < len(stripped):
                    in_header = False
                    if re.search(r"\+\s+USE\s+CLOCK\b", stripped):
                        design["clock_nets"].add(net["name"])
    # A cut-off file must not pass as a sparse layout
    found = {"COMPONENTS": len(design["components"]), "PINS": len(design["pins"]), "NETS": len(design["nets"])}
    if design["units"] is None or design["die"] is None or not ended:
        sys.exit(f"{path}: no units, no die area or no END DESIGN")
    for section, count in found.items():
        if expected.get(section) != count:
            sys.exit(f"{path}: {count} of {expected.get(section)} {section.lower()} read")
    return design


def display_name(name):
    return name.replace("\\", "")


def unit_of_name(name):
    instance = display_name(name).split(".")[0]
    for unit in UNITS:
        if any(fnmatch.fnmatchcase(instance, prefix) for prefix in unit.prefixes):
            return unit.key
    return None


def stem_of(name):
    """Name stem of a cell that the netlist or the flow created."""
    if re.match(r"^_\d+_$", name):
        return "netlist top level"
    stem = re.match(r"^[A-Za-z_]*[A-Za-z]", name)
    return stem.group(0) if stem else name

# ----------------------------------------------------------------------------
# Cells and their units
# ----------------------------------------------------------------------------


def classify(design, masters):
    scale = float(design["units"])
    cells = {}
    missing = set()
    for name, master, x, y, orientation in design["components"]:
        if master not in masters or masters[master]["size"] is None:
            missing.add(master)
            continue
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x1, y1 = x / scale, y / scale
        cell = {"name": name, "master": master, "box": (x1, y1, x1 + width, y1 + height),
                "area": width * height, "unit": unit_of_name(name)}
        if master.startswith("fakeram"):
            cell["kind"] = "macro"
        elif PHYSICAL_MASTERS.match(master):
            cell["kind"] = "physical"
        elif cell["unit"]:
            cell["kind"] = "unit"
        elif CLOCK_NAMES.match(name):
            cell["kind"] = "clock"
        else:
            cell["kind"] = "loose"
        cells[name] = cell
    if missing:
        sys.exit("masters missing from the LEF files: " + " ".join(sorted(missing)))

    # Loads of every output pin
    loads = collections.defaultdict(list)
    for net in design["nets"]:
        drivers = [inst for inst, pin in net["terms"]
                   if inst in cells and pin in masters[cells[inst]["master"]]["outputs"]]
        sinks = [inst for inst, pin in net["terms"]
                 if inst != "PIN" and inst in cells and pin not in masters[cells[inst]["master"]]["outputs"]]
        for driver in drivers:
            if net["name"] in design["clock_nets"] and cells[driver]["kind"] == "loose":
                cells[driver]["kind"] = "clock"
            loads[driver].extend(sinks)

    # A loose cell takes the unit that most of the unit cells behind its
    # loads belong to. Buffer trees and top-level logic are walked through,
    # leaves first, so a deep repair tree counts every flip-flop it reaches.
    loose = [name for name, cell in cells.items() if cell["kind"] == "loose"]
    waiting = {name: sum(1 for load in loads[name] if cells[load]["kind"] == "loose") for name in loose}
    users = collections.defaultdict(list)
    for name in loose:
        for load in loads[name]:
            if cells[load]["kind"] == "loose":
                users[load].append(name)
    reach = {}
    ready = [name for name in loose if waiting[name] == 0]
    done = set()

    def settle(name):
        votes = collections.Counter()
        for load in loads[name]:
            kind = cells[load]["kind"]
            if kind in ("unit", "macro") and cells[load]["unit"]:
                votes[cells[load]["unit"]] += 1
            elif kind == "loose":
                votes.update(reach.get(load, {}))
        reach[name] = votes
        done.add(name)

    while ready or len(done) < len(loose):
        if not ready:
            # A loop through loose cells alone is cut at its first cell
            ready.append(next(name for name in loose if name not in done))
        name = ready.pop()
        if name in done:
            continue
        settle(name)
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0 and user not in done:
                ready.append(user)

    for name in loose:
        if reach[name]:
            cells[name]["unit"] = max(sorted(reach[name]), key=lambda key: reach[name][key])
    return cells


def wrap(name, width):
    """Instance name broken after dots into lines of about width characters."""
    lines = [""]
    for part in re.split(r"(?<=\.)", name):
        if lines[-1] and len(lines[-1]) + len(part) > width:
            lines.append("")
        lines[-1] += part
    return lines


def regions_of(design):
    """Quarters of the plan, split at the inner corner of the L."""
    scale = float(design["units"])
    points = design["die"]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    inner = [(x, y) for x, y in points if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if inner:
        corner_x, corner_y = inner[0]
    else:
        corner_x, corner_y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    return corner_x / scale, corner_y / scale, [(x / scale, y / scale) for x, y in points]


def quarter(x, y, corner_x, corner_y):
    return ("S" if y < corner_y else "N") + ("W" if x < corner_x else "E")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------


def print_table(design, masters, cells, corner_x, corner_y, run):
    quarters = ("NW", "SW", "SE")
    print(f"Cells by unit, run {run}")
    print()
    header = (f"{'Unit':<23} {'Cells':>6} {'Area':>6} {'Load':>6} {'Area':>5} "
              f"{'Box x, y (um)':>21} {'90% box x, y (um)':>21} {'Centre (um)':>14} "
              + " ".join(f"{name:>4}" for name in quarters) + f"  {'Plan':<4} {'In plan':>7}")
    print(header)
    print("-" * len(header))
    totals = collections.Counter()
    for unit in UNITS:
        own = [cell for cell in cells.values() if cell["kind"] == "unit" and cell["unit"] == unit.key]
        added = [cell for cell in cells.values() if cell["kind"] == "loose" and cell["unit"] == unit.key]
        centres = [((cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2) for cell in own]
        xs = sorted(x for x, _ in centres)
        ys = sorted(y for _, y in centres)
        low, top = int(0.05 * (len(xs) - 1)), int(round(0.95 * (len(xs) - 1)))
        share = collections.Counter(quarter(x, y, corner_x, corner_y) for x, y in centres)
        shares = [100.0 * share[name] / len(own) for name in quarters]
        in_plan = f"{100.0 * share[unit.plan] / len(own):6.1f}%" if unit.plan in quarters else "      -"
        box = f"{xs[0]:.0f}-{xs[-1]:.0f}, {ys[0]:.0f}-{ys[-1]:.0f}"
        middle = f"{xs[low]:.0f}-{xs[top]:.0f}, {ys[low]:.0f}-{ys[top]:.0f}"
        centre = f"({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f})"
        own_area = sum(cell["area"] for cell in own)
        added_area = sum(cell["area"] for cell in added)
        print(f"{unit.label:<23} {len(own):>6,} {own_area:>6,.0f} {len(added):>6,} {added_area:>5,.0f} "
              f"{box:>21} {middle:>21} {centre:>14} "
              + " ".join(f"{value:3.0f}%" for value in shares) + f"  {unit.plan or '-':<4} {in_plan:>7}")
        totals.update({"own": len(own), "own_area": own_area, "added": len(added), "added_area": added_area})
    print("-" * len(header))
    print(f"{'Total':<23} {totals['own']:>6,} {totals['own_area']:>6,.0f} {totals['added']:>6,} "
          f"{totals['added_area']:>5,.0f}")
    print()
    print("Cells and Area (um2) count the cells that carry the unit's prefix, Load and")
    print("Area the cells without a prefix that take the unit from their loads. Boxes,")
    print("centres and quarter shares are of the prefixed cells' centres, and the 90%")
    print("box drops 5% of them on each side. The quarters split the die at")
    print(f"x = {corner_x:.3f} um and y = {corner_y:.3f} um. Plan is the unit's region in the floorplan.")
    print("The units' instance prefixes are:")
    for unit in UNITS:
        print(f"  {unit.label:<23} {', '.join(unit.prefixes)}")
    print()

    # Table layers against their memories
    print("Table layers and their memories")
    print()
    print(f"{'Unit':<23} {'Memories':>8} {'Memory centre':>16} {'Logic centre':>16} {'Distance':>9} "
          f"{'Nearest':>8}")
    for unit in UNITS:
        if not unit.label.startswith("T"):
            continue
        memories = [cell for cell in cells.values() if cell["kind"] == "macro" and cell["unit"] == unit.key]
        own = [cell for cell in cells.values() if cell["kind"] == "unit" and cell["unit"] == unit.key]
        if not memories or not own:
            sys.exit(f"table layer {unit.label} has no memories or no logic")

        def centre(group):
            points = [((cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2) for cell in group]
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        memory_x, memory_y = centre(memories)
        logic_x, logic_y = centre(own)
        nearest = min(math.hypot(logic_x - x, logic_y - y) for x, y in (centre([cell]) for cell in memories))
        print(f"{unit.label:<23} {len(memories):>8} {f'({memory_x:.1f}, {memory_y:.1f})':>16} "
              f"{f'({logic_x:.1f}, {logic_y:.1f})':>16} {math.hypot(logic_x - memory_x, logic_y - memory_y):>7.1f} um"
              f" {nearest:>5.1f} um")
    print()
    print("Distance runs from the logic's centre to that of the memories, Nearest to")
    print("the closest memory's centre.")
    print()

    print("Cells without a unit prefix, by name stem")
    print()
    stems = collections.defaultdict(lambda: collections.Counter())
    for cell in cells.values():
        if cell["kind"] in ("loose", "clock"):
            key = "clock tree" if cell["kind"] == "clock" else stem_of(cell["name"])
            stems[key]["cells"] += 1
            stems[key]["area"] += cell["area"]
            stems[key]["unit" if cell["unit"] else "none"] += 1
    print(f"{'Stem':<20} {'Cells':>7} {'Area um2':>9} {'By load':>8} {'No unit':>8}")
    for key in sorted(stems, key=lambda key: -stems[key]["cells"]):
        counts = stems[key]
        print(f"{key:<20} {counts['cells']:>7,} {counts['area']:>9,.0f} {counts['unit']:>8,} {counts['none']:>8,}")
    physical = [cell for cell in cells.values() if cell["kind"] == "physical"]
    print()
    print(f"Fill, taps and decap: {len(physical):,} cells, {sum(cell['area'] for cell in physical):,.0f} um2, "
          "not drawn")
    print()

    # Nets between the legs
    labels = {unit.key: unit.label for unit in UNITS}
    drivers = collections.Counter()
    for net in design["nets"]:
        if net["name"] in design["clock_nets"]:
            continue
        terms = [(inst, pin) for inst, pin in net["terms"] if inst in cells]
        xs = [(cells[inst]["box"][0] + cells[inst]["box"][2]) / 2 for inst, _ in terms]
        if not xs or not min(xs) < corner_x <= max(xs):
            continue
        driver = next((inst for inst, pin in terms if pin in masters[cells[inst]["master"]]["outputs"]), None)
        if driver is None:
            name = "port"
        else:
            name = labels.get(cells[driver]["unit"], "no unit")
            if cells[driver]["kind"] == "macro":
                name += " memories"
        drivers[name] += 1
    print(f"Signal nets with cells on both sides of x = {corner_x:.3f} um: {sum(drivers.values()):,}")
    print()
    print(f"{'Driven by':<32} {'Nets':>6}")
    for name, count in drivers.most_common():
        print(f"{name:<32} {count:>6,}")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------


def draw(design, cells, corner_x, corner_y, outline, run, path, width):
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = []

    def layer(colour, fill=True, frame=None, line=1):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((len(layers) + 1, colour, fill, colour if frame is None else frame, line))
        return top.shapes(index)

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2)

    horizontal_anchors = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                          "right": db.HAlign.HAlignRight}
    vertical_anchors = {"top": db.VAlign.VAlignTop, "middle": db.VAlign.VAlignCenter,
                        "bottom": db.VAlign.VAlignBottom}

    def label(shapes, text, x, y, size, vertical=False, across="left", up="bottom"):
        item = db.DText(text, db.DTrans(1 if vertical else 0, False, x, y))
        item.size = size
        item.halign = horizontal_anchors[across]
        item.valign = vertical_anchors[up]
        shapes.insert(item)

    # Cells
    clock_shapes = layer(CLOCK_COLOUR)
    loose_shapes = layer(LOOSE_COLOUR)
    unit_shapes = {unit.key: layer(unit.colour) for unit in UNITS}
    counts = collections.Counter()
    for cell in cells.values():
        if cell["kind"] == "clock":
            clock_shapes.insert(box(*cell["box"]))
        elif cell["kind"] in ("unit", "loose"):
            target = unit_shapes[cell["unit"]] if cell["unit"] else loose_shapes
            target.insert(box(*cell["box"]))
            counts[cell["unit"]] += 1

    # Quarters of the plan
    region_shapes = layer(REGION_COLOUR)
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    left, right, bottom, high = min(xs), max(xs), min(ys), max(ys)
    region_shapes.insert(db.DPath([db.DPoint(left, corner_y), db.DPoint(corner_x, corner_y)], 0.35))
    region_shapes.insert(db.DPath([db.DPoint(corner_x, bottom), db.DPoint(corner_x, corner_y)], 0.35))
    region_back = layer(0xfffffe, line=0)
    region_text = layer(REGION_COLOUR, line=0)
    for name, across, up, sign_x, sign_y in (("NW", "right", "bottom", -1, 1),
                                             ("SW", "right", "top", -1, -1),
                                             ("SE", "left", "top", 1, -1)):
        x = corner_x + sign_x * 1.0
        y = corner_y + sign_y * 1.0
        region_back.insert(box(min(x, x + sign_x * 8.0), min(y, y + sign_y * 5.0),
                               max(x, x + sign_x * 8.0), max(y, y + sign_y * 5.0)))
        label(region_text, name, x + sign_x * 1.0, y + sign_y * 0.7, 3.0, across=across, up=up)

    # Macros, outlined and named
    macro_shapes = layer(MACRO_COLOUR, frame=LINE_COLOUR, line=2)
    macro_text = layer(LINE_COLOUR, line=0)
    for cell in cells.values():
        if cell["kind"] != "macro":
            continue
        x1, y1, x2, y2 = cell["box"]
        macro_shapes.insert(box(x1, y1, x2, y2))
        name = display_name(cell["name"])
        across, along = sorted((x2 - x1, y2 - y1))
        vertical = (y2 - y1) > (x2 - x1)
        if along > 2.0 * across:
            lines = [name]
        else:
            lines = wrap(name, 14)
        size = min(2.4, 0.8 * across / (1.6 * len(lines)), (along - 2.0) / (0.85 * max(map(len, lines))))
        for row, text in enumerate(lines):
            offset = (len(lines) - 1) / 2.0 - row
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if vertical:
                x -= offset * 1.5 * size
            else:
                y += offset * 1.5 * size
            label(macro_text, text, x, y, size, vertical, across="centre", up="middle")

    # Die outline
    die_shapes = layer(LINE_COLOUR, fill=False, line=2)
    die_shapes.insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))

    # Pins by side
    scale = float(design["units"])
    sides = collections.defaultdict(list)
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or pin["place"] is None:
            continue
        x, y = pin["place"][0] / scale, pin["place"][1] / scale
        side = min((("west", x - left), ("east", right - x), ("south", y - bottom), ("north", high - y)),
                   key=lambda item: abs(item[1]))[0]
        sides[side].append((x, y, pin["layer"]))
    pin_text = layer(LINE_COLOUR, line=0)
    depth, half = 2.5, 0.25
    for side, pins in sides.items():
        shapes = layer(PIN_COLOURS[side])
        for x, y, _ in pins:
            if side == "west":
                shapes.insert(box(left - depth, y - half, left, y + half))
            elif side == "east":
                shapes.insert(box(x, y - half, x + depth, y + half))
            elif side == "south":
                shapes.insert(box(x - half, bottom - depth, x + half, bottom))
            else:
                shapes.insert(box(x - half, y, x + half, y + depth))
        metals = "/".join(sorted({metal for _, _, metal in pins if metal}))
        text = f"{len(pins)} pins on {metals}"
        positions = [x for x, _, _ in pins] if side in ("south", "north") else [y for _, y, _ in pins]
        middle = (min(positions) + max(positions)) / 2
        if side == "west":
            label(pin_text, text, left - depth - 1.0, middle, 3.0, True, across="centre", up="bottom")
        elif side == "south":
            label(pin_text, text, middle, bottom - depth - 1.0, 3.0, across="centre", up="top")
        elif side == "east":
            label(pin_text, text, right + depth + 1.0, middle, 3.0, True, across="centre", up="top")
        else:
            label(pin_text, text, middle, high + depth + 1.0, 3.0, across="centre", up="bottom")

    # Title
    title_text = layer(LINE_COLOUR, line=0)
    label(title_text, f"Halesia-BPE standard cells by unit, run {run}", left, high + 4.0, 4.4)

    # Legend, in the notch
    legend_x = corner_x + 8.0
    legend_y = high - 2.0
    step = 4.8
    legend_text = layer(LINE_COLOUR, line=0)
    entries = [(unit_shapes[unit.key], f"{unit.label} ({', '.join(unit.prefixes[:2])})", counts[unit.key])
               for unit in UNITS]
    entries.append((loose_shapes, "No unit prefix, loads in no unit", counts[None]))
    entries.append((clock_shapes, "Clock tree", sum(1 for cell in cells.values() if cell["kind"] == "clock")))
    for row, (shapes, text, count) in enumerate(entries):
        y = legend_y - row * step
        shapes.insert(box(legend_x, y - 3.0, legend_x + 5.0, y))
        label(legend_text, f"{text}, {count:,}", legend_x + 7.0, y - 1.5, 2.6, up="middle")
    notes = ["Cells without a unit prefix (netlist top level, repair",
             "and hold buffers) take the colour of the unit that most",
             "of the cells behind their loads belong to. Fill, taps",
             "and decap are not drawn."]
    for row, text in enumerate(notes):
        label(legend_text, text, legend_x, legend_y - len(entries) * step - 1.0 - row * 3.1, 2.3, up="top")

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
    for number, colour, fill, frame, line in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = frame
        node.text_color = frame
        node.dither_pattern = 0 if fill else 1
        node.width = line
        view.insert_layer(view.end_layers(), node)
    frame = db.DBox(left - 10.0, bottom - 10.0, right + 4.0, high + 10.0)
    height = int(round(width * frame.height() / frame.width()))
    view.save_image_with_options(path, width, height, 0, 2, 0, frame, False)
    print(f"wrote {path}: {width} x {height} px, {sum(counts.values()):,} cells drawn")

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Placed cells of a DEF by unit")
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True, help="platform directory with lef/")
    parser.add_argument("--run", required=True, help="run named in the title and table")
    parser.add_argument("--output", help="PNG to write")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--plan", action="append", default=[], metavar="UNIT=REGION",
                        help="a unit that the floorplan places in another region (t3=SE)")
    arguments = parser.parse_args()
    for move in arguments.plan:
        key, _, region = move.partition("=")
        index = next((index for index, unit in enumerate(UNITS) if unit.key == key), None)
        if index is None or region not in ("NW", "SW", "SE", "West"):
            parser.error(f"--plan {move}: not a unit key and region")
        UNITS[index] = UNITS[index]._replace(plan=region)
    if not arguments.output and not arguments.table:
        parser.error("nothing to do: give --output, --table or both")
    if not arguments.run.strip():
        parser.error("--run must name the run")

    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(arguments.platform, "lef", "fake*.lef")))
    if not lefs:
        sys.exit(f"no LEF files under {arguments.platform}/lef")
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)
    cells = classify(design, masters)
    found = {cell["unit"] for cell in cells.values() if cell["kind"] == "unit"}
    for unit in UNITS:
        if unit.key not in found:
            sys.exit(f"no cells of the {unit.label} ({', '.join(unit.prefixes)}) in {arguments.def_file}")
    corner_x, corner_y, outline = regions_of(design)

    if arguments.table:
        print_table(design, masters, cells, corner_x, corner_y, arguments.run)
    if arguments.output:
        draw(design, cells, corner_x, corner_y, outline, arguments.run, arguments.output, arguments.width)


if __name__ == "__main__":
    main()
