#!/usr/bin/env bash
# ============================================================================
# program_memory_enable_bad.sh   Held-step rule catches program memory reads
# ============================================================================

set -euo pipefail

# Arguments: NETLIST WORK. The runs are written from the netlist's macros
# alone, so the test holds whether or not its sequencer holds the word.

netlist=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

# Every power figure and table macro rule passes. The program memory reads
# in PROGRAM_READS of the CRC-only window's 1000 cycles.
write_runs() {
  rm -rf "$work/power"
  python3 - "$netlist" "$work/power" "$1" <<'PYTHON'
import json
import os
import sys

sys.path.insert(0, "checks")
import netlist as netlist_reader
import workload_activity

design = netlist_reader.Netlist(sys.argv[1])
folder = sys.argv[2]
program_reads = int(sys.argv[3])
macros = {name: master for name, master in design.masters.items() if master.startswith("fakeram")}
program = [name for name in macros if name.startswith("u_seq.u_prog.")]
if len(program) != 1:
    sys.exit(f"{len(program)} program memories in the netlist")

window = {"from_ns": 0.445, "to_ns": 889.445, "from_ps": 445, "to_ps": 889445, "from_cycle": 1,
          "to_cycle": 1001, "cycles": 1000, "period_ps": 889}
gates = {"u_t1.u_gate.u_icg": {"flops": 90, "open_cycles": 500, "closed_cycles": 500}}
for workload, milliwatts in (("workload", 20.0), ("crc_only", 5.0), ("idle", 1.0)):
    os.makedirs(os.path.join(folder, workload))
    table = {}
    for name, master in macros.items():
        unit = name.split(".")[0]
        if workload == "workload":
            enabled = 1000
        elif workload == "crc_only":
            enabled = 1000 if unit == "u_t1" else program_reads if name in program else 0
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
}

report() {
  python3 checks/power_report.py --limits signoff/bpe.limits.toml --folder "$work/power" --table "$work/$1.rst" "${@:2}" > "$work/$1.log" 2>&1
}

# A held word passes the rule.
write_runs 0
if ! report held --program-held; then
  grep '^RESULT' "$work/held.log"
  echo "FAIL: the held-step rule rejects a CRC-only run without program memory reads"
  exit 1
fi

# Reads in every cycle pass the release rules, and fail the held-step rule.
write_runs 1000
if ! report release; then
  grep '^RESULT' "$work/release.log"
  echo "FAIL: the release rules do not pass, so the held-step rule is not tested alone"
  exit 1
fi
if report read --program-held; then
  echo "FAIL: the held-step rule passed a program memory read on CRC-only"
  exit 1
fi
grep '^RESULT' "$work/read.log"
grep -q '^RESULT memory enables CRC-only program | u_seq\.u_prog\.[^ ]* 1000 .*| FAIL$' "$work/read.log"
grep -q '^RESULT memory enables CRC-only .*| of the table macros only T1.s | PASS$' "$work/read.log"
grep -q '^RESULT power CRC-only share .*| PASS$' "$work/read.log"
echo "PASS: the held-step rule catches the program memory read on CRC-only"
