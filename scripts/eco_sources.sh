#!/bin/bash
# Sources of the ECO release: a copy of the frozen RTL and tests with the
# patches under eco/ applied. The copy is replaced only when its content
# changes, so that later stages see no new date without a new content.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/eco/src}
work=$out.new
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb tests design.json "$work/"
for patch in eco/*.patch; do
  patch -s -p1 -d "$work" < "$patch" || { echo "eco_sources: $patch does not apply" >&2; exit 1; }
done

# The copy's lists name its own files.
sed -i -e "s,^rtl/,$out/rtl/," "$work/rtl/files.f"
sed -i -e "s,\"rtl/,\"$out/rtl/,g" -e "s,\"tb/,\"$out/tb/,g" -e "s,\"tests/,\"$out/tests/,g" "$work/design.json"
[ -f "$work/tb/files.f" ] && sed -i -e "s,^tb/,$out/tb/," "$work/tb/files.f"
find "$work" -name '*.orig' -delete

if [ -d "$out" ] && diff -r -q "$out" "$work" > /dev/null; then
  rm -rf "$work"
else
  rm -rf "$out"
  mv "$work" "$out"
  echo "eco_sources: $out made from $(ls eco/*.patch | tr '\n' ' ')"
fi
