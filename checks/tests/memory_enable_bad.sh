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
    --period-ps "$CLK_PERIOD_PS" --work "$work/power/crc_only" > "$work/activity.log" 2>&1

# The other runs copy the measured CRC-only one, with every macro enabled at
# full load and none when idle, and every power figure passes, so that only
# the CRC-only enable rule can fail.
python3 - "$work/power" <<'PYTHON'
import json
import os
import sys

folder = sys.argv[1]
measured = json.load(open(os.path.join(folder, "crc_only", "activity.json")))
cycles = measured["window_cycles"]
enables = {"workload": cycles, "idle": 0}
for workload, milliwatts in (("workload", 20.0), ("crc_only", 5.0), ("idle", 1.0)):
    os.makedirs(os.path.join(folder, workload), exist_ok=True)
    groups = {group: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
              for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad")}
    groups["Sequential"].update(internal=milliwatts / 1e3, total=milliwatts / 1e3)
    groups["Total"] = {"internal": milliwatts / 1e3, "switching": 0.0, "leakage": 0.0, "total": milliwatts / 1e3}
    json.dump(groups, open(os.path.join(folder, workload, "power.json"), "w"))
    if workload != "crc_only":
        macros = {name: dict(entry, enabled_cycles=enables[workload]) for name, entry in measured["macros"].items()}
        json.dump(dict(measured, workload=workload, macros=macros),
                  open(os.path.join(folder, workload, "activity.json"), "w"))
PYTHON

if python3 checks/power_report.py --limits signoff/bpe.limits.toml --folder "$work/power" > "$work/run.log" 2>&1; then
  echo "FAIL: the enable count passed a T2 macro held enabled"
  exit 1
fi
grep '^RESULT' "$work/run.log"
grep -q '^RESULT memory enables CRC-only .*u_t2 .*| FAIL$' "$work/run.log"
grep -q '^RESULT power CRC-only share .*| PASS$' "$work/run.log"
grep -q '^RESULT memory enables idle .*| PASS$' "$work/run.log"
grep -q '^RESULT memory enables full load .*| PASS$' "$work/run.log"
echo "PASS: the enable count catches a T2 macro held enabled"
