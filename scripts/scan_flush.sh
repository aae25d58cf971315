#!/usr/bin/env bash
# Scan shift simulation of a gate netlist through every chain, in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$root/build/flow/scan.v
chains=$root/build/flow/scan_chains.txt
out=$root/build/scan_flush
seed=1
loads=3
jobs=${NUM_THREADS:-4}

usage() {
  echo "usage: $0 [--netlist FILE] [--chains FILE] [--out DIR] [--seed N] [--loads N] [--jobs N]" >&2
  exit 2
}
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) shift; netlist=${1:?} ;;
    --chains) shift; chains=${1:?} ;;
    --out) shift; out=${1:?} ;;
    --seed) shift; seed=${1:?} ;;
    --loads) shift; loads=${1:?} ;;
    --jobs) shift; jobs=${1:?} ;;
    *) usage ;;
  esac
  shift
done
: "${PDK_ROOT:?PDK_ROOT must name the folder that holds ihp-sg13g2}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$netlist" "$chains" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -r "$file" ] || { echo "scan_flush: cannot read $file" >&2; exit 1; }
done
mkdir -p "$out"

# Chain lengths in chain order, from the stitching's list of flops
awk '!/^#/ { count[$1]++ } END { for (chain = 0; chain < 16; chain++) print count[chain] + 0 }' \
  "$chains" > "$out/chain_lengths.txt"
if grep -qx 0 "$out/chain_lengths.txt"; then
  echo "scan_flush: $chains lists no flops for some chain" >&2
  exit 1
fi

# Build
# Our flop and gate models come first and replace the kit's, whose timing
# checks drive the delayed inputs that Verilator leaves undriven. Only the
# netlist's own signals are traced, not those inside the cells.
mdir=$out/obj_$(basename "$netlist" .v)
mkdir -p "$mdir"
start=$(date +%s)
verilator --binary --timing --trace --trace-depth 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
  --x-assign unique --x-initial unique --build-jobs "$jobs" --threads 1 \
  +define+FUNCTIONAL --top-module scan_flush_tb \
  "$root/tb/scan/scan_flush_tb.sv" \
  "$root"/tb/models/*.sv \
  "$netlist" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  --Mdir "$mdir" -o scan_flush > "$mdir/build.log" 2>&1 || {
    grep -m 20 '%Error' "$mdir/build.log" || tail -20 "$mdir/build.log"
    echo "scan_flush: build failed, see $mdir/build.log" >&2
    exit 1
  }
built=$(date +%s)

# Run
# A hung run counts as a failure, like any other that does not end in SCAN PASS.
log=$out/scan_flush.log
status=0
timeout 1800 "$mdir/scan_flush" +chains="$out/chain_lengths.txt" +loads="$loads" +seed="$seed" \
  +vcd="$out/scan_flush.vcd" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || status=$?
finished=$(date +%s)
grep -m 5 '^ERROR' "$log" || true
grep -E '^(CHAIN|chains|FIGURE|SCAN)' "$log" || true
echo "scan_flush: build $((built - start)) s, run $((finished - built)) s, netlist $netlist"

if [ $status -ne 0 ] || ! grep -qx 'SCAN PASS' "$log"; then
  echo "scan_flush: FAIL, see $log" >&2
  exit 1
fi
