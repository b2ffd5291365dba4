#!/usr/bin/env bash
# ============================================================================
# design_grade_bad.sh   Grade design check rejects a changed copy
# ============================================================================

set -uo pipefail

# Arguments: BASE GRADE PERIOD_PS WORK [DERIVATIVE BASE_PERIOD_PS]

base=$1
grade=$2
period=$3
work=$4
derivative=${5:-}
base_period=${6:-}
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
[ -n "$derivative" ] || { echo "PASS: the grade design check rejects a dropped bench run and a host clock of the other grade"; exit 0; }

# The four-lane derivative, and a copy of it that selects no lane count
size_check() {
  python3 checks/design_grade.py --base "$base" --grade "$1" --period-ps "$base_period" --defines BPE_LANES=4 \
    > "$work/$2.log" 2>&1
}
size_check "$derivative" derivative || { cat "$work/derivative.log"; fail "the check rejects $derivative"; }
python3 - "$derivative" "$work" <<'PYTHON' || fail "the changed copy was not written"
import json
import sys

derivative, work = sys.argv[1:]
design = json.load(open(derivative))
design.pop("defines")
json.dump(design, open(f"{work}/no_defines.json", "w"), indent=2)
PYTHON
if size_check "$work/no_defines.json" no_defines; then
  fail "the check passed a derivative that selects no lane count"
fi
grep -E '^(fault|RESULT)' "$work/no_defines.log"
grep -q "^fault: the grade's defines are \[\]" "$work/no_defines.log" || fail "the missing define was not named"
echo "PASS: the grade design check rejects a dropped bench run, a host clock of the other grade and a derivative without its define"
