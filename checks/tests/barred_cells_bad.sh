#!/usr/bin/env bash
# ============================================================================
# barred_cells_bad.sh   Barred cell check catches one planted cell
# ============================================================================

set -uo pipefail
netlist=$1
barred=$2
work=$3
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL: $1"
  exit 1
}

# One inverter of the final netlist becomes the barred INVxp33.
sed '0,/^ *INVx1_ASAP7_75t_\([RLS]*\) /s//  INVxp33_ASAP7_75t_\1 /' "$netlist" > "$work/bad.v"
cmp -s "$netlist" "$work/bad.v" && fail "no INVx1 instance to change in $netlist"

python3 checks/barred_cells.py --netlist "$netlist" --barred "$barred" > "$work/good.log" 2>&1 \
  || fail "the check rejects the final netlist as written"
if python3 checks/barred_cells.py --netlist "$work/bad.v" --barred "$barred" > "$work/bad.log" 2>&1; then
  fail "the check passed a planted INVxp33"
fi
grep '^RESULT' "$work/bad.log"
grep -q '^barred: 1 INVxp33_ASAP7_75t_' "$work/bad.log" || fail "the planted cell was not named"
echo "PASS: the barred cell check catches one planted INVxp33"
