#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_plan.py  Spare-cell edits for a metal-only revision
# ---------------------------------------------------------------------------

import argparse
import collections
import itertools
import math
import os
import random
import re
import subprocess
import sys

from eco_plan import Design, read_places, read_ports, unescape

WIDTH   = 2048
BATCHES = 32
SEED    = 11
LINK_SLACK_NS = 2.0
MAX_FANOUT    = 8


def fail(text):
    sys.exit(f"metal plan: {text}")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------

# Output functions of the combinational cells, and the sequential cells,
# whose outputs are cut points of the simulation
def read_liberty(paths):
    functions, sequential = {}, set()
    for path in paths:
        text = open(path).read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w$]+)"?\s*\)', cell).group(1)
            if re.search(r"\n\s*(ff|latch|ff_bank|memory)\s*\(", cell) or "bus (" in cell:
                sequential.add(name)
                continue
            outputs = {}
            for piece in re.split(r"\n\s*pin\s*\(", cell)[1:]:
                pin = re.match(r'\s*"?(\w+)"?\s*\)', piece).group(1)
                if re.search(r"direction\s*:\s*\"?output", piece):
                    function = re.search(r'function\s*:\s*"([^"]*)"', piece)
                    if function:
                        outputs[pin] = function.group(1)
            if outputs:
                functions[name] = {pin: compile_function(text) for pin, text in outputs.items()}
                TEXTS[name] = outputs
    return functions, sequential


TEXTS = {}


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    body = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]", expression)
    if expression.strip() in ("0", "1"):
        body = "0" if expression.strip() == "0" else "-1"
    return names, eval(f"lambda v: {body}")


# ---------------------------------------------------------------------------
# Netlist simulation
# ---------------------------------------------------------------------------

# Cells with their pins, buses of macros split into bits, and ports
def read_netlist(path):
    text = open(path).read()
    header, body = text.split(");", 1)
    ports = read_ports(body)
    instances = {}
    for master, name, pins in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", pins, re.S):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                items = [unescape(item) for item in expression[1:-1].split(",")]
                for index, item in enumerate(items):
                    connections[f"{pin}[{len(items) - 1 - index}]"] = item
            else:
                connections[pin] = unescape(expression)
        instances[unescape(name)] = [master, connections]
    assigns = {unescape(left): unescape(right)
               for left, right in re.findall(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body)}
    return ports, instances, assigns


def register_key(name):
    return name.replace("\\", "").split("$")[0]


