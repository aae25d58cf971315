#!/usr/bin/env python3
"""Workload power of a sign-off run broken down by unit, group, clock gate, register and SRAM."""
import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE_MW = 0.01
SLEW_NS = 0.1
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "A_BIST_DOUT"}
BUFFER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)\w*$")
REPAIR = re.compile(r"(rebuffer|fanout|load_slew|max_cap|wire|split|hold)\d+$")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", re.S)


def fail(text):
    print(f"power_breakdown: FAIL {text}")
    sys.exit(1)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def generic(name):
    """RTL name with bit indices and engine numbers taken out."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(\[\*\])+$", "", name)


def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        cells = [str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(row)]
        print("  " + "  ".join(cells).rstrip())
    print()


# Arguments and sign-off figures
parser = argparse.ArgumentParser()
parser.add_argument("signoff", type=Path, help="sign-off output folder of the level (power/, activity/, report.json)")
parser.add_argument("netlist", type=Path, help="routed Verilog netlist of the same layout")
parser.add_argument("--cone", action="append", default=[], metavar="REGEX",
                    help="also print the power of the logic that the Q pins of matching registers drive")
args = parser.parse_args()

try:
    figures = json.loads(read_text(args.signoff / "report.json")).get("figures", {})
except ValueError as error:
    fail(f"report.json: {error}")
power_mw = figures.get("power_mw")
if not isinstance(power_mw, (int, float)):
    fail("report.json has no power_mw figure")

# Instance power
power = {}
lines = read_text(args.signoff / "power/instances.tsv").splitlines()
if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail("instances.tsv has no header")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != 6:
            raise ValueError
        internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
    except ValueError:
        fail(f"instances.tsv line {number} unparsed: {line[:80]}")
    if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
        fail(f"instances.tsv line {number}: parts do not add up to the total")
    power[fields[0]] = (fields[1], internal, switching, leakage)

total_mw = sum(sum(parts[1:]) for parts in power.values())
if abs(total_mw - power_mw) > TOLERANCE_MW:
    fail(f"instances add up to {total_mw:.3f} mW, the sign-off reports {power_mw:.3f} mW")

# Activity as annotated
activity = {}
closed = False
for number, line in enumerate(read_text(args.signoff / "activity/activity.tcl").splitlines(), 1):
    if line.startswith("foreach {objects setter}"):
        closed = True
        break
    match = ACTIVITY.match(line)
    try:
        if not match:
            raise ValueError
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    except ValueError:
        fail(f"activity.tcl line {number} unparsed: {line[:80]}")
if not closed:
    fail("activity.tcl ends before the annotation loop, so it is cut short")
if "clk" not in activity or activity["clk"][0] <= 0:
    fail("activity.tcl gives no clock rate for clk")
clock_hz = activity["clk"][0] / 2


def rate(pin):
    """Toggles per clock cycle and duty of a pin, or a failure if it was not annotated."""
    if pin not in activity:
        fail(f"no activity for {pin}")
    toggles, duty = activity[pin]
    return toggles / clock_hz, duty


# Netlist
cells = {}
pins = {}
drivers = {}
loads = {}
text = re.sub(r"//[^\n]*", "", read_text(args.netlist))
for statement in text.split(";"):
    statement = statement.strip()
    if statement.startswith("endmodule"):
        statement = statement[len("endmodule"):].strip()
    if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
        continue
    match = INSTANCE.match(statement)
    if not match:
        fail(f"netlist statement unparsed: {statement[:80]}")
    cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
    cells[name] = cell
    connections = {}
    for pin, net in PIN.findall(body):
        net = net.strip()
        if not net or net.startswith("{") or "'" in net:
            continue
        net = plain(net)
        connections[pin] = net
        if pin in OUTPUT_PINS:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
    pins[name] = connections

# A netlist written without physical cells lacks the fill and antenna cells of the power run.
missing = [name for name in power if name not in cells and not PHYSICAL.match(power[name][0])]
if missing:
    fail(f"{len(missing)} instances of the power run are not in the netlist, first {missing[0]}")
for name, parts in power.items():
    if name not in cells:
        cells[name] = parts[0]
        pins[name] = {}
    if parts[0] != cells[name]:
        fail(f"{name} is {parts[0]} in the power run and {cells[name]} in the netlist")


def is_register(name):
    return "CLK" in pins[name] and not CLOCK_GATE.match(cells[name]) and not MACRO.match(cells[name])


# Clock trace
# Every net from a clock pin back to its root through buffers, inverters and
# muxes is a clock net, and its driver belongs to the clock tree. The first
# clock gate met on the way is the one that gates the register.
clock_nets = set()
traced = {}


def trace(net):
    if net in traced:
        return traced[net]
    clock_nets.add(net)
    if net not in drivers:
        traced[net] = (None, net)
        return traced[net]
    name, _ = drivers[net]
    cell = cells[name]
    if CLOCK_GATE.match(cell):
        traced[net] = (name, trace(pins[name]["CLK"])[1])
    elif BUFFER.match(cell) and "A" in pins[name]:
        traced[net] = trace(pins[name]["A"])
    elif "mux2" in cell:
        found = [trace(pins[name][pin]) for pin in ("A0", "A1") if pin in pins[name]]
        traced[net] = found[0] if found else (None, name)
    else:
        traced[net] = (None, name)
    return traced[net]


registers = [name for name in cells if is_register(name)]
gate_of = {}
for name in registers:
    gate_of[name] = trace(pins[name]["CLK"])[0]
for name, cell in cells.items():
    if MACRO.match(cell) and "A_CLK" in pins[name]:
        trace(pins[name]["A_CLK"])
    if CLOCK_GATE.match(cell):
        trace(pins[name]["CLK"])
clock_cells = {drivers[net][0] for net in clock_nets if net in drivers}
clock_cells |= {name for name, cell in cells.items() if CLOCK_GATE.match(cell)}

# Units
ENGINE = re.compile(r"u_engines\.u_engine\[(\d+)\]\.")


def unit(name):
    cell = cells[name]
    if name in clock_cells:
        return "clock tree"
    if MACRO.match(cell):
        for prefix, label in (("u_bank[", "map bank SRAMs"), ("u_frame.", "frame decode SRAMs"), ("u_report.", "report queue SRAMs")):
            if name.startswith(prefix):
                return label
        return "other SRAMs"
    if ENGINE.match(name):
        return "engines"
    for prefix, label in (
        ("u_engines.u_manager.", "track manager"),
        ("u_engines.", "engine bus"),
        ("u_classifier.", "classifier"),
        ("u_map_ctrl.", "map controller"),
        ("u_bank[", "map banks"),
        ("u_ingress.", "ingress"),
        ("u_frame.", "frame decode"),
        ("u_report.", "report queue"),
        ("u_config.", "config"),
        ("u_test_ctrl.", "test control, clock phase"),
        ("u_test_sync.", "test control, clock phase"),
        ("u_reset_sync.", "test control, clock phase"),
        ("u_clock_phase.", "test control, clock phase"),
    ):
        if name.startswith(prefix):
            return label
    if "." not in name and REPAIR.match(name):
        return "repair buffers at top level"
    return "other"


UNITS = ["engines", "engine bus", "track manager", "classifier", "map controller", "map banks", "map bank SRAMs",
         "ingress", "frame decode", "frame decode SRAMs", "report queue", "report queue SRAMs", "config",
         "test control, clock phase", "clock tree", "repair buffers at top level", "other SRAMs", "other"]

unit_of = {name: unit(name) for name in power}
by_unit = dict.fromkeys(UNITS, 0.0)
by_engine = {}
for name, parts in power.items():
    by_unit[unit_of[name]] += sum(parts[1:])
    match = ENGINE.match(name)
    if match and unit_of[name] == "engines":
        by_engine[int(match.group(1))] = by_engine.get(int(match.group(1)), 0.0) + sum(parts[1:])


def share(value):
    return f"{100 * value / total_mw:.1f}%"


rows = []
for label in UNITS:
    if label == "other SRAMs" and by_unit[label] == 0:
        continue
    count = sum(1 for name in power if unit_of[name] == label)
    rows.append([label, count, f"{by_unit[label]:.3f}", share(by_unit[label])])
    if label == "engines" and by_engine:
        worst = max(by_engine, key=by_engine.get)
        rows.append([f"  worst engine ({worst})", "", f"{by_engine[worst]:.3f}", share(by_engine[worst])])
        rows.append([f"  mean of {len(by_engine)}", "", f"{by_unit[label] / len(by_engine):.3f}", ""])
unit_sum = sum(by_unit.values())
rows.append(["total", len(power), f"{unit_sum:.3f}", share(unit_sum)])
rows.append(["sign-off power_mw", "", f"{power_mw:.3f}", ""])
print(f"Clock {clock_hz / 1e6:.3f} MHz from the annotated clk rate, instances from {args.signoff / 'power/instances.tsv'}")
print()
table("Power by unit (mW)", ["unit", "cells", "mW", "share"], rows)

# Groups
groups = dict.fromkeys(["clock tree", "registers", "logic", "SRAMs", "leakage"], 0.0)
for name, (cell, internal, switching, leakage) in power.items():
    if name in clock_cells:
        key = "clock tree"
    elif MACRO.match(cell):
        key = "SRAMs"
    elif is_register(name):
        key = "registers"
    else:
        key = "logic"
    groups[key] += internal + switching
    groups["leakage"] += leakage
rows = [[key, f"{value:.3f}", share(value)] for key, value in groups.items()]
rows.append(["total", f"{sum(groups.values()):.3f}", share(sum(groups.values()))])
table("Power by group (mW, leakage of every cell in its own line)", ["group", "mW", "share"], rows)

# Clock gates
gated = sum(1 for name in registers if gate_of[name])
print(f"Registers behind a clock gate: {gated} of {len(registers)} ({100 * gated / len(registers):.1f}%)")
roots = {}
for name in registers:
    if not gate_of[name]:
        root = traced[pins[name]["CLK"]][1]
        roots[root] = roots.get(root, 0) + 1
for root, count in sorted(roots.items(), key=lambda item: -item[1]):
    print(f"  ungated, clock from {root}: {count}")
print()
classes = {}
for name, cell in cells.items():
    if CLOCK_GATE.match(cell):
        entry = classes.setdefault(generic(re.sub(r"\.u_cell$", "", name)), [0, 0, 0.0, 0.0])
        entry[0] += 1
        entry[2] += rate(f"{name}.GATE")[1]
        entry[3] += sum(power[name][1:]) if name in power else 0.0
for name in registers:
    if gate_of[name]:
        classes[generic(re.sub(r"\.u_cell$", "", gate_of[name]))][1] += 1
rows = [[key, count, flops, f"{duty / count:.4f}", f"{mw:.3f}"] for key, (count, flops, duty, mw) in sorted(classes.items())]
table("Clock gate classes", ["gate class", "gates", "flops gated", "mean enable", "gate mW"], rows)

# Clock pin energy from the Liberty files of the power run
libraries = re.findall(r'"([^"]+\.lib)"', read_text(args.signoff / "power/power.tcl"))
if not libraries:
    fail("power.tcl names no Liberty file")


def block(source, start):
    depth = 0
    for index in range(source.index("{", start), len(source)):
        depth += {"{": 1, "}": -1}.get(source[index], 0)
        if depth == 0:
            return source[start:index + 1]
    fail("unbalanced braces in a Liberty file")


def at_slew(group):
    values = [float(value) for value in re.findall(r"[-0-9.eE]+", re.search(r"values\s*\(([^)]*)\)", group).group(1))]
    index = re.search(r"index_1\s*\(([^)]*)\)", group)
    if not index or len(values) == 1:
        return values[0]
    points = [float(value) for value in re.findall(r"[-0-9.eE]+", index.group(1))]
    for low, high, first, second in zip(points, points[1:], values, values[1:]):
        if low <= SLEW_NS <= high:
            return first + (second - first) * (SLEW_NS - low) / (high - low)
    return values[0] if SLEW_NS < points[0] else values[-1]


sources = {}


def clock_energy(cell, pin):
    """(when, energy per rising edge plus per falling edge in pJ) of a cell's clock pin."""
    for path in libraries:
        source = sources.setdefault(path, read_text(Path(path)))
        found = re.search(r"cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", source)
        if not found:
            continue
        body = block(source, found.start())
        found = re.search(r"pin\s*\(\s*\"?" + pin + r"\"?\s*\)", body)
        if not found:
            fail(f"{cell} has no pin {pin} in {path}")
        states = []
        pin_body = block(body, found.start())
        for start in [hit.start() for hit in re.finditer(r"internal_power\s*\(", pin_body)]:
            group = block(pin_body, start)
            when = re.search(r'when\s*:\s*"([^"]*)"', group)
            energy = 0.0
            for edge in ("rise_power", "fall_power"):
                hit = re.search(edge + r"\s*\(", group)
                if hit:
                    energy += at_slew(block(group, hit.start()))
            states.append((when.group(1) if when else "", energy))
        return states
    fail(f"no Liberty file of the power run has {cell}")


