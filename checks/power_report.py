#!/usr/bin/env python3
# ============================================================================
# power_report.py   Workload power shares and memory-enable rules
# ============================================================================

import argparse
import json
import os
import sys

WORKLOADS = ("workload", "crc_only", "idle")
LABELS = {"workload": "full load", "crc_only": "CRC-only", "idle": "idle"}
SHARE_LIMITS = {"crc_only": 40.0, "idle": 15.0}

# Assumed macro power of the specification, in mW
ACTIVE_MW = {"fakeram7_256x32": 2.0, "fakeram7_128x64": 2.0, "fakeram_256x128": 4.5}
DESELECTED_MW = 0.05
MINIMUM_COVERAGE = 0.95


def row(name, figure, limit, status):
    print(f"RESULT {name} | {figure} | {limit} | {status}")


def load(folder, workload):
    activity_path = os.path.join(folder, workload, "activity.json")
    power_path = os.path.join(folder, workload, "power.json")
    if not os.path.exists(activity_path) or not os.path.exists(power_path):
        return None
    activity = json.load(open(activity_path))
    power = json.load(open(power_path))
    cells_mw = 1e3 * (power["Total"]["total"] - power["Macro"]["total"])
    macro_nets_mw = 1e3 * power["Macro"]["total"]
    macro_mw = 0.0
    for entry in activity["macros"].values():
        share = entry["enabled_cycles"] / activity["window_cycles"] if entry["enabled_cycles"] is not None else 1.0
        macro_mw += share * ACTIVE_MW[entry["master"]] + (1.0 - share) * DESELECTED_MW
    return {"activity": activity, "power": power, "cells_mw": cells_mw,
            "macro_nets_mw": macro_nets_mw, "macro_mw": macro_mw}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    results = {workload: load(arguments.folder, workload) for workload in WORKLOADS}
    ok = True

    # ------------------------------------------------------------------------
    # Power
    # ------------------------------------------------------------------------

    print(f"{'workload':10s} {'cycles':>7s} {'pins':>6s} {'cells mW':>9s} {'seq':>7s} {'comb':>7s} {'clock':>7s} "
          f"{'macro nets':>10s} {'macros mW (est.)':>16s}")
    for workload in WORKLOADS:
        result = results[workload]
        if result is None:
            print(f"{workload:10s} no activity or power report")
            continue
        power = result["power"]
        print(f"{workload:10s} {result['activity']['window_cycles']:7d} {100 * result['activity']['pin_coverage']:5.1f}% "
              f"{result['cells_mw']:9.2f} {1e3 * power['Sequential']['total']:7.2f} "
              f"{1e3 * power['Combinational']['total']:7.2f} {1e3 * power['Clock']['total']:7.2f} "
              f"{result['macro_nets_mw']:10.2f} {result['macro_mw']:16.2f}")

    full = results["workload"]
    low_coverage = [workload for workload, result in results.items()
                    if result and result["activity"]["pin_coverage"] < MINIMUM_COVERAGE]
    if full is None or full["cells_mw"] <= 0.0 or "workload" in low_coverage:
        row("power full load", "not measured", "measured", "FAIL")
        ok = False
    else:
        row("power full load", f"cells {full['cells_mw']:.2f} mW, macros {full['macro_mw']:.2f} mW (estimate)",
            "measured", "INFO")

    for workload, limit in SHARE_LIMITS.items():
        name = f"power {LABELS[workload]} share"
        result = results[workload]
        if result is None or full is None or full["cells_mw"] <= 0.0 or workload in low_coverage:
            row(name, "not measured", f"at most {limit:.0f} % of full load", "FAIL")
            ok = False
            continue
        share = 100.0 * result["cells_mw"] / full["cells_mw"]
        passed = share <= limit
        ok = ok and passed
        row(name, f"{share:.1f} % (cells {result['cells_mw']:.2f} mW)", f"at most {limit:.0f} % of full load",
            "PASS" if passed else "FAIL")

    # ------------------------------------------------------------------------
    # Memory enables
    # ------------------------------------------------------------------------

    for workload in ("idle", "crc_only"):
        name = f"memory enables {LABELS[workload]}"
        result = results[workload]
        if result is None:
            row(name, "not measured", "", "FAIL")
            ok = False
            continue
        macros = result["activity"]["macros"]
        for instance, entry in macros.items():
            print(f"{workload:10s} {instance:40s} {entry['enabled_cycles']!s:>6} enabled, {entry['unknown_cycles']!s:>6} unknown")
        unknown = [instance for instance, entry in macros.items()
                   if entry["enabled_cycles"] is None or entry["unknown_cycles"]]
        if workload == "idle":
            allowed = set()
            limit = "no macro enabled"
        else:
            allowed = {instance for instance, entry in macros.items()
                       if not (entry["master"] == "fakeram7_256x32" and not instance.startswith("u_t1."))}
            limit = "of the table macros only T1's"
        wrong = [instance for instance, entry in macros.items()
                 if instance not in allowed and entry["enabled_cycles"]]
        by_unit = {}
        for instance, entry in sorted(macros.items()):
            if entry["enabled_cycles"]:
                by_unit.setdefault(instance.split(".")[0], []).append(str(entry["enabled_cycles"]))
        figure = ", ".join(f"{unit} {'/'.join(counts)}" for unit, counts in by_unit.items()) or "none enabled"
        passed = not wrong and not unknown and len(macros) > 0
        ok = ok and passed
        row(name, f"{figure} (of {result['activity']['window_cycles']} cycles)"
            + (f"; unknown on {len(unknown)}" if unknown else ""), limit, "PASS" if passed else "FAIL")

    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
