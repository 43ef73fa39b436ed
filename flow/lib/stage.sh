#!/bin/bash
# Runs one flow stage unless its inputs hash the same as at its last good run.
# usage: stage.sh NAME OUTPUT COMMAND -- INPUT...
set -euo pipefail

name=$1
output=$2
command=$3
shift 3
[ "${1:-}" = "--" ] && shift

# One stage of a level at a time, even from two make runs
mkdir -p "$BUILD"
exec 9> "$BUILD/.stage.lock"
flock 9

# The hash covers the command, the settings that make passes and every input file
stamp=$output.inputs
hash=$( { printf '%s\n' "$command" "THREADS=$THREADS" "STAGING_DEPTH=$STAGING_DEPTH"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged, keeping $output"
  exit 0
fi

rm -f "$stamp"
log=$BUILD/logs/$name.log
mkdir -p "$(dirname "$log")"
echo "$name: running, log in $log"
start=$(date +%s)
if ! bash -c "$command" > "$log" 2>&1; then
  grep -E "^\[?(ERROR|Error)|^Error|ERROR:" "$log" | tail -5 || true
  echo "$name: FAILED after $(( $(date +%s) - start )) s, see $log"
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$name: FAILED, $output was not written"
  exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
echo "$name $(( $(date +%s) - start ))" >> "$BUILD/logs/times.txt"
