#!/usr/bin/env bash
# ============================================================================
# ir_map_bad.sh   IR map fails without drop figures or bumps
# ============================================================================

set -euo pipefail
layout=$1
work=$2
config=${3:-signoff/bpe.toml}
rm -rf "$work"
mkdir -p "$work"
bumps=$(dirname "$layout")/bumps.toml

draw() {
  python3 checks/ir_map.py --folder "$work" --def "$layout" --config "$config" --output "$work/map.png" "$@"
}

# No drop files at all
if draw > "$work/missing.log" 2>&1; then
  echo "FAIL: the IR map was drawn without drop files"
  exit 1
fi

# Drop files without the voltage column
for net in VDD VSS; do
  printf 'Instance,Terminal,Layer,X location,Y location\ncell_1,%s,M1,10.0,10.0\n' "$net" > "$work/$net.voltage.csv"
done
if draw > "$work/column.log" 2>&1; then
  echo "FAIL: the IR map was drawn from files without voltages"
  exit 1
fi

# Small drop files that draw, so that each case below fails for its own fault
printf 'Instance,Terminal,Layer,X location,Y location,Voltage\ncell_1,VDD,M1,10.0,10.0,0.695\n' > "$work/VDD.voltage.csv"
printf 'Instance,Terminal,Layer,X location,Y location,Voltage\ncell_1,VSS,M1,10.0,10.0,0.004\n' > "$work/VSS.voltage.csv"
if ! draw > "$work/good.log" 2>&1; then
  cat "$work/good.log"
  echo "FAIL: the IR map is not drawn from good drop files"
  exit 1
fi

# A drop file cut off in a line
printf 'cell_2,VSS,M1,12.0\n' >> "$work/VSS.voltage.csv"
if draw > "$work/cut.log" 2>&1; then
  echo "FAIL: the IR map was drawn from a drop file cut off in a line"
  exit 1
fi
printf 'Instance,Terminal,Layer,X location,Y location,Voltage\ncell_1,VSS,M1,10.0,10.0,0.004\n' > "$work/VSS.voltage.csv"

# No bump file
if draw --bumps "$work/none.toml" > "$work/no_bumps.log" 2>&1; then
  echo "FAIL: the IR map was drawn without a bump file"
  exit 1
fi

# Bumps moved 20 um east, away from sign-off's feed points
awk '/^#   V(DD|SS) / { printf "#   %-4s %8.3f %8.3f\n", $2, $3 + 20, $4; next } { print }' "$bumps" > "$work/moved.toml"
if draw --bumps "$work/moved.toml" > "$work/moved.log" 2>&1; then
  echo "FAIL: the IR map was drawn with feed points under no bump pad"
  exit 1
fi
cat "$work/moved.log"
echo "PASS: the IR map fails without drop figures or bumps"
