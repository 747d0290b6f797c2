#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import hashlib
import itertools
import json
import os
import pathlib
import random
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_chains import parse_netlist  # noqa: E402
from eco_compare import DefError, read_def  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
LIBRARY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
FLAVOURS = ("LVT", "SLVT", "RVT")
HELD_LAYERS = {"V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"}
# Three-input gates try the best divisors only, four-input ones fewer, to bound the search.
WIDE_DIVISORS = {3: 16, 4: 8}


class EcoError(Exception):
    pass


# LIBERTY FUNCTIONS
# Each expression becomes a tree of ("var", pin), ("not", e), ("and", [..]), ("or", [..]), ("xor", a, b)
# and ("const", bit).
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced function {text}")
            node = tree
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        raise EcoError(f"cannot read function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "xor":
        return evaluate(tree[1], values) ^ evaluate(tree[2], values)
    result = evaluate(tree[1][0], values)
    for term in tree[1][1:]:
        result = result & evaluate(term, values) if kind == "and" else result | evaluate(term, values)
    return result


def variables_of(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] in ("not",):
        return variables_of(tree[1])
    if tree[0] == "xor":
        return variables_of(tree[1]) | variables_of(tree[2])
    return set().union(*(variables_of(term) for term in tree[1]))


def verilog_expression(tree, nets):
    kind = tree[0]
    if kind == "var":
        return nets[tree[1]]
    if kind == "not":
        return f"~({verilog_expression(tree[1], nets)})"
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "xor":
        return f"({verilog_expression(tree[1], nets)} ^ {verilog_expression(tree[2], nets)})"
    joiner = " & " if kind == "and" else " | "
    return "(" + joiner.join(verilog_expression(term, nets) for term in tree[1]) + ")"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function tree
        self.state = None       # ff variables (state, complement) and next state over the pins
        self.next_state = None
        self.other_sequential = False


def library_files(lib_dir):
    paths = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(pathlib.Path(lib_dir).glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                raise EcoError(f"no {group} {flavour} SS library in {lib_dir}")
            paths.append(found[0])
    return paths


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        depth = 0
        group_depth = {}
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    if kind == "cell" and depth == 1:
                        cell = Cell(argument)
                        cells[argument] = cell
                    elif kind == "pin" and cell is not None and depth == 2:
                        pin = argument
                        group_depth["pin"] = depth
                    elif kind == "ff" and cell is not None:
                        cell.state = [name.strip() for name in argument.split(",")]
                    elif kind in ("latch", "statetable") and cell is not None:
                        cell.other_sequential = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= group_depth.get("pin", -1):
                    pin = None
                if cell is not None and depth <= 1 and not match:
                    cell = None
                if cell is None:
                    continue
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
                if not attribute:
                    continue
                key, value = attribute.groups()
                if key == "direction" and pin is not None:
                    if value == "input":
                        cell.inputs.append(pin)
                    elif value == "output":
                        cell.outputs.setdefault(pin, None)
                elif key == "function" and pin is not None:
                    cell.outputs[pin] = parse_function(value)
                elif key == "next_state":
                    cell.next_state = parse_function(value)
                elif key == "clock_gating_integrated_cell":
                    cell.other_sequential = True
    return cells


# NETLIST MODEL
# Sources are named the same way in both netlists: input ports by bit, registers by instance (the value
# of their output QN), and every output of a block or another sequential cell by instance and pin.
class Design:
    def __init__(self, path, cells, held):
        modules = {}
        parse_netlist(path, modules)
        if len(modules) != 1:
            raise EcoError(f"{path}: {len(modules)} modules, a flat netlist has one")
        self.path = path
        self.module = next(iter(modules.values()))
        self.cells = cells
        self.held = held
        self.instances = {}     # name -> (master, {pin: [bits]})
        self.kind = {}          # name -> comb, flop, source
        self.driver = {}        # net -> (kind, instance or name, pin)
        self.loads = collections.defaultdict(list)
        self.flops = {}
        self.outputs = []
        self.box_inputs = {}
        self.constants = {}
        self.build()

    def pin_bits(self, pin, bits):
        if len(bits) == 1 and "[" not in pin:
            return [(pin, bits[0])]
        return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]

    def build(self):
        module = self.module
        for name, (direction, _, _) in module.ports.items():
            for bit in module.bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit, None)
                elif direction == "output":
                    self.outputs.append(bit)
        for name, (master, pins) in module.instances.items():
            cell = self.cells.get(master)
            self.instances[name] = (master, pins)
            if cell is None:
                self.kind[name] = "box"
                continue
            if cell.state:
                if cell.state[0] != "IQN":
                    raise EcoError(f"{master} keeps {cell.state[0]}, not IQN")
                self.kind[name] = "flop"
                self.flops[name] = master
            elif cell.other_sequential or any(tree is None for tree in cell.outputs.values()):
                self.kind[name] = "source"
            else:
                self.kind[name] = "comb"
            for pin, bits in pins.items():
                if not bits:
                    continue
                if pin in cell.outputs:
                    self.set_driver(bits[0], (self.kind[name], name, pin))
                else:
                    self.loads[bits[0]].append((name, pin))
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.set_driver(left, ("assign", right, None))
                self.loads[right].append((f"assign:{left}", "A"))
        # A block pin is an output where nothing else drives its net.
        for name, (master, pins) in module.instances.items():
            if self.kind[name] != "box":
                continue
            for pin, bits in pins.items():
                for pin_bit, bit in self.pin_bits(pin, bits):
                    if bit.startswith("1'b") or bit in self.driver and self.driver[bit][1] != name:
                        self.loads[bit].append((name, pin_bit))
                        self.box_inputs[f"{name}/{pin_bit}"] = bit
                    else:
                        self.set_driver(bit, ("box", name, pin_bit))
        self.order = self.topological()

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise EcoError(f"{self.path}: net {net} has two drivers")
        self.driver[net] = driver

    def inputs_of(self, name):
        if name.startswith("assign:"):
            return [self.driver[name[7:]][1]]
        master, pins = self.instances[name]
        return [pins[pin][0] for pin in self.cells[master].inputs if pins.get(pin)]

    def outputs_of(self, name):
        if name.startswith("assign:"):
            return [name[7:]]
        master, pins = self.instances[name]
        return [pins[pin][0] for pin in self.cells[master].outputs if pins.get(pin)]

    def comb_driver(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "comb":
            return driver[1]
        if driver[0] == "assign":
            return f"assign:{net}"
        return None

    def topological(self):
        pending = {}
        users = collections.defaultdict(list)
        gates = [name for name, kind in self.kind.items() if kind == "comb"]
        gates += [f"assign:{net}" for net, driver in self.driver.items() if driver[0] == "assign"]
        for gate in gates:
            count = 0
            for net in self.inputs_of(gate):
                source = self.comb_driver(net)
                if source is not None:
                    count += 1
                    users[source].append(gate)
            pending[gate] = count
        ready = [gate for gate, count in pending.items() if count == 0]
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            for user in users[gate]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(gates):
            raise EcoError(f"{self.path}: combinational loop through {len(gates) - len(order)} gates")
        return order

    # SIMULATION

    def source_value(self, net, variables):
        if net.startswith("1'b"):
            return MASK if net.endswith("1") else 0
        driver = self.driver.get(net)
        if driver is None:
            return variables(f"undriven:{net}")
        kind, name, pin = driver
        if kind == "port":
            if name in self.held:
                return MASK if self.held[name] else 0
            return variables(f"port:{name}")
        if kind == "flop":
            tree = self.cells[self.flops[name]].outputs[pin]
            state = variables(f"reg:{name}")
            return evaluate(tree, {"IQN": state, "IQNN": MASK ^ state})
        return variables(f"out:{name}/{pin}")

    def gate_values(self, gate, values):
        if gate.startswith("assign:"):
            return {gate[7:]: values[self.driver[gate[7:]][1]]}
        master, pins = self.instances[gate]
        cell = self.cells[master]
        local = {pin: values[pins[pin][0]] for pin in cell.inputs if pins.get(pin)}
        return {pins[pin][0]: evaluate(tree, local) for pin, tree in cell.outputs.items() if pins.get(pin)}

    def simulate(self, variables):
        values = SourceValues(self, variables)
        for gate in self.order:
            values.update(self.gate_values(gate, values))
        return values

    def next_state(self, flop, values):
        master, pins = self.instances[flop]
        cell = self.cells[master]
        local = {pin: values[pins[pin][0]] for pin in cell.inputs if pins.get(pin)}
        local["IQN"] = values.variables(f"reg:{flop}")
        local["IQNN"] = MASK ^ local["IQN"]
        return evaluate(cell.next_state, local)

    def observations(self, values, ignored=()):
        seen = {}
        for flop in self.flops:
            seen[f"reg:{flop}"] = self.next_state(flop, values)
        for bit in self.outputs:
            if not any(fnmatch.fnmatchcase(bit, pattern) for pattern in ignored):
                seen[f"port:{bit}"] = values[bit]
        for key, bit in self.box_inputs.items():
            seen[f"box:{key}"] = values[bit]
        return seen

    def observed_nets(self, key):
        kind, _, name = key.partition(":")
        if kind == "reg":
            master, pins = self.instances[name]
            read = sorted(variables_of(self.cells[master].next_state) - {"IQN", "IQNN"})
            nets = {pin: pins[pin][0] for pin in read if pins.get(pin)}
            if "SE" in nets and self.constant(nets["SE"]) == 0:
                nets.pop("SI", None)
            return list(nets.values())
        if kind == "port":
            return [name]
        return [self.box_inputs[name]]

    def constant(self, net):
        """0 or 1 where the holds fix a net's value, else None."""
        if net not in self.constants:
            self.constants[net] = self.find_constant(net)
        return self.constants[net]

    def find_constant(self, net):
        if net.startswith("1'b"):
            return int(net[-1])
        gate = self.comb_driver(net)
        if gate is None:
            driver = self.driver.get(net, (None, None, None))
            return self.held.get(driver[1]) if driver[0] == "port" else None
        if gate.startswith("assign:"):
            return self.constant(self.driver[net][1])
        master, pins = self.instances[gate]
        cell = self.cells[master]
        values = {}
        for pin in cell.inputs:
            value = self.constant(pins[pin][0]) if pins.get(pin) else None
            if value is None:
                return None
            values[pin] = MASK if value else 0
        (pin, tree), = [(pin, tree) for pin, tree in cell.outputs.items() if pins.get(pin) and pins[pin][0] == net]
        result = evaluate(tree, values)
        return 1 if result == MASK else 0 if result == 0 else None

    # CONES

    def fanin(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            gate = self.comb_driver(net)
            if gate is not None:
                stack.extend(self.inputs_of(gate))
        return seen

    def fanout_gates(self, loads):
        gates = set()
        stack = [inst for inst, _ in loads]
        while stack:
            gate = stack.pop()
            if gate in gates or (not gate.startswith("assign:") and self.kind.get(gate) != "comb"):
                continue
            gates.add(gate)
            for net in self.outputs_of(gate):
                stack.extend(inst for inst, _ in self.loads[net])
        return gates

    def source_key(self, net):
        kind, name, pin = self.driver.get(net, ("undriven", net, None))
        if kind == "port":
            return None if name in self.held else f"port:{name}"
        if kind == "flop":
            return f"reg:{name}"
        if kind == "undriven":
            return f"undriven:{name}"
        return f"out:{name}/{pin}"

    def sources_of(self, nets):
        sources = set()
        for net in self.fanin(nets):
            if self.comb_driver(net) is None and not net.startswith("1'b"):
                key = self.source_key(net)
                if key is not None:
                    sources.add(key)
        return sources


class SourceValues(dict):
    def __init__(self, design, variables):
        super().__init__()
        self.design = design
        self.variables = variables

    def __missing__(self, net):
        value = self.design.source_value(net, self.variables)
        self[net] = value
        return value


class Variables:
    def __init__(self, seed, aliases=None):
        self.seed = seed
        self.cache = {}
        self.aliases = aliases or {}

    def __call__(self, name):
        name = self.aliases.get(name, name)
        if name not in self.cache:
            digest = hashlib.sha256(f"{self.seed}:{name}".encode()).digest()
            self.cache[name] = random.Random(digest).getrandbits(WIDTH)
        return self.cache[name]


# SPARE GATES
# The masters of a cluster's mix, from the layout's spare table, with the count of each.
def spare_mix(spares_tcl):
    text = pathlib.Path(spares_tcl).read_text()
    match = re.search(r"set spare_mix \{(.*?)\}", text, re.S)
    if not match:
        raise EcoError(f"no spare_mix in {spares_tcl}")
    mix = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) == 3:
            mix[words[0]] = (words[1], int(words[2]))
    return mix


def python_expression(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "not":
        return f"(MASK ^ {python_expression(tree[1])})"
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "xor":
        return f"({python_expression(tree[1])} ^ {python_expression(tree[2])})"
    joiner = " & " if kind == "and" else " | "
    return "(" + joiner.join(python_expression(term) for term in tree[1]) + ")"


class Gate:
    def __init__(self, kind, master, cell):
        self.kind = kind
        self.master = master
        self.inputs = list(cell.inputs)
        (self.output, self.tree), = cell.outputs.items()
        function = eval(f"lambda {', '.join(self.inputs)}: {python_expression(self.tree)}", {"MASK": MASK})
        self.value = lambda arguments: function(*arguments)


# A divisor is a signal the patch may read: (signature, reference, rank), the lower rank the better.
class Divisor:
    def __init__(self, value, reference, rank):
        self.value = value
        self.reference = reference
        self.rank = rank


def unique_divisors(divisors, limit):
    best = {}
    for divisor in divisors:
        known = best.get(divisor.value)
        if known is None or divisor.rank < known.rank:
            best[divisor.value] = divisor
    return sorted(best.values(), key=lambda divisor: divisor.rank)[:limit]


def matches(value, onset, care):
    return ((value ^ onset) & care) == 0


def search(onset, care, divisors, gates, max_cost):
    """Smallest trees of spare gates over the divisors that equal onset wherever care is set."""
    found = [divisor for divisor in divisors if matches(divisor.value, onset, care)]
    if found:
        return 0, [divisor.reference for divisor in found]
    if max_cost < 1:
        return None, []
    small = [gate for gate in gates if len(gate.inputs) <= 2]
    inner = []
    solutions = []
    for gate in gates:
        width = len(gate.inputs)
        pool = divisors[:WIDE_DIVISORS.get(width, len(divisors))]
        for combination in itertools.product(pool, repeat=width):
            if len({id(divisor) for divisor in combination}) < width:
                continue
            value = gate.value([divisor.value for divisor in combination])
            tree = (gate, [divisor.reference for divisor in combination])
            rank = sum(divisor.rank for divisor in combination) + 0.5 * width
            if matches(value, onset, care):
                solutions.append((rank, tree))
            if gate in small:
                inner.append(Divisor(value, tree, rank))
    if solutions or max_cost < 2:
        return (1, [tree for _, tree in sorted(solutions, key=lambda item: item[0])]) if solutions else (None, [])
    inner = unique_divisors(inner, 4000)
    for gate in small:
        for first in inner:
            if len(gate.inputs) == 1:
                if matches(gate.value([first.value]), onset, care):
                    solutions.append((first.rank, (gate, [first.reference])))
                continue
            for second in divisors:
                if second.reference == first.reference:
                    continue
                value = gate.value([first.value, second.value])
                if matches(value, onset, care):
                    solutions.append((first.rank + second.rank, (gate, [first.reference, second.reference])))
    if solutions:
        return 2, [tree for _, tree in sorted(solutions, key=lambda item: item[0])]
    return None, []


# DEF FACTS
# Where each cell stands, and which nets have wiring from V4 up: such a net cannot take a new load
# without changing those layers.
def layout_facts(def_path, tech_lef):
    layout = read_def(def_path, tech_lef)
    places = {name: (int(item[2]), int(item[3])) for name, item in layout.components.items() if item[2] is not None}
    high = {name for name, shapes in layout.wiring.items() if any(layer in HELD_LAYERS for layer, _ in shapes)}
    return places, high


# DERIVATION

class Derivation:
    def __init__(self, base, eco, args, places, high):
        self.base = base
        self.eco = eco
        self.args = args
        self.places = places
        self.high = high
        self.log = []
        self.variables = Variables(args.seed)

    def say(self, text):
        print(text)
        self.log.append(text)

    def rank(self, net, site):
        driver = self.base.driver.get(net, (None, None, None))
        name = driver[1] if driver[0] in ("comb", "flop", "source", "box") else None
        distance = 0.0
        if name in self.places and site is not None:
            x, y = self.places[name]
            distance = abs(x - site[0]) + abs(y - site[1])
        return (1e9 if net in self.high else 0) + distance / 1000.0 + len(self.base.loads[net])

    def site_of(self, registers):
        points = [self.places[name] for name in registers if name in self.places]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def run(self):
        base, eco = self.base, self.eco
        base_regs = {name for name in base.flops if not name.startswith(self.args.spare_prefix)}
        eco_regs = set(eco.flops)
        new = sorted(eco_regs - base_regs)
        gone = sorted(base_regs - eco_regs)
        self.say(f"registers: {len(base_regs)} in the base netlist, {len(eco_regs)} in the new one, "
                 f"{len(new)} new, {len(gone)} gone")
        if gone:
            raise EcoError(f"registers missing from the new netlist: {', '.join(gone[:10])}")
        for name in new:
            self.say(f"  new register {name}")

        base_values = base.simulate(self.variables)
        eco_values = eco.simulate(self.variables)
        spare = f"reg:{self.args.spare_prefix}"
        base_seen = {key: value for key, value in base.observations(base_values, self.args.ignore_port).items()
                     if not key.startswith(spare)}
        eco_seen = eco.observations(eco_values, self.args.ignore_port)
        self.base_keys = set(base_seen)
        common = sorted(set(base_seen) & set(eco_seen))
        only = sorted((set(base_seen) ^ set(eco_seen)) - {f"reg:{name}" for name in new})
        if only:
            raise EcoError(f"observation points in one netlist only: {', '.join(only[:10])}")
        changed = [key for key in common if base_seen[key] != eco_seen[key]]
        self.say(f"observation points compared: {len(common)} (next states, outputs, block inputs), "
                 f"{len(changed)} changed")
        for key in changed:
            self.say(f"  changed {key}")

        self.gates = [Gate(kind, master, self.args.cells[master]) for kind, (master, _) in self.args.mix.items()
                      if kind not in ("flop", "buf", "delay")]
        patch = {"base": str(base.path), "eco": str(eco.path), "changed": changed, "registers": [], "gates": [],
                 "moves": []}
        used = collections.Counter()
        names = NameSource()

        # NEW REGISTERS
        new_divisors = []
        for name in new:
            onset, care = self.data_function(eco.next_state(name, eco_values), name)
            support = eco.sources_of(eco.observed_nets(f"reg:{name}"))
            support_regs = sorted(source[4:] for source in support if source.startswith("reg:"))
            self.say(f"{name}: next state reads {', '.join(sorted(support))}")
            site = self.site_of(support_regs)
            divisors = self.qualified_divisors(support, base_values, site)
            cost, trees = search(onset, care, divisors, self.gates, self.args.max_cost)
            if cost is None:
                raise EcoError(f"no patch of up to {self.args.max_cost} spare gates gives the next state of {name}")
            stem = register_stem(name)
            q_net = names.fresh(f"eco_{stem}_qn")
            d_net = self.emit(trees[0], names, f"eco_{stem}_d", patch, used)
            clock_from = support_regs[0] if support_regs else None
            for candidate in support_regs:
                if self.base.kind.get(candidate) == "flop":
                    clock_from = candidate
                    break
            patch["registers"].append({"name": name, "kind": "flop", "master": self.args.mix["flop"][0],
                                       "D": d_net, "QN": q_net, "clock_from": clock_from})
            used["flop"] += 1
            new_divisors.append(Divisor(self.variables(f"reg:{name}"), q_net, 0))
            self.say(f"{name}: D = {describe(trees[0])}, {cost} gates; QN is {q_net}; clock as {clock_from}")

        # CHANGED POINTS
        if changed:
            self.rectify(changed, base_values, eco_seen, new_divisors, patch, used, names)

        for kind, count in sorted(used.items()):
            limit = self.args.mix[kind][1]
            self.say(f"spares of kind {kind}: {count} of the {limit} a cluster has")
            if count > limit:
                raise EcoError(f"the patch needs {count} spares of kind {kind}, a cluster has {limit}")
        patch["spares"] = dict(used)
        return patch

    def data_function(self, target, name):
        """The D value that gives the spare flop the next state, with its scan enable low."""
        cell = self.args.cells[self.args.mix["flop"][0]]
        state = self.variables(f"reg:{name}")
        results = []
        for data in (0, MASK):
            values = {pin: 0 for pin in cell.inputs}
            values.update({"D": data, "IQN": state, "IQNN": MASK ^ state})
            results.append(MASK ^ (evaluate(cell.next_state, values) ^ target))
        allowed_low, allowed_high = results
        if (allowed_low | allowed_high) != MASK:
            raise EcoError(f"no D of {cell.name} gives the next state of {name}")
        care = allowed_low ^ allowed_high
        return allowed_high & care, care

    def qualified_divisors(self, support, values, site):
        """Base nets that read nothing outside the support."""
        base = self.base
        good = set()
        for net, driver in base.driver.items():
            if base.comb_driver(net) is None and base.source_key(net) in support:
                good.add(net)
        for gate in base.order:
            if all(net in good or net.startswith("1'b") for net in base.inputs_of(gate)):
                good.update(base.outputs_of(gate))
        divisors = [Divisor(values[net], net, self.rank(net, site)) for net in good]
        return unique_divisors(divisors, self.args.divisors)

    def rectify(self, changed, base_values, eco_seen, new_divisors, patch, used, names):
        base = self.base
        targets = set()
        for key in changed:
            targets.update(base.observed_nets(key))
        cone = base.fanin(targets)
        cone_gates = {base.comb_driver(net) for net in cone} - {None}
        changed_regs = [key[4:] for key in changed if key.startswith("reg:")]
        site = self.site_of(changed_regs)
        depth = self.depths(targets)
        candidates = sorted((net for net in cone if base.constant(net) is None and net not in self.high),
                            key=lambda net: (depth[net], net))
        self.say(f"cut candidates: {len(candidates)} nets in the cone of the changed points")
        best = None
        for net in candidates:
            loads = [(inst, pin) for inst, pin in base.loads[net]
                     if inst in cone_gates or (f"reg:{inst}" in changed and pin in self.data_pins(inst))]
            if not loads:
                continue
            result = self.cut_function(net, loads, base_values, eco_seen)
            if result is None:
                continue
            onset, care, blocked = result
            pool = [Divisor(base_values[other], other, self.rank(other, site)) for other in cone
                    if other not in blocked and base.constant(other) is None]
            divisors = unique_divisors(pool + new_divisors, self.args.divisors)
            limit = self.args.max_cost if best is None else min(self.args.max_cost, best[0][0])
            cost, trees = search(onset, care, divisors, self.gates, limit)
            if cost is None:
                continue
            dead = self.dead_gates(net, loads)
            self.say(f"  cut at {net} ({len(loads)} loads, depth {depth[net]}, {dead} gates left without load): "
                     f"{cost} gates, {describe(trees[0])}")
            key = (cost, dead, len(loads), depth[net])
            if best is None or key < best[0]:
                best = (key, net, loads, trees[0])
        if best is None:
            raise EcoError(f"no single cut of up to {self.args.max_cost} spare gates mends {', '.join(changed)}")
        _, net, loads, tree = best
        stem = register_stem(changed_regs[0]) if changed_regs else "fix"
        new_net = self.emit(tree, names, f"eco_{stem}", patch, used)
        for inst, pin in loads:
            patch["moves"].append({"instance": inst, "pin": pin, "from": net, "to": new_net})
        self.say(f"cut chosen: {net}, its loads {', '.join(f'{inst}/{pin}' for inst, pin in loads)} move to "
                 f"{new_net} = {describe(tree)}")

    def dead_gates(self, net, loads):
        """Gates whose every load moves away, directly or through other such gates."""
        base = self.base
        dead = set()
        leaving = {net: set(loads)}
        while leaving:
            current, moved = leaving.popitem()
            gate = base.comb_driver(current)
            if gate is None or gate.startswith("assign:") or set(base.loads[current]) - moved:
                continue
            outputs = base.outputs_of(gate)
            if any(set(base.loads[output]) - {(other, pin) for other, pin in base.loads[output] if other in dead}
                   for output in outputs if output != current):
                continue
            dead.add(gate)
            for source in set(base.inputs_of(gate)):
                gone = {(gate, pin) for pin, bits in base.instances[gate][1].items() if bits and bits[0] == source}
                leaving[source] = leaving.get(source, set()) | gone
        return len(dead)

    def data_pins(self, flop):
        master, _ = self.base.instances[flop]
        cell = self.args.cells[master]
        return [pin for pin in cell.inputs if pin not in ("CLK", "SE", "SI")]

    def depths(self, targets):
        depth = {net: 0 for net in targets}
        frontier = list(targets)
        while frontier:
            following = []
            for net in frontier:
                gate = self.base.comb_driver(net)
                if gate is None:
                    continue
                for source in self.base.inputs_of(gate):
                    if source not in depth:
                        depth[source] = depth[net] + 1
                        following.append(source)
            frontier = following
        return depth

    def cut_function(self, net, loads, base_values, eco_seen):
        """The value a new driver of the loads must take: onset and care set, or None where no value serves."""
        base = self.base
        region = base.fanout_gates(loads)
        region_nets = {out for gate in region for out in base.outputs_of(gate)}
        affected = [key for key in eco_seen if key in self.base_keys
                    and any(observed in region_nets or (key.startswith("reg:") and key[4:] in {i for i, _ in loads})
                            for observed in base.observed_nets(key))]
        results = []
        for forced in (0, MASK):
            values = dict(base_values)
            for gate in base.order:
                if gate not in region:
                    continue
                if gate.startswith("assign:"):
                    continue
                master, pins = base.instances[gate]
                cell = base.cells[master]
                local = {}
                for pin in cell.inputs:
                    if not pins.get(pin):
                        continue
                    local[pin] = forced if (gate, pin) in loads else values[pins[pin][0]]
                for pin, tree in cell.outputs.items():
                    if pins.get(pin):
                        values[pins[pin][0]] = evaluate(tree, local)
            good = MASK
            for key in affected:
                kind, _, name = key.partition(":")
                if kind == "reg":
                    master, pins = base.instances[name]
                    cell = base.cells[master]
                    local = {pin: (forced if (name, pin) in loads else values[pins[pin][0]])
                             for pin in cell.inputs if pins.get(pin)}
                    local["IQN"] = self.variables(key)
                    local["IQNN"] = MASK ^ local["IQN"]
                    seen = evaluate(cell.next_state, local)
                else:
                    seen = values[base.observed_nets(key)[0]]
                good &= MASK ^ (seen ^ eco_seen[key])
            results.append(good)
        allowed_low, allowed_high = results
        if (allowed_low | allowed_high) != MASK:
            return None
        care = allowed_low ^ allowed_high
        onset = allowed_high & care
        return onset, care, region_nets

    def emit(self, tree, names, final_name, patch, used):
        """Writes the gates of a tree into the patch and gives the net of its output."""
        if isinstance(tree, str):
            return tree
        gate, arguments = tree
        inputs = [self.emit(argument, names, f"{final_name}_{index}", patch, used)
                  for index, argument in enumerate(arguments)]
        output = names.fresh(final_name)
        pins = dict(zip(gate.inputs, inputs))
        pins[gate.output] = output
        patch["gates"].append({"kind": gate.kind, "master": gate.master, "pins": pins})
        used[gate.kind] += 1
        return output


class NameSource:
    def __init__(self):
        self.taken = set()

    def fresh(self, stem):
        name = stem
        index = 1
        while name in self.taken:
            name = f"{stem}_{index}"
            index += 1
        self.taken.add(name)
        return name


def register_stem(name):
    stem = re.sub(r"\$.*$|\[\d+\]", "", name).split(".")[-1]
    return re.sub(r"\W+", "_", stem).strip("_")


def describe(tree):
    if isinstance(tree, str):
        return tree
    gate, arguments = tree
    return f"{gate.kind}({', '.join(describe(argument) for argument in arguments)})"


# PATCHED NETLIST AND PROOF
# The patch is applied to the base netlist under the names of the patch, and both netlists are cut at
# their registers: each register's output becomes an input and its next state an output, with the scan
# enable held low. Yosys then proves the two cut netlists equal over the chosen registers with the
# kit's own cell functions.
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def apply_patch(design, patch, register_names):
    """The base netlist's instances with the patch applied, in (master, {pin: [bits]}) form."""
    instances = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
                 for name, (master, pins) in design.instances.items()}
    for move in patch["moves"]:
        master, pins = instances[move["instance"]]
        if pins.get(move["pin"]) != [move["from"]]:
            raise EcoError(f"{move['instance']}/{move['pin']} is not on {move['from']}")
        pins[move["pin"]] = [move["to"]]
    for index, gate in enumerate(patch["gates"]):
        instances[f"eco_gate_{index}"] = (gate["master"], {pin: [net] for pin, net in gate["pins"].items()})
    for register in patch["registers"]:
        name = register_names.get(register["name"], register["name"])
        instances[name] = (register["master"], {"D": [register["D"]], "QN": [register["QN"]], "SE": ["scan_en"],
                                                "SI": ["1'b0"], "CLK": ["clk_core"]})
    return instances


def write_netlist(design, instances, path, header):
    module = design.module
    lines = [f"// {header}", f"module {module.name} ({', '.join(escaped(name) for name in module.ports)});"]
    for name, (direction, msb, lsb) in module.ports.items():
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {escaped(name)};")
    nets = set()
    for _, pins in instances.values():
        for bits in pins.values():
            nets.update(bit for bit in bits if not bit.startswith("1'b") and bit.split("[")[0] not in module.ports)
    for net in sorted(nets - set(module.ports)):
        lines.append(f"  wire {escaped(net)};")
    for lhs, rhs in module.assigns:
        for left, right in zip(lhs, rhs):
            lines.append(f"  assign {reference(left, module)} = {reference(right, module)};")
    for name, (master, pins) in instances.items():
        connections = ", ".join(f".{escaped(pin)}({{{', '.join(reference(bit, module) for bit in bits)}}})"
                                if len(bits) > 1 else f".{escaped(pin)}({reference(bits[0], module) if bits else ''})"
                                for pin, bits in pins.items())
        lines.append(f"  {master} {escaped(name)} ({connections});")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def reference(bit, module):
    if bit.startswith("1'b"):
        return bit
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match and match.group(1) in module.ranges:
        return f"{escaped(match.group(1))}[{match.group(2)}]"
    return escaped(bit)


def instance_sources(design, instances, aliases):
    """Every source an instance list offers: registers, and the outputs of blocks and other sequential cells."""
    keys = set()
    for inst, (master, pins) in instances.items():
        cell = design.cells.get(master)
        if cell is not None and cell.state:
            keys.add(f"reg:{aliases.get(inst, inst)}")
        elif cell is None or cell.other_sequential or any(tree is None for tree in cell.outputs.values()):
            for pin, bits in pins.items():
                for pin_bit, bit in design.pin_bits(pin, bits):
                    if cell is not None and pin in cell.outputs or cell is None and \
                            design.driver.get(bit, (None, None, None))[1:] == (inst, pin_bit):
                        keys.add(f"out:{inst}/{pin_bit}")
    for name, (direction, _, _) in design.module.ports.items():
        if direction == "input":
            keys.update(f"port:{bit}" for bit in design.module.bits(name) if bit not in design.held)
    return keys


def cut_netlist(design, instances, keys, sources, path, name, aliases):
    """A combinational module: sources are inputs s_N, the observed next states outputs o_N."""
    module = design.module
    ports = [f"s_{i}" for i in range(len(sources))] + [f"o_{i}" for i in range(len(keys))]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input s_{i};" for i in range(len(sources))]
    lines += [f"  output o_{i};" for i in range(len(keys))]
    index = {source: f"s_{i}" for i, source in enumerate(sources)}
    nets = {}

    def wire(bit):
        if bit.startswith("1'b"):
            return bit
        if bit not in nets:
            nets[bit] = f"n_{len(nets)}"
        return nets[bit]

    body = []
    flops = {}
    for inst, (master, pins) in instances.items():
        cell = design.cells.get(master)
        if cell is not None and cell.state:
            register = aliases.get(inst, inst)
            flops[register] = (cell, pins)
            state = index[f"reg:{register}"]
            for pin, tree in cell.outputs.items():
                if pins.get(pin):
                    body.append(f"  assign {wire(pins[pin][0])} = "
                                f"{verilog_expression(tree, {'IQN': state, 'IQNN': '~' + state})};")
        elif cell is not None and not cell.other_sequential and all(tree is not None for tree in cell.outputs.values()):
            connections = ", ".join(f".{pin}({wire(bits[0])})" for pin, bits in pins.items() if bits)
            body.append(f"  {master} g_{len(body)} ({connections});")
        else:
            for pin, bits in pins.items():
                for pin_bit, bit in design.pin_bits(pin, bits):
                    key = f"out:{inst}/{pin_bit}"
                    if key in index:
                        body.append(f"  assign {wire(bit)} = {index[key]};")
    for port, (direction, _, _) in module.ports.items():
        if direction != "input":
            continue
        for bit in module.bits(port):
            body.append(f"  assign {wire(bit)} = {index.get(f'port:{bit}', chr(49) + chr(39) + 'b0')};")
    for lhs, rhs in module.assigns:
        for left, right in zip(lhs, rhs):
            body.append(f"  assign {wire(left)} = {wire(right)};")
    for i, key in enumerate(keys):
        cell, pins = flops[key[4:]]
        local = {pin: wire(pins[pin][0]) for pin in cell.inputs if pins.get(pin)}
        local.update({"IQN": index[key], "IQNN": "~" + index[key]})
        body.append(f"  assign o_{i} = {verilog_expression(cell.next_state, local)};")
    lines += [f"  wire {net};" for net in nets.values()]
    lines += body
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def prove(gold, gate_design, gate_instances, scope, aliases, work, lib_paths):
    """Proves the next states of the registers in scope equal; returns (passed, keys, log excerpt)."""
    gold_regs = {name for name in gold.flops if name.startswith(scope)}
    gate_regs = {aliases.get(name, name) for name, (master, _) in gate_instances.items()
                 if gate_design.cells.get(master) is not None and gate_design.cells[master].state}
    keys = sorted(f"reg:{name}" for name in gold_regs)
    missing = sorted(key[4:] for key in keys if key[4:] not in gate_regs)
    if not keys or missing:
        return False, keys, [f"no register under {scope}" if not keys else
                             f"registers without a counterpart: {', '.join(missing)}"]
    sources = sorted(instance_sources(gold, gold.instances, {}) |
                     instance_sources(gate_design, gate_instances, aliases))
    work = pathlib.Path(work)
    work.mkdir(parents=True, exist_ok=True)
    cut_netlist(gold, gold.instances, keys, sources, work / "gold.v", "cut_gold", {})
    cut_netlist(gate_design, gate_instances, keys, sources, work / "gate.v", "cut_gate", aliases)
    libs = []
    for path in lib_paths:
        if "_SEQ_" in path.name:
            continue
        copy = work / path.name.replace(".gz", "")
        if not copy.exists():
            opener = gzip.open if path.name.endswith(".gz") else open
            with opener(path, "rt") as handle:
                copy.write_text(handle.read())
        libs.append(copy)
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libs]
    script += [f"read_verilog {work / 'gold.v'}", f"read_verilog {work / 'gate.v'}",
               "hierarchy -check", "flatten", "opt_clean",
               "miter -equiv -flatten -ignore_gold_x cut_gold cut_gate miter",
               "hierarchy -top miter", "opt -fast",
               "sat -verify -prove trigger 0 -show-outputs miter"]
    (work / "proof.ys").write_text("\n".join(script) + "\n")
    (work / "cut_keys.txt").write_text("".join(f"o_{i} {key}\n" for i, key in enumerate(keys)) +
                                       "".join(f"s_{i} {source}\n" for i, source in enumerate(sources)))
    result = subprocess.run(["yosys", "-l", str(work / "proof.log"), "-s", str(work / "proof.ys")],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    log = (work / "proof.log").read_text() if (work / "proof.log").exists() else result.stdout + result.stderr
    lines = [line for line in log.splitlines()
             if re.search(r"SAT (proof|solving)|SUCCESS|FAIL|ERROR|Import|cells", line)]
    passed = result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in log
    return passed, keys, lines[-8:]


# PATCH FILE FOR THE LAYOUT STAGE

def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s$\[\]\\;\"{}]", text) else text


