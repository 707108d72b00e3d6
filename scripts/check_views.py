#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py  Hand-off views against netlist, layout and plan
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

from check_floorplan import Checker
from check_outline import edge_of

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from views_top import bits, module_ports  # noqa: E402

# Port groups of the budgets, first match wins
GROUPS = [("adc", r"adc_"), ("mark", r"mark_"), ("ahb", r"ahb_"), ("res_ready", r"res_ready$"),
          ("results", r"res_"), ("irq", r"irq$"), ("rst_fabric_n", r"rst_fabric_n$"),
          ("rst_sample_n", r"rst_sample_n$"), ("scan", r"scan_|test_mode$")]

FIGURES = {"input": ("setup slack", "hold slack"), "output": ("max clock-to-output", "min clock-to-output")}


def group_of(name):
    return next((group for group, pattern in GROUPS if re.match(pattern, name)), "other")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def netlist_ports(path, module="dpp"):
    return {name: direction for direction, name in bits(module_ports(path, module))}


def def_pins(path):
    """Die, units and signal pins of a DEF, read up to the end of its pins."""
    layout = {"pins": {}}
    statement = ""
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            layout["dbu"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
        elif line.startswith("PINS"):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if "SPECIAL" in words:
                continue
            status = next(word for word in ("FIXED", "PLACED") if word in words)
            at = words.index(status)
            x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            layer_at = words.index("LAYER")
            offsets = [int(words[layer_at + index]) for index in (3, 4, 7, 8)]
            if orientation != "N":
                sys.exit(f"check_views: pin {words[1]} of {path} has orientation {orientation}")
            layout["pins"][words[1]] = {
                "direction": words[words.index("DIRECTION") + 1].lower(),
                "layer": words[layer_at + 1],
                "rect": (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])}
    if "die" not in layout or not layout["pins"]:
        sys.exit(f"check_views: no die or pins in {path}")
    return layout


def top_report(path):
    """The stand-in top's report of one corner; every line must parse."""
    report = {"lef": {}, "shapes": {}, "placed": {}, "lib": {}, "timing": {}}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        kind = words[0] if words else ""
        if kind == "die" and len(words) == 7:
            report["die"] = tuple(map(int, words[1:5]))
            report["dbu"] = int(words[6])
        elif kind == "macro" and len(words) == 9:
            report["macro"] = {"name": words[1], "master": words[2], "orientation": words[3],
                               "status": words[4], "box": tuple(map(int, words[5:9]))}
        elif kind == "lef_pin" and len(words) == 6:
            report["lef"][words[1]] = {"direction": words[2].lower(), "use": words[3], "net": words[4],
                                       "port": words[5]}
        elif kind == "lef_shape" and len(words) == 7:
            report["shapes"].setdefault(words[1], []).append((words[2], tuple(map(int, words[3:7]))))
        elif kind == "placed_pin" and len(words) == 6:
            report["placed"][words[1]] = tuple(map(int, words[2:6]))
        elif kind == "lib_pin" and len(words) == 3:
            report["lib"][words[1]] = words[2]
        elif kind == "timing" and len(words) == 7:
            report["timing"][words[2]] = (words[1], [None if value == "-" else float(value) for value in words[3:7]])
        elif kind == "end" and len(words) == 1:
            ended = True
        else:
            sys.exit(f"check_views: {path} line {number} not understood: {line.strip()[:80]}")
    if not ended or "die" not in report or "macro" not in report:
        sys.exit(f"check_views: {path} is incomplete")
    return report


