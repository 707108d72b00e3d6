#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_plan.py  Edits that turn the routed base into the changed revision
# ---------------------------------------------------------------------------

import argparse
import collections
import math
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFERS     = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTERS   = re.compile(r"sg13g2_inv_")
FLOP        = "sg13g2_sdfrbpq_1"
MUX         = "sg13g2_mux2_1"
MAX_FANOUT  = 8
MAX_SINKS   = 8


# ---------------------------------------------------------------------------
# Netlist and placement
# ---------------------------------------------------------------------------

def unescape(name):
    return name.strip().lstrip("\\").strip()


def is_output(master, pin):
    return pin in OUTPUT_PINS or "DOUT" in pin


def read_ports(body):
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]*);", body):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_netlist(path, module=None):
    text = open(path).read()
    if module:
        text = re.search(rf"module {module}\b.*?endmodule", text, re.S).group(0)
    header, body = text.split(");", 1)
    ports = read_ports(body)
    instances = {}
    for master, name, pins in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            if net.strip():
                connections[pin] = unescape(net)
        instances[unescape(name)] = [master, connections]
    assigns = {unescape(left): unescape(right)
               for left, right in re.findall(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body)}
    return ports, instances, assigns


def read_places(path):
    places = {}
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and "PLACED" in line or inside and "FIXED" in line:
            words = line.split()
            at = words.index("(")
            places[words[1].replace("\\", "")] = (int(words[at + 1]) / units, int(words[at + 2]) / units)
    return places


class Design:
    def __init__(self, netlist, places):
        self.ports, self.instances, _ = read_netlist(netlist)
        self.places = places
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
        self.extra = collections.Counter()
        self.clock_roots = {}

    def master(self, inst):
        return self.instances[inst][0]

    def pin(self, inst, pin):
        return self.instances[inst][1].get(pin)

    def fanout(self, net):
        return len(self.loads[net]) + self.extra[net]

    def where(self, net):
        source, _ = self.driver.get(net, (None, None))
        if source in self.places:
            return self.places[source]
        return centroid([self.places[inst] for inst, _ in self.loads[net] if inst in self.places])

    def find(self, pattern):
        found = sorted(name for name in self.instances if re.fullmatch(pattern, name))
        if not found:
            sys.exit(f"eco plan: no instance matches {pattern}")
        return found

    def one(self, pattern):
        found = self.find(pattern)
        if len(found) != 1:
            sys.exit(f"eco plan: {pattern} matches {len(found)} instances")
        return found[0]

    # Upstream through buffers and inverters, with the number of inversions
    def root(self, net):
        parity = 0
        while True:
            inst, _ = self.driver.get(net, ("PORT", None))
            if inst == "PORT" or inst is None:
                return net, parity
            master = self.master(inst)
            if INVERTERS.match(master):
                parity ^= 1
            elif not BUFFERS.match(master):
                return net, parity
            net = self.pin(inst, "A")

    # Every net that carries the same signal through buffers and inverters
    def tree(self, net):
        root, parity = self.root(net)
        nets, queue = [], [(root, 0)]
        while queue:
            current, level = queue.pop()
            if level == parity:
                nets.append(current)
            for inst, pin in self.loads[current]:
                master = self.master(inst)
                if pin == "A" and BUFFERS.match(master):
                    queue.append((self.pin(inst, "X"), level))
                elif pin == "A" and INVERTERS.match(master):
                    queue.append((self.pin(inst, "Y"), level ^ 1))
        return nets

    # Scan flops of each chain in shift order, from the scan_in ports
    def chains(self):
        found = {}
        for port in self.ports:
            match = re.fullmatch(r"scan_in\[(\d+)\]", port)
            if not match:
                continue
            members, net = [], port
            while True:
                nets = self.tree(net)
                nexts = [inst for current in nets for inst, pin in self.loads[current]
                         if pin == "SCD" and self.master(inst).startswith("sg13g2_sdf")]
                # The chain's first flop hangs on the gated net that the
                # stitch names, whatever cells repair made of its gate
                gated = f"scan_in_gated_{match.group(1)}"
                if net == port and not nexts and gated in self.loads:
                    net = gated
                    continue
                if not nexts:
                    break
                if len(nexts) > 1:
                    sys.exit(f"eco plan: chain {match.group(1)} forks after {net}")
                members.append(nexts[0])
                net = self.pin(nexts[0], "Q")
            found[int(match.group(1))] = members
        return found

    def clock_root(self, net):
        if net in self.clock_roots:
            return self.clock_roots[net]
        start = net
        while True:
            inst, pin = self.driver.get(net, ("PORT", net))
            master = None if inst == "PORT" else self.master(inst)
            if master and "slgcp" in master:
                net = self.pin(inst, "CLK")
            elif master and BUFFERS.match(master):
                net = self.pin(inst, "A")
            else:
                self.clock_roots[start] = net
                return net


