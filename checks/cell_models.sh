#!/usr/bin/env bash
# ============================================================================
# cell_models.sh   Simulation models of every threshold flavour
# ============================================================================

set -euo pipefail

# Arguments: KIT_MODEL_DIR PROJECT_MODEL_DIR OUTPUT_DIR

kit=$1
project=$2
output=$3
mkdir -p "$output"

# The kit ships models of the RVT cells only. The LVT and SLVT cells behave
# alike, so their models are copies under the other names. The primitives
# stay defined once because the model files guard them.
list=$output/files.f
: > "$list"
for source in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v; do
  name=$(basename "$source")
  cp "$source" "$output/$name"
  echo "$output/$name" >> "$list"
  for vt in L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$source" > "$output/${vt}_$name"
    echo "$output/${vt}_$name" >> "$list"
  done
done

# Memories: the project's own models, which fix the kit's written-data
# merge and stand in for its empty program memory stub
for model in "$project"/fakeram*.sv; do
  echo "$(cd "$(dirname "$model")" && pwd)/$(basename "$model")" >> "$list"
done
