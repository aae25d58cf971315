#!/bin/bash
# Unit tests in Verilator: scripts/run_unit.sh [NAME...] with NAME in map_bank engines top_smoke
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/unit
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
threads=${UNIT_THREADS:-2}
kit_config=$out/kit.vlt
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > "$kit_config"
sram_models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

files_map_bank="rtl/mdec_map_bank.sv rtl/mdec_sram_512x64.sv $sram_models"
files_engines="tb/models/sg13g2_slgcp_1.sv rtl/mdec_clock_gate.sv rtl/mdec_track_engine.sv rtl/mdec_track_manager.sv rtl/mdec_engine_bus.sv"
files_top_smoke="tb/models/sg13g2_slgcp_1.sv $(grep -v mdec_clock_gate rtl/files.f | sed 's,#.*,,') rtl/mdec_clock_gate.sv $sram_models $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

passed=0
failed=0
for name in "${@:-map_bank engines top_smoke}"; do
  for test in $name; do
    files_var=files_$test
    obj=$out/$test
    rm -rf "$obj"
    if ! verilator --binary --timing -j "$threads" --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
         -DFUNCTIONAL --x-initial unique --x-assign unique --top-module mdec_${test}_tb -Mdir "$obj" \
         "$kit_config" tb/unit/mdec_${test}_tb.sv ${!files_var} > "$obj.build.log" 2>&1; then
      echo "FAIL $test: does not build, see $obj.build.log"
      failed=$((failed + 1))
      continue
    fi
    if "$obj/Vmdec_${test}_tb" +verilator+rand+reset+2 > "$obj.log" 2>&1 && ! grep -q -E "FAIL|%Error|Assertion failed" "$obj.log"; then
      echo "PASS $test"
      passed=$((passed + 1))
    else
      echo "FAIL $test: see $obj.log"
      tail -5 "$obj.log"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
