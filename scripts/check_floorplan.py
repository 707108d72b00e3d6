#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

def read_settings(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        found = re.match(r"^([A-Z_]+)\s*:?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).split("#")[0].strip()
    return settings


def read_lefs(paths):
    macros = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None, "pins": {}, "pin_y": []}
                pin = None
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
                macros[name]["spacer"] = "SPACER" in words
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] == "SIGNAL":
                macros[name]["signal"] = macros[name].get("signal", set()) | {pin}
            elif name and pin and words[0] == "RECT" and pin in macros[name].get("signal", set()):
                macros[name]["pin_y"].append((float(words[2]), float(words[4])))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    return [part.split() for part in body.group(1).split(";") if part.strip()] if body else []


class Def:
    def __init__(self, path):
        text = open(path).read().replace("\\", "")
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = tuple(int(value) for value in
                         re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
        self.rows = []
        for found in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = map(int, found.groups())
            self.rows.append((x, y, x + count_x * step_x, y))
        self.components = {}
        for words in statements(text, "COMPONENTS"):
            place = None
            for status in ("PLACED", "FIXED", "FIRM"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            self.components[words[1]] = (words[2], place)
        self.pins = {}
        for words in statements(text, "PINS"):
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]), int(words[at + 3]))
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            self.pins[words[1]] = {"layer": layer, "place": place, "net": words[words.index("NET") + 1],
                                   "direction": direction, "use": use}
        self.blockages = []
        for words in statements(text, "BLOCKAGES"):
            if words[1] != "PLACEMENT":
                continue
            owner = words[words.index("COMPONENT") + 1] if "COMPONENT" in words else None
            at = words.index("RECT")
            box = tuple(int(words[at + index]) for index in (2, 3, 6, 7))
            self.blockages.append((owner, "SOFT" in words, box))
        self.nets = {}
        for words in statements(text, "NETS"):
            connections = " ".join(words).split(" + ")[0]
            self.nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", connections)
        special = text[text.find("\nSPECIALNETS"):text.find("END SPECIALNETS")]
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", special))


