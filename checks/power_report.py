#!/usr/bin/env python3
# ============================================================================
# power_report.py   Workload power table and memory-enable rules
# ============================================================================

import argparse
import json
import os
import sys
import textwrap
import tomllib

WORKLOADS = ("workload", "crc_only", "idle")
LABELS = {"workload": "full load", "crc_only": "CRC-only", "idle": "idle"}
TITLES = {"workload": "Full load", "crc_only": "CRC-only", "idle": "Idle"}
SHARE_LIMITS = {"crc_only": 40.0, "idle": 15.0}

# Assumed active macro power in mW, from the grade's limits ([power.macro_mw])
ACTIVE_MW = {}
DESELECTED_MW = 0.05
MINIMUM_COVERAGE = 0.95

PROGRAM_MEMORY = "u_seq.u_prog."

CELL_GROUPS = ("Clock", "Sequential", "Combinational")
COLUMNS = ("clock", "sequential", "combinational", "leakage")

# The groups must add up to the timer's total within this fraction.
SUM_TOLERANCE = 1e-4


class NotMeasured(Exception):
    pass


def row(name, figure, limit, status):
    print(f"RESULT {name} | {figure} | {limit} | {status}")


def read_json(path):
    if not os.path.exists(path):
        raise NotMeasured(f"no {os.path.basename(path)}")
    try:
        return json.load(open(path))
    except ValueError as error:
        raise NotMeasured(f"unreadable {path}: {error}")


# ----------------------------------------------------------------------------
# Figures of one workload
# ----------------------------------------------------------------------------

def activity_figures(folder, workload):
    activity = read_json(os.path.join(folder, workload, "activity.json"))
    for key in ("window", "window_cycles", "pin_coverage", "flops", "clock_gates", "macros"):
        if key not in activity:
            raise NotMeasured(f"activity of {workload} has no {key}")
    cycles = activity["window_cycles"]
    if cycles <= 0 or not activity["macros"]:
        raise NotMeasured(f"activity of {workload} has no window or no macros")

    # Macro power from the enable counts
    macro_mw = 0.0
    for name, entry in activity["macros"].items():
        if entry["enabled_cycles"] is None:
            raise NotMeasured(f"no enable count for {name}")
        if entry["master"] not in ACTIVE_MW:
            raise NotMeasured(f"no assumed power for {entry['master']}")
        share = entry["enabled_cycles"] / cycles
        macro_mw += share * ACTIVE_MW[entry["master"]] + (1.0 - share) * DESELECTED_MW

    # Flip-flop cycles with the gate closed, weighted by flip-flops
    gates = activity["clock_gates"]
    gated = sum(gate["flops"] for gate in gates.values())
    if not gates or gated == 0 or activity["flops"] <= 0:
        raise NotMeasured(f"no gated flip-flops in the activity of {workload}")
    # Each gate counts the cycles of its own clock (the host gate those of
    # s_axil_aclk), so its closed share is weighted, not its cycle count.
    closed = sum(gate["flops"] * gate["closed_cycles"] / gate.get("cycles", cycles) for gate in gates.values())
    return {"macro_mw": macro_mw, "gated_share": 100.0 * gated / activity["flops"],
            "closed_share": 100.0 * closed / gated}


def power_figures(folder, workload):
    power = read_json(os.path.join(folder, workload, "power.json"))
    try:
        milliwatts = {group: {key: 1e3 * float(power[group][key])
                              for key in ("internal", "switching", "leakage", "total")}
                      for group in CELL_GROUPS + ("Macro", "Pad", "Total")}
    except (KeyError, TypeError, ValueError) as error:
        raise NotMeasured(f"power report of {workload} lacks {error}")

    columns = {group.lower(): milliwatts[group]["internal"] + milliwatts[group]["switching"]
               for group in CELL_GROUPS}
    columns["leakage"] = sum(milliwatts[group]["leakage"] for group in CELL_GROUPS)
    cells = sum(columns.values())

    # Every group of the report must have a place in the table.
    listed = cells + milliwatts["Macro"]["total"]
    if milliwatts["Pad"]["total"] != 0.0 or abs(listed - milliwatts["Total"]["total"]) > \
            SUM_TOLERANCE * max(milliwatts["Total"]["total"], 1e-9):
        raise NotMeasured(f"power groups of {workload} add up to {listed:.4f} mW, "
                          f"the report's total is {milliwatts['Total']['total']:.4f} mW")
    return {"columns": columns, "cells_mw": cells, "macro_nets_mw": milliwatts["Macro"]["total"]}


