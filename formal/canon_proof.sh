#!/usr/bin/env bash
# Canonical code proof against release 1.3
set -euo pipefail

cd "$(dirname "$0")/.."
proof="canon proof"
out=${CANON_PROOF_DIR:-build/formal/canon}
source formal/proof_tasks.sh

# Release 1.3 is commit 245f102 (release run r115)
release=245f102

check_tools sby yosys yosys-abc z3 python3 git

# Gather the units and the job beside each other
rm -rf "$out"
mkdir -p "$out"
echo "$proof: release 1.3's canonical code unit from commit $release against rtl/henc_canon.sv"
release_copy "$release" rtl/henc_canon.sv henc_canon_v1_3 "$out/henc_canon_v1_3.sv"
cp rtl/henc_canon.sv formal/canon.sby formal/canon_miter.sv formal/canon_cover.sv "$out"/

# Plant a step of two symbols of one length that adds one, not two
python3 formal/unit_change.py rtl/henc_canon.sv "$out/henc_canon_changed.sv" \
  --module henc_canon --change double-step

run_task canon.sby equal PASS
run_task canon.sby cover PASS
run_task canon.sby changed FAIL 'entry_equal|field[01]_same'
run_task canon.sby changed_outputs FAIL 'field[01]_same'

finish "release 1.4's canonical code unit equals release 1.3's (commit $release) in every field taken outside a walk"
