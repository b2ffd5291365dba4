#!/usr/bin/env bash
# ============================================================================
# clock_gating_bad.sh   Gating check rejects bypassed clock gates
# ============================================================================

set -euo pipefail
layout=$1
work=$2
mkdir -p "$work"

DEF_IN=$layout DEF_OUT=$work/bad.def $CHECK_PNR_RUN checks/tests/bypass_gates.tcl > "$work/bypass.log" 2>&1

if DEF_IN="$work/bad.def" $CHECK_PNR_RUN checks/clock_gating.tcl > "$work/run.log" 2>&1; then
  echo "FAIL: the gating check passed a layout without working clock gates"
  exit 1
fi
grep '^RESULT' "$work/run.log"
grep -q '^RESULT gated flip-flops .*| FAIL$' "$work/run.log"
echo "PASS: the gating check rejects bypassed clock gates"
