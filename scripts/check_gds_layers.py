#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_gds_layers.py  No shape on layers left to the chip
# ---------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def layer_numbers(map_path, names):
    numbers = set()
    for line in open(map_path):
        words = line.split()
        if len(words) >= 4 and words[0] in names and not line.startswith("#"):
            numbers.add(int(words[2]))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit's stream format")
    parser.add_argument("--layers", nargs="+", required=True, help="layer names that must stay empty")
    args = parser.parse_args()

    numbers = layer_numbers(args.map, args.layers)
    if not numbers:
        sys.exit(f"FAIL  no GDS number for {args.layers} in {args.map}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Every datatype counts, in the top cell and in every cell below it
    failed = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = 0
        where = set()
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            where.add(layout.cell(iterator.cell_index()).name)
            iterator.next()
        if shapes:
            failed += 1
            print(f"FAIL  {info.layer}/{info.datatype}: {shapes} shapes, in {sorted(where)[:5]}")

    names = ", ".join(args.layers)
    numbers_text = ", ".join(str(number) for number in sorted(numbers))
    if failed:
        print(f"FAIL  {names} (GDS layer {numbers_text}) holds shapes in {top.name}")
        sys.exit(1)

    # With no shape at all, no pair of wide lines can break the spacing rules
    print(f"PASS  {names} (GDS layer {numbers_text}) is empty in {top.name} and every cell below it, "
          f"so its wide-line spacing rules (TM2.bR among them) have nothing to judge")


if __name__ == "__main__":
    main()
