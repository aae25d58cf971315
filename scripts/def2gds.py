#!/usr/bin/env python3
"""GDS of the routed block: the wiring of its DEF and the kit's layouts of the cells and SRAMs."""

import argparse
import os
import sys

import klayout.db as kdb

MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"),
                        help="platform folder with lef/, gds/ and the layer map (default $PLATFORM_DIR)")
    args = parser.parse_args()
    if not args.platform:
        sys.exit("def2gds: no platform folder; set PLATFORM_DIR or give --platform")

    # Views of the kit
    platform = args.platform
    lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
    lef_files += [f"{platform}/lef/{name}.lef" for name in MACROS]
    gds_files = [f"{platform}/gds/sg13g2_stdcell.gds"] + [f"{platform}/gds/{name}.gds" for name in MACROS]
    layer_map = f"{platform}/sg13g2.map"
    missing = [path for path in [args.def_file, layer_map] + lef_files + gds_files if not os.path.isfile(path)]
    if missing:
        sys.exit("def2gds: missing " + ", ".join(missing))

    # The DEF with every cell taken from the kit's GDS, never from its LEF
    # abstract, so that a cell the GDS lacks shows up as an empty cell.
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.map_file = layer_map
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = gds_files
    config.paths_relative_to_cwd = True
    layout = kdb.Layout()
    layout.read(args.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"def2gds: {len(tops)} top cells in {args.def_file}")
    top = tops[0]
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
    if empty:
        sys.exit("def2gds: no layout for " + ", ".join(empty))

    # No dates in the stream, so that a rebuild from the same DEF is equal to
    # the byte and its checksum can be recorded
    save_options = kdb.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    instances = sum(1 for _ in top.each_inst())
    box = top.dbbox()
    print(f"def2gds: {top.name} with {instances} instances of {top.child_cells()} cells, "
          f"{box.width():.2f} x {box.height():.2f} um")
    print(f"def2gds: wrote {args.out}")


if __name__ == "__main__":
    main()
