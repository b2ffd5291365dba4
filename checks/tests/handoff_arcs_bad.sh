#!/usr/bin/env bash
# ============================================================================
# handoff_arcs_bad.sh   Arc check rejects views without the derates
# ============================================================================

set -uo pipefail
handoff=$1
work=$2
rm -rf "$work"
mkdir -p "$work/bad"

fail() {
  echo "FAIL: $1"
  exit 1
}

# The timing models as the layout tool writes them, before the derates are
# put in, stand for views that leave them out.
for corner in SS TT FF; do
  cp "$handoff/logs/bpe_$corner.model.lib" "$work/bad/bpe_$corner.lib" || fail "no timing model for $corner in $handoff"
  [ -s "$handoff/arcs/flat_$corner.txt" ] || fail "no flat timing for $corner in $handoff/arcs (make handoff-arcs)"
done

if python3 checks/handoff_arcs.py --folder "$work/bad" --flat "$handoff/arcs" --corners SS TT FF > "$work/bad.log" 2>&1; then
  fail "the arc check passed views without the derates"
fi
grep '^RESULT' "$work/bad.log"
grep -q '^RESULT hand-off arcs .*clock_to_output.*| FAIL$' "$work/bad.log" || fail "no optimistic clock-to-output arc was named"

python3 checks/handoff_arcs.py --folder "$handoff" --flat "$handoff/arcs" --corners SS TT FF > "$work/good.log" 2>&1 \
  || fail "the arc check rejects the views as written"
echo "PASS: the arc check rejects views without the derates"
