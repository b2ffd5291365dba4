#!/usr/bin/env python3
# ============================================================================
# band_crossings.py   Nets crossing the band's cut lines, by unit pair
# ============================================================================

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys
import time

# ----------------------------------------------------------------------------
# Units and cells
# ----------------------------------------------------------------------------

# Unit of an instance is the first part of its hierarchical name
UNITS = [
    ("t1",     ("u_t1",)),
    ("la",     ("u_la",)),
    ("lb",     ("u_lb",)),
    ("t2",     ("u_t2",)),
    ("t3",     ("u_t3",)),
    ("seq",    ("u_seq",)),
    ("agu",    ("u_agu",)),
    ("pbuf",   ("u_pbuf",)),
    ("rf",     ("u_rf",)),
    ("funnel", ("u_funnel",)),
    ("host",   ("u_axil", "u_regs", "u_reset_sync*")),
]

# Pseudo-units: logic without a unit prefix, die ports, nets without a
# driver or without loads
TOP, PORT, NONE = "top", "port", "none"

# Default cut lines and band, as offsets (um) from the notch corner
CUT_OFFSETS = (-49.384, -29.384, -9.384, 0.0, 10.616, 30.616, 50.616)
BAND_OFFSETS = (-41.0, -2.0)
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# Buffers and inverters without a unit are walked through (CKINVDC is an inverter)
BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB|CKINVDC)")
FLOP_MASTERS = re.compile(r"^(SDF|DFF)")
SCAN_PINS = ("SI", "SE")
SEGMENT_WORDS = ("+ ROUTED", "NEW", "+ FIXED", "+ COVER", "+ NOSHIELD")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def display_name(name):
    return name.replace("\\", "")


def unit_of_name(name):
    instance = display_name(name).split(".")[0]
    for key, prefixes in UNITS:
        if any(fnmatch.fnmatchcase(instance, prefix) for prefix in prefixes):
            return key
    return None


def stem_of(name):
    if re.match(r"^_\d+_$", name):
        return "netlist top level"
    stem = re.match(r"^[A-Za-z_]*[A-Za-z]", name)
    return stem.group(0) if stem else name

# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------


def read_lef(paths):
    """Size, pin directions and pin centres of every macro, in microns."""
    masters = {}
    for path in paths:
        macro = pin = None
        in_port = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif key == "SIZE" and pin is None:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": "INPUT", "box": None}
                elif key == "DIRECTION" and pin is not None:
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif key == "PORT" and pin is not None:
                    in_port = True
                elif key in ("RECT", "POLYGON") and in_port:
                    numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                    if key == "RECT" and words[1] == "MASK":
                        numbers = numbers[1:]
                    xs, ys = numbers[0::2], numbers[1::2]
                    box = masters[macro]["pins"][pin]["box"]
                    if box is None:
                        box = [min(xs), min(ys), max(xs), max(ys)]
                    else:
                        box = [min(box[0], min(xs)), min(box[1], min(ys)), max(box[2], max(xs)), max(box[3], max(ys))]
                    masters[macro]["pins"][pin]["box"] = box
                elif key == "END":
                    if len(words) == 1:
                        in_port = False
                    elif words[1] == pin:
                        pin = None
                        in_port = False
                    elif words[1] == macro:
                        macro = None
    return masters


def placed(point, size, origin, orientation):
    """A master's point (um) in the die after placement (DEF orientations)."""
    px, py = point
    w, h = size
    x, y = origin
    return {
        "N": (x + px, y + py),          "S": (x + w - px, y + h - py),
        "FN": (x + w - px, y + py),     "FS": (x + px, y + h - py),
        "E": (x + py, y + w - px),      "W": (x + h - py, y + px),
        "FE": (x + py, y + px),         "FW": (x + h - py, y + w - px),
    }[orientation]


def read_die(path):
    """DEF units and the notch corner, in DEF units, from the header."""
    units = points = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in POINT.findall(stripped)]
            elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ", "END DESIGN")):
                break
    if units is None or not points:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS or no DIEAREA in the header")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return units, (round((min(xs) + max(xs)) / 2), round((min(ys) + max(ys)) / 2))


