#!/usr/bin/env python3
"""Write a small GDS of a Metal5 supply join, for the extra-rule check.

Each --strip LOW HIGH (um) adds a Metal5 strip 300 um long; --bridges W P
joins the strips with W um wide Metal5 bridges every P um, as the floorplan's
north join does. The check must fail on a single strip over 30 um tall (the
north join of release 1.4 was 35.58 um) and pass on the join the floorplan
draws now.
"""

import argparse

import klayout.db as db

METAL5 = (67, 0)
LENGTH = 300.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--strip", nargs=2, type=float, action="append", required=True,
                        metavar=("LOW", "HIGH"))
    parser.add_argument("--bridges", nargs=2, type=float, metavar=("WIDTH", "PITCH"))
    parser.add_argument("--top", default="metal5_plate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    metal5 = layout.layer(*METAL5)
    region = db.Region()
    for low, high in args.strip:
        region.insert(db.DBox(0.0, low, LENGTH, high).to_itype(layout.dbu))
    if args.bridges:
        width, pitch = args.bridges
        low = min(strip[0] for strip in args.strip)
        high = max(strip[1] for strip in args.strip)
        x = 0.0
        while x + width <= LENGTH:
            region.insert(db.DBox(x, low, x + width, high).to_itype(layout.dbu))
            x += pitch
    region.merge()
    top.shapes(metal5).insert(region)
    layout.write(args.out)
    print(f"metal5_plate: wrote {args.out} with {region.count()} Metal5 polygons")


if __name__ == "__main__":
    main()
