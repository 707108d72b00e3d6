#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_grid_frozen.py  Power grid of a changed layout against its start
# ---------------------------------------------------------------------------

import argparse
import sys


def special_nets(path):
    lines, inside = [], False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                return lines
            elif inside:
                lines.append(" ".join(line.split()))
    sys.exit(f"FAIL  grid_frozen: no SPECIALNETS section in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the routed base")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    args = parser.parse_args()

    start = special_nets(args.start)
    final = special_nets(args.final)
    lost = sorted(set(start) - set(final))
    new = sorted(set(final) - set(start))
    if not start or lost or new or len(start) != len(final):
        print(f"FAIL  grid_frozen: {len(start)} lines of supply wiring at the start, {len(final)} now, "
              f"{len(lost)} lost, {len(new)} new")
        for line in (lost + new)[:5]:
            print(f"      {line[:120]}")
        sys.exit(1)
    print(f"PASS  grid_frozen: {len(start)} lines of supply wiring, every one as at the start")


if __name__ == "__main__":
    main()