def write_tcl(patch, path, header):
    changed = " ".join(tcl_word(key.partition(":")[2]) for key in patch["changed"] if key.startswith("reg:"))
    lines = [f"# {header}", f"set eco_changed {{{changed}}}", "set eco_registers {"]
    for register in patch["registers"]:
        lines.append(f"  {{{tcl_word(register['name'])} {register['master']} {{D {register['D']} QN {register['QN']}}} "
                     f"{tcl_word(register['clock_from'] or '')}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for gate in patch["gates"]:
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in gate["pins"].items())
        lines.append(f"  {{{gate['kind']} {gate['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_moves {")
    for move in patch["moves"]:
        lines.append(f"  {{{tcl_word(move['instance'])} {move['pin']} {tcl_word(move['from'])} {tcl_word(move['to'])}}}")
    lines.append("}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# COMMANDS

def load(args):
    lib_paths = library_files(args.lib_dir)
    args.cells = read_liberty(lib_paths)
    held = {port: 0 for port in args.hold}
    return lib_paths, held


def derive(args):
    lib_paths, held = load(args)
    args.mix = spare_mix(args.spares)
    base = Design(args.base, args.cells, held)
    eco = Design(args.eco, args.cells, held)
    places, high = ({}, set())
    if args.def_file:
        places, high = layout_facts(args.def_file, args.tech_lef)
        print(f"layout {args.def_file}: {len(high)} nets with wiring from V4 up take no new load")
    derivation = Derivation(base, eco, args, places, high)
    patch = derivation.run()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"written by scripts/eco_patch.py derive from {args.base} and {args.eco}"
    (out / "patch.json").write_text(json.dumps(patch, indent=2) + "\n")
    write_tcl(patch, out / "patch.tcl", header)
    instances = apply_patch(base, patch, {})
    write_netlist(base, instances, out / "patched.v", header + ", the base netlist with the patch applied")
    derivation.say(f"patch: {len(patch['registers'])} registers, {len(patch['gates'])} gates, "
                   f"{len(patch['moves'])} pins moved; written to {out}")

    passed, keys, lines = prove(eco, base, instances, args.scope, {}, out / "proof", lib_paths)
    for line in lines:
        derivation.say(f"  yosys: {line.strip()}")
    verdict = "PASS" if passed else "FAIL"
    derivation.say(f"{verdict} eco-patch: the patched base netlist {'equals' if passed else 'does not equal'} "
                   f"{args.eco} in the next state of the {len(keys)} registers under {args.scope}")
    (out / "derive.log").write_text("\n".join(derivation.log) + "\n")
    return 0 if passed else 1


def check(args):
    lib_paths, held = load(args)
    gold = Design(args.eco, args.cells, held)
    gate = Design(args.netlist, args.cells, held)
    aliases = dict(item.split("=", 1) for item in args.map)
    for instance in aliases:
        if instance not in gate.instances:
            print(f"FAIL eco-proof: {instance} is not in {args.netlist}")
            return 1
    passed, keys, lines = prove(gold, gate, gate.instances, args.scope, aliases, args.work, lib_paths)
    for line in lines:
        print(f"  yosys: {line.strip()}")
    if passed:
        print(f"PASS eco-proof: {args.netlist} equals {args.eco} in the next state of the {len(keys)} registers "
              f"under {args.scope}")
        return 0
    print(f"FAIL eco-proof: {args.netlist} differs from {args.eco} in the next state of the registers under "
          f"{args.scope}, or the proof did not finish")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="input ports held low (functional mode)")
    parser.add_argument("--ignore-port", nargs="*", default=["scan_out*"],
                        help="outputs that layout rewires (scan), left out of the comparison")
    parser.add_argument("--scope", default="u_budget.", help="instance prefix of the registers the proof covers")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("derive")
    step.add_argument("--base", required=True, help="netlist of the released layout")
    step.add_argument("--eco", required=True, help="netlist synthesized from the changed RTL")
    step.add_argument("--def", dest="def_file", help="released DEF, for places and the nets wired from V4 up")
    step.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    step.add_argument("--spares", default="flow/common/spares.tcl", help="layout file with the cluster mix")
    step.add_argument("--spare-prefix", default="spare_")
    step.add_argument("--seed", default="eco")
    step.add_argument("--divisors", type=int, default=40, help="most signals a patch gate may choose from")
    step.add_argument("--max-cost", type=int, default=2, help="most gates for one function")
    step.add_argument("--out", required=True)
    step.set_defaults(action=derive)

    step = commands.add_parser("prove")
    step.add_argument("--netlist", required=True, help="netlist to judge, the patched layout's")
    step.add_argument("--eco", required=True, help="netlist synthesized from the changed RTL")
    step.add_argument("--map", nargs="*", default=[], metavar="INSTANCE=REGISTER",
                      help="instances that stand for registers of the new netlist")
    step.add_argument("--work", required=True)
    step.set_defaults(action=check)

    args = parser.parse_args()
    try:
        return args.action(args)
    except (EcoError, DefError, OSError) as error:
        print(f"FAIL eco-patch: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
