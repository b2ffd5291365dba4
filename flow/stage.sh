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

name=$(basename "$stamp" .stamp)

# Under make -n this line still runs, because it holds the make command.
# The stage is then only reported, and neither run nor stamped.
make_flags=${MAKEFLAGS:-}
make_flags=${make_flags%% *}
dry_run=0
case "${make_flags#-}" in
    -*)  ;;
    *n*) dry_run=1 ;;
esac

if [ $dry_run -eq 1 ]; then
    for input in "${inputs[@]}"; do
        case "$input" in
            =*) ;;
            *)  if [ ! -e "$input" ]; then
                    echo "$name: would run, $input is missing: $*"
                    exit 0
                fi ;;
        esac
    done
fi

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

if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: inputs unchanged"
    exit 0
fi

if [ $dry_run -eq 1 ]; then
    echo "$name: would run: $*"
    exit 0
fi

rm -f "$stamp"
echo "$name: running"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
