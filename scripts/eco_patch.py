#!/usr/bin/env python3
import argparse
import gzip
import heapq
import hashlib
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict

sys.setrecursionlimit(200000)

CONSTANT_PORTS = {"scan_en": 0, "test_mode": 0}
SKIPPED_OUTPUTS = re.compile(r"^scan_out(\[\d+\])?$")
NEAR_CONSTANT = 12
EXHAUSTIVE_SUPPORT = 18
SAMPLE = 200
NEW_PER_CLOCK_NET = 8


class EcoError(Exception):
    pass


# liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.state = None
        self.state_vars = ()
        self.next_state = None
        self.controls = {}
        self.clock_pins = set()
        self.gate_enables = []
        self.kind = None

    def inputs(self):
        return [pin for pin in self.bit_pins() if self.pins[bus_of(pin)] == "input"]

    def outputs(self):
        return [pin for pin in self.bit_pins() if self.pins[bus_of(pin)] == "output"]

    def bit_pins(self):
        pins = []
        for pin in self.pins:
            if pin in self.buses:
                first, last = self.buses[pin]
                step = 1 if last >= first else -1
                pins.extend(f"{pin}[{bit}]" for bit in range(first, last + step, step))
            else:
                pins.append(pin)
        return pins


def bus_of(pin):
    return pin.split("[", 1)[0]


LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')
LIBERTY_KEYS = {"direction", "function", "state_function", "next_state", "clocked_on", "clear", "preset",
                "data_in", "enable", "clock_gating_integrated_cell", "clock_gate_enable_pin",
                "clock_gate_test_pin", "clock_gate_clock_pin", "bus_type", "bit_from", "bit_to", "clock"}


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        stack, types, cell = [], {}, None
        for line in text.split("\n"):
            if "{" in line:
                group = LIBERTY_GROUP.match(line)
                kind, name = (group.group(1), group.group(2)) if group else ("", "")
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = Master(name)
                    masters[name] = cell
                elif kind == "type":
                    types[name] = {}
                elif kind in ("ff", "latch") and cell is not None:
                    cell.state = kind
                    cell.state_vars = tuple(part.strip() for part in name.split(","))
            if "}" in line:
                for _ in range(line.count("}")):
                    if not stack:
                        raise EcoError(f"{path}: unbalanced braces")
                    if stack.pop()[0] == "cell" and len(stack) == 1:
                        cell = None
            if "{" in line or "}" in line:
                continue
            attribute = LIBERTY_ATTRIBUTE.match(line)
            if not attribute or attribute.group(1) not in LIBERTY_KEYS:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            kind, name = stack[-1] if stack else ("", "")
            if kind == "type":
                types[name][key] = value
            elif cell is None:
                continue
            elif kind == "cell" and key == "clock_gating_integrated_cell":
                cell.kind = "gate"
            elif kind in ("pin", "bus") and stack[-2][0] == "cell":
                if key == "direction":
                    cell.pins[name] = value
                elif key in ("function", "state_function") and value:
                    cell.functions[name] = value
                elif key == "bus_type":
                    if value not in types or "bit_from" not in types[value]:
                        raise EcoError(f"{path}: bus {name} of {cell.name} has an unknown type {value}")
                    cell.buses[name] = (int(types[value]["bit_from"]), int(types[value]["bit_to"]))
                elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                    cell.gate_enables.append(name)
                elif key in ("clock_gate_clock_pin", "clock") and value == "true":
                    cell.clock_pins.add(name)
            elif kind in ("ff", "latch"):
                if key in ("next_state", "data_in"):
                    cell.next_state = value
                elif key in ("clocked_on", "enable"):
                    cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
                elif key in ("clear", "preset"):
                    cell.controls[key] = value
    for master in masters.values():
        classify(master)
    return masters


def classify(master):
    outputs = master.outputs()
    master.trees = {pin: parse_expression(master.functions[pin]) for pin in outputs if pin in master.functions}
    if master.kind == "gate":
        if not master.gate_enables or len(outputs) != 1:
            raise EcoError(f"clock gate {master.name} has no enable or more than one output")
        master.endpoint_trees = {"": ("or", [("name", pin) for pin in master.gate_enables])}
        return
    if master.state in ("ff", "latch"):
        master.kind = "register" if master.state == "ff" else "latch"
        if master.next_state is None or len(master.state_vars) != 2:
            raise EcoError(f"{master.name} has no next state")
        state, inverse = master.state_vars
        names = {pin: f"v[{index}]" for index, pin in enumerate(master.inputs())}
        names.update({state: "s", inverse: "(mask ^ s)"})
        body = ", ".join(python_of(master.trees[pin], names) if pin in master.trees else "0" for pin in outputs)
        master.evaluate = eval(f"lambda s, mask: ({body},)")
        master.endpoint_trees = {"": parse_expression(master.next_state)}
        master.endpoint_trees.update((control, parse_expression(text)) for control, text in master.controls.items())
        master.endpoint = {key: eval("lambda v, mask: " + python_of(tree, names))
                           for key, tree in master.endpoint_trees.items()}
        return
    if master.buses or not outputs or any(pin not in master.functions for pin in outputs):
        master.kind = "macro" if outputs or master.buses else "physical"
        return
    names = {pin: f"v[{index}]" for index, pin in enumerate(master.inputs())}
    body = ", ".join(python_of(master.trees[pin], names) for pin in outputs)
    master.evaluate = eval(f"lambda v, mask: ({body},)")
    constant = all(master.trees[pin][0] == "constant" for pin in outputs)
    master.kind = "tie" if constant and not master.inputs() else "logic"


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])")


