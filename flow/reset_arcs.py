#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_arcs.py  Clock arrival added to an input's setup arcs
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

TABLE = re.compile(r"^ *(rise|fall)_constraint\((\w+)\) \{$")
QUOTED = re.compile(r'"([^"]*)"')


def fail(message):
    sys.exit(f"reset-arcs: {message}")


def block_end(lines, start, indent):
    closing = " " * indent + "}"
    for number in range(start + 1, len(lines)):
        if lines[number].rstrip("\n") == closing:
            return number
    fail(f"no end of the group opened on line {start + 1}")


def group_start(lines, header, what):
    found = [number for number, line in enumerate(lines) if line.rstrip("\n") == header]
    if len(found) != 1:
        fail(f"{what} found {len(found)} times")
    return found[0]


def template_starts(lines, name):
    start = group_start(lines, f"  lu_table_template({name}) {{", f"template {name}")
    end = block_end(lines, start, 2)
    starts = []
    for line in lines[start:end]:
        index = re.match(r' *index_[12]\("([^",]+),', line)
        if index:
            starts.append(float(index.group(1)))
    return starts


def numbers(text):
    return [float(value) for value in text.split(",")]


def shifted(text, shift):
    values = []
    for value in numbers(text):
        values.append(f"{value + shift:.5f}".rstrip("0").rstrip("."))
    return ",".join(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="timing model, changed in place")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--arc", action="append", required=True, metavar="CLOCK:EXPECTED:SHIFT",
                        help="related clock pin, the arc's value at zero slews before the change, "
                             "and the value to add, in ns")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    args = parser.parse_args()

    arcs = {}
    for text in args.arc:
        clock, expected, shift = text.split(":")
        arcs[clock] = (float(expected), float(shift))

    lines = open(args.lib).readlines()
    pin_start = group_start(lines, f'    pin("{args.pin}") {{', f"pin {args.pin} in {args.lib}")
    pin_end = block_end(lines, pin_start, 4)

    # Timing groups of the pin
    groups = []
    number = pin_start
    while number < pin_end:
        if lines[number].rstrip("\n") == "      timing() {":
            end = block_end(lines, number, 6)
            groups.append((number, end))
            number = end
        number += 1

    # Only the expected setup arcs may be there. The block has no hold
    # check from this pin (a false path), so a hold or removal arc would
    # contradict its constraints.
    seen = {}
    for start, end in groups:
        body = "".join(lines[start:end])
        related = re.findall(r'^ *related_pin : "([^"]+)";$', body, re.M)
        kind = re.findall(r"^ *timing_type : (\w+);$", body, re.M)
        if len(related) != 1 or kind != ["setup_rising"]:
            fail(f"{args.pin} has an arc of type {kind} to {related}, only setup_rising is expected")
        if related[0] in seen:
            fail(f"{args.pin} has two setup arcs to {related[0]}")
        seen[related[0]] = (start, end)
    if set(seen) != set(arcs):
        fail(f"{args.pin} has setup arcs to {sorted(seen)}, expected {sorted(arcs)}")

    for clock, (start, end) in sorted(seen.items()):
        expected, shift = arcs[clock]
        tables = []
        number = start + 1
        while number < end:
            table = TABLE.match(lines[number].rstrip("\n"))
            if table:
                close = block_end(lines, number, 8)
                tables.append((table.group(1), table.group(2), number + 1, close))
                number = close
            elif lines[number].strip().endswith("{"):
                fail(f"{args.pin} arc to {clock} holds an unexpected group: {lines[number].strip()}")
            number += 1
        if not tables:
            fail(f"{args.pin} arc to {clock} has no constraint table")

        corners = []
        for side, template, first, close in tables:
            if template_starts(lines, template) != [0.0, 0.0]:
                fail(f"template {template} does not start at zero slew")
            rows = [QUOTED.findall(line) for line in lines[first:close]]
            if not rows[0] or not lines[first].lstrip().startswith("values(") or any(len(row) != 1 for row in rows):
                fail(f"{args.pin} arc to {clock}, {side}: values not one quoted row a line")
            widths = {len(numbers(row[0])) for row in rows}
            if len(widths) != 1:
                fail(f"{args.pin} arc to {clock}, {side}: rows of unequal length")
            corners.append(numbers(rows[0][0])[0])
        if abs(max(corners) - expected) > args.tolerance:
            fail(f"{args.pin} arc to {clock} is {max(corners):.5f} ns at zero slews, expected {expected:.5f} ns")

        for side, template, first, close in tables:
            for number in range(first, close):
                lines[number] = QUOTED.sub(lambda found: f'"{shifted(found.group(1), shift)}"', lines[number])
        print(f"reset-arcs: {args.pin} to {clock}: {len(tables)} tables, {max(corners):.5f} + {shift:.5f} ns")

    temporary = args.lib + ".tmp"
    with open(temporary, "w") as out:
        out.writelines(lines)
    os.replace(temporary, args.lib)


if __name__ == "__main__":
    main()
