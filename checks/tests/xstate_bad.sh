#!/usr/bin/env bash
# ============================================================================
# xstate_bad.sh   Four-state check rejects an undriven interrupt
# ============================================================================

set -euo pipefail
netlist=$1
work=$2
mkdir -p "$work"

# The cell driving irq loses its output net, so the port floats.
sed -E 's/\.(Y|QN|Q)\(irq\)/.\1(irq_cut)/' "$netlist" > "$work/bad.v"
if cmp -s "$netlist" "$work/bad.v"; then
  echo "FAIL: no driver of irq found in $netlist"
  exit 1
fi

if python3 checks/xstate.py --view "$work/bad.v" --models "$CELL_MODELS" --work "$work/run" > "$work/run.log" 2>&1; then
  echo "FAIL: the four-state check passed a floating irq"
  exit 1
fi
grep '^RESULT' "$work/run.log"
grep -q 'fault: irq unknown' "$work/run.log"
echo "PASS: the four-state check rejects a floating irq"
