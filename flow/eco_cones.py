#!/usr/bin/env python3
"""Compares the next-state cones of two synthesized netlists and describes the changed ones for an ECO."""

import argparse
import gzip
import json
import random
import re
import shlex
import subprocess
import sys
from collections import deque
from pathlib import Path

REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
SCAN_TWIN = re.compile(r"^DFF([HL])(QN?)x(\d+)(_ASAP7_75t_\w+)$")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


class Refusal(Exception):
    pass


# LIBERTY
# Pin directions, bus widths, output functions and which cells hold state, from the views that
# synthesis read.
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Refusal(f"cannot read Liberty {path}: {error}")
        types = {}
        for name, body in re.findall(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
            high = re.search(r"bit_from\s*:\s*(\d+)", body)
            low = re.search(r"bit_to\s*:\s*(\d+)", body)
            if high and low:
                types[name] = (int(high.group(1)), int(low.group(1)))
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        if not starts:
            raise Refusal(f"{path} defines no cell")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[start:end], types, path)
    return cells


def read_cell(name, text, types, path):
    stateful = bool(re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", text, re.M)) \
        or "clock_gating_integrated_cell" in text
    heads = list(re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text, re.M))
    pins = {}
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        body = text[head.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
        if not direction:
            raise Refusal(f"{path}: pin {head.group(2)} of {name} has no direction")
        if direction.group(1) == "internal":
            continue
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
        bits = None
        if head.group(1) == "bus":
            bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", body)
            if not bus_type or bus_type.group(1) not in types:
                raise Refusal(f"{path}: bus {head.group(2)} of {name} has no known bus_type")
            high, low = types[bus_type.group(1)]
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        pins[head.group(2)] = {
            "direction": direction.group(1),
            "function": function.group(1) if function else None,
            "clock": bool(re.search(r"\bclock\s*:\s*true", body)),
            "bits": bits,
        }
    outputs = [pin for pin, entry in pins.items() if entry["direction"] == "output"]
    inputs = [pin for pin, entry in pins.items() if entry["direction"] == "input"]
    constant = None
    if len(outputs) == 1 and not inputs and pins[outputs[0]]["function"] in ("0", "1"):
        constant = pins[outputs[0]]["function"]
    buffer = (len(outputs) == 1 and len(inputs) == 1 and not stateful
              and (pins[outputs[0]]["function"] or "").strip("() ") == inputs[0])
    if not stateful:
        kind = "logic"
    elif "clock_gating_integrated_cell" in text:
        kind = "clock_gate"
    elif any(entry["bits"] is not None for entry in pins.values()):
        kind = "macro"
    else:
        kind = "register"
    return {"pins": pins, "stateful": stateful, "kind": kind, "constant": constant, "buffer": buffer}


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}         # port bit -> input or output
        self.instances = {}     # name -> cell
        self.pins = {}          # name -> {pin bit: net}
        self.driver = {}        # net -> (instance, pin) or ("", port)
        self.alias = {}
        self.ranges = {}
        self.read()

    def refuse(self, message):
        raise Refusal(f"{self.path}: {message}")

    def tokens(self, text):
        position = 0
        line = 1
        for match in TOKEN.finditer(text):
            if match.start() != position:
                self.refuse(f"line {line}: cannot read {text[position:position + 20]!r}")
            position = match.end()
            kind = match.lastgroup
            value = match.group()
            if kind in ("space", "comment"):
                line += value.count("\n")
                continue
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, line
        if position != len(text):
            self.refuse(f"line {line}: cannot read {text[position:position + 20]!r}")

    def read(self):
        try:
            text = Path(self.path).read_text()
        except OSError as error:
            self.refuse(f"cannot read: {error}")
        self.stream = list(self.tokens(text))
        self.position = 0
        if self.take()[1] != "module":
            self.refuse("does not start with a module")
        self.top = self.take("name")[1]
        self.expect("(")
        while self.peek()[1] != ")":
            self.take()
        self.expect(")")
        self.expect(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout"):
                self.declaration(value)
            elif value == "wire":
                self.declaration(None)
            elif value == "assign":
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                self.refuse(f"line {line}: unexpected {value!r}")
        if self.position != len(self.stream):
            self.refuse("holds more than one module")
        for net, (owner, pin) in list(self.driver.items()):
            if self.resolve(net) != net:
                self.refuse(f"net {net} is driven by {owner or 'port'} {pin} and assigned")

    def peek(self):
        if self.position >= len(self.stream):
            self.refuse("ends inside the module")
        return self.stream[self.position]

    def take(self, kind=None):
        token = self.peek()
        if kind and token[0] != kind:
            self.refuse(f"line {token[2]}: expected a {kind}, found {token[1]!r}")
        self.position += 1
        return token

    def expect(self, symbol):
        token = self.take()
        if token[1] != symbol:
            self.refuse(f"line {token[2]}: expected {symbol!r}, found {token[1]!r}")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        high = int(self.take("number")[1])
        self.expect(":")
        low = int(self.take("number")[1])
        self.expect("]")
        return high, low

    def declaration(self, direction):
        line = self.take()[2]
        if direction == "inout":
            self.refuse(f"line {line}: inout ports are not handled")
        bounds = self.range()
        while True:
            name = self.take("name")[1]
            if bounds:
                self.ranges[name] = bounds
            if direction:
                for bit in self.bits_of(name, bounds):
                    self.ports[bit] = direction
                    if direction == "input":
                        self.drive(bit, "", bit)
            separator = self.take()[1]
            if separator == ";":
                break
            if separator != ",":
                self.refuse(f"line {line}: unexpected {separator!r} in a declaration")

    @staticmethod
    def bits_of(name, bounds):
        if not bounds:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, value, line = self.take()
        if value == "{":
            bits = []
            while True:
                if self.peek()[0] == "number" and self.stream[self.position + 1][1] == "{":
                    self.refuse(f"line {line}: replication is not handled")
                bits.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.refuse(f"line {line}: unexpected {separator!r} in a concatenation")
        if kind == "number":
            return self.constant(value, line)
        if kind != "name":
            self.refuse(f"line {line}: unexpected {value!r} in an expression")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number")[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("number")[1])
                self.expect("]")
                return self.bits_of(value, (high, low))
            self.expect("]")
            return [f"{value}[{high}]"]
        return self.bits_of(value, self.ranges.get(value))

    def constant(self, value, line):
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$", value)
        if not match:
            self.refuse(f"line {line}: a bare number {value} is not a net")
        width = int(match.group(1) or 32)
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            self.refuse(f"line {line}: unknown constant {value}")
        number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(width))]

    def assignment(self):
        line = self.take()[2]
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            self.refuse(f"line {line}: assignment of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if target.startswith("1'b"):
                self.refuse(f"line {line}: assignment to a constant")
            if target in self.alias:
                self.refuse(f"line {line}: {target} is assigned twice")
            self.alias[target] = source

    def instance(self):
        _, cell, line = self.take("name")
        if self.peek()[1] == "#":
            self.refuse(f"line {line}: parameters of {cell} are not handled")
        name = self.take("name")[1]
        if cell not in self.cells:
            self.refuse(f"line {line}: cell {cell} of {name} is in no Liberty file given")
        if name in self.instances:
            self.refuse(f"line {line}: instance {name} appears twice")
        library = self.cells[cell]["pins"]
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.take("name")[1]
            if pin not in library:
                self.refuse(f"line {line}: {cell} has no pin {pin}")
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.expect(")")
            entry = library[pin]
            names = [pin] if entry["bits"] is None else [f"{pin}[{index}]" for index in entry["bits"]]
            if bits and len(bits) != len(names):
                self.refuse(f"line {line}: {name}.{pin} takes {len(names)} bits, given {len(bits)}")
            for pin_bit, net in zip(names, bits):
                pins[pin_bit] = net
                if entry["direction"] == "output":
                    if net.startswith("1'b"):
                        self.refuse(f"line {line}: output {name}.{pin_bit} drives a constant")
                    self.drive(net, name, pin_bit)
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances[name] = cell
        self.pins[name] = pins

    def drive(self, net, owner, pin):
        if net in self.driver:
            self.refuse(f"net {net} has two drivers, {self.driver[net]} and {(owner, pin)}")
        self.driver[net] = (owner, pin)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > len(self.alias):
                self.refuse(f"assignments of {net} form a loop")
        return net

    def library_pin(self, instance, pin):
        return self.cells[self.instances[instance]]["pins"][pin.split("[")[0]]

    def is_storage(self, instance):
        return self.cells[self.instances[instance]]["stateful"]


def key_of(instance):
    return REGISTER_SUFFIX.sub("", instance)


# CANONICAL GRAPH
# Cones are rebuilt from the cells' Liberty functions as AND and XOR nodes over their leaves, with
# inversion as a mark on an edge, in one graph for both netlists. AND and XOR nodes keep their inputs as
# sorted sets, nested nodes of the same kind merge, sums of products that share a literal are factored
# and sums of all odd or even minterms become XOR nodes. Cones that differ only in gate choice, drive
# strength, input order, buffers or inverter placement then reach the same edge.
FALSE = (0, False)
TRUE = (0, True)


class Graph:
    def __init__(self):
        self.kinds = [("constant",)]
        self.index = {("constant",): 0}

    def node(self, key):
        found = self.index.get(key)
        if found is None:
            found = len(self.kinds)
            self.index[key] = found
            self.kinds.append(key)
        return found

    def leaf(self, name):
        return (self.node(("leaf",) + tuple(name)), False)

    def literals(self, edge):
        """The literals of a product, or the edge alone."""
        index, inverted = edge
        if not inverted and self.kinds[index][0] == "and":
            return frozenset(self.kinds[index][1])
        return frozenset([edge])

    def conjunction(self, edges):
        children = set()
        pending = list(edges)
        while pending:
            edge = pending.pop()
            if edge == TRUE:
                continue
            if edge == FALSE:
                return FALSE
            if not edge[1] and self.kinds[edge[0]][0] == "and":
                pending.extend(self.kinds[edge[0]][1])
                continue
            children.add(edge)
        if any((index, not inverted) in children for index, inverted in children):
            return FALSE
        if not children:
            return TRUE
        if len(children) == 1:
            return next(iter(children))
        # A product of sums with a literal in every sum: (a + b)(a + c) = a + bc
        sums = [frozenset(invert(edge) for edge in self.literals(invert(child))) for child in children]
        if len(sums) > 1 and all(len(terms) > 1 for terms in sums):
            common = frozenset.intersection(*sums)
            if common:
                rest = [self.disjunction(sorted(terms - common)) for terms in sums]
                return self.disjunction(sorted(common) + [self.conjunction(rest)])
        return (self.node(("and", tuple(sorted(children)))), False)

    def disjunction(self, edges):
        terms = set()
        pending = list(edges)
        while pending:
            edge = pending.pop()
            if edge == FALSE:
                continue
            if edge == TRUE:
                return TRUE
            if edge[1] and self.kinds[edge[0]][0] == "and":
                pending.extend(invert(child) for child in self.kinds[edge[0]][1])
                continue
            terms.add(edge)
        if any(invert(term) in terms for term in terms):
            return TRUE
        if not terms:
            return FALSE
        if len(terms) == 1:
            return next(iter(terms))
        products = {term: self.literals(term) for term in terms}

        # ABSORPTION
        kept = [term for term in terms
                if not any(other != term and products[other] < products[term] for other in terms)]

        # PARITY
        parity = self.parity_of(kept, products)
        if parity is not None:
            return parity

        # COMMON LITERALS
        common = frozenset.intersection(*(products[term] for term in kept))
        if common:
            rest = [self.conjunction(sorted(products[term] - common)) for term in kept]
            return self.conjunction(sorted(common) + [self.disjunction(rest)])
        return invert(self.conjunction([invert(term) for term in kept]))

    def parity_of(self, terms, products):
        variables = {index for term in terms for index, _ in products[term]}
        count = len(variables)
        if count < 2 or count > 6 or len(terms) != 1 << (count - 1):
            return None
        parities = set()
        for term in terms:
            literals = products[term]
            if len(literals) != count or {index for index, _ in literals} != variables:
                return None
            parities.add(sum(inverted for _, inverted in literals) % 2)
        if len(parities) != 1:
            return None
        index, inverted = self.exclusive([(variable, False) for variable in variables])
        return (index, inverted ^ ((count - parities.pop()) % 2 == 0))

    def exclusive(self, edges):
        flip = False
        odd = set()
        pending = list(edges)
        while pending:
            index, inverted = pending.pop()
            flip ^= inverted
            if index == 0:
                continue
            if self.kinds[index][0] == "xor":
                pending.extend(self.kinds[index][1])
                continue
            odd ^= {index}
        if not odd:
            return (0, flip)
        if len(odd) == 1:
            return (odd.pop(), flip)
        return (self.node(("xor", tuple((index, False) for index in sorted(odd)))), flip)

    def evaluate(self, tree, inputs):
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        if kind == "constant":
            return TRUE if tree[1] else FALSE
        if kind == "not":
            return invert(self.evaluate(tree[1], inputs))
        operands = [self.evaluate(item, inputs) for item in tree[1]]
        if kind == "and":
            return self.conjunction(operands)
        if kind == "or":
            return self.disjunction(operands)
        return self.exclusive(operands)


def invert(edge):
    return (edge[0], not edge[1])


# Liberty functions: ! and ' invert, ^ before * & or juxtaposition, before + and |.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()^*&+|]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Refusal(f"cannot read the function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_of():
        operands = [product()]
        while peek() in ("+", "|"):
            take()
            operands.append(product())
        return operands[0] if len(operands) == 1 else ("or", operands)

    def product():
        operands = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            operands.append(exclusive())
        return operands[0] if len(operands) == 1 else ("and", operands)

    def exclusive():
        operands = [unary()]
        while peek() == "^":
            take()
            operands.append(unary())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def unary():
        token = take()
        if token == "!":
            tree = ("not", unary())
        elif token == "(":
            tree = sum_of()
            if take() != ")":
                raise Refusal(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            tree = ("constant", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            tree = ("pin", token)
        else:
            raise Refusal(f"cannot read the function {text!r}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    tree = sum_of()
    if position != len(tokens):
        raise Refusal(f"cannot read the function {text!r}")
    return tree


# SIGNATURES
# The signature of a net is its edge in the canonical graph, back to registers, macros, ports and
# constants, which are named leaves.
class Cones:
    def __init__(self, netlist, graph):
        self.netlist = netlist
        self.graph = graph
        self.memo = {}
        self.functions = {}
        self.storage = {key_of(name): name for name in netlist.instances if netlist.is_storage(name)}
        if len(self.storage) != sum(1 for name in netlist.instances if netlist.is_storage(name)):
            netlist.refuse("two registers share a name once their cell suffix is taken off")

    def leaf(self, net):
        """A leaf of a cone as a tuple, or None for a net driven by logic."""
        netlist = self.netlist
        if net.startswith("1'b"):
            return ("constant", net[-1])
        if net not in netlist.driver:
            netlist.refuse(f"net {net} has no driver")
        owner, pin = netlist.driver[net]
        if owner == "":
            return ("port", pin)
        cell = netlist.cells[netlist.instances[owner]]
        if cell["constant"] is not None:
            return ("constant", cell["constant"])
        if cell["stateful"]:
            return ("register", key_of(owner), pin)
        return None

    def function(self, cell_name, pin):
        if (cell_name, pin) not in self.functions:
            text = self.netlist.cells[cell_name]["pins"][pin]["function"]
            if text is None:
                self.netlist.refuse(f"output {pin} of {cell_name} has no function")
            self.functions[(cell_name, pin)] = parse_function(text)
        return self.functions[(cell_name, pin)]

    def signature(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.memo[current] = TRUE if leaf[1] == "1" else FALSE
                else:
                    self.memo[current] = self.graph.leaf(leaf)
                continue
            owner, pin = self.netlist.driver[current]
            inputs = {name: self.netlist.resolve(source) for name, source in self.netlist.pins[owner].items()
                      if self.netlist.library_pin(owner, name)["direction"] == "input"}
            if not expanded:
                if current in visiting:
                    self.netlist.refuse(f"combinational loop through {owner}")
                visiting.add(current)
                stack.append((current, True))
                stack.extend((source, False) for source in inputs.values() if source not in self.memo)
                continue
            visiting.discard(current)
            tree = self.function(self.netlist.instances[owner], pin)
            edges = {name: self.memo[source] for name, source in inputs.items()}
            try:
                self.memo[current] = self.graph.evaluate(tree, edges)
            except KeyError as missing:
                self.netlist.refuse(f"input {missing} of {owner} is not connected")
        return self.memo[net]

    def endpoints(self, instance):
        """Data inputs of a register, clock gate or macro, with their nets."""
        netlist = self.netlist
        found = {}
        for pin, entry in netlist.cells[netlist.instances[instance]]["pins"].items():
            if entry["direction"] != "input" or entry["clock"]:
                continue
            for bit in ([pin] if entry["bits"] is None else [f"{pin}[{index}]" for index in entry["bits"]]):
                net = netlist.pins[instance].get(bit)
                found[bit] = None if net is None else netlist.resolve(net)
        return found

    def clock_pin(self, instance):
        for pin, entry in self.netlist.cells[self.netlist.instances[instance]]["pins"].items():
            if entry["clock"] and entry["direction"] == "input":
                return pin
        return None

    def clock(self, instance):
        """The clock port of a register, with the inversions and clock gates on the way."""
        netlist = self.netlist
        pin = self.clock_pin(instance)
        if pin is None or pin not in netlist.pins[instance]:
            return None
        net = netlist.resolve(netlist.pins[instance][pin])
        path = []
        for _ in range(64):
            if net not in netlist.driver:
                netlist.refuse(f"clock net {net} of {instance} has no driver")
            owner, output = netlist.driver[net]
            if owner == "":
                return (output, tuple(path))
            cell = netlist.cells[netlist.instances[owner]]
            clock_input = self.clock_pin(owner) if cell["kind"] == "clock_gate" else None
            inputs = [name for name, entry in cell["pins"].items() if entry["direction"] == "input"]
            if clock_input:
                path.append(key_of(owner))
                net = netlist.resolve(netlist.pins[owner][clock_input])
            elif len(inputs) == 1:
                function = cell["pins"][output]["function"] or ""
                path.append("!" if function.startswith("!") else "=")
                net = netlist.resolve(netlist.pins[owner][inputs[0]])
            else:
                netlist.refuse(f"clock of {instance} passes {owner}, which is neither a buffer nor a clock gate")
        netlist.refuse(f"clock of {instance} is deeper than 64 cells")


# COMPARISON
# Points whose signatures differ are simulated on random leaf values, which shows most real changes.
# The rest differ in structure alone as far as simulation sees, and go to the equivalence checker: a point
# that it does not prove equal counts as changed.
def compare(released, changed, prover, work, patterns):
    graph = Graph()
    old, new = Cones(released, graph), Cones(changed, graph)
    for kind in ("input", "output"):
        old_ports = {bit for bit, direction in released.ports.items() if direction == kind}
        new_ports = {bit for bit, direction in changed.ports.items() if direction == kind}
        if old_ports != new_ports:
            raise Refusal(f"{kind} ports differ: {sorted(old_ports ^ new_ports)[:5]}")

    missing = sorted(set(old.storage) - set(new.storage))
    if missing:
        raise Refusal(f"{len(missing)} released registers have no match in the new netlist, "
                      f"such as {old.storage[missing[0]]}; the ECO removes no register")

    new_registers, candidates = [], []
    for key in sorted(new.storage):
        name = new.storage[key]
        if key not in old.storage:
            new_registers.append(key)
            continue
        old_name = old.storage[key]
        if old.clock(old_name) != new.clock(name):
            raise Refusal(f"the clock of {name} changed from {old.clock(old_name)} to {new.clock(name)}")
        old_pins, new_pins = old.endpoints(old_name), new.endpoints(name)
        if set(old_pins) != set(new_pins):
            raise Refusal(f"{name} has pins {sorted(new_pins)}, released {sorted(old_pins)}")
        for pin in sorted(new_pins):
            before = None if old_pins[pin] is None else old.signature(old_pins[pin])
            after = None if new_pins[pin] is None else new.signature(new_pins[pin])
            if before != after:
                candidates.append(((key, pin), before, after))
    for bit, direction in sorted(changed.ports.items()):
        if direction == "output":
            before, after = old.signature(bit), new.signature(bit)
            if before != after:
                candidates.append((("", bit), before, after))

    counts = {"structure": len(candidates)}
    differing = simulate(graph, candidates, patterns)
    counts["simulation"] = len(differing)
    undecided = [candidate for candidate in candidates if candidate[0] not in differing]
    refuted = prove(graph, undecided, prover, work) if undecided else set()
    counts["proved"] = len(undecided) - len(refuted)
    counts["refuted"] = len(refuted)

    changed_points = sorted(differing | refuted)
    changed_registers = {}
    for key, pin in changed_points:
        if key:
            changed_registers.setdefault(key, []).append(pin)
    changed_ports = [pin for key, pin in changed_points if not key]
    return old, new, sorted(changed_registers.items()), new_registers, changed_ports, counts


def simulate(graph, candidates, patterns):
    """Points whose two cones differ on some of the random patterns."""
    generator = random.Random(1)
    mask = (1 << patterns) - 1
    values = {0: 0}
    needed = cone_nodes(graph, [edge for candidate in candidates for edge in candidate[1:]])
    for index in sorted(needed):
        kind = graph.kinds[index]
        if kind[0] == "leaf":
            values[index] = generator.getrandbits(patterns)
        elif kind[0] == "and":
            value = mask
            for child, inverted in kind[1]:
                value &= values[child] ^ (mask if inverted else 0)
            values[index] = value
        elif kind[0] == "xor":
            value = 0
            for child, _ in kind[1]:
                value ^= values[child]
            values[index] = value

    def value(edge):
        return None if edge is None else values[edge[0]] ^ (mask if edge[1] else 0)

    return {point for point, before, after in candidates if value(before) != value(after)}


def prove(graph, candidates, prover, work):
    """Points that the equivalence checker does not prove equal, from the cones written as two netlists."""
    work = Path(work).resolve()
    (work / "in").mkdir(parents=True, exist_ok=True)
    refuted = set()
    remaining = list(candidates)
    for attempt in range(1, 21):
        outputs = {f"point{number}": candidate for number, candidate in enumerate(remaining)}
        leaves = sorted(index for index in cone_nodes(graph, [edge for candidate in remaining for edge in candidate[1:]])
                        if graph.kinds[index][0] == "leaf")
        for side, path in ((1, "golden.v"), (2, "candidate.v")):
            write_cones(graph, [(name, candidate[side]) for name, candidate in outputs.items()],
                        work / "in" / path, leaves)
        command = prover.format(golden="in/golden.v", candidate="in/candidate.v", report="report.json",
                                log="prover.log")
        result = subprocess.run(shlex.split(command), cwd=work, capture_output=True, text=True)
        (work / "prover.out").write_text(result.stdout + result.stderr)
        if result.returncode == 0:
            return refuted
        try:
            report = json.loads((work / "report.json").read_text())
        except (OSError, ValueError) as error:
            raise Refusal(f"the equivalence checker ended with {result.returncode} and no report: {error}")
        named = {item.get("golden") for item in report.get("diagnosis", {}).get("failing", [])}
        named |= {item.get("golden") for item in report.get("comparison", {}).get("differences", [])}
        named |= set(report.get("diagnosis", {}).get("open", []))
        found = [outputs[name] for name in named if name in outputs]
        if result.returncode not in (1, 2) or not found:
            raise Refusal(f"the equivalence checker ended with {result.returncode} and named no point "
                          f"of the cones (see {work / 'prover.out'})")
        refuted |= {candidate[0] for candidate in found}
        remaining = [candidate for candidate in remaining if candidate not in found]
        if not remaining:
            return refuted
    raise Refusal("the equivalence checker still refuted points after 20 rounds")


def cone_nodes(graph, edges):
    needed = set()
    pending = [edge[0] for edge in edges if edge is not None]
    while pending:
        index = pending.pop()
        if index in needed:
            continue
        needed.add(index)
        if graph.kinds[index][0] in ("and", "xor"):
            pending.extend(child for child, _ in graph.kinds[index][1])
    return needed


def write_cones(graph, outputs, path, leaves):
    needed = cone_nodes(graph, [edge for _, edge in outputs])

    def term(edge):
        index, inverted = edge
        name = "1'b0" if index == 0 else (f"leaf{index}" if graph.kinds[index][0] == "leaf" else f"node{index}")
        return f"~{name}" if inverted else name

    lines = ["module cones ("]
    ports = [f"  input leaf{index}" for index in leaves] + [f"  output {name}" for name, _ in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for index in sorted(needed):
        kind = graph.kinds[index]
        if kind[0] in ("and", "xor"):
            operator = " & " if kind[0] == "and" else " ^ "
            lines.append(f"  wire node{index} = {operator.join(term(child) for child in kind[1])};")
    for name, edge in outputs:
        lines.append(f"  assign {name} = {term(edge)};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# PATCH DESCRIPTION
def describe(old, new, changed_registers, new_registers, changed_ports):
    netlist = new.netlist

    # Buffers that synthesis put in for the fanout of the whole design are left out of the cones.
    def past_buffers(net):
        net = netlist.resolve(net)
        for _ in range(64):
            if net.startswith("1'b") or net not in netlist.driver or not netlist.driver[net][0]:
                return net
            owner = netlist.driver[net][0]
            cell = netlist.cells[netlist.instances[owner]]
            if not cell["buffer"]:
                return net
            source = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "input"][0]
            net = netlist.resolve(netlist.pins[owner][source])
        raise Refusal(f"net {net} passes more than 64 buffers")

    starts = []
    registers = []
    for key, pins in changed_registers:
        name = new.storage[key]
        endpoints = new.endpoints(name)
        for pin in pins:
            if endpoints[pin] is None:
                raise Refusal(f"{name}.{pin} is left open in the new netlist")
            endpoints[pin] = past_buffers(endpoints[pin])
            starts.append(endpoints[pin])
        registers.append({"name": name, "released_name": old.storage[key], "cell": netlist.instances[name],
                          "kind": netlist.cells[netlist.instances[name]]["kind"],
                          "pins": {pin: endpoints[pin] for pin in pins}})

    additions = []
    for key in new_registers:
        name = new.storage[key]
        cell = netlist.instances[name]
        if not SCAN_TWIN.match(cell):
            raise Refusal(f"new register {name} is a {cell}, which has no scan twin")
        endpoints = new.endpoints(name)
        if set(endpoints) != {"D"} or endpoints["D"] is None:
            raise Refusal(f"new register {name} has data pins {sorted(endpoints)}")
        endpoints["D"] = past_buffers(endpoints["D"])
        starts.append(endpoints["D"])
        outputs = {pin: netlist.resolve(net) for pin, net in netlist.pins[name].items()
                   if netlist.library_pin(name, pin)["direction"] == "output"}
        additions.append({"name": name, "cell": cell, "pins": {"D": endpoints["D"]}, "outputs": outputs,
                          "domain": new.clock(name)[0], "clock_source": clock_source(old, new, name),
                          "clock_path": list(new.clock(name)[1])})

    ports = []
    for bit in changed_ports:
        starts.append(past_buffers(bit))
        ports.append({"name": bit, "net": past_buffers(bit)})

    # CONES
    cells, leaves, nets = {}, {}, set()
    pending = deque(starts)
    while pending:
        net = pending.popleft()
        if net in nets:
            continue
        nets.add(net)
        leaf = new.leaf(net)
        if leaf is not None:
            leaves[net] = map_leaf(old, new, leaf)
            continue
        owner, _ = netlist.driver[net]
        if owner in cells:
            continue
        cells[owner] = netlist.instances[owner]
        for pin, source in netlist.pins[owner].items():
            if netlist.library_pin(owner, pin)["direction"] == "input":
                pending.append(past_buffers(source))

    described = []
    for name in sorted(cells):
        pins = {}
        for pin, net in sorted(netlist.pins[name].items()):
            if netlist.library_pin(name, pin)["direction"] == "output":
                net = netlist.resolve(net)
                if net not in nets:
                    continue
            else:
                net = past_buffers(net)
            pins[pin] = net
        described.append({"name": name, "cell": cells[name], "pins": pins})
    return {"changed_registers": registers, "new_registers": additions, "changed_ports": ports,
            "cells": described, "leaves": leaves}


def map_leaf(old, new, leaf):
    kind = leaf[0]
    if kind == "constant":
        return {"kind": "constant", "value": int(leaf[1])}
    if kind == "port":
        if old.netlist.ports.get(leaf[1]) != "input":
            raise Refusal(f"cone input {leaf[1]} is no input port of the released netlist")
        return {"kind": "port", "name": leaf[1]}
    _, key, pin = leaf
    name = new.storage[key]
    kind = new.netlist.cells[new.netlist.instances[name]]["kind"]
    if kind == "clock_gate":
        raise Refusal(f"cone input {name}.{pin} is a gated clock")
    if key not in old.storage:
        if kind != "register":
            raise Refusal(f"cone input {name}.{pin} is a new {kind}")
        return {"kind": "new_register", "name": name, "pin": pin}
    released_name = old.storage[key]
    cell = old.netlist.cells[old.netlist.instances[released_name]]
    entry = cell["pins"].get(pin.split("[")[0])
    if entry is None or entry["direction"] != "output" or cell["kind"] != kind:
        raise Refusal(f"cone input {name}.{pin} has no match on the released {released_name}")
    return {"kind": kind, "name": released_name, "pin": pin}


def clock_source(old, new, name):
    """A released register on the same clock net, nearest in the hierarchy and then in the logic."""
    netlist = new.netlist
    pin = new.clock_pin(name)
    clock_net = netlist.resolve(netlist.pins[name][pin])
    neighbours = set()
    for net in netlist.pins[name].values():
        net = netlist.resolve(net)
        leaf = new.leaf(net)
        if leaf and leaf[0] == "register":
            neighbours.add(leaf[1])
    parts = key_of(name).split(".")
    best = None
    for other in netlist.instances:
        key = key_of(other)
        if other == name or key not in old.storage or netlist.cells[netlist.instances[other]]["kind"] != "register":
            continue
        other_pin = new.clock_pin(other)
        if other_pin is None or netlist.resolve(netlist.pins[other].get(other_pin, "")) != clock_net:
            continue
        shared = 0
        for left, right in zip(parts, key.split(".")):
            if left != right:
                break
            shared += 1
        same_register = re.sub(r"\[\d+\]$", "", key) == re.sub(r"\[\d+\]$", "", key_of(name))
        rank = (-shared, not same_register, key not in neighbours, key)
        if best is None or rank < best[0]:
            best = (rank, old.storage[key])
    if best is None:
        raise Refusal(f"no released register shares the clock net {clock_net} of new register {name}")
    return best[1]


# TCL RENDERING
# The layout tool has no JSON reader, so the same description is written as Tcl lists.
def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if not text or re.search(r"[{}\s\\\"]", text):
        raise Refusal(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(path, patch):
    lines = []
    lines.append("set eco_registers {")
    for entry in patch["changed_registers"]:
        lines.append("    " + tcl([entry["released_name"], [item for pin in sorted(entry["pins"])
                                                           for item in (pin, entry["pins"][pin])]]))
    lines.append("}")
    lines.append("set eco_new_registers {")
    for entry in patch["new_registers"]:
        outputs = [item for pin in sorted(entry["outputs"]) for item in (pin, entry["outputs"][pin])]
        lines.append("    " + tcl([entry["name"], entry["cell"], entry["pins"]["D"], outputs,
                                   entry["clock_source"], entry["domain"]]))
    lines.append("}")
    lines.append("set eco_ports {")
    for entry in patch["changed_ports"]:
        lines.append("    " + tcl([entry["name"], entry["net"]]))
    lines.append("}")
    lines.append("set eco_cells {")
    for entry in patch["cells"]:
        pins = [item for pin in sorted(entry["pins"]) for item in (pin, entry["pins"][pin])]
        lines.append("    " + tcl([entry["name"], entry["cell"], pins]))
    lines.append("}")
    lines.append("set eco_leaves {")
    for net in sorted(patch["leaves"]):
        leaf = patch["leaves"][net]
        fields = [leaf["kind"], leaf.get("name", leaf.get("value")), leaf.get("pin", "")]
        lines.append("    " + tcl([net] + [field for field in fields if field != ""]))
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of synthesis")
    parser.add_argument("--json", required=True, help="patch description to write")
    parser.add_argument("--tcl", required=True, help="the same for the layout tool")
    parser.add_argument("--prover", required=True,
                        help="equivalence command, with {golden}, {candidate}, {report} and {log} in it")
    parser.add_argument("--work", required=True, help="folder for the equivalence runs")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the simulation")
    arguments = parser.parse_args()
    try:
        cells = read_liberty(arguments.liberty)
        released = Netlist(arguments.released, cells)
        changed = Netlist(arguments.changed, cells)
        if released.top != changed.top:
            raise Refusal(f"tops differ: {released.top} and {changed.top}")
        old, new, changed_registers, new_registers, changed_ports, counts = compare(
            released, changed, arguments.prover, arguments.work, arguments.patterns)
        patch = describe(old, new, changed_registers, new_registers, changed_ports)
        patch = {"released": arguments.released, "changed": arguments.changed,
                 "points_of_other_structure": counts, **patch}
        Path(arguments.json).write_text(json.dumps(patch, indent=1) + "\n")
        write_tcl(arguments.tcl, patch)
    except Refusal as error:
        print(f"ECO CONES FAIL: {error}")
        sys.exit(1)

    print(f"registers, clock gates and macros: {len(old.storage)} released, {len(new.storage)} in the new netlist")
    print(f"points of other structure {counts['structure']}: {counts['simulation']} differ in simulation, "
          f"{counts['refuted']} more refuted by the equivalence checker, {counts['proved']} proved equal")
    for entry in patch["changed_registers"]:
        print(f"changed register {entry['name']} ({', '.join(sorted(entry['pins']))})")
    for entry in patch["new_registers"]:
        print(f"new register {entry['name']} on {entry['domain']}, clock as {entry['clock_source']}")
    for entry in patch["changed_ports"]:
        print(f"changed output {entry['name']}")
    kinds = {}
    for leaf in patch["leaves"].values():
        kinds[leaf["kind"]] = kinds.get(leaf["kind"], 0) + 1
    print(f"cone cells {len(patch['cells'])}, cone inputs {len(patch['leaves'])} "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")
    print(f"ECO CONES: {len(patch['changed_registers'])} changed registers, {len(patch['new_registers'])} new, "
          f"{len(patch['changed_ports'])} changed outputs")


if __name__ == "__main__":
    main()
