#!/usr/bin/env bash
# Merge slot proof and miter
set -euo pipefail

cd "$(dirname "$0")/.."
out=${MERGE_PROOF_DIR:-build/formal/merge}
change=${MERGE_CHANGE:-slot-clock}
run=${MERGE_RUN:-2}
slot=${MERGE_SLOT:-1}

# Check the tools first, since a missing one must fail the proof
for tool in sby yosys yices-smt2 python3; do
  command -v "$tool" > /dev/null || { echo "merge proof: FAIL, $tool not found"; exit 1; }
done

# Gather the sources beside the job file
rm -rf "$out"
mkdir -p "$out"
cp rtl/henc_merge.sv rtl/henc_merge_node.sv rtl/henc_clock_gate.sv "$out"/
cp formal/merge.sby formal/*.v formal/*.sv "$out"/

# Make the changed copy and the wrong copy of the merge
python3 formal/merge_change.py rtl/henc_merge.sv "$out/henc_merge_changed.sv" \
  --change "$change" --run "$run" --slot "$slot"
python3 formal/merge_change.py rtl/henc_merge.sv "$out/henc_merge_wrong.sv" \
  --module henc_merge --change slot-enable --run 2 --slot 0
python3 formal/merge_change.py rtl/henc_merge.sv "$out/henc_merge_wrong_changed.sv" \
  --change slot-enable --run 2 --slot 0

# Run one task and compare its result with the expected one
failed=0
run_task() {
  local task=$1
  local expect=$2
  local start result seconds
  echo "merge proof: $task, expecting $expect"
  start=$(date +%s)
  (cd "$out" && sby -f merge.sby "$task" > "$task.log" 2>&1) || true
  seconds=$(( $(date +%s) - start ))
  result=$(sed -n 's/.*\] DONE (\([A-Z]*\).*/\1/p' "$out/$task.log" | tail -n 1)
  result=${result:-ERROR}
  grep -E '\] summary: (engine|successful|counterexample|  failed|cover|  reached)' "$out/$task.log" \
    | sed -e 's/^SBY [0-9:]* \[[a-z_]*\] summary: /  /'
  if [[ "$result" == "$expect" ]]; then
    echo "merge proof: $task $result as expected, $seconds s"
  else
    echo "merge proof: $task $result, expected $expect, $seconds s, see $out/$task.log"
    failed=$((failed + 1))
  fi
}

run_task slots PASS
run_task miter PASS
run_task cover PASS
run_task wrong_slots FAIL
run_task wrong_miter FAIL

if [[ $failed -ne 0 ]]; then
  echo "merge proof: FAIL, $failed tasks not as expected"
  exit 1
fi
echo "merge proof: PASS, $change at run $run, slot $slot changes no output of the merge"
