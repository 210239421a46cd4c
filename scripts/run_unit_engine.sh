#!/usr/bin/env bash
# Engine unit bench
set -euo pipefail

cd "$(dirname "$0")/.."
root=${UNIT_OUT:-build/engine/unit}
kit=$PDK_ROOT/sky130A/libs.ref
jobs=${THREADS:-4}
choice_limit=870

# The planned width first, then the ends and an odd and a short-run width;
# PRESORT_WIDTH picks a single one
read -r -a widths <<< "${PRESORT_WIDTH:-16 8 11 24 32}"

engine=(
  rtl/henc_sram.sv
  rtl/henc_clock_gate.sv
  rtl/henc_presence.sv
  rtl/henc_hist.sv
  rtl/henc_cache.sv
  rtl/henc_presort.sv
  rtl/henc_merge_node.sv
  rtl/henc_merge.sv
  rtl/henc_tree.sv
  rtl/henc_canon.sv
  rtl/henc_builder.sv
  rtl/henc_scorer.sv
  rtl/henc_expander.sv
  rtl/henc_header.sv
  rtl/henc_engine.sv
)

# Build and run the bench at one width. The function runs under ||, where
# set -e does not apply, so every step that can fail returns by hand.
status=0
run_width() {
  local width=$1
  local out=$root/w$width
  mkdir -p "$out"

  # Lint the engine alone
  echo "run_unit_engine: lint at PRESORT_WIDTH=$width"
  verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#1 tb/unit/engine_lint.vlt "${engine[@]}" \
    "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    --top-module henc_engine -GPRESORT_WIDTH="$width" || {
      echo "run_unit_engine: FAIL lint at PRESORT_WIDTH=$width"
      return 1
    }

  # Build the bench
  echo "run_unit_engine: building with PRESORT_WIDTH=$width"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY=#1 \
    --top-module henc_engine_tb -GPRESORT_WIDTH="$width" \
    --Mdir "$out/obj" -o engine_tb \
    "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
    "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "${engine[@]}" tb/unit/henc_engine_tb.sv tb/unit/canon_reach_check.sv > "$out/build.log" 2>&1 || {
      tail -30 "$out/build.log"
      echo "run_unit_engine: FAIL build at PRESORT_WIDTH=$width"
      return 1
    }

  # Run each stimulus and check it against the reference model
  local runs=(
    "synthetic:--seed 1:0:100"
    "synthetic_reset:--seed 4:10:90:+reset_at=5200"
    "synthetic_gaps:--seed 2:30:60"
    "synthetic_slow_header:--seed 3:50:10"
    "spans:--spans:0:100"
    "flat256:--case tests/cases/flat256.beats.hex:0:100"
    "workload:--case tests/cases/workload.beats.hex:0:100"
    "pages:--case tests/cases/pages.beats.hex:10:100"
    "deep_limit:--case tests/cases/deep_limit.beats.hex:0:100"
    "cached_lengths:--case tests/cases/cached_lengths.beats.hex:0:100"
    "lru_replace:--case tests/cases/lru_replace.beats.hex:0:100"
    "ties:--case tests/cases/ties.beats.hex:0:100"
    "neighbours:--case tests/cases/neighbours.beats.hex:0:100"
    "odd_half:--case tests/cases/odd_half.beats.hex:0:50"
    "patch_page:--case tests/cases/patch_page.beats.hex:0:100"
    "short_after_full:--case tests/cases/short_after_full.beats.hex:0:100"
    "mixed_mode3:--case tests/cases/mixed_mode3.beats.hex:0:100"
    "mixed_mode5:--case tests/cases/mixed_mode5.beats.hex:0:100"
    "stored_mode0:--case tests/cases/stored_mode0.beats.hex:0:100"
    "random_blocks:--case tests/cases/random_blocks.beats.hex:20:80"
    "mixed:--case tests/cases/mixed.beats.hex:0:100"
    "mixed_mode4:--case tests/cases/mixed_mode4.beats.hex:0:100"
    "mixed_mode6:--case tests/cases/mixed_mode6.beats.hex:5:90"
    "page_ignored:--case tests/cases/page_ignored.beats.hex:0:100"
    "skewed:--case tests/cases/skewed.beats.hex:0:100"
  )
  local run name source gap ready extra
  for run in "${runs[@]}"; do
    IFS=: read -r name source gap ready extra <<< "$run"
    echo "run_unit_engine: $name"
    # shellcheck disable=SC2086
    python3 tb/unit/engine_check.py stimulus $source --stimulus "$out/$name.hex" || return 1
    "$out/obj/engine_tb" +stimulus="$out/$name.hex" +result="$out/$name.txt" \
      +gap="$gap" +ready="$ready" ${extra:-} > "$out/$name.log" 2>&1 || true
    grep -E "FAIL|done" "$out/$name.log" || true
    # A read and a write of one address in the same cycle is a design fault
    if grep -q "WARNING" "$out/$name.log"; then
      grep -m3 "WARNING" "$out/$name.log"
      echo "run_unit_engine: FAIL memory read and write collide in $name"
      status=1
    fi
    # A code above its length, or one that its entry lost, stops the run
    if grep -q "CANON REACH ERROR" "$out/$name.log"; then
      grep -m3 "CANON REACH ERROR" "$out/$name.log"
      echo "run_unit_engine: FAIL code reach in $name"
      status=1
    fi
    if ! grep "^canon reach:" "$out/$name.log" | tail -n 1; then
      echo "run_unit_engine: FAIL no code reach check reported in $name"
      status=1
    fi
    # shellcheck disable=SC2086
    if ! python3 tb/unit/engine_check.py check $source --stimulus "$out/$name.hex" --result "$out/$name.txt" \
        --choice-limit "$choice_limit" > "$out/$name.check" 2>&1; then
      status=1
    fi
    tail -2 "$out/$name.check"
  done

  # Show that the checker rejects a result with one header bit flipped
  echo "run_unit_engine: checker on a corrupted result"
  python3 - "$out/synthetic.txt" "$out/corrupted.txt" <<'EOT'
