#!/usr/bin/env bash
# SRAM access count on the testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/sram_access}
run=${RUN:-+test=workload +seed=1}
kit=$PDK_ROOT/sky130A/libs.ref
cd "$root"

# Take the sources from design.json unless RTL_FILES names others
if [[ -n "${RTL_FILES:-}" ]]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
fi
for file in "${rtl[@]}"; do
  [[ -f $file ]] || { echo "sram_access: missing design file $file"; echo "sram_access: FAIL"; exit 1; }
done
mkdir -p "$build"

# Build the testbench as it stands, with the count bound into every wrapper
echo "sram_access: building the testbench with the access count (${#rtl[@]} design files) in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#1 -j "${THREADS:-3}" \
    --top-module henc_tb -Mdir "$build/obj" -o henc_tb \
    tb/henc_tb_pkg.sv "${rtl[@]}" \
    "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    tb/henc_tb.sv tb/unit/sram_access_count.sv > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "sram_access: FAIL, the testbench did not build, see $build/build.log"
  exit 1
fi

# Run the testbench
echo "sram_access: running $run"
status=0
# shellcheck disable=SC2086
"$build/obj/henc_tb" $run +period_ns=12.5 > "$build/run.log" 2>&1 || status=$?
if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS$' "$build/run.log" || grep -q 'BENCH FAIL' "$build/run.log"; then
  grep -E '^ERROR' "$build/run.log" | head -5 || true
  echo "sram_access: FAIL, the run did not pass (exit $status), see $build/run.log"
  exit 1
fi
grep -E '^FIGURE' "$build/run.log" | sed 's/^/sram_access: /'

# Print the table
python3 - "$build/run.log" <<'EOT'
import re
import sys

rows = []
for line in open(sys.argv[1]):
    match = re.match(r"ACCESS (\S+)\.u_access_count port(\d) (\d+) (\d+) (\d+) (\d+)$", line.strip())
    if match:
        path, port, cycles, reads, writes, edges = match.groups()
        rows.append((path.split(".", 2)[2], int(port), int(cycles), int(reads), int(writes), int(edges)))
if len(rows) != 20:
    print(f"sram_access: FAIL, {len(rows)} port lines read, 20 expected")
    sys.exit(1)

# Judge each port's clock: gated, free-running or held low
failed = 0
used_cycles = 0
used_accesses = 0
print(f"{'instance':42} {'port':>4} {'reads':>7} {'writes':>7} {'share':>6} {'clock edges':>11}  clock")
for path, port, cycles, reads, writes, edges in sorted(rows):
    accesses = reads + writes
    if edges == 0 and accesses == 0:
        clock = "held low"
    elif edges == accesses:
        clock = "gated"
    elif edges == cycles:
        clock = "free-running"
    else:
        clock = "WRONG"
        failed += 1
    if clock != "held low":
        used_cycles += cycles
        used_accesses += accesses
    share = f"{100.0 * accesses / cycles:5.1f}%"
    print(f"{path:42} {port:>4} {reads:>7} {writes:>7} {share:>6} {edges:>11}  {clock}")
cycles = rows[0][2]
used_ports = used_cycles // cycles if cycles else 0
print(f"sram_access: {cycles} core cycles, {used_ports} ports in use, "
      f"{used_accesses} of {used_cycles} port-cycles accessed ({100.0 * used_accesses / used_cycles:.1f}%)")
if failed:
    print(f"sram_access: FAIL, {failed} ports have clock edges that are neither the accesses nor every cycle")
    sys.exit(1)
print("sram_access: PASS")
EOT
