#!/usr/bin/env bash
# ============================================================================
# host_bench_bad.sh   Host port bench rejects a gate enable without responses
# ============================================================================

set -euo pipefail

# Arguments: DESIGN_JSON REFERENCE WORK

design=$1
reference=$2
work=$3
rm -rf "$work"
mkdir -p "$work"

# The host port's gate enable loses its response term, so R and B keep the
# data of the transfer before.
sed -E '/assign gate_enable/,/;/s/ *\|\| *response_edge//' rtl/bpe_axil.sv > "$work/bpe_axil.sv"
if cmp -s rtl/bpe_axil.sv "$work/bpe_axil.sv"; then
  echo "FAIL: no response term found in the gate enable of rtl/bpe_axil.sv"
  exit 1
fi
diff rtl/bpe_axil.sv "$work/bpe_axil.sv" || true

if python3 tests/host/host_bench.py --design "$design" --reference "$reference" --work "$work/run" \
    --replace rtl/bpe_axil.sv="$work/bpe_axil.sv" > "$work/run.log" 2>&1; then
  cat "$work/run.log"
  echo "FAIL: the host port bench passed a gate enable without its response term"
  exit 1
fi
cat "$work/run.log"

# The gate check in the RTL must fire as well.
checks=$(grep -c 'gated register loads while its clock gate is closed' "$work/run/design/simulation.log" || true)
echo "gate check messages: $checks"
grep -m 1 'gated register loads while its clock gate is closed' "$work/run/design/simulation.log"
grep -q '| FAIL$' "$work/run.log"
echo "PASS: the host port bench rejects a gate enable without its response term"
