#!/usr/bin/env python3
"""Routes a few nets of a routed DEF with every other wire held in place.

hold: writes a scratch DEF in which every net outside the list becomes a
special net with its wires as special wires, so that the router can neither
move nor reroute it, and the listed nets lose their wires.
splice: copies the listed nets' wires from the routed scratch DEF back into
the full DEF.
"""
import argparse
import re
import sys

# Half the default width of each routing layer, in DEF units, for wire ends
# without an explicit extension
HALF_WIDTH = {"Metal1": 80, "Metal2": 100, "Metal3": 100, "Metal4": 100, "Metal5": 100,
              "TopMetal1": 820, "TopMetal2": 1000}
WIDTH = {layer: 2 * half for layer, half in HALF_WIDTH.items()}


def fail(message):
    print("hold_route: FAIL " + message)
    sys.exit(1)


def split_section(text, name):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        fail("no %s section" % name)
    return match


def records(body):
    parts = re.split(r"(?m)^(?=\s*- )", body)
    return [part for part in parts if part.strip()]


def net_name(record):
    return record.split()[1]


def head_and_wiring(record):
    """The connection part of a net record, and its wiring statements."""
    text = record.rstrip().rstrip(";").rstrip()
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not match:
        return text, []
    head = text[:match.start()].rstrip()
    wiring = text[match.end():]
    statements = [statement.strip() for statement in re.split(r"\bNEW\b", wiring)]
    return head, [statement for statement in statements if statement]


def special_record(record):
    head, statements = head_and_wiring(record)
    # Properties other than USE stay out, since a special net takes fewer
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
    head = re.sub(r"\+ (SOURCE|WEIGHT) \S+", "", head)
    lines = [head.rstrip()]
    rects = []
    first = True
    for statement in statements:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        # A taper only returns the wire to the default rule
        if len(words) > 1 and words[1] == "TAPER":
            del words[1]
        layer = words[0]
        if layer not in WIDTH:
            fail("unknown layer %s in net %s" % (layer, net_name(record)))
        if "RECT" in words:
            index = words.index("RECT")
            if words[1] != "(":
                fail("unexpected wiring in net %s: %s" % (net_name(record), statement))
            x, y = int(words[2]), int(words[3])
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            # The reader takes no patch with both sides odd, so the scratch copy
            # is one grid step wider, which only holds a little more room.
            if (dx2 - dx1) % 2 and (dy2 - dy1) % 2:
                dx2 += 5
            rects.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        if "VIRTUAL" in words or "MASK" in words:
            fail("net %s has wiring that cannot be held: %s" % (net_name(record), statement))
        out = []
        position = 1
        last = None
        while position < len(words):
            if words[position] == "(":
                close = words.index(")", position)
                point = words[position + 1:close]
                if len(point) not in (2, 3):
                    fail("bad point in net %s: %s" % (net_name(record), statement))
                x = point[0] if point[0] != "*" else last[0]
                y = point[1] if point[1] != "*" else last[1]
                extension = point[2] if len(point) == 3 else str(HALF_WIDTH[layer])
                out.append("( %s %s %s )" % (x, y, extension))
                last = (x, y)
                position = close + 1
            else:
                out.append(words[position])
                position += 1
        keyword = "+ ROUTED" if first else "NEW"
        first = False
        lines.append("      %s %s %d %s" % (keyword, layer, WIDTH[layer], " ".join(out)))
    return "\n".join(lines + rects) + " ;\n"


def bare_record(record):
    head, _ = head_and_wiring(record)
    return head + " ;\n"


def hold(args):
    listed = set(open(args.nets).read().split())
    dropped = set(open(args.drop).read().split()) if args.drop else set()
    text = open(args.input).read()
    nets = split_section(text, "NETS")
    specials = split_section(text, "SPECIALNETS")
    kept = []
    moved = []
    found = set()
    for record in records(nets.group(2)):
        name = net_name(record)
        if name in dropped:
            found.add(name)
            continue
        if name in listed:
            kept.append(bare_record(record))
            found.add(name)
        else:
            moved.append(special_record(record))
    missing = (listed | dropped) - found
    if missing:
        fail("no net %s in %s" % (" ".join(sorted(missing)), args.input))
    special_body = specials.group(2) + "".join(moved)
    special_count = int(specials.group(1)) + len(moved)
    out = text[:specials.start()]
    out += "SPECIALNETS %d ;\n%sEND SPECIALNETS\n" % (special_count, special_body)
    out += text[specials.end():nets.start()]
    out += "NETS %d ;\n%sEND NETS\n" % (len(kept), "".join(kept))
    out += text[nets.end():]
    open(args.output, "w").write(out)
    print("hold_route: %d nets held as special wiring, %d nets to route, %d left out"
          % (len(moved), len(kept), len(dropped)))


def splice(args):
    listed = set(open(args.nets).read().split())
    routed_text = open(args.routed).read()
    routed = {}
    for record in records(split_section(routed_text, "NETS").group(2)):
        name = net_name(record)
        if name in listed:
            head, statements = head_and_wiring(record)
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
            if not statements and pins > 1:
                fail("net %s has %d pins and no wiring in %s" % (name, pins, args.routed))
            routed[name] = statements
    missing = listed - set(routed)
    if missing:
        fail("no routed net %s in %s" % (" ".join(sorted(missing)), args.routed))
    text = open(args.input).read()
    nets = split_section(text, "NETS")
    out_records = []
    replaced = 0
    for record in records(nets.group(2)):
        name = net_name(record)
        if name in listed:
            head, _ = head_and_wiring(record)
            statements = routed[name]
            body = "\n      + ROUTED " + "\n      NEW ".join(statements) if statements else ""
            record = head + body + " ;\n"
            replaced += 1
        out_records.append(record)
    if replaced != len(listed):
        fail("spliced %d of %d nets" % (replaced, len(listed)))
    out = text[:nets.start()] + "NETS %s ;\n%sEND NETS\n" % (nets.group(1), "".join(out_records))
    out += text[nets.end():]
    open(args.output, "w").write(out)
    print("hold_route: %d nets spliced into %s" % (replaced, args.output))


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
hold_parser = commands.add_parser("hold")
hold_parser.add_argument("--input", required=True)
hold_parser.add_argument("--nets", required=True)
hold_parser.add_argument("--output", required=True)
hold_parser.add_argument("--drop", help="file of nets left out of the scratch DEF, to route in a later pass")
splice_parser = commands.add_parser("splice")
splice_parser.add_argument("--input", required=True)
splice_parser.add_argument("--routed", required=True)
splice_parser.add_argument("--nets", required=True)
splice_parser.add_argument("--output", required=True)
arguments = parser.parse_args()
hold(arguments) if arguments.command == "hold" else splice(arguments)
