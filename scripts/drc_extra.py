#!/usr/bin/env python3
"""Run the kit's extra design rules (sg13g2_maximal.drc) on a GDS.

The sign-off's DRC leaves these rules out at a release of a design of over
10,000 cells; among them are the metal slit rules Slt.c (no metal wider than
30 um without a slit). This check runs the kit's deck as it stands in the kit,
in KLayout's deep mode, and reads its report.

Exit 0: the deck ran to its end and its report holds no marker.
Exit 1: the deck ran to its end and its report holds markers; each rule with
        its count and first place is printed.
Exit 2: the deck could not be judged: a missing deck, GDS or tool, a crash, a
        time-out, a missing or unreadable report, or a log without the deck's
        closing lines.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET


def fail(message):
    print(f"drc_extra: ERROR {message}")
    sys.exit(2)


def first_place(value_text):
    """The first point of a marker's value, in um, or None."""
    numbers = re.findall(r"-?\d+(?:\.\d+)?", value_text or "")
    if len(numbers) >= 2:
        return float(numbers[0]), float(numbers[1])
    return None


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (ET.ParseError, OSError) as error:
        fail(f"report {path} can't be read: {error}")
    if root.tag != "report-database":
        fail(f"report {path} is not a KLayout report database")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {path} has no categories or items section")
    names = []
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name is None:
            fail(f"report {path} has a category without a name")
        names.append(name.strip("'"))
    counts = {}
    places = {}
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            fail(f"report {path} has an item without a category")
        category = category.strip("'")
        counts[category] = counts.get(category, 0) + 1
        if category not in places:
            values = item.find("values")
            text = values.findtext("value") if values is not None else None
            places[category] = first_place(text)
    return names, counts, places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the report and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    deck = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks", "sg13g2_maximal.drc")
    if not os.path.isfile(deck):
        fail(f"no deck at {deck}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    klayout = shutil.which("klayout")
    if klayout is None:
        fail("klayout is not on PATH")

    os.makedirs(args.out, exist_ok=True)
    report = os.path.abspath(os.path.join(args.out, "maximal.lyrdb"))
    log = os.path.abspath(os.path.join(args.out, "maximal.log"))
    stdout_path = os.path.join(args.out, "maximal.out")
    for stale in (report, log, stdout_path):
        if os.path.exists(stale):
            os.remove(stale)

    command = [klayout, "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}",
               "-rd", f"report={report}",
               "-rd", f"log={log}",
               "-rd", f"threads={args.threads}",
               "-rd", "run_mode=deep"]
    print("drc_extra: " + " ".join(command))
    with open(stdout_path, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the deck did not end within {args.timeout} s")
    if status != 0:
        fail(f"klayout exited with {status}, see {stdout_path}")

    output = open(stdout_path, errors="replace").read()
    total = re.search(r"^Number of DRC errors for maximum rule set: (\d+)$", output, re.M)
    if total is None:
        fail(f"{stdout_path} has no total line: the deck did not run to its end")
    if not os.path.isfile(log) or "completed in" not in open(log, errors="replace").read():
        fail(f"{log} has no closing line")
    rule_lines = re.findall(r"^Rule (\S+): (\d+) error\(s\)$", output, re.M)
    if not rule_lines:
        fail(f"{stdout_path} lists no rule")
    if not os.path.isfile(report):
        fail(f"no report at {report}")

    names, counts, places = read_report(report)
    printed = {name: int(count) for name, count in rule_lines}
    flagged = sorted(set(counts) | {name for name, count in printed.items() if count > 0})
    unknown = [name for name in counts if name not in names]
    if unknown:
        fail(f"report items name categories that it does not list: {', '.join(unknown)}")
    print(f"drc_extra: {len(printed)} rules of the deck ran on {args.gds} (top {args.top})")
    for name in flagged:
        place = places.get(name)
        where = f" first at ({place[0]:.3f}, {place[1]:.3f}) um" if place else ""
        print(f"drc_extra: rule {name}: {counts.get(name, 0)} markers in the report, "
              f"{printed.get(name, 0)} counted by the deck{where}")
    if int(total.group(1)) > 0 or counts:
        print(f"drc_extra: FAIL {sum(counts.values())} markers in {len(flagged)} rules "
              f"(deck total {total.group(1)})")
        sys.exit(1)
    print("drc_extra: PASS no marker")
    sys.exit(0)


if __name__ == "__main__":
    main()
