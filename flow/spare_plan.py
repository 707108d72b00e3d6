#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_plan.py  Fewest spare groups that reach every row sample
# ---------------------------------------------------------------------------

import argparse
import sys

import numpy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", required=True, help="x y of each free row point, in um")
    parser.add_argument("--reach", type=float, required=True, help="Manhattan reach of a group, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = numpy.loadtxt(args.samples, ndmin=2)
    if points.shape[0] == 0 or points.shape[1] != 2:
        sys.exit("spare plan: no samples")

    # A Manhattan ball is a square in coordinates turned by 45 degrees, so
    # the samples that a candidate reaches are counted on a prefix-summed
    # histogram of that plane. Every sample is a candidate.
    turned = numpy.stack([points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]], axis=1)
    cell = args.reach / 32
    origin = turned.min(axis=0) - args.reach - cell
    size = numpy.ceil((turned.max(axis=0) + args.reach + cell - origin) / cell).astype(int) + 1
    index = numpy.floor((turned - origin) / cell).astype(int)
    span = int(args.reach // cell)
    low = index - span
    high = index + span

    left = numpy.ones(len(points), dtype=bool)
    groups = []
    while left.any():
        histogram = numpy.zeros(size + 1)
        numpy.add.at(histogram, (index[left, 0] + 1, index[left, 1] + 1), 1)
        total = histogram.cumsum(axis=0).cumsum(axis=1)
        counts = (total[high[:, 0] + 1, high[:, 1] + 1] - total[low[:, 0], high[:, 1] + 1]
                  - total[high[:, 0] + 1, low[:, 1]] + total[low[:, 0], low[:, 1]])
        # The histogram's cells blur the edge of the reach, so the leading
        # candidates are counted again exactly
        leading = numpy.argsort(counts)[-64:]
        exact = [int(((numpy.abs(points[left] - points[candidate]).sum(axis=1)) <= args.reach).sum())
                 for candidate in leading]
        best = int(leading[int(numpy.argmax(exact))])
        if max(exact) == 0:
            best = int(numpy.flatnonzero(left)[0])
        left &= numpy.abs(points - points[best]).sum(axis=1) > args.reach
        groups.append(points[best])

    # Groups whose samples all lie within reach of the others go, latest first
    for group in reversed(list(range(len(groups)))):
        others = [place for number, place in enumerate(groups) if number != group]
        if not others:
            continue
        distance = numpy.min([numpy.abs(points - place).sum(axis=1) for place in others], axis=0)
        if (distance <= args.reach).all():
            groups = others

    with open(args.out, "w") as out:
        for x, y in groups:
            out.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare plan: {len(groups)} groups reach {len(points)} samples within {args.reach:g} um")


if __name__ == "__main__":
    main()
