#!/usr/bin/env python3
# ============================================================================
# handoff_arcs.py   Timing model arcs against the flat routed block
# ============================================================================

import argparse
import bisect
import os
import re
import sys

# Arguments: --folder HANDOFF --flat FLAT_FOLDER --corners SS TT FF

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\'&|^*/]+|[(){}:;,]')

ARCS = {
    "setup": ("setup_rising", None),
    "hold": ("hold_rising", None),
    "clock_to_output_max": ("rising_edge", False),
    "clock_to_output_min": ("rising_edge", True),
}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def value_list():
        nonlocal position
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 3
            elif tokens[position] == "(":
                position += 1
                args = value_list()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = args
                    position += 1
            else:
                raise ValueError(f"{path}: unexpected token {tokens[position]} after {name}")
        position += 1

    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path}: no library group")
    position = 2
    library = Group("library", value_list())
    position += 1
    group_body(library)
    return library


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(axis, values, point):
    """Linear along one index, extended past its ends."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def lookup(table, templates, conditions):
    template = templates[table.args[0]] if table.args else None
    variables, axes = [], []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}") if template else None
        axis = table.attributes.get(f"index_{number}") or (template.attributes.get(f"index_{number}") if template else None)
        if variable is None:
            break
        variables.append(variable)
        axes.append(numbers(axis))
    values = numbers(table.attributes["values"])
    if len(variables) == 1:
        return interpolate(axes[0], values, conditions[variables[0]])
    rows = [values[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]
    column = [interpolate(axes[1], row, conditions[variables[1]]) for row in rows]
    return interpolate(axes[0], column, conditions[variables[0]])


def find_pins(group, found):
    for child in group.groups:
        if child.kind == "pin":
            found[child.args[0]] = child
        find_pins(child, found)


def liberty_arcs(path):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell" and group.args == ["bpe"]]
    if not cells:
        raise ValueError(f"{path}: no cell bpe")
    pins = {}
    find_pins(cells[0], pins)
    return templates, pins


def liberty_value(templates, pin, clock, arc, transition, load):
    """Value at zero slews. An output's own capacitance is part of the load
    that the parent's timer puts on the arc."""
    kind, early = ARCS[arc]
    load += float(pin.attributes.get(f"{transition}_capacitance", pin.attributes.get("capacitance", 0.0)))
    for timing in pin.groups:
        if timing.kind != "timing" or timing.attributes.get("related_pin") != clock:
            continue
        if timing.attributes.get("timing_type") != kind:
            continue
        if early is not None and ("sdf_cond" in timing.attributes) != early:
            continue
        name = (f"{transition}_constraint" if early is None else f"cell_{transition}")
        tables = [group for group in timing.groups if group.kind == name]
        if tables:
            conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                          "input_net_transition": 0.0, "total_output_net_capacitance": load}
            return lookup(tables[0], templates, conditions)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=1.0, help="largest optimism in ps")
    args = parser.parse_args()

    rows = []
    missing = 0
    for corner in args.corners:
        templates, pins = liberty_arcs(os.path.join(args.folder, f"bpe_{corner}.lib"))
        loads = {}
        flat = {}
        for line in open(os.path.join(args.flat, f"flat_{corner}.txt")):
            fields = line.split()
            if fields[:1] == ["LOAD"]:
                loads[fields[1]] = float(fields[2])
            elif fields[:1] in (["ARC"], ["PLAIN"]) and len(fields) == 6:
                flat.setdefault(tuple(fields[1:5]), {})[fields[0]] = fields[5]
        if not flat:
            print(f"fault: no flat figures for {corner}")
            missing += 1
        for (port, clock, arc, transition), figures in flat.items():
            library = liberty_value(templates, pins[port], clock, arc, transition, loads.get(port, 0.0)) \
                if port in pins else None
            if library is None or "none" in figures.values() or len(figures) != 2:
                print(f"fault: {corner} {port} {arc} {transition}: no Liberty arc or flat path")
                missing += 1
                continue
            rows.append((port, arc, corner, transition, library, float(figures["ARC"]), float(figures["PLAIN"])))

    print(f"{'port':<18} {'arc':<20} {'corner':<6} {'edge':<4} {'Liberty ps':>10} {'flat ps':>9} {'diff ps':>8}"
          f"  {'flat, no derate':>15} {'diff ps':>8}")
    for port, arc, corner, transition, library, flat, plain in rows:
        print(f"{port:<18} {arc:<20} {corner:<6} {transition:<4} {library:>10.2f} {flat:>9.2f} {library - flat:>8.2f}"
              f"  {plain:>15.2f} {library - plain:>8.2f}")

    print()
    print(f"{'corner':<6} {'arc':<20} {'arcs':>5} {'diff ps':>16}  {'diff without derate ps':>22}")
    for corner in args.corners:
        for arc in ARCS:
            chosen = [row for row in rows if row[2] == corner and row[1] == arc]
            if chosen:
                low, high = min(row[4] - row[5] for row in chosen), max(row[4] - row[5] for row in chosen)
                plain_low, plain_high = min(row[4] - row[6] for row in chosen), max(row[4] - row[6] for row in chosen)
                print(f"{corner:<6} {arc:<20} {len(chosen):>5} {low:>7.2f} to {high:>5.2f}  "
                      f"{plain_low:>13.2f} to {plain_high:>5.2f}")

    # An arc is optimistic where the parent would see less than flat timing
    # of the block: a smaller setup or hold time, an earlier late output or
    # a later early one.
    def optimism(row):
        return row[4] - row[5] if row[1] == "clock_to_output_min" else row[5] - row[4]

    worst = max(rows, key=optimism, default=None)
    largest_optimism = optimism(worst) if worst else 0.0
    largest_pessimism = max((-optimism(row) for row in rows), default=0.0)
    failed = missing or not rows or largest_optimism > args.limit
    where = f" ({worst[0]} {worst[1]} {worst[2]} {worst[3]})" if worst and largest_optimism > 0 else ""
    print(f"RESULT hand-off arcs | {len(rows)} arcs, largest optimism {max(largest_optimism, 0.0):.2f} ps{where}, "
          f"largest pessimism {largest_pessimism:.2f} ps | at most {args.limit:g} ps optimistic | "
          f"{'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
