#!/bin/bash
# Equivalence of a layout netlist with the RTL, by eqcheck against a gatesyn reference.
# usage: tools/equiv.sh NETLIST WORK_DIR THREADS
# EQUIV_FILELIST and EQUIV_HINTS name another RTL list and its synthesis hints.
# eqcheck refuses inputs reached through a symbolic link or lying in its working
# folder, so WORK_DIR is resolved and the inputs go one folder below it.
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
threads=${3:-4}
root=$(pwd)
file_list=${EQUIV_FILELIST:-rtl/files.f}
hints=$(realpath -m "${EQUIV_HINTS:-build/synth/stages}")
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib")

rm -rf "$work"
mkdir -p "$work/in" "$work/out"
cp "$netlist" "$work/in/net.v"

# Reference from the RTL, assertions left out as in synthesis
gatesyn ref --top perdido_mdec --lib "${libs[0]}" --lib "${libs[1]}" --lib "${libs[2]}" --ignore-assertions \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(sed -e 's,#.*,,' "$file_list") \
  > "$work/out/ref.log" 2>&1

# Several clocks, so glitches on clocks and resets are not judged here.
# Scan is compared in functional mode, with scan_en held low.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'perdido_mdec'
verilog_design2_top: 'perdido_mdec'
liberty_files: ['${libs[0]}', '${libs[1]}', '${libs[2]}']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'test_tck']
control_rule: off
constants: {scan_en: 0}
hints: ['$hints']
report_json: out/report.json
log_file: out/eqcheck.log
threads: $threads
budget_wall_s: 1500
JOB

cd "$work"
status=0
eqcheck --config job.yaml > out/run.txt 2>&1 || status=$?
grep -h 'Verdict:' out/run.txt | tail -1
exit $status
