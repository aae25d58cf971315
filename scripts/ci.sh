#!/bin/bash
# Continuous integration: every step runs, and the summary counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${NUM_THREADS:-8}
mkdir -p build/ci
steps=(
  "unit:scripts/run_unit.sh"
  "bench-sim:make bench-sim"
  "function:make function NUM_THREADS=$threads"
  "place:make place NUM_THREADS=$threads"
  "check-floorplan:make check-floorplan check-floorplan-fails NUM_THREADS=$threads"
  "early:make early NUM_THREADS=$threads"
  "scan:make scan check-scan check-scan-fails NUM_THREADS=$threads"
  "route:make route eco NUM_THREADS=$threads"
  "clock-checks:make shift-separation shift-separation-fails check-hold-buffers check-hold-buffers-fails NUM_THREADS=$threads"
  "equiv:make equiv equiv-fails NUM_THREADS=$threads"
  "scan-flush:make scan-flush-final scan-flush-fails NUM_THREADS=$threads"
  "shift-ir:make shift-ir shift-ir-fails NUM_THREADS=$threads"
  "xcheck:make xcheck xcheck-fails"
)
passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%:*}
  command=${step#*:}
  start=$(date +%s)
  if bash -c "$command" > "build/ci/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "$result $name ($(( $(date +%s) - start )) s): $command"
  if [ "$result" = FAIL ]; then
    tail -25 "build/ci/$name.log"
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
