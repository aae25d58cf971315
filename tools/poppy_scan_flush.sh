#!/usr/bin/env bash
# Scan shift simulation of a gate netlist through every chain, in Poppy from X
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$root/build/flow/final.v
chains=$root/build/flow/scan_chains.txt
out=$root/build/scan_flush_final
seed=1
loads=3
threads=${NUM_THREADS:-2}
vcd=

usage() {
  echo "usage: $0 [--netlist FILE] [--chains FILE] [--out DIR] [--seed N] [--loads N] [--threads N] [--vcd FILE]" >&2
  exit 2
}
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) shift; netlist=${1:?} ;;
    --chains) shift; chains=${1:?} ;;
    --out) shift; out=${1:?} ;;
    --seed) shift; seed=${1:?} ;;
    --loads) shift; loads=${1:?} ;;
    --threads) shift; threads=${1:?} ;;
    --vcd) shift; vcd=${1:?} ;;
    *) usage ;;
  esac
  shift
done
: "${PDK_ROOT:?PDK_ROOT must name the folder that holds ihp-sg13g2}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$netlist" "$chains" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -r "$file" ] || { echo "poppy_scan_flush: cannot read $file" >&2; exit 1; }
done
mkdir -p "$out"

# Chain lengths in chain order
awk '!/^#/ { count[$1]++ } END { for (chain = 0; chain < 16; chain++) print count[chain] + 0 }' \
  "$chains" > "$out/chain_lengths.txt"
if grep -qx 0 "$out/chain_lengths.txt"; then
  echo "poppy_scan_flush: $chains lists no flops for some chain" >&2
  exit 1
fi

# Build and run
# Every register, latch and memory word starts at X. A hung run counts as a
# failure.
log=$out/scan_flush.log
status=0
start=$(date +%s)
timeout 3600 poppy sim --threads "$threads" --build-threads "$threads" -nospecify \
  --cache "$out/cache" --seed "$seed" +define+FUNCTIONAL --top scan_flush_tb \
  "$root/tb/scan/scan_flush_tb.sv" \
  "$netlist" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  +chains="$out/chain_lengths.txt" +loads="$loads" +seed="$seed" ${vcd:+"+vcd=$vcd"} > "$log" 2>&1 || status=$?
finished=$(date +%s)
grep -m 5 '^ERROR' "$log" || true
grep -E '^(CHAIN|chains|unknown|FIGURE|SCAN)' "$log" || true
echo "poppy_scan_flush: $((finished - start)) s, netlist $netlist"

if [ $status -ne 0 ] || ! grep -qx 'SCAN PASS' "$log"; then
  [ $status -eq 124 ] && echo "poppy_scan_flush: no end after 3600 s" >&2
  grep -q '^SCAN' "$log" || tail -20 "$log" >&2
  echo "poppy_scan_flush: FAIL, see $log" >&2
  exit 1
fi