class Logic:
    def __init__(self, path, functions, sequential):
        self.ports, self.instances, assigns = read_netlist(path)
        self.alias = assigns
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (master in sequential or master.startswith("RM_")) and is_cell_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.order = self.sort()

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net, seen = self.alias[net], seen + 1
        return net

    def combinational(self, inst):
        return self.instances[inst][0] in self.functions

    # Combinational cells in an order in which every input is known first
    def sort(self):
        waiting, users, ready = {}, collections.defaultdict(list), []
        for name, (master, pins) in self.instances.items():
            if master not in self.functions:
                continue
            inputs = [self.resolve(net) for pin, net in pins.items() if pin not in self.functions[master]]
            sources = {self.driver[net][0] for net in inputs
                       if net in self.driver and self.combinational(self.driver[net][0])}
            waiting[name] = len(sources)
            for source in sources:
                users[source].append(name)
            if not sources:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            fail(f"combinational loop among {len(waiting) - len(order)} cells")
        return order

    # Values of every net for one batch. Cut points take the stimulus of
    # their key: a port, or a register or macro output by name.
    def simulate(self, stimulus, mask):
        values = {"1'b0": 0, "1'b1": mask, "1'h0": 0, "1'h1": mask}

        def value(net):
            net = self.resolve(net)
            if net in values:
                return values[net]
            source = self.driver.get(net)
            if source is None:
                result = stimulus(("port", net) if net in self.ports else ("net", net))
            else:
                inst, pin = source
                master = self.instances[inst][0]
                if master.startswith("RM_"):
                    result = stimulus(("macro", inst.replace("\\", ""), pin))
                elif pin == "Q_N":
                    result = ~stimulus(("register", self.register(inst))) & mask
                else:
                    result = stimulus(("register", self.register(inst)))
            values[net] = result
            return result

        for inst in self.order:
            master, pins = self.instances[inst]
            inputs = {pin: value(net) for pin, net in pins.items() if pin not in self.functions[master]}
            for pin, (names, function) in self.functions[master].items():
                if pin in pins:
                    values[self.resolve(pins[pin])] = function(collections.defaultdict(int, inputs)) & mask
        return value

    def register(self, inst):
        key = register_key(inst)
        return self.register_names.get(inst, key) if hasattr(self, "register_names") else key

    def observed(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if master.startswith("RM_"):
                for pin, net in pins.items():
                    if not is_cell_output(pin) and not pin.endswith("CLK"):
                        points[("macro", name.replace("\\", ""), pin)] = net
            elif master in self.sequential and "D" in pins:
                points[("register", self.register(name), "D")] = pins["D"]
                if "RESET_B" in pins:
                    points[("register", self.register(name), "RESET_B")] = pins["RESET_B"]
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                points[("port", port)] = port
        return points


def is_cell_output(pin):
    return pin in ("Q", "Q_N", "GCLK", "X", "Y") or "DOUT" in pin


# Spare flops that a change put to use stand under their spare names, so
# they are matched by the net they drive (ht_level_5 for ht_level[5])
def match_registers(routed, reference):
    known = {register_key(name) for name, (master, _) in reference.instances.items()
             if master in reference.sequential and not master.startswith("RM_")}
    names = {}
    for name, (master, pins) in routed.instances.items():
        if master not in routed.sequential or master.startswith("RM_"):
            continue
        key = register_key(name)
        if key not in known and "Q" in pins:
            candidate = re.sub(r"_(\d+)$", r"[\1]", pins["Q"].replace("\\", ""))
            if candidate in known:
                key = candidate
        names[name] = key
    routed.register_names = names
    return sum(1 for key in names.values() if key in known), len(known)


# Each bus of inputs gets one probability of a 1 for a batch, so that
# wide decodes (an address of zero, say) are reached
def stimulus_for(batch, fixed):
    generator = random.Random(SEED * 1000 + batch)
    mask = (1 << WIDTH) - 1
    choices = {}
    cache = {}

    def bits(key):
        if key in cache:
            return cache[key]
        if key in fixed:
            cache[key] = mask if fixed[key] else 0
            return cache[key]
        bus = re.sub(r"\[\d+\]", "", key[1])
        if bus not in choices:
            choices[bus] = generator.choice(LEVELS + (None,) * len(LEVELS))
        level = choices[bus] or generator.choice(LEVELS)
        value = mask
        for _ in range(abs(level)):
            value &= generator.getrandbits(WIDTH)
        cache[key] = value if level > 0 else ~value & mask
        return cache[key]
    return bits, mask


# ---------------------------------------------------------------------------
# Patch forms
# ---------------------------------------------------------------------------

OR2, AND2, NOR2, NAND2, INV = "sg13g2_or2_1", "sg13g2_and2_1", "sg13g2_nor2_1", "sg13g2_nand2_1", "sg13g2_inv_1"
OUTPUT = {OR2: "X", AND2: "X", NOR2: "Y", NAND2: "Y", INV: "Y"}

# The new function from the old driver o and one or two existing nets a and
# b, as spare cells in order: each takes o, a, b or an earlier cell (@k), and
# the last drives the pin. Cheaper forms come first.
FORMS = [
    ("or2",          lambda o, a, b, m: o | a,             [(OR2, {"A": "o", "B": "a"})]),
    ("and2",         lambda o, a, b, m: o & a,             [(AND2, {"A": "o", "B": "a"})]),
    ("or2 inv",      lambda o, a, b, m: o | ~a & m,        [(INV, {"A": "a"}), (OR2, {"A": "o", "B": "@0"})]),
    ("and2 inv",     lambda o, a, b, m: o & ~a & m,        [(INV, {"A": "a"}), (AND2, {"A": "o", "B": "@0"})]),
    ("or2 and2",     lambda o, a, b, m: o | a & b,         [(AND2, {"A": "a", "B": "b"}), (OR2, {"A": "o", "B": "@0"})]),
    ("or2 nor2",     lambda o, a, b, m: o | ~(a | b) & m,  [(NOR2, {"A": "a", "B": "b"}), (OR2, {"A": "o", "B": "@0"})]),
    ("and2 or2",     lambda o, a, b, m: o & (a | b),       [(OR2, {"A": "a", "B": "b"}), (AND2, {"A": "o", "B": "@0"})]),
    ("and2 nand2",   lambda o, a, b, m: o & ~(a & b) & m,  [(NAND2, {"A": "a", "B": "b"}), (AND2, {"A": "o", "B": "@0"})]),
    ("or2 and2 inv", lambda o, a, b, m: o | a & ~b & m,    [(INV, {"A": "b"}), (AND2, {"A": "a", "B": "@0"}),
                                                            (OR2, {"A": "o", "B": "@1"})]),
    ("and2 or2 inv", lambda o, a, b, m: o & (a | ~b & m),  [(INV, {"A": "b"}), (OR2, {"A": "a", "B": "@0"}),
                                                            (AND2, {"A": "o", "B": "@1"})]),
]

PAIR_CANDIDATES = 300
PROOF_ATTEMPTS  = 40
WITNESSES       = 16

# Number of random words ANDed for a bit, negative for their complement
LEVELS = (1, 2, 3, 5, -1, -2, -3, -5, 1, -1)


def count(words):
    return sum(bin(word).count("1") for word in words)


# ---------------------------------------------------------------------------
# Proof of a patch
# ---------------------------------------------------------------------------

# A Liberty function as an SMT-LIB term over the terms of its inputs
def smt_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = expression()
            take()
            return inner
        if token in ("0", "1"):
            return "false" if token == "0" else "true"
        return inputs[token]

    def term():
        result = factor()
        while peek() in ("*", "^"):
            operator = "and" if take() == "*" else "xor"
            result = f"({operator} {result} {factor()})"
        return result

    def expression():
        result = term()
        while peek() == "+":
            take()
            result = f"(or {result} {term()})"
        return result

    return expression()


class Cone:
    def __init__(self, logic, prefix):
        self.logic, self.prefix = logic, prefix
        self.lines, self.done = [], {}

    def net(self, net):
        net = self.logic.resolve(net)
        if net in self.done:
            return self.done[net]
        if net in ("1'b0", "1'h0"):
            return "false"
        if net in ("1'b1", "1'h1"):
            return "true"
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.done:
                stack.pop()
                continue
            source = self.logic.driver.get(current)
            if source is None or self.logic.instances[source[0]][0] not in TEXTS:
                self.done[current] = self.cut(current, source)
                stack.pop()
                continue
            inst, pin = source
            master, pins = self.logic.instances[inst]
            waiting = [self.logic.resolve(other) for name, other in pins.items()
                       if name not in TEXTS[master] and self.logic.resolve(other) not in self.done
                       and self.logic.resolve(other) not in ("1'b0", "1'b1", "1'h0", "1'h1")]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {name: self.net(other) for name, other in pins.items() if name not in TEXTS[master]}
            symbol = "|" + self.prefix + current.replace("|", "_") + "|"
            self.lines.append(f"(define-fun {symbol} () Bool {smt_function(TEXTS[master][pin], inputs)})")
            self.done[current] = symbol
            stack.pop()
        return self.done[net]

    def cut(self, net, source):
        if source is None:
            key = ("port", net) if net in self.logic.ports else ("net", net)
        else:
            inst, pin = source
            master = self.logic.instances[inst][0]
            if master.startswith("RM_"):
                key = ("macro", inst.replace("\\", ""), pin)
            else:
                key = ("register", self.logic.register(inst))
                if pin == "Q_N":
                    return f"(not {cut_symbol(key)})"
        return cut_symbol(key)


CUTS = set()
SYMBOLS = {}


def cut_symbol(key):
    symbol = "|cut " + " ".join(str(part) for part in key).replace("|", "_") + "|"
    CUTS.add(symbol)
    SYMBOLS[symbol] = key
    return symbol


PATCHED = {
    "or2": "(or {o} {a})", "and2": "(and {o} {a})",
    "or2 inv": "(or {o} (not {a}))", "and2 inv": "(and {o} (not {a}))",
    "or2 and2": "(or {o} (and {a} {b}))", "or2 nor2": "(or {o} (not (or {a} {b})))",
    "and2 or2": "(and {o} (or {a} {b}))", "and2 nand2": "(and {o} (not (and {a} {b})))",
    "or2 and2 inv": "(or {o} (and {a} (not {b})))", "and2 or2 inv": "(and {o} (or {a} (not {b})))",
}


# Whether the pin, patched or not, can differ from the new RTL's function
# with the held ports at their values. A difference comes back as the cut
# points' values, which the next batch of vectors is built around.
def query(routed, reference, target, found, fixed, folder, solver, seed=0):
    CUTS.clear()
    old_cone, new_cone = Cone(routed, "r "), Cone(reference, "f ")
    old = old_cone.net(target["net"])
    if found:
        form, _, nets, _ = found
        terms = [old_cone.net(net) for net in nets]
        patched = PATCHED[form].format(o=old, a=terms[0], b=terms[-1])
        if target["invert"]:
            patched = f"(not {patched})"
    else:
        patched = f"(not {old})" if target["invert"] else old
    wanted = new_cone.net(target["reference"])
    held = [f"(assert {'' if value else '(not '}{cut_symbol(key)}{'' if value else ')'})" for key, value in fixed.items()]
    text = "\n".join([f"(set-option :smt.random_seed {seed})", "(set-logic QF_UF)"]
                     + [f"(declare-const {symbol} Bool)" for symbol in sorted(CUTS)]
                     + old_cone.lines + new_cone.lines + held
                     + [f"(assert (not (= {patched} {wanted})))", "(check-sat)", "(get-model)"]) + "\n"
    path = f"{folder}/query_{len(os.listdir(folder))}.smt2"
    with open(path, "w") as out:
        out.write(text)
    answer = subprocess.run(solver + [path], capture_output=True, text=True, timeout=600).stdout
    verdict = answer.split()[0] if answer.split() else None
    if verdict not in ("sat", "unsat"):
        fail(f"the solver gave no answer on {path}")
    model = {SYMBOLS[symbol]: value == "true" for symbol, value in
             re.findall(r"\(define-fun (\|cut [^|]*\|) \(\) Bool\s+(true|false)\)", answer) if symbol in SYMBOLS}
    return verdict == "unsat", model, path


# Vectors around the solver's answers: a quarter exact, the rest with a
# few of the answer's inputs flipped. Other inputs are random.
def witness_stimulus(models, fixed, batch):
    generator = random.Random(SEED * 7000 + batch)
    mask = (1 << WIDTH) - 1
    cache = {}

    def bits(key):
        if key in cache:
            return cache[key]
        if key in fixed:
            cache[key] = mask if fixed[key] else 0
            return cache[key]
        if not any(key in model for model in models):
            cache[key] = generator.getrandbits(WIDTH)
            return cache[key]
        word = 0
        for position in range(WIDTH):
            model = models[position % len(models)]
            if key in model:
                value = model[key]
                if position >= WIDTH // 4 and generator.random() < 1 / 16:
                    value = not value
            else:
                value = generator.random() < 0.5
            word |= int(value) << position
        cache[key] = word
        return word
    return bits, mask


class Planner:
    def __init__(self, routed, places, spares_free):
        self.routed = routed
        self.places = places
        self.free = spares_free
        self.commands = []
        self.touched = set()
        self.used = []
        self.log = []

    def take(self, master, near):
        ready = [name for name in self.free if self.routed.instances[name][0] == master]
        if not ready:
            return None
        name = min(ready, key=lambda spare: (distance(self.places[spare], near), spare))
        self.free.remove(name)
        self.used.append(name)
        for pin, net in sorted(self.routed.instances[name][1].items()):
            if net.endswith("_low"):
                self.commands.append(f"eco_disconnect {{{name}}} {pin}")
        return name

    def connect(self, inst, pin, net):
        self.commands.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
        self.touched.add(net)

    def net(self, name):
        self.commands.append(f"eco_net {{{name}}}")
        self.touched.add(name)
        return name

    def where(self, net):
        source = self.routed.driver.get(self.routed.resolve(net))
        if source and source[0] in self.places:
            return self.places[source[0]]
        loads = [self.places[inst] for inst, _ in self.routed.loads.get(net, []) if inst in self.places]
        return (sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads)) if loads else None


