#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# target_slack.py  Slack rows of the targets table from a sign-off run
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

SLOW  = "slow_1p08V_125C"
FAST  = "fast_1p32V_m40C"
MODES = ("func", "shift")


def fail(message):
    sys.exit(f"target slack: {message}")


def group_slacks(report):
    """Worst slack of each path group in a setup or hold report."""
    worst = {}
    group = None
    for line in report.read_text().splitlines():
        found = re.match(r"^Path Group: (.+)$", line)
        if found:
            group = found.group(1).strip()
            continue
        found = re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            if group is None:
                fail(f"a slack before any path group in {report}")
            worst[group] = min(worst.get(group, float("inf")), float(found.group(1)))
            group = None
    return worst


def endpoint_slacks(facts, side, check):
    """Endpoint, startpoint and slack of each timed end in a facts file."""
    rows = []
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side or fields[2] != check:
            continue
        if len(fields) < 7:
            fail(f"a slack row without its ends in {facts}: {line}")
        rows.append((fields[5], fields[6], float(fields[4])))
    if not rows:
        fail(f"no {side} {check} slack in {facts}")
    return rows


def worst(rows, keep, what):
    kept = [slack for end, start, slack in rows if keep(end, start)]
    if not kept:
        fail(f"no path for {what}")
    return min(kept)


def gate_or_sram(end, start):
    return end.endswith("/GATE") or ".u_macro/" in end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="output folder of a sign-off run with its slack check")
    args = parser.parse_args()

    figures = {}
    for mode in MODES:
        for corner, side, check, report in ((SLOW, "max", "setup", "setup.rpt"), (FAST, "min", "hold", "hold.rpt")):
            folder = args.run / "timing" / mode / corner
            if not (folder / report).is_file() or not (folder / "sta.tsv").is_file():
                fail(f"{folder} lacks {report} or sta.tsv")
            groups = group_slacks(folder / report)
            rows = endpoint_slacks(folder / "sta.tsv", side, check)
            for clock in ("clk_sample", "clk_fabric"):
                if clock not in groups:
                    fail(f"no path group {clock} in {folder / report}")
                figures.setdefault((check, clock), []).append(groups[clock])
            figures.setdefault((check, "gate and SRAM pins"), []).append(worst(rows, gate_or_sram, "gate and SRAM pins"))
            if check == "setup":
                figures.setdefault((check, "SRAM reads"), []).append(
                    worst(rows, lambda end, start: ".u_macro/" in start and "DOUT" in start, "SRAM reads"))
                if mode == "func":
                    figures[(check, "classifier loop")] = [worst(
                        rows, lambda end, start: end.startswith("u_classify.") and start.startswith("u_classify."),
                        "classifier loop")]

    for (check, what), values in figures.items():
        print(f"{check:6s} {what:20s} {min(values):+.3f}")


if __name__ == "__main__":
    main()