def centroid(points):
    points = [point for point in points if point]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1]) if a and b else 0.0


# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

class Plan:
    def __init__(self, design):
        self.design = design
        self.commands = []
        self.touched = set()
        self.added = []
        self.used_spares = []
        self.notes = []
        self.chain_inserts = collections.Counter()
        self.chain_of = {}
        for index, members in design.chains().items():
            for inst in members:
                self.chain_of[inst] = index
        self.chain_lengths = {index: len(members) for index, members in design.chains().items()}
        self.sinks_added = collections.Counter()

    def tcl(self, text):
        self.commands.append(text)

    def net(self, name):
        return "{" + name + "}"

    def connect(self, inst, pin, net):
        self.tcl(f"eco_connect {{{inst}}} {pin} {{{net}}}")
        self.touched.add(net)
        self.design.extra[net] += 1

    def disconnect(self, inst, pin):
        old = self.design.pin(inst, pin) if inst in self.design.instances else None
        self.tcl(f"eco_disconnect {{{inst}}} {pin}")
        if old:
            self.touched.add(old)
            self.design.extra[old] -= 1

    def create(self, master, name, place):
        self.tcl(f"eco_create {master} {{{name}}} {place[0]:.2f} {place[1]:.2f}")
        self.added.append((name, master))

    # A net of the signal's buffer tree with a free load, near the place
    def tap(self, net, place, tie=False):
        design = self.design
        if tie:
            candidates = [candidate for candidate, (inst, _) in design.driver.items()
                          if inst != "PORT" and design.master(inst) == "sg13g2_tiehi"]
        else:
            candidates = design.tree(net)
        candidates = [candidate for candidate in candidates
                      if design.fanout(candidate) < MAX_FANOUT
                      and design.driver.get(candidate, ("PORT",))[0] != "PORT"]
        if not candidates:
            sys.exit(f"eco plan: no net of {net} has a free load")
        return min(candidates, key=lambda candidate: distance(design.where(candidate), place))

    # A leaf of the given clock nets with a free sink, near the place
    def leaf(self, leaves, place):
        design = self.design
        free = [leaf for leaf in leaves
                if sum(1 for _, pin in design.loads[leaf] if pin == "CLK") + self.sinks_added[leaf] < MAX_SINKS]
        if not free:
            sys.exit("eco plan: no clock leaf has a free sink")
        chosen = min(free, key=lambda leaf: distance(design.where(leaf), place))
        self.sinks_added[chosen] += 1
        return chosen

    # The new flop enters its domain's chain ahead of a nearby flop
    def stitch(self, flop, output, domain, place, taken):
        design = self.design
        candidates = [inst for inst, (master, pins) in design.instances.items()
                      if inst in self.chain_of and inst not in taken
                      and not inst.startswith("spare_") and inst in design.places
                      and design.clock_root(pins["CLK"]) == domain]
        # The shortest chain within reach takes the flop, so chains of one
        # clock stay within one flop of each other
        length = lambda inst: self.chain_lengths[self.chain_of[inst]] + self.chain_inserts[self.chain_of[inst]]
        reach = 100.0
        while True:
            near = [inst for inst in candidates if distance(design.places[inst], place) <= reach]
            shortest = min((length(inst) for inst in candidates), default=None)
            near = [inst for inst in near if length(inst) == shortest]
            if near or shortest is None:
                break
            reach *= 1.5
        after = min(near, key=lambda inst: distance(design.places[inst], place))
        taken.add(after)
        feed = design.pin(after, "SCD")
        self.connect(flop, "SCD", feed)
        self.disconnect(after, "SCD")
        self.connect(after, "SCD", output)
        self.chain_inserts[self.chain_of[after]] += 1
        return after

    # Driver of a net past any buffers
    def source(self, net):
        design = self.design
        while True:
            inst, _ = design.driver[net]
            if inst == "PORT" or not BUFFERS.match(design.master(inst)):
                return inst
            net = design.pin(inst, "A")

    # Enable of a flop whose D is inv(a22oi) with its own Q in one pair
    def enable(self, flop, data):
        design = self.design
        inverter = self.source(design.pin(flop, "D"))
        if not INVERTERS.match(design.master(inverter)):
            sys.exit(f"eco plan: {flop} has no enable inverter")
        gate = self.source(design.pin(inverter, "A"))
        pins = design.instances[gate][1]
        if not design.master(gate).startswith("sg13g2_a22oi"):
            sys.exit(f"eco plan: {flop} has no enable multiplexer")
        data_nets = set(design.tree(data))
        for first, second in (("A1", "A2"), ("A2", "A1"), ("B1", "B2"), ("B2", "B1")):
            if pins[first] in data_nets:
                return pins[second]
        sys.exit(f"eco plan: the enable of {flop} was not found")

    # Gates within a few levels before a flop's D: its enable multiplexer
    def d_cone(self, flop, levels=3):
        design = self.design
        cone, frontier = set(), [design.pin(flop, "D")]
        for _ in range(levels):
            following = []
            for net in frontier:
                inst, _ = design.driver.get(net, ("PORT", None))
                if inst == "PORT" or inst in cone or design.master(inst).startswith("sg13g2_sdf"):
                    continue
                cone.add(inst)
                following += [value for pin, value in design.instances[inst][1].items()
                              if not is_output(design.master(inst), pin)]
            frontier = following
        return cone