def parse_expression(text):
    tokens, at, text = [], 0, text.strip()
    while at < len(text):
        match = EXPRESSION_TOKEN.match(text, at)
        if not match:
            raise EcoError(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        at = match.end()
    tokens.append(None)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            tree = ("not", primary())
        elif token == "(":
            tree = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced parenthesis in {text!r}")
        elif token in ("0", "1"):
            tree = ("constant", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            tree = ("name", token)
        else:
            raise EcoError(f"unexpected {token} in {text!r}")
        while tokens[position] == "'":
            take()
            tree = ("not", tree)
        return tree

    def conjunction():
        terms = [primary()]
        while tokens[position] not in (None, "+", "|", "^", ")"):
            if tokens[position] in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [conjunction()]
        while tokens[position] == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def disjunction():
        terms = [exclusive()]
        while tokens[position] in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if tokens[position] is not None:
        raise EcoError(f"trailing tokens in {text!r}")
    return tree


def tree_names(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "not":
        return tree_names(tree[1])
    if tree[0] == "constant":
        return set()
    return set().union(*(tree_names(term) for term in tree[1]))


def python_of(tree, names):
    kind = tree[0]
    if kind == "constant":
        return "mask" if tree[1] else "0"
    if kind == "name":
        if tree[1] not in names:
            raise EcoError(f"unknown name {tree[1]} in a function")
        return names[tree[1]]
    if kind == "not":
        return f"(mask ^ {python_of(tree[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_of(term, names) for term in tree[1]) + ")"


# netlist

class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = []
        self.port_bits = {}
        self.cells = {}
        self._index = None

    def port_list(self):
        return [name for name, _, _ in self.ports]

    def index(self, masters):
        if self._index is None:
            drivers, loads = {}, defaultdict(list)
            for bit, direction in self.port_bits.items():
                if direction == "input":
                    drivers[bit] = ("", bit)
                else:
                    loads[bit].append(("", bit))
            for name, (master_name, pins) in self.cells.items():
                master = masters[master_name]
                for pin, net in pins.items():
                    direction = master.pins.get(bus_of(pin))
                    if direction == "output":
                        if net in drivers:
                            raise EcoError(f"net {net} has two drivers: {drivers[net]} and {name}/{pin}")
                        drivers[net] = (name, pin)
                    else:
                        loads[net].append((name, pin))
            self._index = drivers, loads
        return self._index


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def read_verilog(path, masters):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, word, constant, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("name", escaped))
        elif word:
            tokens.append(("name", word))
        elif constant:
            tokens.append(("constant", constant))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    tokens.append(("end", ""))
    at = 0

    def expect(value):
        nonlocal at
        if tokens[at][1] != value:
            raise EcoError(f"{path}: expected '{value}' but read '{tokens[at][1]}' (token {at})")
        at += 1

    def take_range():
        nonlocal at
        if tokens[at][1] != "[":
            return None
        first, last = int(tokens[at + 1][1]), int(tokens[at + 3][1])
        at += 5
        return first, last

    expect("module")
    netlist = Netlist(tokens[at][1])
    at += 1
    while tokens[at][1] != ";":
        at += 1
    at += 1
    ranges = {}
    while True:
        kind, word = tokens[at]
        if kind == "end" or word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            at += 1
            span = take_range()
            while True:
                name = tokens[at][1]
                at += 1
                if span:
                    ranges[name] = span
                if word != "wire":
                    netlist.ports.append((name, word, span))
                    step = 1 if span and span[1] >= span[0] else -1
                    bits = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)] if span else [name]
                    for bit in bits:
                        netlist.port_bits[bit] = word
                if tokens[at][1] == ",":
                    at += 1
                    continue
                expect(";")
                break
            continue
        if word == "assign":
            raise EcoError(f"{path}: assign statements are not read")
        master_name, instance = word, tokens[at + 1][1]
        if master_name not in masters:
            raise EcoError(f"{path}: no Liberty cell for {master_name} (instance {instance})")
        at += 2
        expect("(")
        pins = {}
        while tokens[at][1] != ")":
            expect(".")
            pin = tokens[at][1]
            at += 1
            expect("(")
            bits = []
            depth = 0
            while True:
                kind, value = tokens[at]
                if value == "(":
                    depth += 1
                elif value == ")":
                    if depth == 0:
                        break
                    depth -= 1
                if kind == "name":
                    if tokens[at + 1][1] == "[" and tokens[at + 3][1] == "]":
                        bits.append(f"{value}[{tokens[at + 2][1]}]")
                        at += 4
                        continue
                    if value in ranges:
                        first, last = ranges[value]
                        step = 1 if last >= first else -1
                        bits.extend(f"{value}[{bit}]" for bit in range(first, last + step, step))
                    else:
                        bits.append(value)
                elif kind == "constant":
                    raise EcoError(f"{path}: constant {value} on {instance}/{pin} is not read")
                at += 1
            at += 1
            master = masters[master_name]
            if pin in master.buses:
                first, last = master.buses[pin]
                step = 1 if last >= first else -1
                names = [f"{pin}[{bit}]" for bit in range(first, last + step, step)]
                if bits and len(bits) != len(names):
                    raise EcoError(f"{path}: {instance}/{pin} has {len(bits)} bits for {len(names)}")
                pins.update(zip(names, bits))
            elif pin not in master.pins:
                raise EcoError(f"{path}: {master_name} has no pin {pin} (instance {instance})")
            elif len(bits) > 1:
                raise EcoError(f"{path}: {instance}/{pin} has {len(bits)} bits")
            elif bits:
                pins[pin] = bits[0]
            if tokens[at][1] == ",":
                at += 1
        at += 1
        expect(";")
        if instance in netlist.cells:
            raise EcoError(f"{path}: instance {instance} appears twice")
        netlist.cells[instance] = (master_name, pins)
    return netlist


SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
PORT_BIT = re.compile(r"^([A-Za-z_]\w*)\[(\d+)\]$")


def verilog_name(name, bus_ports=()):
    if SIMPLE_NAME.match(name):
        return name
    bit = PORT_BIT.match(name)
    if bit and bit.group(1) in bus_ports:
        return name
    return "\\" + name + " "


