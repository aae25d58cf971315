#!/bin/bash
# Continuous integration: every step runs, and the summary counts them.
# The layout chain and the source-only checks run side by side at fixed
# thread counts, and the checks of the routed design run side by side once
# the timing stage is done.
set -uo pipefail
cd "$(dirname "$0")/.."
layout_threads=${NUM_THREADS:-8}
check_threads=4
mkdir -p build/ci
rm -f build/ci/*.result

# One step: its log, its result line and its time
step() {
  local name=$1
  shift
  local start=$(date +%s)
  local result=FAIL
  if bash -c "$*" > "build/ci/$name.log" 2>&1; then
    result=PASS
  fi
  echo "$result $name ($(( $(date +%s) - start )) s): $*" > "build/ci/$name.result"
  [ "$result" = PASS ]
}

# Steps of one lane run in order, and a lane stops at its first failure,
# since each step needs the one before.
lane() {
  local entry
  for entry in "$@"; do
    step "${entry%%:*}" "${entry#*:}" || return 1
  done
}

sources() {
  lane "function:make function NUM_THREADS=$check_threads" &
  lane "unit:make unit unit-frame-hold-fails" \
    "model-cases:make model-cases model-cases-fails" \
    "bench-sim:make bench-sim bench-lost-fails bench-trst-fails" \
    "xcheck:make xcheck xcheck-fails" &
  lane "mutant-proofs:make -j 3 mutant-proofs mutant-proofs-fail" &
  wait
}

layout() {
  lane "place:make synth place NUM_THREADS=$layout_threads" \
    "check-floorplan:make check-floorplan check-floorplan-fails NUM_THREADS=$layout_threads" \
    "scan:make scan check-scan check-scan-fails NUM_THREADS=$layout_threads" \
    "route:make eco global-overflow-fails NUM_THREADS=$layout_threads" || return 1
  lane "routed-gate:make routed-gate routed-gate-fails" &
  lane "early:make early early-fails NUM_THREADS=$check_threads" &
  lane "equiv:make equiv equiv-fails NUM_THREADS=$check_threads" &
  lane "scan-flush:make scan-flush-final scan-flush-final-fails scan-flush-group-mux scan-flush-fails NUM_THREADS=$check_threads" \
    "shift-ir:make shift-ir shift-ir-fails supply-rails-fails NUM_THREADS=$check_threads" &
  lane "clock-checks:make check-scan-final shift-separation shift-separation-fails check-hold-buffers check-hold-buffers-fails" &
  lane "drc-extra:make drc-extra-grid drc-extra-fails" &
  wait
}

# Free space first: the build takes about 6 GB, and a full disk would stop
# the layout lane half-way. The check must also fail on a demand it can't meet.
scripts/free_space.sh build "${CI_MIN_FREE_GB:-12}" || exit 1
if scripts/free_space.sh build 1000000000 > build/ci/free_space_fails.log; then
  echo "free_space: passed a demand of 1,000,000,000 GB"
  exit 1
fi
grep -q '^free_space: FAIL' build/ci/free_space_fails.log || exit 1

start=$(date +%s)
sources &
layout &
wait

# Summary, in a fixed order; a step that never ran counts as failed.
names=(unit model-cases bench-sim function xcheck mutant-proofs place check-floorplan scan route routed-gate early equiv scan-flush shift-ir clock-checks drc-extra)
passed=0
failed=0
for name in "${names[@]}"; do
  if [ -f "build/ci/$name.result" ]; then
    line=$(cat "build/ci/$name.result")
  else
    line="FAIL $name: not run, an earlier step of its lane failed"
  fi
  echo "$line"
  case $line in
    PASS*) passed=$((passed + 1)) ;;
    *)
      failed=$((failed + 1))
      [ -f "build/ci/$name.log" ] && tail -25 "build/ci/$name.log"
      ;;
  esac
done
echo "$passed passed, $failed failed in $(( $(date +%s) - start )) s"
test "$failed" -eq 0
