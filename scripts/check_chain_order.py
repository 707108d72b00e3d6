#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_chain_order.py  Scan chains of a netlist against their planned order
# ---------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from eco_plan import Design


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and compare their order")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="lines of 'chain N: FLOP FLOP ...'")
    arguments = parser.parse_args()

    planned = {}
    for line in open(arguments.order):
        head, _, members = line.partition(":")
        if not head.startswith("chain ") or not members.strip():
            sys.exit(f"chain order: unreadable line in {arguments.order}: {line.strip()[:60]}")
        planned[int(head.split()[1])] = members.split()
    if not planned:
        sys.exit(f"chain order: no chain in {arguments.order}")

    traced = Design(arguments.netlist, {}).chains()
    faults = 0
    for index in sorted(set(planned) | set(traced)):
        expected, found = planned.get(index, []), traced.get(index, [])
        if expected == found:
            print(f"chain order: chain {index}, {len(found)} flops as planned")
            continue
        faults += 1
        position = next((step for step, (a, b) in enumerate(zip(expected, found)) if a != b),
                        min(len(expected), len(found)))
        print(f"chain order: chain {index} differs at flop {position}: planned "
              f"{expected[position] if position < len(expected) else 'the end'}, traced "
              f"{found[position] if position < len(found) else 'the end'} "
              f"({len(expected)} planned, {len(found)} traced)")
    if faults:
        sys.exit(f"chain order: FAIL, {faults} chains differ")
    print(f"chain order: PASS, {len(planned)} chains")


if __name__ == "__main__":
    main()
