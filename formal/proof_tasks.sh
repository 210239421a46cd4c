# Proof task runner, sourced by the unit proof scripts

failed=0

# Stop on a missing tool, since a missing one must fail the proof
check_tools() {
  local tool
  for tool in "$@"; do
    command -v "$tool" > /dev/null || { echo "$proof: FAIL, $tool not found"; exit 1; }
  done
}

# Take a unit from a release's commit under a module name of its own
release_copy() {
  local commit=$1 file=$2 module=$3 copy=$4
  if ! git cat-file -e "$commit:$file" 2> /dev/null; then
    echo "$proof: FAIL, $file of commit $commit is not in this repository"
    exit 1
  fi
  git show "$commit:$file" > "$copy.orig"
  python3 formal/unit_change.py "$copy.orig" "$copy" --module "$module" --origin "$commit:$file"
}

# Run one task and compare its result with the expected one
# A task that must fail has to fail on an assertion whose name matches the
# pattern given, so that an error or a failure elsewhere is not taken for it.
run_task() {
  local job=$1 task=$2 expect=$3 pattern=${4:-}
  local log="$out/$task.log"
  local start result seconds names
  echo "$proof: $task, expecting $expect${pattern:+ on $pattern}"
  start=$(date +%s)
  (cd "$out" && sby -f "$job" "$task" > "$task.log" 2>&1) || true
  seconds=$(( $(date +%s) - start ))
  result=$(sed -n 's/.*\] DONE (\([A-Z]*\).*/\1/p' "$log" | tail -n 1)
  result=${result:-ERROR}
  grep -E '\] summary: (engine|successful|counterexample|  failed|cover|  reached|unreached|  [a-z_]+\.)' "$log" \
    | sed -e 's/^SBY [0-9:]* \[[a-z0-9_]*\] summary: /  /' || true
  if [[ "$result" != "$expect" ]]; then
    echo "$proof: $task $result, expected $expect, $seconds s, see $log"
    failed=$((failed + 1))
    return
  fi
  if [[ -n "$pattern" ]]; then
    names=$(sed -n 's/.*\] summary:   failed assertion \([^ ]*\) at .*/\1/p' "$log")
    if ! grep -qE "\.\\\\?([a-z0-9_]+\[[0-9]+\]\.)?($pattern)$" <<< "$names"; then
      echo "$proof: $task $result, but not on $pattern (${names:-no assertion named}), $seconds s, see $log"
      failed=$((failed + 1))
      return
    fi
  fi
  echo "$proof: $task $result as expected, $seconds s"
}

# Close with the count of tasks that went otherwise
finish() {
  local claim=$1
  if [[ $failed -ne 0 ]]; then
    echo "$proof: FAIL, $failed tasks not as expected"
    exit 1
  fi
  echo "$proof: PASS, $claim"
}
