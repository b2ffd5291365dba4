#!/usr/bin/env bash
# ============================================================================
# clock_slew_ratio_bad.sh   Slew ratio rejects tables it cannot read
# ============================================================================

set -euo pipefail
work=$1
mkdir -p "$work"

# Two tables with no pin in common, and a table without its header
printf 'pin net driver slew_ps\na/CLK n1 BUFx2 30.0\n' > "$work/estimate.txt"
printf 'pin net driver slew_ps\nb/CLK n2 BUFx2 40.0\n' > "$work/routed.txt"
printf 'a/CLK n1 BUFx2 30.0\n' > "$work/headless.txt"
for routed in "$work/routed.txt" "$work/headless.txt"; do
  if python3 checks/clock_slew_ratio.py --estimate "$work/estimate.txt" --routed "$routed" > "$work/run.log" 2>&1; then
    echo "FAIL: the slew ratio read $routed"
    exit 1
  fi
  tail -n 1 "$work/run.log"
done
echo "PASS: the slew ratio rejects tables without common pins or a header"
