#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_spares.py  Spare cell reach and share on a final DEF
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

import numpy

from check_floorplan import Checker, Def, read_lefs

GATES = ("sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_and2_1 "
         "sg13g2_or2_1 sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1").split()


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

# The shared DEF reader does not reject a malformed statement, so every
# statement of the sections used here must open with a dash, and their
# count must match the header and what was read.
def read_final(path, lef):
    try:
        final = Def(path)
        with open(path) as file:
            text = file.read()
    except (OSError, AttributeError, IndexError, ValueError) as error:
        sys.exit(f"spares: cannot read {path}: {error}")
    for section, found in (("COMPONENTS", final.components), ("PINS", final.pins), ("NETS", final.nets)):
        header = re.search(rf"^{section} (\d+) (;)", text, re.M)
        end = text.find(f"END {section}", header.end()) if header else -1
        body = text[header.start(2):end] if end > 0 else ""
        count = body.count(";") - 1
        if not body or not int(header.group(1)) == count == len(found) or re.search(r";\s*[^-\s]", body):
            sys.exit(f"spares: cannot parse the {section} section of {path}")

    unknown = sorted({master for master, place in final.components.values() if master not in lef})
    if unknown:
        sys.exit(f"spares: masters not in the LEFs: {' '.join(unknown[:5])}")
    unplaced = [name for name, (master, place) in final.components.items() if place is None]
    if unplaced:
        sys.exit(f"spares: {len(unplaced)} components have no placement, {unplaced[0]} first")
    return final


def centre(place, size, dbu):
    x, y, orient = place
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return x / dbu + width / 2, y / dbu + height / 2


# Manhattan distance from every cell to its nearest target, in blocks to
# bound the memory of the cell by target array
def nearest(cells, targets):
    best = numpy.full(len(cells), numpy.inf)
    if not len(targets):
        return best
    for start in range(0, len(cells), 4096):
        block = cells[start:start + 4096]
        span = numpy.abs(block[:, :1] - targets[:, 0])
        span += numpy.abs(block[:, 1:] - targets[:, 1])
        best[start:start + 4096] = span.min(axis=1)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="final", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flop", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--gates", nargs="+", default=GATES)
    parser.add_argument("--ties", nargs="+", default=["sg13g2_tielo", "sg13g2_tiehi"])
    parser.add_argument("--filler", nargs="+", default=["sg13g2_fill_*", "sg13g2_decap_*"],
                        help="masters left out of the share, as glob patterns")
    parser.add_argument("--radius", type=float, default=200.0, help="um, centre to centre")
    parser.add_argument("--max-share", type=float, default=0.02)
    args = parser.parse_args()

    try:
        lef = read_lefs(args.lef)
    except (OSError, IndexError, ValueError) as error:
        sys.exit(f"spares: cannot read the LEFs: {error}")
    final = read_final(args.final, lef)
    types = [args.flop] + args.gates
    missing = [master for master in types + args.ties if master not in lef]
    if missing:
        sys.exit(f"spares: {' '.join(missing)} not in the LEFs")

    # ---------------------------------------------------------------------------
    # Cells and share
    # ---------------------------------------------------------------------------

    cells = {name: (master, place) for name, (master, place) in final.components.items()
             if lef[master]["class"] != "BLOCK"}
    if not cells:
        sys.exit(f"spares: no standard cells in {args.final}")
    counted = [name for name, (master, place) in cells.items()
               if not any(fnmatch.fnmatchcase(master, pattern) for pattern in args.filler)]
    spent = [name for name in counted if name.startswith("spare_")]
    if not spent:
        sys.exit(f"spares: no spare_ instances in {args.final}")
    share = len(spent) / len(counted)

    # ---------------------------------------------------------------------------
    # Free spares
    # ---------------------------------------------------------------------------

    pin_net = {}
    for net, pairs in final.nets.items():
        for instance, pin in pairs:
            if instance.startswith("spare_"):
                pin_net[instance, pin] = net

    def drivers(net):
        return [(instance, pin) for instance, pin in final.nets[net]
                if (final.pins[pin]["direction"] != "OUTPUT" if instance == "PIN"
                    else lef[final.components[instance][0]]["pins"].get(pin) == "OUTPUT")]

    def tied(net):
        found = drivers(net) if net else []
        return len(found) == 1 and found[0][0] != "PIN" and final.components[found[0][0]][0] in args.ties

    # A spare is free while its output loads nothing and every input but
    # the clock sits on a tie net. The clock stays on its tree leaf.
    def free(name, master):
        pins = lef[master]["pins"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT" and pin != "CLK"]
        loaded = any(final.nets[pin_net[name, pin]] != [(name, pin)]
                     for pin in outputs if (name, pin) in pin_net)
        return not loaded and all(tied(pin_net.get((name, pin))) for pin in inputs)

    spares = {master: [] for master in types}
    placed = {master: 0 for master in types}
    for name in spent:
        master = cells[name][0]
        if master in spares:
            placed[master] += 1
            if free(name, master):
                spares[master].append(centre(cells[name][1], lef[master]["size"], final.dbu))
    if not any(placed.values()):
        sys.exit(f"spares: no spare_ instance is a {' or '.join(types)}")

    # ---------------------------------------------------------------------------
    # Distances
    # ---------------------------------------------------------------------------

    names = list(cells)
    points = numpy.array([centre(place, lef[master]["size"], final.dbu) for master, place in cells.values()])
    reach = {master: nearest(points, numpy.array(spares[master]).reshape(-1, 2)) for master in types}
    table = numpy.stack([reach[master] for master in types])
    worst_type, worst_cell = numpy.unravel_index(numpy.argmax(table), table.shape)
    worst = table[worst_type, worst_cell]

    gate_counts = sorted(len(spares[master]) for master in args.gates)
    gate_text = (f"{gate_counts[0]} free of each gate type" if gate_counts[0] == gate_counts[-1]
                 else f"{gate_counts[0]} to {gate_counts[-1]} free of each gate type")
    print(f"spares: {len(spent)} cells of {len(counted):,} ({100 * share:.2f}%), "
          f"{len(spares[args.flop])} free flops, {gate_text}")
    x, y = points[worst_cell]
    if numpy.isfinite(worst):
        reached = f"worst distance {worst:.1f} um to a free {types[worst_type]}"
        print(f"spares: {reached} (cell {names[worst_cell]} at {x:.1f}, {y:.1f})")
    else:
        reached = f"no free {types[worst_type]}"
        print(f"spares: {reached} anywhere")
    for master in types:
        farthest = f"{reach[master].max():8.1f} um" if spares[master] else "    none free"
        print(f"      {master:<18} {len(spares[master]):>4} free of {placed[master]:>4}   worst {farthest}")

    check = Checker()
    check.item("spares/distance", worst <= args.radius, f"{reached}, radius {args.radius:g} um")
    check.item("spares/share", share <= args.max_share,
               f"{100 * share:.2f}% of standard cells, limit {100 * args.max_share:g}%")
    print(f"{'FAIL' if check.failed else 'PASS'}  spares, {check.failed} of 2 items failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
