#!/usr/bin/env bash
# ============================================================================
# floorplan_check_bad.sh   Floorplan check rejects a cell in the notch
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/bpe}
stage=${CHECK_DB:-scan_stitch}
good=$build/db/$stage.def
bad=$build/tests/notch_cell.def
log=$build/tests/notch_cell.log
mkdir -p "$build/tests"

# One standard cell moved into the notch
python3 - "$good" "$bad" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
corners = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(\d+)\s+(\d+)\s*\)", text.split("DIEAREA", 1)[1].split(";", 1)[0])]
width = max(x for x, _ in corners)
height = max(y for _, y in corners)
line = re.search(r"^    - (\S+) (?!TAPCELL|fakeram)\S+ \+ PLACED \( \d+ \d+ \) (\w+) ;$", text, re.M)
moved = line.group(0).replace(re.search(r"\( \d+ \d+ \)", line.group(0)).group(0), f"( {3 * width // 4} {3 * height // 4} )")
open(target, "w").write(text.replace(line.group(0), moved, 1))
print(f"moved {line.group(1)} to {3 * width // 4} {3 * height // 4}")
PYTHON

if make --no-print-directory floorplan-check BUILD="$build" CHECK_DEF="$bad" > "$log" 2>&1; then
    echo "FAIL: the floorplan check passed a cell in the notch"
    exit 1
fi

failures=$(grep -c '^FAIL' "$log" || true)
if ! grep -q '^FAIL  no cells in notch' "$log" || [ "$failures" -ne 1 ]; then
    echo "FAIL: the floorplan check failed for another reason"
    grep '^FAIL' "$log"
    exit 1
fi

grep '^FAIL' "$log"
echo "PASS: the floorplan check rejects a cell in the notch"
