#!/bin/bash
# Run a report that must fail

# Take NAME PATTERN COMMAND... and pass only when COMMAND exits non-zero and
# its failure message, from the FAILED line to the end of the log, matches
# PATTERN. The log goes to build/checks/faults/NAME.log.
set -uo pipefail
name=$1
pattern=$2
shift 2
log=build/checks/faults/$name.log
mkdir -p "$(dirname "$log")"

echo "$name: running, log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'report: |REPORT ' "$log"
message=$(sed -n '/FAILED: /,$p' "$log")
echo "$message" | sed -n '2,11p'

# check the exit status, then the reason
if [ $status -eq 0 ]; then
  echo "$name: FAIL, the report passed on a bad input (exit 0, $seconds s)"
  exit 1
fi
if ! echo "$message" | grep -qE -- "$pattern"; then
  echo "$name: FAIL, exit $status in $seconds s without a failure message matching '$pattern'"
  exit 1
fi
echo "$name: PASS, the report failed as it must (exit $status, $seconds s)"