def probability(when, instance):
    """State probability as OpenSTA takes it, from independent pin duties."""
    if not when:
        return 1.0
    if re.search(r"[|+^]", when):
        fail(f"when '{when}' is not a plain product")
    result = 1.0
    for literal in re.split(r"[*&]", when.replace("(", "").replace(")", "")):
        literal = literal.strip()
        negated = literal.startswith("!")
        duty = rate(f"{instance}.{literal.lstrip('!').strip()}")[1]
        result *= (1 - duty) if negated else duty
    return result


energies = {}
for cell in {cells[name] for name in registers}:
    energies[cell] = clock_energy(cell, "CLK")


def clock_pin_mw(name):
    clock_toggles = rate(f"{name}.CLK")[0]
    per_cycle = sum(energy * probability(when, name) for when, energy in energies[cells[name]])
    return per_cycle / 2 * clock_toggles * clock_hz * 1e-9


def leaf_share_mw(name):
    """The register's part of the cell that drives its clock pin, shared over that net's clock pins."""
    net = pins[name]["CLK"]
    if net not in drivers or drivers[net][0] not in power:
        return 0.0
    sinks = sum(1 for load, pin in loads.get(net, []) if pin in ("CLK", "A_CLK"))
    return sum(power[drivers[net][0]][1:]) / max(sinks, 1)


