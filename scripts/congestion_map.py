#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_map.py  Route demand by layer from global route guides
# ---------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import read_lefs


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# A guide box of one gcell is a pin's access or a via, a longer one a wire.
# Each gcell that a net's wires cross on a layer counts once.
def read_guides(path):
    boxes = []
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("(", ")"):
            continue
        if len(words) == 5:
            boxes.append((net, int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
        else:
            net = words[0]
    if not boxes:
        return 0, {}
    gcell = min(min(box[3] - box[1], box[4] - box[2]) for box in boxes)

    demand = defaultdict(lambda: defaultdict(set))
    for net, x1, y1, x2, y2, layer in boxes:
        if x2 - x1 <= gcell and y2 - y1 <= gcell:
            continue
        for x in range(x1, x2, gcell):
            for y in range(y1, y2, gcell):
                demand[layer][x, y].add(net)
    return gcell, {layer: {cell: len(nets) for cell, nets in cells.items()} for layer, cells in demand.items()}


def read_layers(tech_lef):
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:1] == ["DIRECTION"]:
            layers.setdefault(name, {})["direction"] = words[1]
        elif name and words[:1] == ["PITCH"]:
            layers.setdefault(name, {})["pitch"] = float(words[1])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    return layers


def read_macros(def_path, lef_paths):
    sizes = {name: entry["size"] for name, entry in read_lefs(lef_paths).items()}
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    boxes = []
    for found in re.finditer(r"- (\S+) (RM_\S+) .*?(?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        width, height = sizes[found.group(2)]
        x, y = int(found.group(3)), int(found.group(4))
        if found.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + round(width * dbu), y + round(height * dbu)))
    return dbu, die, boxes


# ---------------------------------------------------------------------------
# Map
# ---------------------------------------------------------------------------

COLOURS = ((0.5, (20, 20, 90)), (0.7, (30, 110, 200)), (0.85, (40, 170, 60)), (0.95, (230, 200, 40)),
           (1.0, (240, 120, 20)), (float("inf"), (220, 20, 20)))


def colour(ratio):
    for limit, rgb in COLOURS:
        if ratio <= limit:
            return rgb
    return COLOURS[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--adjust", required=True, help="pairs of layer and share kept unused")
    parser.add_argument("--blocked", default="Metal1 Metal2 Metal3 Metal4", help="layers that macros block")
    parser.add_argument("--window", nargs=5, action="append", default=[], metavar=("NAME", "X1", "Y1", "X2", "Y2"),
                        help="a region on the die in um whose mean and highest demand are given by layer")
    parser.add_argument("--out", required=True, help="stem of the pictures and the table")
    args = parser.parse_args()

    gcell, demand = read_guides(args.guide)
    layers = read_layers(args.tech_lef)
    dbu, die, macros = read_macros(args.def_path, args.lef)
    words = args.adjust.split()
    adjust = dict(zip(words[0::2], (float(value) for value in words[1::2])))
    blocked = set(args.blocked.split())
    if not demand:
        sys.exit(f"congestion map: no guides in {args.guide}")

    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    def covered(x, y):
        return any(box[0] <= x and x + gcell <= box[2] and box[1] <= y and y + gcell <= box[3] for box in macros)

    lines = ["layer   gcells  mean  >0.85  >0.95  >1.00  worst  at (um)"]
    for layer in sorted(adjust):
        if layer not in layers or "pitch" not in layers[layer]:
            sys.exit(f"congestion map: no pitch for {layer} in {args.tech_lef}")
        tracks = (gcell / dbu) / layers[layer]["pitch"] * (1.0 - adjust[layer])
        counts = demand.get(layer, {})
        pixels = []
        ratios = []
        worst = (0.0, None)
        for row in range(rows - 1, -1, -1):
            for column in range(columns):
                x, y = die[0] + column * gcell, die[1] + row * gcell
                if layer in blocked and covered(x, y):
                    pixels.append((60, 60, 60))
                    continue
                ratio = counts.get((x, y), 0) / tracks
                ratios.append(ratio)
                worst = max(worst, (ratio, (x / dbu, y / dbu)), key=lambda item: item[0])
                pixels.append(colour(ratio))
        mean = sum(ratios) / len(ratios)
        lines.append(f"{layer:<7} {len(ratios):6d}  {mean:.2f}  {sum(r > 0.85 for r in ratios):5d}  "
                     f"{sum(r > 0.95 for r in ratios):5d}  {sum(r > 1.0 for r in ratios):5d}  {worst[0]:5.2f}  "
                     f"({worst[1][0]:.0f}, {worst[1][1]:.0f})")

        ppm = Path(f"{args.out}_{layer}.ppm")
        with open(ppm, "wb") as image:
            image.write(f"P6 {columns} {rows} 255\n".encode())
            image.write(bytes(value for pixel in pixels for value in pixel))
        subprocess.run(["convert", str(ppm), "-scale", "200%", f"{args.out}_{layer}.png"], check=True)
        ppm.unlink()

    # Demand over the adjusted tracks inside each window, open gcells only
    if args.window:
        lines.append("")
        lines.append("window           layer   gcells  mean  worst")
    for name, *edges in args.window:
        low_x, low_y, high_x, high_y = (round(float(value) * dbu) for value in edges)
        for layer in sorted(adjust):
            tracks = (gcell / dbu) / layers[layer]["pitch"] * (1.0 - adjust[layer])
            ratios = [demand.get(layer, {}).get((x, y), 0) / tracks
                      for x in range(die[0], die[2], gcell) for y in range(die[1], die[3], gcell)
                      if low_x <= x and x + gcell <= high_x and low_y <= y and y + gcell <= high_y
                      and not (layer in blocked and covered(x, y))]
            if not ratios:
                sys.exit(f"congestion map: window {name} holds no open gcell on {layer}")
            lines.append(f"{name:<16} {layer:<7} {len(ratios):6d}  {sum(ratios) / len(ratios):.2f}  {max(ratios):5.2f}")

    Path(f"{args.out}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
