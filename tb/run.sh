#!/usr/bin/env bash
# ============================================================================
# run.sh   Build the bpe testbench and run its runs
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=design.json
only=""
seed=""
for argument in "$@"; do
  case "$argument" in
    design=*) design=${argument#design=} ;;
    test=*)  only=${argument#test=} ;;
    seed=*)  seed=${argument#seed=} ;;
    *) echo "unknown argument $argument" >&2; exit 2 ;;
  esac
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# design_value KEY...: one line for each element of the value at that path
# in the design description, none for a missing key
design_value() {
  python3 - "$design" "$@" <<'PYTHON'
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[int(key)] if key.isdigit() else value.get(key, [])
for item in value if isinstance(value, list) else [value]:
    print(item)
PYTHON
}

mapfile -t rtl_files < <(design_value files)
mapfile -t bench_files < <(design_value bench files)
mapfile -t plusargs < <(design_value bench plusargs)
period_ns=$(design_value clocks 0 period_ns)

mapfile -t defines < <(design_value defines)

# Each design description builds in its own folder: design.json in
# build/bench, design_l4.json in build/bench_l4.
build=build/bench
stem=$(basename "$design" .json)
if [ "$stem" != design ]; then
  build=build/bench_${stem#design_}
fi
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --top-module bpe_tb -o bench --Mdir "$build/obj" "${defines[@]/#/+define+}" \
  -CFLAGS -O1 \
  tb/models/*.sv "${rtl_files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1 || {
    grep -m 20 -E "%Error" "$build/build.log" || tail -n 20 "$build/build.log"
    echo "0 passed, 1 failed (the bench does not build; see $build/build.log)"
    exit 1
  }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

passed=0
failed=0
for run in "${plusargs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  if [ -n "$only" ] && [ "$name" != "test=$only" ] && [[ "$name" != "test=$only,"* ]]; then
    continue
  fi
  arguments=($run)
  if [ -n "$seed" ]; then
    arguments+=("+seed=$seed")
  fi
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  status=0
  "$build/obj/bench" +verilator+seed+1 "${arguments[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(sed -n '/^- .*Verilog \$finish/q; p' "$log" | grep -v -E '^FIGURE |^$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|%Fatal" "$log"; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf '%-28s %s %6.1f s  %s\n' "$name" "$result" "$seconds" "$(grep -m 1 -E '^FIGURE |BENCH FAIL' "$log" || true)"
done

if [ $((passed + failed)) -eq 0 ]; then
  echo "no run named test=$only" >&2
  exit 2
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