# ---------------------------------------------------------------------------
# Checking
# ---------------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        self.failed += 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="folder of the layout stages")
    parser.add_argument("--placed", help="placed DEF, by default 6_3_place.def of the folder")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--built-tree", action="store_true", help="fail where the layout has no clock tree")
    parser.add_argument("--leaf-limit", type=int, help="sinks a leaf may carry, by default CTS_LEAF_FANOUT")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = read_lefs(args.lef)
    floorplan = Def(f"{args.layout}/1_floorplan.def")
    scanned = Def(f"{args.layout}/5_scan.def")
    placed = Def(args.placed or f"{args.layout}/6_3_place.def")
    dbu = placed.dbu
    check = Checker()

    def um(value):
        return value / dbu

    # ---------------------------------------------------------------------------
    # Outline and utilization
    # ---------------------------------------------------------------------------

    die_llx, die_lly, die_urx, die_ury = placed.die
    ratio = round(float(settings["DIE_RATIO"]) * 1000)
    width, height = die_urx - die_llx, die_ury - die_lly
    check.item("die_ratio", width * 1000 == height * ratio,
               f"die {um(width):.3f} x {um(height):.3f} um, ratio {width / height:.6f}")

    core = (min(row[0] for row in floorplan.rows), min(row[1] for row in floorplan.rows),
            max(row[2] for row in floorplan.rows),
            max(row[3] for row in floorplan.rows) + round(lef_row_height(lef) * dbu))
    margins = (core[0] - die_llx, core[1] - die_lly, die_urx - core[2], die_ury - core[3])
    check.item("margins", margins[0] == margins[2] and margins[1] == margins[3] and margins[0] * 1000 == margins[1] * ratio,
               "west, south, east, north " + ", ".join(f"{um(value):.3f}" for value in margins) + " um")

    core_area = um(core[2] - core[0]) * um(core[3] - core[1])
    cell_area = sum(lef[master]["size"][0] * lef[master]["size"][1]
                    for master, place in scanned.components.values() if master in lef)
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOL"])
    utilization = cell_area / core_area

    # A revision that keeps another's core is held to that core instead, and
    # one with an area goal to the largest die on the grid within it
    kept = [float(value) for value in settings.get("FLOORPLAN_CORE", "").split()]
    die_area_max = float(settings.get("DIE_AREA_MAX") or 0)
    if die_area_max:
        die_area = um(width) * um(height)
        steps = int(settings["MARGIN_STEPS"])
        larger = (um(width) + um(margins[0]) / steps) * (um(height) + um(margins[1]) / steps)
        ceiling = float(settings["MAX_UTILIZATION"])
        check.item("utilization", die_area <= die_area_max < larger and utilization <= ceiling,
                   f"die {die_area:.0f} um2 of at most {die_area_max:.0f}, next step {larger:.0f}, "
                   f"{100 * utilization:.2f}% of the core after scan insertion, at most {100 * ceiling:.0f}%")
    elif kept:
        size = (um(core[2] - core[0]), um(core[3] - core[1]))
        check.item("utilization", all(abs(a - b) < 1e-6 for a, b in zip(size, kept)),
                   f"{100 * utilization:.2f}% of the kept core {size[0]:.2f} x {size[1]:.2f} um "
                   f"after scan insertion")
    else:
        check.item("utilization", abs(utilization - target) <= tolerance,
                   f"{100 * utilization:.2f}% of the core after scan insertion, target {100 * target:.0f}% "
                   f"+- {100 * tolerance:.0f} points")
    placed_area = sum(lef[master]["size"][0] * lef[master]["size"][1]
                      for master, place in placed.components.values()
                      if master in lef and not lef[master].get("spacer"))
    print(f"      placed utilization {100 * placed_area / core_area:.2f}%")

    # ---------------------------------------------------------------------------
    # Macros
    # ---------------------------------------------------------------------------

    rows_plan = (("north", "N", ("u_win_ram", "u_fft_d128", "u_fft_d64")),
                 ("middle", "FS", ("u_brev_ram", "u_fft_d32")),
                 ("south", "FS", ("u_acc_lo", "u_acc_hi", "u_bg_ram")))
    boxes = {}
    names = {}
    for instance, (master, place) in placed.components.items():
        if lef.get(master, {}).get("class") == "BLOCK":
            wrapper = re.split(r"[./]", instance)[0]
            width, height = (round(value * dbu) for value in lef[master]["size"])
            if place[2] in ("N", "S", "FS", "FN"):
                boxes[wrapper] = (place[0], place[1], place[0] + width, place[1] + height)
            else:
                boxes[wrapper] = (place[0], place[1], place[0] + height, place[1] + width)
            names[wrapper] = (instance, master, place[2])

    # SRAM pins all lie on the macro's south edge, so R0 faces south
    for wrapper, (instance, master, orient) in names.items():
        low = all(top <= 1.0 for bottom, top in lef[master]["pin_y"])
        check.item(f"pins_edge/{wrapper}", low, f"{master} signal pins on its south edge")

    row_height = round(lef_row_height(lef) * dbu)
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    pin_halo = round(float(settings["MACRO_PIN_HALO"]) * dbu)
    channel = round(float(settings["MACRO_CHANNEL"]) * dbu)
    for row, orient, members in rows_plan:
        found = [name for name in members if name in boxes]
        ok = found == list(members) and all(names[name][2] == orient for name in found)
        ok = ok and all(boxes[west][2] <= boxes[east][0] for west, east in zip(found, found[1:]))
        if row == "north":
            ok = ok and boxes[found[0]][0] == core[0] and all(core[3] - boxes[name][3] < row_height for name in found)
        elif row == "middle":
            passage = round(float(settings.get("MIDDLE_EAST_PASSAGE") or 0) * dbu)
            gap = round(float(settings.get("MIDDLE_CHANNEL") or settings["MACRO_CHANNEL"]) * dbu)
            grid = round(float(settings.get("MIDDLE_GRID") or 0) * dbu)
            snap = max(round(0.48 * dbu), grid)
            ok = ok and 0 <= core[2] - boxes[found[-1]][2] - passage < snap
            ok = ok and all(0 <= boxes[east][0] - boxes[west][2] - gap < snap
                            for west, east in zip(found, found[1:]))
            ok = ok and all(not grid or boxes[name][0] % grid == 0 for name in found)
        else:
            ok = ok and boxes[found[0]][0] == core[0] and all(boxes[name][1] == core[1] for name in found)
        check.item(f"row/{row}", ok, ", ".join(f"{name} {names[name][2]}" for name in found if name in names))
    check.item("macro_count", len(boxes) == 8, f"{len(boxes)} SRAM macros")

    gaps = []
    for first in boxes:
        for second in boxes:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gaps.append((max(gap_x, gap_y), first, second))
    narrowest = min(gaps)
    check.item("channels", narrowest[0] >= channel,
               f"narrowest {um(narrowest[0]):.2f} um between {narrowest[1]} and {narrowest[2]}")

    for wrapper, box in boxes.items():
        instance, master, orient = names[wrapper]
        owned = [rect for owner, soft, rect in placed.blockages if owner == instance and not soft]
        pin_side_south = orient == "N"
        need = (halo, pin_halo if pin_side_south else halo, halo, halo if pin_side_south else pin_halo)
        ok = any(rect[0] <= max(box[0] - need[0], core[0]) and rect[1] <= max(box[1] - need[1], core[1])
                 and rect[2] >= min(box[2] + need[2], core[2]) and rect[3] >= min(box[3] + need[3], core[3])
                 for rect in owned)
        check.item(f"halo/{wrapper}", ok, f"hard halo {um(halo):g} um, {um(pin_halo):g} um on the pin side")

    intruders = []
    for instance, (master, place) in placed.components.items():
        if master not in lef or lef[master]["class"] == "BLOCK" or place is None:
            continue
        width, height = (round(value * dbu) for value in lef[master]["size"])
        for owner, soft, rect in placed.blockages:
            if not soft and place[0] < rect[2] and place[0] + width > rect[0] and place[1] < rect[3] and place[1] + height > rect[1]:
                intruders.append(instance)
    check.item("keepouts", not intruders, f"{len(intruders)} cells inside macro halos {intruders[:3]}")

    # ---------------------------------------------------------------------------
    # Pins and layers
    # ---------------------------------------------------------------------------

    north_bottom = min(boxes[name][1] for name in ("u_win_ram", "u_fft_d128", "u_fft_d64"))
    south_top = max(boxes[name][3] for name in ("u_acc_lo", "u_acc_hi", "u_bg_ram"))
    sides = {"west": [], "south": [], "east": [], "wrong": []}
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            sides["wrong"].append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        if re.match(r"(adc_|clk_sample|rst_sample_n)", name):
            ok = x - die_llx < halo and south_top < y < north_bottom
            side = "west"
        elif re.match(r"(mark_|scan_|test_mode)", name):
            ok = y - die_lly < halo and x > boxes["u_bg_ram"][2]
            side = "south"
        else:
            ok = die_urx - x < halo and re.match(r"(ahb_|res_|irq|clk_fabric|rst_fabric_n)", name) is not None
            side = "east"
        sides[side if ok else "wrong"].append(name)
    check.item("pin_sides", not sides["wrong"],
               f"west {len(sides['west'])}, south {len(sides['south'])}, east {len(sides['east'])}, "
               f"misplaced {sides['wrong'][:4]}")

    layers = [f"Metal{index}" for index in range(1, 6)]
    ok = settings["MIN_ROUTING_LAYER"] in layers and settings["MAX_ROUTING_LAYER"] == "Metal5"
    ok = ok and all(pin["layer"] in layers for pin in placed.pins.values() if pin["use"] == "SIGNAL")
    ok = ok and "TopMetal2" not in placed.special_layers
    check.item("layers", ok, f"signals {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, "
                             f"grid on {', '.join(sorted(placed.special_layers))}")

    # ---------------------------------------------------------------------------
    # Connectivity
    # ---------------------------------------------------------------------------

    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    for net, pairs in placed.nets.items():
        for instance, pin in pairs:
            pin_net[instance, pin] = net
            if instance == "PIN":
                if placed.pins[pin]["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = placed.components[instance][0]
            if lef[master]["pins"].get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def inputs_of(instance):
        master = placed.components[instance][0]
        return [pin for pin, way in lef[master]["pins"].items()
                if way == "INPUT" and (instance, pin) in pin_net]

    def domain_of(instance):
        pin = "CLK"
        for _ in range(64):
            net = pin_net.get((instance, pin))
            if net is None or net not in driver:
                return None
            instance, out = driver[net]
            if instance == "PIN":
                return out
            pin = "CLK" if out == "GCLK" else inputs_of(instance)[0]
        return None

    def source_of(instance, pin):
        for _ in range(64):
            net = pin_net.get((instance, pin))
            if net is None or net not in driver:
                return None
            instance, out = driver[net]
            ins = [] if instance == "PIN" else inputs_of(instance)
            if instance == "PIN" or len(ins) != 1:
                return instance, out
            pin = ins[0]
        return None

    # Spare flops have their scan enable tied and stay off the chains
    scan_cells = set(settings["SCAN_CELLS"].split())
    tie_cells = set(settings["TIE_CELLS"].split())

    def tied(instance, pin):
        source = driver.get(pin_net.get((instance, pin)))
        return source is not None and source[0] != "PIN" and placed.components[source[0]][0] in tie_cells

    flops = [name for name, (master, place) in placed.components.items()
             if master in scan_cells and not tied(name, "SCE")]
    domain = {name: domain_of(name) for name in flops}
    asynchronous = set(settings["SCAN_ASYNC_PORTS"].split())

    def capture(instance):
        found = source_of(instance, "D")
        if found and (found[0] == "PIN" or found[0] in domain and domain[found[0]] != domain[instance]):
            return True
        for pin in ("RESET_B", "SET_B"):
            found = source_of(instance, pin)
            if found and (found[0] == "PIN" and found[1] in asynchronous
                          or found[0] in domain and domain[found[0]] != domain[instance]):
                return True
        return False

    # ---------------------------------------------------------------------------
    # Scan chains
    # ---------------------------------------------------------------------------

    plan = settings["SCAN_CHAIN_PLAN"].split()
    expected = {}
    for clock, first, count in zip(plan[0::3], plan[1::3], plan[2::3]):
        for index in range(int(first), int(first) + int(count)):
            expected[index] = clock

    # Repair may size a scan gate up, so any drive strength of its cell counts
    def same_function(master, cell):
        return master.rsplit("_", 1)[0] == cell.rsplit("_", 1)[0]

    # Nets of the scan enable's buffer tree
    enable_nets = {placed.pins["scan_en"]["net"]}
    waiting = list(enable_nets)
    while waiting:
        for instance, pin in loads[waiting.pop()]:
            master = placed.components[instance][0]
            outs = [out for out, way in lef[master]["pins"].items() if way == "OUTPUT"]
            if len(inputs_of(instance)) == 1 and outs and (instance, outs[0]) in pin_net \
                    and pin_net[instance, outs[0]] not in enable_nets:
                enable_nets.add(pin_net[instance, outs[0]])
                waiting.append(pin_net[instance, outs[0]])

    # From each scan_in the chain passes buffers and inverters, the scan
    # gates' A pins, gates whose other inputs all come from the scan
    # enable's tree (repair may rebuild a scan gate so) and the flops' SCD
    # pins, and ends at its scan_out.
    def enabled_only(instance, pin):
        others = [other for other in inputs_of(instance) if other != pin]
        return bool(others) and all(pin_net[instance, other] in enable_nets for other in others)

    def next_stop(net, index):
        waiting, seen = [net], set()
        while waiting:
            net = waiting.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if f"scan_out[{index}]" in [pin for instance, pin in placed.nets.get(net, []) if instance == "PIN"]:
                return "end", None
            for instance, pin in loads.get(net, []):
                if pin == "SCD":
                    return "flop", instance
            for instance, pin in loads.get(net, []):
                master = placed.components[instance][0]
                outs = [out for out, way in lef[master]["pins"].items() if way == "OUTPUT"]
                gate = same_function(master, settings["SCAN_GATE_CELL"]) and pin == "A"
                if (gate or len(inputs_of(instance)) == 1 or enabled_only(instance, pin)) \
                        and len(outs) == 1 and (instance, outs[0]) in pin_net:
                    waiting.append(pin_net[instance, outs[0]])
        return "lost", None

    chains = {}
    for index in sorted(expected):
        net = placed.pins.get(f"scan_in[{index}]", {}).get("net")
        path = []
        kind, flop = next_stop(net, index) if net else ("lost", None)
        while kind == "flop" and flop not in path:
            path.append(flop)
            kind, flop = next_stop(pin_net.get((flop, "Q")), index)
        chains[index] = (path, kind == "end")

    check.item("chain_count", len(chains) == 8 and all(ends and path for path, ends in chains.values()),
               f"{sum(1 for path, ends in chains.values() if ends and path)} of 8 chains from scan_in to scan_out")

    covered = [flop for path, ends in chains.values() for flop in path]
    check.item("chain_cover", sorted(covered) == sorted(flops),
               f"{len(covered)} chained, {len(flops)} scan flops, {len(covered) - len(set(covered))} twice")

    mixed = [index for index, (path, ends) in chains.items()
             if {domain[flop] for flop in path} != {expected[index]}]
    check.item("chain_domains", not mixed, f"chains off their clock: {mixed}")

    ending = [index for index, (path, ends) in chains.items() if path and capture(path[-1])]
    captures = sum(1 for flop in flops if capture(flop))
    check.item("chain_ends", not ending, f"chains ending on a capture flop: {ending}, of {captures} capture flops")

    lengths = defaultdict(list)
    for index, (path, ends) in chains.items():
        lengths[expected[index]].append(len(path))
    check.item("chain_balance", all(max(values) - min(values) <= 1 for values in lengths.values()),
               "; ".join(f"{clock} {sorted(values)}" for clock, values in lengths.items()))

    # ---------------------------------------------------------------------------
    # Fanout trees
    # ---------------------------------------------------------------------------

    max_fanout = int(settings["MAX_FANOUT"])
    tree = [placed.pins["scan_en"]["net"]]
    worst = 0
    for net in tree:
        worst = max(worst, len(loads[net]))
        for instance, pin in loads[net]:
            master = placed.components[instance][0]
            outs = [out for out, way in lef[master]["pins"].items() if way == "OUTPUT"]
            if len(inputs_of(instance)) == 1 and outs and (instance, outs[0]) in pin_net:
                tree.append(pin_net[instance, outs[0]])
    check.item("scan_en_tree", worst <= max_fanout, f"{len(tree)} nets, largest fanout {worst}")

    # Buffers, inverters and clock gates carry the clock on. A leaf is a net
    # that reaches a register or SRAM clock pin, and every load on it counts
    # toward its fanout, clock gates included.
    leaf_limit = args.leaf_limit or int(settings["CTS_LEAF_FANOUT"])
    clock_nets = [placed.pins[name]["net"] for name in ("clk_sample", "clk_fabric")]
    buffered = False
    leaves = {}
    for net in clock_nets:
        sinks = 0
        for instance, pin in loads[net]:
            master = placed.components[instance][0]
            outs = [out for out, way in lef[master]["pins"].items() if way == "OUTPUT"]
            single = len(inputs_of(instance)) == 1 and len(outs) == 1
            if (single or "GCLK" in outs) and (instance, outs[-1]) in pin_net:
                buffered = buffered or single
                clock_nets.append(pin_net[instance, outs[-1]])
            elif master in scan_cells or lef[master]["class"] == "BLOCK":
                sinks += 1
        if sinks:
            leaves[net] = len(loads[net])
    if buffered:
        widest = max(leaves, key=leaves.get)
        check.item("clock_leaves", leaves[widest] <= leaf_limit,
                   f"{len(leaves)} leaves, largest {leaves[widest]} loads on {widest}, limit {leaf_limit}")
    elif args.built_tree:
        check.item("clock_leaves", False, "no clock tree in the layout")
    else:
        print(f"N/A   {'clock_leaves':<22} no clock tree yet, so leaf fanout is not judged")

    print(f"{'FAIL' if check.failed else 'PASS'}  {check.failed} items failed")
    sys.exit(1 if check.failed else 0)


def lef_row_height(lef):
    return lef["sg13g2_inv_1"]["size"][1]


if __name__ == "__main__":
    main()
