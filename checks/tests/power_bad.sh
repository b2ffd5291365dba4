#!/usr/bin/env bash
# ============================================================================
# power_bad.sh   Power check rejects a busy idle run
# ============================================================================

set -euo pipefail
work=$1
rm -rf "$work"
mkdir -p "$work"

# Idle draws as much as full load and keeps a T2 macro enabled, and the
# CRC-only run enables a T3 macro.
python3 - "$work" <<'PYTHON'
import json
import os
import sys

folder = sys.argv[1]
power = {group: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
         for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad")}
power["Sequential"].update(internal=0.02, total=0.02)
power["Total"] = {"internal": 0.02, "switching": 0.0, "leakage": 0.0, "total": 0.02}
enables = {"workload": {"u_t1.g_lane[0].u_ram.u_macro": 900, "u_t2.g_lane[0].u_ram.u_macro": 900,
                        "u_t3.g_lane[0].u_ram.u_macro": 900},
           "crc_only": {"u_t1.g_lane[0].u_ram.u_macro": 900, "u_t2.g_lane[0].u_ram.u_macro": 0,
                        "u_t3.g_lane[0].u_ram.u_macro": 12},
           "idle": {"u_t1.g_lane[0].u_ram.u_macro": 0, "u_t2.g_lane[0].u_ram.u_macro": 5,
                    "u_t3.g_lane[0].u_ram.u_macro": 0}}
window = {"from_ns": 0.445, "to_ns": 889.445, "from_ps": 445, "to_ps": 889445, "from_cycle": 1,
          "to_cycle": 1001, "cycles": 1000, "period_ps": 889}
gates = {"u_t1.u_gate.u_icg": {"flops": 90, "open_cycles": 1000, "closed_cycles": 0}}
for workload, counts in enables.items():
    os.makedirs(os.path.join(folder, workload))
    macros = {name: {"master": "fakeram7_256x32", "unit": name.split(".")[0], "table": True,
                     "enabled_cycles": count, "unknown_cycles": 0}
              for name, count in counts.items()}
    json.dump({"workload": workload, "window": window, "window_cycles": 1000, "period_ps": 889,
               "pin_coverage": 1.0, "activity": "", "flops": 100, "clock_gates": gates, "macros": macros},
              open(os.path.join(folder, workload, "activity.json"), "w"))
    json.dump(power, open(os.path.join(folder, workload, "power.json"), "w"))
PYTHON

if python3 checks/power_report.py --limits signoff/bpe.limits.toml --folder "$work" > "$work/run.log" 2>&1; then
  echo "FAIL: the power check passed a busy idle run"
  exit 1
fi
grep '^RESULT' "$work/run.log"
grep -q '^RESULT power idle share .*| FAIL$' "$work/run.log"
grep -q '^RESULT power CRC-only share .*| FAIL$' "$work/run.log"
grep -q '^RESULT memory enables idle .*| FAIL$' "$work/run.log"
grep -q '^RESULT memory enables CRC-only .*| FAIL$' "$work/run.log"
grep -q '^RESULT memory enables full load .*| PASS$' "$work/run.log"

# Runs at the 888.9 ps grade are not measured at the 833.3 ps one.
if python3 checks/power_report.py --limits signoff/bpe.limits.toml --folder "$work" --period-ps 833.3 > "$work/grade.log" 2>&1; then
  echo "FAIL: the power check took runs of another grade"
  exit 1
fi
grep -q '^RESULT power full load | not measured |' "$work/grade.log"
grep -q 'clk period of 889 ps, not the grade.s 833 ps' "$work/grade.log"

# The busy idle run misses the goal of release 4.0, and a grade without
# goals is not measured.
python3 checks/power_report.py --limits signoff/bpe.limits.toml --folder "$work" \
    --goals checks/power_goals.toml --grade base > "$work/goals.log" 2>&1 || true
grep -q '^RESULT power goal idle | 20.0000 mW, .* | at most 1.260 mW, 25% below .* | FAIL$' "$work/goals.log"
python3 checks/power_report.py --limits signoff/bpe.limits.toml --folder "$work" \
    --goals checks/power_goals.toml --grade none > "$work/no_goals.log" 2>&1 || true
grep -q "^RESULT power goal idle | not measured | a goal for grade 'none' | FAIL$" "$work/no_goals.log"

# A missing run fails too.
rm -r "$work/idle"
if python3 checks/power_report.py --limits signoff/bpe.limits.toml --folder "$work" > "$work/missing.log" 2>&1; then
  echo "FAIL: the power check passed without an idle run"
  exit 1
fi
echo "PASS: the power check rejects a busy idle run, a missed goal, runs of another grade and a missing run"
