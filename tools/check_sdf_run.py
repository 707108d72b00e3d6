#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_sdf_run.py  Verdict of a scan shift run with SDF delays
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ANNOTATION = re.compile(
    r"^\[sdf\] .*cells (?P<cells>\d+)/(?P<cell_rows>\d+) matched "
    r"\((?P<not_found>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\);"
    r".* parse errors (?P<parse_errors>\d+);")
VIOLATIONS = re.compile(r"^\[tchk\] timing checks \(notifier x-injection ON, unit 1ps\): (\d+) violation")


# Wires into a top-level port whose delays round to 0 ps have nothing to
# apply, and the simulator leaves them out of its applied count.
PORT_WIRE = re.compile(r"^\s*\(INTERCONNECT \S+ ([^\s/]+) ((?:\([-\d.:]*\)\s*)+)\)\s*$")


def zero_port_wires(sdf):
    count = 0
    for line in sdf:
        found = PORT_WIRE.match(line)
        if found and all(abs(float(value)) < 0.0005 for value in re.findall(r"-?[\d.]+", found[2])):
            count += 1
    return count


def annotation_faults(line, zero_wires):
    if line is None:
        return ["no annotation summary in the log"]
    counts = {name: int(value) for name, value in line.groupdict().items()}
    faults = []
    if counts["cells"] == 0 or counts["cells"] != counts["cell_rows"]:
        faults.append(f"{counts['cells']} of {counts['cell_rows']} cells matched")
    if counts["not_found"] or counts["mismatch"] or counts["unresolved"] or counts["parse_errors"]:
        faults.append(f"{counts['not_found']} instances not found, {counts['mismatch']} of another cell, "
                      f"{counts['unresolved']} wires unresolved, {counts['parse_errors']} parse errors")
    for total, applied in (("paths", "paths_applied"), ("checks", "checks_applied")):
        if counts[total] == 0 or counts[applied] != counts[total]:
            faults.append(f"{counts[applied]} of {counts[total]} {total} applied")
    if counts["wires"] == 0 or not 0 <= counts["wires"] - counts["wires_applied"] <= zero_wires:
        faults.append(f"{counts['wires_applied']} of {counts['wires']} wires applied, "
                      f"{zero_wires} of them zero wires into ports")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Judge a scan shift run with SDF delays")
    parser.add_argument("--folder", required=True, help="run folder with sim.log, exit_code and violations.tsv")
    parser.add_argument("--name", required=True, help="name printed on each verdict line")
    parser.add_argument("--sdf", required=True, help="the SDF that the run annotated")
    args = parser.parse_args()
    folder = Path(args.folder)

    faults = []
    try:
        exit_code = (folder / "exit_code").read_text().strip()
        log = (folder / "sim.log").read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"{args.name}: {error}")
        print(f"{args.name}: FAIL")
        return 1
    if exit_code != "0":
        faults.append(f"exit code {exit_code or 'missing'}")
    if "scan: done" not in log:
        faults.append("the bench did not finish")

    # The SRAMs' BIST clock paths are absent from the SDF and keep the
    # model's own delay, so macros count as partly annotated. Only the rows
    # of the file are required to land.
    try:
        zero_wires = zero_port_wires(open(args.sdf))
    except OSError as error:
        zero_wires = 0
        faults.append(f"no SDF: {error}")
    annotation = next((match for match in map(ANNOTATION.match, log) if match), None)
    faults += annotation_faults(annotation, zero_wires)
    if annotation:
        print(f"{args.name}: annotated {annotation['cells']} cells, {annotation['paths']} paths, "
              f"{annotation['wires']} wires, {annotation['checks']} timing checks")
        print(f"{args.name}: {annotation['wires_applied']} of {annotation['wires']} wires applied, "
              f"{zero_wires} zero wires into ports")

    counted = next((match for match in map(VIOLATIONS.match, log) if match), None)
    if counted is None:
        faults.append("no timing-check summary with notifiers active in the log")
    elif int(counted[1]):
        faults.append(f"{counted[1]} timing-check violations")

    try:
        rows = (folder / "violations.tsv").read_text().splitlines()
    except OSError as error:
        rows = []
        faults.append(f"no violation list: {error}")
    if not rows or not rows[0].startswith("t\tinstance"):
        faults.append("the violation list has no header")
    elif len(rows) > 1:
        faults.append(f"{len(rows) - 1} rows in the violation list")
        for row in rows[1:4]:
            print(f"{args.name}: violation: {' '.join(row.split())}")

    for fault in faults:
        print(f"{args.name}: {fault}")
    print(f"{args.name}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
