#!/bin/bash
# Free space check: exits 1 when the file system that holds DIR has less than
# MIN_GB gigabytes free, and 2 when the figure cannot be read.
# A clean CI build of the full-size layout takes about 6 GB (release 1.2.1),
# and the last refused CI run stopped on a full disk half-way through routing.
set -uo pipefail
dir=${1:?usage: free_space.sh DIR MIN_GB}
min_gb=${2:?usage: free_space.sh DIR MIN_GB}
case $min_gb in
  ''|*[!0-9]*) echo "free_space: minimum '$min_gb' is not a whole number of GB"; exit 2 ;;
esac
mkdir -p "$dir" || exit 2
avail_kb=$(df -Pk "$dir" | awk 'NR == 2 { print $4 }')
case $avail_kb in
  ''|*[!0-9]*) echo "free_space: cannot read the free space of $dir"; exit 2 ;;
esac
avail_gb=$((avail_kb / 1048576))
if [ "$avail_gb" -lt "$min_gb" ]; then
  echo "free_space: FAIL $avail_gb GB free under $(realpath "$dir"), at least $min_gb GB needed"
  exit 1
fi
echo "free_space: $avail_gb GB free under $(realpath "$dir"), at least $min_gb GB needed"
