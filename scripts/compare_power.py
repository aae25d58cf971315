#!/usr/bin/env python3
"""Compare the power of the map's own windows with the workload's, from sign-off reports."""
import argparse
import json
import re
import sys

RAILS = ["VDD", "VSS"]
DROP = re.compile(r"^([0-9.]+) %")


def fail(text):
    print(f"compare_power: FAIL {text}")
    sys.exit(1)


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    found = report.get("figures")
    if not isinstance(found, dict):
        fail(f"{path} has no figures")
    result = {}
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(found.get(name), (int, float)):
            fail(f"{path} lacks {name}")
        result[name] = found[name]

    # Worst drop of each rail, from the items of the IR check
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    for rail in RAILS:
        texts = [item.get("text", "") for item in items if item.get("name") == f"drop/{rail}"]
        if len(texts) != 1:
            fail(f"{path} has {len(texts)} drop items for {rail}")
        match = DROP.match(texts[0])
        if not match:
            fail(f"{path}: cannot read the {rail} drop from '{texts[0]}'")
        result[f"drop_{rail}_pct"] = float(match.group(1))
    return result


parser = argparse.ArgumentParser()
parser.add_argument("workload", help="report.json of the power and IR run over the workload window")
parser.add_argument("windows", nargs="+", metavar="NAME=REPORT",
                    help="report.json of a run over another window, with its name")
args = parser.parse_args()

workload = figures(args.workload)
judged = ["power_mw"] + [f"drop_{rail}_pct" for rail in RAILS]
failed = []
for window in args.windows:
    name, _, path = window.partition("=")
    if not path:
        fail(f"window '{window}' is not NAME=REPORT")
    other = figures(path)
    for figure in judged + ["macro_power_mw"]:
        print(f"compare_power: {name} {figure} {other[figure]:.3f} against workload {workload[figure]:.3f}")

    # The workload with every engine tracking is the peak that the grid is
    # signed off at, so no window of the map's own may draw more in total or
    # drop a rail further. SRAM power is a figure only, since the static drop
    # already prices where that current flows.
    failed += [f"{name} {figure}" for figure in judged if other[figure] > workload[figure]]

if failed:
    fail(f"above the workload: {', '.join(failed)}")
print("compare_power: PASS no window draws more power or drops a rail further than the workload")
