#!/usr/bin/env python3
# ============================================================================
# power_split.py   Workload power by clock tree part and unit
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader

FLIP_FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
CELL_LINE = re.compile(r"^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(\S+)\s*$")
WORKLOADS = (("workload", "Full load"), ("crc_only", "CRC-only"), ("idle", "Idle"))

CLOCK_PARTS = (
    ("trunk", "Core trunk to gates and ungated flip-flops"),
    ("shared", "Core trunk shared with memory branches"),
    ("memory", "Memory branches"),
    ("gates", "Clock gate cells"),
    ("subtrees", "Gate subtrees"),
    ("host", "Host clock tree"),
)


class SplitError(Exception):
    pass


def read_cells(path):
    """Internal, switching, leakage and total power of every cell, in W."""
    cells = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 4 or "Internal" not in lines[0]:
        raise SplitError(f"{path}: no cell power table")
    for line in lines[3:]:
        if not line.strip():
            continue
        match = CELL_LINE.match(line)
        if not match:
            raise SplitError(f"{path}: unparsed line '{line}'")
        cells[match.group(5).replace("\\", "")] = tuple(float(match.group(index)) for index in range(1, 5))
    return cells


def threshold_class(master):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return name
    raise SplitError(f"cell master {master} has no threshold class")


class ClockTrees:
    """Part of the clock network of every repeater and gate, and the
    flip-flops of each kind."""

    def __init__(self, design):
        self.design = design
        self.part = {}
        self.gate_of = {}
        self.flops = collections.Counter()

        for root in ("clk", "s_axil_aclk"):
            repeaters, sinks = self.below(root)
            if not sinks:
                raise SplitError(f"clock port {root} reaches no sinks")
            if root == "s_axil_aclk":
                self.walk_host(repeaters, sinks)
            else:
                self.walk_core(repeaters, sinks)

    def below(self, net):
        """Repeaters under a net, not through gates, and the other sinks."""
        repeaters, sinks, stack, seen = [], [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            stack.extend(self.design.aliases.get(current, []))
            for name, pin in self.design.sinks.get(current, []):
                if self.design.is_repeater(name):
                    repeaters.append(name)
                    stack.append(self.design.output_net(name))
                else:
                    sinks.append((name, pin))
        return repeaters, sinks

    def kind(self, name):
        master = self.design.masters[name]
        if MACRO.match(master):
            return "macro"
        if CLOCK_GATE.match(master):
            return "gate"
        if FLIP_FLOP.match(master):
            return "flop"
        return "other"

    def walk_host(self, repeaters, sinks):
        for name in repeaters:
            self.part[name] = "host"
        for name, pin in sinks:
            kind = self.kind(name)
            if kind == "gate":
                self.add_gate(name)
            elif kind == "flop":
                self.flops["host ungated"] += 1
            else:
                raise SplitError(f"host clock reaches {name} ({self.design.masters[name]})")

    def walk_core(self, repeaters, sinks):
        for name in repeaters:
            _, reached = self.below(self.design.output_net(name))
            kinds = {self.kind(sink) for sink, _ in reached}
            if kinds == {"macro"}:
                self.part[name] = "memory"
            elif "macro" in kinds:
                self.part[name] = "shared"
            else:
                self.part[name] = "trunk"
        for name, pin in sinks:
            kind = self.kind(name)
            if kind == "gate":
                self.add_gate(name)
            elif kind == "flop":
                self.flops["core ungated"] += 1
            elif kind == "macro":
                self.flops["memories on the root clock"] += 1
            else:
                raise SplitError(f"core clock reaches {name} ({self.design.masters[name]})")

    def add_gate(self, gate):
        self.part[gate] = "gates"
        repeaters, sinks = self.below(self.design.pins[gate]["GCLK"])
        for name in repeaters:
            self.part[name] = "subtrees"
            self.gate_of[name] = gate
        for name, pin in sinks:
            kind = self.kind(name)
            if kind == "flop":
                self.flops["behind gates"] += 1
            elif kind == "macro":
                self.flops["memories behind gates"] += 1
            else:
                raise SplitError(f"gate {gate} reaches {name} ({self.design.masters[name]})")
            self.gate_of[name] = gate


def units_of_cells(design, trees):
    """Unit of every cell: from its name, or else that of the nearest named
    cell that it drives."""
    unit = {}
    drivers = {}
    for name, pins in design.pins.items():
        output = design.output_net(name)
        if output:
            drivers[output] = name
    queue = collections.deque()
    for name in design.masters:
        if name in trees.part:
            unit[name] = "clock network"
        elif re.match(r"^u_\w+\.", name):
            unit[name] = name.split(".")[0]
        elif name.startswith(("output", "port_")):
            unit[name] = "ports"
        else:
            continue
        queue.append(name)
    while queue:
        name = queue.popleft()
        label = unit[name]
        if label == "clock network":
            continue
        for pin, net in design.pins[name].items():
            if pin in netlist_reader.OUTPUT_PINS:
                continue
            driver = drivers.get(net)
            if driver and driver not in unit:
                unit[driver] = label
                queue.append(driver)
    for name in design.masters:
        unit.setdefault(name, "top")
    return unit


def split_workload(design, trees, units, folder, workload):
    work = os.path.join(folder, workload)
    for required in ("activity.json", "split/power.json", "split/cells.txt"):
        if not os.path.exists(os.path.join(work, required)):
            raise SplitError(f"{workload}: missing {required}")
    activity = json.load(open(os.path.join(work, "activity.json")))
    groups = json.load(open(os.path.join(work, "split/power.json")))
    cells = read_cells(os.path.join(work, "split/cells.txt"))

    clock = collections.Counter()
    subtree = collections.Counter()
    sequential = collections.Counter()
    combinational = collections.Counter()
    leakage_class = collections.Counter()
    leakage_unit = collections.Counter()
    for name, (internal, switching, leakage, total) in cells.items():
        master = design.masters.get(name)
        if master is None:
            raise SplitError(f"{workload}: cell {name} is not in the netlist")
        dynamic = internal + switching
        leakage_class[threshold_class(master)] += leakage
        leakage_unit[units[name]] += leakage
        part = trees.part.get(name)
        if part:
            clock[part] += total
            if part == "subtrees":
                subtree[trees.gate_of[name]] += dynamic
            elif part == "gates":
                subtree[name] += switching
        elif FLIP_FLOP.match(master) or master.startswith("ICG"):
            sequential[units[name]] += dynamic
        else:
            combinational[units[name]] += dynamic

    # Leakage stands in its own column, as in the power check's table.
    cell_total = sum(entry[3] for entry in cells.values())
    group_total = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
    if abs(cell_total - group_total) > 0.001 * group_total:
        raise SplitError(f"{workload}: cells add up to {cell_total * 1e3:.4f} mW, "
                         f"the groups to {group_total * 1e3:.4f} mW")

    # A gate closed for the whole window drives a still subtree.
    faults = []
    cycles = activity["window_cycles"]
    for gate, entry in activity["clock_gates"].items():
        if gate not in trees.part:
            raise SplitError(f"{workload}: gate {gate} of the activity is not in the clock trees")
        gate_cycles = entry.get("cycles", cycles)
        if entry["closed_cycles"] == gate_cycles and subtree[gate] > 0.0:
            faults.append(f"{gate} closed for all {gate_cycles} cycles but its subtree draws "
                          f"{subtree[gate] * 1e6:.3f} uW")
    return {"clock": clock, "subtree": subtree, "sequential": sequential, "combinational": combinational,
            "leakage_class": leakage_class, "leakage_unit": leakage_unit, "faults": faults,
            "cells_mw": cell_total * 1e3, "clock_group_mw": groups["Clock"]["total"] * 1e3,
            "gates": activity["clock_gates"], "cycles": cycles, "period_ps": activity["period_ps"]}


def table(title, rows, workloads):
    header = ("Figure", "Unit") + tuple(label for _, label in workloads)
    width = max(len(header[0]), *(len(row[0]) for row in rows)) + 2
    rule = "  ".join(["=" * width, "=" * 5] + ["=" * 9] * len(workloads))
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join([header[0].ljust(width), header[1].ljust(5)] + [h.rjust(9) for h in header[2:]]),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join([row[0].ljust(width), row[1].ljust(5)] + [str(v).rjust(9) for v in row[2:]]))
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="the power check's folder of one grade")
    parser.add_argument("--title", required=True, help="layout and grade of the tables' titles")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        design = netlist_reader.Netlist(arguments.netlist)
        trees = ClockTrees(design)
        units = units_of_cells(design, trees)
        results = {key: split_workload(design, trees, units, arguments.folder, key) for key, _ in WORKLOADS}
    except (SplitError, OSError, KeyError, ValueError) as error:
        print(f"RESULT power split | not measured | {error} | FAIL")
        return 1

    def milliwatts(values):
        return [f"{value * 1e3:.4f}" for value in values]

    text = [f".. Generated by checks/power_split.py from the power check's runs ({arguments.title}). Do not edit.", ""]
    text.append(f"The clock network of {arguments.title} reaches "
                + ", ".join(f"{count} {kind}" for kind, count in sorted(trees.flops.items())) + ".\n")
    rows = [(label, "mW", *milliwatts(results[key]["clock"][part] for key, _ in WORKLOADS))
            for part, label in CLOCK_PARTS]
    rows.append(("Clock network group", "mW", *(f"{results[key]['clock_group_mw']:.4f}" for key, _ in WORKLOADS)))
    rows.append(("Standard cells", "mW", *(f"{results[key]['cells_mw']:.4f}" for key, _ in WORKLOADS)))
    text.append(table(f"Clock network by part, {arguments.title}", rows, WORKLOADS))

    gate_rows = []
    for gate in sorted(results["workload"]["gates"]):
        gate_rows.append((gate, "uW", *(f"{results[key]['subtree'][gate] * 1e6:.2f}" for key, _ in WORKLOADS)))
    text.append(table(f"Dynamic power of each gate's subtree, {arguments.title}", gate_rows, WORKLOADS))

    for key, title in (("leakage_class", "Leakage by threshold class"), ("leakage_unit", "Leakage by unit"),
                       ("sequential", "Sequential dynamic power by unit"),
                       ("combinational", "Combinational dynamic power by unit")):
        names = sorted(set().union(*(results[workload][key] for workload, _ in WORKLOADS)))
        rows = [(name, "mW", *milliwatts(results[workload][key][name] for workload, _ in WORKLOADS)) for name in names]
        rows.append(("Total", "mW", *milliwatts(sum(results[workload][key].values()) for workload, _ in WORKLOADS)))
        text.append(table(f"{title}, {arguments.title}", rows, WORKLOADS))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))

    status = 0
    for key, label in WORKLOADS:
        result = results[key]
        closed = sum(1 for entry in result["gates"].values()
                     if entry["closed_cycles"] == entry.get("cycles", result["cycles"]))
        verdict = "FAIL" if result["faults"] else "PASS"
        status |= bool(result["faults"])
        print(f"RESULT power split {label} | {closed} gates closed for the whole window, "
              f"{len(result['faults'])} with a switching subtree | subtree of a closed gate draws leakage only | {verdict}")
        for fault in result["faults"]:
            print(f"  {fault}")
    print(f"wrote {arguments.output}")
    return status


if __name__ == "__main__":
    sys.exit(main())
