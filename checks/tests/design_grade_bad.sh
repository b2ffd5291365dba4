#!/usr/bin/env bash
# ============================================================================
# design_grade_bad.sh   Grade design check rejects a changed copy
# ============================================================================

set -uo pipefail

# Arguments: BASE GRADE PERIOD_PS WORK

base=$1
grade=$2
period=$3
work=$4
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL: $1"
  exit 1
}

check() {
  python3 checks/design_grade.py --base "$base" --grade "$1" --period-ps "$period" > "$work/$2.log" 2>&1
}

check "$grade" good || { cat "$work/good.log"; fail "the check rejects $grade"; }

# A copy with one bench run fewer, and one with the base grade's host clock
python3 - "$grade" "$work" <<'PYTHON' || fail "the changed copies were not written"
import json
import sys

grade, work = sys.argv[1:]
design = json.load(open(grade))
design["bench"]["plusargs"].pop()
json.dump(design, open(f"{work}/fewer_runs.json", "w"), indent=2)
design = json.load(open(grade))
design["clocks"][1]["period_ns"] = 1.7778
json.dump(design, open(f"{work}/host_period.json", "w"), indent=2)
PYTHON

if check "$work/fewer_runs.json" fewer_runs; then
  fail "the check passed a copy with a bench run dropped"
fi
grep -E '^(fault|RESULT)' "$work/fewer_runs.log"
grep -q '^fault: /bench/plusargs' "$work/fewer_runs.log" || fail "the dropped run was not named"

if check "$work/host_period.json" host_period; then
  fail "the check passed a host clock of the base grade"
fi
grep -E '^(fault|RESULT)' "$work/host_period.log"
grep -q '^fault: s_axil_aclk period_ns is 1.7778' "$work/host_period.log" || fail "the host period was not named"
echo "PASS: the grade design check rejects a dropped bench run and a host clock of the other grade"
