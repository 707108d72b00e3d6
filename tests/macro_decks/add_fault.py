#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# add_fault.py  Macro GDS copy with one narrow Metal1 line
# ---------------------------------------------------------------------------

import argparse

import klayout.db as db

METAL1 = (8, 0)
WIDTH_UM = 0.10
LENGTH_UM = 2.00
GAP_UM = 5.00
GRID_UM = 0.005


def on_grid(value):
    return round(round(value / GRID_UM) * GRID_UM, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"no cell {args.top} in {args.gds}")
    box = top.dbbox()

    # Metal1 lines must be 0.16 um wide (M1.a). The line stands clear of
    # the macro, so no other rule sees it.
    left = on_grid(box.left - GAP_UM - WIDTH_UM)
    bottom = on_grid(box.center().y - LENGTH_UM / 2)
    line = db.DBox(left, bottom, left + WIDTH_UM, bottom + LENGTH_UM)
    top.shapes(layout.layer(*METAL1)).insert(line)
    layout.write(args.out)

    print(f"fault M1.a at ({line.center().x:.3f}, {line.center().y:.3f}) in {args.out}")


if __name__ == "__main__":
    main()
