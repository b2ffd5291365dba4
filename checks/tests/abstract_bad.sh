#!/usr/bin/env bash
# ============================================================================
# abstract_bad.sh   Abstract check rejects shapes over the notch
# ============================================================================

set -euo pipefail
layout=$1
work=$2
mkdir -p "$work/logs"
python=${PYTHON_EXE:-python3}

# The abstract of the layout beside the DEF, as the hand-off writes it
HANDOFF_VIEW=abstract ODB_IN="${layout%.def}.odb" HANDOFF_DIR="$work" $CHECK_PNR_RUN flow/handoff.tcl \
  > "$work/abstract.log" 2>&1

check() {
  "$python" checks/abstract.py --lef "$1" --def "$layout" > "$2" 2>&1
}

if ! check "$work/bpe.lef" "$work/good.log"; then
  cat "$work/good.log"
  echo "FAIL: the abstract check rejects the hand-off abstract"
  exit 1
fi

# One M4 obstruction moved to the middle of the notch as a 1 um square
"$python" - "$work/bpe.lef" "$work/moved.lef" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
obs = text.index("\n  OBS\n")
m4 = text.index("    LAYER M4 ;\n", obs)
rects = list(re.finditer(r"      RECT [^;]*;\n", text[m4:].split("    LAYER", 2)[1]))
last = rects[-1]
start = m4 + len("    LAYER") + last.start()
x, y = 0.75 * width, 0.75 * height
moved = f"      RECT {x - 0.5:.3f} {y - 0.5:.3f} {x + 0.5:.3f} {y + 0.5:.3f} ;\n"
open(sys.argv[2], "w").write(text[:start] + moved + text[start + len(last.group(0)):])
EOF
if check "$work/moved.lef" "$work/moved.log"; then
  echo "FAIL: the abstract check passed an M4 shape in the notch"
  exit 1
fi
grep '^RESULT abstract shapes' "$work/moved.log"
grep -q '^fault: M4.OBS .* in the notch$' "$work/moved.log"

# The layout tool's whole-layer form, without the overlap polygon
if check "$work/logs/bpe_whole.lef" "$work/whole.log"; then
  echo "FAIL: the abstract check passed obstructions over the whole box"
  exit 1
fi
grep '^RESULT abstract' "$work/whole.log"
grep -q '^RESULT abstract overlap polygon | missing |' "$work/whole.log"

# An overlap polygon of the bounding box
read -r width height < <(sed -nE 's/^ *SIZE (\S+) BY (\S+) ;$/\1 \2/p' "$work/bpe.lef")
sed -E "s/^( +POLYGON ).*\$/\\10 0 0 $height $width $height $width 0 ;/" "$work/bpe.lef" > "$work/box_overlap.lef"
if check "$work/box_overlap.lef" "$work/box_overlap.log"; then
  echo "FAIL: the abstract check passed an overlap polygon of the bounding box"
  exit 1
fi
grep -q '^RESULT abstract overlap polygon | differs from the L' "$work/box_overlap.log"

echo "PASS: the abstract check rejects shapes in the notch, the whole-box form and a wrong overlap polygon"
