#!/usr/bin/env bash
# ============================================================================
# handoff_views_bad.sh   View read-back rejects damaged views
# ============================================================================

set -uo pipefail
layout=$1
work=$2
python=${PYTHON_EXE:-python3}
timer="sta -exit -no_init -threads 4"
reader="openroad -exit -no_init -threads 4"
rm -rf "$work"
mkdir -p "$work/good/logs" "$work/bad"

fail() {
  echo "FAIL: $1"
  exit 1
}

# Views of the layout beside the DEF, as the hand-off writes them
for view in abstract timing; do
  HANDOFF_VIEW=$view HANDOFF_CORNER=TT ODB_IN="${layout%.def}.odb" HANDOFF_DIR="$work/good" \
    $CHECK_PNR_RUN flow/handoff.tcl > "$work/good/logs/$view.log" 2>&1 || fail "the $view views were not written"
done
python3 flow/handoff_derate.py --sdc constraints/clocks.sdc --input "$work/good/logs/bpe_TT.model.lib" \
  --output "$work/good/bpe_TT.lib" || fail "the derates were not put into the TT view"
cp "${layout%.def}.v" "$work/good/bpe.v" || fail "no netlist beside $layout"

read_views() {
  local folder=$1 name=$2 view=$3 tool=$4
  HANDOFF_DIR="$folder" READBACK_DIR="$folder/readback" READBACK_VIEW=$view READBACK_CORNER=TT \
    $tool checks/handoff_views.tcl > "$work/$name.log" 2>&1
}

read_views "$work/good" good_timing timing "$timer" || fail "the read-back rejects good timing views"
read_views "$work/good" good_lef abstract "$reader" || fail "the read-back rejects a good abstract"

# Parasitics cut in half and one Liberty pin renamed
cp "$work/good/bpe.v" "$work/good/bpe.lef" "$work/bad/"
size=$(stat -c %s "$work/good/bpe_TT.spef")
head -c $((size / 2)) "$work/good/bpe_TT.spef" > "$work/bad/bpe_TT.spef"
sed 's/pin("irq")/pin("irq_n")/' "$work/good/bpe_TT.lib" > "$work/bad/bpe_TT.lib"
if read_views "$work/bad" bad_timing timing "$timer"; then
  fail "the read-back passed a cut SPEF and a renamed Liberty pin"
fi
grep '^RESULT' "$work/bad_timing.log"
grep -q '^RESULT view bpe_TT.spef .*| FAIL$' "$work/bad_timing.log" || fail "the cut SPEF was not found"
grep -q '^fault: bpe_TT.lib: pin irq ' "$work/bad_timing.log" || fail "the renamed pin was not found"

# Mission-mode constraints of the 888.9 ps grade, read back as those of the
# 833.3 ps grade
CLK_PERIOD_PS=888.9 HANDOFF_VIEW=constraints HANDOFF_CORNER=TT HANDOFF_MODE=func HANDOFF_SDC="$work/good/bpe_func.sdc" \
  ODB_IN="${layout%.def}.odb" HANDOFF_DIR="$work/good" $CHECK_PNR_RUN flow/handoff.tcl > "$work/good/logs/constraints.log" 2>&1 \
  || fail "the constraints view was not written"
cp "$work/good/bpe_func.sdc" "$work/bad/bpe_g12_func.sdc"
read_sdc_view() {
  local folder=$1 name=$2 period=$3 transition=$4
  HANDOFF_DIR="$folder" READBACK_DIR="$folder/readback" READBACK_VIEW=constraints READBACK_CORNER=TT READBACK_MODE=func \
    READBACK_SDC=$name READBACK_PERIOD_PS=$period READBACK_TRANSITION_PS=$transition \
    $timer checks/handoff_views.tcl > "$work/sdc_$name.log" 2>&1
}
read_sdc_view "$work/good" bpe_func.sdc 888.9 220 || fail "the read-back rejects good constraints"
if read_sdc_view "$work/bad" bpe_g12_func.sdc 833.3 208; then
  fail "the read-back passed constraints of the other grade"
fi
grep '^RESULT' "$work/sdc_bpe_g12_func.sdc.log"
grep -q '^fault: bpe_g12_func.sdc: clk period is not the grade.s 833.3 ps' "$work/sdc_bpe_g12_func.sdc.log" \
  || fail "the period of the other grade was not found"
grep -q '^fault: bpe_g12_func.sdc: data transition limit 220.* not the grade.s 208' "$work/sdc_bpe_g12_func.sdc.log" \
  || fail "the transition limit of the other grade was not found"

# The layout tool's whole-layer abstract, which has no overlap polygon
cp "$work/good/logs/bpe_whole.lef" "$work/bad/bpe.lef"
if read_views "$work/bad" bad_lef abstract "$reader"; then
  fail "the read-back passed an abstract without its overlap polygon"
fi
grep '^RESULT' "$work/bad_lef.log"

# A GDS with one M4 box in the L and one in the notch
"$python" - "$layout" "$work" <<'EOF' || fail "the test GDS were not written"
import sys

import klayout.db as db

sys.path.insert(0, "checks")
from abstract import die_outline

layout_def, work = sys.argv[1:]
box = db.DPolygon([db.DPoint(x, y) for x, y in die_outline(layout_def)]).bbox()
for name, share in (("good", 0.25), ("bad", 0.75)):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("bpe")
    x, y = box.left + share * box.width(), box.bottom + share * box.height()
    top.shapes(layout.layer(40, 0)).insert(db.DBox(x, y, x + 1.0, y + 1.0))
    layout.write(f"{work}/{name}/bpe.gds")
EOF
for name in good bad; do
  "$python" checks/handoff_gds.py --gds "$work/$name/bpe.gds" --def "$layout" \
    --layers "$PLATFORM_DIR/KLayout/asap7.lyp" > "$work/${name}_gds.log" 2>&1
  echo "$name GDS: exit $?"
done
grep -q '| PASS$' "$work/good_gds.log" || fail "the read-back rejects a GDS with a box in the L"
grep -q '^fault: 40/0 in bpe' "$work/bad_gds.log" || fail "the read-back passed a box in the notch"
grep '^RESULT' "$work/bad_gds.log"

echo "PASS: the read-back rejects a cut SPEF, a renamed pin, other-grade constraints, an abstract without overlap and a GDS shape in the notch"
