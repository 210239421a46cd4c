#!/usr/bin/env bash
# Walk index proof and mutant 106 of the canonical code unit
set -euo pipefail

cd "$(dirname "$0")/.."
proof="canon index proof"
out=${CANON_INDEX_PROOF_DIR:-build/formal/canon_index}
source formal/proof_tasks.sh

check_tools sby yosys z3 python3

# Gather the unit, the mutant and the broken copies beside the job
rm -rf "$out"
mkdir -p "$out"
cp rtl/henc_canon.sv formal/canon_index.sby formal/canon_index.sv formal/canon_mutant_miter.sv "$out"/
python3 formal/unit_change.py rtl/henc_canon.sv "$out/henc_canon_mutant.sv" \
  --module henc_canon_mutant --change entry3-busy

# Break the invariant by a reset that leaves the walk index at 3
python3 formal/unit_change.py rtl/henc_canon.sv "$out/henc_canon_broken.sv" \
  --module henc_canon --change index-reset
python3 formal/unit_change.py rtl/henc_canon.sv "$out/henc_canon_broken_mutant.sv" \
  --module henc_canon_mutant --change entry3-busy --change index-reset

run_task canon_index.sby index PASS
run_task canon_index.sby mutant PASS
run_task canon_index.sby broken_index FAIL 'outside_walk'
run_task canon_index.sby broken_mutant FAIL 'field[01]_same'

finish "init_index is never 3 outside the walk, and mutant 106 changes no field"
