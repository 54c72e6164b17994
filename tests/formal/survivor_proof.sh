#!/bin/bash
# Slot length survivor proof

set -uo pipefail
mode=${1:-proof}
sources=tests/formal
work=$(pwd)/build/formal

case $mode in
  proof) name=survivor-proof ;;
  fault) name=survivor-proof-fault ;;
  *)
    echo "usage: tests/formal/survivor_proof.sh [proof|fault]" >&2
    exit 2
    ;;
esac

fail() {
  echo "$name: FAILED: $*"
  exit 1
}

# check tools and inputs
for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in survivor.sby survivor_miter.sv sky130_fd_sc_hd__sdlclkp_1.v slot_length_mutation.v \
  ../../rtl/scb_slot_manager.v ../../rtl/scb_clock_gate.v; do
  [ -s $sources/$file ] || fail "$sources/$file is missing or empty"
done
mkdir -p $work

# Run one task of the SBY file into build/formal/TASK and set status,
# seconds and summary. SBY reads its files relative to the current folder,
# and stops a task itself after 300 s.
limit=${SURVIVOR_PROOF_TIMEOUT:-400}

run_task() {
  local task=$1
  local log=$work/$task.log
  echo "$name: running task $task, log in build/formal/$task.log"
  local start=$(date +%s)
  (cd $sources && timeout $limit sby -f -d $work/$task survivor.sby $task) > $log 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -E '\] (summary: |DONE )' $log | sed 's/^SBY [0-9:]* \[[^]]*\] //')
  echo "$summary" | sed "s/^/$name:   /"
  status=$(sed -nE 's/.*\] DONE \(([A-Z]+), rc=[0-9]+\)$/\1/p' $log)
  if [ $code -eq 124 ]; then
    status=KILLED
  elif [ -z "$status" ]; then
    tail -20 $log
    status="NONE (exit $code)"
  fi
  echo "$name: task $task ended with $status in $seconds s"
}

# Print the source lines of the assertions that failed in the last task.
failed_asserts() {
  echo "$summary" | sed -nE 's/.*failed assertion .* at survivor_miter\.sv:([0-9]+)\..*/\1/p' | sort -nu |
    while read -r line; do
      echo "survivor_miter.sv:$line: $(sed -n "${line}p" $sources/survivor_miter.sv | sed 's/^ *//')"
    done
}

# prove the survivor
if [ $mode = proof ]; then
  run_task proof
  case $status in
    PASS)
      echo "$summary" | grep -q 'successful proof by k-induction' || fail "no k-induction proof in the summary"
      [ $code -eq 0 ] || fail "SBY reported PASS but exited with $code"
      depth=$(sed -nE 's/^depth ([0-9]+)$/\1/p' $work/proof/config.sby)
      echo "$name: PASSED, the mutant is equivalent by k-induction at depth $depth ($seconds s)"
      exit 0
      ;;
    UNKNOWN) fail "undecided, the induction step failed at depth $(sed -nE 's/^depth ([0-9]+)$/\1/p' $work/proof/config.sby)" ;;
    FAIL) fail "counterexample from reset: $(failed_asserts | head -3 | tr '\n' ' ')" ;;
    TIMEOUT | KILLED) fail "time-out after $seconds s" ;;
    *) fail "tool error, status $status" ;;
  esac
fi

# The fault must fail the proof with a counterexample from reset, and the
# same fault must reach an output compare when the invariants are left out.
run_task fault
[ "$status" = FAIL ] || fail "the proof of the fault ended with $status, not with a counterexample"
echo "$summary" | grep -q 'counterexample trace \[basecase\]' || fail "no counterexample from reset for the fault"
[ -s $work/fault/engine_0/trace.vcd ] || fail "no trace in build/formal/fault/engine_0"
failed_asserts | sed "s/^/$name:   /"

run_task fault_outputs
[ "$status" = FAIL ] || fail "the output check of the fault ended with $status, not with a counterexample"
[ -s $work/fault_outputs/engine_0/trace.vcd ] || fail "no trace in build/formal/fault_outputs/engine_0"
outputs=$(failed_asserts)
echo "$outputs" | sed "s/^/$name:   /"
echo "$outputs" | grep -qE 'assert \(original_[a-z_]+ == mutant_[a-z_]+\);' || fail "no output compare among the failed assertions"
echo "$name: PASSED, the proof fails on the fault with a counterexample that reaches the outputs"