# ---------------------------------------------------------------------------
# The change
# ---------------------------------------------------------------------------

def plan_change(design, delta_path, spare_radius):
    plan = Plan(design)
    places = design.places
    taken = set()

    def place_of(pattern):
        return places[design.one(pattern)]

    def flop(pattern):
        return design.one(re.escape(pattern).replace(r"\*", ".*") + r"\$_DFF\w*")

    sample = "clk_sample"
    fabric = "clk_fabric"
    scan_en = "scan_en"

    # Output net of a new register, named as in the synthesized netlist
    def qnet(name):
        return name.split("$")[0]

    # New flops of one stage beside their MIN_WIDTH neighbours
    def stage(names, neighbours, clocks, reset, domain, data):
        created = []
        leaves = sorted({design.pin(inst, "CLK") for inst in clocks})
        for bit, (name, neighbour) in enumerate(zip(names, neighbours)):
            place = places[neighbour]
            plan.create(FLOP, name, place)
            plan.tcl(f"eco_net {{{qnet(name)}}}")
            plan.connect(name, "Q", qnet(name))
            plan.connect(name, "CLK", plan.leaf(leaves, place))
            if reset == "tie":
                plan.connect(name, "RESET_B", plan.tap(None, place, tie=True))
            else:
                plan.connect(name, "RESET_B", plan.tap(design.pin(neighbour, "RESET_B"), place))
            plan.connect(name, "SCE", plan.tap(scan_en, place))
            plan.stitch(name, qnet(name), domain, place, taken)
            if data is not None:
                plan.connect(name, "D", data(bit, place))
            created.append(name)
        return created

    register_width = [flop(f"u_fabric.u_registers.min_width[{bit}]") for bit in range(8)]
    hold_width     = [flop(f"u_fabric.u_config_transfer.hold[{34 + bit}]") for bit in range(8)]
    shadow_width   = [flop(f"u_fabric.u_config_transfer.cfg_word_out[{34 + bit}]") for bit in range(8)]
    pending_width  = [flop(f"u_normalize.pending_min_width[{bit}]") for bit in range(8)]
    norm_width     = [flop(f"u_normalize.norm_min_width[{bit}]") for bit in range(8)]
    classify_width = [flop(f"u_classify.min_width[{bit}]") for bit in range(8)]

    # CLASSIFY write data and its enable
    write_level = [design.pin(flop(f"u_fabric.u_registers.cloud_level[{8 + bit}]"), "D") for bit in range(8)]
    write_classify = design.pin(design.one(r"u_fabric\.u_registers\.u_classify_gate\.u_cell"), "GATE")

    # Register, hold and shadow: gated leaves, no multiplexer
    register = stage([f"u_fabric.u_registers.ht_level[{bit}]$_DFF_PN0_" for bit in range(8)],
                     register_width, design.find(r"u_fabric\.u_registers\.min_width\[\d\]\$.*"),
                     "reset", fabric, lambda bit, place: plan.tap(write_level[bit], place))
    hold = stage([f"u_fabric.u_config_transfer.hold[{120 + bit}]$_DFF_P_" for bit in range(8)],
                 hold_width, design.find(r"u_fabric\.u_config_transfer\.hold\[\d+\]\$.*"),
                 "tie", fabric, lambda bit, place: qnet(register[bit]))
    shadow = stage([f"u_fabric.u_config_transfer.cfg_word_out[{120 + bit}]$_DFF_PP0_" for bit in range(8)],
                   shadow_width, design.find(r"u_fabric\.u_config_transfer\.cfg_word_out\[\d+\]\$.*"),
                   "reset", sample, lambda bit, place: qnet(hold[bit]))

    # Per-spectrum copies: free leaves of the sample clock, data from the delta
    ungated = [net for net in {pins.get("CLK") for _, pins in design.instances.values()}
               if net and net.startswith("clknet_leaf") and net.endswith("_clk_sample")]
    ungated_flops = [inst for inst, (master, pins) in design.instances.items()
                     if master.startswith("sg13g2_sdf") and pins.get("CLK") in set(ungated)]
    pending = stage([f"u_normalize.pending_ht_level[{bit}]$_DFFE_PP_" for bit in range(8)],
                    pending_width, ungated_flops, "tie", sample, None)
    norm = stage([f"u_normalize.norm_ht_level[{bit}]$_DFFE_PP_" for bit in range(8)],
                 norm_width, ungated_flops, "tie", sample, None)

    # Classifier copies on the spare flops near the classifier
    spares = sorted((inst for inst, (master, _) in design.instances.items()
                     if inst.startswith("spare_u_classify") and master == FLOP),
                    key=lambda inst: distance(places[inst], places[classify_width[0]]))
    if len(spares) < 8:
        sys.exit("eco plan: fewer than 8 spare flops near the classifier")
    classify = []
    for bit in range(8):
        spare = spares[bit]
        place = places[spare]
        for pin in ("D", "SCD", "SCE", "RESET_B"):
            plan.disconnect(spare, pin)
        output = f"u_classify.ht_level[{bit}]"
        plan.tcl(f"eco_net {{{output}}}")
        plan.connect(spare, "Q", output)
        plan.connect(spare, "RESET_B", plan.tap(None, place, tie=True))
        plan.connect(spare, "SCE", plan.tap(scan_en, place))
        plan.stitch(spare, output, sample, place, taken)
        plan.used_spares.append((spare, FLOP))
        classify.append(spare)

    # ---------------------------------------------------------------------
    # Delta logic
    # ---------------------------------------------------------------------

    hrdata = [flop(f"u_fabric.u_ahb_slave.ahb_hrdata[{8 + bit}]") for bit in range(8)]
    state = [flop(f"u_fabric.u_ahb_slave.state[{bit}]") for bit in range(3)]
    peak = [flop(f"u_classify.cand_peak[{8 + bit}]") for bit in range(8)]
    near_bus = places[hrdata[0]]
    near_classify = places[classify_width[0]]

    inputs = {
        "ahb_hsel": ("ahb_hsel", near_bus), "ahb_hready": ("ahb_hready", near_bus),
        "ahb_htrans_seq": ("ahb_htrans[1]", near_bus), "ahb_hwrite": ("ahb_hwrite", near_bus),
        "write_classify": (write_classify, near_bus),
    }
    for bit in range(3):
        inputs[f"ahb_hsize[{bit}]"] = (f"ahb_hsize[{bit}]", near_bus)
        inputs[f"ahb_state[{bit}]"] = (design.pin(state[bit], "Q"), near_bus)
    for bit in range(2, 12):
        inputs[f"ahb_haddr[{bit}]"] = (f"ahb_haddr[{bit}]", near_bus)
    for bit in range(8):
        inputs[f"write_level[{bit}]"] = (write_level[bit], near_bus)
        inputs[f"ht_level[{bit}]"] = (qnet(register[bit]), None)
        inputs[f"hrdata_base[{bit}]"] = (design.pin(hrdata[bit], "D"), None)
        inputs[f"cfg_ht_level[{bit}]"] = (qnet(shadow[bit]), None)
        inputs[f"pending_ht_level[{bit}]"] = (qnet(pending[bit]), None)
        inputs[f"norm_ht_level[{bit}]"] = (qnet(norm[bit]), None)
        inputs[f"classify_ht_level[{bit}]"] = (f"u_classify.ht_level[{bit}]", None)
        inputs[f"peak_byte[{bit}]"] = (design.pin(peak[bit], "Q"), near_classify)
        inputs[f"min_width[{bit}]"] = (design.pin(classify_width[bit], "Q"), None)
    loads_of = {
        "pending_load": (pending_width[0], design.pin(shadow_width[0], "Q")),
        "norm_load": (norm_width[0], design.pin(pending_width[0], "Q")),
        "classify_load": (classify_width[0], design.pin(norm_width[0], "Q")),
    }
    for port, (neighbour, data) in loads_of.items():
        inputs[port] = (plan.enable(neighbour, data), places[neighbour])

    # Output consumers: new flops' D pins, the read data and the width compare
    outputs = {}
    late_links = []
    for bit in range(8):
        outputs[f"hrdata_next[{bit}]"] = [(hrdata[bit], "D")]
        outputs[f"pending_next[{bit}]"] = [(pending[bit], "D")]
        outputs[f"norm_next[{bit}]"] = [(norm[bit], "D")]
        outputs[f"classify_next[{bit}]"] = [(classify[bit], "D")]
        # The width compare takes the masked width, the enable multiplexer
        # keeps the register's own output. An inverter that serves both is
        # left to the multiplexer, and the compare gets an inverter of its own.
        width = classify_width[bit]
        q = design.pin(width, "Q")
        own = plan.d_cone(width)
        compare, inverted = [], []
        for inst, pin in design.loads[q]:
            if pin == "SCD" or (inst in own and not INVERTERS.match(design.master(inst))):
                continue
            if INVERTERS.match(design.master(inst)) and inst in own:
                inverted += [(load, load_pin) for load, load_pin in design.loads[design.pin(inst, "Y")]
                             if load not in own]
            else:
                compare.append((inst, pin))
        if not compare and not inverted:
            sys.exit(f"eco plan: {width} feeds no compare")
        outputs[f"min_width_used[{bit}]"] = compare
        if inverted:
            inverter = f"eco_min_width_used_inverter_{bit}"
            plan.create("sg13g2_inv_1", inverter, places[width])
            plan.tcl(f"eco_net {{eco_min_width_used_n[{bit}]}}")
            for inst, pin in inverted:
                plan.disconnect(inst, pin)
            late_links.append((inverter, bit, inverted))

    for port, consumers in outputs.items():
        for inst, pin in consumers:
            plan.disconnect(inst, pin)

    _, cells, assigns = read_netlist(delta_path, "dpp_eco_delta")
    if assigns:
        sys.exit(f"eco plan: the delta netlist joins nets directly: {sorted(assigns)}")

    # Each delta cell goes to the middle of what it touches
    def net_of(name):
        if name in inputs:
            source, near = inputs[name]
            return source if near is None else plan.tap(source, near)
        if name in outputs:
            return f"eco_{name}"
        return f"eco_{name}"

    owners = {qnet(name): name for name in register + hold + shadow + pending + norm}
    owners.update({f"u_classify.ht_level[{bit}]": classify[bit] for bit in range(8)})

    def rough_place(net):
        if net in design.driver or net in design.loads:
            return design.where(net)
        owner = owners.get(net)
        if owner in places:
            return places[owner]
        neighbour = dict(zip(register + hold + shadow + pending + norm,
                             register_width + hold_width + shadow_width + pending_width + norm_width)).get(owner)
        return places.get(neighbour)

    resolved = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net not in resolved:
                resolved[net] = net_of(net)
    for port in outputs:
        if port not in resolved:
            sys.exit(f"eco plan: delta output {port} is not driven by a cell")
    created_nets = {net for net in resolved.values() if net.startswith("eco_")}
    for net in sorted(created_nets):
        plan.tcl(f"eco_net {{{net}}}")

    placement = {}
    for _ in range(3):
        for name, (master, pins) in cells.items():
            points = []
            for pin, net in pins.items():
                real = resolved[net]
                if real in created_nets:
                    port = real[4:]
                    if port in outputs:
                        points += [places[inst] for inst, _ in outputs[port] if inst in places]
                    points += [placement[other] for other, (m, p) in cells.items()
                               if other != name and other in placement and net in p.values()]
                else:
                    points.append(rough_place(real))
            placement[name] = centroid(points) or near_classify

    free_spares = {}
    for inst, (master, _) in design.instances.items():
        if inst.startswith("spare_") and master != FLOP:
            free_spares.setdefault(master, []).append(inst)

    for name, (master, pins) in sorted(cells.items()):
        place = placement[name]
        choices = [spare for spare in free_spares.get(master, [])
                   if distance(places[spare], place) <= spare_radius]
        if choices:
            cell = min(choices, key=lambda spare: distance(places[spare], place))
            free_spares[master].remove(cell)
            for pin in design.instances[cell][1]:
                if not is_output(master, pin):
                    plan.disconnect(cell, pin)
            plan.used_spares.append((cell, master))
        else:
            cell = f"eco_{name}"
            plan.create(master, cell, place)
        for pin, net in pins.items():
            plan.connect(cell, pin, resolved[net])

    for port, consumers in outputs.items():
        for inst, pin in consumers:
            plan.connect(inst, pin, f"eco_{port}")
    for inverter, bit, inverted in late_links:
        plan.connect(inverter, "A", f"eco_min_width_used[{bit}]")
        plan.connect(inverter, "Y", f"eco_min_width_used_n[{bit}]")
        for inst, pin in inverted:
            plan.connect(inst, pin, f"eco_min_width_used_n[{bit}]")

    return plan


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--delta", required=True)
    parser.add_argument("--spare-radius", type=float, default=60.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    design = Design(args.netlist, read_places(args.def_file))
    plan = plan_change(design, args.delta, args.spare_radius)

    # New nets take plain names, since the writers split a name that ends
    # in a bus index
    created = {command.split("{", 1)[1].rstrip("}") for command in plan.commands if command.startswith("eco_net ")}
    plain = {name: re.sub(r"\[(\d+)\]", r"_\1", name) for name in created}

    # New instances carry their bus index escaped, as the database holds the
    # names that it read from the netlist
    plain.update({name: name.replace("[", "\\[").replace("]", "\\]") for name, _ in plan.added})
    rename = lambda net: plain.get(net, net)
    commands = [re.sub(r"\{([^{}]*)\}", lambda match: "{" + rename(match.group(1)) + "}", command)
                for command in plan.commands]

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_plan.py from the routed base netlist\n")
        out.write("\n".join(commands) + "\n")
        out.write("set eco_nets {\n" + "\n".join("    {" + rename(net) + "}" for net in sorted(plan.touched)) + "\n}\n")
        out.write("set eco_cells {\n" + "\n".join("    {" + rename(name) + "}" for name, _ in plan.added) + "\n}\n")

    masters = collections.Counter(master for _, master in plan.added)
    spares = collections.Counter(master for _, master in plan.used_spares)
    with open(args.report, "w") as report:
        report.write(f"eco plan: {len(plan.added)} cells added, {len(plan.used_spares)} spares used, "
                     f"{len(plan.touched)} nets touched\n")
        for master, count in sorted(masters.items()):
            report.write(f"eco plan: added {count} {master}\n")
        for master, count in sorted(spares.items()):
            report.write(f"eco plan: spare {count} {master}\n")
        for leaf, count in sorted(plan.sinks_added.items()):
            sinks = sum(1 for _, pin in design.loads[leaf] if pin == "CLK")
            report.write(f"eco plan: leaf {leaf} {sinks} + {count} sinks\n")
        for chain, count in sorted(plan.chain_inserts.items()):
            report.write(f"eco plan: {count} flops join chain {chain}\n")
    print(open(args.report).read(), end="")

    # Chain lengths in the form of the stitch stage's log
    with open(args.chains, "w") as chains:
        for chain, length in sorted(plan.chain_lengths.items()):
            first = design.chains()[chain][0]
            domain = design.clock_root(design.pin(first, "CLK"))
            chains.write(f"stitch: chain {chain} on {domain}, {length + plan.chain_inserts[chain]} flops\n")


if __name__ == "__main__":
    main()
