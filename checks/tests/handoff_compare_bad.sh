#!/usr/bin/env bash
# ============================================================================
# handoff_compare_bad.sh   View comparison rejects a changed checksum
# ============================================================================

set -euo pipefail
work=$1
mkdir -p "$work"

# The checksums of the present build pass, and the same list with one
# checksum changed must fail.
make -s --no-print-directory handoff-sums > "$work/good.sha256"
make -s --no-print-directory handoff-compare VIEW_SUMS="$work/good.sha256" > "$work/good.log" 2>&1
sed '1s/^\(.\)/\1\1/; 1s/^\(.\{64\}\)./\1/' "$work/good.sha256" > "$work/bad.sha256"
if make -s --no-print-directory handoff-compare VIEW_SUMS="$work/bad.sha256" > "$work/bad.log" 2>&1; then
  echo "FAIL: the view comparison passed a changed checksum"
  exit 1
fi
grep FAILED "$work/bad.log"
echo "PASS: the view comparison rejects a changed checksum"