def read_def(path, cuts, band):
    """One pass over the DEF: die, components, ports and nets.

    For each net it keeps its terms and, per cut line, the layers of the
    routed horizontal segments that cross the line inside the band."""
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": [], "ended": False}
    expected = {}
    section = None
    statement = ""
    net = None
    in_header = False
    scale = None
    cut_dbu = band_dbu = None

    def net_segments(text):
        # Keyword, layer, then points; '*' repeats the previous coordinate
        for word in SEGMENT_WORDS:
            if text.startswith(word):
                rest = text[len(word):].split(None, 1)
                break
        else:
            return
        if len(rest) < 2:
            return
        layer, rest = rest
        points = POINT.findall(rest)
        if len(points) < 2:
            return
        last_x = last_y = None
        for x_text, y_text in points:
            x = last_x if x_text == "*" else int(x_text)
            y = last_y if y_text == "*" else int(y_text)
            if last_y is not None and y == last_y and x != last_x and band_dbu[0] <= y <= band_dbu[1]:
                low, high = (x, last_x) if x < last_x else (last_x, x)
                for index, cut in enumerate(cut_dbu):
                    if low < cut < high:
                        net["routed"].setdefault(index, set()).add(layer)
            last_x, last_y = x, y

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = scale = int(stripped.split()[3])
                    cut_dbu = [int(round(cut * scale)) for cut in cuts]
                    band_dbu = (int(round(band[0] * scale)), int(round(band[1] * scale)))
                elif stripped.startswith("DIEAREA"):
                    design["die"] = [(int(x), int(y)) for x, y in POINT.findall(stripped)]
                elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section, count = stripped.split()[:2]
                    expected[section] = int(count)
                    statement = ""
                elif stripped.startswith("END DESIGN"):
                    design["ended"] = True
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "NETS":
                if stripped.startswith("- "):
                    name, _, rest = stripped[2:].partition(" ")
                    net = {"name": name, "terms": [], "use": "SIGNAL", "routed": {}}
                    design["nets"].append(net)
                    in_header = True
                    stripped = rest
                if in_header:
                    cut = len(stripped)
                    for mark in ("+", ";"):
                        position = stripped.find(mark)
                        if position >= 0:
                            cut = min(cut, position)
                    net["terms"].extend(TERM.findall(stripped[:cut]))
                    if cut == len(stripped):
                        continue
                    in_header = False
                    stripped = stripped[cut:]
                if "+ USE " in stripped:
                    net["use"] = re.search(r"\+ USE (\S+)", stripped).group(1)
                if "(" in stripped:
                    net_segments(stripped)
                continue

            # Components and ports: whole statements up to ';'
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if not text.startswith("- "):
                continue
            words = text.split()
            if section == "COMPONENTS":
                location = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if location is None:
                    design["components"][words[1]] = (words[2], None, None)
                else:
                    design["components"][words[1]] = (words[2], (int(location.group(2)) / scale,
                                                                  int(location.group(3)) / scale),
                                                       location.group(4))
            elif section == "PINS":
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
                use = re.search(r"\+\s+USE\s+(\S+)", text)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                design["pins"][words[1]] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
                }

    found = {"COMPONENTS": len(design["components"]), "PINS": len(design["pins"]), "NETS": len(design["nets"])}
    if design["units"] is None or design["die"] is None or not design["ended"]:
        sys.exit(f"{path}: no units, no die area or no END DESIGN")
    for name, count in found.items():
        if expected.get(name) != count:
            sys.exit(f"{path}: {count} of {expected.get(name)} {name.lower()} read")
    return design

