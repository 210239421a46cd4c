#!/usr/bin/env bash
# Presort comparison with release 1.0.1
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/presort_compare}
blocks=${BLOCKS:-40}
seed=${SEED:-1}
threads=${THREADS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
presort=$root/rtl/henc_presort.sv
read -r -a widths <<< "${PRESORT_WIDTH:-$(seq -s ' ' 8 32)}"

# Plant one fault in a copy of the presort: the last list entry takes the
# entry one back instead of two back when both new keys sort ahead of it
if [[ ${BROKEN:-0} == 1 ]]; then
  build=$build/broken
  mkdir -p "$build"
  presort=$build/henc_presort.sv
  sed -e 's/localparam int TWO_BACK = (i > 1) ? i - 2 : 0;/localparam int TWO_BACK = (i == WIDTH - 1) ? i - 1 : (i > 1) ? i - 2 : 0;/' \
    "$root/rtl/henc_presort.sv" > "$presort"
  if cmp -s "$root/rtl/henc_presort.sv" "$presort"; then
    echo "presort_compare: FAIL, the fault could not be planted in $presort"
    exit 1
  fi
  echo "presort_compare: running on $presort, which has one fault:"
  { diff "$root/rtl/henc_presort.sv" "$presort" || true; } | sed -n 's/^> */presort_compare:   /p'
fi

# Build and run the bench at one width. The function runs in the background
# and leaves its verdict in a status file.
run_width() {
  local width=$1
  local out=$build/w$width

  rm -rf "$out"
  mkdir -p "$out"
  echo "fail" > "$out/status"

  # Turn off optimization, because the build takes far longer than the run,
  # and stop on the width check of either presort, which is only a warning
  # under -Wno-fatal
  if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR \
      --x-assign unique --x-initial unique --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module henc_presort_compare_tb -GPRESORT_WIDTH="$width" --Mdir "$out/obj" -o compare_tb \
      "$root/tb/unit/henc_presort_compare_tb.sv" "$root/tb/unit/henc_presort_v1_0_1.sv" \
      "$presort" "$root/rtl/henc_clock_gate.sv" \
      -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1; then
    echo "presort_compare: width $width did not build, see $out/build.log"
    return 1
  fi

  if ! "$out/obj/compare_tb" +blocks="$blocks" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
      > "$out/run.log" 2>&1; then
    echo "presort_compare: width $width stopped with an error, see $out/run.log"
    return 1
  fi
  if grep -q "ERROR\|FAIL" "$out/run.log" || ! grep -q "^presort_compare: PASS$" "$out/run.log"; then
    grep -m 3 "ERROR" "$out/run.log" || true
    grep "^presort_compare: width" "$out/run.log" || true
    echo "presort_compare: width $width FAILED, see $out/run.log"
    return 1
  fi
  grep "^presort_compare: width" "$out/run.log"
  echo "pass" > "$out/status"
}

# Run the widths, at most one build a thread
mkdir -p "$build"
echo "presort_compare: widths ${widths[*]}, $blocks blocks each, seed $seed, $threads at a time, outputs in $build"
for width in "${widths[@]}"; do
  while (( $(jobs -rp | wc -l) >= threads )); do
    wait -n || true
  done
  echo "presort_compare: building width $width"
  run_width "$width" &
done
wait || true

# Collect the verdicts
failed=()
for width in "${widths[@]}"; do
  if [[ "$(cat "$build/w$width/status" 2>/dev/null)" != "pass" ]]; then
    failed+=("$width")
  fi
done

if [[ ${#failed[@]} -ne 0 ]]; then
  echo "presort_compare: FAIL at PRESORT_WIDTH ${failed[*]}"
  exit 1
fi
echo "presort_compare: PASS at PRESORT_WIDTH ${widths[*]}"
