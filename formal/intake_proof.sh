#!/usr/bin/env bash
# Intake proof against release 1.3
set -euo pipefail

cd "$(dirname "$0")/.."
proof="intake proof"
out=${INTAKE_PROOF_DIR:-build/formal/intake}
source formal/proof_tasks.sh

# Release 1.3 is commit 245f102 (release run r115)
release=245f102

check_tools sby yosys yosys-abc z3 python3 git

# Gather the units and the job beside each other
rm -rf "$out"
mkdir -p "$out"
echo "$proof: release 1.3's intake from commit $release against rtl/henc_intake.sv"
release_copy "$release" rtl/henc_intake.sv henc_intake_v1_3 "$out/henc_intake_v1_3.sv"
cp rtl/henc_intake.sv formal/intake.sby formal/intake_miter.sv formal/intake_cover.sv "$out"/

# Plant a bank guard that loads one count too many, which holds a first beat
# one cycle longer
python3 formal/unit_change.py rtl/henc_intake.sv "$out/henc_intake_changed.sv" \
  --module henc_intake --change bank-guard

run_task intake.sby equal PASS
run_task intake.sby cover PASS
run_task intake.sby changed FAIL 'bank_guard_lag|lit_ready_same'
run_task intake.sby changed_outputs FAIL 'lit_ready_same'

finish "release 1.4's intake equals release 1.3's (commit $release) at every output from reset, smp_count outside reset"
