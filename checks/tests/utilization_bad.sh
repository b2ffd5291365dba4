#!/usr/bin/env bash
# ============================================================================
# utilization_bad.sh   Utilization check rejects an overfilled core
# ============================================================================

set -euo pipefail
layout=$1
work=$2
mkdir -p "$work"

# Every INVx1, INVx2 and INVx3 becomes an INVx13, which adds over ten
# points of utilization.
sed -E 's/^(    - \S+ )INVx[123]_ASAP7_75t_/\1INVx13_ASAP7_75t_/' "$layout" > "$work/bad.def"

make --no-print-directory floorplan-check CHECK_DEF="$work/bad.def" NUM_CORES=4 > "$work/floorplan.log" 2>&1 || true
if checks/utilization.sh "$work/floorplan.log" > "$work/run.log" 2>&1; then
  echo "FAIL: the utilization check passed an overfilled core"
  exit 1
fi
cat "$work/run.log"
grep -q '^RESULT utilization over the L .*| FAIL$' "$work/run.log"
echo "PASS: the utilization check rejects an overfilled core"
