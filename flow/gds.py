#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds.py  Routed DEF merged with cell and SRAM layouts
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def def_masters(path):
    text = open(path).read()
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return set(re.findall(r"^\s*-\s+\S+\s+(\S+)", body, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and SRAMs")
    parser.add_argument("--map", required=True, help="layer map of the kit's stream format")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ---------------------------------------------------------------------------
    # Reading
    # ---------------------------------------------------------------------------

    # Cells come from their own layouts. Pins go on the drawing and pin
    # datatypes and their labels on the text datatype, as the map gives.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.map_file = args.map
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top.name != args.top:
        sys.exit(f"gds: top cell {top.name}, expected {args.top}")

    # ---------------------------------------------------------------------------
    # Every placed master must have come from a layout
    # ---------------------------------------------------------------------------

    drawn = set()
    for path in args.gds:
        drawn |= cell_names(path)
    masters = def_masters(args.def_file)
    missing = sorted(masters - drawn)
    if missing:
        sys.exit(f"gds: {len(missing)} masters without a layout, such as {missing[:5]}")

    layout.write(args.out)
    print(f"gds: {args.out}, {len(masters)} masters, {top.bbox().width() * layout.dbu:.2f} x "
          f"{top.bbox().height() * layout.dbu:.2f} um")


if __name__ == "__main__":
    main()
