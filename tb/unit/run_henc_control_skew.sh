#!/bin/sh
# Build and run the control block bench for a skewed bus reset in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/control/skew}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

mkdir -p "$build"
cd "$root"

# Copy the register file with the acknowledge flop's reset 40 ps late
# On silicon the link reset reaches the request synchronizer and the
# acknowledge flop at different instants. The copy gives the acknowledge flop
# the later arrival, which zero-delay RTL cannot show by itself.
python3 tb/unit/delay_ack_reset.py rtl/henc_regs.sv "$build/henc_regs.sv" --delay 40ps

echo "[run] building the bench in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module henc_control_skew_tb --Mdir "$build" -o henc_control_skew_tb \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  rtl/henc_sync.sv rtl/henc_reset_sync.sv rtl/henc_sync_reset.sv rtl/henc_reset_gate.sv rtl/henc_clock_gate.sv \
  rtl/henc_control_counter.sv "$build/henc_regs.sv" rtl/henc_ahb_slave.sv \
  rtl/henc_control.sv tb/unit/henc_control_skew_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# Run from a random start state
log="$build/run.log"
echo "[run] hresetn falling 500, 30, 20 and 10 ps before a clk edge"
status=0
"$build/henc_control_skew_tb" +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1 || status=$?
grep -E "^\[tb\]|^BENCH" "$log" || true
if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
  echo "[run] PASS: the counters and MODE held through every bus reset"
else
  echo "[run] FAIL: a bus reset changed the counters or MODE, log in $log"
  exit 1
fi
