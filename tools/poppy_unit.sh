#!/usr/bin/env bash
# Unit tests in Poppy, in four states: tools/poppy_unit.sh [NAME...] with NAME in map_bank engines top_smoke report_queue frame_decode
# SRC_DIR names another copy of rtl/ and tb/ (default: this checkout), UNIT_PLUSARGS
# adds plusargs to every run and UNIT_OUT sets the log folder.
set -uo pipefail
cd "$(dirname "$0")/.."
out=${UNIT_OUT:-build/unit/poppy}
mkdir -p "$out"
threads=${UNIT_THREADS:-2}
src=${SRC_DIR:-.}
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
cells=(-v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
srams=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

files_map_bank=($src/rtl/mdec_clock_gate.sv $src/rtl/mdec_map_bank.sv $src/rtl/mdec_sram_512x64.sv "${srams[@]}" "${cells[@]}")
files_engines=($src/rtl/mdec_clock_gate.sv $src/rtl/mdec_track_engine.sv $src/rtl/mdec_track_manager.sv $src/rtl/mdec_engine_bus.sv "${cells[@]}")
files_report_queue=($src/rtl/mdec_clock_gate.sv $src/rtl/mdec_report_queue.sv $src/rtl/mdec_sram_64x64.sv "${srams[@]}" "${cells[@]}")
# The file list names paths from the top of a checkout, so each is prefixed
# with the copy.
mapfile -t rtl_files < <(sed "s|^|$src/|" "$src/rtl/files.f")
[ ${#rtl_files[@]} -gt 0 ] || { echo "no sources in $src/rtl/files.f" >&2; exit 1; }
files_top_smoke=("${rtl_files[@]}" "${srams[@]}" "${cells[@]}")
files_frame_decode=($src/rtl/mdec_clock_gate.sv $src/rtl/mdec_frame_decode.sv $src/rtl/mdec_sram_64x64.sv "${srams[@]}" "${cells[@]}")

passed=0
failed=0
for test in ${@:-map_bank engines top_smoke report_queue frame_decode}; do
  files=files_$test[@]
  log=$out/$test.log
  poppy sim --threads "$threads" --build-threads "$threads" -nospecify --cache "$out/cache_$test" \
    +define+FUNCTIONAL --seed 1 --top mdec_${test}_tb $src/tb/unit/mdec_${test}_tb.sv "${!files}" ${UNIT_PLUSARGS:-} > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q -x -E 'BENCH PASS|[0-9]+ passed, 0 failed' "$log" \
     && ! grep -q -E 'FAIL|rror|Assertion failed' "$log"; then
    echo "PASS $test"
    passed=$((passed + 1))
  else
    echo "FAIL $test: exit $status, see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
