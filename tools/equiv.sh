#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

# The checker refuses links and inputs in its own folder: run in the real
# folder, with the inputs one folder below.
dir=$(realpath -m "$EQUIV_DIR")
rm -rf "$dir"
mkdir -p "$dir/in"

# Write the reference without the scan outputs
echo "equiv: writing the reference from the RTL"
parameters=()
for parameter in ${PARAMETERS:-}; do
  parameters+=(-G "$parameter")
done
libs=()
for lib in $LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top henc "${libs[@]}" --blackbox "$MACROS" --remove-port scan_out \
  --findings "$dir/in/findings.txt" -o "$dir/in/ref.v" "${parameters[@]}" $MACRO_MODELS $RTL_FILES
cp "$NETLIST" "$dir/in/net.v"
cp -r "$STAGES" "$dir/in/stages"
lib_list=$(for lib in $LIBS; do printf "'%s', " "$(realpath "$lib")"; done)

# Hold scan_en low and compare both clocks' registers
cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'henc'
verilog_design2_top: 'henc'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
JOB

echo "equiv: proving the netlist against the reference"
cd "$dir"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equiv: PASS, the netlist is equivalent to the RTL" ;;
  1) echo "equiv: FAIL, the netlist differs from the RTL" ;;
  2) echo "equiv: FAIL, no answer within the budget" ;;
  *) echo "equiv: FAIL, the check could not run (exit $status)" ;;
esac
exit $status
