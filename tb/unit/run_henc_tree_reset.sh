#!/usr/bin/env bash
# Tree reset unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tree/reset_unit}
tree=${TREE_FILE:-$root/rtl/henc_tree.sv}
read -r -a seeds <<< "${SEEDS:-1 2 3}"
threads=${THREADS:-2}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sources=("$root/tb/unit/henc_tree_reset_tb.sv" "$tree" "$root/rtl/henc_clock_gate.sv")

for file in "${sources[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [[ -f $file ]] || { echo "henc_tree_reset: missing $file"; echo "henc_tree_reset: FAIL"; exit 1; }
done
rm -rf "$build"
mkdir -p "$build"
echo "henc_tree_reset: tree from $tree, outputs in $build"

# Build in Verilator without optimization, since the build takes longer
# than the runs
echo "henc_tree_reset: building"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module henc_tree_reset_tb --Mdir "$build/obj" -o tree_reset_tb \
    "${sources[@]}" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "henc_tree_reset: FAIL, the bench did not build, see $build/build.log"
  exit 1
fi

# Check a run by its exit code and its last line
status=0
check_run() {
  local name=$1
  local code=$2
  local log=$3
  grep "^henc_tree_reset: \(block\|ERROR\|[0-9]\)" "$log" || true
  if [[ $code -ne 0 ]] || [[ "$(grep '^henc_tree_reset: ' "$log" | tail -1)" != "henc_tree_reset: PASS" ]]; then
    echo "henc_tree_reset: $name failed (exit $code), see $log"
    status=1
  else
    echo "henc_tree_reset: $name passed"
  fi
}

# Run from random start states
for seed in "${seeds[@]}"; do
  echo "henc_tree_reset: seed $seed from a random start state"
  code=0
  "$build/obj/tree_reset_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    > "$build/seed$seed.log" 2>&1 || code=$?
  check_run "seed $seed" "$code" "$build/seed$seed.log"
done

# Run once in four states, where a strobe that no reset reaches is unknown
echo "henc_tree_reset: seed 1 in four states"
printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= "${sources[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$build/four_state.f"
code=0
"$root/tools/simulate.sh" henc_tree_reset_tb "$build/four_state.f" 1 > "$build/four_state.log" 2>&1 || code=$?
check_run "four-state run" "$code" "$build/four_state.log"

if [[ $status -ne 0 ]]; then
  echo "henc_tree_reset: FAIL"
  exit 1
fi
echo "henc_tree_reset: PASS"
