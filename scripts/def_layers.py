#!/usr/bin/env python3
"""Layers whose wiring differs between two routed DEFs of the same block."""
import argparse
import re
import sys
from collections import defaultdict


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit("def_layers: FAIL %s has no %s section" % (path, name))
        found[name] = match.group(1)
    return found


def nets(body):
    wiring = {}
    for record in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match:
            continue
        segments = defaultdict(set)
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", record)[1:]:
            words = part.split()
            if words:
                segments[words[0]].add(" ".join(words[1:]))
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])))
        wiring[match.group(1)] = (pins, segments)
    return wiring


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("start")
parser.add_argument("final")
args = parser.parse_args()
start = sections(args.start)
final = sections(args.final)
for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
    if start[name] != final[name]:
        print("def_layers: %s differ" % name)
start_nets = nets(start["NETS"])
final_nets = nets(final["NETS"])
layers = defaultdict(set)
rewired = []
for net in sorted(set(start_nets) | set(final_nets)):
    old = start_nets.get(net, ((), {}))
    new = final_nets.get(net, ((), {}))
    if old == new:
        continue
    rewired.append(net)
    for layer in set(old[1]) | set(new[1]):
        if old[1].get(layer, set()) != new[1].get(layer, set()):
            layers[layer].add(net)
for net in rewired:
    changed = sorted(layer for layer in layers if net in layers[layer])
    print("def_layers: net %s: %s" % (net, " ".join(changed) if changed else "pins only"))
print("def_layers: %d nets differ" % len(rewired))
print("def_layers: layers that differ: %s" % (" ".join(sorted(layers)) if layers else "none"))
