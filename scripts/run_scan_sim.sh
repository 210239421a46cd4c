#!/usr/bin/env bash
# Scan shift simulation of the placed netlist
set -euo pipefail

cd "$(dirname "$0")/.."
out=${SCAN_SIM_DIR:-build/scan}
netlist=${SCAN_NETLIST:-build/henc/3_place.v}
chains=${SCAN_CHAINS:-build/henc/chains.tsv}
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$out"

# Copy the placed netlist and the chain report
for file in "$netlist" "$chains"; do
  [[ -f $file ]] || { echo "missing $file, run make place first"; exit 1; }
done
cp "$netlist" "$out/netlist.v"
cp "$chains" "$out/chains.tsv"
echo "netlist $netlist ($(sha1sum < "$out/netlist.v" | cut -c1-12)), chains $chains"

# Read the chain lengths, refusing any line that does not parse
plusargs=$(python3 - "$out/chains.tsv" <<'PY'
import sys
expected_clocks = ["clk"] * 8 + ["hclk"]
lines = open(sys.argv[1]).read().splitlines()
if not lines or lines[0].split("\t") != ["chain", "clock", "length", "first", "last"]:
    sys.exit("chain report: unexpected header")
rows = [line.split("\t") for line in lines[1:] if line.strip()]
if len(rows) != len(expected_clocks):
    sys.exit(f"chain report: {len(rows)} chains, expected {len(expected_clocks)}")
args = []
for index, row in enumerate(rows):
    if len(row) != 5 or row[0] != str(index) or not row[2].isdigit() or int(row[2]) < 1:
        sys.exit(f"chain report: cannot read row {index + 1}: {row}")
    if row[1] != expected_clocks[index]:
        sys.exit(f"chain report: chain {index} on {row[1]}, expected {expected_clocks[index]}")
    args.append(f"+length{index}={row[2]}")
print(" ".join(args))
PY
)
echo "lengths: $plusargs"

# Check that the spare flops sit on no chain
# Each has its clock, data, scan data and scan enable on a spare tie's low
# output and its output open, so the shift below cannot pass through one. A
# spare flop that an ECO used, listed in the table that USED_SPARES names,
# must drive its output instead and may take any input.
used=${USED_SPARES:-}
if [[ -n $used && ! -f $used ]]; then
  echo "missing used spares table $used"
  exit 1
fi
python3 - "$out/netlist.v" "$used" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
used = {}
if sys.argv[2]:
    lines = open(sys.argv[2]).read().splitlines()
    if not lines or lines[0].split("\t") != ["cell", "cluster", "master", "function"]:
        sys.exit(f"used spares: {sys.argv[2]} does not begin with the header cell, cluster, master, function")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            sys.exit(f"used spares: line {number} of {sys.argv[2]} does not parse")
        used[fields[0]] = fields[3].strip()
    print(f"used spares: {len(used)} rows in {sys.argv[2]}")
ties = re.findall(r"sky130_fd_sc_hd__conb_1\s+(spare_\S+)\s*\((.*?)\);", text, re.S)
low = {re.search(r"\.LO\(\s*(\S+?)\s*\)", body).group(1) for _, body in ties if ".LO(" in body}
flops = re.findall(r"(sky130_fd_sc_hd__s\w*df\w*)\s+(spare_\S+)\s*\((.*?)\);", text, re.S)
faults = []
taken = 0
for master, name, body in flops:
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    if name in used:
        if not (pins.get("Q") or pins.get("Q_N")):
            faults.append(f"{name} is listed as used but drives nothing")
        else:
            print(f"spare flops: {name} used, {used[name]}")
            taken += 1
        continue
    if pins.get("Q") or pins.get("Q_N"):
        faults.append(f"{name} drives {pins.get('Q') or pins.get('Q_N')}")
    for pin in ("CLK", "D", "SCD", "SCE"):
        if pins.get(pin) not in low:
            faults.append(f"{name}/{pin} on {pins.get(pin)}, not on a spare tie")
if faults:
    sys.exit("spare flops: " + "; ".join(faults[:10]))
if flops:
    print(f"spare flops: {len(flops) - taken} with every input on a spare tie and the output open, on no chain, "
          f"{taken} used")
else:
    print("spare flops: none in this netlist")
PY

# Write the file list
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-nospecify"
  echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  echo "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "$out/netlist.v"
  echo "tb/scan_shift_tb.sv"
} > "$out/files.f"

# Shift every chain in four states
echo "shifting nine chains at 50 ns with test_mode and scan_en high"
status=0
# shellcheck disable=SC2086
tools/simulate.sh scan_shift_tb "$out/files.f" 1 $plusargs > "$out/shift.log" 2>&1 || status=$?
grep -vi 'warning' "$out/shift.log" || true

# Pass only on a clean exit with the pass line
if [[ $status -ne 0 ]] || ! grep -q '^SCAN SHIFT PASS' "$out/shift.log" || grep -q 'SCAN SHIFT FAIL' "$out/shift.log"; then
  echo "scan shift simulation failed (exit $status), see $out/shift.log"
  exit 1
fi
echo "scan shift simulation passed"
