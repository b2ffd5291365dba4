#!/usr/bin/env bash
# ============================================================================
# seq_loop_bad.sh   Loop bench check fails on the release 1.1 sequencer
# ============================================================================

set -euo pipefail

# Arguments: DESIGN WORK. The sequencer of commit 76501dd (release 1.1) has
# no held word, so its one-step loops read the program memory in every
# cycle and the bench ends with 13 read count errors.

design=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL: $1"
  exit 1
}

bench() {
  python3 checks/seq_loop.py --design "$1" --models "$CELL_MODELS" --bench tests/eco/seq_loop_tb.sv \
    --top bpe_seq_loop_tb --plusargs "+test=seq_loops" --period-ps "$CLK_PERIOD_PS" --work "$work/$2" \
    > "$work/$2.log" 2>&1
}

bench "$design" good || { grep -E '^(RESULT|fault)' "$work/good.log"; fail "the check rejects the current RTL"; }

git show 76501dd:rtl/bpe_seq.sv > "$work/bpe_seq.sv" || fail "no rtl/bpe_seq.sv in commit 76501dd"
python3 - "$design" "$work/bpe_seq.sv" "$work/design.json" <<'PYTHON'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
if "rtl/bpe_seq.sv" not in design["files"]:
    sys.exit("rtl/bpe_seq.sv is not in the design description")
design["files"] = [os.path.abspath(sys.argv[2]) if path == "rtl/bpe_seq.sv" else path for path in design["files"]]
json.dump(design, open(sys.argv[3], "w"), indent=1)
PYTHON

if bench "$work/design.json" bad; then
  fail "the check passed the release 1.1 sequencer"
fi
grep -E '^(RESULT|BENCH)' "$work/bad.log"
grep -q '^BENCH FAIL .*(13 errors)$' "$work/bad.log" || fail "the bench did not end with 13 errors"
[ "$(grep -c '^ERROR .*program memory reads, expected' "$work/bad.log")" -ge 12 ] || fail "the errors are not read counts"
grep -q '^RESULT one-step loop bench .*| FAIL$' "$work/bad.log" || fail "no failed result line"
echo "PASS: the loop bench check fails on the release 1.1 sequencer with 13 errors"
