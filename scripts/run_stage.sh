#!/usr/bin/env bash
# ==============================================================================
# run_stage.sh: run a flow stage when its inputs' content changed
# ==============================================================================

# Usage: run_stage.sh STAMP INPUT... -- COMMAND...
# The stamp holds a digest of every input file's content and of the command.
# File dates play no part, so a checkout or a touch alone rebuilds nothing.
set -euo pipefail

stamp=$1
shift
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

digest=$(
    for input in "${inputs[@]}"; do
        printf '%s ' "$input"
        sha256sum < "$input"
    done
    printf '%s\n' "$*"
)
digest=$(printf '%s' "$digest" | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$stamp: inputs unchanged"
    exit 0
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
