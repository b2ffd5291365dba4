#!/usr/bin/env bash
# ============================================================================
# vt_mix_bad.sh   SLVT check rejects a layout of SLVT cells only
# ============================================================================

set -euo pipefail
layout=$1
work=$2
mkdir -p "$work"

sed -E 's/^(    - \S+ \S+_ASAP7_75t_)(R|L) /\1SL /' "$layout" > "$work/bad.def"

if DEF_IN="$work/bad.def" $CHECK_PNR_RUN checks/vt_mix.tcl > "$work/run.log" 2>&1; then
  echo "FAIL: the SLVT check passed a layout of SLVT cells"
  exit 1
fi
grep '^RESULT' "$work/run.log"
grep -q '^RESULT SLVT share .*| FAIL$' "$work/run.log"
echo "PASS: the SLVT check rejects a layout of SLVT cells"
