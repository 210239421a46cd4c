#!/usr/bin/env bash
# Build and run the unit testbenches of the intake, buffer, sequencer and packer
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/stream/unit}
seed=${SEED:-1}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
benches=${*:-henc_intake_tb henc_buffer_tb henc_sequencer_tb henc_packer_tb}
failed=0

mkdir -p "$build"
for bench in $benches; do
  echo "unit: building $bench"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module "$bench" --Mdir "$build/$bench" -o "$bench" \
    "$root/tb/unit/$bench.sv" "$root"/rtl/henc_intake.sv "$root"/rtl/henc_buffer*.sv \
    "$root"/rtl/henc_sequencer.sv "$root"/rtl/henc_packer*.sv \
    "$root/rtl/henc_sram.sv" "$root/rtl/henc_clock_gate.sv" \
    "$sram" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/$bench.build.log" 2>&1 \
    || { echo "unit: $bench did not build, see $build/$bench.build.log"; failed=1; continue; }
  echo "unit: running $bench with seed $seed"
  "$build/$bench/$bench" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/$bench.log"
  if ! grep -q ": PASS" "$build/$bench.log"; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "unit: FAIL"
  exit 1
fi
echo "unit: PASS"
