#!/usr/bin/env python3
# Functional patch for a metal-only ECO

import argparse
import collections
import concurrent.futures
import gzip
import hashlib
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import time

import numpy as np

USAGE = """
  python3 scripts/eco_patch.py --base N0.v --new N1.v --lib FILE.lib[.gz] ... --out DIR
                               [--spares SPARE_LIST] [--words N] [--seed N] [--cones-only] [--self-test]

N0 is the routed netlist of the frozen layout and N1 the synthesized netlist of
the changed RTL. Give every Liberty file that the two netlists use, the SRAM
macros' included. A cell without a function on its outputs is a box.

Both netlists are cut at primary inputs, register outputs, box outputs and
clock gate outputs. The cut points get the same random values, keyed by name,
in a first round, and values near the rare values of the first round in a
second. Register data pins, box and clock gate inputs and output ports whose
values differ are targets, and so is every pin that reads a register that N0
lacks. The logic of N1 between the targets and the nearest nets that N0
already has is mapped onto the spare masters with Yosys and ABC, windows of up
to four inputs are rewritten where fewer cells give the same function, and N0
with the patch is simulated again against N1 on fresh values.

A changed register can instead keep its old data net d0, which the frozen
logic still drives, and take one gate more: D = d0 AND x, d0 AND NOT x, d0 OR x
or d0 OR NOT x. The term x is a net of the register's own cone in N1, a net of
N0 or the output of a new register, or else the AND or OR of two such nets, and
it must equal D wherever d0 leaves D open, on every pattern of the search,
resets included.
The forms are first chosen on the N1 gates that they need, a shared cone
counted once. The patch is then mapped with every target as a cone and with the
chosen forms, and forms are added or dropped, one target at a time or all
targets that share a term, while the mapped patch gets smaller. Among equal
cell counts the shorter paths from the registers of N0 win. A form adds its
gates behind the old data path, so --cones-only leaves them out where that path
has no slack to spare.

DIR receives patch.json, patch.txt (the summary that is also printed),
patch_logic.v (the logic taken from N1), patch_mapped.v (the mapper's netlist
before rewriting), patched.v (N0 with the patch, for the equivalence checker)
and a mapping_* folder for every mapped choice of forms. The summary gives the
depth of every target in cells from the cut nets and from the registers of N0,
next to the figures of the all-cone patch. The exit status is 0 only when every
compared pin is equal and nothing is in the way of the patch. --self-test flips
one patch cell (or inverts one register's data when the patch is empty) before
the check, so that run must exit with 1.
"""

SPARE_MASTERS = ["INVx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L",
                 "AOI22x1_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L"]
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
SCAN_PINS = {"SE", "SI", "TE", "TI", "SCE", "SCD"}
SCAN_ENABLES = {"SE", "TE", "SCE"}
CONSTANT_NETS = ("<0>", "<1>")

# A net that takes its rare value this often or less does not stand for an N0 net.
RARE_MATCH = 8

# Most choices of forms that are mapped, at about half a second each
MAPPING_LIMIT = 80


class EcoError(Exception):
    pass


def report(message):
    print(f"eco_patch: {message}", flush=True)


# Parse Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()

    # Insert the AND that Liberty leaves to a space
    joined = []
    for token in tokens:
        if joined and (joined[-1] not in "!*&+|^(" or joined[-1] == "'") and token not in "*&+|^)'":
            joined.append("&")
        joined.append(token)
    tokens = joined
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if peek() != ")":
                raise EcoError(f"unbalanced function '{text}'")
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise EcoError(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        raise EcoError(f"cannot read the function '{text}'")
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_variables(child, found)
    return found


def substitute(tree, replacements):
    if tree[0] == "var":
        return replacements.get(tree[1], tree)
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(child, replacements) for child in tree[1:])


def expression(tree, names, style):
    # Python text works on numpy rows, Verilog text goes to the mapper
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        if style == "python":
            return "ONE" if tree[1] else "ZERO"
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({expression(tree[1], names, style)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(tree[1], names, style)} {operator} {expression(tree[2], names, style)})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return bool(tree[1])
    if kind == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def polarity(tree, pin):
    # False if the function is the pin, True if it is its complement, None otherwise
    variables = function_variables(tree)
    if pin not in variables:
        return None
    found = set()
    for bits in range(1 << len(variables)):
        values = {name: bool(bits >> place & 1) for place, name in enumerate(variables)}
        found.add(evaluate(tree, values) != values[pin])
    return found.pop() if len(found) == 1 else None


FUNCTION_CACHE = {}


def compile_function(tree, arity):
    key = (repr(tree), arity)
    if key not in FUNCTION_CACHE:
        names = {name: f"v{place}" for place, name in enumerate(function_variables(tree))}
        arguments = ", ".join(f"v{place}" for place in range(arity))
        FUNCTION_CACHE[key] = f"lambda {arguments}: {expression(tree, names, 'python')}"
    return FUNCTION_CACHE[key]


# Read Liberty files

# Groups and simple attributes start their lines in the kit's files, which keeps the scan fast.
LIBERTY_TOKEN = re.compile(
    r"^[ \t]*(?:(\w+)[ \t]*\(([^)\n]*)\)[ \t]*\{|(\})|(\w+)[ \t]*:[ \t]*(\"[^\"]*\"|[^;{}\n]*?)[ \t]*;"
    r"(?:[ \t]*(\}))?)", re.M)


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.bits = {}
        self.flop = None
        self.latch = False
        self.clock_gate = False
        self.trees = {}

    def outputs(self):
        return [pin for pin, data in self.pins.items() if data.get("direction") == "output"]

    def tree(self, pin):
        if pin not in self.trees:
            self.trees[pin] = parse_function(self.pins[pin]["function"])
        return self.trees[pin]


class Library:
    def __init__(self):
        self.cells = {}

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as stream:
                text = stream.read()
        except OSError as error:
            raise EcoError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        first_cell = len(self.cells)
        types = {}
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, close, attribute, value, trailing = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    self.cells[argument] = LibraryCell(argument)
                elif group in ("pin", "bus") and len(stack) == 3 and stack[1][0] == "cell":
                    self.cells[stack[1][1]].pins.setdefault(argument, {"group": group})
                elif group == "ff" and len(stack) == 3:
                    states = [name.strip() for name in argument.split(",")]
                    self.cells[stack[1][1]].flop = {"states": states}
                elif group in ("latch", "statetable") and len(stack) == 3:
                    self.cells[stack[1][1]].latch = True
                continue
            if close:
                if stack:
                    stack.pop()
                continue
            value = value.strip().strip('"')
            if len(stack) == 2 and stack[1][0] == "type":
                types.setdefault(stack[1][1], {})[attribute] = value
            elif len(stack) == 2 and stack[1][0] == "cell" and attribute == "clock_gating_integrated_cell":
                self.cells[stack[1][1]].clock_gate = True
            elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
                self.cells[stack[1][1]].pins[stack[2][1]][attribute] = value
            elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "ff":
                self.cells[stack[1][1]].flop[attribute] = value
            if trailing and stack:
                stack.pop()
        if stack:
            raise EcoError(f"{path}: unbalanced groups")

        # Order the bits of every bus as a Verilog concatenation lists them
        for cell in list(self.cells.values())[first_cell:]:
            for pin, data in cell.pins.items():
                if data["group"] != "bus":
                    continue
                kind = types.get(data.get("bus_type", ""))
                if kind is None:
                    raise EcoError(f"{path}: bus {cell.name}/{pin} has no known type")
                first, last = int(kind["bit_from"]), int(kind["bit_to"])
                step = -1 if first > last else 1
                cell.bits[pin] = list(range(first, last + step, step))


