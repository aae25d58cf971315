#!/usr/bin/env python3
"""GDS of a routed DEF's supply grid alone: its special nets, without cells, pins or signal wires.

The supply grid holds every wide metal that the block draws itself (rails,
straps, joins and their via stacks); the signal wires are the router's, at
the layers' own widths, and the cells and SRAMs are the kit's. The extra-rule
check runs on this GDS in CI, where the whole GDS would take too long.
Exit 1 on a DEF without a SPECIALNETS section or without supply shapes.
"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as kdb

DROPPED = ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "FILLS", "GROUPS", "REGIONS")


def strip_def(text):
    """The DEF with the sections named in DROPPED left out."""
    for name in DROPPED:
        pattern = re.compile(rf"^{name} \d+ ;.*?^END {name}\s*$", re.M | re.S)
        text = pattern.sub("", text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform:
        sys.exit("supply_grid_gds: no platform folder; set PLATFORM_DIR or give --platform")
    tech_lef = f"{args.platform}/lef/sg13g2_tech.lef"
    layer_map = f"{args.platform}/sg13g2.map"
    for path in (args.def_file, tech_lef, layer_map):
        if not os.path.isfile(path):
            sys.exit(f"supply_grid_gds: missing {path}")

    text = open(args.def_file).read()
    if not re.search(r"^SPECIALNETS \d+ ;", text, re.M):
        sys.exit(f"supply_grid_gds: no SPECIALNETS section in {args.def_file}")
    with tempfile.TemporaryDirectory() as folder:
        grid_def = os.path.join(folder, "grid.def")
        with open(grid_def, "w") as handle:
            handle.write(strip_def(text))
        options = kdb.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = [tech_lef]
        config.map_file = layer_map
        config.read_lef_with_def = False
        layout = kdb.Layout()
        layout.read(grid_def, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"supply_grid_gds: {len(tops)} top cells")
    top = tops[0]
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    vias = sum(1 for _ in top.each_inst())
    if shapes + vias == 0:
        sys.exit(f"supply_grid_gds: no supply shape in {args.def_file}")
    save = kdb.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"supply_grid_gds: {top.name} supply grid, {shapes} shapes and {vias} vias, written to {args.out}")


if __name__ == "__main__":
    main()
