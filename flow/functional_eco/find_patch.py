#!/usr/bin/env python3
"""Functional ECO patch finder"""

import argparse
import collections
import concurrent.futures
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time


class InputError(Exception):
    pass


def log(message):
    print(message, flush=True)


# Liberty reader

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\[\\]|\[[^\]]*\]|\\(?!\r?\n))+)
""", re.X | re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    tokens = []
    starts = []
    offsets = []
    position = 0
    new_line = True
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            if kind == "space" and "\n" in value and not value.startswith("\\"):
                new_line = True
            continue
        if kind == "string":
            value = value[1:-1].replace("\\\r\n", "").replace("\\\n", "")
        tokens.append((kind, value))
        starts.append(new_line)
        offsets.append(match.start())
        new_line = False
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise InputError(f"{path}:{line}: unreadable Liberty text")
    return text, tokens, starts, offsets


def parse_liberty(path):
    text, tokens, starts, offsets = liberty_tokens(path)
    count = len(tokens)
    root = Group("root", [])
    stack = [root]
    index = 0

    def fail(message):
        offset = offsets[min(index, count - 1)] if count else 0
        raise InputError(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    while index < count:
        kind, value = tokens[index]
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                fail("unbalanced '}'")
            stack.pop()
            index += 1
            if index < count and tokens[index] == ("punct", ";"):
                index += 1
            continue
        if kind not in ("word", "string"):
            fail(f"unexpected '{value}'")
        name = value
        index += 1
        if index >= count:
            fail("truncated file")
        kind, value = tokens[index]

        # Read a simple attribute, which may lack its semicolon
        if value == ":" and kind == "punct":
            index += 1
            parts = []
            while index < count and tokens[index][0] in ("word", "string"):
                if parts and starts[index]:
                    break
                parts.append(tokens[index][1])
                index += 1
            if index < count and tokens[index] == ("punct", ";"):
                index += 1
            stack[-1].attributes[name] = " ".join(parts)
            continue

        # Read a group or a complex attribute
        if value != "(" or kind != "punct":
            fail(f"expected ':' or '(' after '{name}'")
        index += 1
        args = []
        while index < count and tokens[index] != ("punct", ")"):
            if tokens[index][0] in ("word", "string"):
                args.append(tokens[index][1])
            index += 1
        index += 1
        if index < count and tokens[index] == ("punct", "{"):
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            if index < count and tokens[index] == ("punct", ";"):
                index += 1
            stack[-1].attributes.setdefault(name, args)
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced groups at end of file")
    return root


# Liberty function expressions

FUNCTION_TOKEN = re.compile(
    r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def parse_function(text, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise InputError(f"{where}: cannot read function '{text}'")
        position = match.end()
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def primary():
        nonlocal index
        kind, value = peek()
        if value == "!":
            index += 1
            node = ("not", primary())
        elif value == "(":
            index += 1
            node = disjunction()
            if peek()[1] != ")":
                raise InputError(f"{where}: missing ')' in '{text}'")
            index += 1
        elif kind == "name":
            index += 1
            node = ("pin", value)
        elif kind == "const":
            index += 1
            node = ("const", int(value))
        else:
            raise InputError(f"{where}: cannot read function '{text}'")
        while peek()[1] == "'":
            index += 1
            node = ("not", node)
        return node

    def exclusive():
        nonlocal index
        node = primary()
        while peek()[1] == "^":
            index += 1
            node = ("xor", [node, primary()])
        return node

    def conjunction():
        nonlocal index
        terms = [exclusive()]
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                index += 1
                terms.append(exclusive())
            elif kind in ("name", "const") or value in ("!", "("):
                terms.append(exclusive())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        nonlocal index
        terms = [conjunction()]
        while peek()[1] in ("+", "|"):
            index += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if index != len(tokens):
        raise InputError(f"{where}: trailing text in function '{text}'")
    return tree


def function_pins(tree, found):
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] == "not":
        function_pins(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            function_pins(term, found)
    return found


# Cell models

class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = "combinational"
        self.direction = {}
        self.buses = {}
        self.functions = {}
        self.state = {}
        self.clock_pins = set()
        self.sequential = None
        self.problem = None

    def inputs(self):
        return sorted(pin for pin, direction in self.direction.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.direction.items() if direction == "output")


def bus_bits(name, group, types, where):
    type_name = group.attributes.get("bus_type")
    bus_type = types.get(type_name)
    if bus_type is None:
        raise InputError(f"{where}: bus {name} has unknown bus_type {type_name}")
    first = int(bus_type.attributes["bit_from"])
    last = int(bus_type.attributes["bit_to"])
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def load_cells(path, black_box, models):
    root = parse_liberty(path)
    for library in root.children("library"):
        types = {group.args[0]: group for group in library.children("type") if group.args}
        for cell in library.children("cell"):
            if not cell.args:
                continue
            model = CellModel(cell.args[0])
            where = f"{path}: cell {model.name}"
            for pin_group in cell.children("pin"):
                for pin in pin_group.args:
                    model.direction[pin] = pin_group.attributes.get("direction", "")
                    if "function" in pin_group.attributes:
                        model.functions[pin] = parse_function(pin_group.attributes["function"], where)
                    if "three_state" in pin_group.attributes:
                        model.problem = "three-state output"
            for bus in cell.children("bus"):
                for name in bus.args:
                    bits = bus_bits(name, bus, types, where)
                    model.buses[name] = bits
                    for bit in bits:
                        model.direction[bit] = bus.attributes.get("direction", "")
            if cell.children("bundle") or cell.children("ff_bank") or cell.children("latch_bank"):
                model.problem = "bundle or bank groups"
            for pin, direction in model.direction.items():
                if direction not in ("input", "output", "internal"):
                    model.problem = f"pin {pin} has direction '{direction}'"
            outputs = model.outputs()
            sequential = cell.children("ff") + cell.children("latch")
            if black_box:
                model.kind = "macro"
            elif sequential:
                model.kind = "register"
                if len(sequential) > 1:
                    model.problem = "more than one state group"
                model.sequential = sorted((group.kind, sorted(group.attributes.items()))
                                          for group in sequential)
                for group in sequential:
                    for polarity, variable in enumerate(group.args[:2]):
                        model.state[variable] = polarity
                    clock = group.attributes.get("clocked_on") or group.attributes.get("enable")
                    if clock:
                        function_pins(parse_function(clock, where), model.clock_pins)
                    if group.attributes.get("clear") and group.attributes.get("preset"):
                        model.problem = "both clear and preset"
                for pin in outputs:
                    if pin not in model.functions:
                        model.problem = f"output {pin} has no function"
                    elif not function_pins(model.functions[pin], set()) <= set(model.state):
                        model.problem = f"output {pin} is not a function of the state"
            elif "clock_gating_integrated_cell" in cell.attributes:
                model.kind = "clock_gate"
                for pin_group in cell.children("pin"):
                    if pin_group.attributes.get("clock_gate_clock_pin", "").strip('"') == "true":
                        model.clock_pins.update(pin_group.args)
            elif cell.children("statetable"):
                model.problem = "state table without a clock gate attribute"
            else:
                for pin in outputs:
                    if pin not in model.functions:
                        model.problem = f"output {pin} has no function"
                    elif not function_pins(model.functions[pin], set()) <= set(model.inputs()):
                        model.problem = f"output {pin} depends on a pin that is not an input"
                if outputs and not model.inputs():
                    model.kind = "tie"
            models.setdefault(model.name, model)


def load_libraries(functional, black_box, masters):
    models = {}
    for path in functional:
        load_cells(path, False, models)
    for pattern in black_box:
        for path in sorted(glob.glob(pattern)):
            stem = os.path.basename(path)
            if any(stem.startswith(master + "_") or stem == master + ".lib" for master in masters):
                load_cells(path, True, models)
    return models


# Verilog netlist reader

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*(?!\)).*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.declared = set()
        self.instances = {}
        self.assigns = []


def constant_bits(text, where):
    if "'" not in text:
        width, digits, base = 32, text, 10
    else:
        size, rest = text.split("'", 1)
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        width = int(size) if size else 32
    if re.search(r"[xXzZ?]", digits):
        raise InputError(f"{where}: x or z constant {text}")
    value = int(digits, base)
    return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in range(width - 1, -1, -1)]


def parse_verilog(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    tokens = []
    lines = []
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment", "attribute"):
            line += value.count("\n")
            continue
        if kind == "other":
            raise InputError(f"{path}:{line}: unexpected character '{value}'")
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
        lines.append(line)
    netlist = Netlist(path)
    index = 0
    count = len(tokens)

    def where():
        return f"{path}:{lines[min(index, count - 1)]}"

    def fail(message):
        raise InputError(f"{where()}: {message}")

    def peek(offset=0):
        return tokens[index + offset][1] if index + offset < count else None

    def take(expected=None):
        nonlocal index
        if index >= count:
            fail("unexpected end of file")
        kind, value = tokens[index]
        if expected is not None and value != expected:
            fail(f"expected '{expected}', found '{value}'")
        index += 1
        return kind, value

    def identifier():
        kind, value = take()
        if kind not in ("name", "escaped"):
            fail(f"expected a name, found '{value}'")
        return value

    def number():
        kind, value = take()
        if kind != "number" or "'" in value:
            fail(f"expected a plain number, found '{value}'")
        return int(value)

    def bit_range():
        take("[")
        high = number()
        low = high
        if peek() == ":":
            take(":")
            low = number()
        take("]")
        return high, low

    def declare(name, span):
        if name in netlist.widths or name in netlist.declared:
            if netlist.widths.get(name) == span:
                return
            fail(f"'{name}' is declared twice with different ranges")
        netlist.widths[name] = span
        for bit in expand(name, span):
            if bit in netlist.declared:
                fail(f"net '{bit}' is declared twice")
            netlist.declared.add(bit)

    def expand(name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def reference(name):
        span = netlist.widths.get(name, "implicit")
        if span == "implicit":
            netlist.widths[name] = None
            netlist.declared.add(name)
            span = None
        if peek() == "[":
            high, low = bit_range()
            if span is None:
                fail(f"bit select on scalar '{name}'")
            bits = expand(name, (high, low))
            allowed = set(expand(name, span))
            if not set(bits) <= allowed:
                fail(f"select [{high}:{low}] outside '{name}'")
            return bits
        return expand(name, span)

    def expression():
        kind, value = tokens[index] if index < count else (None, None)
        if value == "{":
            take("{")
            if tokens[index][0] == "number" and peek(1) == "{":
                repeat = number()
                take("{")
                inner = []
                while True:
                    inner += expression()
                    if peek() == ",":
                        take(",")
                        continue
                    break
                take("}")
                take("}")
                return inner * repeat
            bits = []
            while True:
                bits += expression()
                if peek() == ",":
                    take(",")
                    continue
                break
            take("}")
            return bits
        if kind == "number":
            take()
            return constant_bits(value, where())
        if kind in ("name", "escaped"):
            return reference(identifier())
        fail(f"cannot read expression at '{value}'")

    # Read the module header
    while index < count and peek() != "module":
        fail(f"unexpected '{peek()}' before module")
    take("module")
    netlist.module = identifier()
    if peek() == "#":
        fail("module parameters are not supported")
    header_ports = []
    if peek() == "(":
        take("(")
        while peek() != ")":
            if peek() in ("input", "output", "inout"):
                fail("ANSI port declarations are not supported")
            header_ports.append(identifier())
            if peek() == ",":
                take(",")
        take(")")
    take(";")

    # Read declarations, assignments and instances
    while True:
        word = peek()
        if word is None:
            fail("missing endmodule")
        if word == "endmodule":
            take()
            break
        if word in DECLARATIONS:
            take()
            if word in ("supply0", "supply1", "wand", "wor", "tri"):
                fail(f"'{word}' nets are not supported")
            if peek() in ("signed", "wire", "reg"):
                take()
            span = bit_range() if peek() == "[" else None
            while True:
                name = identifier()
                declare(name, span)
                if word in ("input", "output", "inout"):
                    if word == "inout":
                        fail(f"inout port '{name}' is not supported")
                    for bit in expand(name, span):
                        netlist.ports[bit] = word
                if peek() == "=":
                    take("=")
                    target = expand(name, span)
                    netlist.assigns.append((target, expression(), where()))
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if word == "assign":
            take()
            while True:
                target = expression()
                take("=")
                netlist.assigns.append((target, expression(), where()))
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if word in ("module", "parameter", "localparam", "defparam", "always", "initial",
                    "generate", "specify", "function", "task"):
            fail(f"'{word}' is not supported in a flat netlist")

        # Read a cell instance
        master = identifier()
        if peek() == "#":
            fail(f"parameters on instance of {master} are not supported")
        while True:
            name = identifier()
            if peek() == "[":
                fail("instance arrays are not supported")
            if name in netlist.instances:
                fail(f"instance '{name}' appears twice")
            take("(")
            connections = {}
            while peek() != ")":
                if peek() != ".":
                    fail(f"positional connection on '{name}' is not supported")
                take(".")
                pin = identifier()
                take("(")
                bits = [] if peek() == ")" else expression()
                take(")")
                if pin in connections:
                    fail(f"pin {pin} of '{name}' is connected twice")
                connections[pin] = bits
                if peek() == ",":
                    take(",")
            take(")")
            netlist.instances[name] = (master, connections, where())
            if peek() == ",":
                take(",")
                continue
            take(";")
            break

    if index != count:
        fail("text after endmodule (only one module is supported)")
    for name in header_ports:
        if name not in netlist.widths:
            raise InputError(f"{path}: port '{name}' has no direction")
    return netlist


# Bound design

def state_name(instance):
    return instance.split("$", 1)[0]


class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.cells = {}
        self.drivers = {}
        self.registers = {}
        self.macros = {}
        problems = []

        def drive(net, driver, where):
            if net in ("1'b0", "1'b1"):
                problems.append(f"{where}: a constant is driven")
            elif net in self.drivers:
                problems.append(f"{where}: net '{net}' has more than one driver")
            else:
                self.drivers[net] = driver

        for bit, direction in netlist.ports.items():
            if direction == "input":
                drive(bit, ("port", bit), netlist.path)

        for name, (master, connections, where) in netlist.instances.items():
            model = models.get(master)
            if model is None:
                problems.append(f"{where}: unknown cell {master} ({name})")
                continue
            if model.problem:
                problems.append(f"{where}: cell {master} is not supported ({model.problem})")
                continue
            pins = {}
            for pin, bits in connections.items():
                if pin in model.buses:
                    names = model.buses[pin]
                elif pin in model.direction and model.direction[pin] != "internal":
                    names = [pin]
                else:
                    problems.append(f"{where}: cell {master} has no pin {pin} ({name})")
                    continue
                if not bits:
                    continue
                if len(bits) != len(names):
                    if all(bit in ("1'b0", "1'b1") for bit in bits):
                        bits = (["1'b0"] * len(names) + bits)[-len(names):]
                    else:
                        problems.append(f"{where}: pin {pin} of {name} is {len(names)} bits wide, "
                                        f"connection has {len(bits)}")
                        continue
                for pin_bit, net in zip(names, bits):
                    pins[pin_bit] = net
            self.cells[name] = (model, pins)
            for pin_bit, net in pins.items():
                if model.direction.get(pin_bit) == "output":
                    drive(net, ("cell", name, pin_bit), where)
            if model.kind in ("register", "clock_gate"):
                register = state_name(name)
                if register in self.registers:
                    problems.append(f"{where}: register name {register} is used twice")
                self.registers[register] = name
            elif model.kind == "macro":
                self.macros[name] = name

        for target, source, where in netlist.assigns:
            if len(source) < len(target):
                if not all(bit in ("1'b0", "1'b1") for bit in source):
                    problems.append(f"{where}: assignment is narrower than its target")
                    continue
                source = ["1'b0"] * (len(target) - len(source)) + source
            source = source[len(source) - len(target):]
            for net, origin in zip(target, source):
                drive(net, ("assign", origin), where)

        if problems:
            raise InputError("\n".join(problems[:40]) + (
                f"\n... {len(problems) - 40} more" if len(problems) > 40 else ""))

    def endpoints(self):
        found = {}
        for name, (model, pins) in self.cells.items():
            if model.kind in ("register", "clock_gate"):
                for pin in model.inputs():
                    found[("register", state_name(name), pin)] = pins.get(pin)
            elif model.kind == "macro":
                for pin in model.inputs():
                    found[("macro", name, pin)] = pins.get(pin)
        for bit, direction in self.netlist.ports.items():
            if direction == "output":
                found[("port", bit, "")] = bit
        return found


# And-inverter graph

class Graph:
    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.table = {}
        self.inputs = {}

    def variable(self, key):
        literal = self.inputs.get(key)
        if literal is None:
            node = len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            literal = 2 * node
            self.inputs[key] = literal
        return literal

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1 or a == b:
            return b
        if a ^ 1 == b:
            return 0
        node = self.table.get((a, b))
        if node is None:
            node = len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.table[(a, b)] = node
        return 2 * node

    def conjoin_all(self, literals):
        literals = sorted(set(literals))
        result = 1
        for literal in literals:
            result = self.conjoin(result, literal)
        return result

    def exclusive(self, a, b):
        flip = (a ^ b) & 1
        a &= ~1
        b &= ~1
        if a > b:
            a, b = b, a
        if a == b:
            return flip
        if a == 0:
            return b ^ flip
        return self.conjoin(self.conjoin(a, b ^ 1) ^ 1, self.conjoin(a ^ 1, b) ^ 1) ^ 1 ^ flip

    def evaluate(self, tree, values):
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.evaluate(tree[1], values) ^ 1
        terms = [self.evaluate(term, values) for term in tree[1]]
        if kind == "and":
            return self.conjoin_all(terms)
        if kind == "or":
            return self.conjoin_all([term ^ 1 for term in terms]) ^ 1
        result = terms[0]
        for term in terms[1:]:
            result = self.exclusive(result, term)
        return result

    def cone(self, literals):
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if node and self.left[node] >= 0:
                stack.append(self.left[node] >> 1)
                stack.append(self.right[node] >> 1)
        return sorted(seen)


def leaf_key(design, net):
    driver = design.drivers.get(net)
    if driver is None:
        return ("undriven", design.netlist.path, net)
    if driver[0] == "port":
        return ("port", net)
    if driver[0] == "cell":
        model, _ = design.cells[driver[1]]
        if model.kind == "clock_gate":
            return ("register", state_name(driver[1]), driver[2])
        if model.kind == "macro":
            return ("macro", driver[1], driver[2])
    return None


class Builder:
    def __init__(self, graph, design):
        self.graph = graph
        self.design = design
        self.literal = {}

    def net(self, net):
        if net is None:
            return self.graph.variable(("open",))
        if net in self.literal:
            return self.literal[net]
        design = self.design
        graph = self.graph
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.literal:
                stack.pop()
                continue
            if current == "1'b0" or current == "1'b1":
                self.literal[current] = int(current[-1])
                stack.pop()
                continue
            driver = design.drivers.get(current)
            key = leaf_key(design, current)
            if key is not None:
                self.literal[current] = graph.variable(key)
                stack.pop()
                continue
            if driver[0] == "assign":
                sources = [driver[1]]
            else:
                model, pins = design.cells[driver[1]]
                if model.kind == "register":
                    sources = []
                else:
                    sources = sorted(function_pins(model.functions[driver[2]], set()))
                    sources = [pins.get(pin) for pin in sources]
            pending = [source for source in sources if source is not None and source not in self.literal]
            if pending:
                if current in active:
                    raise InputError(f"{design.netlist.path}: combinational loop through net '{current}'")
                active.add(current)
                stack.extend(pending)
                continue
            active.discard(current)
            stack.pop()
            if driver[0] == "assign":
                self.literal[current] = self.literal[driver[1]]
                continue
            model, pins = design.cells[driver[1]]
            if model.kind == "register":
                state = graph.variable(("register", state_name(driver[1]), "IQ"))
                values = {variable: state ^ polarity for variable, polarity in model.state.items()}
            else:
                values = {}
                for pin in function_pins(model.functions[driver[2]], set()):
                    source = pins.get(pin)
                    values[pin] = self.net(source) if source is None else self.literal[source]
            self.literal[current] = graph.evaluate(model.functions[driver[2]], values)
        return self.literal[net]


# Simulation and proof

def simulate(graph, width, seed):
    generator = random.Random(seed)
    mask = (1 << width) - 1
    values = [0] * len(graph.left)
    left = graph.left
    right = graph.right
    for node in range(1, len(left)):
        a = left[node]
        if a < 0:
            values[node] = generator.getrandbits(width)
            continue
        b = right[node]
        x = values[a >> 1] ^ (mask if a & 1 else 0)
        y = values[b >> 1] ^ (mask if b & 1 else 0)
        values[node] = x & y
    return values, mask


def signature(values, mask, literal):
    return values[literal >> 1] ^ (mask if literal & 1 else 0)


def smt_literal(literal):
    if literal >> 1 == 0:
        return "true" if literal & 1 else "false"
    name = f"n{literal >> 1}"
    return f"(not {name})" if literal & 1 else name


def smt_cone(graph, literals, timeout):
    nodes = graph.cone(literals)
    lines = [f"(set-option :timeout {max(1, int(timeout * 1000))})"]
    lines += [f"(declare-const n{node} Bool)" for node in nodes if node]
    for node in nodes:
        if node and graph.left[node] >= 0:
            lines.append(f"(assert (= n{node} (and {smt_literal(graph.left[node])} "
                         f"{smt_literal(graph.right[node])})))")
    return nodes, lines


def run_solver(lines, folder, tag, limit):
    path = os.path.join(folder, f"{tag}.smt2")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    try:
        return subprocess.run(["z3", "-smt2", path], capture_output=True, text=True,
                              timeout=limit).stdout
    except subprocess.TimeoutExpired:
        return ""


def prove_batch(graph, pairs, timeout, folder, tag):
    nodes, lines = smt_cone(graph, [literal for pair in pairs for literal in pair], timeout)
    for number, (a, b) in enumerate(pairs):
        lines.append(f"(declare-const m{number} Bool)")
        lines.append(f"(assert (= m{number} (xor {smt_literal(a)} {smt_literal(b)})))")
        lines.append(f"(check-sat-assuming (m{number}))")
    output = run_solver(lines, folder, tag, timeout * len(pairs) + 60).splitlines()
    answers = [line.strip() for line in output if line.strip() in ("sat", "unsat", "unknown")]

    # Trust the answers only when there is exactly one per pair and no error,
    # because a solver error line would shift every answer after it.
    if len(answers) != len(pairs) or any(line.startswith("(error") for line in output):
        return ["undecided"] * len(pairs)
    return [{"unsat": "equal", "sat": "different"}.get(answer, "undecided") for answer in answers]


def confirm_difference(graph, pair, timeout, folder, tag):
    a, b = pair
    nodes, lines = smt_cone(graph, [a, b], timeout)
    inputs = [node for node in nodes if node and graph.left[node] < 0]
    lines.append(f"(assert (xor {smt_literal(a)} {smt_literal(b)}))")
    lines.append("(check-sat)")
    if inputs:
        lines.append("(get-value (" + " ".join(f"n{node}" for node in inputs) + "))")
    output = run_solver(lines, folder, tag, timeout + 60)
    if not output.startswith("sat"):
        return False

    # Replay the solver's assignment on the graph, so that a difference is only
    # reported when the counterexample holds on the netlists themselves.
    value = {0: False}
    for node, answer in re.findall(r"\(n(\d+) (true|false)\)", output):
        value[int(node)] = answer == "true"
    for node in nodes:
        if node and graph.left[node] >= 0:
            left, right = graph.left[node], graph.right[node]
            value[node] = ((value[left >> 1] ^ bool(left & 1))
                           and (value[right >> 1] ^ bool(right & 1)))
        value.setdefault(node, False)
    return (value[a >> 1] ^ bool(a & 1)) != (value[b >> 1] ^ bool(b & 1))


def prove_all(graph, pairs, timeout, jobs, folder):
    batches = [pairs[start:start + 40] for start in range(0, len(pairs), 40)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(prove_batch, graph, batch, timeout, folder, f"batch_{number}")
                   for number, batch in enumerate(batches)]
        results = [result for future in futures for result in future.result()]
        different = [number for number, result in enumerate(results) if result == "different"]
        futures = {number: pool.submit(confirm_difference, graph, pairs[number], timeout, folder,
                                       f"confirm_{number}") for number in different}
        for number, future in futures.items():
            if not future.result():
                results[number] = "undecided"
    return results


# Comparison

def endpoint_text(key):
    kind, name, pin = key
    return name if kind == "port" else f"{name}/{pin}"


def behaviour(model):
    if model.kind != "register":
        return (model.kind, model.name if model.kind == "macro" else None)
    return (model.kind, tuple(model.inputs()), tuple(sorted(model.clock_pins)),
            tuple(sorted((pin, repr(tree)) for pin, tree in model.functions.items())),
            tuple(sorted(model.state.items())), repr(model.sequential))


def compare(old, new, args, folder):
    graph = Graph()
    old_builder = Builder(graph, old)
    new_builder = Builder(graph, new)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    old_literal = {key: old_builder.net(net) for key, net in sorted(old_endpoints.items(), key=str)}
    new_literal = {key: new_builder.net(net) for key, net in sorted(new_endpoints.items(), key=str)}
    log(f"graph: {len(graph.left) - len(graph.inputs) - 1} and nodes, {len(graph.inputs)} leaves, "
        f"{len(old_literal)} old and {len(new_literal)} new endpoints")
    floating = sorted(key[2] for key in graph.inputs if key[0] == "undriven")
    if floating or ("open",) in graph.inputs:
        log(f"warning: {len(floating)} undriven nets and "
            f"{'some' if ('open',) in graph.inputs else 'no'} open input pins in the cones")

    # Settle endpoints by structure, then by simulation
    common = sorted(set(old_literal) & set(new_literal), key=str)
    verdict = {}
    for key in common:
        if old_literal[key] == new_literal[key]:
            verdict[key] = "equal"
    values, mask = simulate(graph, args.patterns, 1)
    open_keys = []
    for key in common:
        if key in verdict:
            continue
        if signature(values, mask, old_literal[key]) != signature(values, mask, new_literal[key]):
            verdict[key] = "different"
        else:
            open_keys.append(key)
    counts = {
        "endpoints_old": len(old_literal),
        "endpoints_new": len(new_literal),
        "endpoints_compared": len(common),
        "equal_by_structure": sum(1 for value in verdict.values() if value == "equal"),
        "different_by_simulation": sum(1 for value in verdict.values() if value == "different"),
    }
    log(f"compare: {len(common)} endpoints in both, {counts['equal_by_structure']} equal by "
        f"structure, {counts['different_by_simulation']} different by simulation, "
        f"{len(open_keys)} left for SAT")

    # Prove the rest with the solver
    start = time.time()
    results = prove_all(graph, [(old_literal[key], new_literal[key]) for key in open_keys],
                        args.timeout, args.jobs, folder)
    for key, result in zip(open_keys, results):
        verdict[key] = result
    counts["equal_by_sat"] = results.count("equal")
    counts["different_by_sat"] = results.count("different")
    counts["undecided"] = results.count("undecided")
    log(f"sat: {counts['equal_by_sat']} equal, {counts['different_by_sat']} different, "
        f"{counts['undecided']} undecided ({time.time() - start:.1f} s)")

    # A register or macro whose cell behaves differently changes on every input
    # pin, even where the functions feeding them are equal.
    swapped = []
    for kind, names in (("register", old.registers), ("macro", old.macros)):
        for name in sorted(names):
            other = (new.registers if kind == "register" else new.macros).get(name)
            if other is None:
                continue
            old_model = old.cells[names[name]][0]
            new_model = new.cells[other][0]
            if behaviour(old_model) != behaviour(new_model):
                swapped.append(name)
                for key in common:
                    if key[0] == kind and key[1] == name and verdict[key] == "equal":
                        verdict[key] = "cell"
    counts["cells_swapped"] = len(swapped)
    nets = (old_builder.literal, new_builder.literal)
    return graph, old_literal, new_literal, verdict, values, mask, counts, nets, swapped


# Patch cones

def extract_cones(design, nets, cuts=None):
    cells = set()
    leaves = {}
    assigns = {}
    seen = set()
    stack = [net for net in nets if net is not None]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if cuts and net in cuts:
            leaves[net] = dict(cuts[net])
            continue
        if net in ("1'b0", "1'b1"):
            leaves[net] = {"kind": "const", "name": net, "value": int(net[-1])}
            continue
        driver = design.drivers.get(net)
        if driver is None:
            leaves[net] = {"kind": "undriven", "name": net}
            continue
        if driver[0] == "port":
            leaves[net] = {"kind": "port", "name": net}
            continue
        if driver[0] == "assign":
            assigns[net] = driver[1]
            stack.append(driver[1])
            continue
        model, pins = design.cells[driver[1]]
        if model.kind in ("register", "clock_gate"):
            leaves[net] = {"kind": "register", "name": state_name(driver[1]), "pin": driver[2]}
        elif model.kind == "macro":
            leaves[net] = {"kind": "macro", "name": driver[1], "pin": driver[2]}
        elif model.kind == "tie":
            leaves[net] = {"kind": "const", "name": driver[1],
                           "value": model.functions[driver[2]][1]}
        else:
            cells.add(driver[1])
            for pin in model.inputs():
                if pins.get(pin) is not None:
                    stack.append(pins[pin])
    cell_list = []
    for name in sorted(cells):
        model, pins = design.cells[name]
        cell_list.append({"name": name, "master": model.name, "pins": dict(sorted(pins.items()))})
    return cell_list, dict(sorted(leaves.items())), dict(sorted(assigns.items()))


# Reuse of routed logic

def master_family(master):
    return re.sub(r"_\d+$", "", master)


def drop_physical_cells(netlist, models):
    for name, (master, connections, _) in list(netlist.instances.items()):
        if master not in models and not any(connections.values()):
            del netlist.instances[name]


def input_loads(design):
    loads = {}
    for model, pins in design.cells.values():
        for pin, net in pins.items():
            if model.direction.get(pin) == "input":
                loads[net] = loads.get(net, 0) + 1
    return loads


def live_cells(design, endpoints, rewired):
    live = set()
    seen = set()
    stack = [net for key, net in endpoints.items() if key not in rewired and net is not None]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        if driver[0] == "assign":
            stack.append(driver[1])
            continue
        model, pins = design.cells[driver[1]]
        if model.kind != "combinational":
            continue
        live.add(driver[1])
        stack.extend(pins[pin] for pin in model.inputs() if pins.get(pin) is not None)
    return live


def repeats_earlier_net(design, net_literal, net):
    current = net
    for _ in range(64):
        driver = design.drivers.get(current)
        if driver is None or driver[0] == "port":
            return False
        if driver[0] == "assign":
            current = driver[1]
        else:
            model, pins = design.cells[driver[1]]
            if model.kind != "combinational":
                return False
            sources = function_pins(model.functions[driver[2]], set())
            if len(sources) != 1:
                return False
            current = pins.get(sources.pop())
        if current not in net_literal:
            return False
        if net_literal[current] == net_literal[net]:
            return True
    return False


def reusable_nets(graph, old, net_literal, routed, live, routed_live):
    builder = Builder(graph, routed)
    loads = input_loads(routed)
    found = {}
    routed_literal = {}
    skipped = {"dead": 0, "repeater": 0, "not_routed": 0, "routed_dead": 0}
    for name in sorted(old.cells):
        model, pins = old.cells[name]
        if model.kind != "combinational":
            continue
        for pin in model.outputs():
            net = pins.get(pin)
            if net is None:
                continue
            if name not in live or net not in net_literal:
                skipped["dead"] += 1
                continue
            literal = net_literal[net]
            if literal >> 1 == 0 or graph.left[literal >> 1] < 0:
                continue
            if repeats_earlier_net(old, net_literal, net):
                skipped["repeater"] += 1
                continue
            routed_model, routed_pins = routed.cells.get(name, (None, {}))
            routed_net = routed_pins.get(pin)
            if (routed_net is None or routed_net in ("1'b0", "1'b1")
                    or master_family(routed_model.name) != master_family(model.name)):
                skipped["not_routed"] += 1
                continue
            if name not in routed_live:
                skipped["routed_dead"] += 1
                continue
            found[net] = {"instance": name, "pin": pin, "literal": literal,
                          "rank": (loads.get(routed_net, 0), name, pin)}
            routed_literal[net] = builder.net(routed_net)
    return found, routed_literal, skipped


def keep_routed_function(graph, candidates, routed_literal, args, folder):
    """Drop the candidates whose pin carries another function in the routed netlist."""
    values, mask = simulate(graph, args.patterns, 1)
    pending = []
    changed = 0
    for net in sorted(candidates):
        literal = candidates[net]["literal"]
        if routed_literal[net] == literal:
            continue
        if signature(values, mask, routed_literal[net]) != signature(values, mask, literal):
            del candidates[net]
            changed += 1
        else:
            pending.append(net)
    results = prove_pairs(graph, [(candidates[net]["literal"], routed_literal[net]) for net in pending],
                          args, folder, "routed") if pending else []
    for net, result in zip(pending, results):
        if result != "equal":
            del candidates[net]
            changed += 1
    return values, mask, changed, len(pending)


class Supports:
    def __init__(self, graph):
        self.graph = graph
        self.memo = {}

    def of(self, literal):
        graph = self.graph
        stack = [literal >> 1]
        while stack:
            node = stack[-1]
            if node in self.memo:
                stack.pop()
                continue
            if node == 0 or graph.left[node] < 0:
                self.memo[node] = frozenset([node] if node else [])
                stack.pop()
                continue
            children = [graph.left[node] >> 1, graph.right[node] >> 1]
            pending = [child for child in children if child not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[node] = self.memo[children[0]] | self.memo[children[1]]
            stack.pop()
        return self.memo[literal >> 1]


def foreign_leaves(graph, new, swapped):
    found = set()
    for key, literal in graph.inputs.items():
        kind = key[0]
        if kind == "register":
            foreign = key[1] not in new.registers or key[1] in swapped
        elif kind == "macro":
            foreign = key[1] not in new.macros or key[1] in swapped
        elif kind == "port":
            foreign = new.netlist.ports.get(key[1]) != "input"
        else:
            foreign = True
        if foreign:
            found.add(literal >> 1)
    return found


def prove_pairs(graph, pairs, args, folder, tag):
    batches = [pairs[start:start + 40] for start in range(0, len(pairs), 40)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prove_batch, graph, batch, args.timeout, folder, f"{tag}_{number}")
                   for number, batch in enumerate(batches)]
        return [result for future in futures for result in future.result()]


def match_nets(graph, nets, net_literal, candidates, values, mask, foreign, args, folder):
    supports = Supports(graph)
    by_literal = {}
    for net in sorted(candidates):
        literal = candidates[net]["literal"]
        if literal in by_literal and candidates[by_literal[literal]]["rank"] <= candidates[net]["rank"]:
            continue
        if supports.of(literal) & foreign:
            continue
        by_literal[literal] = net
    by_signature = {}
    for literal in sorted(by_literal):
        by_signature.setdefault(signature(values, mask, literal), []).append(literal)

    # Take exact graph matches first, then queue the nearest candidates by simulation
    matches = {}
    pairs = []
    owners = []
    for net in nets:
        literal = net_literal.get(net)
        if literal is None or literal >> 1 == 0 or graph.left[literal >> 1] < 0:
            continue
        if literal in by_literal:
            matches[net] = (by_literal[literal], False, "structure")
            continue
        polarities = [False] if literal ^ 1 in by_literal else [False, True]
        if literal ^ 1 in by_literal:
            matches[net] = (by_literal[literal ^ 1], True, "structure")
        for inverted in polarities:
            target = literal ^ inverted
            bucket = by_signature.get(signature(values, mask, target), [])
            if len(bucket) > 4:
                support = supports.of(target)
                bucket = sorted(bucket, key=lambda other: (len(supports.of(other) ^ support),
                                                           candidates[by_literal[other]]["rank"]))
            for other in bucket[:4]:
                pairs.append((target, other))
                owners.append((net, inverted, by_literal[other]))

    # Prove the queued pairs and keep the best proven match per net
    results = prove_pairs(graph, pairs, args, folder, "reuse") if pairs else []
    for (net, inverted, other), result in zip(owners, results):
        if result != "equal":
            continue
        current = matches.get(net)
        better = (current is None or (current[1] and not inverted)
                  or (current[1] == inverted and current[2] == "sat"
                      and candidates[other]["rank"] < candidates[current[0]]["rank"]))
        if better:
            matches[net] = (other, inverted, "sat")
    return matches, len(pairs)


def cone_order(design, nets, cuts):
    order = []
    seen = set()
    queue = collections.deque(net for net in nets if net is not None)
    while queue:
        net = queue.popleft()
        if net in seen or net in cuts:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        order.append(net)
        if driver[0] == "assign":
            queue.append(driver[1])
            continue
        model, pins = design.cells[driver[1]]
        if model.kind == "combinational":
            queue.extend(pins[pin] for pin in model.inputs() if pins.get(pin) is not None)
    return order


def cell_leaf(candidate, inverted):
    leaf = {"kind": "cell", "name": candidate["instance"], "pin": candidate["pin"]}
    if inverted:
        leaf["inverted"] = True
    return leaf


def logic_cells(design, cells):
    count = 0
    for cell in cells:
        model = design.cells[cell["name"]][0]
        if not all(model.functions.get(pin, ("",))[0] == "pin" for pin in model.outputs()):
            count += 1
    return count


def choose_cuts(new, targets, matches, candidates):
    cuts = {net: cell_leaf(candidates[other], False)
            for net, (other, inverted, _) in matches.items() if not inverted}
    cost = logic_cells(new, extract_cones(new, targets, cuts)[0])

    # Cut at an inverted match only where it saves more than the inverter it
    # needs. Buffers are not counted, because the edit step drops them.
    for net in cone_order(new, targets, cuts):
        if net not in matches or not matches[net][1]:
            continue
        trial = dict(cuts)
        trial[net] = cell_leaf(candidates[matches[net][0]], True)
        trial_cost = logic_cells(new, extract_cones(new, targets, trial)[0])
        if trial_cost + 1 < cost:
            cuts, cost = trial, trial_cost
    return cuts


def find_reuse(graph, old, new, nets, verdict, values, mask, swapped, routed, targets, args, folder):
    start = time.time()
    old_net_literal, new_net_literal = nets
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    rewired = {key for key in old_endpoints
               if key not in new_endpoints or verdict.get(key, "equal") != "equal"}
    live = live_cells(old, old_endpoints, rewired)
    routed_live = live_cells(routed, routed.endpoints(), rewired)
    candidates, routed_literal, skipped = reusable_nets(graph, old, old_net_literal, routed, live,
                                                        routed_live)

    # Keep only pins whose routed function is still the old one, because the
    # router's repair can move loads between the two nets of an inverter pair.
    values, mask, changed, proofs = keep_routed_function(graph, candidates, routed_literal, args, folder)
    log(f"reuse: {len(candidates)} old nets can be reused, {skipped['dead']} cell outputs dead "
        f"after the ECO, {skipped['repeater']} buffers or inverter pairs, {skipped['not_routed']} "
        f"missing from the routed netlist, {skipped['routed_dead']} dead there and {changed} with "
        f"another function there ({proofs} SAT checks)")

    # Match every net of the full cones
    cells, _, assigns = extract_cones(new, targets)
    cone_nets = set(assigns)
    for cell in cells:
        model = new.cells[cell["name"]][0]
        cone_nets.update(cell["pins"][pin] for pin in model.outputs() if pin in cell["pins"])
    foreign = foreign_leaves(graph, new, set(swapped))
    matches, proofs = match_nets(graph, sorted(cone_nets), new_net_literal, candidates, values,
                                 mask, foreign, args, folder)
    by_structure = sum(1 for match in matches.values() if match[2] == "structure")
    log(f"reuse: {len(matches)} of {len(cone_nets)} cone nets match an old net, {by_structure} by "
        f"structure, {len(matches) - by_structure} by SAT of {proofs} pairs "
        f"({time.time() - start:.1f} s)")
    return choose_cuts(new, targets, matches, candidates), len(cells)


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def find_same_as(graph, new, new_literal, verdict, values, mask, register, pin, args, folder, tag):
    """Return an unchanged register whose pin has the same function in the new netlist."""
    literal = new_literal[("register", register, pin)]
    net = new.cells[new.registers[register]][1].get(pin)
    equal = []
    similar = []
    for key, other in new_literal.items():
        if key[0] != "register" or key[2] != pin or key[1] == register or verdict.get(key) != "equal":
            continue
        rank = (new.cells[new.registers[key[1]]][1].get(pin) != net,
                -common_prefix(key[1], register), key[1])
        if other == literal:
            equal.append(rank)
        elif signature(values, mask, other) == signature(values, mask, literal):
            similar.append(rank)
    if equal:
        return min(equal)[2]
    for number, rank in enumerate(sorted(similar)[:8]):
        other = new_literal[("register", rank[2], pin)]
        if prove_batch(graph, [(literal, other)], args.timeout, folder, f"{tag}_{number}")[0] == "equal":
            return rank[2]
    return None


def endpoint_entry(kind, name, pin, net, status, old, new):
    entry = {"kind": kind, "pin": pin, "net": net, "status": status}
    if kind == "register":
        entry["register"] = name
        entry["new_instance"] = new.registers.get(name)
        entry["old_instance"] = old.registers.get(name)
    elif kind == "macro":
        entry["instance"] = name
        entry["new_instance"] = name if name in new.macros else None
        entry["old_instance"] = name if name in old.macros else None
    else:
        entry["port"] = name
        entry["pin"] = None
        entry["new_instance"] = None
        entry["old_instance"] = None
    return entry


def build_patch(old, new, graph, old_literal, new_literal, verdict, values, mask, counts, nets, swapped,
                routed, args, folder):
    new_endpoints = new.endpoints()
    old_endpoints = old.endpoints()
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))

    # Collect changed endpoints of existing cells
    endpoints = []
    targets = []
    changed_registers = {}
    for key in sorted(new_endpoints, key=str):
        kind, name, pin = key
        if kind == "register" and name in added:
            continue
        result = verdict.get(key, "added")
        if result == "equal":
            continue
        entry = endpoint_entry(kind, name, pin, new_endpoints[key],
                               "added" if result == "added" else "changed", old, new)
        entry["undecided"] = result == "undecided"
        entry["reason"] = {"different": "function", "undecided": "function", "added": "new pin",
                           "cell": "cell"}[result]
        endpoints.append(entry)
        targets.append(new_endpoints[key])
        if kind == "register":
            changed_registers.setdefault(name, []).append(pin)

    # Add new registers, sharing pins with existing ones where possible
    added_list = []
    for register in added:
        instance = new.registers[register]
        model, pins = new.cells[instance]
        same_as = {}
        for pin in model.inputs():
            if pin != "D":
                same_as[pin] = find_same_as(graph, new, new_literal, verdict, values, mask,
                                            register, pin, args, folder, f"same_{len(added_list)}_{pin}")
            if same_as.get(pin) is None:
                entry = endpoint_entry("register", register, pin, pins.get(pin), "added", old, new)
                entry["undecided"] = False
                entry["reason"] = "new register"
                endpoints.append(entry)
                targets.append(pins.get(pin))
        added_list.append({"register": register, "instance": instance, "master": model.name,
                           "pins": dict(sorted(pins.items())), "same_as": same_as})

    removed_list = []
    for register in removed:
        instance = old.registers[register]
        model, pins = old.cells[instance]
        removed_list.append({"register": register, "instance": instance, "master": model.name,
                             "pins": dict(sorted(pins.items()))})

    changed_list = []
    for register in sorted(changed_registers):
        old_model = old.cells[old.registers[register]][0]
        new_model = new.cells[new.registers[register]][0]
        changed_list.append({"register": register, "old_instance": old.registers[register],
                             "new_instance": new.registers[register], "old_master": old_model.name,
                             "new_master": new_model.name, "pins": sorted(changed_registers[register])})

    # Extract the cones from the new netlist
    removed_endpoints = sorted(endpoint_text(key) for key in set(old_endpoints) - set(new_endpoints)
                               if not (key[0] == "register" and key[1] in removed))
    cuts = None
    if routed is not None:
        cuts, full_cells = find_reuse(graph, old, new, nets, verdict, values, mask, swapped, routed,
                                      targets, args, folder)
    cells, leaves, assigns = extract_cones(new, targets, cuts)
    endpoints.sort(key=lambda entry: (entry["kind"], entry.get("register") or entry.get("instance")
                                      or entry.get("port"), entry["pin"] or ""))
    undecided = [entry for entry in endpoints if entry["undecided"]]
    counts.update({
        "registers_added": len(added_list),
        "registers_removed": len(removed_list),
        "registers_changed": len(changed_list),
        "macro_pins_changed": sum(1 for entry in endpoints if entry["kind"] == "macro"),
        "outputs_changed": sum(1 for entry in endpoints if entry["kind"] == "port"),
        "endpoints_removed": len(removed_endpoints),
        "endpoints_in_patch": len(endpoints),
        "cone_cells": len(cells),
        "cone_leaves": len(leaves),
    })
    if routed is not None:
        reused = [leaf for leaf in leaves.values() if leaf["kind"] == "cell"]
        inverted = sum(1 for leaf in reused if leaf.get("inverted"))
        counts.update({
            "cone_cells_without_reuse": full_cells,
            "cone_cells_saved": full_cells - len(cells) - inverted,
            "reused_nets": len(reused),
            "reused_inverted": inverted,
        })
    patch = {
        "old": os.path.abspath(old.netlist.path),
        "new": os.path.abspath(new.netlist.path),
        "module": new.netlist.module,
        "summary": dict(sorted(counts.items())),
        "endpoints": endpoints,
        "cells": cells,
        "leaves": leaves,
        "assigns": assigns,
        "added_registers": added_list,
        "removed_registers": removed_list,
        "changed_registers": changed_list,
        "removed_endpoints": removed_endpoints,
    }
    return patch, len(undecided)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(
        description="Find the endpoints whose function changed between two synthesized netlists "
                    "and write the new netlist's fan-in cones of them.")
    parser.add_argument("old", help="netlist the routed database was built from")
    parser.add_argument("new", help="netlist synthesized after the RTL change")
    parser.add_argument("-o", "--output", required=True, help="patch file (JSON)")
    parser.add_argument("--liberty", action="append", help="standard cell Liberty (repeatable)")
    parser.add_argument("--macro-liberty", action="append",
                        help="macro Liberty, read as black boxes; glob allowed (repeatable)")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1),
                        help="parallel solver runs")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds per SAT call")
    parser.add_argument("--patterns", type=int, default=4096, help="random simulation patterns")
    parser.add_argument("--work", help="keep the solver files in this folder")
    parser.add_argument("--routed", help="netlist of the routed database, whose logic the cones reuse")
    args = parser.parse_args()
    if not args.liberty:
        args.liberty = [f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    if not args.macro_liberty:
        args.macro_liberty = [f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/"
                              "RM_IHPSG13_*_slow_1p08V_125C.lib"]
    start = time.time()
    if shutil.which("z3") is None:
        print("error: the SAT solver z3 is not on PATH", file=sys.stderr)
        return 2

    # Read and bind both netlists
    try:
        old_netlist = parse_verilog(args.old)
        new_netlist = parse_verilog(args.new)
        routed_netlist = parse_verilog(args.routed) if args.routed else None
        masters = {master for netlist in (old_netlist, new_netlist, routed_netlist) if netlist
                   for master, _, _ in netlist.instances.values()}
        models = load_libraries(args.liberty, args.macro_liberty, masters)
        old = Design(old_netlist, models)
        new = Design(new_netlist, models)
        routed = None
        if routed_netlist:
            drop_physical_cells(routed_netlist, models)
            routed = Design(routed_netlist, models)
    except (InputError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    log(f"read: {len(old.cells)} old and {len(new.cells)} new instances, "
        f"{len(old.registers)} old and {len(new.registers)} new registers"
        + (f", {len(routed.cells)} routed instances" if routed else "")
        + f" ({time.time() - start:.1f} s)")

    # Compare and write the patch
    if args.work:
        os.makedirs(args.work, exist_ok=True)
        folder = args.work
        scratch = None
    else:
        scratch = tempfile.TemporaryDirectory(prefix="find_patch_")
        folder = scratch.name
    try:
        graph, old_literal, new_literal, verdict, values, mask, counts, nets, swapped = compare(
            old, new, args, folder)
        patch, undecided = build_patch(old, new, graph, old_literal, new_literal, verdict, values,
                                       mask, counts, nets, swapped, routed, args, folder)
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    finally:
        if scratch:
            scratch.cleanup()
    with open(args.output, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
        handle.write("\n")

    # Report
    for register in patch["added_registers"]:
        same = ", ".join(f"{pin} as {other}" for pin, other in sorted(register["same_as"].items())
                         if other)
        log(f"added register: {register['register']} ({register['master']}"
            f"{'; ' + same if same else ''})")
    for register in patch["removed_registers"]:
        log(f"removed register: {register['register']}")
    for entry in patch["endpoints"]:
        name = entry.get("register") or entry.get("instance") or entry.get("port")
        pin = f"/{entry['pin']}" if entry["pin"] else ""
        flag = " UNDECIDED" if entry["undecided"] else ""
        log(f"endpoint: {entry['kind']} {name}{pin} {entry['status']} ({entry['reason']}){flag}")
    for text in patch["removed_endpoints"]:
        log(f"removed endpoint: {text}")
    for net, leaf in patch["leaves"].items():
        if leaf["kind"] == "cell":
            flag = " inverted" if leaf.get("inverted") else ""
            log(f"reused: {net} as {leaf['name']}/{leaf['pin']}{flag}")
    log("summary: " + ", ".join(f"{key} {value}" for key, value in patch["summary"].items()))
    log(f"wrote {args.output} ({time.time() - start:.1f} s)")
    if undecided:
        print(f"error: {undecided} endpoints undecided, reported as changed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