# Read structural Verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)",
    re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.net_id = {name: index for index, name in enumerate(CONSTANT_NETS)}
        self.net_names = list(CONSTANT_NETS)
        self.instances = []
        self.assigns = []

    def net(self, name):
        index = self.net_id.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_id[name] = index
            self.net_names.append(name)
        return index

    def read(self):
        try:
            with open(self.path) as stream:
                text = stream.read()
        except OSError as error:
            raise EcoError(f"cannot read {self.path}: {error}")
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif word is not None:
                self.tokens.append(("word", word))
            elif constant is not None:
                self.tokens.append(("const", constant.replace(" ", "")))
            elif number is not None:
                self.tokens.append(("num", number))
            elif symbol is not None:
                self.tokens.append(("sym", symbol))
        self.position = 0
        self.parse()
        del self.tokens
        return self

    def fail(self, message):
        shown = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
        raise EcoError(f"{self.path}: {message} near '{shown}'")

    def peek(self, offset=0):
        place = self.position + offset
        return self.tokens[place] if place < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}'")
        self.position += 1
        return token

    def name(self):
        kind, value = self.take()
        if kind not in ("id", "word"):
            self.fail("expected a name")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "num":
            self.fail("expected a number")
        return int(value)

    def parse(self):
        while self.peek()[0] != "end":
            kind, value = self.peek()
            if value == "module":
                self.take()
                if self.module is not None:
                    self.fail("more than one module")
                self.module = self.name()
                if self.peek()[1] == "(":
                    self.take("(")
                    while self.peek()[1] != ")":
                        if self.peek()[1] in ("input", "output", "inout"):
                            self.fail("ANSI port lists are not read")
                        self.port_order.append(self.name())
                        if self.peek()[1] == ",":
                            self.take()
                    self.take(")")
                self.take(";")
            elif value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                self.assigns.extend(zip(left, right))
            elif value == "endmodule":
                self.take()
            elif kind in ("id", "word"):
                self.instance()
            else:
                self.fail("unexpected text")
        if self.module is None:
            raise EcoError(f"{self.path}: no module")

    def declaration(self):
        kind = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.name()
            if bounds:
                self.vectors[name] = bounds
            if kind != "wire":
                self.ports[name] = kind
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            break

    def bits_of(self, name, high=None, low=None):
        if high is None:
            if name not in self.vectors:
                return [self.net(name)]
            high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [self.net(f"{name}[{bit}]") for bit in range(high, low + step, step)]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                self.fail("replication is not read")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            width, _, rest = value.partition("'")
            rest = rest.lstrip("sS")
            digits = rest[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                self.fail("unknown or floating constants are not read")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()])
            width = int(width) if width else 32
            # Constant bits are the net numbers of CONSTANT_NETS
            return [number >> bit & 1 for bit in range(width - 1, -1, -1)]
        if kind in ("id", "word"):
            name = self.name()
            if self.peek()[1] != "[":
                return self.bits_of(name)
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
            self.take("]")
            return self.bits_of(name, high, low)
        self.fail("cannot read the connection")

    def instance(self):
        master = self.name()
        if self.peek()[1] == "#":
            self.fail("parameters on instances are not read")
        name = self.name()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail("connections by position are not read")
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if bits:
                connections[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((name, master, connections))


# Build the gate graph

class Gate:
    __slots__ = ("instance", "master", "pin", "output", "inputs", "tree")

    def __init__(self, instance, master, pin, output, inputs, tree):
        self.instance = instance
        self.master = master
        self.pin = pin
        self.output = output
        self.inputs = inputs
        self.tree = tree


class Register:
    def __init__(self, name, instance, master):
        self.name = name
        self.instance = instance
        self.master = master
        self.data_pin = None
        self.data_net = None
        self.clock_net = None
        self.state_net = None
        self.output_nets = {}


class Design:
    # Gates, cut points and compared pins of one netlist. Cut points and compared
    # pins are keyed by name, so that the two netlists meet there.

    def __init__(self, netlist, library, label, ignore_ports, extra_instances=(), rewires=None,
                 register_names=None):
        self.label = label
        self.netlist = netlist
        self.net_names = netlist.net_names
        self.net_id = netlist.net_id
        self.gates = []
        self.cuts = {}
        self.sinks = {}
        self.registers = {}
        self.clock_gates = {}
        self.clock_pins = []
        self.driver = {}
        self.problems = []
        rewires = rewires or {}
        register_names = register_names or {}

        # Add the ports
        for port in netlist.port_order:
            direction = netlist.ports.get(port)
            if direction is None:
                raise EcoError(f"{netlist.path}: port {port} has no direction")
            for net in netlist.bits_of(port):
                name = self.net_names[net]
                if direction == "input":
                    self.drive(net, ("cut", name))
                    self.cuts[net] = name
                elif direction == "output" and not ignore_ports.search(name):
                    self.sinks[("port", name)] = rewires.get(("port", name), net)

        # Take assignments as buffers
        for target, source in netlist.assigns:
            self.add_gate(Gate(f"assign:{self.net_names[target]}", "assign", "Y", target, [source], ("var", "A")))

        # Add the cells
        unknown = collections.Counter()
        for name, master, connections in list(netlist.instances) + list(extra_instances):
            cell = library.cells.get(master)
            if cell is None:
                unknown[master] += 1
                continue
            connections = {pin: [rewires.get(("pin", name, pin, place), net) for place, net in enumerate(bits)]
                           for pin, bits in connections.items()}
            self.add_cell(name, cell, connections, register_names)
        if unknown:
            listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(8))
            raise EcoError(f"{netlist.path}: cells with no known function: {listed}")
        self.order_gates()

    def drive(self, net, source):
        if net in (0, 1):
            raise EcoError(f"{self.netlist.path}: a constant is driven by {source}")
        if net in self.driver:
            raise EcoError(f"{self.netlist.path}: net {self.net_names[net]} has two drivers")
        self.driver[net] = source

    def add_gate(self, gate):
        self.drive(gate.output, ("gate", len(self.gates)))
        self.gates.append(gate)

    def pin_bits(self, cell, pin, connections, instance):
        bits = connections.get(pin)
        width = len(cell.bits.get(pin, [0]))
        if bits is not None and len(bits) != width:
            raise EcoError(f"{self.netlist.path}: {instance}/{pin} has {len(bits)} bits, {cell.name} has {width}")
        return bits

    def add_cell(self, name, cell, connections, register_names):
        for pin in connections:
            if pin not in cell.pins:
                raise EcoError(f"{self.netlist.path}: {name} connects {pin}, which {cell.name} lacks")
        if cell.flop is not None:
            self.add_register(name, cell, connections, register_names.get(name, name))
        elif cell.clock_gate:
            self.add_clock_gate(name, cell, connections)
        elif not cell.latch and cell.outputs() and all("function" in cell.pins[pin] for pin in cell.outputs()):
            for pin in cell.outputs():
                bits = self.pin_bits(cell, pin, connections, name)
                if not bits:
                    continue
                tree = cell.tree(pin)
                inputs = []
                for variable in function_variables(tree):
                    if cell.pins.get(variable, {}).get("direction") != "input":
                        raise EcoError(f"{cell.name}: function of {pin} reads {variable}, which is no input")
                    source = connections.get(variable)
                    if not source:
                        raise EcoError(f"{self.netlist.path}: {name}/{variable} is not connected")
                    inputs.append(source[0])
                self.add_gate(Gate(name, cell.name, pin, bits[0], inputs, tree))
        else:
            self.add_box(name, cell, connections)

    def add_box(self, name, cell, connections):
        for pin, data in cell.pins.items():
            bits = self.pin_bits(cell, pin, connections, name)
            if not bits:
                continue
            labels = [f"{pin}[{bit}]" for bit in cell.bits[pin]] if pin in cell.bits else [pin]
            for label, net in zip(labels, bits):
                if data.get("direction") == "output":
                    key = f"{name}/{label}"
                    self.drive(net, ("cut", key))
                    self.cuts[net] = key
                elif data.get("clock") == "true":
                    self.clock_pins.append(net)
                else:
                    self.sinks[("box", f"{name}/{label}")] = net

    def add_clock_gate(self, name, cell, connections):
        record = {"clock": None, "enable": None}
        for pin, data in cell.pins.items():
            bits = self.pin_bits(cell, pin, connections, name)
            if not bits:
                continue
            if data.get("direction") == "output":
                key = f"{name}/{pin}"
                self.drive(bits[0], ("cut", key))
                self.cuts[bits[0]] = key
            elif data.get("clock_gate_clock_pin") == "true":
                record["clock"] = bits[0]
                self.clock_pins.append(bits[0])
            elif data.get("clock_gate_enable_pin") == "true":
                record["enable"] = bits[0]
                self.sinks[("box", f"{name}/{pin}")] = bits[0]
        self.clock_gates[name] = record

    def add_register(self, name, cell, connections, key):
        flop = cell.flop
        register = Register(key, name, cell.name)
        clocks = function_variables(parse_function(flop["clocked_on"]))
        next_tree = parse_function(flop["next_state"])
        data = [pin for pin in function_variables(next_tree) if pin not in SCAN_PINS]
        if len(data) != 1:
            raise EcoError(f"{cell.name}: cannot tell the data pin of next_state '{flop['next_state']}'")
        register.data_pin = data[0]
        functional = substitute(next_tree, {pin: ("const", 0) for pin in SCAN_ENABLES})
        inverted = polarity(functional, data[0])
        if inverted is None:
            raise EcoError(f"{cell.name}: next_state is neither {data[0]} nor its complement with scan off")

        # Key the value that the register took by its name, whatever the polarity of its state
        state = self.netlist.net(f"<state>{key}")
        self.drive(state, ("cut", key))
        self.cuts[state] = key
        register.state_net = state
        first = ("not", ("var", "X")) if inverted else ("var", "X")
        replacements = {flop["states"][0]: first}
        if len(flop["states"]) > 1:
            replacements[flop["states"][1]] = ("not", first)

        for pin, pin_data in cell.pins.items():
            bits = connections.get(pin)
            if pin_data.get("direction") == "output":
                if not bits:
                    continue
                tree = substitute(cell.tree(pin), replacements)
                if function_variables(tree) not in ([], ["X"]):
                    raise EcoError(f"{cell.name}: output {pin} reads more than the state")
                self.add_gate(Gate(name, cell.name, pin, bits[0], [state] if function_variables(tree) else [],
                                   tree))
                register.output_nets[pin] = bits[0]
            elif pin in clocks:
                if bits:
                    register.clock_net = bits[0]
                    self.clock_pins.append(bits[0])
            elif pin == register.data_pin:
                if not bits:
                    raise EcoError(f"{self.netlist.path}: {name}/{pin} is not connected")
                register.data_net = bits[0]
                self.sinks[("register", key)] = bits[0]
            elif pin not in SCAN_PINS and bits:
                self.sinks[("box", f"{key}/{pin}")] = bits[0]
        for control in ("clear", "preset"):
            if control in flop:
                self.problems.append(f"{name}: the {control} '{flop[control]}' is compared but not simulated")
        if key in self.registers:
            raise EcoError(f"{self.netlist.path}: register {key} appears twice")
        self.registers[key] = register

    def order_gates(self):
        readers = collections.defaultdict(list)
        waiting = []
        for index, gate in enumerate(self.gates):
            count = 0
            for net in gate.inputs:
                if net in (0, 1):
                    continue
                source = self.driver.get(net)
                if source is None:
                    raise EcoError(f"{self.netlist.path}: net {self.net_names[net]} is read by "
                                   f"{gate.instance}/{gate.pin} but has no driver")
                if source[0] == "gate":
                    readers[source[1]].append(index)
                    count += 1
            waiting.append(count)
        ready = collections.deque(index for index, count in enumerate(waiting) if count == 0)
        order = []
        while ready:
            index = ready.popleft()
            order.append(index)
            for reader in readers[index]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.gates):
            stuck = [self.gates[index].instance for index, count in enumerate(waiting) if count][:5]
            raise EcoError(f"{self.netlist.path}: combinational loop through {', '.join(stuck)}")
        self.order = order
        for net in list(self.sinks.values()) + self.clock_pins:
            if net not in (0, 1) and net not in self.driver:
                raise EcoError(f"{self.netlist.path}: net {self.net_names[net]} has no driver")

    def is_constant(self, net):
        source = self.driver.get(net)
        return net in (0, 1) or (source is not None and source[0] == "gate" and not self.gates[source[1]].inputs)

    def is_buffer(self, gate):
        return len(gate.inputs) == 1 and gate.tree[0] == "var"

    def is_inverter(self, gate):
        return len(gate.inputs) == 1 and gate.tree[0] == "not" and gate.tree[1][0] == "var"

    def clock_path(self, net):
        # Clock gates on the way from a clock pin back to its port, and the port
        gates = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                break
            if source[0] == "gate":
                gate = self.gates[source[1]]
                if not (self.is_buffer(gate) or self.is_inverter(gate)):
                    break
                net = gate.inputs[0]
                continue
            instance = source[1].rsplit("/", 1)[0]
            if instance in self.clock_gates:
                gates.append(instance)
                net = self.clock_gates[instance]["clock"]
                continue
            return gates, source[1]
        return gates, None

    def clock_nets(self):
        found = set()
        stack = list(self.clock_pins)
        while stack:
            net = stack.pop()
            if net in found or net in (0, 1):
                continue
            found.add(net)
            source = self.driver.get(net)
            if source is None:
                continue
            if source[0] == "gate":
                gate = self.gates[source[1]]
                if self.is_buffer(gate) or self.is_inverter(gate):
                    stack.append(gate.inputs[0])
            else:
                instance = source[1].rsplit("/", 1)[0]
                if instance in self.clock_gates and self.clock_gates[instance]["clock"] is not None:
                    stack.append(self.clock_gates[instance]["clock"])
        return found

    def levels(self):
        # Cells from a register, port or box to every net, buffers included
        registers = {register.instance for register in self.registers.values()}
        level = [0] * len(self.net_names)
        for index in self.order:
            gate = self.gates[index]
            if gate.inputs and gate.instance not in registers:
                level[gate.output] = max(level[net] for net in gate.inputs) + (gate.master != "assign")
        return level

    def fanout(self, nets):
        readers = collections.defaultdict(list)
        for gate in self.gates:
            for net in gate.inputs:
                readers[net].append(gate.output)
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in found:
                found.add(net)
                stack.extend(readers.get(net, ()))
        return found