def load(folder, workload, period_ps):
    result = {"activity": None, "error": None}
    try:
        activity = read_json(os.path.join(folder, workload, "activity.json"))
        if period_ps is not None and activity.get("period_ps") != round(period_ps):
            raise NotMeasured(f"activity of {workload} has a clk period of {activity.get('period_ps')} ps, "
                              f"not the grade's {round(period_ps)} ps")
        result["activity"] = activity
        result.update(activity_figures(folder, workload))
        result.update(power_figures(folder, workload))
        result["total_mw"] = result["cells_mw"] + result["macro_nets_mw"] + result["macro_mw"]
    except NotMeasured as error:
        result["error"] = str(error)
    return result


def measured(result):
    return result["error"] is None and result["activity"]["pin_coverage"] >= MINIMUM_COVERAGE


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def simple_table(header, lines):
    widths = [max(len(cells[index]) for cells in [header] + lines) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    text = [rule, "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in lines]
    return "\n".join(text + [rule])


def write_table(path, results):
    active = ", ".join(f"{milliwatts:g} mW for {master}" for master, milliwatts in ACTIVE_MW.items())
    rows = [
        ("Clock period", "ps", lambda r: str(r["activity"]["period_ps"])),
        ("Window", "cycles", lambda r: str(r["activity"]["window_cycles"])),
        ("Window start", "ns", lambda r: f"{r['activity']['window']['from_ns']:.3f}"),
        ("Window end", "ns", lambda r: f"{r['activity']['window']['to_ns']:.3f}"),
        ("Clock network", "mW", lambda r: f"{r['columns']['clock']:.3f}"),
        ("Sequential", "mW", lambda r: f"{r['columns']['sequential']:.3f}"),
        ("Combinational", "mW", lambda r: f"{r['columns']['combinational']:.3f}"),
        ("Leakage", "mW", lambda r: f"{r['columns']['leakage']:.3f}"),
        ("Standard cells", "mW", lambda r: f"{r['cells_mw']:.3f}"),
        ("Macro output nets", "mW", lambda r: f"{r['macro_nets_mw']:.3f}"),
        ("Macros (estimate)", "mW", lambda r: f"{r['macro_mw']:.3f}"),
        ("Total (estimate)", "mW", lambda r: f"{r['total_mw']:.3f}"),
        ("Flip-flops behind clock gates", "percent", lambda r: f"{r['gated_share']:.1f}"),
        ("Gated flip-flop cycles, gate closed", "percent", lambda r: f"{r['closed_share']:.1f}"),
    ]
    for name in sorted(results["workload"]["activity"]["macros"]):
        rows.append((f"Enabled, ``{name}``", "cycles",
                     lambda r, name=name: str(r["activity"]["macros"][name]["enabled_cycles"])))

    lines = [[label, unit] + [value(results[workload]) for workload in WORKLOADS] for label, unit, value in rows]
    header = ["Figure", "Unit"] + [TITLES[workload] for workload in WORKLOADS]
    columns = (
        "Cell power is the timer's at TT on the routed netlist, with each workload's own activity over its "
        "window. The clock column is the internal and switching power of the clock network group, the "
        "sequential and combinational columns are those of their groups, and leakage is the leakage of all "
        "three groups, so the four add up to the standard-cell row. The macro output nets are the switching "
        "power of the nets that the macros drive. Macro power is estimated from each macro's enable count at "
        f"the assumed active power of its type ({active}) and at {DESELECTED_MW} mW in the cycles it is "
        "deselected. The total is the sum of the three.")
    gates = (
        "Each clock gate is weighted by the flip-flops it drives. Its closed cycles are the window's cycles "
        "whose rising clock edge found its enable low, counted as the cycles in which its gated clock output "
        "stays low, from that output's activity.")
    with open(path, "w") as stream:
        stream.write(".. Generated by checks/power_report.py from the power check's runs. Do not edit.\n\n")
        for paragraph in (columns, gates):
            stream.write(textwrap.fill(paragraph, 76, initial_indent=".. ", subsequent_indent="   ") + "\n\n")
        stream.write("The table below gives the power of the three workloads defined in section 6.1\n"
                     "of the specification and the enable count of every macro over each window.\n\n"
                     ".. table:: Workload power at TT\n\n")
        stream.write(simple_table(header, lines) + "\n")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--table", help="reStructuredText table to write (default FOLDER/table.rst)")
    parser.add_argument("--program-held", action="store_true",
                        help="the sequencer holds the step of a one-step loop, so the program memory "
                             "must not be enabled on CRC-only")
    parser.add_argument("--period-ps", type=float,
                        help="the grade's clk period, which every workload's activity must have been run at")
    parser.add_argument("--limits", required=True,
                        help="the grade's limits file, whose [power.macro_mw] gives the assumed macro power")
    parser.add_argument("--goals", help="the project's power goals (checks/power_goals.toml)")
    parser.add_argument("--grade", help="the grade whose goals apply")
    arguments = parser.parse_args()
    with open(arguments.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not macro_mw:
        sys.exit(f"{arguments.limits}: no [power.macro_mw] table")
    ACTIVE_MW.update(macro_mw)
    table_path = arguments.table or os.path.join(arguments.folder, "table.rst")

    results = {workload: load(arguments.folder, workload, arguments.period_ps) for workload in WORKLOADS}
    ok = True

    print(f"{'workload':10s} {'cycles':>7s} {'pins':>6s} {'clock':>7s} {'seq':>7s} {'comb':>7s} {'leak':>7s} "
          f"{'cells mW':>9s} {'macro nets':>10s} {'macros mW (est.)':>16s} {'gated':>6s} {'closed':>6s}")
    for workload in WORKLOADS:
        result = results[workload]
        if result["error"]:
            print(f"{workload:10s} not measured: {result['error']}")
            continue
        columns = result["columns"]
        print(f"{workload:10s} {result['activity']['window_cycles']:7d} {100 * result['activity']['pin_coverage']:5.1f}% "
              f"{columns['clock']:7.3f} {columns['sequential']:7.3f} {columns['combinational']:7.3f} "
              f"{columns['leakage']:7.3f} {result['cells_mw']:9.3f} {result['macro_nets_mw']:10.3f} "
              f"{result['macro_mw']:16.3f} {result['gated_share']:5.1f}% {result['closed_share']:5.1f}%")

    # ------------------------------------------------------------------------
    # Power
    # ------------------------------------------------------------------------

    full = results["workload"]
    if not measured(full) or full["cells_mw"] <= 0.0:
        row("power full load", "not measured", "measured", "FAIL")
        ok = False
    else:
        row("power full load", f"cells {full['cells_mw']:.2f} mW, macros {full['macro_mw']:.2f} mW (estimate)",
            "measured", "INFO")

    for workload, limit in SHARE_LIMITS.items():
        name = f"power {LABELS[workload]} share"
        result = results[workload]
        if not measured(result) or not measured(full) or full["cells_mw"] <= 0.0:
            row(name, "not measured", f"at most {limit:.0f} % of full load", "FAIL")
            ok = False
            continue
        share = 100.0 * result["cells_mw"] / full["cells_mw"]
        passed = share <= limit
        ok = ok and passed
        row(name, f"{share:.1f} % (cells {result['cells_mw']:.2f} mW)", f"at most {limit:.0f} % of full load",
            "PASS" if passed else "FAIL")

    # ------------------------------------------------------------------------
    # Goals of release 4.0
    # ------------------------------------------------------------------------

    if arguments.goals:
        with open(arguments.goals, "rb") as handle:
            goals = tomllib.load(handle)
        grade = goals.get(arguments.grade or "")
        for workload in WORKLOADS:
            name = f"power goal {LABELS[workload]}"
            result = results[workload]
            if not grade or workload not in grade or workload not in goals.get("share", {}):
                row(name, "not measured", f"a goal for grade '{arguments.grade}'", "FAIL")
                ok = False
                continue
            share = goals["share"][workload]
            goal = grade[workload] * share
            limit = (f"at most {goal:.3f} mW, {100 * (1 - share):.0f}% below {grade[workload]:.4f} mW "
                     f"({grade['baseline']})" if share < 1.0 else
                     f"at most {goal:.4f} mW ({grade['baseline']})")
            if not measured(result):
                row(name, "not measured", limit, "FAIL")
                ok = False
                continue
            passed = result["cells_mw"] <= goal
            ok = ok and passed
            row(name, f"{result['cells_mw']:.4f} mW, {100 * (result['cells_mw'] / grade[workload] - 1):+.1f}%",
                limit, "PASS" if passed else "FAIL")

    # ------------------------------------------------------------------------
    # Memory enables
    # ------------------------------------------------------------------------

    names = sorted({name for result in results.values() if result["activity"]
                    for name in result["activity"]["macros"]})
    print(f"{'enabled cycles':40s} " + " ".join(f"{LABELS[workload]:>10s}" for workload in WORKLOADS))
    for name in names:
        counts = []
        for workload in WORKLOADS:
            activity = results[workload]["activity"]
            entry = activity["macros"].get(name) if activity else None
            counts.append(str(entry["enabled_cycles"]) if entry else "-")
        print(f"{name:40s} " + " ".join(f"{count:>10s}" for count in counts))
    print(f"{'window cycles':40s} " + " ".join(
        f"{results[workload]['activity']['window_cycles'] if results[workload]['activity'] else '-':>10}"
        for workload in WORKLOADS))

    # Every table macro must read in the full-load window.
    name = "memory enables full load"
    limit = "every table macro enabled"
    activity = full["activity"]
    if activity is None:
        row(name, "not measured", limit, "FAIL")
        ok = False
    else:
        tables = {instance: entry for instance, entry in activity["macros"].items() if entry.get("table")}
        idle = sorted(instance for instance, entry in tables.items()
                      if not entry["enabled_cycles"] or entry["unknown_cycles"])
        by_unit = {}
        for instance, entry in sorted(tables.items()):
            by_unit.setdefault(entry["unit"], []).append(str(entry["enabled_cycles"]))
        figure = ", ".join(f"{unit} {'/'.join(counts)}" for unit, counts in by_unit.items()) or "no table macros"
        if idle:
            figure = f"not enabled: {', '.join(idle)}; {figure}"
        passed = bool(tables) and not idle
        ok = ok and passed
        row(name, f"{figure} (of {activity['window_cycles']} cycles)", limit, "PASS" if passed else "FAIL")

    for workload, limit in (("idle", "no macro enabled"), ("crc_only", "of the table macros only T1's")):
        name = f"memory enables {LABELS[workload]}"
        activity = results[workload]["activity"]
        if activity is None:
            row(name, "not measured", limit, "FAIL")
            ok = False
            continue
        macros = activity["macros"]
        unknown = [instance for instance, entry in macros.items()
                   if entry["enabled_cycles"] is None or entry["unknown_cycles"]]
        if workload == "idle":
            allowed = set()
        else:
            allowed = {instance for instance, entry in macros.items()
                       if not (entry["master"] == "fakeram7_256x32" and not instance.startswith("u_t1."))}
        wrong = [instance for instance, entry in macros.items()
                 if instance not in allowed and entry["enabled_cycles"]]
        by_unit = {}
        for instance, entry in sorted(macros.items()):
            if entry["enabled_cycles"]:
                by_unit.setdefault(instance.split(".")[0], []).append(str(entry["enabled_cycles"]))
        figure = ", ".join(f"{unit} {'/'.join(counts)}" for unit, counts in by_unit.items()) or "none enabled"
        passed = not wrong and not unknown and len(macros) > 0
        ok = ok and passed
        row(name, f"{figure} (of {activity['window_cycles']} cycles)"
            + (f"; unknown on {len(unknown)}" if unknown else ""), limit, "PASS" if passed else "FAIL")

    # A one-step loop that issues from the hold register reads the program
    # memory once, before the window opens.
    if arguments.program_held:
        name = "memory enables CRC-only program"
        limit = "program memory not enabled"
        activity = results["crc_only"]["activity"]
        program = {instance: entry for instance, entry in activity["macros"].items()
                   if instance.startswith(PROGRAM_MEMORY)} if activity else {}
        if not program:
            row(name, "not measured", limit, "FAIL")
            ok = False
        else:
            unknown = [instance for instance, entry in program.items()
                       if entry["enabled_cycles"] is None or entry["unknown_cycles"]]
            figure = ", ".join(f"{instance} {entry['enabled_cycles']}" for instance, entry in sorted(program.items()))
            passed = not unknown and all(entry["enabled_cycles"] == 0 for entry in program.values())
            ok = ok and passed
            row(name, f"{figure} (of {activity['window_cycles']} cycles)"
                + (f"; unknown on {len(unknown)}" if unknown else ""), limit, "PASS" if passed else "FAIL")

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

    if os.path.exists(table_path):
        os.remove(table_path)
    if all(measured(result) for result in results.values()):
        write_table(table_path, results)
        print(f"table written to {table_path}")
    else:
        print("no table, because a workload was not measured")
        ok = False

    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
