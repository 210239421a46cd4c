#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail

cd "$(dirname "$0")/.."
out=${RESET_SIM_DIR:-build/reset_sim}
mkdir -p "$out"
kit=$PDK_ROOT/sky130A/libs.ref

# Take the sources from design.json unless RTL_FILES names others
if [[ -n "${RTL_FILES:-}" ]]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
fi

# Write the file list
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY=#1"
  printf '%s\n' "${rtl[@]}"
  echo "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  echo "tb/reset_four_state_tb.sv"
} > "$out/files.f"
for file in "${rtl[@]}"; do
  [[ -f $file ]] || { echo "missing design file $file"; exit 1; }
done

# Run in four states
echo "simulating reset_four_state_tb from an unknown start (${#rtl[@]} design files)"
status=0
tools/simulate.sh reset_four_state_tb "$out/files.f" 1 "$@" > "$out/reset.log" 2>&1 || status=$?
grep -vi 'warning' "$out/reset.log" || true

# Pass only on a clean exit with the pass line
if [[ $status -ne 0 ]] || ! grep -q '^RESET FOUR-STATE PASS' "$out/reset.log" || grep -q 'RESET FOUR-STATE FAIL' "$out/reset.log"; then
  echo "reset simulation failed (exit $status), see $out/reset.log"
  exit 1
fi
echo "reset simulation passed"
