#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_passes.py  Router markers of each pass by region
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import Def, read_lefs
from check_outline import edge_of, signal_pins

MACRO_MIN_HEIGHT = 5.0
TOP_REGIONS      = 8


def fail(message):
    raise SystemExit(f"route_passes: {message}")


# ---------------------------------------------------------------------------
# Router log
# ---------------------------------------------------------------------------

PASS_START = re.compile(r"Start (\d+)(?:st|nd|rd|th) optimization iteration")
PASS_COUNT = re.compile(r"Number of violations = (\d+)")


# Passes of the first detailed route in the log, each with its count by
# type and by layer. A later route, such as the one after hold repair, is
# left out.
def read_log(path):
    if not os.path.isfile(path):
        fail(f"cannot read the log {path}")
    passes = {}
    number = None
    table = None
    layers = None
    started = False
    for line in open(path, errors="replace"):
        if "Start detail routing" in line:
            if started:
                break
            started = True
            continue
        if not started:
            continue
        if "Complete detail routing" in line:
            break
        found = PASS_START.search(line)
        if found:
            number = int(found.group(1))
            continue
        found = PASS_COUNT.search(line)
        if found:
            if number is not None:
                passes[number] = {"count": int(found.group(1)), "types": Counter(), "layers": Counter()}
                table = number
            number = None
            continue
        words = line.split()
        if table is not None and words[:1] == ["Viol/Layer"]:
            layers = words[1:]
        elif table is not None and layers and len(words) > len(layers) \
                and all(word.isdigit() for word in words[-len(layers):]):
            values = [int(word) for word in words[-len(layers):]]
            passes[table]["types"][" ".join(words[:-len(layers)])] += sum(values)
            for layer, value in zip(layers, values):
                passes[table]["layers"][layer] += value
        else:
            table = None
            layers = None
    if not passes:
        fail(f"{path} holds no pass of a detailed route")
    if sorted(passes) != list(range(len(passes))):
        fail(f"{path} lists passes {sorted(passes)}, not an unbroken run from 0")
    return passes


# ---------------------------------------------------------------------------
# Marker reports
# ---------------------------------------------------------------------------

NUMBER = r"(-?\d+(?:\.\d+)?)"
MARKER_TYPE = re.compile(r"^violation type: (.+?)\s*$")
MARKER_SOURCES = re.compile(r"^\s+srcs:(.*)$")
MARKER_BOX = re.compile(rf"^\s+bbox = \(\s*{NUMBER},\s*{NUMBER}\s*\) - \(\s*{NUMBER},\s*{NUMBER}\s*\)"
                        rf" on Layer (\S+)\s*$")


def read_report(path):
    markers = []
    marker = None
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        found = MARKER_TYPE.match(line)
        if found and marker is None:
            marker = {"type": found.group(1)}
            continue
        found = MARKER_SOURCES.match(line)
        if found and marker is not None and "sources" not in marker:
            marker["sources"] = found.group(1).split()
            continue
        found = MARKER_BOX.match(line)
        if found and marker is not None and "sources" in marker:
            x1, y1, x2, y2 = (float(value) for value in found.groups()[:4])
            marker.update(box=(x1, y1, x2, y2), layer=found.group(5))
            markers.append(marker)
            marker = None
            continue
        fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if marker is not None:
        fail(f"{path}: the last marker ends before its box")
    return markers


# ---------------------------------------------------------------------------
# Regions of the floorplan
# ---------------------------------------------------------------------------

