#!/usr/bin/env bash
# Merge node miter
set -euo pipefail

cd "$(dirname "$0")/.."
out=${MERGE_NODE_PROOF_DIR:-build/formal/merge_node}

# The job file names node 15 as the changed one
node=15

# Check the tools first, since a missing one must fail the proof
for tool in sby yosys yices-smt2 python3; do
  command -v "$tool" > /dev/null || { echo "merge node proof: FAIL, $tool not found"; exit 1; }
done

# Gather the sources beside the job file
rm -rf "$out"
mkdir -p "$out"
cp rtl/henc_merge.sv rtl/henc_merge_node.sv rtl/henc_clock_gate.sv "$out"/
cp formal/merge_node.sby formal/*.v formal/*.sv "$out"/

# Make the changed copy, whose node fires on after its end key, and the wrong
# copy, whose node 9 takes the larger of runs 2 and 3, the runs that the
# wrong task's search keeps leaves in
python3 formal/merge_change.py rtl/henc_merge.sv "$out/henc_merge_changed.sv" \
  --change node-fire --node "$node" --node-source rtl/henc_merge_node.sv
python3 formal/merge_change.py rtl/henc_merge.sv "$out/henc_merge_wrong_changed.sv" \
  --change node-order --node 9 --node-source rtl/henc_merge_node.sv

# Run one task and compare its result with the expected one
failed=0
run_task() {
  local task=$1
  local expect=$2
  local start result seconds
  echo "merge node proof: $task, expecting $expect"
  start=$(date +%s)
  (cd "$out" && sby -f merge_node.sby "$task" > "$task.log" 2>&1) || true
  seconds=$(( $(date +%s) - start ))
  result=$(sed -n 's/.*\] DONE (\([A-Z]*\).*/\1/p' "$out/$task.log" | tail -n 1)
  result=${result:-ERROR}
  grep -E '\] summary: (engine|successful|counterexample|  failed)' "$out/$task.log" \
    | sed -e 's/^SBY [0-9:]* \[[a-z_]*\] summary: /  /'
  if [[ "$result" == "$expect" ]]; then
    echo "merge node proof: $task $result as expected, $seconds s"
  else
    echo "merge node proof: $task $result, expected $expect, $seconds s, see $out/$task.log"
    failed=$((failed + 1))
  fi
}

run_task node_miter PASS
run_task wrong_node_miter FAIL

if [[ $failed -ne 0 ]]; then
  echo "merge node proof: FAIL, $failed tasks not as expected"
  exit 1
fi
echo "merge node proof: PASS, node $node firing on after its end key changes no output of the merge"
