#!/usr/bin/env bash
# ============================================================================
# clock_tree_bad.sh   Clock check rejects late host clock and slow edges
# ============================================================================

set -euo pipefail
layout=$1
spef=$2
work=$3
mkdir -p "$work"

# The mission constraints with a clock-path slew limit no buffer meets, and
# 200 ps of extra latency on the host clock
cat > "$work/bad.sdc" <<'SDC'
source constraints/bpe_func.sdc
set_max_transition -clock_path 1 [all_clocks]
set_clock_latency -source 200 [get_clocks s_axil_aclk]
SDC

if DEF_IN=$layout CHECK_SPEF=$spef CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=$work/bad.sdc \
    $CHECK_PNR_RUN checks/clock_tree.tcl > "$work/run.log" 2>&1; then
  echo "FAIL: the clock check passed a 1 ps slew limit and a late host clock"
  exit 1
fi
grep '^RESULT' "$work/run.log"
grep -q '^RESULT clock slew SS func .*| at most 1 ps | FAIL$' "$work/run.log"
grep -q '^RESULT clock offset SS .*| FAIL$' "$work/run.log"
echo "PASS: the clock check rejects slow clock edges and unbalanced clocks"
