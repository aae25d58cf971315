#!/usr/bin/env python3
"""Compare the map clear's power with the workload's, from two sign-off reports."""
import argparse
import json
import sys

FIGURES = ["power_mw", "macro_power_mw", "ir_drop_pct"]


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_power: FAIL cannot read {path}: {error}")
    found = report.get("figures")
    if not isinstance(found, dict):
        sys.exit(f"compare_power: FAIL {path} has no figures")
    missing = [name for name in FIGURES if not isinstance(found.get(name), (int, float))]
    if missing:
        sys.exit(f"compare_power: FAIL {path} lacks {', '.join(missing)}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("workload", help="report.json of the power run over the workload window")
parser.add_argument("clear", help="report.json of the power run over the map clear")
args = parser.parse_args()

workload = figures(args.workload)
clear = figures(args.clear)
for name in FIGURES:
    print(f"compare_power: {name} workload {workload[name]:.3f}, clear {clear[name]:.3f}")

# The clear writes two banks of both maps a cycle, which the plan holds to the
# workload's SRAM access rate, so neither the SRAMs' power nor the drop may exceed it.
failed = [name for name in ("macro_power_mw", "ir_drop_pct") if clear[name] > workload[name]]
if failed:
    print(f"compare_power: FAIL the clear exceeds the workload in {', '.join(failed)}")
    sys.exit(1)
print("compare_power: PASS the clear draws no more SRAM power and drop than the workload")
