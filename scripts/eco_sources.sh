#!/bin/bash
# Sources of release 1.1: a copy of the frozen RTL and tests with the
# patches under eco/ applied. The copy is replaced only when its content
# changes, so that later stages see no new date without a new content.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/eco/src}
mkdir -p "$(dirname "$out")"
work=$(mktemp -d "$out.new.XXXXXX")
trap 'rm -rf "$work"' EXIT
cp -r rtl tb tests design.json "$work/"
for patch in eco/*.patch; do
  patch -s -p1 -d "$work" < "$patch" || { echo "eco_sources: $patch does not apply" >&2; exit 1; }
done

# The copy's lists name its own files.
sed -i -e "s,^rtl/,$out/rtl/," "$work/rtl/files.f"
sed -i -e "s,\"rtl/,\"$out/rtl/,g" -e "s,\"tb/,\"$out/tb/,g" -e "s,\"tests/,\"$out/tests/,g" "$work/design.json"
[ -f "$work/tb/files.f" ] && sed -i -e "s,^tb/,$out/tb/," "$work/tb/files.f"
find "$work" -name '*.orig' -delete

# Makes that run side by side share the copy, so only one replaces it at a
# time, and only when its content changes.
exec 9> "$out.lock"
flock 9
if [ -d "$out" ] && diff -r -q "$out" "$work" > /dev/null; then
  exit 0
fi
rm -rf "$out"
mv "$work" "$out"
echo "eco_sources: $out made from $(ls eco/*.patch | tr '\n' ' ')"
