#!/usr/bin/env bash
# SRAM read data timing checks on the testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/sram_read}
kit=$PDK_ROOT/sky130A/libs.ref
cd "$root"

# Take the sources from design.json unless RTL_FILES names others
if [[ -n "${RTL_FILES:-}" ]]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
fi
for file in "${rtl[@]}"; do
  [[ -f $file ]] || { echo "sram_read: missing design file $file"; echo "sram_read: FAIL"; exit 1; }
done
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
mkdir -p "$build"

# Build the testbench as it stands, with the checks bound into the units
echo "sram_read: building the testbench with the read checks (${#rtl[@]} design files) in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#1 -j "${THREADS:-3}" \
    --top-module henc_tb -Mdir "$build/obj" -o henc_tb \
    tb/henc_tb_pkg.sv "${rtl[@]}" \
    "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    tb/henc_tb.sv tb/unit/sram_read_check.sv > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "sram_read: FAIL, the testbench did not build, see $build/build.log"
  exit 1
fi

# Run every testbench run
failed=0
: > "$build/checks.txt"
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+test=//' -e 's/ .*//')
  log=$build/$name.log
  status=0
  # shellcheck disable=SC2086
  "$build/obj/henc_tb" $run +period_ns=12.5 > "$log" 2>&1 || status=$?
  errors=$(grep -c '^SRAM READ ERROR' "$log" || true)
  verdict=passed
  if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "sram_read: $name FAIL, the run did not pass (exit $status), see $log"
    grep -E '^ERROR' "$log" | head -3 || true
    verdict=failed
  fi
  if [[ $errors -ne 0 ]]; then
    echo "sram_read: $name FAIL, read data taken in a cycle without a read:"
    grep '^SRAM READ ERROR' "$log" | head -5
    verdict=failed
  fi
  if [[ $verdict == passed ]]; then
    echo "sram_read: $name passed"
  else
    failed=1
  fi
  grep '^SRAM READ [a-z]' "$log" >> "$build/checks.txt" || true
done

# Sum each check over the runs; every check but the forbidden ones must see takes
python3 - "$build/checks.txt" "${#runs[@]}" <<'EOT' || failed=1
import sys

totals = {}
never = {}
lines = 0
for line in open(sys.argv[1]):
    _, _, name, takes, misses, scan_takes, forbidden = line.split()
    total = totals.setdefault(name, [0, 0, 0])
    total[0] += int(takes)
    total[1] += int(misses)
    total[2] += int(scan_takes)
    never[name] = forbidden == "1"
    lines += 1
runs = int(sys.argv[2])
if not totals or lines != len(totals) * runs:
    print(f"sram_read: FAIL, {lines} check lines read for {len(totals)} checks and {runs} runs")
    sys.exit(1)
bad = 0
print(f"{'check':30} {'takes':>8} {'misses':>7} {'in scan':>8}")
for name, (takes, misses, scan_takes) in totals.items():
    note = ""
    if misses:
        note = "  taken without a read"
        bad += 1
    elif takes == 0 and not never[name]:
        note = "  never reached"
        bad += 1
    print(f"{name:30} {takes:>8} {misses:>7} {scan_takes:>8}{note}")
sys.exit(1 if bad else 0)
EOT

if [[ $failed -ne 0 ]]; then
  echo "sram_read: FAIL"
  exit 1
fi
echo "sram_read: PASS, every read data take follows its read by the expected cycles"