def write_verilog(netlist, masters, path, note):
    bus_ports = {name for name, _, span in netlist.ports if span}
    nets = set()
    for _, pins in netlist.cells.values():
        nets.update(pins.values())
    lines = [f"// {note}", f"module {netlist.top} ({', '.join(netlist.port_list())});"]
    for name, direction, span in netlist.ports:
        lines.append(f"  {direction} [{span[0]}:{span[1]}] {name};" if span else f"  {direction} {name};")
    for net in sorted(nets - set(netlist.port_bits)):
        lines.append(f"  wire {verilog_name(net)};")
    for name, (master_name, pins) in netlist.cells.items():
        master = masters[master_name]
        connections = []
        for pin in master.pins:
            if pin in master.buses:
                first, last = master.buses[pin]
                step = 1 if last >= first else -1
                bits = [pins.get(f"{pin}[{bit}]") for bit in range(first, last + step, step)]
                if all(bit is None for bit in bits):
                    continue
                if any(bit is None for bit in bits):
                    raise EcoError(f"{name}/{pin} is connected in part, which is not written")
                connections.append(f".{pin}({{{', '.join(verilog_name(bit, bus_ports) for bit in bits)}}})")
            elif pin in pins:
                connections.append(f".{pin}({verilog_name(pins[pin], bus_ports)})")
        lines.append(f"  {master_name} {verilog_name(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_placement(path):
    placement = {}
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = component.match(line)
            if match:
                placement[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not placement:
        raise EcoError(f"{path}: no placed components")
    return placement


# simulation model

class Model:
    def __init__(self, netlist, masters, gate_names=None):
        self.netlist = netlist
        self.masters = masters
        self.drivers, self.loads = netlist.index(masters)
        self.gate_of = {}
        self.sources = {}
        self.endpoints = defaultdict(list)
        self.floating = []
        gate_names = gate_names or set()
        for name, (master_name, pins) in netlist.cells.items():
            master = masters[master_name]
            if master.kind == "gate":
                self.gate_of[name] = gate_name(name, gate_names)
        for bit, direction in netlist.port_bits.items():
            if direction == "input":
                self.sources[bit] = ("port", f"port:{bit}", None)
            elif not SKIPPED_OUTPUTS.match(bit):
                self.endpoints[f"port:{bit}"].append(("port", bit, None, [bit], ""))
        logic = []
        for name, (master_name, pins) in netlist.cells.items():
            master = masters[master_name]
            kind = master.kind
            if kind in ("register", "latch"):
                prefix = "reg" if kind == "register" else "latch"
                for pin in master.outputs():
                    if pin in pins:
                        self.sources[pins[pin]] = (kind, f"{prefix}:{name}", name)
                inputs = [pins.get(pin) for pin in master.inputs()]
                for control, function in master.endpoint.items():
                    key = f"{prefix}:{name}" + (f"/{control}" if control else "")
                    self.endpoints[key].append((kind, name, function, inputs, control))
            elif kind == "gate":
                for pin in master.outputs():
                    if pin in pins:
                        self.sources[pins[pin]] = ("gate", f"gate:{self.gate_of[name]}", name)
                inputs = [pins.get(pin) for pin in master.gate_enables]
                self.endpoints[f"gate:{self.gate_of[name]}"].append(("gate", name, None, inputs, ""))
            elif kind == "macro":
                for pin in master.outputs():
                    if pin in pins:
                        self.sources[pins[pin]] = ("macro", f"macro:{name}/{pin}", name)
                for pin in master.inputs():
                    if pin in pins:
                        self.endpoints[f"macro:{name}/{pin}"].append(("macro", name, None, [pins[pin]], ""))
            elif kind == "tie":
                for pin in master.outputs():
                    if pin in pins:
                        self.sources[pins[pin]] = ("tie", name, name)
            elif kind == "logic":
                logic.append(name)
        for net in self.loads:
            if net not in self.drivers:
                self.sources[net] = ("floating", f"float:{net}", None)
                self.floating.append(net)
        self.order = self.sort(logic)
        self.clock_nets = self.find_clock_nets()

    def sort(self, logic):
        cells = self.netlist.cells
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name in logic:
            master_name, pins = cells[name]
            master = self.masters[master_name]
            count = 0
            for pin in master.inputs():
                net = pins.get(pin)
                if net is None:
                    raise EcoError(f"input {name}/{pin} is not connected")
                if net not in self.sources:
                    users[net].append(name)
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            master_name, pins = cells[name]
            master = self.masters[master_name]
            outputs = [pins.get(pin) for pin in master.outputs()]
            order.append((name, master.evaluate, [pins[pin] for pin in master.inputs()], outputs))
            for net in outputs:
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(logic):
            stuck = sorted(name for name, count in waiting.items() if count > 0)[:5]
            raise EcoError(f"combinational loop or undriven logic at {', '.join(stuck)}")
        return order

    def find_clock_nets(self):
        cells = self.netlist.cells
        clock = set()
        for name, (master_name, pins) in cells.items():
            master = self.masters[master_name]
            for pin in master.clock_pins:
                if pin in pins and master.pins.get(pin) == "input":
                    clock.add(pins[pin])
            if master.kind == "gate":
                clock.update(pins[pin] for pin in master.outputs() if pin in pins)
        work = list(clock)
        while work:
            net = work.pop()
            driver = self.drivers.get(net)
            if driver and driver[0]:
                master_name, pins = cells[driver[0]]
                master = self.masters[master_name]
                if master.kind == "logic" and len(master.inputs()) == 1:
                    source = pins[master.inputs()[0]]
                    if source not in clock:
                        clock.add(source)
                        work.append(source)
            for user, pin in self.loads.get(net, ()):
                if not user:
                    continue
                master_name, pins = cells[user]
                master = self.masters[master_name]
                if master.kind == "logic" and len(master.inputs()) == 1:
                    for output in master.outputs():
                        if output in pins and pins[output] not in clock:
                            clock.add(pins[output])
                            work.append(pins[output])
        return clock

    def clock_cells(self):
        cells = set()
        for net in self.clock_nets:
            driver = self.drivers.get(net)
            if driver and driver[0]:
                cells.add(driver[0])
            cells.update(user for user, _ in self.loads.get(net, ()) if user)
        return cells

    def source_value(self, net, stimulus):
        kind, variable, name = self.sources[net]
        mask = stimulus.mask
        if kind == "port":
            port = variable[5:]
            if port in CONSTANT_PORTS:
                return mask if CONSTANT_PORTS[port] else 0
            return stimulus.value(variable)
        if kind in ("register", "latch", "tie"):
            master_name, pins = self.netlist.cells[name]
            master = self.masters[master_name]
            state = stimulus.value(variable) if kind != "tie" else None
            outputs = master.evaluate(state, mask) if kind != "tie" else master.evaluate([], mask)
            for pin, value in zip(master.outputs(), outputs):
                if pins.get(pin) == net:
                    return value
        return stimulus.value(variable)

    def simulate(self, stimulus):
        mask = stimulus.mask
        values = {net: self.source_value(net, stimulus) for net in self.sources}
        for name, evaluate, inputs, outputs in self.order:
            results = evaluate([values[net] for net in inputs], mask)
            for net, value in zip(outputs, results):
                if net is not None:
                    values[net] = value
        return values

    def cone(self, roots, limit=None):
        cells, sources, seen = [], [], set()
        work = [(net, False) for net in roots]
        while work:
            net, expanded = work.pop()
            if expanded:
                cells.append(self.drivers[net][0])
                continue
            if net in seen:
                continue
            seen.add(net)
            if net in self.sources:
                sources.append(net)
                continue
            name = self.drivers[net][0]
            master_name, pins = self.netlist.cells[name]
            master = self.masters[master_name]
            for pin in master.outputs():
                if pin in pins:
                    seen.add(pins[pin])
            work.append((net, True))
            work.extend((pins[pin], False) for pin in master.inputs())
            if limit is not None and len(seen) > limit:
                return None
        return cells, sources

    def evaluate_cone(self, roots, stimulus):
        cells, sources = self.cone(roots)
        values = {net: self.source_value(net, stimulus) for net in sources}
        for name in cells:
            master_name, pins = self.netlist.cells[name]
            master = self.masters[master_name]
            results = master.evaluate([values[pins[pin]] for pin in master.inputs()], stimulus.mask)
            for pin, value in zip(master.outputs(), results):
                if pin in pins:
                    values[pins[pin]] = value
        return values

    def support(self, roots, limit):
        found = self.cone(roots, 20 * limit)
        if found is None:
            return None
        variables = set()
        for net in found[1]:
            kind, variable, _ = self.sources[net]
            if kind == "port" and variable[5:] in CONSTANT_PORTS or kind == "tie":
                continue
            variables.add(variable)
        return variables if len(variables) <= limit else None

    def clock_source(self, net):
        inverted = False
        while True:
            source = self.sources.get(net)
            if source is not None:
                kind, variable, name = source
                return (variable if kind in ("gate", "port", "macro") else name, inverted)
            name = self.drivers[net][0]
            master_name, pins = self.netlist.cells[name]
            master = self.masters[master_name]
            if len(master.inputs()) != 1:
                return (name, inverted)
            if master.trees[master.outputs()[0]][0] == "not":
                inverted = not inverted
            net = pins[master.inputs()[0]]

    def register_clocks(self):
        clocks = {}
        for name, (master_name, pins) in self.netlist.cells.items():
            master = self.masters[master_name]
            if master.kind == "register":
                for pin in sorted(master.clock_pins):
                    if pin in pins:
                        clocks[name] = self.clock_source(pins[pin])
        return clocks

    def levels(self):
        level = {net: 0 for net in self.sources}
        for name, evaluate, inputs, outputs in self.order:
            depth = 1 + max((level[net] for net in inputs), default=0)
            for net in outputs:
                if net is not None:
                    level[net] = depth
        return level

    def endpoint_values(self, values, mask):
        result = {}
        for key, items in self.endpoints.items():
            result[key] = [endpoint_value(item, values, mask) for item in items]
        return result


def endpoint_value(item, values, mask):
    kind, name, function, inputs, _ = item
    if kind in ("register", "latch"):
        return function([values.get(net, 0) if net is not None else 0 for net in inputs], mask)
    if kind == "gate":
        result = 0
        for net in inputs:
            if net is not None:
                result |= values[net]
        return result
    return values[inputs[0]]


def gate_name(name, names):
    if name in names or not names:
        return name
    stripped = name
    while True:
        match = re.match(r"^(.*)_\d+$", stripped)
        if not match:
            return name
        stripped = match.group(1)
        if stripped in names:
            return stripped


class Stimulus:
    def __init__(self, seed, plan, segment, witnesses=()):
        self.seed = seed
        self.plan = plan
        self.segment = segment
        self.witnesses = list(witnesses)
        self.random_width = segment * len(plan)
        self.width = self.random_width + len(self.witnesses)
        self.mask = (1 << self.width) - 1
        self.cache = {}

    def value(self, name):
        if name in self.cache:
            return self.cache[name]
        generator = random.Random(f"{self.seed}:{name}")
        value = 0
        for index, level in enumerate(self.plan):
            bits = generator.getrandbits(self.segment)
            for _ in range(abs(level) - 1):
                if level > 0:
                    bits &= generator.getrandbits(self.segment)
                else:
                    bits |= generator.getrandbits(self.segment)
            value |= bits << (index * self.segment)
        for index, witness in enumerate(self.witnesses):
            bit = witness[name] if name in witness else generator.getrandbits(1)
            value |= int(bit) << (self.random_width + index)
        self.cache[name] = value
        return value


# satisfiability, for exact checks of cones that simulation cannot cover

class Solver:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.true = self.variable()
        self.clauses.append([2 * self.true])

    def variable(self):
        self.count += 1
        return self.count

    def add(self, literals):
        self.clauses.append(literals)

    def solve(self, budget):
        count = self.count
        assign = [-1] * (count + 1)
        level = [0] * (count + 1)
        reason = [None] * (count + 1)
        activity = [0.0] * (count + 1)
        phase = [0] * (count + 1)
        watches = [[] for _ in range(2 * count + 2)]
        trail, limits = [], []
        increment = 1.0
        heap = [(0.0, variable) for variable in range(1, count + 1)]

        def value(literal):
            state = assign[literal >> 1]
            return -1 if state < 0 else state ^ (literal & 1)

        def enqueue(literal, why):
            variable = literal >> 1
            assign[variable] = 1 - (literal & 1)
            level[variable] = len(limits)
            reason[variable] = why
            trail.append(literal)

        for clause in self.clauses:
            clause = list(dict.fromkeys(clause))
            if any(literal ^ 1 in clause for literal in clause):
                continue
            if len(clause) == 1:
                state = value(clause[0])
                if state == 0:
                    return False
                if state < 0:
                    enqueue(clause[0], None)
                continue
            watches[clause[0]].append(clause)
            watches[clause[1]].append(clause)
        head = 0

        def propagate():
            nonlocal head
            while head < len(trail):
                false_literal = trail[head] ^ 1
                head += 1
                watching = watches[false_literal]
                kept = []
                index = 0
                while index < len(watching):
                    clause = watching[index]
                    index += 1
                    if clause[0] == false_literal:
                        clause[0], clause[1] = clause[1], false_literal
                    first = clause[0]
                    if value(first) == 1:
                        kept.append(clause)
                        continue
                    for position in range(2, len(clause)):
                        if value(clause[position]) != 0:
                            clause[1], clause[position] = clause[position], false_literal
                            watches[clause[1]].append(clause)
                            break
                    else:
                        kept.append(clause)
                        if value(first) == 0:
                            kept.extend(watching[index:])
                            watches[false_literal] = kept
                            return clause
                        enqueue(first, clause)
                watches[false_literal] = kept
            return None

        def backtrack(target):
            nonlocal head
            if len(limits) <= target:
                return
            cut = limits[target]
            for literal in trail[cut:]:
                variable = literal >> 1
                phase[variable] = assign[variable]
                assign[variable] = -1
                reason[variable] = None
                heapq.heappush(heap, (-activity[variable], variable))
            del trail[cut:]
            del limits[target:]
            head = len(trail)

        seen = [False] * (count + 1)
        conflicts = 0
        restart_at = 100
        while True:
            conflict = propagate()
            if conflict is not None:
                conflicts += 1
                if not limits:
                    return False
                if conflicts > budget:
                    return None
                learnt, counter, literal, index = [0], 0, None, len(trail) - 1
                clause = conflict
                current = len(limits)
                while True:
                    for other in (clause if literal is None else clause[1:]):
                        variable = other >> 1
                        if not seen[variable] and level[variable] > 0:
                            seen[variable] = True
                            activity[variable] += increment
                            if level[variable] >= current:
                                counter += 1
                            else:
                                learnt.append(other)
                    while not seen[trail[index] >> 1]:
                        index -= 1
                    literal = trail[index]
                    index -= 1
                    clause = reason[literal >> 1]
                    seen[literal >> 1] = False
                    counter -= 1
                    if counter == 0:
                        break
                learnt[0] = literal ^ 1
                for other in learnt[1:]:
                    seen[other >> 1] = False
                if len(learnt) == 1:
                    target = 0
                else:
                    best = max(range(1, len(learnt)), key=lambda position: level[learnt[position] >> 1])
                    learnt[1], learnt[best] = learnt[best], learnt[1]
                    target = level[learnt[1] >> 1]
                increment *= 1.05
                if increment > 1e100:
                    activity[:] = [item * 1e-100 for item in activity]
                    increment *= 1e-100
                backtrack(target)
                if len(learnt) > 1:
                    watches[learnt[0]].append(learnt)
                    watches[learnt[1]].append(learnt)
                enqueue(learnt[0], learnt if len(learnt) > 1 else None)
                if conflicts >= restart_at:
                    restart_at += 100 + conflicts // 2
                    backtrack(0)
                continue
            variable = None
            while heap:
                _, candidate = heapq.heappop(heap)
                if assign[candidate] < 0:
                    variable = candidate
                    break
            if variable is None:
                self.model = assign
                return True
            limits.append(len(trail))
            enqueue(2 * variable + (1 - phase[variable]), None)


class ConeEncoder:
    def __init__(self, solver, masters):
        self.solver = solver
        self.masters = masters
        self.variables = {}
        self.literals = {}

    def free(self, name):
        if name not in self.variables:
            self.variables[name] = self.solver.variable()
        return 2 * self.variables[name]

    def tree(self, tree, names):
        solver = self.solver
        kind = tree[0]
        if kind == "constant":
            return 2 * solver.true + (0 if tree[1] else 1)
        if kind == "name":
            return names[tree[1]]
        if kind == "not":
            return self.tree(tree[1], names) ^ 1
        terms = [self.tree(term, names) for term in tree[1]]
        if kind == "xor":
            result = terms[0]
            for term in terms[1:]:
                result = self.exclusive(result, term)
            return result
        output = 2 * solver.variable()
        if kind == "and":
            for term in terms:
                solver.add([output ^ 1, term])
            solver.add([output] + [term ^ 1 for term in terms])
        else:
            for term in terms:
                solver.add([output, term ^ 1])
            solver.add([output ^ 1] + terms)
        return output

    def exclusive(self, first, second):
        output = 2 * self.solver.variable()
        for clause in ([output ^ 1, first, second], [output ^ 1, first ^ 1, second ^ 1],
                       [output, first ^ 1, second], [output, first, second ^ 1]):
            self.solver.add(clause)
        return output

    def net(self, model, net):
        key = (id(model), net)
        if key in self.literals:
            return self.literals[key]
        work = [net]
        while work:
            current = work[-1]
            if (id(model), current) in self.literals:
                work.pop()
                continue
            source = model.sources.get(current)
            if source is not None:
                self.literals[(id(model), current)] = self.source(model, current, source)
                work.pop()
                continue
            driver = model.drivers.get(current)
            if driver is None:
                raise EcoError(f"net {current} has no driver")
            master_name, pins = model.netlist.cells[driver[0]]
            master = self.masters[master_name]
            missing = [pins[pin] for pin in master.inputs() if (id(model), pins[pin]) not in self.literals]
            if missing:
                work.extend(missing)
                continue
            names = {pin: self.literals[(id(model), pins[pin])] for pin in master.inputs()}
            for pin in master.outputs():
                if pin in pins:
                    self.literals[(id(model), pins[pin])] = self.tree(master.trees[pin], names)
            work.pop()
        return self.literals[key]

    def source(self, model, net, source):
        kind, variable, name = source
        solver = self.solver
        if kind == "port":
            port = variable[5:]
            if port in CONSTANT_PORTS:
                return 2 * solver.true + (0 if CONSTANT_PORTS[port] else 1)
            return self.free(variable)
        if kind in ("register", "latch", "tie"):
            master_name, pins = model.netlist.cells[name]
            master = self.masters[master_name]
            pin = next(pin for pin in master.outputs() if pins.get(pin) == net)
            names = {}
            if kind != "tie":
                state = self.free(variable)
                names = {master.state_vars[0]: state, master.state_vars[1]: state ^ 1}
            return self.tree(master.trees[pin], names)
        return self.free(variable)

    def endpoint(self, model, item):
        kind, name, _, inputs, control = item
        if kind in ("register", "latch", "gate"):
            master_name, pins = model.netlist.cells[name]
            master = self.masters[master_name]
            tree = master.endpoint_trees[control]
            used = tree_names(tree)
            names = {}
            for pin, net in zip(master.gate_enables if kind == "gate" else master.inputs(), inputs):
                if pin in used:
                    names[pin] = self.net(model, net) if net is not None else 2 * self.solver.true + 1
            return self.tree(tree, names)
        return self.net(model, inputs[0])


def prove_equal(masters, first, first_root, second, second_root, budget):
    solver = Solver()
    encoder = ConeEncoder(solver, masters)
    left = encoder.endpoint(first, first_root) if isinstance(first_root, tuple) else encoder.net(first, first_root)
    right = encoder.endpoint(second, second_root) if isinstance(second_root, tuple) \
        else encoder.net(second, second_root)
    if left == right:
        return True, None
    solver.add([encoder.exclusive(left, right)])
    result = solver.solve(budget)
    if result is None:
        return None, None
    if result is False:
        return True, None
    witness = {name: solver.model[variable] == 1 for name, variable in encoder.variables.items()}
    return False, witness


class Exhaustive:
    def __init__(self, names):
        self.names = sorted(names)
        self.width = 1 << len(self.names)
        self.mask = (1 << self.width) - 1
        self.index = {name: position for position, name in enumerate(self.names)}

    def value(self, name):
        period = 2 << self.index[name]
        block = ((1 << (period // 2)) - 1) << (period // 2)
        return block * (self.mask // ((1 << period) - 1))


def ones(value):
    return bin(value).count("1")


def near_constant(value, width):
    count = ones(value)
    return min(count, width - count) < NEAR_CONSTANT


# the patch

class Patch:
    def __init__(self):
        self.nets = []
        self.cells = []
        self.connects = []
        self.disconnects = []
        self.removes = []

    def lines(self):
        return [f"net {net}" for net in self.nets] + [f"cell {name} {master}" for name, master in self.cells] + \
            [f"connect {name} {pin} {net}" for name, pin, net in self.connects] + \
            [f"disconnect {name} {pin}" for name, pin in self.disconnects] + [f"remove {name}" for name in self.removes]


def read_patch(path):
    patch = Patch()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            shapes = {"net": 2, "cell": 3, "connect": 4, "disconnect": 3, "remove": 2}
            if words[0] not in shapes or len(words) != shapes[words[0]]:
                raise EcoError(f"{path}:{number}: cannot read '{line.strip()}'")
            if words[0] == "net":
                patch.nets.append(words[1])
            elif words[0] == "cell":
                patch.cells.append((words[1], words[2]))
            elif words[0] == "connect":
                patch.connects.append(tuple(words[1:]))
            elif words[0] == "disconnect":
                patch.disconnects.append(tuple(words[1:]))
            else:
                patch.removes.append(words[1])
    return patch


def apply_patch(netlist, patch, masters):
    result = Netlist(netlist.top)
    result.ports = list(netlist.ports)
    result.port_bits = dict(netlist.port_bits)
    result.cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
    nets = set(result.port_bits)
    for _, pins in result.cells.values():
        nets.update(pins.values())
    for net in patch.nets:
        if net in nets:
            raise EcoError(f"patch: net {net} exists")
        nets.add(net)
    for name, master in patch.cells:
        if name in result.cells or master not in masters:
            raise EcoError(f"patch: cell {name} exists or master {master} is unknown")
        result.cells[name] = (master, {})
    for name, pin, net in patch.connects:
        if name not in result.cells or net not in nets:
            raise EcoError(f"patch: no cell {name} or no net {net}")
        master = masters[result.cells[name][0]]
        if bus_of(pin) not in master.pins or (bus_of(pin) in master.buses) != (pin != bus_of(pin)):
            raise EcoError(f"patch: {master.name} has no pin {pin}")
        result.cells[name][1][pin] = net
    for name, pin in patch.disconnects:
        if name not in result.cells:
            raise EcoError(f"patch: no cell {name}")
        result.cells[name][1].pop(pin, None)
    for name in patch.removes:
        if name not in result.cells:
            raise EcoError(f"patch: no cell {name} to remove")
        del result.cells[name]
    return result


def distance(first, second):
    if first is None or second is None:
        return float("inf")
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(places):
    places = [place for place in places if place is not None]
    if not places:
        return None
    return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))


DETECT_PLAN = [1, 1, 1, 1, 2, -2, 3, -3, 4, -4, 5, -5, 1, 2, -2, 1]
CONFIRM_PLAN = [1, 2, -2, 3, -3, 4, -4, 6, -6, 1, 1, 3, -3, 5, -5, 1]


class Eco:
    def __init__(self, masters, base, new, placement, log):
        self.masters = masters
        self.base = base
        self.new = new
        self.placement = placement
        self.log = log
        gate_names = {name for name, (master, _) in new.cells.items() if masters[master].kind == "gate"}
        self.base_model = Model(base, masters, gate_names)
        self.new_model = Model(new, masters, gate_names)
        self.patch = Patch()
        self.mapped = {}
        self.cuts = []
        self.rejected = Counter()
        self.proofs = Counter()
        self.witnesses = []
        self.old_nets = []
        self.cell_count = 0
        self.net_count = 0
        self.new_register_nets = {}
        self.clock_choice = {}
        self.clock_loads = Counter()
        self.buffers_skipped = 0

    # changed endpoints

    def detect(self, chunks, budget, named=()):
        base_model, new_model = self.base_model, self.new_model
        base_keys, new_keys = set(base_model.endpoints), set(new_model.endpoints)
        self.base_only = sorted(base_keys - new_keys)
        new_only = sorted(new_keys - base_keys)
        self.new_registers = sorted({key[4:].split("/")[0] for key in new_only if key.startswith("reg:")})
        self.new_register_set = set(self.new_registers)
        unhandled = [key for key in new_only if not key.startswith("reg:")]
        if unhandled:
            raise EcoError(f"endpoints only in the new netlist that are not registers: {', '.join(unhandled[:5])}")
        for name in self.new_registers:
            master = self.masters[self.new.cells[name][0]]
            if master.kind != "register":
                raise EcoError(f"new register {name} is a {master.kind}")
        changed = {}
        for chunk in range(chunks):
            stimulus = Stimulus(1 + chunk, DETECT_PLAN, 1024)
            base_values = base_model.endpoint_values(base_model.simulate(stimulus), stimulus.mask)
            new_values = new_model.endpoint_values(new_model.simulate(stimulus), stimulus.mask)
            for key in sorted(base_keys & new_keys):
                if key not in changed and any(value != new_values[key][0] for value in base_values[key]):
                    changed[key] = "patterns"
        self.random_patterns = chunks * 16 * 1024
        self.suspects = sorted(self.readers_of_new_registers() - set(changed) - set(new_only))
        for key in self.suspects:
            verdict = self.prove_endpoint(key, budget)
            if verdict is False:
                changed[key] = "proof"
            elif verdict is None:
                changed[key] = "no proof, taken as changed"
        self.log(f"{len(changed)} endpoints differ after {self.random_patterns} patterns and "
                 f"{len(self.suspects)} proofs of endpoints that read new registers")

        # a sample of the other endpoints is proved too, to show what the patterns may miss
        others = sorted(base_keys & new_keys - set(changed) - set(self.suspects))
        self.sample = random.Random(5).sample(others, min(SAMPLE, len(others)))
        self.sample_open = []
        for key in self.sample:
            verdict = self.prove_endpoint(key, budget // 10)
            if verdict is False:
                changed[key] = "proof of the sample"
            elif verdict is None:
                self.sample_open.append(key)
        # registers that the proof of an earlier patch found changed, which the patterns and proofs above missed
        for name in named:
            key = f"reg:{name}"
            if key not in base_keys & new_keys:
                raise EcoError(f"{name} is no register of both netlists")
            changed.setdefault(key, "named by the proof of an earlier patch")
        self.changed = changed
        return changed

    def readers_of_new_registers(self):
        model = self.new_model
        cells = self.new.cells
        new_set = set(self.new_registers)
        work = [net for net, (kind, _, name) in model.sources.items() if name in new_set]
        seen = set(work)
        keys = set()
        while work:
            net = work.pop()
            for name, pin in model.loads.get(net, ()):
                if not name:
                    keys.add(f"port:{pin}")
                    continue
                master = self.masters[cells[name][0]]
                if master.kind == "logic":
                    for output in master.outputs():
                        target = cells[name][1].get(output)
                        if target is not None and target not in seen:
                            seen.add(target)
                            work.append(target)
                elif master.kind == "register":
                    keys.update(key for key in (f"reg:{name}", f"reg:{name}/clear", f"reg:{name}/preset")
                                if key in model.endpoints)
                elif master.kind == "gate":
                    keys.add(f"gate:{model.gate_of[name]}")
                elif master.kind == "macro":
                    keys.add(f"macro:{name}/{pin}")
        return keys

    def prove_endpoint(self, key, budget):
        verdicts = []
        seen_inputs = set()
        for item in self.base_model.endpoints[key]:
            inputs = tuple(item[3])
            if inputs in seen_inputs:
                continue
            seen_inputs.add(inputs)
            verdict, witness = prove_equal(self.masters, self.base_model, item, self.new_model,
                                           self.new_model.endpoints[key][0], budget)
            if witness is not None:
                self.witnesses.append(witness)
            verdicts.append(verdict)
        if False in verdicts:
            return False
        return None if None in verdicts else True

    # signatures for the cuts

    def signatures(self):
        self.cut_stimulus = Stimulus(11, DETECT_PLAN, 512, self.witnesses)
        self.confirm_stimulus = Stimulus(12, CONFIRM_PLAN, 512, self.witnesses)
        self.base_values = self.base_model.simulate(self.cut_stimulus)
        self.new_values = self.new_model.simulate(self.cut_stimulus)
        self.base_confirm = self.base_model.simulate(self.confirm_stimulus)
        self.new_confirm = self.new_model.simulate(self.confirm_stimulus)
        self.base_level = self.base_model.levels()
        width = self.cut_stimulus.width
        self.index = defaultdict(list)
        for net, value in self.base_values.items():
            if net in self.base_model.clock_nets or net in self.base_model.floating:
                continue
            if near_constant(value, width):
                continue
            self.index[value].append(net)

    def place_of_net(self, net):
        driver = self.base_model.drivers.get(net)
        if driver is None or not driver[0]:
            return None
        return self.placement.get(driver[0])

    def find_cut(self, net, anchor, budget):
        value = self.new_values[net]
        if near_constant(value, self.cut_stimulus.width):
            return None
        candidates = self.index.get(value)
        if not candidates:
            return None
        ranked = sorted(candidates, key=lambda candidate: (distance(self.place_of_net(candidate), anchor),
                                                           self.base_level.get(candidate, 0), candidate))
        for candidate in ranked[:3]:
            if self.base_confirm[candidate] != self.new_confirm[net]:
                self.rejected["extra patterns"] += 1
                continue
            verdict, method = self.exact(net, candidate, budget)
            if verdict:
                self.cuts.append((net, candidate, method))
                return candidate
            self.rejected[f"{method}, " + ("no answer" if verdict is None else "differs")] += 1
        return None

    def exact(self, new_net, base_net, budget):
        new_support = self.new_model.support([new_net], EXHAUSTIVE_SUPPORT)
        base_support = self.base_model.support([base_net], EXHAUSTIVE_SUPPORT)
        if new_support is not None and base_support is not None and \
                len(new_support | base_support) <= EXHAUSTIVE_SUPPORT:
            stimulus = Exhaustive(new_support | base_support)
            equal = self.new_model.evaluate_cone([new_net], stimulus)[new_net] == \
                self.base_model.evaluate_cone([base_net], stimulus)[base_net]
            self.proofs["exhaustive"] += 1
            return equal, "exhaustive"
        verdict, witness = prove_equal(self.masters, self.new_model, new_net, self.base_model, base_net, budget)
        self.proofs["sat" if verdict is not None else "sat, no answer"] += 1
        return verdict, "sat"

    # copying

    def new_net(self):
        self.net_count += 1
        name = f"eco_net_{self.net_count}"
        self.patch.nets.append(name)
        return name

    def new_cell(self, master):
        self.cell_count += 1
        name = f"eco_cell_{self.cell_count}"
        self.patch.cells.append((name, master))
        return name

    def map_net(self, net, anchor, budget):
        if net in self.mapped:
            return self.mapped[net]
        if net in self.new_model.clock_nets:
            raise EcoError(f"a changed cone reaches the clock net {net}")
        source = self.new_model.sources.get(net)
        if source and source[0] == "register" and source[2] in self.new_register_set:
            result = self.register_output(source[2], net)
        else:
            result = self.find_cut(net, anchor, budget)
            if result is None:
                result = self.direct_source(net, source) if source and source[0] != "tie" else \
                    self.copy_cell(self.new_model.drivers[net][0], net, anchor, budget)
        self.mapped[net] = result
        return result

    def direct_source(self, net, source):
        kind, variable, name = source
        if kind == "port":
            return variable[5:]
        if kind in ("register", "latch", "macro"):
            if name not in self.base.cells:
                raise EcoError(f"{name} is in neither the old netlist nor the new registers")
            pin = next(pin for pin, other in self.new.cells[name][1].items() if other == net)
            base_pins = self.base.cells[name][1]
            if pin not in base_pins:
                base_net = self.new_net()
                self.patch.connects.append((name, pin, base_net))
                base_pins[pin] = base_net
            return base_pins[pin]
        raise EcoError(f"cannot map the net {net} driven by a {kind}")

    def copy_cell(self, name, net, anchor, budget):
        master_name, pins = self.new.cells[name]
        master = self.masters[master_name]
        inputs = master.inputs()
        if len(inputs) == 1 and master.trees[master.outputs()[0]] == ("name", inputs[0]):
            self.buffers_skipped += 1
            return self.map_net(pins[inputs[0]], anchor, budget)
        copy = self.new_cell(master_name)
        for pin in master.outputs():
            if pin in pins:
                output = self.new_net()
                self.mapped[pins[pin]] = output
                self.patch.connects.append((copy, pin, output))
        for pin in master.inputs():
            self.patch.connects.append((copy, pin, self.map_net(pins[pin], anchor, budget)))
        return self.mapped[net]

    def register_output(self, name, net):
        if net not in self.new_register_nets:
            pin = next(pin for pin, other in self.new.cells[name][1].items() if other == net)
            output = self.new_net()
            self.new_register_nets[net] = output
            self.patch.connects.append((name, pin, output))
        return self.new_register_nets[net]

    # anchors and clocks of the new registers

    def register_anchors(self):
        model = self.new_model
        cells = self.new.cells
        self.anchors = {}
        for name in self.new_registers:
            places = []
            master_name, pins = cells[name]
            master = self.masters[master_name]
            inputs = [pins[pin] for pin in master.inputs() if pin in pins and pin not in master.clock_pins]
            found = model.cone(inputs, 4000)
            if found:
                places += [self.placement.get(model.sources[net][2]) for net in found[1]
                           if model.sources[net][2] in self.base.cells]
            outputs = [pins[pin] for pin in master.outputs() if pin in pins]
            for reader in self.readers(outputs):
                places.append(self.placement.get(reader))
            self.anchors[name] = centroid(places)
            if self.anchors[name] is None:
                raise EcoError(f"new register {name} connects to no placed cell")

    def readers(self, nets):
        model, cells = self.new_model, self.new.cells
        work, seen, found = list(nets), set(nets), set()
        while work and len(seen) < 4000:
            net = work.pop()
            for name, pin in model.loads.get(net, ()):
                if not name:
                    continue
                master = self.masters[cells[name][0]]
                if master.kind != "logic":
                    if name in self.base.cells:
                        found.add(name)
                    continue
                for output in master.outputs():
                    target = cells[name][1].get(output)
                    if target is not None and target not in seen:
                        seen.add(target)
                        work.append(target)
        return sorted(found)

    def has_chain_flop(self, net):
        loads = self.base_model.loads
        for other, _ in loads.get(net, ()):
            if not other or not self.base.cells[other][0].startswith("SDFH"):
                continue
            output = self.base.cells[other][1].get("QN")
            if len([load for load in loads.get(output, ()) if load[1] == "SI"]) == 1:
                return True
        return False

    def clock_net(self, name, pin):
        clock = self.new.cells[name][1].get(pin)
        partners = [other for other, other_pin in self.new_model.loads.get(clock, ())
                    if other and other in self.base.cells and other not in self.new_register_set and
                    self.masters[self.base.cells[other][0]].kind == "register"]
        if not partners:
            raise EcoError(f"no old register shares the clock of {name}")
        # the nearest partner's clock net, unless that net already takes its share of new registers
        anchor = self.anchors[name]
        choices = []
        for partner in sorted(partners, key=lambda other: (distance(self.placement.get(other), anchor), other)):
            partner_master = self.masters[self.base.cells[partner][0]]
            choices.append((partner, self.base.cells[partner][1][sorted(partner_master.clock_pins)[0]]))
        # the ECO stitches new flops into a chain behind a scan flop on their clock net, so a net without such a
        # flop is taken only when no partner's net has one
        candidates = [choice for choice in choices if self.has_chain_flop(choice[1])] or choices
        partner, net = next((choice for choice in candidates if self.clock_loads[choice[1]] < NEW_PER_CLOCK_NET),
                            candidates[0])
        self.clock_loads[net] += 1
        self.clock_choice[name] = f"{partner}, net {net}"
        return net

    # the patch

    def build(self, budget):
        self.register_anchors()
        for name in self.new_registers:
            self.patch.cells.append((name, self.new.cells[name][0]))
        for key in sorted(self.changed):
            self.reconnect(key, budget)
        for name in self.new_registers:
            master_name, pins = self.new.cells[name]
            master = self.masters[master_name]
            for pin in master.inputs():
                if pin not in pins:
                    continue
                if pin in master.clock_pins:
                    self.patch.connects.append((name, pin, self.clock_net(name, pin)))
                else:
                    net = self.map_net(pins[pin], self.anchors[name], budget)
                    self.patch.connects.append((name, pin, net))
        self.prune_outputs()
        self.sweep()

    def reconnect(self, key, budget):
        kind, rest = key.split(":", 1)
        new_item = self.new_model.endpoints[key][0]
        base_items = self.base_model.endpoints[key]
        if kind == "reg":
            name = rest.split("/")[0]
            base_master = self.masters[self.base.cells[name][0]]
            new_master_name, new_pins = self.new.cells[name]
            new_master = self.masters[new_master_name]
            control = new_item[4]
            fixed = {}
            for pin in set(base_master.inputs()) - set(new_master.inputs()):
                value = self.base_values.get(self.base.cells[name][1].get(pin), 0)
                if value in (0, self.cut_stimulus.mask):
                    fixed[pin] = value != 0
            if not same_behaviour(base_master, new_master, control, fixed):
                raise EcoError(f"{name}: {base_master.name} and {new_master.name} differ beyond their data pins")
            anchor = self.placement.get(name)
            pins = tree_names(new_master.endpoint_trees[control])
            targets = [(name, pin, new_pins[pin]) for pin in new_master.inputs() if pin in pins and pin in new_pins]
        elif kind == "gate":
            new_name = new_item[1]
            new_master = self.masters[self.new.cells[new_name][0]]
            clones = [item[1] for item in base_items]
            anchor = centroid([self.placement.get(clone) for clone in clones])
            targets = []
            for clone in clones:
                for pin in new_master.gate_enables:
                    new_net = self.new.cells[new_name][1][pin]
                    base_net = self.base.cells[clone][1].get(pin)
                    if base_net is None or self.base_values.get(base_net) != self.new_values[new_net]:
                        targets.append((clone, pin, new_net))
        elif kind == "macro":
            name, pin = rest.split("/", 1)
            anchor = self.placement.get(name)
            targets = [(name, pin, new_item[3][0])]
        else:
            raise EcoError(f"a changed output port ({rest}) is not patched by this script")
        if not targets:
            raise EcoError(f"{key} differs, but none of its pins does")
        for name, pin, new_net in targets:
            net = self.map_net(new_net, anchor, budget)
            old = self.base.cells[name][1].get(pin)
            if old is not None:
                self.old_nets.append(old)
            self.patch.connects.append((name, pin, net))

    def prune_outputs(self):
        masters = dict(self.patch.cells)
        loaded = Counter()
        outputs = []
        for name, pin, net in self.patch.connects:
            master = self.masters[masters.get(name) or self.base.cells[name][0]]
            if master.pins.get(bus_of(pin)) == "output":
                outputs.append((name, pin, net))
            else:
                loaded[net] += 1
        unused = {item for item in outputs if item[2].startswith("eco_net_") and not loaded[item[2]]}
        self.patch.connects = [item for item in self.patch.connects if item not in unused]
        nets = {net for _, _, net in unused}
        self.patch.nets = [net for net in self.patch.nets if net not in nets]

    def sweep(self):
        patched = apply_patch(self.base, self.patch, self.masters)
        drivers, loads = patched.index(self.masters)
        loads = {net: set(items) for net, items in loads.items()}
        protected = self.base_model.clock_cells()
        removed = []
        work = list(dict.fromkeys(self.old_nets))
        while work:
            net = work.pop()
            if loads.get(net):
                continue
            driver = drivers.get(net)
            if not driver or not driver[0] or driver[0] in protected or driver[0] in removed:
                continue
            name = driver[0]
            if name not in self.base.cells:
                continue
            master_name, pins = patched.cells[name]
            master = self.masters[master_name]
            if master.kind not in ("logic", "tie"):
                continue
            if any(loads.get(pins[pin]) for pin in master.outputs() if pin in pins):
                continue
            removed.append(name)
            for pin in master.inputs():
                if pin in pins:
                    loads[pins[pin]].discard((name, pin))
                    work.append(pins[pin])
        self.patch.removes = sorted(removed)


def same_behaviour(first, second, control, fixed):
    if control not in first.endpoint or control not in second.endpoint:
        return False
    generator = random.Random(7)
    mask = (1 << 64) - 1
    values = {pin: generator.getrandbits(64) for pin in set(first.inputs()) | set(second.inputs())}
    values.update((pin, mask if high else 0) for pin, high in fixed.items())
    return first.endpoint[control]([values[pin] for pin in first.inputs()], mask) == \
        second.endpoint[control]([values[pin] for pin in second.inputs()], mask)


# checks of a patch

def check_patch(masters, base, new, patch, netlist_path, note, eco, budget, log):
    failures = []
    patched = apply_patch(base, patch, masters)
    write_verilog(patched, masters, netlist_path, note)
    patched = read_verilog(netlist_path, masters)
    gate_names = {name for name, (master, _) in new.cells.items() if masters[master].kind == "gate"}
    patched_model = Model(patched, masters, gate_names)
    new_model = eco.new_model
    drivers, loads = patched_model.drivers, patched_model.loads
    for net in patch.nets:
        if net not in drivers or not loads.get(net):
            failures.append(f"new net {net} has no driver or no load")
    for name in eco.new_registers:
        if patched.cells.get(name, (None,))[0] != new.cells[name][0]:
            failures.append(f"new register {name} is missing or has another master")
    differing = []
    keys = sorted(new_model.endpoints)
    missing = [key for key in keys if key not in patched_model.endpoints]
    failures += [f"endpoint {key} is missing" for key in missing]
    for chunk in range(2):
        stimulus = Stimulus(21 + chunk, DETECT_PLAN, 1024, eco.witnesses)
        patched_values = patched_model.endpoint_values(patched_model.simulate(stimulus), stimulus.mask)
        new_values = new_model.endpoint_values(new_model.simulate(stimulus), stimulus.mask)
        for key in keys:
            if key in patched_values and key not in differing and \
                    any(value != new_values[key][0] for value in patched_values[key]):
                differing.append(key)
    failures += [f"endpoint {key} differs in simulation" for key in differing]
    new_clocks = new_model.register_clocks()
    patched_clocks = patched_model.register_clocks()
    clocks_differ = sorted(name for name in new_clocks if patched_clocks.get(name) != new_clocks[name])
    failures += [f"register {name} is clocked from {patched_clocks.get(name)}, not {new_clocks[name]}"
                 for name in clocks_differ]
    extra = sorted(set(patched_model.endpoints) - set(new_model.endpoints))
    log(f"random comparison of the patched netlist done, {len(differing)} endpoints differ")
    proved, unproven = 0, []
    proof_keys = sorted(set(eco.changed) | {key for key in new_model.endpoints
                                            if key[4:].split("/")[0] in eco.new_register_set} | set(eco.suspects))
    for key in proof_keys:
        if key in differing or key in missing:
            continue
        for item in patched_model.endpoints[key]:
            verdict, _ = prove_equal(masters, patched_model, item, new_model, new_model.endpoints[key][0], budget)
            if verdict is False:
                failures.append(f"endpoint {key} differs by proof")
            elif verdict is None:
                unproven.append(key)
            else:
                proved += 1
    summary = [f"{len(new_clocks)} registers of the new netlist traced to their clock gate or clock source: "
               f"{len(clocks_differ)} differ",
               f"{len(keys)} endpoints of the new netlist compared on {2 * 16 * 1024 + 2 * len(eco.witnesses)} "
               f"patterns: {len(differing)} differ, {len(missing)} missing",
               f"{len(proof_keys)} changed, new or suspect endpoints proved combinationally: {proved} equal, "
               f"{len(unproven)} without an answer" + (f" ({', '.join(unproven)})" if unproven else ""),
               f"endpoints only in the patched netlist: {', '.join(extra) or 'none'}"]
    return failures, summary


# main

def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description="functional ECO patch from an old routed netlist to a new synthesized one")
    parser.add_argument("--base", required=True, help="netlist of the layout to patch")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the base netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files")
    parser.add_argument("--patch", required=True, help="patch to write, or to check with --check-only")
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True, help="patched netlist to write")
    parser.add_argument("--check-only", action="store_true", help="check an existing patch")
    parser.add_argument("--chunks", type=int, default=4, help="random pattern sets of 16384 for the comparison")
    parser.add_argument("--changed", help="file of registers, one a line, that a proof of an earlier patch found "
                        "changed, taken as changed endpoints")
    arguments = parser.parse_args()

    start = time.time()
    log_lines = []

    def log(text):
        line = f"{time.time() - start:7.1f} s  {text}"
        log_lines.append(line)
        print(line, flush=True)

    masters = read_liberty(arguments.lib)
    log(f"{len(masters)} Liberty cells")
    base = read_verilog(arguments.base, masters)
    new = read_verilog(arguments.new, masters)
    placement = read_placement(arguments.def_file)
    log(f"base {len(base.cells)} cells, new {len(new.cells)} cells, {len(placement)} placed components")
    eco = Eco(masters, base, new, placement, log)
    named = []
    if arguments.changed:
        with open(arguments.changed) as handle:
            named = [line.strip() for line in handle if line.strip()]
    changed = eco.detect(arguments.chunks, 20000, named)
    log(f"{len(changed)} changed endpoints, {len(eco.new_registers)} new registers; sample of {len(eco.sample)} "
        f"other endpoints proved, {len(eco.sample_open)} without an answer")
    eco.signatures()
    log("signatures of both netlists")
    inputs = f"{arguments.base} (sha1 {sha1(arguments.base)}) and {arguments.new} (sha1 {sha1(arguments.new)})"
    if arguments.check_only:
        patch = read_patch(arguments.patch)
    else:
        eco.build(3000)
        patch = eco.patch
        log(f"patch: {len(patch.nets)} nets, {len(patch.cells)} cells, {len(patch.connects)} connections, "
            f"{len(patch.removes)} removals, {len(eco.cuts)} cut points")
        header = [f"# generated by scripts/eco_patch.py from {inputs}",
                  f"# placement from {arguments.def_file}; do not edit, run the script again",
                  f"# {len(patch.nets)} nets, {len(patch.cells)} cells ({len(eco.new_registers)} registers), "
                  f"{len(patch.connects)} connections, {len(patch.disconnects)} disconnections, "
                  f"{len(patch.removes)} removals"]
        os.makedirs(os.path.dirname(os.path.abspath(arguments.patch)), exist_ok=True)
        with open(arguments.patch, "w") as handle:
            handle.write("\n".join(header + patch.lines()) + "\n")
        patch = read_patch(arguments.patch)
    note = f"written by scripts/eco_patch.py: {arguments.base} with the patch {arguments.patch}"
    failures, summary = check_patch(masters, base, new, patch, arguments.netlist, note, eco, 4000, log)
    for line in summary:
        log(line)
    log("check failed" if failures else "check passed")
    write_report(arguments, eco, patch, failures, summary, inputs, log_lines)
    for line in failures[:20]:
        print(f"check failed: {line}", file=sys.stderr)
    return 1 if failures else 0


def write_report(arguments, eco, patch, failures, summary, inputs, log_lines):
    lines = [f"Functional ECO patch {arguments.patch}" + (", checked only" if arguments.check_only else ""), "",
             f"Inputs: {inputs}, placement {arguments.def_file}", ""]
    lines += [f"Changed endpoints ({len(eco.changed)}): {eco.random_patterns} random patterns compared every "
              f"endpoint, then {len(eco.suspects)} endpoints that read new registers and a sample of "
              f"{len(eco.sample)} others were proved"]
    lines += [f"  {key}  ({how})" for key, how in sorted(eco.changed.items())]
    unchanged = sorted(set(eco.suspects) - set(eco.changed))
    lines += ["", f"Endpoints that read new registers and were proved unchanged ({len(unchanged)})"]
    lines += [f"  {key}" for key in unchanged]
    lines += ["", f"Sample endpoints without an answer ({len(eco.sample_open)})"]
    lines += [f"  {key}" for key in eco.sample_open]
    lines += ["", f"New registers ({len(eco.new_registers)}), with the old register whose clock net each takes "
                  f"(at most {NEW_PER_CLOCK_NET} new registers a net while another partner is left)"]
    lines += [f"  {name}  {eco.new.cells[name][0]}  {eco.clock_choice.get(name, '-')}" for name in eco.new_registers]
    lines += ["", f"Endpoints only in the old netlist: {', '.join(eco.base_only) or 'none'}", ""]
    added = Counter(master for _, master in patch.cells)
    lines.append(f"Cells added ({len(patch.cells)}), nets added ({len(patch.nets)}), connections "
                 f"({len(patch.connects)}), disconnections ({len(patch.disconnects)})")
    lines += [f"  {count:5d}  {master}" for master, count in sorted(added.items())]
    removed = Counter(eco.base.cells[name][0] for name in patch.removes if name in eco.base.cells)
    lines += ["", f"Cells removed ({len(patch.removes)})"]
    lines += [f"  {count:5d}  {master}" for master, count in sorted(removed.items())]
    lines += [f"  {name}" for name in patch.removes]
    proofs = ", ".join(f"{count} {how}" for how, count in sorted(eco.proofs.items())) or "none"
    lines += ["", f"Cut points ({len(eco.cuts)}): net of the new netlist, net of the old one, how it was proved "
                  f"(checks of candidates: {proofs})"]
    lines += [f"  {new}  {old}  {method}" for new, old, method in eco.cuts]
    lines += ["", "Cut candidates refused: " + (", ".join(f"{count} by {why}" for why, count in
                                                         sorted(eco.rejected.items())) or "none"),
              f"Buffers of the new netlist not copied: {eco.buffers_skipped}", ""]
    lines += [f"Check of the patch applied to the old netlist ({arguments.netlist})"]
    lines += [f"  {line}" for line in summary]
    lines += [f"  FAILED: {line}" for line in failures] or ["  passed"]
    lines += ["", "Log"] + [f"  {line}" for line in log_lines]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(2)
