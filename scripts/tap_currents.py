#!/usr/bin/env python3
"""Current at each supply tap site, from the IR check of a sign-off report folder."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = ["VDD", "VSS"]


def fail(text):
    sys.exit(f"tap_currents: FAIL {text}")


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("report", type=Path, help="sign-off report folder, holding report.json and ir/")
parser.add_argument("--scale", type=float, default=1.25, help="power factor for the table (default 1.25)")
parser.add_argument("--tolerance", type=float, default=1.0, help="allowed gap, percent, between taps and total")
args = parser.parse_args()

# Power and supply of the run
try:
    report = json.loads(read_text(args.report / "report.json"))
except ValueError as error:
    fail(f"{args.report / 'report.json'} is not JSON: {error}")
power_mw = report.get("figures", {}).get("power_mw")
if not isinstance(power_mw, (int, float)) or power_mw <= 0:
    fail(f"{args.report / 'report.json'} gives no power_mw")
supply_line = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", read_text(args.report / "ir" / "VDD.log"))
if not supply_line:
    fail("ir/VDD.log gives no supply voltage")
supply = float(supply_line.group(1))
total_ma = power_mw / supply

# Tap boxes that the IR check fed, in um, west to east
# They stand in the check's own script as TopMetal1 boxes in database units.
taps = {}
for rail in RAILS:
    script = read_text(args.report / "ir" / f"{rail}.tcl")
    line = re.search(r"^set ::so::sources (.*)$", script, re.M)
    if not line:
        fail(f"ir/{rail}.tcl names no source boxes")
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', line.group(1))
    if not boxes or any(layer != "TopMetal1" for layer, *_ in boxes):
        fail(f"ir/{rail}.tcl: expected TopMetal1 source boxes, found {boxes}")
    taps[rail] = sorted(tuple(int(value) / 1000.0 for value in box[1:]) for box in boxes)
if len(taps["VDD"]) != len(taps["VSS"]):
    fail(f"{len(taps['VDD'])} VDD taps against {len(taps['VSS'])} VSS taps")


def tap_of(boxes, layer, x, y):
    if layer != "TopMetal1":
        return None
    for index, (lx, ly, ux, uy) in enumerate(boxes):
        if lx - 1e-6 <= x <= ux + 1e-6 and ly - 1e-6 <= y <= uy + 1e-6:
            return index
    return None


# Current into the grid at each tap
# The current file lists every resistor of the rail with its current. A
# resistor with one node inside a tap box and the other outside carries
# that tap's current into the grid.
current_ma = {}
for rail in RAILS:
    boxes = taps[rail]
    sums = [0.0] * len(boxes)
    path = args.report / "ir" / f"{rail}.current.csv"
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                fail(f"{path} has an unknown header: {header}")
            for row in rows:
                first = tap_of(boxes, row[0], float(row[1]), float(row[2]))
                second = tap_of(boxes, row[3], float(row[4]), float(row[5]))
                if first != second:
                    for index in (first, second):
                        if index is not None:
                            sums[index] += abs(float(row[6])) * 1e3
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
    current_ma[rail] = sums

# Each rail must carry the whole current of the run, or some tap was missed
# or a current counted twice.
for rail in RAILS:
    found = sum(current_ma[rail])
    gap = 100.0 * abs(found - total_ma) / total_ma
    print(f"tap_currents: {rail} taps {found:.3f} mA, run {total_ma:.3f} mA ({power_mw:.2f} mW at {supply:.2f} V), gap {gap:.2f} %")
    if gap > args.tolerance:
        fail(f"{rail} taps carry {found:.3f} mA against {total_ma:.3f} mA")

# Table at the scaled power
scale = args.scale
rows = []
for index in range(len(taps["VDD"])):
    cells = [str(index)]
    for rail in RAILS:
        lx, ly, ux, uy = taps[rail][index]
        cells.append(f"{(lx + ux) / 2:,.2f}, {(ly + uy) / 2:,.2f}")
        cells.append(f"{current_ma[rail][index] * scale:.1f}")
    rows.append(cells)
rows.append(["total", "", f"{sum(current_ma['VDD']) * scale:.1f}", "", f"{sum(current_ma['VSS']) * scale:.1f}"])
heading = ["Tap", "VDD site (um)", "VDD (mA)", "VSS site (um)", "VSS (mA)"]
widths = [max(len(cells[column]) for cells in rows + [heading]) for column in range(len(heading))]
rule = "  ".join("=" * width for width in widths)
print()
print(f"Currents at {scale:g} x {power_mw:.1f} mW, {supply:.2f} V, from {args.report}")
print()
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip())
print(rule)
for cells in rows:
    print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
print(rule)
