#!/usr/bin/env bash
# ============================================================================
# power_window_bad.sh   Idle table macro and misplaced window rejected
# ============================================================================

set -euo pipefail
netlist=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Table macro without enables at full load
# ----------------------------------------------------------------------------

# Runs with the netlist's macros whose figures all pass, except that the
# last T3 macro is never enabled in the full-load window.
python3 - "$netlist" "$work/power" <<'PYTHON'
import json
import os
import sys

sys.path.insert(0, "checks")
import netlist as netlist_reader
import workload_activity

design = netlist_reader.Netlist(sys.argv[1])
folder = sys.argv[2]
macros = {name: master for name, master in design.masters.items() if master.startswith("fakeram")}
victim = sorted(name for name in macros if name.startswith("u_t3."))[-1]
print(f"victim {victim}")

window = {"from_ns": 0.445, "to_ns": 889.445, "from_ps": 445, "to_ps": 889445, "from_cycle": 1,
          "to_cycle": 1001, "cycles": 1000, "period_ps": 889}
gates = {"u_t1.u_gate.u_icg": {"flops": 90, "open_cycles": 500, "closed_cycles": 500}}
for workload, milliwatts in (("workload", 20.0), ("crc_only", 5.0), ("idle", 1.0)):
    os.makedirs(os.path.join(folder, workload))
    table = {}
    for name, master in macros.items():
        unit = name.split(".")[0]
        if workload == "workload":
            enabled = 0 if name == victim else 1000
        elif workload == "crc_only":
            enabled = 1000 if unit == "u_t1" else 0
        else:
            enabled = 0
        table[name] = {"master": master, "unit": unit, "table": bool(workload_activity.TABLE_UNIT.match(unit)),
                       "enabled_cycles": enabled, "unknown_cycles": 0}
    json.dump({"workload": workload, "window": window, "window_cycles": 1000, "period_ps": 889,
               "pin_coverage": 1.0, "activity": "", "flops": 100, "clock_gates": gates, "macros": table},
              open(os.path.join(folder, workload, "activity.json"), "w"))
    groups = {group: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
              for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad")}
    groups["Sequential"].update(internal=milliwatts / 1e3, total=milliwatts / 1e3)
    groups["Total"] = {"internal": milliwatts / 1e3, "switching": 0.0, "leakage": 0.0, "total": milliwatts / 1e3}
    json.dump(groups, open(os.path.join(folder, workload, "power.json"), "w"))
PYTHON

if python3 checks/power_report.py --limits signoff/bpe.limits.toml --folder "$work/power" > "$work/run.log" 2>&1; then
  echo "FAIL: the power check passed a T3 macro never enabled at full load"
  exit 1
fi
grep '^RESULT' "$work/run.log"
grep -q '^RESULT memory enables full load | not enabled: u_t3\..*| FAIL$' "$work/run.log"
grep -q '^RESULT power CRC-only share .*| PASS$' "$work/run.log"
grep -q '^RESULT memory enables CRC-only .*| PASS$' "$work/run.log"
grep -q '^RESULT memory enables idle .*| PASS$' "$work/run.log"

# ----------------------------------------------------------------------------
# Window figures off the marked edges
# ----------------------------------------------------------------------------

# The bench's lines for a window of cycles 101 to 1101, first as printed,
# then with the end one picosecond and one cycle late, and without it.
if ! python3 - > "$work/window.log" 2>&1 <<'PYTHON'; then
import sys

sys.path.insert(0, "checks")
import workload_activity

def bench(to_ns):
    lines = ["NOTE run workload, seed 1, clk period 889 ps", "MARK 1 101", "FIGURE window_from_ns 89.345",
             "MARK 2 1101"]
    if to_ns:
        lines.append(f"FIGURE window_to_ns {to_ns}")
    return "\n".join(lines + ["BENCH PASS"]) + "\n"

window = workload_activity.bench_window(bench("978.345"))
assert window["cycles"] == 1000 and window["from_ps"] == 89345 and window["to_ps"] == 978345, window
print(f"good window: {window}")
rejected = 0
for to_ns in ("978.346", "979.234", None):
    try:
        workload_activity.bench_window(bench(to_ns))
        print(f"window_to_ns {to_ns} accepted")
    except workload_activity.WindowError as error:
        print(f"window_to_ns {to_ns} rejected: {error}")
        rejected += 1
sys.exit(0 if rejected == 3 else 1)
PYTHON
  cat "$work/window.log"
  echo "FAIL: the window reader took figures that disagree with the marks"
  exit 1
fi
cat "$work/window.log"
echo "PASS: the power check rejects an idle table macro and a misplaced window"
