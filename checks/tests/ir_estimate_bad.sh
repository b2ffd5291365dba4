#!/usr/bin/env bash
# ============================================================================
# ir_estimate_bad.sh   Drop estimate fails on a lost bump and bad inputs
# ============================================================================

set -euo pipefail
bumps=$1
work=$2
shift 2
arguments=("$@")
rm -rf "$work"
mkdir -p "$work"

# The estimate's arguments of the make file, all but --work, come last.
estimate() {
  local name=$1
  shift
  python3 checks/ir_estimate.py "${arguments[@]}" "$@" --work "$work/$name" > "$work/$name.log" 2>&1
}

# The northmost VSS bump and its feed points are lost, as from a floorplan
# without that pad. That leaves the short leg's ground fed from the long leg.
python3 - "$bumps" "$work/lost.toml" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pads = [(float(x), float(y)) for x, y in re.findall(r"^#\s+VSS\s+([\d.]+)\s+([\d.]+)\s*$", text, re.M)]
lost_x, lost_y = max(pads, key=lambda pad: (pad[1], -pad[0]))
lines = []
rail = None
for line in text.splitlines(keepends=True):
    if line.startswith("sources."):
        rail = line.split()[0]
    pad = re.match(r"^#\s+VSS\s+([\d.]+)\s+([\d.]+)\s*$", line)
    point = re.match(r'^\s+\["M9", ([\d.]+), ([\d.]+)\],', line)
    if pad and (float(pad.group(1)), float(pad.group(2))) == (lost_x, lost_y):
        continue
    if point and rail == "sources.VSS" and abs(float(point.group(1)) - lost_x) <= 8 and abs(float(point.group(2)) - lost_y) <= 8:
        continue
    lines.append(line)
open(sys.argv[2], "w").write("".join(lines))
print(f"VSS bump at ({lost_x:.3f}, {lost_y:.3f}) um lost")
PYTHON
if estimate lost --bumps "$work/lost.toml"; then
  echo "FAIL: the drop estimate passed a layout without its northmost VSS bump"
  exit 1
fi
grep '^RESULT' "$work/lost.log"
grep -q '^RESULT ir_estimate VSS .*| FAIL$' "$work/lost.log"

# No bump file
if estimate missing --bumps "$work/none.toml"; then
  echo "FAIL: the drop estimate passed without a bump file"
  exit 1
fi
grep -q '^RESULT ir_estimate | not measured |.*| FAIL$' "$work/missing.log"

# A layout session that runs past its limit
if IR_PNR_TIMEOUT=1 estimate timeout; then
  echo "FAIL: the drop estimate passed a session that timed out"
  exit 1
fi
grep -q 'ran past 1 s' "$work/timeout.log"

# A drop file cut off in a line
printf 'Instance,Terminal,Layer,X location,Y location,Voltage\ncell_1,VSS,M1,10.0,10.0,0.004\ncell_2,VSS,M1,12.0\n' \
  > "$work/cut.csv"
if python3 -c 'import sys; sys.path.insert(0, "checks"); import ir_estimate; ir_estimate.read_drops(sys.argv[1], "VSS")' \
    "$work/cut.csv" > "$work/cut.log" 2>&1; then
  echo "FAIL: the drop estimate read a drop file cut off in a line"
  exit 1
fi
grep -q 'line 3 is not a node' "$work/cut.log"
echo "PASS: the drop estimate fails on a lost VSS bump, a missing bump file, a time-out and a cut drop file"
