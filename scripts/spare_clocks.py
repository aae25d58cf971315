#!/usr/bin/env python3
"""Clock of each spare flop in a routed netlist, as an RST table.

Each flop's clock net is traced up through the tree's buffers to the cell
that drives it: a group clock mux (free) or a clock gate, whose enable is
then given. A flop whose D is no longer on its group's tie is marked used.
"""
import argparse
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        sys.exit("spare_clocks: FAIL no cells in %s" % path)
    return instances


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
args = parser.parse_args()
instances = read_netlist(args.netlist)
drivers = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUTS and net:
            drivers[net] = (name, cell)

flops = sorted((name for name in instances if re.fullmatch(r"spare_\d+_[78]", name)),
               key=lambda name: [int(part) for part in name.split("_")[1:]])
if len(flops) != 40:
    sys.exit("spare_clocks: FAIL %d spare flops in %s, not 40" % (len(flops), args.netlist))

rows = []
for flop in flops:
    cell, pins = instances[flop]
    group = flop.split("_")[1]
    leaf = pins.get("CLK", "")
    net = leaf
    for _ in range(64):
        if net not in drivers:
            sys.exit("spare_clocks: FAIL no driver of %s above %s" % (net, flop))
        name, driver = drivers[net]
        if re.match(r"sg13g2_(buf|inv)_", driver):
            net = instances[name][1]["A"]
            continue
        break
    else:
        sys.exit("spare_clocks: FAIL clock of %s does not end" % flop)
    if "lgcp" in driver:
        enable = instances[name][1].get("GATE", "?")
        source = "gate %s, enable %s" % (name, enable)
    elif "mux2" in driver and "u_clock_phase" in name:
        group_clock = re.search(r"g_group\[(\d+)\]", name)
        source = "free, group clock %s" % (group_clock.group(1) if group_clock else name)
    else:
        source = "%s (%s)" % (name, driver)
    use = "spare" if pins.get("D") == "spare_%s_low1" % group else "used"
    rows.append((flop, leaf, source, use))

widths = [max(len(row[column]) for row in rows + [("Flop", "Clock net", "Clock source", "Use")])
          for column in range(4)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(title.ljust(width) for title, width in zip(("Flop", "Clock net", "Clock source", "Use"), widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
print(rule)
