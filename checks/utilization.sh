#!/usr/bin/env bash
# ============================================================================
# utilization.sh   Utilization line of the floorplan check
# ============================================================================

set -uo pipefail

# Argument: the floorplan check's log. Its other rules are CI's and are
# left out here.
line=$(grep -E '^(PASS|FAIL)  utilization over the L' "$1" || true)
if [ -z "$line" ]; then
  echo "no utilization line in $1"
  echo "RESULT utilization over the L | not measured | floorplan check window | FAIL"
  exit 1
fi

status=${line%% *}
detail=$(echo "$line" | sed -E 's/^(PASS|FAIL)  utilization over the L +//')
echo "RESULT utilization over the L | $detail | floorplan check window | $status"
[ "$status" = PASS ]
