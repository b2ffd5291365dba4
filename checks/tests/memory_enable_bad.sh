#!/usr/bin/env bash
# ============================================================================
# memory_enable_bad.sh   Enable count catches a T2 macro held enabled
# ============================================================================

set -euo pipefail
netlist=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

# The first T2 macro gets its chip enable tied high.
python3 - "$netlist" "$work/bad.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
macro = text.index("u_t2.g_lane[0].u_ram.u_macro")
pin = re.compile(r"\.ce_in\(([^()]+)\)").search(text, macro)
open(sys.argv[2], "w").write(text[:pin.start(1)] + "1'b1" + text[pin.end(1):])
PYTHON

python3 checks/workload_activity.py --netlist "$work/bad.v" --models "$CELL_MODELS" --workload crc_only \
    --work "$work/power/crc_only" > "$work/activity.log" 2>&1

# Power figures that pass, so that only the enable rule can fail
python3 - "$work/power" <<'PYTHON'
import json
import os
import sys

folder = sys.argv[1]
measured = json.load(open(os.path.join(folder, "crc_only", "activity.json")))
quiet = {name: dict(entry, enabled_cycles=0) for name, entry in measured["macros"].items()}
for workload, milliwatts in (("workload", 20.0), ("crc_only", 5.0), ("idle", 1.0)):
    os.makedirs(os.path.join(folder, workload), exist_ok=True)
    groups = {group: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
              for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad")}
    groups["Total"] = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": milliwatts / 1e3}
    json.dump(groups, open(os.path.join(folder, workload, "power.json"), "w"))
    if workload != "crc_only":
        json.dump({"workload": workload, "window_cycles": 1000, "period_ps": 889, "pin_coverage": 1.0,
                   "activity": "", "macros": quiet}, open(os.path.join(folder, workload, "activity.json"), "w"))
PYTHON

if python3 checks/power_report.py --folder "$work/power" > "$work/run.log" 2>&1; then
  echo "FAIL: the enable count passed a T2 macro held enabled"
  exit 1
fi
grep '^RESULT' "$work/run.log"
grep -q '^RESULT memory enables CRC-only .*u_t2 .*| FAIL$' "$work/run.log"
grep -q '^RESULT power CRC-only share .*| PASS$' "$work/run.log"
grep -q '^RESULT memory enables idle .*| PASS$' "$work/run.log"
echo "PASS: the enable count catches a T2 macro held enabled"
