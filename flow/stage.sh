#!/bin/bash
# Flow stage runner

set -euo pipefail

# Take NAME OUTPUT INPUT... -- COMMAND...
stage=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# Skip the command when the inputs' names and contents match the last run
digest=$(for file in "${inputs[@]}"; do
  echo "$file"
  sha256sum < "$file"
done | sha256sum | cut -d' ' -f1)
stamp="$output.inputs"
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$stage: inputs unchanged, keeping $output"
  exit 0
fi

# Run the stage and record its time
logs=build/flow/logs
mkdir -p "$logs" "$(dirname "$output")"
rm -f "$stamp" "$output"
echo "$stage: running, log in $logs/$stage.log"
start=$(date +%s)
"$@" > "$logs/$stage.log" 2>&1 || {
  tail -n 30 "$logs/$stage.log"
  echo "$stage: FAILED"
  exit 1
}
seconds=$(( $(date +%s) - start ))
# A command that ends without writing its output has not built the stage
if [ ! -s "$output" ]; then
  echo "$stage: FAILED, the command wrote no $output"
  exit 1
fi
echo "$digest" > "$stamp"
echo "$stage $seconds" >> "$logs/times.txt"
echo "$stage: finished in $seconds s"
