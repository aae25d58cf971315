#!/usr/bin/env bash
# Hand-worked cases of the reference model in Poppy: tools/poppy_model_cases.sh [MODEL [LOG]]
# SRC_DIR names another copy of tb/ and tests/ (default: this checkout). MODEL
# replaces its tb/mdec_model.sv, for a copy with a planted fault.
set -uo pipefail
cd "$(dirname "$0")/.."
src=${SRC_DIR:-.}
model=${1:-$src/tb/mdec_model.sv}
log=${2:-build/model_cases/cases.log}
mkdir -p "$(dirname "$log")"

# The cases run at time 0, so the simulator's own time limit cannot end a
# loop in the model; the wall clock does.
timeout 300 poppy sim --threads 2 --build-threads 2 --seed 1 --top mdec_model_test \
  "$model" "$src/tests/cases/mdec_model_test.sv" > "$log" 2>&1
status=$?

if [ $status -eq 0 ] && grep -q -x 'MODEL TEST PASS' "$log" && ! grep -q 'MISMATCH' "$log"; then
  echo "model cases pass"
  exit 0
fi
echo "model cases FAIL: exit $status, $(grep -c 'MISMATCH' "$log") mismatches, see $log"
grep 'MISMATCH' "$log" | head -20
grep -q 'MISMATCH' "$log" || tail -5 "$log"
exit 1