def block_report(path):
    """Port figures that the block's own session wrote beside its model."""
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "clock" and len(words) == 2:
            figures[words[1]] = ("clock", [])
        elif words[0] in ("input", "output", "power", "ground") and len(words) == 9:
            figures[words[1]] = (words[0], [None if value == "-" else float(value) for value in words[3:9]])
        else:
            sys.exit(f"check_views: {path} line {number} not understood: {line.strip()[:80]}")
    if not figures:
        sys.exit(f"check_views: no port figures in {path}")
    return figures


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_pins(check, netlist, report, corner, abstract):
    signal = {name: pin for name, pin in report["lef"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = sorted(name for name in set(netlist) | set(report["lib"])
                   if report["lib"].get(name) != netlist.get(name))
    check.item(f"lib/pins/{corner}", not wrong,
               f"{len(report['lib'])} pins, netlist {len(netlist)}, differing {wrong[:4]}")
    if not abstract:
        return

    wrong = sorted(name for name in set(netlist) | set(signal)
                   if name not in signal or name not in netlist or signal[name]["direction"] != netlist[name])
    check.item("lef/pins", not wrong,
               f"{len(signal)} signal pins, netlist {len(netlist)}, differing {wrong[:4]}")
    supplies = {pin["use"] for name, pin in report["lef"].items() if name not in signal}
    check.item("lef/supplies", supplies == {"POWER", "GROUND"}, f"supply pins {sorted(supplies)}")

    loose = sorted(name for name, pin in signal.items() if pin["net"] != name or pin["port"] != name)
    check.item("top/connections", not loose, f"{len(signal) - len(loose)} pins tied to top ports, "
               f"loose {loose[:4]}")


def check_outline(check, report, layout, margin):
    macro = report["macro"]
    box = macro["box"]
    size = (box[2] - box[0], box[3] - box[1])
    die = layout["die"]
    check.item("lef/size", size == (die[2] - die[0], die[3] - die[1]) and die[:2] == (0, 0)
               and report["dbu"] == layout["dbu"] == 1000,
               f"SIZE {size[0] / 1000:.2f} x {size[1] / 1000:.2f} um, DEF die {(die[2] - die[0]) / 1000:.2f} x "
               f"{(die[3] - die[1]) / 1000:.2f} um")
    top = report["die"]
    placed = (macro["orientation"] == "R0" and macro["status"] in ("FIRM", "LOCKED", "FIXED")
              and box[0] == box[1] == margin and top[2] >= box[2] + margin and top[3] >= box[3] + margin)
    check.item("top/macro", placed, f"{macro['name']} ({macro['master']}) {macro['status']} {macro['orientation']} "
               f"at {box[0] / 1000:.2f}, {box[1] / 1000:.2f} um in a die of {top[2] / 1000:.2f} x "
               f"{top[3] / 1000:.2f} um")
    return size, (box[0], box[1])


def check_geometry(check, report, layout, reference, size, origin):
    outline = (0, 0, size[0], size[1])
    moved = []
    for name, pin in sorted(layout["pins"].items()):
        shapes = report["shapes"].get(name, [])
        if len(shapes) != 1:
            moved.append(f"{name}: {len(shapes)} LEF shapes")
            continue
        layer, rect = shapes[0]
        if layer != pin["layer"] or rect != pin["rect"]:
            moved.append(f"{name}: LEF {layer} {rect}, DEF {pin['layer']} {pin['rect']}")
        placed = tuple(value + origin[index % 2] for index, value in enumerate(rect))
        if report["placed"].get(name) != placed:
            moved.append(f"{name}: placed at {report['placed'].get(name)}, expected {placed}")
    check.item("lef/pin_shapes", not moved, f"{len(layout['pins'])} pins against the final DEF, "
               f"{len(moved)} differ")
    details(moved)

    # Edge and order along each edge against the reference's pins
    edges = {}
    off_edge = []
    for name, pin in sorted(reference["pins"].items()):
        edge, offset = edge_of(reference["die"], centre(pin["rect"]))
        shapes = report["shapes"].get(name)
        if not shapes:
            off_edge.append(f"{name} missing")
            continue
        rect = shapes[0][1]
        lef_edge, lef_offset = edge_of(outline, centre(rect))
        touching = {"west": rect[0] == 0, "east": rect[2] == size[0],
                    "south": rect[1] == 0, "north": rect[3] == size[1]}[lef_edge]
        if lef_edge != edge or not touching:
            off_edge.append(f"{name} on the {lef_edge} edge{'' if touching else ' (inside)'}, reference {edge}")
        edges.setdefault(edge, []).append((offset, name, lef_offset))
    check.item("lef/pin_edges", not off_edge, f"{len(reference['pins'])} pins on the reference's edges, "
               f"{len(off_edge)} off them {off_edge[:2]}")
    details(off_edge)
    for edge in ("west", "south", "east", "north"):
        pins = sorted(edges.get(edge, []))
        if not pins:
            continue
        order = [name for offset, name, lef_offset in pins]
        lef_order = [name for lef_offset, name in sorted((lef_offset, name) for offset, name, lef_offset in pins)]
        swapped = [(first, second) for first, second in zip(order, lef_order) if first != second]
        check.item(f"lef/pin_order/{edge}", not swapped, f"{len(order)} pins, first out of order {swapped[:1]}")


def details(lines, limit=20):
    for line in lines[:limit]:
        print(f"      {line}")
    if len(lines) > limit:
        print(f"      and {len(lines) - limit} more")


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def check_timing(check, corner, block, report, tolerance):
    """Each port's figures at the top against the block's, worst by group.

    The block's slacks are taken without its credit for clock reconvergence
    pessimism between the budget's reference pin and the register, which
    the model cannot carry."""
    worst = {}
    faults = []
    for name, (direction, values) in sorted(block.items()):
        if direction not in FIGURES:
            continue
        if name not in report["timing"]:
            faults.append(f"{name}: not at the top")
            continue
        top_values = report["timing"][name][1]
        pairs = []
        for side, (block_at, top_at) in enumerate(((0, 0), (3, 2))):
            slack_label = ("setup slack", "hold slack")[side]
            arrival_label = FIGURES["output"][side] if direction == "output" else f"{slack_label[:-6]} arrival"
            block_slack = values[block_at + 2]
            pairs.append((arrival_label, values[block_at], top_values[top_at]))
            pairs.append((slack_label, block_slack, top_values[top_at + 1]))
        for label, block_value, top_value in pairs:
            if (block_value is None) != (top_value is None):
                faults.append(f"{name} {label}: block {fmt(block_value)}, top {fmt(top_value)}")
                continue
            if block_value is None:
                continue
            if abs(top_value - block_value) > tolerance:
                faults.append(f"{name} {label}: block {block_value:.4f}, top {top_value:.4f} ns")
            if label not in FIGURES[direction]:
                continue
            key = (group_of(name), label)
            later = label == "max clock-to-output"
            if key not in worst or (block_value > worst[key][1] if later else block_value < worst[key][1]):
                worst[key] = (name, block_value, top_value)
    for (group, label), (name, block_value, top_value) in sorted(worst.items()):
        print(f"      {corner:<5} {group:<13} {label:<20} block {block_value:7.3f}  top {top_value:7.3f}  "
              f"({name})")
    timed = sum(1 for direction, values in block.values() if direction in FIGURES and values[0] is not None)
    check.item(f"timing/{corner}", timed > 0 and not faults,
               f"{timed} timed ports within {tolerance * 1000:.0f} ps, {len(faults)} figures differ")
    details([f"{corner:<5} {fault}" for fault in faults])


def fmt(value):
    return "none" if value is None else f"{value:.3f}"


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def layer_datatypes(map_path):
    """Stream numbers of each layer's pin shapes and pin labels."""
    pins, labels = {}, {}
    for line in open(map_path):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        if words[1] == "PIN,LEFPIN":
            pins[words[0]] = (int(words[2]), int(words[3]))
        elif words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (int(words[2]), int(words[3]))
    return pins, labels


def check_gds(check, path, map_path, report, size):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = top.bbox()
    scale = round(1 / layout.dbu) / 1000
    outline = tuple(round(value / scale) for value in (box.left, box.bottom, box.right, box.top))
    check.item("gds/outline", top.name == report["macro"]["master"] and outline == (0, 0, size[0], size[1]),
               f"top cell {top.name} {outline[2] / 1000:.2f} x {outline[3] / 1000:.2f} um at "
               f"{outline[0] / 1000:.2f}, {outline[1] / 1000:.2f}")

    pins, labels = layer_datatypes(map_path)
    texts = {}
    for layer, numbers in labels.items():
        index = layout.find_layer(*numbers)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            texts.setdefault(text.string, []).append((layer, round(text.x / scale), round(text.y / scale)))
    drawn = {}
    for layer, numbers in pins.items():
        index = layout.find_layer(*numbers)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
            box = shape.bbox()
            drawn.setdefault(layer, set()).add(tuple(round(value / scale)
                                                     for value in (box.left, box.bottom, box.right, box.top)))

    unlabelled = []
    undrawn = []
    for name, shapes in sorted(report["shapes"].items()):
        inside = [label for label in texts.get(name, [])
                  if any(layer == label[0] and rect[0] <= label[1] <= rect[2] and rect[1] <= label[2] <= rect[3]
                         for layer, rect in shapes)]
        if not inside:
            unlabelled.append(f"{name} {texts.get(name, 'no label')}")
        if report["lef"][name]["use"] not in ("POWER", "GROUND") and any(rect not in drawn.get(layer, ()) for layer, rect in shapes):
            undrawn.append(name)
    check.item("gds/pin_labels", not unlabelled, f"{len(report['shapes'])} LEF pins, label missing or outside "
               f"the pin {unlabelled[:3]}")
    check.item("gds/pin_shapes", not undrawn, f"{len(undrawn)} signal pins without their LEF shape on the pin "
               f"datatype {undrawn[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the views")
    parser.add_argument("--top", nargs="+", required=True, help="stand-in top reports, one a corner")
    parser.add_argument("--block", nargs="+", required=True, help="the block's port figures, same corners")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the revision")
    parser.add_argument("--reference", required=True, help="DEF whose pin edges and order hold")
    parser.add_argument("--gds", help="final GDS of the revision")
    parser.add_argument("--map", help="layer map of the kit's stream format")
    parser.add_argument("--margin", type=float, required=True, help="place of the macro in the top, um")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()
    if len(args.top) != len(args.block):
        sys.exit("check_views: one block report is needed for each top report")

    check = Checker()
    netlist = netlist_ports(args.netlist)
    layout = def_pins(args.layout)
    reference = def_pins(args.reference)
    if not netlist:
        sys.exit(f"check_views: no ports in {args.netlist}")

    reports = []
    for top_path, block_path in zip(args.top, args.block):
        corner = re.search(r"_([a-z]+)\.[a-z]+$", top_path).group(1)
        report = top_report(top_path)
        reports.append(report)
        check_pins(check, netlist, report, corner, len(reports) == 1)
        check_timing(check, corner, block_report(block_path), report, args.tolerance)

    first = reports[0]
    size, origin = check_outline(check, first, layout, round(args.margin * 1000))
    check_geometry(check, first, layout, reference, size, origin)
    if args.gds:
        check_gds(check, args.gds, args.map, first, size)
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