# ---------------------------------------------------------------------------
# Search for a patch of one pin
# ---------------------------------------------------------------------------

def find_patch(planner, target):
    old, site = target["net"], target["site"]
    masters = collections.Counter(planner.routed.instances[name][0] for name in planner.free)
    olds, news, masks = target["old"], target["new"], target["masks"]
    need = [n & ~o for o, n in zip(olds, news)]
    kill = [o & ~n for o, n in zip(olds, news)]
    candidates = []
    for net, values in target["nets"].items():
        if all(value == 0 for value in values) or all(value == mask for value, mask in zip(values, masks)):
            continue
        candidates.append((distance(planner.where(net), site), net, values))
    candidates.sort(key=lambda candidate: candidate[:2])
    target["summary"] = (f"pin {target['inst']}/{target['pin']}, {count(need)} vectors turn on and "
                         f"{count(kill)} turn off, {len(candidates)} candidate nets within reach")

    def fits(function, a, b):
        return all(function(o, x, y, m) & m == n for o, x, y, n, m in zip(olds, a, b, news, masks))

    # Nets that are 1 (or 0) on every vector that turns on (or off)
    def covering(words, ones):
        return [candidate for candidate in candidates
                if all((value & word) == (word if ones else 0) for value, word in zip(candidate[2], words))][:PAIR_CANDIDATES]

    for form, function, cells in FORMS:
        used = collections.Counter(cell for cell, _ in cells)
        if any(masters[cell] < number for cell, number in used.items()):
            continue
        inputs = {source for _, pins in cells for source in pins.values()}
        if "b" not in inputs:
            for span, net, values in candidates:
                if fits(function, values, values):
                    yield form, cells, [net], span
            continue
        first_pool = {"or2 and2": (need, True), "or2 nor2": (need, False), "and2 or2": (kill, False),
                      "and2 nand2": (kill, True), "or2 and2 inv": (need, True), "and2 or2 inv": (kill, False)}[form]
        second_pool = {"or2 and2 inv": (need, False), "and2 or2 inv": (kill, True)}.get(form, first_pool)
        firsts, seconds = covering(*first_pool), covering(*second_pool)
        for span_a, net_a, a in firsts:
            for span_b, net_b, b in seconds:
                if net_a != net_b and fits(function, a, b):
                    yield form, cells, [net_a, net_b], max(span_a, span_b)


