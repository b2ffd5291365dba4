#!/usr/bin/env bash
# ============================================================================
# stage.sh   Run a flow stage when its inputs change
# ============================================================================

set -euo pipefail

# Arguments: STAMP OUTPUT INPUT... -- COMMAND...

stamp=$1
output=$2
shift 2

inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

# An input is a file, or a setting written as =NAME=VALUE.
hash=$(
    for input in "${inputs[@]}"; do
        echo "== $input"
        case "$input" in
            =*) ;;
            *)  cat "$input" ;;
        esac
    done | sha256sum | cut -d' ' -f1
)

name=$(basename "$stamp" .stamp)
if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: inputs unchanged"
    exit 0
fi

rm -f "$stamp"
echo "$name: running"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