# ----------------------------------------------------------------------------
# Drivers, loads and their units
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.cells = {}
        missing = set()
        for name, (master, origin, orientation) in design["components"].items():
            if master not in masters:
                missing.add(master)
                continue
            unit = unit_of_name(name)
            if PHYSICAL_MASTERS.match(master):
                kind = "physical"
            elif unit:
                kind = "unit"
            elif BUFFER_MASTERS.match(master):
                kind = "buffer"
            else:
                kind = "logic"
            self.cells[name] = {"master": master, "origin": origin, "orientation": orientation,
                                "unit": unit or (TOP if kind == "logic" else None), "kind": kind}
        if missing:
            sys.exit("masters missing from the LEF files: " + " ".join(sorted(missing)[:8]))

        # Pin to net, and the driver and loads of every net
        self.connection = collections.defaultdict(dict)
        self.driver = {}
        self.loads = {}
        self.multiple_drivers = 0
        for index, net in enumerate(design["nets"]):
            drivers, loads = [], []
            for instance, pin in net["terms"]:
                if instance == "PIN":
                    port = design["pins"].get(pin, {"direction": "INPUT"})
                    (drivers if port["direction"] == "INPUT" else loads).append((instance, pin))
                    continue
                cell = self.cells.get(instance)
                if cell is None:
                    continue
                self.connection[instance][pin] = index
                direction = masters[cell["master"]]["pins"].get(pin, {}).get("direction", "INPUT")
                (drivers if direction in ("OUTPUT", "INOUT") else loads).append((instance, pin))
            if len(drivers) > 1:
                self.multiple_drivers += 1
            self.driver[index] = drivers[0] if drivers else None
            self.loads[index] = loads
        self.upstream_memo = {}

    def infer_logic_units(self):
        """Give logic without a unit prefix the unit most of the unit cells
        behind its loads belong to, walking through other cells without a
        unit as flow/unit_picture.py does; such units are marked '*'."""
        loose = [name for name, cell in self.cells.items() if cell["kind"] in ("buffer", "logic")]
        load_cells = {}
        for name in loose:
            index = self.output_net(name)
            load_cells[name] = [instance for instance, _ in self.loads.get(index, [])
                                if instance != "PIN"] if index is not None else []
        votes = {}
        state = {}
        for start in loose:
            if start in votes:
                continue
            stack = [start]
            while stack:
                name = stack[-1]
                if state.get(name) is None:
                    state[name] = "open"
                    for load in load_cells[name]:
                        if self.cells[load]["kind"] in ("buffer", "logic") and state.get(load) is None:
                            stack.append(load)
                    continue
                stack.pop()
                if name in votes:
                    continue
                counter = collections.Counter()
                for load in load_cells[name]:
                    cell = self.cells[load]
                    if cell["kind"] == "unit":
                        counter[cell["unit"]] += 1
                    elif cell["kind"] in ("buffer", "logic"):
                        # A loop through loose cells is cut where it closes
                        counter.update(votes.get(load, {}))
                votes[name] = counter
        inferred = collections.Counter()
        for name in loose:
            cell = self.cells[name]
            if cell["kind"] == "logic" and votes[name]:
                cell["unit"] = votes[name].most_common(1)[0][0] + "*"
                inferred[cell["unit"]] += 1
        return inferred

    def output_net(self, instance):
        pins = self.masters[self.cells[instance]["master"]]["pins"]
        for pin, index in self.connection[instance].items():
            if pins.get(pin, {}).get("direction") == "OUTPUT":
                return index
        return None

    def input_net(self, instance):
        pins = self.masters[self.cells[instance]["master"]]["pins"]
        for pin, index in self.connection[instance].items():
            if pins.get(pin, {}).get("direction") == "INPUT":
                return index
        return None

    def upstream(self, index):
        """(unit, instance, master, buffers walked) of the first real driver."""
        if index in self.upstream_memo:
            return self.upstream_memo[index]
        seen = set()
        current = index
        walked = 0
        while True:
            driver = self.driver.get(current)
            if driver is None:
                result = (NONE, None, None, walked)
                break
            instance, pin = driver
            if instance == "PIN":
                result = (PORT, "PIN " + pin, None, walked)
                break
            cell = self.cells[instance]
            if cell["kind"] != "buffer":
                result = (cell["unit"], instance, cell["master"], walked)
                break
            source = self.input_net(instance)
            if source is None or source in seen:
                result = (NONE, instance, cell["master"], walked)
                break
            seen.add(current)
            current = source
            walked += 1
        self.upstream_memo[index] = result
        return result

    def downstream(self, index):
        """Units of the first real loads: unit -> [first instance, pin, functional]."""
        reached = {}
        seen = {index}
        stack = [index]
        while stack:
            current = stack.pop()
            for instance, pin in self.loads[current]:
                if instance == "PIN":
                    unit, functional = PORT, True
                    name = "PIN " + pin
                else:
                    cell = self.cells[instance]
                    if cell["kind"] == "buffer":
                        target = self.output_net(instance)
                        if target is not None and target not in seen:
                            seen.add(target)
                            stack.append(target)
                        continue
                    unit, name, functional = cell["unit"], instance, pin not in SCAN_PINS
                entry = reached.get(unit)
                if entry is None:
                    reached[unit] = [name, pin, functional]
                elif functional and not entry[2]:
                    reached[unit] = [name, pin, True]
        return reached

    def pin_position(self, instance, pin):
        if instance == "PIN":
            return self.design["pins"].get(pin, {}).get("place")
        cell = self.cells.get(instance)
        if cell is None or cell["origin"] is None:
            return None
        master = self.masters[cell["master"]]
        box = master["pins"].get(pin, {}).get("box")
        size = master["size"]
        if box is None:
            point = (size[0] / 2, size[1] / 2)
        else:
            point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        return placed(point, size, cell["origin"], cell["orientation"])

# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------


def pin_crossings(netlist, net, cuts, band):
    """Cut indices the net's pins force it across inside the band."""
    points = [netlist.pin_position(instance, pin) for instance, pin in net["terms"]]
    points = [point for point in points if point is not None]
    if len(points) < 2:
        return set()
    ys = [y for _, y in points]
    if max(ys) < band[0] or min(ys) > band[1]:
        return set()
    xs = [x for x, _ in points]
    low, high = min(xs), max(xs)
    return {index for index, cut in enumerate(cuts) if low < cut < high}


def format_cut(cut):
    return f"{cut:g}"


def column_widths(cuts):
    """Eight characters a cut column, more for a long label (x=129.384)."""
    return [max(8, len(format_cut(cut)) + 3) for cut in cuts]


def aligned(values, widths):
    return "".join(f"{value:>{width}}" for value, width in zip(values, widths))


def pair_name(pair):
    return f"{pair[0]} -> {pair[1]}"


def table(lines, title, counts, distinct, clocks, cuts, note):
    """counts: pair -> [count per cut]."""
    lines.append(title)
    lines.append("")
    for text in note:
        lines.append(text)
    lines.append("")
    widths = column_widths(cuts)
    place = max(6, max(len(format_cut(cut)) for cut in cuts))
    header = f"{'Driver -> load':<18}" + aligned(["x=" + format_cut(cut) for cut in cuts], widths) \
        + f"  {'Narrowest':>{place + 8}}  {'Widest':>{place + 8}}"
    lines.append(header)
    lines.append("-" * len(header))
    rows = sorted(counts.items(), key=lambda item: (-max(item[1]), -sum(item[1]), pair_name(item[0])))
    for pair, values in rows:
        if max(values) == 0:
            continue
        narrow = min(range(len(cuts)), key=lambda index: (values[index], index))
        wide = max(range(len(cuts)), key=lambda index: (values[index], -index))
        lines.append(f"{pair_name(pair):<18}" + aligned(values, widths)
                     + f"  {values[narrow]:>5} @ {format_cut(cuts[narrow]):>{place}}"
                     + f"  {values[wide]:>5} @ {format_cut(cuts[wide]):>{place}}")
    lines.append("-" * len(header))
    sums = [sum(values[index] for values in counts.values()) for index in range(len(cuts))]
    lines.append(f"{'Total (pairs)':<18}" + aligned(sums, widths))
    lines.append(f"{'Total (nets)':<18}" + aligned(distinct, widths))
    lines.append(f"{'Clock nets':<18}" + aligned(clocks, widths)
                 + "  (USE CLOCK, not in the rows above)")
    lines.append("")
    return rows


def driver_pattern(name):
    text = display_name(name)
    text = re.sub(r"\[\d+\]", "[*]", text)
    text = re.sub(r"\._\d+_$", "._N_", text)
    return text


