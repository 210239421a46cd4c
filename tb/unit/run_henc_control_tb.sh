#!/bin/sh
# Build and run the control block unit testbench in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/control/tb}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

mkdir -p "$build"
cd "$root"

echo "[run] building the testbench in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module henc_control_tb --Mdir "$build" -o henc_control_tb \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  rtl/henc_sync.sv rtl/henc_reset_sync.sv rtl/henc_sync_reset.sv rtl/henc_reset_gate.sv rtl/henc_clock_gate.sv \
  rtl/henc_control_counter.sv rtl/henc_regs.sv rtl/henc_ahb_slave.sv \
  rtl/henc_control.sv tb/unit/henc_control_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# Functional clocks at three seeds, then a slow bus clock, a slow core clock
# and both clocks at the scan shift rate
runs=${RUNS:-"1 2 3 4:+hclk_ns=50 5:+clk_ns=50 6:+clk_ns=50:+hclk_ns=50"}

status=0
for run in $runs; do
  seed=${run%%:*}
  args=$(echo "$run" | sed -e 's/^[0-9]*//' -e 's/:/ /g')
  log="$build/run$seed.log"
  echo "[run] seed $seed$args from a random start state"
  if "$build/henc_control_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 $args > "$log" 2>&1 \
    && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    grep -E "^\[tb\] [0-9]+ (transfers|waiting|STATUS)|^FIGURE" "$log"
    echo "[run] seed $seed passed"
  else
    grep -E "ERROR|FAIL" "$log" | head -20
    echo "[run] seed $seed FAILED, log in $log"
    status=1
  fi
done
exit $status
