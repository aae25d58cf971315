#!/usr/bin/env bash
# Formal checks of the mutant survivors in SymbiYosys, each from a reset at
# power-up. A check named with a mutant compares the unit with a copy that
# carries the mutant; the others prove a property of the unit as it is.
# usage: scripts/mutant_proof.sh NAME OUT_DIR
set -euo pipefail

main() {
cd "$(dirname "$0")/.."
name=$1
out=$(realpath -m "$2")/$name
here=tests/cases/mutants

engine="rtl/mdec_clock_gate.sv rtl/mdec_track_engine.sv"
bank="rtl/mdec_clock_gate.sv rtl/mdec_sram_512x64.sv rtl/mdec_map_bank.sv"
bus="rtl/mdec_clock_gate.sv rtl/mdec_track_engine.sv rtl/mdec_track_manager.sv rtl/mdec_engine_bus.sv"

# Sources, top, defines, the mutant copied beside the unit (or none) and a
# patch of the unit itself (or none)
mutant=none
patch=none
defines=""
solver="abc pdr"
mode=prove
depth=20
case $name in
  engine_cls_unreset|engine_merge_pending_unreset|engine_edge_short_stuck|engine_short_unlocked)
    sources=$engine; top=engine_miter; mutant=$name; defines="-D ENGINE_B=mdec_track_engine_mutant" ;;
  engine_event_fields)
    sources=$engine; top=engine_miter; defines="-D ENGINE_B=mdec_track_engine -D EVENT_FIELDS" ;;
  engine_event_fields_on_spawn)
    sources=$engine; top=engine_miter; defines="-D ENGINE_B=mdec_track_engine -D EVENT_FIELDS -D SPAWN_ONLY" ;;
  bank_clear_term|bank_read_term)
    sources=$bank; top=bank_miter; mutant=$name; defines="-D HELPERS"; solver="smtbmc yices"; depth=8 ;;
  bank_clear_term_unruled)
    sources=$bank; top=bank_miter; mutant=bank_clear_term; defines="-D HELPERS -D NO_CLEAR_RULE"; solver="smtbmc yices"; depth=8 ;;
  ctrl_clear_credit)
    sources=rtl/mdec_map_ctrl.sv; top=ctrl_check ;;
  ctrl_credit_in_clear)
    sources=rtl/mdec_map_ctrl.sv; top=ctrl_check; patch=$name ;;
  bus_stage7_read)
    sources=$bus; top=bus_check ;;
  bus_stage7_read_early_spawn)
    sources=$bus; top=bus_check; patch=manager_spawn_early ;;
  bus_one_commit)
    sources=$bus; top=bus_check; defines="-D ONE_COMMIT" ;;
  bus_one_commit_join_beside_match)
    sources=$bus; top=bus_check; defines="-D ONE_COMMIT"; patch=bus_join_beside_match; mode=bmc; solver="abc bmc3"; depth=60 ;;
  *) echo "unknown check $name" >&2; exit 2 ;;
esac

rm -rf "$out"
mkdir -p "$out/src"
files="formal_cells.sv $top.sv"
cp "$here/formal_cells.sv" "$here/$top.sv" "$out/src/"
for source in $sources; do
  cp "$source" "$out/src/"
  files="$files $(basename "$source")"
done
if [ "$patch" != none ]; then
  patch -s -d "$out/src" -p1 < "$here/$patch.patch"
fi
if [ "$mutant" != none ]; then
  unit=$(sed -n '1s,^--- rtl/,,p' "$here/$mutant.patch")
  module=$(basename "$unit" .sv)
  cp "rtl/$unit" "$out/src/mutant.sv"
  patch -s "$out/src/mutant.sv" "$here/$mutant.patch"
  sed -i "s/^module $module\b/module ${module}_mutant/" "$out/src/mutant.sv"
  files="$files mutant.sv"
fi

cat > "$out/check.sby" <<SBY
[options]
mode $mode
multiclock on
depth ${PROOF_DEPTH:-$depth}

[engines]
$solver

[script]
plugin -i slang
read_slang $defines --top $top $files
prep -top $top

[files]
$(for f in $files; do echo "src/$f"; done)
SBY

cd "$out"
status=0
timeout "${PROOF_TIMEOUT:-900}" sby -f check.sby > sby.log 2>&1 || status=$?
grep -h 'failed assertion' sby.log | head -1 || true
tail -1 sby.log
grep -q 'DONE (PASS' sby.log
}

main "$@"
