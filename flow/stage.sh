#!/usr/bin/env bash
# stage.sh NAME OUTPUT 'VARIABLES' INPUT... -- COMMAND...
# Runs COMMAND only when the content of its inputs, the named variables or the command itself changed since its
# last success, or when OUTPUT is missing.
set -euo pipefail

name=$1 output=$2 variables=$3
shift 3
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift
[ $# -gt 0 ] || { echo "stage $name: no command" >&2; exit 2; }

stamps=$BUILD_DIR/stamps
logs=$BUILD_DIR/logs
mkdir -p "$stamps" "$logs"

digest=$(
    for file in "${inputs[@]}"; do
        [ -f "$file" ] || { echo "stage $name: missing input $file" >&2; exit 1; }
        printf '%s %s\n' "$(sha256sum <"$file" | cut -d' ' -f1)" "$file"
    done
    for variable in $variables; do
        printf '%s=%s\n' "$variable" "${!variable-}"
    done
    printf '%s\n' "$*"
)
digest=$(printf '%s' "$digest" | sha256sum | cut -d' ' -f1)

if [ -e "$output" ] && [ "$(cat "$stamps/$name" 2>/dev/null)" = "$digest" ]; then
    echo "stage $name: up to date"
    exit 0
fi

rm -f "$stamps/$name"
echo "stage $name: running, log in $logs/$name.log"
start=$(date +%s)
if ! "$@" >"$logs/$name.log" 2>&1; then
    tail -20 "$logs/$name.log" >&2
    echo "stage $name: failed after $(( $(date +%s) - start )) s" >&2
    exit 1
fi
[ -e "$output" ] || { echo "stage $name: $output was not written" >&2; exit 1; }
echo "$digest" >"$stamps/$name"
echo "stage $name: done in $(( $(date +%s) - start )) s"
