#!/usr/bin/env bash
# Run tests of the top-level testbench in Poppy, in four states
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
# SRC_DIR names another copy of rtl/ and tb/ (default: this checkout),
# BENCH_MODEL another reference model and BENCH_OUT another build folder.
src=${SRC_DIR:-.}
build=${BENCH_OUT:-$root/build/bench/poppy}
period_ns=7.843
seed=1
selected=()
while [ $# -gt 0 ]; do
  case $1 in
    --seed) shift; seed=${1:?} ;;
    *) selected+=("$1") ;;
  esac
  shift
done
[ ${#selected[@]} -gt 0 ] || selected=(workload banks marker spawn config backpressure rst trst retire manchester wrap bits
  generation takes rst_async capture)

kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
models=(
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

cd "$root"
mkdir -p "$build"

# The file lists name paths from the top of a checkout, and the simulator
# takes them from the working folder, so each path is prefixed with the copy.
mapfile -t rtl_files < <(sed "s|^|$src/|" "$src/rtl/files.f")
[ ${#rtl_files[@]} -gt 0 ] || { echo "no sources in $src/rtl/files.f" >&2; exit 1; }
if [ -n "${BENCH_MODEL:-}" ]; then
  bench_files=("$BENCH_MODEL" "$src/tb/mdec_tb.sv")
else
  mapfile -t bench_files < <(sed "s|^|$src/|" "$src/tb/files.f")
  [ ${#bench_files[@]} -gt 0 ] || { echo "no sources in $src/tb/files.f" >&2; exit 1; }
fi

failed=0
for name in "${selected[@]}"; do
  log=$build/$name.log
  # The memory models carry timing checks that a zero-delay run trips on every write.
  status=0
  poppy sim --threads 2 --build-threads 2 -nospecify --cache "$build/cache" \
    --top mdec_tb "${rtl_files[@]}" "${bench_files[@]}" "${models[@]}" \
    +test=$name +seed=$seed +period_ns=$period_ns > "$log" 2>&1 || status=$?
  verdict=$(grep -v '^FIGURE' "$log" | grep -v '^$' | tail -1)
  # A failed assertion prints an ERROR line and sets the exit status, but
  # the run goes on to its verdict.
  if [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] && ! grep -q "BENCH FAIL\|^ERROR: " "$log"; then
    echo "$name pass"
  else
    echo "$name FAIL: $(grep -m1 'ERROR\|BENCH FAIL\|rror' "$log" || echo "$verdict")"
    failed=1
  fi
  grep '^FIGURE' "$log" || true
done
exit $failed
