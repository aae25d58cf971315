#!/bin/bash
# Compares FILE with the SHA-256 that SUMS gives for NAME.
# Exit 0 when equal, 1 when they differ, 2 when either can't be read.
set -u
file=${1:?file} sums=${2:?sums} name=${3:?name}
if [ ! -r "$file" ] || [ ! -r "$sums" ]; then
  echo "same_sum: FAIL cannot read $file or $sums"
  exit 2
fi
expected=$(awk -v name="$name" '$2 == name { print $1 }' "$sums")
if [ -z "$expected" ]; then
  echo "same_sum: FAIL $sums has no checksum for $name"
  exit 2
fi
actual=$(sha256sum < "$file" | cut -d' ' -f1)
if [ "$actual" != "$expected" ]; then
  echo "same_sum: FAIL $file has SHA-256 $actual, $sums gives $expected for $name"
  exit 1
fi
echo "same_sum: $file equals $name of $sums ($actual)"
