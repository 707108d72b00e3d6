#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# region_density.py  Standard-cell density in each floorplan region
# ---------------------------------------------------------------------------

import argparse
import sys

from check_floorplan import Def, lef_row_height, read_lefs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--regions", nargs="+", required=True,
                        help="name and box from the core's corner in um, east and north for the core's edges")
    args = parser.parse_args()

    layout = Def(args.layout)
    lef = read_lefs(args.lef)
    dbu = layout.dbu
    site_height = round(lef_row_height(lef) * dbu)
    rows = layout.rows
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[3] for row in rows) + site_height)

    if len(args.regions) % 5:
        sys.exit("region density: each region needs a name and four edges")
    regions = []
    for index in range(0, len(args.regions), 5):
        name, *edges = args.regions[index:index + 5]
        box = []
        for value, origin, end in zip(edges, (core[0], core[1], core[0], core[1]), (core[2], core[3], core[2], core[3])):
            box.append(end if value in ("east", "north") else origin + round(float(value) * dbu))
        regions.append((name, box))

    cells = []
    for instance, (master, place) in layout.components.items():
        if master not in lef or place is None or lef[master]["class"] == "BLOCK" or lef[master].get("spacer"):
            continue
        width, height = (round(value * dbu) for value in lef[master]["size"])
        cells.append((place[0] + width / 2, place[1] + height / 2, width * height))

    # ---------------------------------------------------------------------------
    # Free row area and placed cells by region
    # ---------------------------------------------------------------------------

    print(f"{'region':<16} {'x from':>8} {'y from':>8} {'x to':>8} {'y to':>8} {'free um2':>10} "
          f"{'cells um2':>10} {'density':>8}")
    counted = 0
    for name, (llx, lly, urx, ury) in regions:
        free = sum((min(row[2], urx) - max(row[0], llx)) * site_height for row in rows
                   if lly <= row[1] < ury and min(row[2], urx) > max(row[0], llx)) / dbu ** 2
        area = sum(cell[2] for cell in cells if llx <= cell[0] < urx and lly <= cell[1] < ury) / dbu ** 2
        counted += area
        density = f"{100 * area / free:7.1f}%" if free else "      -"
        print(f"{name:<16} {(llx - core[0]) / dbu:8.2f} {(lly - core[1]) / dbu:8.2f} {(urx - core[0]) / dbu:8.2f} "
              f"{(ury - core[1]) / dbu:8.2f} {free:10.0f} {area:10.0f} {density}")

    free = sum((row[2] - row[0]) * site_height for row in rows) / dbu ** 2
    area = sum(cell[2] for cell in cells) / dbu ** 2
    print(f"{'core':<16} {0:8.2f} {0:8.2f} {(core[2] - core[0]) / dbu:8.2f} {(core[3] - core[1]) / dbu:8.2f} "
          f"{free:10.0f} {area:10.0f} {100 * area / free:7.1f}%")
    if abs(counted - area) > 1:
        sys.exit(f"region density: the regions hold {counted:.0f} of {area:.0f} um2 of cells, so they overlap "
                 f"or leave a gap")


if __name__ == "__main__":
    main()
