#!/usr/bin/env bash
# ============================================================================
# scan_shift_bad.sh   Scan shift check rejects a cell held in capture
# ============================================================================

set -euo pipefail
netlist=$1
work=$2
mkdir -p "$work"

# The first scan cell of the netlist gets its scan enable tied low, so its
# chain captures functional data in place of the shifted pattern.
python3 - "$netlist" "$work/bad.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
cell = re.search(r"^ SDFH\S+ (\S+) +\((?:(?!\);).)*?\.SE\(([^()]+)\)", text, re.M | re.S)
start, end = cell.span(2)
open(sys.argv[2], "w").write(text[:start] + "1'b0" + text[end:])
print(f"scan enable of {cell.group(1)} tied low")
PYTHON

if python3 checks/scan_shift.py --netlist "$work/bad.v" --models "$CELL_MODELS" --work "$work/run" > "$work/run.log" 2>&1; then
  echo "FAIL: the scan shift check passed a cell that never shifts"
  exit 1
fi
grep -E '^chain .*FAILED|^RESULT' "$work/run.log"
grep -q '^RESULT scan shift .*| FAIL$' "$work/run.log"
grep -q 'FAILED' "$work/run.log"
echo "PASS: the scan shift check rejects a cell that never shifts"
