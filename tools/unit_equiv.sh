#!/bin/bash
# Intake equivalence with release 1.3 by eqcheck
set -euo pipefail

release=245f102
top=henc_intake
removed=smp_count

# eqcheck refuses links and inputs in its own folder: run in the real
# folder, with the inputs one folder below.
dir=$(realpath -m "$UNIT_EQUIV_DIR")
rm -rf "$dir"
mkdir -p "$dir/in"
for tool in gatesyn eqcheck git python3; do
  command -v "$tool" > /dev/null || { echo "unit equiv: FAIL, $tool not found"; exit 1; }
done

# Take release 1.3's intake from its commit, and the planted copy
echo "unit equiv: release 1.3's intake from commit $release against rtl/$top.sv"
git show "$release:rtl/$top.sv" > "$dir/release.orig.sv"
python3 formal/unit_change.py "$dir/release.orig.sv" "$dir/release.sv" --module henc_intake_v1_3 \
  --origin "$release:rtl/$top.sv"
python3 formal/unit_change.py "rtl/$top.sv" "$dir/changed.sv" --module "$top" --change bank-guard

# Synthesize release 1.4's intake and the planted copy, since eqcheck takes
# a netlist on the candidate's side
libs=()
for lib in $LIBS; do
  libs+=(--lib "$lib")
done
for name in current changed; do
  source_file=rtl/$top.sv
  [[ $name == changed ]] && source_file=$dir/changed.sv
  echo "unit equiv: synthesis of $source_file"
  gatesyn --top "$top" "${libs[@]}" --lef "$TECH_LEF" --threads "${THREADS:-4}" --same-polarity \
    --stages "$dir/in/${name}_stages" -o "$dir/in/${name}_net.v" "$source_file" > "$dir/${name}_synth.log" 2>&1 \
    || { echo "unit equiv: FAIL, synthesis of $source_file stopped, see $dir/${name}_synth.log"; exit 1; }
  python3 scripts/drop_ports.py "$dir/in/${name}_net.v" "$dir/in/${name}_net_cut.v" "$removed"
done

# Write the references: release 1.4's RTL, release 1.3's with all outputs
# and without smp_count
{
  gatesyn ref --top "$top" "${libs[@]}" -o "$dir/in/current_ref.v" "rtl/$top.sv" &&
  gatesyn ref --top henc_intake_v1_3 "${libs[@]}" -o "$dir/in/release_ref.v" "$dir/release.sv" &&
  gatesyn ref --top henc_intake_v1_3 "${libs[@]}" --remove-port "$removed" -o "$dir/in/release_cut_ref.v" \
    "$dir/release.sv"
} > "$dir/ref.log" 2>&1 || { echo "unit equiv: FAIL, a reference was not written, see $dir/ref.log"; exit 1; }
lib_list=$(for lib in $LIBS; do printf "'%s', " "$(realpath "$lib")"; done)

# Run one comparison from reset and check its exit and, for a difference,
# the output named
failed=0
compare() {
  local job=$1 golden=$2 golden_top=$3 candidate=$4 expect=$5 output=${6:-}
  local status=0 start seconds verdict
  cat > "$dir/$job.yaml" <<JOB
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/$candidate.v', 'in/$golden.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['clk']
threads: ${THREADS:-4}
budget_wall_s: 900
report_json: '$job.json'
log_file: '$job.log'
JOB
  echo "unit equiv: $job, $golden against $candidate, expecting exit $expect${output:+ at $output}"
  start=$(date +%s)
  (cd "$dir" && eqcheck --config "$job.yaml" > "$job.out" 2>&1) || status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -o 'Verdict: .*' "$dir/$job.out" | tail -n 1)
  echo "  ${verdict:-no verdict}"
  grep -o 'Found difference for PO: [^ ]*' "$dir/$job.out" | sed 's/^/  /' || true
  if [[ $status -ne $expect ]]; then
    echo "unit equiv: $job exit $status, expected $expect, $seconds s, see $dir/$job.out"
    failed=$((failed + 1))
  elif [[ -n "$output" ]] && ! grep -qE "Found difference for PO: ($output)( |$)" "$dir/$job.out"; then
    echo "unit equiv: $job exit $status, but not at $output, $seconds s, see $dir/$job.out"
    failed=$((failed + 1))
  else
    echo "unit equiv: $job exit $status as expected, $seconds s"
  fi
}

compare netlist current_ref "$top" current_net 0
compare release release_cut_ref henc_intake_v1_3 current_net_cut 0
compare release_count release_ref henc_intake_v1_3 current_net 1 'smp_count\[[0-9]*\]'
compare changed release_cut_ref henc_intake_v1_3 changed_net_cut 1 lit_ready

if [[ $failed -ne 0 ]]; then
  echo "unit equiv: FAIL, $failed comparisons not as expected"
  exit 1
fi
echo "unit equiv: PASS, release 1.4's intake equals release 1.3's from reset at every output but $removed"