import sys
lines = open(sys.argv[1]).read().splitlines()
for n, line in enumerate(lines):
    parts = line.split()
    if parts[:2] == ["HDR", "0"]:
        parts[3] = f"{int(parts[3], 16) ^ 4:08x}"
        lines[n] = " ".join(parts)
        break
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOT
  [[ -s "$out/corrupted.txt" ]] || return 1
  if python3 tb/unit/engine_check.py check --seed 1 --stimulus "$out/synthetic.hex" --result "$out/corrupted.txt" \
      > "$out/corrupted.check" 2>&1; then
    echo "run_unit_engine: FAIL the checker passed a corrupted header"
    status=1
  else
    echo "run_unit_engine: rejected as expected: $(grep -m1 -o 'header differs.*' "$out/corrupted.check")"
  fi

  # Show that the checker rejects a choice later than a tighter limit
  echo "run_unit_engine: checker with a choice limit of 700 cycles"
  if python3 tb/unit/engine_check.py check --case tests/cases/flat256.beats.hex --stimulus "$out/flat256.hex" \
      --result "$out/flat256.txt" --choice-limit 700 > "$out/late.check" 2>&1; then
    echo "run_unit_engine: FAIL the checker passed a choice over its limit"
    status=1
  else
    echo "run_unit_engine: rejected as expected: $(grep -m1 -o 'choice after [0-9]* cycles, limit [0-9]*' "$out/late.check")"
  fi
}

for width in "${widths[@]}"; do
  run_width "$width" || status=1
done

if [[ $status -ne 0 ]]; then
  echo "run_unit_engine: FAIL"
  exit 1
fi
echo "run_unit_engine: PASS at PRESORT_WIDTH ${widths[*]}"