def describe_pairs(lines, rows, records, cuts, widest, extra, samples):
    lines.append(f"The {widest} widest pairs (routed)" + (" and the pairs asked for" if extra else "")
                 + ", at their widest cut")
    lines.append("")
    counts = dict(rows)
    chosen = [pair for pair, _ in rows[:widest]]
    chosen += [pair for pair in extra if pair not in chosen]
    for pair in chosen:
        if pair not in counts:
            lines.append(f"{pair_name(pair)}: no routed net crosses a cut")
            lines.append("")
            continue
        values = counts[pair]
        wide = max(range(len(cuts)), key=lambda index: (values[index], -index))
        members = sorted((record for record in records if pair in record["pairs"] and wide in record["routed"]),
                         key=lambda record: record["name"])
        total = len(members)
        if not total:
            continue
        flops = sum(1 for record in members if record["master"] and FLOP_MASTERS.match(record["master"]))
        macros = sum(1 for record in members if record["master"] and record["master"].startswith("fake"))
        ports = sum(1 for record in members if record["driver_unit"] == PORT)
        logic = total - flops - macros - ports
        scan_only = sum(1 for record in members if not record["pairs"][pair][2])
        buffered = sum(1 for record in members if record["walked"] > 0)
        lines.append(f"{pair_name(pair)}: {total} nets cross x = {format_cut(cuts[wide])} um")
        lines.append(f"  driver is a flip-flop (SDF*/DFF*): {flops} ({100.0 * flops / total:.0f}%), "
                     f"memory macro: {macros} ({100.0 * macros / total:.0f}%), "
                     f"other logic: {logic} ({100.0 * logic / total:.0f}%)"
                     + (f", die port: {ports}" if ports else ""))
        lines.append(f"  net driven through flow buffers/inverters: {buffered} ({100.0 * buffered / total:.0f}%); "
                     f"load unit reached only through scan pins (SI/SE): {scan_only}")
        patterns = collections.Counter(driver_pattern(record["driver"]) for record in members if record["driver"])
        lines.append("  most common real drivers (bit indices folded to [*]):")
        for pattern, count in patterns.most_common(6):
            lines.append(f"    {count:>5}  {pattern}")
        step = max(1, total // samples)
        lines.append(f"  {min(samples, total)} sample nets "
                     f"(net: real driver (master) -> a real load in {pair[1]}.pin):")
        for record in members[::step][:samples]:
            load, pin, _ = record["pairs"][pair]
            lines.append(f"    {display_name(record['name'])}: {display_name(record['driver'] or '-')} "
                         f"({record['master'] or '-'}) -> {display_name(load)}.{pin}")
        lines.append("")

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Signal nets crossing vertical cut lines in the band, by unit pair")
    parser.add_argument("def_file", help="routed DEF (final.def)")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7",
                        help="platform directory with lef/ (default %(default)s)")
    parser.add_argument("--cuts", type=float, nargs="+",
                        help="cut lines x (um, default notch corner x plus "
                             + ", ".join(f"{offset:g}" for offset in CUT_OFFSETS) + ")")
    parser.add_argument("--band", type=float, nargs=2, metavar=("Y0", "Y1"),
                        help="band y range (um, default notch corner y plus "
                             + ", ".join(f"{offset:g}" for offset in BAND_OFFSETS) + ")")
    parser.add_argument("--widest", type=int, default=4, help="pairs to describe (default 4)")
    parser.add_argument("--samples", type=int, default=10, help="sample nets a pair (default 10)")
    parser.add_argument("--describe", nargs="+", default=[], metavar="DRIVER:LOAD",
                        help="more pairs to describe, e.g. host:pbuf")
    parser.add_argument("--infer-logic", action="store_true",
                        help="give logic without a unit prefix the unit of its loads, marked '*', "
                             "instead of unit 'top'")
    parser.add_argument("--output", help="text file to write as well as stdout")
    arguments = parser.parse_args()

    started = time.time()
    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(arguments.platform, "lef", "fake*.lef")))
    if not lefs:
        sys.exit(f"no LEF files under {arguments.platform}/lef")
    masters = read_lef(lefs)

    # Defaults follow the notch corner, on the DEF grid
    units, corner = read_die(arguments.def_file)
    cuts = list(arguments.cuts or [(corner[0] + round(offset * units)) / units for offset in CUT_OFFSETS])
    band = tuple(arguments.band or [(corner[1] + round(offset * units)) / units for offset in BAND_OFFSETS])
    design = read_def(arguments.def_file, cuts, band)
    netlist = Netlist(design, masters)
    inferred = netlist.infer_logic_units() if arguments.infer_logic else None
    extra = []
    for text in arguments.describe:
        driver, separator, load = text.partition(":")
        if not separator:
            parser.error(f"--describe {text}: give DRIVER:LOAD")
        extra.append((driver, load))
    read_time = time.time() - started

    routed = collections.defaultdict(lambda: [0] * len(cuts))
    by_pins = collections.defaultdict(lambda: [0] * len(cuts))
    distinct_routed = [0] * len(cuts)
    distinct_pins = [0] * len(cuts)
    clock_routed = [0] * len(cuts)
    clock_pins = [0] * len(cuts)
    layers = collections.defaultdict(collections.Counter)
    records = []
    skipped = collections.Counter()
    attribution = collections.Counter()
    for index, net in enumerate(design["nets"]):
        if net["use"] in ("POWER", "GROUND"):
            skipped["power"] += 1
            continue
        crossed_pins = pin_crossings(netlist, net, cuts, band)
        crossed_routed = set(net["routed"])
        if net["use"] == "CLOCK":
            for cut in crossed_routed:
                clock_routed[cut] += 1
            for cut in crossed_pins:
                clock_pins[cut] += 1
            continue
        if not crossed_routed and not crossed_pins:
            continue
        unit, driver, master, walked = netlist.upstream(index)
        reached = netlist.downstream(index) or {NONE: ["-", "-", True]}
        pairs = {(unit, load): entry for load, entry in reached.items()}
        attribution[unit] += 1
        for load in reached:
            attribution[load] += 1
        for cut in crossed_routed:
            distinct_routed[cut] += 1
            for layer in net["routed"][cut]:
                layers[cut][layer] += 1
            for pair in pairs:
                routed[pair][cut] += 1
        for cut in crossed_pins:
            distinct_pins[cut] += 1
            for pair in pairs:
                by_pins[pair][cut] += 1
        records.append({"name": net["name"], "driver": driver, "master": master, "driver_unit": unit,
                        "walked": walked, "pairs": pairs, "routed": crossed_routed})

    die = design["die"]
    scale = float(design["units"])
    lines = []
    lines.append(f"Signal nets crossing the band, {arguments.def_file}")
    lines.append(f"Die {max(x for x, _ in die) / scale:g} x {max(y for _, y in die) / scale:g} um, "
                 f"band y {band[0]:g} to {band[1]:g} um, cut lines x = {', '.join(map(format_cut, cuts))} um")
    lines.append("")
    rows = table(lines, "Routed: nets with a horizontal wire segment at y in the band crossing the cut line",
                 routed, distinct_routed, clock_routed, cuts,
                 ["A segment from x1 to x2 crosses x = c when min < c < max. A net counts once a cut,",
                  "and once for each unit its loads reach (Total (pairs) sums the rows, Total (nets)",
                  "counts each net once)."])
    lines.append(f"{'Nets by layer':<18}" + aligned([""] * len(cuts), column_widths(cuts)))
    for layer in sorted({layer for counter in layers.values() for layer in counter}):
        lines.append(f"{'  ' + layer:<18}"
                     + aligned([layers[index][layer] for index in range(len(cuts))], column_widths(cuts)))
    lines.append("")
    table(lines, "By pins: nets with pins on both sides of the cut line whose pins' y span meets the band",
          by_pins, distinct_pins, clock_pins, cuts,
          ["Pin positions are the centres of the LEF pin shapes, ports at their placed points."])
    describe_pairs(lines, rows, records, cuts, arguments.widest, extra, arguments.samples)

    # What the unit attribution rests on
    flow_cells = collections.Counter()
    for name, cell in netlist.cells.items():
        if cell["kind"] in ("buffer", "logic"):
            flow_cells[(stem_of(name), cell["kind"])] += 1
    lines.append("Attribution")
    lines.append("")
    lines.append("Units are instance-name prefixes: " + "; ".join(f"{key} = {', '.join(prefixes)}"
                                                                 for key, prefixes in UNITS) + ".")
    lines.append("Buffers and inverters without a unit (masters BUF*, INV*, HB*, CKINVDC*) are walked through:")
    lines.append("upstream to the first other driver, downstream to the first other loads. Other logic")
    if inferred is None:
        lines.append(f"without a unit prefix is unit '{TOP}'; '{PORT}' is a die port, '{NONE}' no driver or no load.")
    else:
        lines.append("without a unit prefix takes the unit most of the unit cells behind its loads belong to,")
        lines.append(f"marked '*' (as flow/unit_picture.py colours such cells), or '{TOP}' if its loads reach no unit;")
        lines.append(f"'{PORT}' is a die port, '{NONE}' no driver or no load. Logic cells so given a unit: "
                     + ", ".join(f"{unit} {count:,}" for unit, count in inferred.most_common()))
    lines.append("Cells without a unit prefix, by name stem and treatment:")
    for (stem, kind), count in sorted(flow_cells.items(), key=lambda item: -item[1]):
        treatment = "walked through" if kind == "buffer" else \
            (f"unit '{TOP}'" if inferred is None else "unit of its loads")
        lines.append(f"  {stem:<20} {count:>7,}  {treatment}")
    crossing = len(records)
    lines.append(f"Signal nets crossing at least one cut (routed or by pins): {crossing:,}; ends by unit: "
                 + ", ".join(f"{unit} {count:,}" for unit, count in attribution.most_common()))
    stems = collections.Counter(stem_of(record["driver"]) for record in records
                                if record["driver_unit"] == TOP and record["driver"])
    if stems:
        lines.append(f"Real drivers of unit '{TOP}' among them, by name stem: "
                     + ", ".join(f"{stem} {count:,}" for stem, count in stems.most_common()))
    lines.append(f"Nets with more than one driver: {netlist.multiple_drivers}; power/ground nets in NETS skipped: "
                 f"{skipped['power']}")
    lines.append(f"Read and attributed in {read_time:.0f} s, total {time.time() - started:.0f} s.")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
