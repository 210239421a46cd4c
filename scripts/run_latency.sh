#!/usr/bin/env bash
# Latency runs on the RTL and a gate-level netlist
set -euo pipefail

cd "$(dirname "$0")/.."
if [[ $# -ne 2 ]]; then
  echo "usage: scripts/run_latency.sh NETLIST OUT_DIR" >&2
  exit 2
fi
netlist=$1
out=$2
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$out"

[[ -f $netlist ]] || { echo "latency: no netlist $netlist"; exit 1; }
echo "latency: netlist $netlist ($(sha1sum < "$netlist" | cut -c1-12))"

# Bench sources: tb/, or the patched copy of an ECO in BENCH_DIR, and the
# core clock period
bench=${BENCH_DIR:-tb}
period=${BENCH_PERIOD:-12.5}

runs=(
  "workload +seed=1"
  "short +seed=4"
  "backpressure +seed=3 +header_race"
)

# Write one file list for the RTL and one for the netlist
write_list() {
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-nospecify"
  echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  echo "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  printf '%s\n' "$@"
  echo "$bench/henc_tb_pkg.sv"
  echo "$bench/henc_tb.sv"
}
# Take the RTL from DESIGN_JSON, the patched copy's description for an ECO
design=${DESIGN_JSON:-design.json}
read -r -a rtl <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")"
write_list "${rtl[@]}" > "$out/rtl.f"
write_list "$netlist" > "$out/netlist.f"

# Run each test on both views with the same seed
failed=0
for run in "${runs[@]}"; do
  name=${run%% *}
  seed=${run#*+seed=}
  seed=${seed%% *}
  for view in rtl netlist; do
    log="$out/$view.$name.log"
    # Drop the SRAM model's line for every access, which the netlist's macros print.
    set +e
    # shellcheck disable=SC2086
    tools/simulate.sh henc_tb "$out/$view.f" "$seed" +test=$run +period_ns=$period 2>&1 \
      | grep -v -e ' Reading ' -e ' Writing ' > "$log"
    status=${PIPESTATUS[0]}
    set -e
    if [[ $status -eq 0 ]] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      printf 'latency: %-12s %-7s PASS  %s\n' "$name" "$view" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    else
      printf 'latency: %-12s %-7s FAIL (exit %s), see %s\n' "$name" "$view" "$status" "$log"
      grep -E '^ERROR' "$log" | head -5 || true
      failed=1
    fi
  done

  # The netlist must keep the RTL's cycles: every block, figure and stall line alike
  if ! diff <(grep -E '^(block |FIGURE |backpressure: )' "$out/rtl.$name.log") \
            <(grep -E '^(block |FIGURE |backpressure: )' "$out/netlist.$name.log") > "$out/$name.diff"; then
    echo "latency: $name differs between the RTL and the netlist, see $out/$name.diff"
    failed=1
  elif ! grep -q '^block ' "$out/netlist.$name.log"; then
    echo "latency: $name checked no block"
    failed=1
  else
    echo "latency: $name gives the same blocks on the RTL and the netlist"
  fi
done

# Short blocks behind full ones
for view in rtl netlist; do
  if figures=$(python3 scripts/block_latency.py "$out/$view.short.log"); then
    printf 'latency: short by size %-7s %s\n' "$view" "$(tr '\n' ' ' <<< "$figures")"
  else
    echo "latency: short blocks of the $view not read"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "latency: FAIL"
  exit 1
fi
echo "latency: PASS"
