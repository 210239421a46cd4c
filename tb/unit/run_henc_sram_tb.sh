#!/usr/bin/env bash
# SRAM wrapper unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/sram/unit}
wrapper=${WRAPPER_FILE:-$root/rtl/henc_sram.sv}
gate=${GATE_FILE:-$root/rtl/henc_clock_gate.sv}
read -r -a seeds <<< "${SEEDS:-1 2 3}"
threads=${THREADS:-2}
kit=$PDK_ROOT/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
sram=$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# Plant one fault in a copy of the wrapper or the clock gate: scan drops the
# scan term from both selects, clock feeds clk0 straight from clk, tied gives
# the unused read port the ungated clock, and gate inverts the gate cell's clock
if [[ -n ${BROKEN:-} ]]; then
  build=$build/broken_$BROKEN
  mkdir -p "$build"
  original=$wrapper
  faulty=$build/henc_sram.sv
  if [[ $BROKEN == gate ]]; then
    original=$gate
    faulty=$build/henc_clock_gate.sv
    gate=$faulty
  else
    wrapper=$faulty
  fi
  case $BROKEN in
    scan)  sed -e 's/assign select0 = p0_cs & ~scan_en;/assign select0 = p0_cs;/' \
               -e 's/assign select1 = p1_cs & ~scan_en & READ_PORT;/assign select1 = p1_cs \& READ_PORT;/' ;;
    clock) sed -e 's/\.clk0   (clk0),/.clk0   (clk),/' ;;
    tied)  sed -e 's/assign clk1 = 1.b0;/assign clk1 = clk;/' ;;
    gate)  sed -e 's/\.CLK  (clk),/.CLK  (~clk),/' ;;
    *)     echo "henc_sram: unknown fault $BROKEN"; exit 2 ;;
  esac < "$original" > "$faulty"
  if cmp -s "$original" "$faulty"; then
    echo "henc_sram: FAIL, the fault $BROKEN could not be planted in $faulty"
    exit 1
  fi
  echo "henc_sram: running on $faulty, which has one fault:"
  { diff "$original" "$faulty" || true; } | sed -n 's/^> */henc_sram:   /p'
fi

sources=("$root/tb/unit/henc_sram_tb.sv" "$wrapper" "$gate")
for file in "${sources[@]}" "$sram" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [[ -f $file ]] || { echo "henc_sram: missing $file"; echo "henc_sram: FAIL"; exit 1; }
done
rm -rf "$build/obj"
mkdir -p "$build"
echo "henc_sram: wrapper from $wrapper, clock gate from $gate, outputs in $build"

# Build without optimization, since the build takes longer than the runs
echo "henc_sram: building"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module henc_sram_tb --Mdir "$build/obj" -o henc_sram_tb \
    "${sources[@]}" "$sram" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "henc_sram: FAIL, the bench did not build, see $build/build.log"
  exit 1
fi

# Check a run by its exit code and its last line
status=0
check_run() {
  local name=$1
  local code=$2
  local log=$3
  grep "^henc_sram_tb: \(ERROR\|[0-9]\|clk0\)" "$log" | head -12 || true
  if [[ $code -ne 0 ]] || [[ "$(grep '^henc_sram_tb: ' "$log" | tail -1)" != "henc_sram_tb: PASS" ]]; then
    echo "henc_sram: $name failed (exit $code), see $log"
    status=1
  else
    echo "henc_sram: $name passed"
  fi
}

# Run from random start states
for seed in "${seeds[@]}"; do
  echo "henc_sram: seed $seed from a random start state"
  code=0
  "$build/obj/henc_sram_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    > "$build/seed$seed.log" 2>&1 || code=$?
  check_run "seed $seed" "$code" "$build/seed$seed.log"
done

# Run once in four states, where the macro's unknown read data stay unknown
echo "henc_sram: seed 1 in four states"
printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= "${sources[@]}" "$sram" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$build/four_state.f"
code=0
"$root/tools/simulate.sh" henc_sram_tb "$build/four_state.f" 1 +seed=1 > "$build/four_state.log" 2>&1 || code=$?
check_run "four-state run" "$code" "$build/four_state.log"

if [[ $status -ne 0 ]]; then
  echo "henc_sram: FAIL"
  exit 1
fi
echo "henc_sram: PASS"
