#!/bin/sh
# Build and run the control block bench for a bus reset at a core read's edge in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/control/tear}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Take the bus slave from SLAVE_SOURCE to run the bench on another revision of it
slave=${SLAVE_SOURCE:-$root/rtl/henc_ahb_slave.sv}
if [ ! -f "$slave" ]; then
  echo "[run] FAIL: no bus slave source at $slave"
  exit 1
fi
slave=$(cd "$(dirname "$slave")" && pwd)/$(basename "$slave")

mkdir -p "$build"
cd "$root"

# Copy the slave with the read decode 80 ps late to the request toggle
# On silicon the falling reset level reaches each flop behind the decode at
# its own instant. The copy gives the toggle the later arrival, which
# zero-delay RTL cannot show by itself.
delay_ps=80
python3 tb/unit/delay_request_toggle.py "$slave" "$build/henc_ahb_slave.sv" --delay ${delay_ps}ps \
  || { echo "[run] FAIL: no late decode copy of $slave"; exit 1; }

echo "[run] building the bench with $slave in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module henc_control_tear_tb --Mdir "$build" -o henc_control_tear_tb \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  rtl/henc_sync.sv rtl/henc_reset_sync.sv rtl/henc_sync_reset.sv rtl/henc_reset_gate.sv rtl/henc_clock_gate.sv \
  rtl/henc_control_counter.sv rtl/henc_regs.sv "$build/henc_ahb_slave.sv" \
  rtl/henc_control.sv tb/unit/henc_control_tear_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# Run from a random start state, passing on any plusargs given
log="$build/run.log"
echo "[run] hresetn falling 100, 60, 40, 20 and 5 ps before the edge that takes a LITERALS read $*"
status=0
"$build/henc_control_tear_tb" +verilator+seed+1 +verilator+rand+reset+2 +toggle_delay_ps=$delay_ps "$@" \
  > "$log" 2>&1 || status=$?
grep -E "^\[tb\]|^BENCH" "$log" || true
if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
  echo "[run] PASS: no late request toggle repeated a CLEAR or wrote MODE, and the counters and MODE held"
else
  echo "[run] FAIL: a bus reset at a core read's edge changed the counters or MODE, log in $log"
  exit 1
fi
