#!/usr/bin/env bash
# Four-state simulation of a testbench
set -euo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: tools/simulate.sh TOP FILE_LIST SEED [PLUSARGS...]" >&2
  exit 2
fi
top=$1
list=$2
seed=$3
shift 3

# Compile and run at once; a failed $error or assertion exits 1
exec poppy sim -f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps "$@"
