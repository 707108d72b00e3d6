#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# macro_decks.py  Kit DRC and LVS decks on one SRAM macro
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2"
DRC_DIR = KIT / "libs.tech/klayout/tech/drc"
LVS_DIR = KIT / "libs.tech/klayout/tech/lvs"
SRAM_DIR = KIT / "libs.ref/sg13g2_sram"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)

# The runner leaves antenna rules out unless asked, and runs the main
# tables, density and the extra rules (sg13g2_maximal) by default.
DRC_OPTIONS = ["--run_mode=deep", "--antenna"]
TABLE_FOLDERS = ["feol", "beol", "forbidden", "geometry", "pin"]
EXTRA_DECKS = ["antenna", "density", "sg13g2_maximal"]


def run_logged(command, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(str(word) for word in command) + "\n\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            code = None
    return code, time.time() - start


def fresh_folder(path):
    path.mkdir(parents=True, exist_ok=True)
    for stale in path.glob("*"):
        if stale.is_file():
            stale.unlink()
    return path


def expected_drc_parts(threads):
    # One process runs the main tables as one part, and more split them by
    # table, named as the runner names them from its rule deck files.
    if threads == 1:
        return ["main"] + EXTRA_DECKS
    parts = []
    for folder in TABLE_FOLDERS:
        for deck in sorted((DRC_DIR / "rule_decks" / folder).glob("*.drc")):
            words = deck.stem.split("_")
            parts.append("_".join(words[2:]) if len(words) >= 3 else deck.stem)
    return parts + EXTRA_DECKS


def deck_of(part):
    return DRC_DIR / "rule_decks" / f"{part}.drc" if part in EXTRA_DECKS else DRC_DIR / "ihp-sg13g2.drc"


# ---------------------------------------------------------------------------
# DRC report
# ---------------------------------------------------------------------------

def category_names(element, prefix=""):
    names = []
    for category in element.findall("category"):
        name = prefix + category.findtext("name", "").strip("'")
        names.append(name)
        nested = category.find("categories")
        if nested is not None:
            names += category_names(nested, name + ".")
    return names


def marker_place(values):
    # Density markers also carry text values, which hold numbers too.
    shapes = [value for value in values if not value.startswith(("text:", "float:", "int:"))]
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", " ".join(shapes))]
    xs, ys = numbers[0::2], numbers[1::2]
    if not xs or not ys:
        return "?"
    return f"({(min(xs) + max(xs)) / 2:.3f}, {(min(ys) + max(ys)) / 2:.3f})"


def read_lyrdb(path):
    root = ElementTree.parse(path).getroot()
    rules = category_names(root.find("categories"))
    markers = []
    for item in root.find("items").findall("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = item.find("values")
        texts = [] if values is None else [value.text or "" for value in values.findall("value")]
        markers.append((rule, cell, marker_place(texts)))
    return rules, markers


def check_drc(args, gds, out):
    drc_dir = fresh_folder(out / "drc")

    command = [PYTHON, DRC_DIR / "run_drc.py", f"--path={gds}", f"--topcell={args.macro}",
               f"--run_dir={drc_dir}", f"--mp={args.threads}", "--density_thr=1"] + DRC_OPTIONS
    code, seconds = run_logged(command, out / "drc.log", args.timeout)
    lines = [f"drc options   {' '.join(['--mp=' + str(args.threads), '--density_thr=1'] + DRC_OPTIONS)}",
             f"drc time      {seconds:.0f} s"]
    failures = []

    if code is None:
        failures.append(f"drc timed out after {args.timeout} s")
    elif code not in (0, 1):
        failures.append(f"drc runner exited {code}")

    # A part that raises in the runner's pool is only logged there, and the
    # merged report then passes without it, so every part is checked here.
    runner_log = (out / "drc.log").read_text(errors="replace")
    for line in runner_log.splitlines():
        if "generated an exception" in line or "Traceback" in line:
            failures.append(f"drc runner: {line.strip()}")
    stem = f"{gds.stem}_{args.macro}"
    parts = expected_drc_parts(args.threads)
    missing = []
    for part in parts:
        part_log = drc_dir / f"{stem}_{part}.log"
        ends = "completed in" in deck_of(part).read_text()
        if not part_log.is_file() or (ends and "completed in" not in part_log.read_text(errors="replace")):
            missing.append(part)
    if missing:
        failures.append(f"drc parts not finished: {' '.join(missing)}")
    lines.append(f"drc parts     {len(parts) - len(missing)} of {len(parts)} finished")

    report = drc_dir / f"{stem}_full.lyrdb"
    try:
        rules, markers = read_lyrdb(report)
    except (OSError, ElementTree.ParseError, AttributeError) as error:
        failures.append(f"drc report unread: {report}: {error}")
        return lines, failures

    counts = Counter(rule for rule, _, _ in markers)
    lines.append(f"drc rules     {len(rules)} run, {len(counts)} with markers, {len(markers)} markers")
    lines.append(f"drc report    {report}")
    with open(out / "drc_markers.txt", "w") as listing:
        for rule, cell, place in markers:
            listing.write(f"{rule:28s} {cell:40s} {place}\n")
    for rule, count in sorted(counts.items()):
        places = [place for name, _, place in markers if name == rule][:3]
        more = " ..." if count > 3 else ""
        lines.append(f"  marker      {rule:24s} {count:6d}  at {' '.join(places)}{more}")
    if markers:
        failures.append(f"drc {len(markers)} markers on {len(counts)} rules")
    if code == 1 and not markers:
        failures.append("drc runner failed with no marker in the report")
    return lines, failures


# ---------------------------------------------------------------------------
# LVS comparison
# ---------------------------------------------------------------------------

def compare_summary(lvsdb_path, macro):
    lvs = db.LayoutVsSchematic()
    lvs.read(str(lvsdb_path))
    xref = lvs.xref()
    lines = []
    mismatched = 0
    for pair in xref.each_circuit_pair():
        layout, schematic = pair.first(), pair.second()
        name = (layout or schematic).name
        status = str(pair.status()).split(".")[-1]
        bad = Counter()
        for kind, iterator in (("net", xref.each_net_pair), ("device", xref.each_device_pair),
                               ("pin", xref.each_pin_pair), ("subcircuit", xref.each_subcircuit_pair)):
            for item in iterator(pair):
                item_status = str(item.status()).split(".")[-1]
                if item_status not in ("Match", "MatchWithWarning"):
                    bad[kind] += 1
        if status not in ("Match", "MatchWithWarning") or bad or layout is None or schematic is None:
            mismatched += 1
            side = "layout only" if schematic is None else "schematic only" if layout is None else status
            detail = ", ".join(f"{count} {kind}s" for kind, count in sorted(bad.items()))
            lines.append(f"  circuit     {name:40s} {side} {detail}".rstrip())
        elif name == macro:
            lines.append(f"  circuit     {name:40s} {status}, {lvs.netlist().circuit_by_name(name).net_count()} nets")
    return mismatched, lines


def check_lvs(args, gds, cdl, out):
    lvs_dir = fresh_folder(out / "lvs")

    command = [PYTHON, LVS_DIR / "run_lvs.py", f"--layout={gds}", f"--netlist={cdl}",
               f"--topcell={args.macro}", f"--run_dir={lvs_dir}", "--run_mode=deep"]
    code, seconds = run_logged(command, out / "lvs.log", args.timeout)
    lines = ["lvs options   --run_mode=deep", f"lvs netlist   {cdl}", f"lvs time      {seconds:.0f} s"]
    failures = []

    if code is None:
        failures.append(f"lvs timed out after {args.timeout} s")
    elif code != 0:
        failures.append(f"lvs runner exited {code}")

    # The runner exits 0 on a mismatch too, so the verdict is read from the
    # deck's own log and the comparison database.
    deck_log = lvs_dir / f"{gds.stem}.log"
    text = deck_log.read_text(errors="replace") if deck_log.is_file() else ""
    if "Congratulations! Netlists match." in text:
        lines.append("lvs verdict   netlists match")
    elif "ERROR : Netlists don't match" in text:
        lines.append("lvs verdict   netlists do not match")
        failures.append("lvs netlists do not match")
    else:
        lines.append("lvs verdict   none")
        failures.append(f"lvs gave no verdict in {deck_log}")

    # The deck drops the strict port comparison by itself for some SRAM cells.
    relaxed = re.search(r"IGNORE_TOP_PORTS_MISMATCH option: true", text)
    lines.append(f"lvs top ports {'not compared (deck default)' if relaxed else 'compared strictly'}")
    for line in text.splitlines():
        if "ERROR" in line or "WARNING" in line:
            lines.append(f"  deck        {line.split(' : ', 1)[-1].strip()[:110]}")

    lvsdb = lvs_dir / f"{gds.stem}.lvsdb"
    try:
        mismatched, summary = compare_summary(lvsdb, args.macro)
    except Exception as error:
        failures.append(f"lvs report unread: {lvsdb}: {error}")
        return lines, failures
    lines.append(f"lvs circuits  {mismatched} not matched")
    lines += summary
    if mismatched:
        failures.append(f"lvs {mismatched} circuits not matched")
    return lines, failures


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True, help="kit SRAM name, also the top cell and subcircuit")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--gds", type=Path, help="layout other than the kit's, such as a fault copy")
    parser.add_argument("--cdl", type=Path, help="netlist other than the kit's")
    parser.add_argument("--threads", type=int, default=2, help="DRC parts run at once")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each deck")
    args = parser.parse_args()

    gds = (args.gds or SRAM_DIR / "gds" / f"{args.macro}.gds").resolve()
    cdl = (args.cdl or SRAM_DIR / "cdl" / f"{args.macro}.cdl").resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()

    lines = [f"macro         {args.macro}", f"layout        {gds}"]
    failures = []
    for path in (gds, cdl):
        if not path.is_file():
            failures.append(f"missing input {path}")
    version = subprocess.run(["klayout", "-v"], capture_output=True, text=True).stdout.strip()
    lines.append(f"klayout       {version}")

    if not failures:
        drc_lines, drc_failures = check_drc(args, gds, out)
        lvs_lines, lvs_failures = check_lvs(args, gds, cdl, out)
        lines += drc_lines + lvs_lines
        failures += drc_failures + lvs_failures

    lines += [f"FAIL  {failure}" for failure in failures]
    lines.append(f"{'FAIL' if failures else 'PASS'}  {args.macro} alone: drc and lvs")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
