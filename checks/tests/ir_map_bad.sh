#!/usr/bin/env bash
# ============================================================================
# ir_map_bad.sh   IR map fails without drop figures
# ============================================================================

set -euo pipefail
layout=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

# No drop files at all
if python3 checks/ir_map.py --folder "$work" --def "$layout" --output "$work/map.png" > "$work/missing.log" 2>&1; then
  echo "FAIL: the IR map was drawn without drop files"
  exit 1
fi

# Drop files without the voltage column
for net in VDD VSS; do
  printf 'Instance,Terminal,Layer,X location,Y location\ncell_1,%s,M1,10.0,10.0\n' "$net" > "$work/$net.voltage.csv"
done
if python3 checks/ir_map.py --folder "$work" --def "$layout" --output "$work/map.png" > "$work/run.log" 2>&1; then
  echo "FAIL: the IR map was drawn from files without voltages"
  exit 1
fi
cat "$work/run.log"
echo "PASS: the IR map fails without drop figures"
