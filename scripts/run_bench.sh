#!/usr/bin/env bash
# Top-level testbench runner
set -euo pipefail

cd "$(dirname "$0")/.."

# Core clock period of the grade under test: 12.5 ns (80 MHz) or 11.111 ns
period=${BENCH_PERIOD:-12.5}
out=${BENCH_OUT:-build/tb_${period}}

# Bench sources: tb/, or the patched copy of an ECO in BENCH_DIR
bench=${BENCH_DIR:-tb}
mkdir -p "$out/logs"

# Take the sources from design.json once it exists
kit=$PDK_ROOT/sky130A/libs.ref
if [[ -n "${RTL_FILES:-}" ]]; then
  read -r -a rtl <<< "$RTL_FILES"
elif [[ -f design.json ]]; then
  read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
else
  rtl=(rtl/*.sv)
fi
models=(
  "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
)

runs=(
  "+test=workload +seed=1"
  "+test=cases +seed=2"
  "+test=backpressure +seed=3 +header_race"
  "+test=short +seed=4"
  "+test=pages +seed=5"
  "+test=odd +seed=6"
  "+test=bus +seed=7"
  "+test=modes +seed=8"
  "+test=core_reset +seed=9"
  "+test=bus_reset +seed=10"
  "+test=both_reset +seed=11"
  "+test=random_start +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
)

# Build
echo "building the bench from $bench (${#rtl[@]} design files), core clock at $period ns"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#1 -j 4 \
  --top-module henc_tb -Mdir "$out/obj" -o henc_tb \
  "$bench/henc_tb_pkg.sv" "${rtl[@]}" "${models[@]}" "$bench/henc_tb.sv" tb/unit/canon_reach_check.sv > "$out/logs/build.log" 2>&1 || {
    grep -E '%Error' "$out/logs/build.log" | head -20
    echo "build failed, see $out/logs/build.log"
    exit 1
  }

# Run every test
failed=0
code_uses=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+test=//' -e 's/ .*//')
  if [[ $# -gt 0 && " $* " != *" $name "* ]]; then
    continue
  fi
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/henc_tb" $run +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')
  # Count the codes that the reach check in the canonical code unit took,
  # by the last power of ten that it reported
  reach=$({ grep '^canon reach: [0-9]* codes checked' "$log" || true; } | tail -n 1 | awk '{ print $3 }')
  code_uses=$((code_uses + ${reach:-0}))
  if [[ "$(grep -v '^- ' "$log" | tail -n 1)" == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
    printf '%-14s PASS %6.2f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf '%-14s FAIL %6.2f s  see %s\n' "$name" "$seconds" "$log"
    grep -E '^ERROR|REACH ERROR' "$log" | head -5
    failed=$((failed + 1))
  fi
done
echo "$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }') s for the runs"
echo "at least $code_uses codes checked against their full-width entries"
if [[ $failed -ne 0 ]]; then
  echo "$failed runs failed"
  exit 1
fi
if [[ $code_uses -eq 0 ]]; then
  echo "the code reach check reported no code taken"
  exit 1
fi
echo "every run passed"