# Simulate

def random_words(label, count, words):
    digest = hashlib.blake2b(label.encode(), digest_size=8).digest()
    generator = np.random.default_rng(int.from_bytes(digest, "little"))
    return np.frombuffer(generator.bytes(8 * count * words), dtype=np.uint64).reshape(count, words)


class Stimulus:
    # Values of the cut points by key, alike in every design

    def __init__(self, words, seed):
        self.words = words
        self.seed = seed
        self.rows = {}
        self.bases = None

    def first_round(self, key):
        draws = random_words(f"{self.seed}:{key}", 4, self.words)

        # Lean half the words to 0 or 1, so that wide AND and OR terms toggle
        value = draws[0].copy()
        rest = slice(self.words // 2, self.words)
        lean = np.arange(self.words - self.words // 2) % 4
        low = draws[0, rest] & draws[1, rest]
        high = draws[0, rest] | draws[1, rest]
        lowest = low & draws[2, rest] & draws[3, rest]
        highest = high | draws[2, rest] | draws[3, rest]
        value[rest] = np.select([lean == 0, lean == 1, lean == 2], [low, high, lowest], highest)
        return value

    def row(self, key):
        row = self.rows.get(key)
        if row is None:
            row = self.first_round(key)
            if self.bases is not None:
                # Copy a base pattern and flip one bit in 8, or in 16 for the first half
                bits = np.unpackbits(row.view(np.uint8), bitorder="little")
                moved = np.packbits(bits[self.bases], bitorder="little").view(np.uint64)
                draws = random_words(f"{self.seed}:flip:{key}", 4, self.words)
                flips = draws[0] & draws[1] & draws[2]
                flips[: self.words // 2] &= draws[3, : self.words // 2]
                row = np.concatenate([row, moved ^ flips])
            self.rows[key] = row
        return row

    def width(self):
        return self.words * (1 if self.bases is None else 2)

    def focus(self, value_sets, limit=64):
        # Aim the second round at the rare values of the first
        patterns = 64 * self.words
        generator = np.random.default_rng(self.seed)
        groups = []
        for values in value_sets:
            ones = np.bitwise_count(values[:, : self.words]).sum(axis=1, dtype=np.int64)
            minority = np.minimum(ones, patterns - ones)
            for net in np.nonzero((minority > 0) & (minority <= limit))[0]:
                bits = np.unpackbits(values[net, : self.words].view(np.uint8), bitorder="little")
                wanted = 1 if ones[net] * 2 < patterns else 0
                groups.append(np.nonzero(bits == wanted)[0])
        self.rows = {}
        if not groups:
            self.bases = None
            return 0

        # Give every rare net an equal share
        chosen = generator.integers(0, len(groups), patterns)
        self.bases = np.array([groups[index][generator.integers(0, len(groups[index]))] for index in chosen],
                              dtype=np.int64)
        return len(groups)


def simulate(design, stimulus):
    values = np.zeros((len(design.net_names), stimulus.width()), dtype=np.uint64)
    values[1] = np.uint64(0xFFFFFFFFFFFFFFFF)
    for net, key in design.cuts.items():
        values[net] = stimulus.row(key)
    scope = {"ZERO": values[0], "ONE": values[1]}
    functions = {}
    for index in design.order:
        gate = design.gates[index]
        code = compile_function(gate.tree, len(gate.inputs))
        function = functions.get(code)
        if function is None:
            function = functions[code] = eval(code, scope)
        values[gate.output] = function(*[values[net] for net in gate.inputs])
    return values


def simulate_pair(base, new, words, seed):
    stimulus = Stimulus(words, seed)
    base_values = simulate(base, stimulus)
    new_values = simulate(new, stimulus)
    rare = stimulus.focus([base_values, new_values])
    if rare:
        base_values = simulate(base, stimulus)
        new_values = simulate(new, stimulus)
    return base_values, new_values, rare


def minority(row):
    ones = int(np.bitwise_count(row).sum())
    return min(ones, 64 * len(row) - ones)


def effective_data(new, values, register, clock_gates):
    # Fold the enables of the clock gates into the data, for a spare flop on the plain clock
    data = values[register.data_net]
    if not clock_gates:
        return data
    enable = np.bitwise_and.reduce([values[new.clock_gates[gate]["enable"]] for gate in clock_gates])
    return (enable & data) | (~enable & values[register.state_net])


# Search the patch

def compared_sinks(new, base, all_registers=False):
    # Leave out the enables of clock gates that N0 lacks, which are folded into new registers
    for key, net in sorted(new.sinks.items()):
        kind, name = key
        if kind == "register" and name not in base.registers and not all_registers:
            continue
        instance = name.rsplit("/", 1)[0]
        if kind == "box" and instance in new.clock_gates and instance not in base.clock_gates:
            continue
        yield key, net


class Finder:
    def __init__(self, base, new, words, seed, spare_prefix):
        self.base = base
        self.new = new
        self.words = words
        self.seed = seed
        self.spare_prefix = spare_prefix

    def run(self):
        self.base_values, self.new_values, self.rare = simulate_pair(self.base, self.new, self.words, self.seed)
        self.width = self.base_values.shape[1]
        self.index_base()
        self.find_targets()

    def index_base(self):
        # Hash the N0 nets that may feed the patch
        design = self.base
        self.weights = np.random.default_rng(self.seed).integers(1, 2 ** 63, self.width, dtype=np.uint64)
        self.weight_sum = int(self.weights.sum(dtype=np.uint64))
        hashes = (self.base_values * self.weights).sum(axis=1, dtype=np.uint64)
        clock = design.clock_nets()
        self.base_rank = {}
        self.by_hash = collections.defaultdict(list)
        for net in range(len(hashes)):
            if net in clock or net not in design.driver or design.net_names[net].startswith("<"):
                continue
            self.base_rank[net] = self.rank(net)
            self.by_hash[int(hashes[net])].append(net)

    def rank(self, net):
        design = self.base
        name = design.net_names[net]
        source = design.driver[net]
        spare = name.startswith(self.spare_prefix)
        buffered = False
        if source[0] == "gate":
            gate = design.gates[source[1]]
            spare = spare or gate.instance.startswith(self.spare_prefix)
            buffered = design.is_buffer(gate)
        else:
            spare = spare or source[1].startswith(self.spare_prefix)
        return (spare or design.is_constant(net), buffered, name.startswith("net"), name)

    def lookup(self, row):
        # Best N0 net equal to the row or to its complement
        direct = int((row * self.weights).sum(dtype=np.uint64))
        inverse = (-self.weight_sum - direct) % (1 << 64)
        best = None
        for inverted, key, wanted in ((False, direct, row), (True, inverse, ~row)):
            for net in self.by_hash.get(key, ()):
                if not np.array_equal(self.base_values[net], wanted):
                    continue
                rank = self.base_rank[net]
                order = (rank[0], inverted) + rank[1:]
                if best is None or order < best[0]:
                    best = (order, net, inverted)
        return None if best is None else (best[1], best[2])

    def find_targets(self):
        base, new = self.base, self.new
        self.targets = []
        self.new_registers = []
        self.missing_registers = sorted(name for name in base.registers
                                        if name not in new.registers and not name.startswith(self.spare_prefix))
        self.clock_changes = []
        self.missing_sinks = []
        self.weak = []
        self.compared = 0

        # Patch every pin that reads a register N0 lacks, however rarely that shows
        added = [register.state_net for name, register in new.registers.items() if name not in base.registers]
        self.reading = new.fanout(added)

        # Compare the pins
        for key, net in compared_sinks(new, base):
            kind, name = key
            if key not in base.sinks:
                self.missing_sinks.append(f"{kind} {name}")
                continue
            self.compared += 1
            row = self.new_values[net]
            if not np.array_equal(row, self.base_values[base.sinks[key]]):
                reason = "differs"
            elif net in self.reading:
                reason = "reads a new register"
            else:
                if minority(row) <= RARE_MATCH and not new.is_constant(net):
                    self.weak.append(f"{kind} {name}")
                continue
            self.targets.append({"kind": kind, "name": name, "n1_net": net, "n0_net": base.sinks[key],
                                 "reason": reason})

        # Compare the clocks
        for name, register in sorted(new.registers.items()):
            gates, root = new.clock_path(register.clock_net)
            if name not in base.registers:
                self.new_registers.append({"name": name, "register": register, "clock_gates": gates,
                                           "domain": root})
                continue
            base_gates, base_root = base.clock_path(base.registers[name].clock_net)
            if base_gates != gates or base_root != root:
                self.clock_changes.append(f"{name}: {'/'.join(base_gates) or '-'} on {base_root} in N0, "
                                          f"{'/'.join(gates) or '-'} on {root} in N1")

    def extract(self, limit):
        # Walk back to the nearest nets that N0 has
        new = self.new
        new_states = {entry["register"].state_net: entry["name"] for entry in self.new_registers}
        self.resolved = {net: ("state", name) for net, name in new_states.items()}
        self.cone_memo = {}
        self.candidate_nets = None
        stack = [target["n1_net"] for target in self.targets]
        for entry in self.new_registers:
            stack.append(entry["register"].data_net)
            stack.extend(new.clock_gates[instance]["enable"] for instance in entry["clock_gates"])
        gates = 0
        while stack:
            net = stack.pop()
            if net in self.resolved:
                continue
            row = self.new_values[net]
            if new.is_constant(net):
                self.resolved[net] = ("const", int(row.any()))
                continue
            if net in new_states:
                self.resolved[net] = ("state", new_states[net])
                continue
            match = None
            if net not in self.reading and minority(row) > RARE_MATCH:
                match = self.lookup(row)
            if match is not None:
                self.resolved[net] = ("cut",) + match
                continue
            source = new.driver[net]
            if source[0] != "gate":
                raise EcoError(f"the cut point {source[1]} of N1 has no counterpart in N0")
            self.resolved[net] = ("gate", source[1])
            gates += 1
            if gates > limit:
                raise EcoError(f"the patch passed {limit} gates of N1, so the netlists may be too far apart")
            stack.extend(new.gates[source[1]].inputs)
        return gates

    # Keep the old data of a changed register

    def cone_gates(self, net):
        # N1 gates that the patch needs for a resolved net
        if net not in self.cone_memo:
            self.cone_memo[net] = frozenset(self.resolved[item][1] for item in self.cone_nets(net)
                                            if self.resolved[item][0] == "gate")
        return self.cone_memo[net]

    def cone_nets(self, net):
        seen = set()
        stack = [net]
        while stack:
            item = stack.pop()
            if item not in seen:
                seen.add(item)
                resolution = self.resolved[item]
                if resolution[0] == "gate":
                    stack.extend(self.new.gates[resolution[1]].inputs)
        return seen

    def index_candidates(self):
        # One N0 net for every distinct value, spares and constants left out
        best = {}
        for key, nets in self.by_hash.items():
            usable = [net for net in nets if not self.base_rank[net][0]]
            if usable:
                best[key] = min(usable, key=lambda net: self.base_rank[net])
        self.candidate_nets = np.array(sorted(best.values()), dtype=np.int64)
        self.candidate_rows = self.base_values[self.candidate_nets]
        self.candidate_columns = np.ascontiguousarray(self.candidate_rows.T)

    def base_matches(self, required, care):
        # N0 nets equal to the required values, or to their complement, wherever care is set
        if self.candidate_nets is None:
            self.index_candidates()
        # Screen on the words with the most care bits, then on more, then on all
        order = np.argsort(-np.bitwise_count(care), kind="stable")
        sample = order[:16]
        columns = self.candidate_columns[sample]
        found = []
        for inverted in (False, True):
            wanted = (~required if inverted else required) & care
            places = np.nonzero(~((columns & care[sample, None]) ^ wanted[sample, None]).any(axis=0))[0]
            for count in (64, len(order)):
                if not len(places):
                    break
                words = order[:count]
                rows = self.candidate_rows[np.ix_(places, words)]
                places = places[~((rows & care[words]) ^ wanted[words]).any(axis=1)]
            found.extend((int(self.candidate_nets[place]), inverted) for place in places)
        return found

    def leaf_matches(self, required, care, pool, needs_new):
        # Nets that give the required values wherever care is set, cheapest first
        found = []
        for net in pool:
            if needs_new and net not in self.reading:
                continue
            row = self.new_values[net]
            for inverted in (False, True):
                if not (((~row if inverted else row) ^ required) & care).any():
                    leaf = ("new", net)
                    found.append((len(self.cone_gates(net)), ("not", leaf) if inverted else leaf))
        if not needs_new:
            for net, inverted in self.base_matches(required, care):
                leaf = ("base", net)
                found.append((0, ("not", leaf) if inverted else leaf))
        found.sort(key=lambda item: item[0])
        return found

    def cone_gates_of(self, leaf):
        while leaf[0] == "not":
            leaf = leaf[1]
        return self.cone_gates(leaf[1]) if leaf[0] == "new" else frozenset()

    def rectify(self, keep=4, pool_limit=48):
        # Write a changed register's data as its old data d0 and one more net x, D = d0 op x. Where
        # no net of N1 or N0 serves as x, x may itself be y op z with y from the register's own cone.
        states = {entry["register"].state_net for entry in self.new_registers}
        options = {}
        for place, target in enumerate(self.targets):
            if target["kind"] != "register" or target["reason"] != "differs":
                continue
            required = self.new_values[target["n1_net"]]
            old = self.base_values[target["n0_net"]]
            if not (required & ~old).any():
                operator, care = "and", old
            elif not (old & ~required).any():
                operator, care = "or", ~old
            else:
                continue

            # A term that carries a new register must come from N1
            needs_new = target["n1_net"] in self.reading
            pool = [net for net in sorted(self.cone_nets(target["n1_net"]) | states)
                    if not (np.array_equal(self.new_values[net], required)
                            or np.array_equal(self.new_values[net], ~required))]
            old_leaf = ("base", target["n0_net"])
            found = []
            if minority_within(required, care) > RARE_MATCH:
                for cost, leaf in self.leaf_matches(required, care, pool, needs_new)[:keep]:
                    found.append((cost + 1, (operator, old_leaf, leaf), self.cone_gates_of(leaf)))

            # Split x on a net of the cone
            for net in sorted(pool, key=lambda net: (len(self.cone_gates(net)), net))[:pool_limit]:
                row = self.new_values[net]
                for inverted in (False, True):
                    split = ~row if inverted else row
                    for inner in ("and", "or"):
                        if inner == "and" and not (required & care & ~split).any():
                            part = care & split
                        elif inner == "or" and not (~required & care & split).any():
                            part = care & ~split
                        else:
                            continue
                        if minority_within(required, part) <= RARE_MATCH:
                            continue
                        leaf = ("not", ("new", net)) if inverted else ("new", net)
                        others = self.leaf_matches(required, part, pool, needs_new and net not in self.reading)
                        for _, other in others[:2]:
                            gates = self.cone_gates(net) | self.cone_gates_of(other)
                            found.append((len(gates) + 2, (operator, old_leaf, (inner, leaf, other)), gates))
            if not found:
                continue

            # Keep the cheapest form of every gate set
            found.sort(key=lambda item: (item[0], repr(item[1])))
            kept = []
            for cost, form, gates in found:
                if all(gates != other["gates"] for other in kept):
                    kept.append({"cost": cost, "form": form, "gates": gates})
            options[place] = kept[:keep]
        return options


def minority_within(row, care):
    ones = int(np.bitwise_count(row & care).sum())
    return min(ones, int(np.bitwise_count(care).sum()) - ones)


def choose_forms(finder, options, limit=50000):
    # Fewest N1 gates and operators over all targets, a shared cone counted once
    fixed = set()
    for entry in finder.new_registers:
        fixed |= finder.cone_gates(entry["register"].data_net)
        for instance in entry["clock_gates"]:
            fixed |= finder.cone_gates(finder.new.clock_gates[instance]["enable"])
    places = sorted(options)
    for place, target in enumerate(finder.targets):
        if place not in options:
            fixed |= finder.cone_gates(target["n1_net"])
    choices = [[None] + options[place] for place in places]
    while choices and np.prod([len(choice) for choice in choices], dtype=float) > limit:
        max(choices, key=len).pop()
    best = None
    for picked in itertools.product(*choices):
        gates = set(fixed)
        operators = 0
        for place, option in zip(places, picked):
            if option is None:
                gates |= finder.cone_gates(finder.targets[place]["n1_net"])
            else:
                gates |= option["gates"]
                operators += option["cost"] - len(option["gates"])
        key = (len(gates) + operators, sum(option is not None for option in picked))
        if best is None or key < best[0]:
            best = (key, picked)
    if best is None:
        return {}
    return {place: option["form"] for place, option in zip(places, best[1]) if option is not None}


# Write and map the patch logic

def patch_module(finder, forms=None):
    # Forms map a target's place to an expression over N0 nets and N1 nets that replaces its cone
    new = finder.new
    forms = forms or {}
    inputs = {}
    wires = {}
    lines = []

    def wire(net):
        if net not in wires:
            wires[net] = f"w{len(wires)}"
        return wires[net]

    def port(kind, value):
        if (kind, value) not in inputs:
            inputs[(kind, value)] = f"i{len(inputs)}"
        return inputs[(kind, value)]

    def leaves(form):
        if form[0] == "new":
            return [form[1]]
        if form[0] == "base":
            return []
        return [net for part in form[1:] for net in leaves(part)]

    def form_text(form):
        kind = form[0]
        if kind == "base":
            return port("net", form[1])
        if kind == "new":
            return wire(form[1])
        if kind == "not":
            return f"~{form_text(form[1])}"
        return f"({form_text(form[1])} {'&' if kind == 'and' else '|'} {form_text(form[2])})"

    # Collect the N1 nets that the outputs need
    stack = []
    for place, target in enumerate(finder.targets):
        stack.extend(leaves(forms[place]) if place in forms else [target["n1_net"]])
    for entry in finder.new_registers:
        stack.append(entry["register"].data_net)
        stack.extend(new.clock_gates[instance]["enable"] for instance in entry["clock_gates"])
    needed = set()
    while stack:
        net = stack.pop()
        if net not in needed:
            needed.add(net)
            if finder.resolved[net][0] == "gate":
                stack.extend(new.gates[finder.resolved[net][1]].inputs)

    # The state of a new register is the complement of the spare flop's QN
    gates = 0
    for net in sorted(needed):
        resolution = finder.resolved[net]
        kind = resolution[0]
        if kind == "const":
            lines.append(f"  assign {wire(net)} = 1'b{resolution[1]};")
        elif kind == "state":
            lines.append(f"  assign {wire(net)} = ~{port('state', resolution[1])};")
        elif kind == "cut":
            _, base_net, inverted = resolution
            lines.append(f"  assign {wire(net)} = {'~' if inverted else ''}{port('net', base_net)};")
        else:
            gate = new.gates[resolution[1]]
            names = {variable: wire(source) for variable, source in zip(function_variables(gate.tree), gate.inputs)}
            lines.append(f"  assign {wire(net)} = {expression(gate.tree, names, 'verilog')};")
            gates += 1

    outputs = []
    for place, target in enumerate(finder.targets):
        value = form_text(forms[place]) if place in forms else wire(target["n1_net"])
        outputs.append((("target", target["kind"], target["name"]), value))
    for entry in finder.new_registers:
        data = wire(entry["register"].data_net)
        if entry["clock_gates"]:
            enable = " & ".join(wire(new.clock_gates[instance]["enable"]) for instance in entry["clock_gates"])
            data = f"(({enable}) ? {data} : ~{port('state', entry['name'])})"
        outputs.append((("register", entry["name"]), data))

    names = list(inputs.values()) + [f"o{place}" for place in range(len(outputs))]
    text = [f"module eco_patch ({', '.join(names)});"]
    text += [f"  input {name};" for name in inputs.values()]
    text += [f"  output o{place};" for place in range(len(outputs))]
    text += [f"  wire {name};" for name in wires.values()]
    text += lines
    text += [f"  assign o{place} = {value};" for place, (_, value) in enumerate(outputs)]
    text.append("endmodule")
    return "\n".join(text) + "\n", inputs, outputs, gates


def genlib_expression(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"CONST{tree[1]}"
    if kind == "not":
        return f"!({genlib_expression(tree[1])})"
    operator = {"and": "*", "or": "+"}.get(kind)
    if operator is None:
        raise EcoError("a spare master has a function that genlib cannot state")
    return f"({genlib_expression(tree[1])}{operator}{genlib_expression(tree[2])})"


def complex_cells(patch):
    return sum(1 for cell in patch.cells if cell["master"].startswith(("AOI22", "OAI22")))


def mapping_library(library, path):
    # Every spare master costs one unit, so that the mapper counts cells. An AOI22
    # or OAI22 with its last two inputs tied is offered as a three-input cell.
    lines = ["GATE ZERO 0 Y=CONST0;", "GATE ONE 0 Y=CONST1;"]
    shapes = {}
    for master in SPARE_MASTERS:
        cell = library.cells.get(master)
        if cell is None:
            raise EcoError(f"no Liberty file gives {master}")
        output = cell.outputs()[0]
        tree = cell.tree(output)
        variables = function_variables(tree)
        short = master.split("_")[0]
        shapes[short] = (master, output, {pin: pin for pin in variables}, tree)
        lines.append(f"GATE {short} 1 {output}={genlib_expression(tree)}; PIN * UNKNOWN 1 999 1 0 1 0")
        if len(variables) == 4:
            pins = sorted(variables)
            tied = substitute(tree, {pins[3]: ("var", pins[2])})
            name = short.replace("22", "21")
            shapes[name] = (master, output, {pin: pin for pin in pins[:3]} | {pins[3]: pins[2]}, tied)
            lines.append(f"GATE {name} 1 {output}={genlib_expression(tied)}; PIN * UNKNOWN 1 999 1 0 1 0")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return shapes


ABC_SCRIPTS = [
    "strash; map -a",
    "strash; dch -f; map -a",
    "strash; balance; rewrite; refactor; balance; rewrite; rewrite -z; balance; refactor -z; rewrite -z; "
    "balance; dch -f; map -a",
    "strash; ifraig; dc2; dch -f; map -a; strash; dch -f; map -a",
    "strash; dc2; dch -f; amap",
]


def run_mapper(yosys, folder, genlib, workers=4):
    # ABC can hang with a long TMPDIR or without a terminal type
    environment = dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM") or "xterm")
    for place, script in enumerate(ABC_SCRIPTS):
        with open(os.path.join(folder, f"map_{place}.abc"), "w") as stream:
            stream.write(script.replace("; ", "\n") + "\n")
        commands = ["read_verilog patch_logic.v", "hierarchy -top eco_patch", "proc", "opt -full", "techmap",
                    "opt -full", f"abc -genlib {os.path.abspath(genlib)} -script map_{place}.abc",
                    "opt_clean -purge", f"write_verilog -noattr mapped_{place}.v"]
        with open(os.path.join(folder, f"map_{place}.ys"), "w") as stream:
            stream.write("\n".join(commands) + "\n")

    def map_one(place):
        try:
            finished = subprocess.run([yosys, "-q", "-l", f"map_{place}.log", "-s", f"map_{place}.ys"],
                                      cwd=folder, env=environment, capture_output=True, text=True, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            return f"mapping script {place} did not run: {error}"
        if finished.returncode != 0 or not os.path.exists(os.path.join(folder, f"mapped_{place}.v")):
            return f"mapping script {place} failed, see {folder}/map_{place}.log"
        return None

    # Run the scripts side by side, each a single process
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for place, problem in enumerate(pool.map(map_one, range(len(ABC_SCRIPTS)))):
            if problem:
                report(problem)
            else:
                results.append((place, os.path.join(folder, f"mapped_{place}.v")))
    if not results:
        raise EcoError("no mapping script gave a netlist")
    return results


def read_mapped(path, shapes):
    # Cells of a mapped patch as (master, {pin: net}) in the net names of the mapped module
    netlist = Netlist(path).read()
    cells = []
    for _, short, connections in netlist.instances:
        if short in ("ZERO", "ONE"):
            cells.append(("const", short == "ONE", netlist.net_names[connections["Y"][0]]))
            continue
        if short not in shapes:
            raise EcoError(f"{path}: unexpected cell {short}")
        master, output, pins, _ = shapes[short]
        mapping = {pin: netlist.net_names[connections[source][0]] for pin, source in pins.items()}
        mapping[output] = netlist.net_names[connections[output][0]]
        cells.append((master, mapping))
    aliases = {netlist.net_names[target]: netlist.net_names[source] for target, source in netlist.assigns}
    return cells, aliases


def map_patch(finder, forms, folder, yosys, library, shapes, tables, genlib, levels):
    # Map the patch of one choice of forms and keep the smallest result that gives the values of N1,
    # the shallowest among equals
    os.makedirs(folder, exist_ok=True)
    logic, inputs, outputs, gates = patch_module(finder, forms)
    logic_path = os.path.join(folder, "patch_logic.v")
    with open(logic_path, "w") as stream:
        stream.write(logic)
    result = {"forms": forms, "patch": Patch(), "gates": gates, "inputs": len(inputs), "outputs": len(outputs),
              "logic": logic_path, "mapped": None, "depth": 0}
    if not outputs:
        return result
    candidates = []
    for place, path in run_mapper(yosys, folder, genlib):
        try:
            cells, aliases = read_mapped(path, shapes)
        except EcoError as error:
            report(f"mapping script {place} gave a netlist that cannot be used: {error}")
            continue
        candidate = build_patch(finder, cells, aliases, inputs, outputs)
        mapped = len(candidate.cells)
        if not tables:
            tables.extend(cheapest_forms(shapes, leaves) for leaves in range(len(LEAF_TABLES) + 1))
        rewrite_patch(candidate, library, shapes, tables)
        agrees = patch_outputs_agree(finder, candidate, library)
        if not agrees:
            report(f"{folder}: mapping script {place} gave {mapped} cells whose outputs differ from N1, not taken")
        else:
            depth = patch_depths(candidate, library, finder.base, levels)
            total = sum(depth(net)[1] for net in candidate.target_nets + [entry["d_net"]
                                                                         for entry in candidate.new_registers])
            candidates.append((len(candidate.cells), complex_cells(candidate), total, place, path, candidate))
    if not candidates:
        raise EcoError(f"no mapped patch in {folder} gives the values of N1")
    _, _, result["depth"], _, result["mapped"], result["patch"] = min(candidates, key=lambda item: item[:4])
    return result


def describe_form(finder, form, top=True):
    # Old data and terms as N0 nets, new register states and N1 nets
    kind = form[0]
    if kind == "base":
        return finder.base.net_names[form[1]]
    if kind == "new":
        resolution = finder.resolved[form[1]]
        if resolution[0] == "cut":
            return ("~" if resolution[2] else "") + finder.base.net_names[resolution[1]]
        if resolution[0] == "state":
            return resolution[1]
        return f"N1 {finder.new.net_names[form[1]]}"
    if kind == "not":
        inner = describe_form(finder, form[1], False)
        return inner[1:] if inner.startswith("~") else f"~{inner}"
    text = f"{describe_form(finder, form[1], False)} {'&' if kind == 'and' else '|'} " \
           f"{describe_form(finder, form[2], False)}"
    return text if top else f"({text})"


class Patch:
    def __init__(self):
        self.cells = []
        self.rewires = []
        self.new_registers = []
        self.target_nets = []


def build_patch(finder, cells, aliases, inputs, outputs):
    # Name the cells and nets of a mapped patch in terms of N0
    patch = Patch()
    base = finder.base
    input_names = {port: value for value, port in inputs.items()}
    names = {}
    counter = [0]

    def fresh():
        counter[0] += 1
        return f"patch_n{counter[0]}"

    def add_cell(master, pins):
        patch.cells.append({"name": f"patch_c{len(patch.cells) + 1}", "master": master, "pins": pins})

    def constant_net(value):
        match = finder.lookup(finder.base_values[value])
        if match is None:
            raise EcoError("N0 has no constant net for the patch")
        net, inverted = match
        if not inverted:
            return base.net_names[net]
        output = fresh()
        add_cell(SPARE_MASTERS[0], {"A": base.net_names[net], "Y": output})
        return output

    new_register_nets = {entry["name"]: fresh() for entry in finder.new_registers}

    def resolve(name):
        while name in aliases:
            name = aliases[name]
        if name not in names:
            if name in CONSTANT_NETS:
                names[name] = constant_net(CONSTANT_NETS.index(name))
            elif name in input_names:
                kind, value = input_names[name]
                names[name] = new_register_nets[value] if kind == "state" else base.net_names[value]
            else:
                names[name] = fresh()
        return names[name]

    for cell in cells:
        if cell[0] == "const":
            names[cell[2]] = constant_net(int(cell[1]))
    for cell in cells:
        if cell[0] != "const":
            add_cell(cell[0], {pin: resolve(net) for pin, net in cell[1].items()})
    output_nets = {key: resolve(f"o{place}") for place, (key, _) in enumerate(outputs)}

    # Rewire the targets and place the new registers
    for target in finder.targets:
        net = output_nets[("target", target["kind"], target["name"])]
        patch.rewires.append(rewire_point(base, target, net))
        patch.target_nets.append(net)
    for entry in finder.new_registers:
        register = entry["register"]
        patch.new_registers.append({
            "name": entry["name"], "domain": entry["domain"], "clock_gates": entry["clock_gates"],
            "d_net": output_nets[("register", entry["name"])], "qn_net": new_register_nets[entry["name"]],
            "n1_qn_net": finder.new.net_names[register.output_nets.get("QN", register.state_net)],
        })
    return patch


# Rewrite small windows of the mapped patch

LEAF_TABLES = [0xAAAA, 0xCCCC, 0xF0F0, 0xFF00]
FORM_LIMIT = 4


def compositions(total, parts):
    if parts == 1:
        yield (total,)
        return
    for first in range(total + 1):
        for rest in compositions(total - first, parts - 1):
            yield (first,) + rest


def cheapest_forms(shapes, leaves):
    # Fewest cells for every function of the leaves, built as a tree of spare masters
    variables = LEAF_TABLES[:leaves]
    best = {value: (0, None) for value in variables}
    levels = [np.array(variables, dtype=np.int64)]
    forms = []
    for short, (_, _, _, tree) in shapes.items():
        names = function_variables(tree)
        forms.append((short, len(names), eval(compile_function(tree, len(names)), {"ZERO": 0, "ONE": 0xFFFF})))
    for cost in range(1, FORM_LIMIT + 1):
        found = set()
        for short, arity, function in forms:
            for split in compositions(cost - 1, arity):
                arrays = [levels[part] for part in split]
                if any(len(array) == 0 for array in arrays):
                    continue
                grids = np.meshgrid(*arrays, indexing="ij")
                values = function(*grids) & 0xFFFF
                unique, first = np.unique(values.ravel(), return_index=True)
                for value, index in zip(unique.tolist(), first.tolist()):
                    if value not in best:
                        place = np.unravel_index(index, values.shape)
                        best[value] = (cost, (short, [int(arrays[k][place[k]]) for k in range(arity)]))
                        found.add(value)
        levels.append(np.array(sorted(found), dtype=np.int64))
    return best


def cell_functions(library, masters):
    functions = {}
    for name in masters:
        master = library.cells[name]
        output = master.outputs()[0]
        tree = master.tree(output)
        names = function_variables(tree)
        functions[name] = (output, names, eval(compile_function(tree, len(names)), {"ZERO": 0, "ONE": 0xFFFF}))
    return functions


def topological(cells, functions):
    produced = {cell["pins"][functions[cell["master"]][0]] for cell in cells}
    order = []
    placed = set()
    pending = list(cells)
    while pending:
        later = []
        for cell in pending:
            output, names, _ = functions[cell["master"]]
            if all(cell["pins"][pin] not in produced or cell["pins"][pin] in placed for pin in names):
                order.append(cell)
                placed.add(cell["pins"][output])
            else:
                later.append(cell)
        if len(later) == len(pending):
            raise EcoError("the mapped patch has a loop")
        pending = later
    return order


def rewrite_patch(patch, library, shapes, tables):
    # Replace the cells that a node alone needs, back to a cut of up to four nets,
    # by the cheapest tree for the node's function, while that saves cells
    functions = cell_functions(library, set(SPARE_MASTERS) | {cell["master"] for cell in patch.cells})
    counter = [len(patch.cells) + len(patch.new_registers)]

    def output_of(cell):
        return cell["pins"][functions[cell["master"]][0]]

    def inputs_of(cell):
        return [cell["pins"][pin] for pin in functions[cell["master"]][1]]

    while True:
        protected = set(patch.target_nets) | {entry["d_net"] for entry in patch.new_registers}
        producers = {output_of(cell): cell for cell in patch.cells}
        readers = collections.defaultdict(set)
        for cell in patch.cells:
            for net in inputs_of(cell):
                readers[net].add(cell["name"])

        # Enumerate the cuts and price every window
        cuts = {}
        best = None
        for cell in topological(patch.cells, functions):
            merged = {frozenset()}
            for net in set(inputs_of(cell)):
                merged = {left | right for left in merged for right in cuts.get(net, [frozenset([net])])
                          if len(left | right) <= len(LEAF_TABLES)}
            merged = sorted(merged, key=lambda cut: (len(cut), sorted(cut)))[:24]
            root = output_of(cell)
            cuts[root] = [frozenset([root])] + merged
            for cut in merged:
                leaves = sorted(cut)
                values = dict(zip(leaves, LEAF_TABLES))
                cone = set()

                def value_of(net):
                    if net not in values:
                        producer = producers[net]
                        cone.add(net)
                        function = functions[producer["master"]][2]
                        values[net] = function(*[value_of(source) for source in inputs_of(producer)]) & 0xFFFF
                    return values[net]

                value = value_of(root)
                if value not in tables[len(leaves)]:
                    continue
                needed = {root}
                grown = True
                while grown:
                    grown = False
                    for net in cone - needed:
                        if net not in protected and readers[net] <= {producers[item]["name"] for item in needed}:
                            needed.add(net)
                            grown = True
                gain = len(needed) - tables[len(leaves)][value][0]
                if gain > 0 and (best is None or gain > best[0]):
                    best = (gain, root, leaves, value, {producers[net]["name"] for net in needed})
        if best is None:
            break

        # Replace the window
        _, root, leaves, value, needed = best
        patch.cells = [cell for cell in patch.cells if cell["name"] not in needed]
        table = tables[len(leaves)]
        leaf_nets = dict(zip(LEAF_TABLES, leaves))

        def build(function_value, net=None):
            if function_value in leaf_nets:
                return leaf_nets[function_value]
            short, children = table[function_value][1]
            master, output, pins, tree = shapes[short]
            names = function_variables(tree)
            child_nets = [build(child) for child in children]
            counter[0] += 1
            net = net or f"patch_n{counter[0]}_rewritten"
            connections = {pin: child_nets[names.index(source)] for pin, source in pins.items()}
            connections[output] = net
            patch.cells.append({"name": f"patch_c{counter[0]}_rewritten", "master": master, "pins": connections})
            return net

        result = build(value, root)
        if result != root:
            for cell in patch.cells:
                cell["pins"] = {pin: result if net == root else net for pin, net in cell["pins"].items()}
            patch.target_nets = [result if net == root else net for net in patch.target_nets]
            for rewire in patch.rewires:
                rewire["net"] = result if rewire["net"] == root else rewire["net"]
            for entry in patch.new_registers:
                entry["d_net"] = result if entry["d_net"] == root else entry["d_net"]
    renumber(patch, functions)


def renumber(patch, functions):
    # Number the cells in their order from inputs to outputs, and the new nets as they appear
    names = {}
    for entry in patch.new_registers:
        names[entry["qn_net"]] = f"patch_n{len(names) + 1}"
    patch.cells = topological(patch.cells, functions)
    for cell in patch.cells:
        net = cell["pins"][functions[cell["master"]][0]]
        if net.startswith("patch_n") and net not in names:
            names[net] = f"patch_n{len(names) + 1}"
    for place, cell in enumerate(patch.cells):
        cell["name"] = f"patch_c{place + 1}"
        cell["pins"] = {pin: names.get(net, net) for pin, net in cell["pins"].items()}
    patch.target_nets = [names.get(net, net) for net in patch.target_nets]
    for rewire in patch.rewires:
        rewire["net"] = names.get(rewire["net"], rewire["net"])
    for entry in patch.new_registers:
        entry["d_net"] = names.get(entry["d_net"], entry["d_net"])
        entry["qn_net"] = names.get(entry["qn_net"], entry["qn_net"])


def rewire_point(base, target, net):
    kind, name = target["kind"], target["name"]
    if kind == "register":
        register = base.registers[name]
        return {"instance": register.instance, "pin": register.data_pin, "net": net}
    if kind == "box":
        instance, pin = name.rsplit("/", 1)
        return {"instance": instance, "pin": pin, "net": net}

    # Move the input of the port buffer, else the port itself
    source = base.driver.get(target["n0_net"])
    if source and source[0] == "gate":
        gate = base.gates[source[1]]
        if base.is_buffer(gate) and not gate.instance.startswith("assign:"):
            return {"instance": gate.instance, "pin": gate.tree[1], "net": net}
    return {"instance": "", "pin": name, "net": net}


def patch_outputs_agree(finder, patch, library):
    # Simulate the mapped cells on the values of the search and compare them with N1
    values = {"<0>": finder.base_values[0], "<1>": finder.base_values[1]}
    for entry, record in zip(patch.new_registers, finder.new_registers):
        values[entry["qn_net"]] = ~finder.new_values[record["register"].state_net]

    def row(name):
        if name in values:
            return values[name]
        net = finder.base.net_id.get(name)
        return None if net is None or net >= len(finder.base_values) else finder.base_values[net]

    scope = {"ZERO": finder.base_values[0], "ONE": finder.base_values[1]}
    pending = list(patch.cells)
    while pending:
        waiting = []
        for cell in pending:
            master = library.cells[cell["master"]]
            output = master.outputs()[0]
            tree = master.tree(output)
            rows = [row(cell["pins"][pin]) for pin in function_variables(tree)]
            if any(value is None for value in rows):
                waiting.append(cell)
                continue
            values[cell["pins"][output]] = eval(compile_function(tree, len(rows)), scope)(*rows)
        if len(waiting) == len(pending):
            return False
        pending = waiting

    for target, net in zip(finder.targets, patch.target_nets):
        if not np.array_equal(row(net), finder.new_values[target["n1_net"]]):
            return False
    for entry, record in zip(patch.new_registers, finder.new_registers):
        expected = effective_data(finder.new, finder.new_values, record["register"], record["clock_gates"])
        if not np.array_equal(row(entry["d_net"]), expected):
            return False
    return True


def patch_depths(patch, library, base, levels):
    # Cells on the longest path to a net, from the patch inputs and from the registers of N0
    functions = cell_functions(library, {cell["master"] for cell in patch.cells})
    found = {entry["qn_net"]: (0, 0) for entry in patch.new_registers}

    def depth(net):
        if net in found:
            return found[net]
        index = base.net_id.get(net)
        return 0, levels[index] if index is not None and index < len(levels) else 0

    for cell in topological(patch.cells, functions):
        output, names, _ = functions[cell["master"]]
        inputs = [depth(cell["pins"][pin]) for pin in names]
        found[cell["pins"][output]] = (1 + max(pair[0] for pair in inputs), 1 + max(pair[1] for pair in inputs))
    return depth


def cone_cells(net, producers):
    seen = set()
    stack = [net]
    while stack:
        cell = producers.get(stack.pop())
        if cell is None or cell["name"] in seen:
            continue
        seen.add(cell["name"])
        stack.extend(value for pin, value in cell["pins"].items() if pin != "Y")
    return seen


# Check N0 with the patch against N1

def rewire_keys(patch, netlist, library):
    # Pin rewires as {(instance, pin, place in the connection): net}, port rewires as {(port,): net}
    wanted = {rewire["instance"] for rewire in patch.rewires}
    masters = {name: master for name, master, _ in netlist.instances if name in wanted}
    keys = {}
    for rewire in patch.rewires:
        net = netlist.net(rewire["net"])
        if not rewire["instance"]:
            keys[(rewire["pin"],)] = net
            continue
        pin, _, bit = rewire["pin"].partition("[")
        place = library.cells[masters[rewire["instance"]]].bits[pin].index(int(bit.rstrip("]"))) if bit else 0
        keys[(rewire["instance"], pin, place)] = net
    return keys


def new_instances(netlist, patch, clock_ports):
    instances = [(cell["name"], cell["master"], {pin: [netlist.net(net)] for pin, net in cell["pins"].items()})
                 for cell in patch.cells]
    for entry in patch.new_registers:
        clock = netlist.net(clock_ports.get(entry["domain"]) or "<0>")
        instances.append((entry["name"], SPARE_FLOP, {
            "CLK": [clock], "D": [netlist.net(entry["d_net"])], "SE": [0], "SI": [0],
            "QN": [netlist.net(entry["qn_net"])]}))
    return instances


def patched_base(netlist, library, patch, ignore_ports, clock_ports):
    rewires = {}
    for key, net in rewire_keys(patch, netlist, library).items():
        rewires[("port",) + key if len(key) == 1 else ("pin",) + key] = net
    names = {entry["name"]: entry["name"] for entry in patch.new_registers}
    return Design(netlist, library, "N0 with patch", ignore_ports, new_instances(netlist, patch, clock_ports),
                  rewires, names)


def check(patched, new, new_registers, words, seed):
    base_values, new_values, _ = simulate_pair(patched, new, words, seed)
    gated = {entry["name"]: entry["clock_gates"] for entry in new_registers}
    failures = []
    compared = 0
    for key, net in compared_sinks(new, patched, all_registers=True):
        if key not in patched.sinks:
            failures.append(f"{key[0]} {key[1]} is missing in N0 with the patch")
            continue
        expected = new_values[net]
        if key[0] == "register" and gated.get(key[1]):
            expected = effective_data(new, new_values, new.registers[key[1]], gated[key[1]])
        compared += 1
        if not np.array_equal(expected, base_values[patched.sinks[key]]):
            failures.append(f"{key[0]} {key[1]}")
    return compared, failures, 64 * base_values.shape[1]


def break_patch(patch, base):
    # Spoil one cell, or invert one register's data, so that the check must fail
    swaps = {"NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1", "AOI22x1": "OAI22x1", "OAI22x1": "AOI22x1",
             "INVx1": "BUFx2"}
    for cell in patch.cells:
        short, _, corner = cell["master"].partition("_")
        if short in swaps:
            cell["master"] = f"{swaps[short]}_{corner}"
            return f"{cell['name']} became {cell['master']}"
    register = base.registers[min(base.registers)]
    patch.cells.append({"name": "patch_c_broken", "master": SPARE_MASTERS[0],
                        "pins": {"A": base.net_names[register.data_net], "Y": "patch_n_broken"}})
    patch.rewires.append({"instance": register.instance, "pin": register.data_pin, "net": "patch_n_broken"})
    return f"{register.name} gets the complement of its data"


def write_patched(path, netlist, library, patch, clock_ports):
    plain = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
    vector_bits = {f"{name}[{bit}]" for name, (high, low) in netlist.vectors.items()
                   for bit in range(min(high, low), max(high, low) + 1)}

    def text(name):
        if name in CONSTANT_NETS:
            return f"1'b{CONSTANT_NETS.index(name)}"
        if name in vector_bits or plain.match(name):
            return name
        return f"\\{name} "

    rewired = rewire_keys(patch, netlist, library)
    if any(len(key) == 1 for key in rewired):
        raise EcoError("a port is rewired directly, which the written netlist cannot show")
    lines = [f"module {netlist.module} ({', '.join(text(port) for port in netlist.port_order)});"]
    ports = set()
    for port in netlist.port_order:
        bounds = netlist.vectors.get(port)
        lines.append(f" {netlist.ports[port]} {f'[{bounds[0]}:{bounds[1]}] ' if bounds else ''}{text(port)};")
        ports.update(netlist.bits_of(port))
    for name, (high, low) in netlist.vectors.items():
        if name not in netlist.ports:
            lines.append(f" wire [{high}:{low}] {text(name)};")
    for net, name in enumerate(netlist.net_names):
        if net not in ports and name not in vector_bits and not name.startswith("<"):
            lines.append(f" wire {text(name)};")
    for name, master, connections in list(netlist.instances) + new_instances(netlist, patch, clock_ports):
        pins = []
        for pin, bits in connections.items():
            names = [text(netlist.net_names[rewired.get((name, pin, place), net)]) for place, net in enumerate(bits)]
            pins.append(f".{pin}({names[0] if len(names) == 1 else '{' + ', '.join(names) + '}'})")
        lines.append(f" {master} {text(name)} ({', '.join(pins)});")
    for target, source in netlist.assigns:
        lines.append(f" assign {text(netlist.net_names[target])} = {text(netlist.net_names[source])};")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Count the spares

def read_spares(path):
    masters = collections.Counter()
    flops = collections.Counter()
    domains = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "cluster" and fields[2] == "clock":
                domains[fields[1]] = fields[3]
            elif len(fields) >= 7 and fields[0].startswith("spare_") and fields[-1] == "ok":
                masters[fields[1]] += 1
                if fields[1] == SPARE_FLOP:
                    cluster = re.sub(r"^spare_|_flop_\d+$", "", fields[0])
                    flops[domains.get(cluster, "?")] += 1
    return masters, flops


def spare_trouble(result, spares_path):
    masters, flops = read_spares(spares_path)
    needed = collections.Counter(cell["master"] for cell in result["cells"])
    needed_flops = collections.Counter(entry["domain"] for entry in result["new_registers"])
    result["spares"] = {master: {"needed": needed.get(master, 0), "available": masters.get(master, 0)}
                        for master in SPARE_MASTERS}
    for domain in sorted(set(flops) | set(needed_flops)):
        result["spares"][f"{SPARE_FLOP} on {domain}"] = {"needed": needed_flops.get(domain, 0),
                                                          "available": flops.get(domain, 0)}
    return [f"the patch needs {figures['needed']} {name}, the layout has {figures['available']}"
            for name, figures in result["spares"].items() if figures["needed"] > figures["available"]]


# Run

def match_renamed_registers(base_netlist, new_netlist, library):
    # Take a register whose type suffix alone changed as the same register
    suffix = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
    registers = []
    for netlist in (base_netlist, new_netlist):
        registers.append({name for name, master, _ in netlist.instances
                          if master in library.cells and library.cells[master].flop is not None})
    base_only = collections.defaultdict(list)
    for name in registers[0] - registers[1]:
        base_only[suffix.sub("", name)].append(name)
    new_only = collections.defaultdict(list)
    for name in registers[1] - registers[0]:
        new_only[suffix.sub("", name)].append(name)
    renamed = {}
    for stem, names in new_only.items():
        if len(names) == 1 and len(base_only.get(stem, [])) == 1:
            renamed[names[0]] = base_only[stem][0]
            report(f"register {names[0]} of N1 is taken as {base_only[stem][0]} of N0")
    return renamed


def run(args):
    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if re.match(r"(patch\.json|patch\.txt|patch_logic\.v|patch_mapped\.v|patched\.v|mapped?_\d+\.\w+)$", name):
            os.remove(os.path.join(args.out, name))
        elif re.match(r"mapping_\w+$", name):
            shutil.rmtree(os.path.join(args.out, name))
    ignore_ports = re.compile(args.ignore_ports)

    # Read the libraries and both netlists
    library = Library()
    for path in args.lib:
        library.read(path)
    report(f"read {len(library.cells)} cells from {len(args.lib)} Liberty files ({time.time() - start:.0f} s)")
    base_netlist = Netlist(args.base).read()
    new_netlist = Netlist(args.new).read()
    report(f"read N0 {args.base}: {len(base_netlist.instances)} instances")
    report(f"read N1 {args.new}: {len(new_netlist.instances)} instances")
    if set(base_netlist.ports) != set(new_netlist.ports):
        raise EcoError(f"the ports differ: {sorted(set(base_netlist.ports) ^ set(new_netlist.ports))[:8]}")
    renamed = match_renamed_registers(base_netlist, new_netlist, library)
    base = Design(base_netlist, library, "N0", ignore_ports)
    new = Design(new_netlist, library, "N1", ignore_ports, register_names=renamed)
    for design in (base, new):
        for problem in design.problems:
            report(f"{design.label}: {problem}")
        report(f"{design.label}: {len(design.gates)} gates, {len(design.registers)} registers, "
               f"{len(design.cuts)} cut points")

    # Simulate and compare
    finder = Finder(base, new, args.words, args.seed, args.spare_prefix)
    finder.run()
    report(f"simulated {64 * finder.width} patterns, the second half near the rare values of {finder.rare} nets "
           f"({time.time() - start:.0f} s)")
    if finder.weak:
        report(f"{len(finder.weak)} equal pins took their rare value {RARE_MATCH} times or fewer, "
               f"first {finder.weak[0]}")
    report(f"compared {finder.compared} pins: {len(finder.targets)} targets, {len(finder.new_registers)} new "
           f"registers, {len(finder.missing_registers)} registers of N0 not in N1")
    trouble = []
    if finder.missing_registers:
        trouble.append(f"{len(finder.missing_registers)} registers of N0 are not in N1, "
                       f"first {finder.missing_registers[0]}")
    if finder.missing_sinks:
        trouble.append(f"{len(finder.missing_sinks)} pins of N1 are not in N0, first {finder.missing_sinks[0]}")
    if finder.clock_changes:
        trouble.append(f"{len(finder.clock_changes)} registers changed their clock, first {finder.clock_changes[0]}")
    for entry in finder.new_registers:
        if entry["domain"] is None:
            trouble.append(f"the clock of the new register {entry['name']} does not trace back to a port")

    # Extract the patch logic and the forms that keep old data
    finder.extract(args.max_gates)
    options = {} if args.cones_only else finder.rectify()
    chosen = choose_forms(finder, options) if options else {}
    if args.cones_only:
        report("every target is patched as its cone")
    else:
        report(f"{len(options)} changed registers can keep their old data, {len(chosen)} do on the N1 gate count "
               f"({time.time() - start:.0f} s)")

    # Map onto the spare masters, then add or drop one form at a time while that saves cells
    levels = base.levels()
    genlib = os.path.join(args.out, "spare_masters.genlib")
    shapes = mapping_library(library, genlib)
    tables = []
    trials = {}

    def trial(forms):
        key = tuple(sorted((place, repr(form)) for place, form in forms.items()))
        if key not in trials:
            label = "cone" if not forms else str(len(trials))
            folder = os.path.join(args.out, f"mapping_{label}")
            try:
                trials[key] = map_patch(finder, forms, folder, args.yosys, library, shapes, tables, genlib, levels)
            except EcoError as error:
                if not forms:
                    raise
                report(f"mapping {label}: {error}, not taken")
                trials[key] = None
                return None
            report(f"mapping {label}: {len(trials[key]['patch'].cells)} cells, {trials[key]['depth']} cells on "
                   f"the paths from the registers, old data kept on {len(forms)} registers")
        return trials[key]

    # Among equal cell counts take the fewer AOI22 and OAI22 cells, of which each cluster has one, then the
    # shorter paths, then the fewer forms
    def score(result):
        if result is None:
            return (float("inf"),)
        return (len(result["patch"].cells), complex_cells(result["patch"]), result["depth"], len(result["forms"]))

    # Targets that can share one term are moved together, because their term costs once
    groups = collections.defaultdict(dict)
    for place in sorted(options):
        for option in options[place]:
            groups[repr(option["form"][2])].setdefault(place, option["form"])
    groups = [group for _, group in sorted(groups.items()) if len(group) > 1]

    def moves(forms):
        for place in sorted(options):
            if place in forms:
                yield {key: form for key, form in forms.items() if key != place}
            for option in options[place]:
                if option["form"] != forms.get(place):
                    yield {**forms, place: option["form"]}
        for group in groups:
            yield {**forms, **group}
            yield {key: form for key, form in forms.items() if key not in group}

    cone = trial({})
    best = trial(chosen)
    if best is None:
        best = cone
    improved = True
    while improved and len(trials) < MAPPING_LIMIT:
        improved = False
        for forms in moves(best["forms"]):
            result = trial(forms)
            if score(result) < score(best):
                best = result
                improved = True
                break
            if len(trials) >= MAPPING_LIMIT:
                report(f"stopped the search after {MAPPING_LIMIT} mapped choices")
                break
    if score(cone) <= score(best):
        best = cone
    patch = best["patch"]
    shutil.copy(best["logic"], os.path.join(args.out, "patch_logic.v"))
    if best["mapped"]:
        shutil.copy(best["mapped"], os.path.join(args.out, "patch_mapped.v"))
    report(f"patch logic: {best['gates']} gates of N1 between {best['inputs']} inputs and {best['outputs']} outputs, "
           f"old data kept on {len(best['forms'])} registers")
    report(f"patch: {len(patch.cells)} cells ({len(cone['patch'].cells)} with every cone), {len(patch.rewires)} "
           f"rewires, {len(patch.new_registers)} new registers ({time.time() - start:.0f} s)")

    # Measure the depth of every patch output, and of the cone form for comparison
    depths = patch_depths(patch, library, base, levels)
    cone_depths = patch_depths(cone["patch"], library, base, levels)

    # Check on fresh values
    clock_ports = {name: name for name in base_netlist.ports}
    broken = break_patch(patch, base) if args.self_test else None
    if broken:
        report(f"self-test: {broken}")
    patched = patched_base(base_netlist, library, patch, ignore_ports, clock_ports)
    compared, failures, patterns = check(patched, new, patch.new_registers, args.words, args.seed + 1)
    for failure in failures[:20]:
        report(f"mismatch: {failure}")
    passed = compared > 0 and not failures
    try:
        write_patched(os.path.join(args.out, "patched.v"), base_netlist, library, patch, clock_ports)
    except EcoError as error:
        trouble.append(f"patched.v is not written: {error}")

    # Cost every target
    producers = {cell["pins"]["Y"]: cell for cell in patch.cells}

    def cost(net):
        cells = sorted(cone_cells(net, producers))
        reads = sorted({value for cell in patch.cells if cell["name"] in cells
                        for pin, value in cell["pins"].items() if pin != "Y" and value not in producers})
        masters = collections.Counter(cell["master"] for cell in patch.cells if cell["name"] in cells)
        return {"cells": cells, "masters": dict(sorted(masters.items())),
                "cut_nets": reads if net in producers else [net]}

    made = {entry["qn_net"] for entry in patch.new_registers}
    costs = [cost(net) for net in patch.target_nets] + [cost(entry["d_net"]) for entry in patch.new_registers]
    result = {
        "base": args.base, "new": args.new, "patterns": 64 * finder.width, "seed": args.seed,
        "check": {"status": "pass" if passed else "fail", "compared": compared, "failures": failures,
                  "patterns": patterns, "seed": args.seed + 1, "self_test": broken},
        "targets": [dict({"kind": target["kind"], "name": target["name"], "reason": target["reason"],
                          "n0_net": base.net_names[target["n0_net"]], "net": net,
                          "form": describe_form(finder, best["forms"][place]) if place in best["forms"] else None,
                          "depth": depths(net)[0], "cone_depth": cone_depths(cone_net)[0],
                          "register_depth": depths(net)[1], "cone_register_depth": cone_depths(cone_net)[1]},
                         **cost(net))
                    for place, (target, net, cone_net) in enumerate(zip(finder.targets, patch.target_nets,
                                                                        cone["patch"].target_nets))],
        "new_registers": [dict(entry, **cost(entry["d_net"])) for entry in patch.new_registers],
        "missing_registers": finder.missing_registers,
        "clock_changes": finder.clock_changes,
        "weak_pins": finder.weak,
        "cut_nets": sorted({net for entry in costs for net in entry["cut_nets"]} - made),
        "cells": patch.cells,
        "cone_cells": len(cone["patch"].cells),
        "cells_by_master": dict(sorted(collections.Counter(cell["master"] for cell in patch.cells).items())),
        "rewires": patch.rewires,
        "trouble": trouble,
    }
    if args.spares:
        trouble.extend(spare_trouble(result, args.spares))
    with open(os.path.join(args.out, "patch.json"), "w") as stream:
        json.dump(result, stream, indent=1)
        stream.write("\n")
    print(write_summary(result, os.path.join(args.out, "patch.txt")), end="")

    elapsed = time.time() - start
    for line in trouble:
        report(f"trouble: {line}")
    if not passed:
        report(f"FAIL {len(failures)} of {compared} pins differ from N1 on {patterns} fresh patterns ({elapsed:.0f} s)")
        return 1
    report(f"{compared} pins equal to N1 on {patterns} fresh patterns")
    if trouble:
        count = "1 problem stands" if len(trouble) == 1 else f"{len(trouble)} problems stand"
        report(f"FAIL {count} in the way of the patch ({elapsed:.0f} s)")
        return 1
    report(f"PASS ({elapsed:.0f} s)")
    return 0


def write_summary(result, path):
    def masters(counts):
        return ", ".join(f"{count} {master.split('_')[0]}" for master, count in counts.items()) or "none"

    lines = [f"Patch of {result['base']}", f"  for {result['new']}", ""]
    lines.append(f"{'target':64} {'cells':>5}  masters")
    for target in result["targets"]:
        lines.append(f"{target['kind'] + ' ' + target['name']:64} {len(target['cells']):5}  "
                     f"{masters(target['masters'])}")
        lines.append(f"    {target['reason']}, rewired to {target['net']}, reads {' '.join(target['cut_nets'])}")
        if target["form"]:
            lines.append(f"    keeps its old data: {target['form']}")
        lines.append(f"    depth {target['depth']} cells from the cut nets ({target['cone_depth']} as a cone), "
                     f"{target['register_depth']} from a register of N0 ({target['cone_register_depth']} as a cone)")
    for entry in result["new_registers"]:
        lines.append(f"{'new register ' + entry['name']:64} {len(entry['cells']):5}  {masters(entry['masters'])}")
        gating = f", enable of {'/'.join(entry['clock_gates'])} folded into D" if entry["clock_gates"] else ""
        lines.append(f"    on {entry['domain']}, D {entry['d_net']}, QN {entry['qn_net']}{gating}, "
                     f"reads {' '.join(entry['cut_nets'])}")
    if not result["targets"] and not result["new_registers"]:
        lines.append("(none)")
    lines.append("")
    lines.append(f"{len(result['cells'])} cells: {masters(result['cells_by_master'])} "
                 f"({result['cone_cells']} with every target as a cone)")
    lines.append(f"{len(result['cut_nets'])} cut nets of N0: {' '.join(result['cut_nets'])}")
    for cell in result["cells"]:
        pins = " ".join(f".{pin}({net})" for pin, net in cell["pins"].items())
        lines.append(f"  {cell['master']} {cell['name']} {pins}")
    for rewire in result["rewires"]:
        where = f"{rewire['instance']}/{rewire['pin']}" if rewire["instance"] else f"port {rewire['pin']}"
        lines.append(f"  rewire {where} to {rewire['net']}")
    if "spares" in result:
        figures = []
        for name, counts in result["spares"].items():
            label = name.split("_")[0] + (name[len(SPARE_FLOP):] if name.startswith(SPARE_FLOP) else "")
            figures.append(f"{label} {counts['needed']}/{counts['available']}")
        lines.append(f"spares needed/available: {', '.join(figures)}")
    check_result = result["check"]
    lines.append(f"check: {check_result['status']}, {check_result['compared']} pins compared on "
                 f"{check_result['patterns']} fresh patterns, {len(check_result['failures'])} differ")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as stream:
        stream.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="functional patch of a metal-only ECO", usage=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="routed netlist of the frozen layout (N0)")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL (N1)")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, plain or .gz")
    parser.add_argument("--out", required=True, help="folder for the patch and its work files")
    parser.add_argument("--spares", help="spare cell list of the layout, to hold the patch against")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of values a net in each round")
    parser.add_argument("--seed", type=int, default=1, help="seed of the search; the check takes the next")
    parser.add_argument("--ignore-ports", default=r"^scan_", help="output ports left out of the compare")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells in N0")
    parser.add_argument("--max-gates", type=int, default=5000, help="most N1 gates the patch may take")
    parser.add_argument("--yosys", default="yosys", help="Yosys command for the mapping")
    parser.add_argument("--cones-only", action="store_true", help="patch every target as its cone, keeping no old data")
    parser.add_argument("--self-test", action="store_true", help="flip one patch cell before the check")
    args = parser.parse_args()
    try:
        return run(args)
    except EcoError as error:
        report(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
