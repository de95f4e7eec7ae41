#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_step.sh    Runs an ECO stage when its inputs' content changed
# -----------------------------------------------------------------------------
# Usage: eco_step.sh STAMP INPUT... -- COMMAND...
# The stamp holds a digest of the inputs' content and of the command, so a
# fresh checkout with new file dates does not redo a stage, and an edit does.
set -euo pipefail

stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
[ "${1:-}" = "--" ] || { echo "eco_step: FAIL no command for $stamp" >&2; exit 2; }
shift

digest=$(
    {
        printf '%s\n' "$*"
        for input in "${inputs[@]}"; do
            [ -e "$input" ] || { echo "eco_step: FAIL missing input $input" >&2; exit 2; }
            printf '%s ' "$input"
            sha256sum < "$input"
        done
    } | sha256sum | cut -d' ' -f1
)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "eco_step: $(basename "$stamp" .stamp) is up to date"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
echo "$digest" > "$stamp"
echo "eco_step: $(basename "$stamp" .stamp) took $(( $(date +%s) - start )) s"