# Extra wire of a patch: from the driver's place to the nearest free spare
# of the patch's last cell, and on to the load, against the direct way
def detour(planner, target, found):
    master = found[1][-1][0]
    spares = [name for name in planner.free if planner.routed.instances[name][0] == master]
    site, load = target["site"], target["load"]
    spare = min(spares, key=lambda name: distance(planner.places[name], site))
    return distance(site, planner.places[spare]) + distance(planner.places[spare], load) - distance(site, load)


def apply_patch(planner, target, found, label):
    inst, pin, old, site = target["inst"], target["pin"], target["net"], target["site"]
    form, cells, nets, span = found
    planner.log.append(f"metal plan: {label}: {target['summary']}")
    planner.commands.append(f"eco_disconnect {{{inst}}} {pin}")
    planner.touched.add(old)
    sources = {"o": old, "a": nets[0], "b": nets[-1]}
    outputs = []
    for index, (master, pins) in enumerate(cells):
        spare = planner.take(master, site)
        for spare_pin, source in pins.items():
            planner.connect(spare, spare_pin, outputs[int(source[1:])] if source.startswith("@") else sources[source])
        output = planner.net(f"metal_{label}" if index == len(cells) - 1 else f"metal_{label}_{index}")
        planner.connect(spare, OUTPUT[master], output)
        outputs.append(output)
        planner.log.append(f"metal plan: {label}: spare {spare} {master} at "
                           f"{distance(planner.places[spare], site):.1f} um from the driver of {old}")
    planner.connect(inst, pin, outputs[-1])
    planner.log.append(f"metal plan: {label}: {form} of {old} and {' and '.join(dict.fromkeys(nets))}, "
                       f"inputs within {span:.1f} um")


