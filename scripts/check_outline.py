#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_outline.py  Outline, SRAM places and pins against another revision
# ---------------------------------------------------------------------------

import argparse
import sys

from check_floorplan import Checker, Def


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF of the revision whose outline is kept")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the revision checked")
    args = parser.parse_args()

    reference = Def(args.reference)
    layout = Def(args.layout)
    check = Checker()
    scale = layout.dbu / reference.dbu

    def um(value):
        return value / layout.dbu

    # Outline and rows
    die = tuple(round(value * scale) for value in reference.die)
    check.item("outline", layout.die == die,
               f"die {um(layout.die[2] - layout.die[0]):.2f} x {um(layout.die[3] - layout.die[1]):.2f} um, "
               f"reference {um(die[2] - die[0]):.2f} x {um(die[3] - die[1]):.2f} um")
    rows = sorted(tuple(round(value * scale) for value in row) for row in reference.rows)
    check.item("rows", sorted(layout.rows) == rows, f"{len(layout.rows)} rows, reference {len(rows)}")

    # SRAM places and orientations
    macros = {name: entry for name, entry in reference.components.items() if entry[0].startswith("RM_")}
    moved = [name for name, (master, place) in macros.items()
             if layout.components.get(name, (None, None))[0] != master
             or layout.components[name][1] != (round(place[0] * scale), round(place[1] * scale), place[2])]
    check.item("macros", macros and not moved,
               f"{len(macros)} SRAM macros, {len(moved)} placed otherwise {moved[:3]}")

    # Pins
    signal = {name: pin for name, pin in reference.pins.items() if pin["use"] != "POWER" and pin["use"] != "GROUND"}
    changed = [name for name, pin in signal.items()
               if name not in layout.pins or layout.pins[name]["layer"] != pin["layer"]
               or layout.pins[name]["place"] != tuple(round(value * scale) for value in pin["place"])]
    extra = sorted(set(name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND"))
                   - set(signal))
    check.item("pins", signal and not changed and not extra,
               f"{len(signal)} signal pins, {len(changed)} moved or missing {changed[:3]}, {len(extra)} extra")

    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
