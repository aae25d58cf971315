#!/bin/bash
# Synthesis, layout, simulation and equivalence tools on PATH, with versions
set -uo pipefail
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
    continue
  fi
  echo "$tool: $("$tool" --version 2>&1 | head -1)"
done
exit $missing
