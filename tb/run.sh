#!/usr/bin/env bash
# ============================================================================
# run.sh   Build the bpe testbench and run its runs
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

lanes=""
only=""
seed=""
for argument in "$@"; do
  case "$argument" in
    LANES=*) lanes=${argument#LANES=} ;;
    test=*)  only=${argument#test=} ;;
    seed=*)  seed=${argument#seed=} ;;
    *) echo "unknown argument $argument" >&2; exit 2 ;;
  esac
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# design_value KEY...: one line for each element of the value at that path
design_value() {
  python3 - "$@" <<'PYTHON'
import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1:]:
    value = value[int(key)] if key.isdigit() else value[key]
print("\n".join(str(item) for item in (value if isinstance(value, list) else [value])))
PYTHON
}

mapfile -t rtl_files < <(design_value files)
mapfile -t bench_files < <(design_value bench files)
mapfile -t plusargs < <(design_value bench plusargs)
period_ns=$(design_value clocks 0 period_ns)

build=build/bench
if [ -n "$lanes" ]; then
  build=build/bench_lanes$lanes
fi
mkdir -p "$build"

# The LANES default is changed in a copy of the top, because the bench never
# overrides parameters.
if [ -n "$lanes" ]; then
  default="(parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)"
  sed -E "s/${default}[0-9]+/\1$lanes/" rtl/bpe.sv > "$build/bpe.sv"
  if ! grep -Eq "${default}$lanes\b" "$build/bpe.sv"; then
    echo "could not set LANES = $lanes in a copy of rtl/bpe.sv" >&2
    exit 1
  fi
  for index in "${!rtl_files[@]}"; do
    if [ "${rtl_files[$index]}" = rtl/bpe.sv ]; then
      rtl_files[$index]="$build/bpe.sv"
    fi
  done
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --top-module bpe_tb -o bench --Mdir "$build/obj" \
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