class Floorplan:
    def __init__(self, def_path, lef_paths, edge_margin, pin_margin, channel_width):
        for path in [def_path] + lef_paths:
            if not os.path.isfile(path):
                fail(f"cannot read {path}")
        layout = Def(def_path)
        sizes = {name: macro["size"] for name, macro in read_lefs(lef_paths).items() if macro["size"]}
        um = 1.0 / layout.dbu
        self.die = tuple(value * um for value in layout.die)
        self.edge_margin = edge_margin
        self.pin_margin = pin_margin

        # SRAM boxes by wrapper
        self.macros = {}
        for name, (master, place) in layout.components.items():
            if master not in sizes or place is None or sizes[master][1] <= MACRO_MIN_HEIGHT:
                continue
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = place[0] * um, place[1] * um
            wrapper = re.sub(r"[./]u_macro$", "", name)
            self.macros[wrapper] = (x, y, x + width, y + height)
        if not self.macros:
            fail(f"no SRAM of {', '.join(sorted(sizes))} is placed in {def_path}")

        # Pin span along each die edge
        self.pin_spans = {}
        for pin in signal_pins(layout).values():
            if pin["place"] is None:
                continue
            edge, offset = edge_of(layout.die, pin["place"])
            low, high = self.pin_spans.get(edge, (offset * um, offset * um))
            self.pin_spans[edge] = (min(low, offset * um), max(high, offset * um))

        # Channels between SRAMs that face each other across a narrow gap
        self.channels = []
        for first, (ax1, ay1, ax2, ay2) in self.macros.items():
            for second, (bx1, by1, bx2, by2) in self.macros.items():
                if 0 < bx1 - ax2 <= channel_width and min(ay2, by2) > max(ay1, by1):
                    self.channels.append((f"channel {first}/{second}", (ax2, max(ay1, by1), bx1, min(ay2, by2))))
                if 0 < by1 - ay2 <= channel_width and min(ax2, bx2) > max(ax1, bx1):
                    self.channels.append((f"channel {first}/{second}", (max(ax1, bx1), ay2, min(ax2, bx2), by1)))

        # Pockets beside an SRAM that is lower than the others of its row
        self.pockets = []
        for wrapper, (x1, y1, x2, y2) in self.macros.items():
            row = [box for box in self.macros.values() if min(y2, box[3]) > max(y1, box[1])]
            row_low = min(box[1] for box in row)
            row_high = max(box[3] for box in row)
            if row_high - y2 > edge_margin:
                self.pockets.append((f"pocket over {wrapper}", (x1, y2, x2, row_high)))
            if y1 - row_low > edge_margin:
                self.pockets.append((f"pocket under {wrapper}", (x1, row_low, x2, y1)))

    def region(self, x, y):
        margin = self.edge_margin
        for wrapper, (x1, y1, x2, y2) in self.macros.items():
            if x1 - margin <= x <= x2 + margin and y1 - margin <= y <= y2 + margin:
                distances = {"west": abs(x - x1), "east": abs(x - x2), "south": abs(y - y1), "north": abs(y - y2)}
                side = min(distances, key=distances.get)
                if distances[side] <= margin:
                    return f"{wrapper} {side} edge"
                return f"over {wrapper}"

        die_x1, die_y1, die_x2, die_y2 = self.die
        for edge, distance, along in (("west", x - die_x1, y), ("east", die_x2 - x, y),
                                      ("south", y - die_y1, x), ("north", die_y2 - y, x)):
            low, high = self.pin_spans.get(edge, (None, None))
            if low is not None and distance <= self.pin_margin and low <= along <= high:
                return f"{edge} pin span"

        for name, (x1, y1, x2, y2) in self.channels + self.pockets:
            if x1 <= x <= x2 and y1 <= y <= y2:
                return name

        column = min(int(3 * (x - die_x1) / (die_x2 - die_x1)), 2)
        row = min(int(3 * (y - die_y1) / (die_y2 - die_y1)), 2)
        cell = (["south", "", "north"][row] + "-" + ["west", "", "east"][column]).strip("-")
        return f"open core {cell or 'centre'}"


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def counted(title, counts, total, extra=None, limit=None):
    width = max([len(title)] + [len(name) for name in counts]) + 2
    heading = f"  {title:<{width}}{'markers':>8}{'share':>8}" + (f"{extra[0]:>8}" if extra else "")
    lines = [heading]
    shown = counts.most_common(limit)
    for name, count in shown:
        line = f"  {name:<{width}}{count:>8}{100.0 * count / total:>7.1f}%"
        lines.append(line + (f"{extra[1].get(name, 0):>8}" if extra else ""))
    rest = sum(counts.values()) - sum(count for name, count in shown)
    if rest:
        lines.append(f"  {'other regions':<{width}}{rest:>8}{100.0 * rest / total:>7.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="marker report of the route; passes are REPORTS-N.rpt")
    parser.add_argument("--log", action="append", required=True, help="router log, once for each log to compare")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="SRAM LEFs")
    parser.add_argument("--first-pass", type=int, default=0, help="first pass that has a report")
    parser.add_argument("--recheck", help="markers of a check of pass 0's snapshot, which places that pass")
    parser.add_argument("--edge-margin", type=float, default=5.0)
    parser.add_argument("--pin-margin", type=float, default=15.0)
    parser.add_argument("--channel-width", type=float, default=120.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    logs = {path: read_log(path) for path in args.log}
    floorplan = Floorplan(args.def_path, args.lef, args.edge_margin, args.pin_margin, args.channel_width)

    # Reports against the logs
    first_log = logs[args.log[0]]
    passes = sorted(first_log)
    problems = []
    for path, log in logs.items():
        if sorted(log) != passes:
            problems.append(f"{path} has passes 0 to {max(log)}, {args.log[0]} has 0 to {max(passes)}")
    reports = {}
    for number in passes:
        path = f"{args.reports}-{number}.rpt"
        if os.path.isfile(path):
            reports[number] = read_report(path)
        elif number >= args.first_pass:
            problems.append(f"pass {number}: the report {path} is missing")
    stray = f"{args.reports}-{max(passes) + 1}.rpt"
    if os.path.isfile(stray):
        problems.append(f"{stray} belongs to no pass of the log")

    names = [os.path.basename(path) for path in args.log]
    width = max(len(name) for name in names) + 2
    check = ["Markers by pass, report against log",
             f"  {'pass':>4}{'report':>8}" + "".join(f"{name:>{width}}" for name in names)]
    for number in passes:
        found = len(reports[number]) if number in reports else None
        counts = [log.get(number, {}).get("count") for log in logs.values()]
        check.append(f"  {number:>4}{'-' if found is None else found:>8}"
                     + "".join(f"{count:>{width}}" for count in counts))
        if found is not None and any(count != found for count in counts):
            problems.append(f"pass {number}: {found} markers in the report, {counts} in the logs")
        elif len(set(counts)) > 1:
            problems.append(f"pass {number}: the logs differ, {counts}")

    # Each pass by type, layer and region
    body = []
    every_region = Counter()
    by_pass = {}
    for number in passes:
        log_layers = first_log[number]["layers"]
        count = first_log[number]["count"]
        body.append("")
        if number not in reports:
            body.append(f"Pass {number}: {count} markers, types and layers from the log, no report of this pass")
            if count:
                body += counted("type", first_log[number]["types"], count)
                body += counted("layer", log_layers, count)
            if number != 0 or not args.recheck or not count:
                continue

            # The check of the snapshot names types and counts a little
            # differently from the router, so its places are an estimate
            markers = read_report(args.recheck)
            body.append(f"Pass 0 places from a check of its snapshot: {len(markers)} markers against {count} "
                        f"in the log, an estimate")
        else:
            markers = reports[number]
            body.append(f"Pass {number}: {len(markers)} markers")
        if not markers:
            continue
        regions = Counter()
        for marker in markers:
            x1, y1, x2, y2 = marker["box"]
            marker["region"] = floorplan.region((x1 + x2) / 2, (y1 + y2) / 2)
            regions[marker["region"]] += 1
        by_pass[number] = regions
        every_region.update(regions)
        body += counted("type", Counter(marker["type"] for marker in markers), len(markers))
        body += counted("layer", Counter(marker["layer"] for marker in markers), len(markers), ("log", log_layers))
        body += counted("region", regions, len(markers), limit=TOP_REGIONS)

    # Regions over the passes
    shown = [number for number in passes if number in by_pass]
    matrix = []
    if shown:
        width = max(len(name) for name in every_region) + 2
        matrix = ["", "Markers by region and pass",
                  f"  {'region':<{width}}" + "".join(f"{number:>5}" for number in shown) + f"{'all':>6}"]
        for name, total in every_region.most_common():
            matrix.append(f"  {name:<{width}}" + "".join(f"{by_pass[number].get(name, 0):>5}" for number in shown)
                          + f"{total:>6}")

    # The first pass with a report and markers
    summary = "summary: no pass has markers in a report"
    if shown:
        number = shown[0]
        name, count = by_pass[number].most_common(1)[0]
        total = sum(by_pass[number].values())
        summary = (f"summary: pass {number}{' (snapshot check)' if number not in reports else ''}, "
                   f"{count} of {total} markers ({100.0 * count / total:.0f}%) at {name}")
        unreported = [str(earlier) for earlier in passes
                      if earlier < number and earlier not in reports and earlier not in by_pass]
        if unreported:
            summary += f"; no report of pass {', '.join(unreported)}"

    verdict = [f"route_passes: FAIL {problem}" for problem in problems] \
        or ["route_passes: PASS reports match the logs"]
    text = check + body + matrix + ["", summary] + verdict
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(check + [summary] + verdict))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
