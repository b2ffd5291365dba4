#!/usr/bin/env bash
# ============================================================================
# program_memory_enable_bad.sh   Held-step rule catches the release sequencer
# ============================================================================

set -euo pipefail

# Arguments: NETLIST WORK, where NETLIST is a layout of the release RTL,
# whose one-step loop reads the program memory in every cycle

netlist=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

python3 checks/workload_activity.py --netlist "$netlist" --models "$CELL_MODELS" --workload crc_only \
    --work "$work/power/crc_only" > "$work/activity.log" 2>&1

# The other runs copy the measured CRC-only one, with every macro enabled at
# full load and none when idle, and every power figure passes, so that only
# the program memory can fail.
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

# The release rules pass on the same runs.
if ! python3 checks/power_report.py --folder "$work/power" --table "$work/release.rst" > "$work/release.log" 2>&1; then
  grep '^RESULT' "$work/release.log"
  echo "FAIL: the release rules do not pass, so the held-step rule is not tested alone"
  exit 1
fi

if python3 checks/power_report.py --folder "$work/power" --table "$work/held.rst" --program-held \
    > "$work/run.log" 2>&1; then
  echo "FAIL: the held-step rule passed a program memory read on CRC-only"
  exit 1
fi
grep '^RESULT' "$work/run.log"
grep -q '^RESULT memory enables CRC-only program | u_seq\.u_prog\.[^ ]* [1-9][0-9]* .*| FAIL$' "$work/run.log"
grep -q '^RESULT memory enables CRC-only .*| of the table macros only T1.s | PASS$' "$work/run.log"
grep -q '^RESULT power CRC-only share .*| PASS$' "$work/run.log"
echo "PASS: the held-step rule catches the program memory read on CRC-only"