# ---------------------------------------------------------------------------
# Scan chain link
# ---------------------------------------------------------------------------

def relink(planner, design, net, slacks, radius):
    routed = planner.routed
    spare = [name for name, (master, pins) in routed.instances.items()
             if name.startswith("spare_") and pins.get("SCD") == net]
    if len(spare) != 1:
        fail(f"relink: {len(spare)} spare flops take scan data from {net}")
    spare = spare[0]
    order = design.chains()
    chain = [index for index, members in order.items() if spare in members]
    if len(chain) != 1:
        fail(f"relink: {spare} is on no chain")
    members = order[chain[0]]
    position = members.index(spare)
    before, after = members[position - 1], members[position + 1]

    # The old link closes again
    planner.commands.append(f"eco_disconnect {{{after}}} SCD")
    planner.connect(after, "SCD", routed.instances[before][1]["Q"])
    planner.touched.add(routed.instances[spare][1]["Q"])
    planner.touched.add(net)

    # A new link near the spare, on a chain of the same clock and on the
    # spare's clock leaf if possible, whose driving net has setup slack
    site = planner.places[spare]
    leaf = routed.instances[spare][1]["CLK"]
    clock = design.clock_root(leaf)
    # Chains of the clock stay within one flop of each other in length, as
    # the stitch stage leaves them
    lengths = {index: len(chain_members) - (index == chain[0]) for index, chain_members in order.items()
               if design.clock_root(design.pin(chain_members[0], "CLK")) == clock}
    options = []
    for index, chain_members in order.items():
        if index not in lengths:
            continue
        after_move = {**lengths, index: lengths[index] + 1}
        if max(after_move.values()) - min(after_move.values()) > 1:
            continue
        for first, second in zip(chain_members, chain_members[1:]):
            if {first, second} & {spare, before, after}:
                continue
            if routed.instances[second][1].get("SCD") != routed.instances[first][1]["Q"]:
                continue
            span = distance(planner.places[first], site) + distance(planner.places[second], site)
            slack = slacks.get(routed.instances[first][1]["Q"].replace("\\", ""))
            if slack is None or slack < LINK_SLACK_NS or span > radius:
                continue
            same = (routed.instances[first][1]["CLK"] == leaf) + (routed.instances[second][1]["CLK"] == leaf)
            options.append((-same, span, len(chain_members) - (index == chain[0]), first, second, slack, index))
    if not options:
        fail(f"relink: no link within {radius} um of {spare} on a chain of {clock} that keeps the chains "
             f"balanced has {LINK_SLACK_NS} ns of slack")
    options.sort()
    _, span, _, first, second, slack, new_chain = options[0]
    link = routed.instances[first][1]["Q"]
    planner.commands.append(f"eco_disconnect {{{spare}}} SCD")
    planner.connect(spare, "SCD", link)
    planner.commands.append(f"eco_disconnect {{{second}}} SCD")
    planner.connect(second, "SCD", routed.instances[spare][1]["Q"])
    planner.log.append(f"metal plan: relink: {spare} leaves {before} -> {after} on chain {chain[0]}, "
                       f"which closes again")
    planner.log.append(f"metal plan: relink: {spare} joins {first} -> {second} on chain {new_chain}, "
                       f"{span:.1f} um of links, {link} setup slack {slack:.3f} ns, "
                       f"{-options[0][0]} of 2 on the spare's clock leaf")

    # Chain order after the move
    members.remove(spare)
    order[new_chain].insert(order[new_chain].index(first) + 1, spare)
    return order


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the start revision")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--slack", required=True, help="setup slack of register outputs")
    parser.add_argument("--relink", help="scan data net whose spare flop moves to another link")
    parser.add_argument("--radius", type=float, default=150.0, help="reach of a moved scan link")
    parser.add_argument("--reach", type=float, default=300.0, help="reach of a patch's input nets")
    parser.add_argument("--hold", nargs="*", default=["test_mode=0"])
    parser.add_argument("--chains", required=True, help="chain lengths, in the log form of the stitch stage")
    parser.add_argument("--order", required=True, help="flops of each chain in shift order")
    parser.add_argument("--solver", required=True, help="SMT-LIB solver command")
    parser.add_argument("--proofs", required=True, help="folder for the proof files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    solver = arguments.solver.split()
    os.makedirs(arguments.proofs, exist_ok=True)
    for old_proof in os.listdir(arguments.proofs):
        os.remove(os.path.join(arguments.proofs, old_proof))
    routed = Logic(arguments.netlist, functions, sequential)
    reference = Logic(arguments.reference, functions, sequential)
    matched, total = match_registers(routed, reference)
    if matched != total:
        fail(f"{total - matched} registers of the new RTL have no register in the layout")
    places = read_places(arguments.def_file)
    design = Design(arguments.netlist, places)
    fixed = {("port", item.split("=")[0]): int(item.split("=")[1]) for item in arguments.hold}

    # Every register input, macro input and output compared on random batches
    routed_points, reference_points = routed.observed(), reference.observed()
    common = sorted(set(routed_points) & set(reference_points))
    simulations, references, masks, differing = [], [], [], set()
    for batch in range(BATCHES):
        stimulus, mask = stimulus_for(batch, fixed)
        routed_value = routed.simulate(stimulus, mask)
        reference_value = reference.simulate(stimulus, mask)
        simulations.append(routed_value)
        references.append(reference_value)
        masks.append(mask)
        for point in common:
            if routed_value(routed_points[point]) != reference_value(reference_points[point]):
                differing.add(point)
    missing = [point for point in reference_points if point not in routed_points]

    planner = Planner(routed, places, sorted(name for name, (master, pins) in routed.instances.items()
                                             if name.startswith("spare_") and "_tie" not in name
                                             and all(net.endswith("_low") for pin, net in pins.items()
                                                     if pin not in functions.get(master, {}) and pin != "CLK"
                                                     and pin != "Q")))
    planner.log.append(f"metal plan: {len(common)} points compared on {BATCHES} batches of {WIDTH} vectors, "
                       f"{len(missing)} points of the new RTL not in the layout, {len(differing)} differ")
    planner.log.append(f"metal plan: {len(planner.free)} free spare cells at the start")
    for point in missing:
        planner.log.append(f"metal plan: missing {point}")

    # Every net of the layout, as candidate inputs of the patches
    nets = set(routed.driver) | set(routed.ports)
    for point in sorted(differing):
        record = {"old": [value(routed_points[point]) for value in simulations],
                  "new": [value(reference_points[point]) for value in references], "masks": masks}
        kind, name = point[0], point[1]
        if kind == "port":
            fail(f"output {name} differs: a patch of a port is not planned")
        inst = next(inst for inst in routed.instances
                    if (inst.replace("\\", "") == name if kind == "macro" else routed.register(inst) == name)
                    and point[-1] in routed.instances[inst][1])
        pin = point[-1]
        label = re.sub(r"\W+", "_", f"{name.split('.')[0 if kind == 'macro' else -1]}_{pin}").strip("_").lower()

        # The pin itself, or the input of an inverter or buffer that drives
        # it alone, whichever takes fewer spare cells
        # The pin itself, or the input of each inverter or buffer up the
        # chain that drives it alone. Each level knows the place of the load
        # that its patch must reach and whether its function is inverted.
        load_place = planner.places.get(inst) if kind != "macro" else None
        net = routed.instances[inst][1][pin]
        levels = [(inst, pin, net, record["old"], record["new"], False, load_place or planner.where(net))]
        while True:
            level_inst, _, net, _, _, inverted, _ = levels[-1]
            source = routed.driver.get(net)
            if not source or len(routed.loads.get(net, [])) != 1 or \
                    not re.match(r"sg13g2_(inv|buf)_", routed.instances[source[0]][0]):
                break
            inverted ^= routed.instances[source[0]][0].startswith("sg13g2_inv")
            before = routed.instances[source[0]][1]["A"]
            levels.append((source[0], "A", before, [value(before) for value in simulations],
                           [~word & mask if inverted else word for word, mask in zip(record["new"], masks)],
                           inverted, planner.places[source[0]]))
        choices = []
        for depth, (level_inst, level_pin, old, old_values, new_values, inverted, load_place) in enumerate(levels):
            site = planner.where(old) or planner.places[level_inst]
            nearby = [net for net in nets
                      if not net.startswith("clknet") and not net.startswith("scan_in") and net != old
                      and len(routed.loads.get(net, [])) < MAX_FANOUT
                      and planner.where(net) is not None and distance(planner.where(net), site) <= arguments.reach]
            target = {"inst": level_inst, "pin": level_pin, "net": old, "site": site,
                      "old": old_values, "new": new_values, "masks": masks,
                      "reference": reference_points[point], "invert": inverted, "load": load_place,
                      "nets": {net: [value(net) for value in simulations] for net in nearby}}
            # Batches around the solver's answers where the pin differs,
            # then around each counterexample to a rejected patch
            def add_batch(models):
                stimulus, mask = witness_stimulus(models, fixed, len(target["masks"]))
                routed_value = routed.simulate(stimulus, mask)
                reference_value = reference.simulate(stimulus, mask)
                wanted = reference_value(target["reference"])
                target["old"].append(routed_value(target["net"]))
                target["new"].append(~wanted & mask if target["invert"] else wanted)
                target["masks"].append(mask)
                for net, values in target["nets"].items():
                    values.append(routed_value(net))

            target["old"], target["new"], target["masks"] = list(old_values), list(new_values), list(masks)
            models = []
            for seed in range(WITNESSES):
                same, model, _ = query(routed, reference, target, None, fixed, arguments.proofs, solver, seed)
                if same:
                    fail(f"{label}: {level_inst}/{level_pin} differs on the batches but not in the solver")
                models.append(model)
            add_batch(models)
            rejected = set()
            for attempt in range(PROOF_ATTEMPTS):
                found = next((candidate for candidate in find_patch(planner, target)
                              if (candidate[0], tuple(candidate[2])) not in rejected), None)
                if found is None:
                    break
                proven, model, path = query(routed, reference, target, found, fixed, arguments.proofs, solver)
                if proven:
                    planner.log.append(f"metal plan: {label}: {found[0]} of {', '.join(found[2])} proven "
                                       f"after {attempt} rejected")
                    choices.append((len(found[1]), detour(planner, target, found), depth, target, found))
                    break
                rejected.add((found[0], tuple(found[2])))
                add_batch([model])
        if not choices:
            print("\n".join(planner.log))
            fail(f"{label}: no proven form of the free spare cells makes the new function of {inst}/{pin}")
        _, _, _, target, found = min(choices, key=lambda choice: choice[:3])
        planner.log.append(f"metal plan: {label}: patch at {target['inst']}/{target['pin']}, "
                           f"{len(levels)} levels tried")
        apply_patch(planner, target, found, label)

    # Scan link
    if arguments.relink:
        slacks = {}
        for line in open(arguments.slack):
            words = line.split()
            if len(words) == 2 and words[1] != "inf":
                slacks[words[0].replace("\\", "")] = float(words[1])
        if not slacks:
            fail(f"no slack in {arguments.slack}")
        order = relink(planner, design, arguments.relink, slacks, arguments.radius)
    else:
        order = design.chains()

    # Edits, log and chain lengths, which the change keeps
    with open(arguments.out, "w") as out:
        out.write("# Generated by flow/metal_plan.py from the routed netlist\n")
        out.write("\n".join(planner.commands) + "\n")
        out.write("set metal_nets {\n" + "\n".join(f"    {{{net}}}" for net in sorted(planner.touched)) + "\n}\n")
        out.write("set metal_spares {\n" + "\n".join(f"    {{{name}}}" for name in planner.used) + "\n}\n")
    planner.log.append(f"metal plan: {len(planner.used)} spare cells used, {len(planner.free)} left, "
                       f"{len(planner.touched)} nets touched")
    with open(arguments.report, "w") as report:
        report.write("\n".join(planner.log) + "\n")
    with open(arguments.chains, "w") as log:
        for index, members in sorted(order.items()):
            clock = design.clock_root(design.pin(members[0], "CLK"))
            log.write(f"stitch: chain {index} on {clock}, {len(members)} flops\n")
    with open(arguments.order, "w") as listing:
        for index, members in sorted(order.items()):
            listing.write(f"chain {index}: {' '.join(members)}\n")
    print("\n".join(planner.log))


if __name__ == "__main__":
    main()