# Registers by RTL name
register_groups = {}
for name in registers:
    entry = register_groups.setdefault(generic(name), [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    entry[1] += 1 if gate_of[name] else 0
    entry[2] += rate(f"{name}.Q")[0] if f"{name}.Q" in activity else 0.0
    entry[3] += rate(f"{name}.CLK")[0] / 2
    entry[4] += sum(power[name][1:])
    entry[5] += clock_pin_mw(name)
    entry[6] += leaf_share_mw(name)
ordered = sorted(register_groups.items(), key=lambda item: -item[1][4])
rows = []
for key, (count, gated_count, q_rate, clock_rate, mw, pin_mw, leaf_mw) in ordered:
    rows.append([key, count, "all" if gated_count == count else ("none" if gated_count == 0 else gated_count),
                 f"{q_rate / count:.4f}", f"{clock_rate / count:.3f}", f"{mw:.3f}", f"{pin_mw:.3f}", f"{leaf_mw:.3f}"])
register_mw = sum(entry[4] for entry in register_groups.values())
clocking_mw = sum(sum(power[name][1:]) for name in registers if name in clock_cells)
print(f"Registers: {len(registers)} in {len(register_groups)} groups, {register_mw:.3f} mW, of which "
      f"{clocking_mw:.3f} mW in registers that drive clock nets (clock tree group)")
print(f"Clock pin energy per cycle at {SLEW_NS} ns slew from the power run's Liberty, by state:")
for cell, states in sorted(energies.items()):
    print(f"  {cell} CLK: " + ", ".join(f"{when or 'any'} {energy:.5f} pJ" for when, energy in states))
print()
table("Registers by RTL name (Q and CLK toggles per clock cycle, clock pin and leaf driver share in mW)",
      ["register", "flops", "gated", "Q/clock", "CLK/clock", "mW", "clock pin", "leaf share"], rows)

# SRAMs
print("SRAM access counts take reads where A_REN is high and writes where A_WEN is high, each only while")
print("A_MEN is high, for the one of the two that is rarer, and the rest of A_MEN for the other. The")
print("clock pin's energy is then taken once from those counts and once as the power run does, from")
print("independent pin duties.")
print()
rows = []
for name in sorted(name for name, cell in cells.items() if MACRO.match(cell)):
    _, men = rate(f"{name}.A_MEN")
    _, wen = rate(f"{name}.A_WEN")
    _, ren = rate(f"{name}.A_REN")
    if ren <= wen:
        reads = min(ren, men)
        writes = men - reads
        idle_write, idle_read = True, False
    else:
        writes = min(wen, men)
        reads = men - writes
        idle_write, idle_read = False, True
    states = clock_energy(cells[name], "A_CLK")
    independent = sum(energy * probability(when, name) for when, energy in states)
    counted = 0.0
    for when, energy in states:
        literals = {item.strip().lstrip("!"): not item.strip().startswith("!")
                    for item in re.split(r"[*&]", when.replace("(", "").replace(")", ""))}
        if literals == {"A_MEN": True, "A_WEN": False, "A_REN": True}:
            counted += energy * reads
        elif literals == {"A_MEN": True, "A_WEN": True, "A_REN": False}:
            counted += energy * writes
        elif literals == {"A_MEN": False, "A_WEN": idle_write, "A_REN": idle_read}:
            counted += energy * (1 - men)
    toggles = rate(f"{name}.A_CLK")[0]
    scale = toggles / 2 * clock_hz * 1e-9
    rows.append([name, f"{men:.4f}", f"{wen:.4f}", f"{ren:.4f}", f"{reads:.4f}", f"{writes:.4f}",
                 f"{sum(power[name][1:]):.3f}", f"{independent * scale:.3f}", f"{counted * scale:.3f}"])
table("SRAMs (duties, accesses per clock cycle, mW)",
      ["macro", "A_MEN", "A_WEN", "A_REN", "reads", "writes", "mW", "A_CLK as run", "A_CLK counted"], rows)

accepted = figures.get("bench_event_rate_pct")
if isinstance(accepted, (int, float)):
    events = accepted / 100
    print(f"Need at {events:.3f} events per clock cycle: each map macro {events / 8:.4f} reads and {events / 8:.4f} writes")
    print("for the events, and each last-transition macro at most 0.125 sweep reads more (one word every 8 cycles).")
else:
    fail("report.json has no bench_event_rate_pct, so the need cannot be set against the counts")

# Fan-out cones
# A cone runs from the Q nets of the matching registers through logic and
# buffers and stops at the next register, clock gate or SRAM pin.
for pattern in args.cone:
    try:
        chosen = [name for name in registers if re.fullmatch(pattern, name)]
    except re.error as error:
        fail(f"--cone {pattern}: {error}")
    if not chosen:
        fail(f"--cone {pattern} matches no register")
    stack = [pins[name]["Q"] for name in chosen if "Q" in pins[name]]
    seen_nets = set()
    reached = set()
    ends = 0
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in loads.get(net, []):
            if is_register(name) or CLOCK_GATE.match(cells[name]) or MACRO.match(cells[name]):
                ends += 1
            elif name not in reached:
                reached.add(name)
                stack.extend(net for pin, net in pins[name].items() if pin in OUTPUT_PINS)
    cone_units = {}
    for name in reached:
        entry = cone_units.setdefault(unit_of[name], [0, 0.0])
        entry[0] += 1
        entry[1] += sum(power[name][1:])
    rows = [[label, count, f"{mw:.3f}"] for label, (count, mw) in sorted(cone_units.items(), key=lambda item: -item[1][1])]
    rows.append(["total", sum(entry[0] for entry in cone_units.values()), f"{sum(entry[1] for entry in cone_units.values()):.3f}"])
    table(f"Fan-out cone of {len(chosen)} registers matching {pattern} ({ends} register, gate or SRAM pins at its end)",
          ["unit", "cells", "mW"], rows)
