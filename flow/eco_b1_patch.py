#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import hashlib
import itertools
import json
import os
import re
import sys
import time

EXIT_ERROR = 1
EXIT_NO_DIFFERENCE = 2
EXIT_NO_PATCH = 3
EXIT_NOT_VERIFIED = 4

SPARE_CLUSTER = {"NAND2": 1, "NOR2": 1, "INV": 2, "AOI21": 1, "OAI21": 1, "AOI22": 1, "XOR2": 1, "BUF": 1}
SPARE_MASTERS = {
    "NAND2": "NAND2xp5", "NOR2": "NOR2xp33", "INV": "INVx1", "AOI21": "AOI21xp5",
    "OAI21": "OAI21xp5", "AOI22": "AOI22x1", "XOR2": "XOR2xp5", "BUF": "BUFx2", "FLOP": "SDFHx2",
}
SPARE_REFERENCE = {
    "NAND2": lambda p: not (p["A"] and p["B"]),
    "NOR2": lambda p: not (p["A"] or p["B"]),
    "INV": lambda p: not p["A"],
    "BUF": lambda p: bool(p["A"]),
    "AOI21": lambda p: not ((p["A1"] and p["A2"]) or p["B"]),
    "OAI21": lambda p: not ((p["A1"] or p["A2"]) and p["B"]),
    "AOI22": lambda p: not ((p["A1"] and p["A2"]) or (p["B1"] and p["B2"])),
    "XOR2": lambda p: bool(p["A"]) != bool(p["B"]),
}
SCAN_PORTS = ("scan_en", "scan_in", "scan_out")
MIN_ONES = 8


class PatchError(Exception):
    def __init__(self, message, status=EXIT_ERROR):
        super().__init__(message)
        self.status = status


# LIBERTY

LIB_TOKEN = re.compile(
    r'(?m)^[ \t]*(?:(cell|pin|bus|ff|latch|type|statetable|memory)\s*\(([^)]*)\)'
    r'|(direction|function|next_state|clocked_on|state_function|clock_gating_integrated_cell'
    r'|clock_gate_enable_pin|clock_gate_clock_pin|clock_gate_out_pin|clock_gate_test_pin'
    r'|bus_type|bit_from|bit_to|enable|data_in|clock)\s*:\s*("[^"]*"|[^;\n]*))')


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    bus_types = {}
    cell = pin = group = type_name = None
    for match in LIB_TOKEN.finditer(text):
        keyword, argument, attribute, value = match.groups()
        if keyword:
            argument = argument.strip().strip('"')
            if keyword == "cell":
                cell = {"pins": {}, "functions": {}, "buses": {}, "ff": None, "latch": None,
                        "icg": None, "enable_pins": [], "test_pins": [], "macro": False}
                cells[argument] = cell
                pin = group = type_name = None
            elif keyword == "type":
                type_name = argument
                bus_types[type_name] = {}
            elif cell is None:
                continue
            elif keyword in ("pin", "bus"):
                pin = argument
                group = keyword
                cell["pins"].setdefault(pin, None)
                if keyword == "bus":
                    cell["buses"][pin] = None
            elif keyword in ("ff", "latch"):
                names = [name.strip().strip('"') for name in argument.split(",")]
                cell[keyword] = {"state": names[0], "state_inverse": names[1] if len(names) > 1 else ""}
                group = keyword
            elif keyword == "statetable":
                group = "statetable"
            elif keyword == "memory":
                cell["macro"] = True
            continue
        value = value.strip().strip('"').strip()
        if cell is None:
            if type_name and attribute in ("bit_from", "bit_to"):
                bus_types[type_name][attribute] = int(value)
            continue
        if attribute == "clock_gating_integrated_cell":
            cell["icg"] = value
        elif group in ("ff", "latch") and attribute in ("next_state", "clocked_on", "enable", "data_in"):
            cell[group][attribute] = value
        elif group in ("pin", "bus") and pin is not None:
            if attribute == "direction":
                cell["pins"][pin] = value
            elif attribute == "function":
                cell["functions"][pin] = value
            elif attribute == "state_function":
                cell["functions"].setdefault(pin, None)
            elif attribute == "bus_type":
                cell["buses"][pin] = value
            elif attribute == "clock" and value == "true":
                cell.setdefault("clock_pins", []).append(pin)
            elif attribute == "clock_gate_enable_pin" and value == "true":
                cell["enable_pins"].append(pin)
            elif attribute == "clock_gate_test_pin" and value == "true":
                cell["test_pins"].append(pin)
            elif attribute == "clock_gate_clock_pin" and value == "true":
                cell["clock_pin"] = pin
            elif attribute == "clock_gate_out_pin" and value == "true":
                cell["out_pin"] = pin
    for name, cell in cells.items():
        for bus, bus_type in list(cell["buses"].items()):
            bounds = bus_types.get(bus_type or "", {})
            if "bit_from" not in bounds or "bit_to" not in bounds:
                raise PatchError(f"{path}: bus {name}/{bus} has no bit range")
            cell["buses"][bus] = (bounds["bit_from"], bounds["bit_to"])
    return path, cells


def read_liberties(paths):
    library = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=min(4, len(paths))) as pool:
        for path, cells in pool.map(read_liberty, paths):
            for name, cell in cells.items():
                library.setdefault(name, cell)
    return library


# BOOLEAN EXPRESSIONS

EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"cannot parse function '{text}' at column {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = peek()
        if token is None:
            raise PatchError(f"function '{text}' ends early")
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", take())
        else:
            raise PatchError(f"unexpected '{token}' in function '{text}'")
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
        node = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index != len(tokens):
        raise PatchError(f"trailing tokens in function '{text}'")
    return tree


def expression_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            expression_variables(child, found)
    return found


def expression_code(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {expression_code(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression_code(tree[1], names)} {operator} {expression_code(tree[2], names)})"


def compile_function(text, order=None):
    tree = parse_function(text)
    variables = sorted(expression_variables(tree)) if order is None else list(order)
    missing = expression_variables(tree) - set(variables)
    if missing:
        raise PatchError(f"function '{text}' uses unknown pins {sorted(missing)}")
    names = {variable: f"v{i}" for i, variable in enumerate(variables)}
    arguments = ", ".join([names[v] for v in variables] + ["M"])
    return variables, eval(f"lambda {arguments}: {expression_code(tree, names)}")


# NETLIST

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise PatchError(f"constant {token} holds x or z")
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        # Physical-only cells (fill, taps) carry no pins and are dropped before tokenizing.
        empty = re.compile(r"(?m)^[ \t]*[A-Za-z_][\w$]*[ \t]+[A-Za-z_][\w$]*[ \t]*\([ \t]*\)[ \t]*;[ \t]*$")
        text, self.physical = empty.subn("", text)
        self.tokens = [t for t in VERILOG_TOKEN.findall(text) if not t.startswith(("/*", "//"))]
        self.position = 0
        self.parse()
        del self.tokens

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 8):self.position + 8])
        raise PatchError(f"{self.path}: {message} near '{context}'")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        found = self.next()
        if found != token:
            self.fail(f"expected '{token}', found '{found}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    @staticmethod
    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def is_identifier(self, token):
        return token is not None and (token[0] == "\\" or token[0].isalpha() or token[0] == "_")

    def parse(self):
        while self.peek() is not None and self.peek() != "module":
            self.next()
        self.expect("module")
        self.module = self.identifier(self.next())
        if self.peek() == "(":
            self.next()
            while self.peek() != ")":
                token = self.next()
                if token == ",":
                    continue
                if token in ("input", "output", "inout"):
                    self.fail("ANSI port declarations are not supported")
                self.port_order.append(self.identifier(token))
            self.next()
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(token)
            elif token == "assign":
                self.assignment()
            elif self.is_identifier(token):
                self.instance(self.identifier(token))
            else:
                self.fail(f"unexpected '{token}'")
        for port in self.port_order:
            if port not in self.ports:
                self.fail(f"port {port} has no direction")

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def declaration(self, kind):
        bounds = self.range()
        while True:
            name = self.identifier(self.next())
            if bounds:
                self.widths[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            token = self.next()
            if token == ";":
                return
            if token != ",":
                self.fail(f"unexpected '{token}' in declaration")

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        token = self.next()
        if token == "{":
            if self.peek() is not None and self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = int(self.next())
                self.expect("{")
                inner = self.expression()
                self.expect("}")
                self.expect("}")
                return inner * count
            result = []
            while True:
                result.extend(self.expression())
                token = self.next()
                if token == "}":
                    return result
                if token != ",":
                    self.fail(f"unexpected '{token}' in concatenation")
        if "'" in token:
            return constant_bits(token)
        if not self.is_identifier(token):
            self.fail(f"unexpected '{token}' in expression")
        name = self.identifier(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            token = self.next()
            if token == ":":
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if token != "]":
                self.fail(f"unexpected '{token}' in bit select")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def assignment(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            self.fail("assign widths differ")
        self.assigns.extend(zip(left, right))

    def instance(self, cell):
        if self.peek() == "#":
            self.next()
            self.expect("(")
            depth = 1
            while depth:
                token = self.next()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.identifier(self.next())
        self.expect("(")
        connections = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                self.fail(f"instance {name}: positional connections are not supported")
            pin = self.identifier(self.next())
            self.expect("(")
            if self.peek() == ")":
                self.next()
                continue
            connections[pin] = self.expression()
            self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, connections))


# DESIGN MODEL

def register_model(path, cell_name, cell, instance, pins, outputs):
    ff = cell["ff"]
    state = ff["state"]
    order = sorted(p for p in cell["pins"] if cell["pins"][p] == "input")
    variables, next_state = compile_function(ff["next_state"], order)
    clock_pins = sorted(expression_variables(parse_function(ff["clocked_on"])))
    data_pin = "D" if "D" in variables else None
    if data_pin is None:
        raise PatchError(f"{path}: register {instance} ({cell_name}) has no D pin")
    probe = [0 if v != data_pin else 1 for v in variables]
    high = next_state(*probe, 1)
    probe[variables.index(data_pin)] = 0
    low = next_state(*probe, 1)
    if (high, low) not in ((1, 0), (0, 1)):
        raise PatchError(f"{path}: {cell_name} does not load D with its other inputs low")
    output_functions = {}
    for pin in outputs:
        text = cell["functions"].get(pin)
        if text is None:
            raise PatchError(f"{path}: output {cell_name}/{pin} has no function")
        names = [state, ff["state_inverse"]]
        output_functions[pin] = compile_function(text, names)[1]
    missing = [v for v in variables if v not in pins and v in expression_variables(parse_function(ff["next_state"]))]
    if missing:
        raise PatchError(f"{path}: register {instance} leaves {missing} open")
    return {"cell": cell_name, "pins": pins, "variables": variables, "next_state": next_state,
            "inverted": high == 0, "data_pin": data_pin, "clock": pins.get(clock_pins[0]) if clock_pins else None,
            "outputs": output_functions}


def is_buffer_tree(tree):
    if tree[0] == "var":
        return True
    return tree[0] == "not" and tree[1][0] == "var"


class Design:
    def __init__(self, netlist, library, role):
        self.role = role
        self.path = netlist.path
        self.net_id = {}
        self.net_names = []
        self.driver = []
        self.loads = []
        self.gates = []
        self.registers = {}
        self.icgs = {}
        self.macros = {}
        self.skipped = netlist.physical
        self.cell_cache = {}
        self.library = library
        self.input_ports = [b for p in netlist.port_order if netlist.ports[p] == "input" for b in netlist.bits(p)]
        self.output_ports = [b for p in netlist.port_order if netlist.ports[p] == "output" for b in netlist.bits(p)]
        for constant in ("1'b0", "1'b1"):
            self.net(constant)
            self.driver[self.net_id[constant]] = ("const", constant)
        for port in self.input_ports:
            self.set_driver(self.net(port), ("port", port))
        for left, right in netlist.assigns:
            function = self.compiled("assign", "A")
            self.add_gate(function, ["A"], [self.net(right)], self.net(left), f"assign:{left}", "Y", True)
        for cell_name, instance, connections in netlist.instances:
            self.add_instance(cell_name, instance, connections)
        self.check_connectivity()
        self.order_gates()
        self.trace_clocks()

    def net(self, name):
        index = self.net_id.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_id[name] = index
            self.net_names.append(name)
            self.driver.append(None)
            self.loads.append([])
        return index

    def set_driver(self, net, driver):
        if self.driver[net] is not None:
            raise PatchError(f"{self.path}: net {self.net_names[net]} has two drivers "
                             f"({self.describe(self.driver[net])} and {self.describe(driver)})")
        self.driver[net] = driver

    def describe(self, driver):
        if driver is None:
            return "nothing"
        kind = driver[0]
        if kind == "gate":
            gate = self.gates[driver[1]]
            return f"{gate['instance']}/{gate['pin']}"
        if kind == "port":
            return f"port:{driver[1]}"
        if kind == "const":
            return driver[1]
        return f"{driver[1]}/{driver[2]}"

    def compiled(self, cell_name, text):
        key = (cell_name, text)
        if key not in self.cell_cache:
            tree = parse_function(text)
            variables, function = compile_function(text)
            self.cell_cache[key] = (variables, function, is_buffer_tree(tree), tree)
        return self.cell_cache[key]

    def add_gate(self, function, variables, inputs, output, instance, pin, buffer_like):
        index = len(self.gates)
        self.gates.append({"function": function, "inputs": inputs, "output": output, "instance": instance,
                           "pin": pin, "buffer": buffer_like, "variables": variables})
        self.set_driver(output, ("gate", index))
        for position, net in enumerate(inputs):
            self.loads[net].append(("gate", index, variables[position]))

    def pin_bits(self, cell, cell_name, instance, pin, bits):
        base = pin.split("[")[0]
        if base not in cell["pins"]:
            raise PatchError(f"{self.path}: instance {instance} ({cell_name}) has no pin {pin}")
        if base in cell["buses"] and "[" not in pin:
            high, low = cell["buses"][base]
            step = -1 if high >= low else 1
            names = [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        else:
            names = [pin]
        if len(names) != len(bits):
            raise PatchError(f"{self.path}: instance {instance} pin {pin} connects {len(bits)} bits, "
                             f"expected {len(names)}")
        return base, list(zip(names, bits))

    def add_instance(self, cell_name, instance, connections):
        cell = self.library.get(cell_name)
        if cell is None:
            if connections:
                raise PatchError(f"{self.path}: cell {cell_name} of {instance} is in no Liberty file")
            self.skipped += 1
            return
        pins = {}
        directions = {}
        for pin, bits in connections.items():
            base, pairs = self.pin_bits(cell, cell_name, instance, pin, bits)
            for name, bit in pairs:
                pins[name] = self.net(bit)
                directions[name] = cell["pins"][base]
        outputs = [p for p in pins if directions[p] == "output"]
        inputs = [p for p in pins if directions[p] == "input"]
        if [p for p in pins if directions[p] not in ("input", "output")]:
            raise PatchError(f"{self.path}: {instance} has pins of unsupported direction")
        if cell["latch"]:
            raise PatchError(f"{self.path}: latch {instance} ({cell_name}) is not supported")
        if cell["icg"]:
            self.icgs[instance] = {"cell": cell_name, "pins": pins,
                                   "enables": [pins[p] for p in cell["enable_pins"] + cell["test_pins"] if p in pins],
                                   "clock": pins.get(cell.get("clock_pin")), "out": pins.get(cell.get("out_pin"))}
            for pin in inputs:
                self.loads[pins[pin]].append(("icg", instance, pin))
            for pin in outputs:
                self.set_driver(pins[pin], ("icg", instance, pin))
            return
        if cell["ff"]:
            self.add_register(cell_name, cell, instance, pins, inputs, outputs)
            return
        if outputs and all(cell["functions"].get(p.split("[")[0]) is None for p in outputs):
            self.macros[instance] = {"cell": cell_name, "pins": pins, "inputs": inputs,
                                     "clocks": [p for p in inputs if p.split("[")[0] in cell.get("clock_pins", [])]}
            for pin in inputs:
                self.loads[pins[pin]].append(("macro", instance, pin))
            for pin in outputs:
                self.set_driver(pins[pin], ("macro", instance, pin))
            return
        for pin in outputs:
            text = cell["functions"].get(pin)
            if text is None:
                raise PatchError(f"{self.path}: output {cell_name}/{pin} has no function")
            variables, function, buffer_like, _ = self.compiled(cell_name, text)
            missing = [v for v in variables if v not in pins]
            if missing:
                raise PatchError(f"{self.path}: {instance} leaves input pins {missing} open")
            self.add_gate(function, variables, [pins[v] for v in variables], pins[pin], instance, pin, buffer_like)

    def add_register(self, cell_name, cell, instance, pins, inputs, outputs):
        self.registers[instance] = register_model(self.path, cell_name, cell, instance, pins, outputs)
        for pin in inputs:
            self.loads[pins[pin]].append(("reg", instance, pin))
        for pin in outputs:
            self.set_driver(pins[pin], ("reg", instance, pin))

    def check_connectivity(self):
        floating = [self.net_names[n] for n in range(len(self.net_names)) if self.driver[n] is None and self.loads[n]]
        if floating:
            raise PatchError(f"{self.path}: {len(floating)} nets have loads but no driver, e.g. {floating[:5]}")
        for register, data in self.registers.items():
            if data["clock"] is None:
                raise PatchError(f"{self.path}: register {register} has no clock")

    def order_gates(self):
        waiting = []
        ready = []
        users = [[] for _ in self.gates]
        for index, gate in enumerate(self.gates):
            count = 0
            for net in gate["inputs"]:
                driver = self.driver[net]
                if driver[0] == "gate":
                    users[driver[1]].append(index)
                    count += 1
            waiting.append(count)
            if count == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            looped = [self.gates[i]["instance"] for i in range(len(self.gates)) if waiting[i] > 0]
            raise PatchError(f"{self.path}: combinational loop through {len(looped)} gates, e.g. {looped[:5]}")
        self.order = order
        self.plan = [(self.gates[i]["function"], tuple(self.gates[i]["inputs"]), self.gates[i]["output"])
                     for i in order]

    def trace_clocks(self):
        self.clock_nets = set()
        self.clock_root = {}
        for data in list(self.registers.values()) + list(self.macros.values()) + list(self.icgs.values()):
            nets = [data["clock"]] if "clock" in data else [data["pins"][p] for p in data["clocks"]]
            for net in nets:
                while net is not None and net not in self.clock_nets:
                    self.clock_nets.add(net)
                    driver = self.driver[net]
                    if driver[0] == "gate" and self.gates[driver[1]]["buffer"]:
                        net = self.gates[driver[1]]["inputs"][0]
                    elif driver[0] == "icg":
                        net = self.icgs[driver[1]]["clock"]
                    elif driver[0] in ("port", "const"):
                        net = None
                    else:
                        raise PatchError(f"{self.path}: clock net {self.net_names[net]} is driven by "
                                         f"{self.describe(driver)}, which is neither a buffer nor a clock gate")
        self.scan_nets = set()
        if "scan_en" in self.net_id:
            stack = [self.net_id["scan_en"]]
            while stack:
                net = stack.pop()
                if net in self.scan_nets:
                    continue
                self.scan_nets.add(net)
                for load in self.loads[net]:
                    if load[0] == "gate" and self.gates[load[1]]["buffer"]:
                        stack.append(self.gates[load[1]]["output"])
        for net, loads in enumerate(self.loads):
            if loads and all(load[0] == "reg" and load[2] in ("SI", "SE") for load in loads):
                self.scan_nets.add(net)

    def clock_source(self, net):
        while True:
            driver = self.driver[net]
            if driver[0] == "gate" and self.gates[driver[1]]["buffer"]:
                net = self.gates[driver[1]]["inputs"][0]
            else:
                return net, driver


# SIMULATION

class CutValues:
    def __init__(self, seed, count):
        self.seed = seed
        self.count = count
        self.values = {}

    def get(self, key):
        value = self.values.get(key)
        if value is None:
            digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
            value = int.from_bytes(hashlib.shake_256(digest).digest(self.count // 8), "little")
            self.values[key] = value
        return value


class Simulation:
    def __init__(self, design, cuts, zero_ports):
        self.design = design
        self.mask = mask = (1 << cuts.count) - 1
        values = [0] * len(design.net_names)
        values[design.net_id["1'b1"]] = mask
        for port in design.input_ports:
            base = port.split("[")[0]
            values[design.net_id[port]] = 0 if base in zero_ports else cuts.get(f"port:{port}")
        self.state = {}
        for instance, register in design.registers.items():
            state = cuts.get(f"reg:{instance}")
            self.state[instance] = state
            stored = state ^ mask if register["inverted"] else state
            for pin, function in register["outputs"].items():
                values[register["pins"][pin]] = function(stored, stored ^ mask, mask)
        for instance, macro in design.macros.items():
            for pin, net in macro["pins"].items():
                if design.driver[net] == ("macro", instance, pin):
                    values[net] = cuts.get(f"macro:{instance}/{pin}")
        for function, inputs, output in design.plan:
            values[output] = function(*[values[i] for i in inputs], mask)
        self.values = values
        self.enables = {}
        self.points = {}
        for instance, register in design.registers.items():
            data = self.register_data(register, values)
            enable = self.enable(register["clock"])
            state = self.state[instance]
            self.points[f"reg:{instance}"] = (enable & data) | (~enable & state & mask)
        for instance, macro in design.macros.items():
            for pin in macro["inputs"]:
                net = macro["pins"][pin]
                if pin in macro["clocks"]:
                    self.points[f"clock:{instance}/{pin}"] = self.enable(net)
                else:
                    self.points[f"macro:{instance}/{pin}"] = values[net]
        for port in design.output_ports:
            if port.split("[")[0] in SCAN_PORTS:
                continue
            net = design.net_id[port]
            if design.driver[net] is None:
                raise PatchError(f"{design.path}: output {port} has no driver")
            self.points[f"port:{port}"] = values[net]

    def register_data(self, register, values, replace=None):
        arguments = []
        for variable in register["variables"]:
            net = register["pins"].get(variable)
            if replace is not None and variable == register["data_pin"]:
                arguments.append(replace)
            else:
                arguments.append(values[net] if net is not None else 0)
        data = register["next_state"](*arguments, self.mask)
        return data ^ self.mask if register["inverted"] else data

    def enable(self, net):
        if net in self.enables:
            return self.enables[net]
        design = self.design
        source, driver = design.clock_source(net)
        if driver[0] == "port":
            value = self.mask
        elif driver[0] == "const":
            value = self.mask if driver[1] == "1'b1" else 0
        elif driver[0] == "icg":
            icg = design.icgs[driver[1]]
            value = 0
            for enable in icg["enables"]:
                value |= self.values[enable]
            value &= self.enable(icg["clock"])
        else:
            raise PatchError(f"{design.path}: clock {design.net_names[net]} is driven by {design.describe(driver)}")
        self.enables[net] = value
        return value


# EXACT SYNTHESIS ON THE SPARE FUNCTIONS

class Synthesis:
    def __init__(self, inputs, target, care, budget=3_000_000):
        self.count = inputs
        width = 1 << inputs
        self.full = (1 << width) - 1
        self.target = target
        self.care = care
        self.budget = budget
        level = {}
        for i in range(inputs):
            table = 0
            for minterm in range(width):
                if (minterm >> i) & 1:
                    table |= 1 << minterm
            level.setdefault(table, ("IN", i))
        self.levels = [level]
        self.seen = set(level)
        self.complete = 0

    def matches(self, table):
        return not ((table ^ self.target) & self.care)

    def find(self, level, target=None, care=None):
        target = self.target if target is None else target
        care = self.care if care is None else care
        if care == self.full:
            return level.get(target)
        for table, node in level.items():
            if not ((table ^ target) & care):
                return node
        return None

    def grow(self):
        size = len(self.levels)
        full = self.full
        lists = [list(level.items()) for level in self.levels]
        work = len(lists[size - 1])
        for a in range(size):
            b = size - 1 - a
            if a <= b:
                work += 3 * len(lists[a]) * len(lists[b])
            for c in range(size - a):
                d = size - 1 - a - c
                if a <= d:
                    work += 2 * len(lists[a]) * len(lists[d]) * len(lists[c])
        if work > self.budget:
            return False
        new = {}
        seen = self.seen

        def add(table, node):
            if table not in seen and table not in new:
                new[table] = node

        for table, node in lists[size - 1]:
            add(full ^ table, ("INV", node))
        for a in range(size):
            b = size - 1 - a
            if a > b:
                break
            for i, (x, node_x) in enumerate(lists[a]):
                for y, node_y in (lists[b][i + 1:] if a == b else lists[b]):
                    add(full ^ (x & y), ("NAND2", node_x, node_y))
                    add(full ^ (x | y), ("NOR2", node_x, node_y))
                    add(x ^ y, ("XOR2", node_x, node_y))
        for a in range(size):
            for b in range(a, size - a):
                c = size - 1 - a - b
                if c < 0:
                    continue
                for i, (x, node_x) in enumerate(lists[a]):
                    for y, node_y in (lists[b][i + 1:] if a == b else lists[b]):
                        both = x & y
                        either = x | y
                        for z, node_z in lists[c]:
                            add(full ^ (both | z), ("AOI21", node_x, node_y, node_z))
                            add(full ^ (either & z), ("OAI21", node_x, node_y, node_z))
        self.levels.append(new)
        seen.update(new)
        return True

    def top(self, size, target, care, depth=0):
        # The last gate is searched against the complete levels only, so sizes past them are a partial search.
        full = self.full
        known = len(self.levels) - 1
        inverse = full ^ target
        if size - 1 <= known:
            node = self.find(self.levels[size - 1], inverse, care)
            if node:
                return ("INV", node)
        elif depth < 2:
            node = self.top(size - 1, inverse, care, depth + 1)
            if node:
                return ("INV", node)
        for a in range(size):
            b = size - 1 - a
            if a > b or b > known:
                continue
            first = list(self.levels[a].items())
            second = list(self.levels[b].items())
            if care == full:
                for x, node_x in first:
                    node_y = self.levels[b].get(x ^ target)
                    if node_y:
                        return ("XOR2", node_x, node_y)
            else:
                for x, node_x in first:
                    for y, node_y in second:
                        if not (((x ^ y) ^ target) & care):
                            return ("XOR2", node_x, node_y)
            low_x = [(x, n) for x, n in first if not (inverse & ~x & care)]
            low_y = [(y, n) for y, n in second if not (inverse & ~y & care)]
            for x, node_x in low_x:
                for y, node_y in low_y:
                    if not (((x & y) ^ inverse) & care):
                        return ("NAND2", node_x, node_y)
            high_x = [(x, n) for x, n in first if not (x & target & care)]
            high_y = [(y, n) for y, n in second if not (y & target & care)]
            for x, node_x in high_x:
                for y, node_y in high_y:
                    if not (((x | y) ^ inverse) & care):
                        return ("NOR2", node_x, node_y)
        for a in range(size):
            for b in range(a, size - a):
                c = size - 1 - a - b
                if c < 0 or b > known or c > known:
                    continue
                first = list(self.levels[a].items())
                second = list(self.levels[b].items())
                for z, node_z in self.levels[c].items():
                    if not (z & target & care):
                        rest = inverse & ~z & care
                        xs = [(x, n) for x, n in first if not (rest & ~x)]
                        ys = [(y, n) for y, n in second if not (rest & ~y)]
                        for x, node_x in xs:
                            for y, node_y in ys:
                                if not ((((x & y) | z) ^ inverse) & care):
                                    return ("AOI21", node_x, node_y, node_z)
                    if not (inverse & ~z & care):
                        allowed = inverse | (full ^ z)
                        xs = [(x, n) for x, n in first if not (x & ~allowed & care)]
                        ys = [(y, n) for y, n in second if not (y & ~allowed & care)]
                        for x, node_x in xs:
                            for y, node_y in ys:
                                if not ((((x | y) & z) ^ inverse) & care):
                                    return ("OAI21", node_x, node_y, node_z)
        return None

    def solve(self, size):
        while len(self.levels) <= size and self.complete == 0:
            if not self.grow():
                self.complete = len(self.levels)
        if size < len(self.levels):
            return self.find(self.levels[size])
        return self.top(size, self.target, self.care)


def flatten(node):
    gates = []
    index = {}

    def visit(item):
        if item[0] == "IN":
            return ("input", item[1])
        key = id(item)
        if key in index:
            return index[key]
        children = [visit(child) for child in item[1:]]
        gates.append((item[0], children))
        index[key] = ("gate", len(gates) - 1)
        return index[key]

    return visit(node), gates


def evaluate_gates(kind, children_values, mask):
    if kind == "INV":
        return mask ^ children_values[0]
    if kind == "BUF":
        return children_values[0]
    if kind == "NAND2":
        return mask ^ (children_values[0] & children_values[1])
    if kind == "NOR2":
        return mask ^ (children_values[0] | children_values[1])
    if kind == "XOR2":
        return children_values[0] ^ children_values[1]
    if kind == "AOI21":
        return mask ^ ((children_values[0] & children_values[1]) | children_values[2])
    if kind == "OAI21":
        return mask ^ ((children_values[0] | children_values[1]) & children_values[2])
    if kind == "AOI22":
        return mask ^ ((children_values[0] & children_values[1]) | (children_values[2] & children_values[3]))
    raise PatchError(f"unknown spare function {kind}")


# SPARE CELLS

SPARE_INPUTS = {"INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "XOR2": ["A", "B"],
                "AOI21": ["A1", "A2", "B"], "OAI21": ["A1", "A2", "B"], "AOI22": ["A1", "A2", "B1", "B2"]}


def find_master(library, master):
    for suffix in ("R", "L", "SL"):
        name = f"{master}_ASAP7_75t_{suffix}"
        if name in library:
            return name
    raise PatchError(f"spare master {master} is in no Liberty file")


def check_spares(library):
    masters = {}
    for kind, master in SPARE_MASTERS.items():
        name = find_master(library, master)
        cell = library[name]
        if kind == "FLOP":
            for pin in ("D", "SE", "SI", "CLK", "QN"):
                if pin not in cell["pins"]:
                    raise PatchError(f"{name} has no pin {pin}")
            masters[kind] = {"cell": name}
            continue
        outputs = [p for p, d in cell["pins"].items() if d == "output"]
        inputs = sorted(p for p, d in cell["pins"].items() if d == "input")
        if len(outputs) != 1 or inputs != sorted(SPARE_INPUTS[kind]):
            raise PatchError(f"{name} has pins {inputs} -> {outputs}, expected {SPARE_INPUTS[kind]}")
        variables, function = compile_function(cell["functions"][outputs[0]], inputs)
        for values in itertools.product((0, 1), repeat=len(inputs)):
            expected = SPARE_REFERENCE[kind](dict(zip(inputs, values)))
            if function(*values, 1) != int(expected):
                raise PatchError(f"{name} function '{cell['functions'][outputs[0]]}' is not {kind}")
        masters[kind] = {"cell": name, "output": outputs[0]}
    return masters


def spare_flop_model(library, masters):
    name = masters["FLOP"]["cell"]
    cell = library[name]
    pins = {pin: pin for pin in cell["pins"]}
    outputs = [p for p, d in cell["pins"].items() if d == "output"]
    return register_model("spare flop", name, cell, "spare", pins, outputs)


def flop_output(model, state, mask, pin="QN"):
    stored = state ^ mask if model["inverted"] else state
    return model["outputs"][pin](stored, stored ^ mask, mask)


def flop_data(model, data, mask):
    arguments = [data if v == model["data_pin"] else 0 for v in model["variables"]]
    value = model["next_state"](*arguments, mask)
    return value ^ mask if model["inverted"] else value


# SIGNATURE MATCHING

def popcount(value):
    return bin(value).count("1")


class Matcher:
    def __init__(self, design, simulation, count):
        self.design = design
        self.simulation = simulation
        self.mask = simulation.mask
        self.count = count
        self.index = {}
        for net, value in enumerate(simulation.values):
            if net in design.clock_nets or design.driver[net] is None:
                continue
            if design.driver[net][0] in ("const", "icg"):
                continue
            self.index.setdefault(value, []).append(net)

    def confident(self, value):
        ones = popcount(value)
        return MIN_ONES <= ones <= self.count - MIN_ONES

    def rank(self, net, inverted, distance):
        design = self.design
        driver = design.driver[net]
        if driver[0] == "gate":
            kind = 1 if design.gates[driver[1]]["buffer"] else 0
        elif driver[0] == "port":
            kind = 2
        else:
            kind = 0
        return (1 if net in design.scan_nets else 0, distance(net), kind, int(inverted),
                design.net_names[net])

    def candidates(self, value, distance):
        if not self.confident(value):
            return []
        found = [(net, False) for net in self.index.get(value, [])]
        found += [(net, True) for net in self.index.get(value ^ self.mask, [])]
        return sorted(found, key=lambda item: self.rank(item[0], item[1], distance))


def fanin_distances(design, start_nets, limit=4000):
    distances = {}
    frontier = list(start_nets)
    for net in frontier:
        distances[net] = 0
    while frontier and len(distances) < limit:
        following = []
        for net in frontier:
            driver = design.driver[net]
            if driver is None or driver[0] != "gate":
                continue
            for source in design.gates[driver[1]]["inputs"]:
                if source not in distances:
                    distances[source] = distances[net] + 1
                    following.append(source)
        frontier = following
    return distances


def placement(path):
    locations = {}
    if not path:
        return locations
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = pattern.search(statement)
            statement = ""
            if match and not match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
                locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not locations:
        raise PatchError(f"{path}: no placed components")
    return locations


# PATCH CONSTRUCTION

def determines(values, on, off, mask):
    stack = [(on, off, 0)]
    while stack:
        ones, zeros, depth = stack.pop()
        if not ones or not zeros:
            continue
        if depth == len(values):
            return False
        value = values[depth]
        stack.append((ones & value, zeros & value, depth + 1))
        inverse = value ^ mask
        stack.append((ones & inverse, zeros & inverse, depth + 1))
    return True


def truth_table(values, target, care, mask):
    table = 0
    care_table = 0
    for minterm in range(1 << len(values)):
        block = care
        for position, value in enumerate(values):
            block &= value if (minterm >> position) & 1 else value ^ mask
            if not block:
                break
        if block:
            care_table |= 1 << minterm
            if block & target:
                table |= 1 << minterm
    return table, care_table


def clusters_needed(kinds):
    needed = 0
    for kind in set(kinds):
        per_cluster = SPARE_CLUSTER[kind]
        needed = max(needed, -(-kinds.count(kind) // per_cluster))
    return needed


class Patcher:
    def __init__(self, args, library, masters, reference, implementation, cuts):
        self.args = args
        self.masters = masters
        self.reference = reference
        self.implementation = implementation
        self.mask = (1 << args.patterns) - 1
        self.flop = spare_flop_model(library, masters)
        self.cuts = cuts
        self.locations = placement(args.impl_def)
        started = time.time()
        self.reference_run = Simulation(reference, cuts, set(args.zero))
        self.implementation_run = Simulation(implementation, cuts, set(args.zero))
        self.simulation_seconds = time.time() - started
        self.matcher = Matcher(implementation, self.implementation_run, args.patterns)
        self.jobs = []
        self.new_registers = {}
        self.arrivals = {}
        self.offered = set()
        self.timed = None
        if args.arrivals:
            self.timed = {}
            with open(args.arrivals) as f:
                self.slews = {}
                for number, line in enumerate(f, 1):
                    fields = line.split()
                    if len(fields) != 3:
                        raise PatchError(f"{args.arrivals}:{number}: expected a net, an arrival and a transition")
                    self.timed[fields[0]] = float(fields[1])
                    self.slews[fields[0]] = float(fields[2])

    # COMPARISON

    def compare(self):
        reference_points = self.reference_run.points
        implementation_points = self.implementation_run.points
        missing = [k for k in reference_points if k not in implementation_points]
        bad = [k for k in missing if not k.startswith("reg:")]
        if bad:
            raise PatchError(f"reference points without implementation counterpart: {bad[:5]}")
        self.reference_only = [k[4:] for k in missing]
        self.implementation_only = [k for k in implementation_points if k not in reference_points]
        self.changed = sorted(k for k in reference_points
                              if k in implementation_points and reference_points[k] != implementation_points[k])
        return self.changed

    # CANDIDATE NETS

    def distance_function(self, anchor_instance, anchor_nets):
        design = self.implementation
        if self.locations and anchor_instance in self.locations:
            x0, y0 = self.locations[anchor_instance]

            def distance(net):
                driver = design.driver[net]
                name = driver[1] if driver[0] in ("reg", "macro", "icg") else (
                    design.gates[driver[1]]["instance"] if driver[0] == "gate" else None)
                if name not in self.locations:
                    return 1 << 30
                x, y = self.locations[name]
                return abs(x - x0) + abs(y - y0)
            return distance
        cone = fanin_distances(design, anchor_nets)
        return lambda net: cone.get(net, 1 << 30)

    def reference_cut(self, start, distance):
        reference = self.reference
        values = self.reference_run.values
        cut = {}
        new = set()
        region = set()
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = reference.driver[net]
            if driver[0] == "const":
                continue
            matches = self.matcher.candidates(values[net], distance)
            if matches and driver[0] == "gate" and self.timed is None:
                # The first pass also lists the equal nets deeper in the cone, so that the second
                # pass has their arrivals where it cuts deeper.
                self.collect(reference.gates[driver[1]]["inputs"], distance)
            if matches and driver[0] == "gate" and self.timed is not None:
                names = self.implementation.net_names
                if all(self.slews.get(names[n], 0.0) > self.args.slew_ps for n, _ in matches[:8]):
                    # Every equal net is near the transition limit, so this one is rebuilt.
                    region.add(driver[1])
                    stack.extend(reference.gates[driver[1]]["inputs"])
                    continue
            if matches:
                cut[net] = matches
                continue
            if driver[0] == "gate":
                region.add(driver[1])
                stack.extend(reference.gates[driver[1]]["inputs"])
            elif driver[0] == "reg" and driver[1] not in self.implementation.registers:
                new.add(driver[1])
            else:
                raise PatchError(f"reference net {reference.net_names[net]} ({reference.describe(driver)}) "
                                 f"has no equal in the implementation")
        return cut, new, region

    def collect(self, nets, distance, limit=400):
        reference = self.reference
        values = self.reference_run.values
        stack = list(nets)
        seen = set()
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            self.offered.update(n for n, _ in self.matcher.candidates(values[net], distance)[:8])
            driver = reference.driver[net]
            if driver is not None and driver[0] == "gate":
                stack.extend(reference.gates[driver[1]]["inputs"])

    def old_nets(self, anchor_nets, depth_limit=3, count_limit=12):
        design = self.implementation
        values = self.implementation_run.values
        found = []
        frontier = list(anchor_nets)
        seen = set(frontier)
        for depth in range(depth_limit + 1):
            following = []
            for net in frontier:
                usable = (net not in design.clock_nets and net not in design.scan_nets
                          and design.driver[net][0] not in ("const", "icg") and self.matcher.confident(values[net]))
                if usable and len(found) < count_limit:
                    found.append(net)
                driver = design.driver[net]
                if driver[0] == "gate":
                    for source in design.gates[driver[1]]["inputs"]:
                        if source not in seen:
                            seen.add(source)
                            following.append(source)
            frontier = following
        return found

    # ONE CHANGED POINT

    def add_job(self, key):
        reference = self.reference
        implementation = self.implementation
        mask = self.mask
        kind, name = key.split(":", 1)
        job = {"key": key, "kind": kind, "name": name}
        if kind == "reg":
            reference_register = reference.registers[name]
            implementation_register = implementation.registers[name]
            enable = self.reference_run.enable(reference_register["clock"])
            if enable != self.implementation_run.enable(implementation_register["clock"]):
                raise PatchError(f"register {name}: the clock enable differs, so a D-pin patch cannot fix it",
                                 EXIT_NO_PATCH)
            data = self.reference_run.register_data(reference_register, self.reference_run.values)
            low = self.implementation_run.register_data(implementation_register, self.implementation_run.values, 0)
            high = self.implementation_run.register_data(implementation_register, self.implementation_run.values, mask)
            if (low, high) == (0, mask):
                target = data
            elif (low, high) == (mask, 0):
                target = data ^ mask
            else:
                raise PatchError(f"register {name}: D is not transparent with scan enable low")
            pin = implementation_register["data_pin"]
            job.update(target=target, care=enable, start=reference_register["pins"][reference_register["data_pin"]],
                       anchor=name, anchor_nets=[implementation_register["pins"][pin]], drive=f"{name}/{pin}",
                       mismatches=popcount((self.reference_run.points[key] ^ self.implementation_run.points[key])))
        elif kind == "macro":
            instance, pin = name.rsplit("/", 1)
            target = self.reference_run.points[key]
            job.update(target=target, care=mask, start=reference.macros[instance]["pins"][pin], anchor=instance,
                       anchor_nets=[implementation.macros[instance]["pins"][pin]], drive=name,
                       mismatches=popcount(target ^ self.implementation_run.points[key]))
        elif kind == "port":
            target = self.reference_run.points[key]
            job.update(target=target, care=mask, start=reference.net_id[name], anchor=None,
                       anchor_nets=[implementation.net_id[name]], drive=f"port:{name}",
                       mismatches=popcount(target ^ self.implementation_run.points[key]))
        else:
            raise PatchError(f"{key}: a clock enable differs, which spare logic cannot fix", EXIT_NO_PATCH)
        self.jobs.append(job)
        return job

    def add_new_register(self, name):
        reference = self.reference
        implementation = self.implementation
        mask = self.mask
        register = reference.registers[name]
        enable = self.reference_run.enable(register["clock"])
        data = self.reference_run.register_data(register, self.reference_run.values)
        source, driver = reference.clock_source(register["clock"])
        wanted_gate = driver[1] if driver[0] == "icg" else None
        choices = []
        for instance, candidate in implementation.registers.items():
            clock = candidate["clock"]
            if self.implementation_run.enable(clock) != enable:
                continue
            _, candidate_driver = implementation.clock_source(clock)
            gate = candidate_driver[1] if candidate_driver[0] == "icg" else None
            prefix = len(os.path.commonprefix([instance, name]))
            choices.append((gate != wanted_gate, -prefix, instance, clock, gate))
        label = f"r{len(self.new_registers)}"
        entry = {"label": label, "reference": name}
        if choices and self.args.new_registers == "gated":
            _, _, sibling, clock, gate = min(choices)
            target = data if flop_data(self.flop, mask, mask) == mask else data ^ mask
            entry.update(sibling=sibling, clock=implementation.net_names[clock], clock_gate=gate,
                         clock_net_id=clock, gated=True)
            care = enable
        else:
            ungated = [(-len(os.path.commonprefix([i, name])), i, r["clock"])
                       for i, r in implementation.registers.items()
                       if self.implementation_run.enable(r["clock"]) == mask]
            if not ungated:
                raise PatchError(f"new register {name}: no clock in the implementation fits", EXIT_NO_PATCH)
            _, sibling, clock = min(ungated)
            state = self.cuts.get(f"reg:{name}")
            next_state = (enable & data) | (~enable & state & mask)
            target = next_state if flop_data(self.flop, mask, mask) == mask else next_state ^ mask
            entry.update(sibling=sibling, clock=implementation.net_names[clock], clock_gate=None,
                         clock_net_id=clock, gated=False)
            care = mask
        self.new_registers[name] = entry
        sibling_register = implementation.registers[entry["sibling"]]
        job = {"key": f"new:{name}", "kind": "new", "name": name, "target": target, "care": care,
               "start": register["pins"][register["data_pin"]], "anchor": entry["sibling"],
               "anchor_nets": [sibling_register["pins"][sibling_register["data_pin"]]], "drive": f"{label}/D",
               "mismatches": 0, "feedback": not entry["gated"], "enable": enable}
        self.jobs.append(job)
        return job

    def new_register_value(self, name, cuts):
        return flop_output(self.flop, cuts.get(f"reg:{name}"), self.mask)

    def solve(self, job):
        implementation = self.implementation
        mask = self.mask
        distance = self.distance_function(job["anchor"], job["anchor_nets"])
        self.distance = distance
        cut, new, region = self.reference_cut(job["start"], distance)
        if job.get("feedback"):
            new.add(job["name"])
        for name in sorted(new):
            if name not in self.new_registers:
                self.add_new_register(name)
        job["cut"] = cut
        job["region"] = region
        job["new"] = sorted(new)
        pool = []
        seen = set()

        def offer(entry, value):
            canonical = min(value, value ^ mask)
            if canonical in seen:
                return
            seen.add(canonical)
            entry["value"] = value
            pool.append(entry)

        if job["kind"] != "new":
            for net in self.old_nets(job["anchor_nets"]):
                offer({"source": "old", "net": net}, self.implementation_run.values[net])
        for reference_net, matches in sorted(cut.items(), key=lambda item: distance(item[1][0][0])):
            matches = self.earliest(matches)
            net, inverted = matches[0]
            offer({"source": "cut", "net": net, "reference": self.reference.net_names[reference_net],
                   "inverted": inverted, "alternatives": [implementation.net_names[n] for n, _ in matches[1:6]]},
                  self.implementation_run.values[net])
        for name in sorted(new):
            offer({"source": "new", "register": name}, self.new_register_value(name, self.cuts))
        # An ungated spare flop holds its value through its own output, so the clock enable of the
        # register it replaces becomes a data input.
        if job.get("feedback"):
            matches = self.matcher.candidates(job["enable"], distance)
            if not matches:
                raise PatchError(f"{job['key']}: no implementation net equals the register's clock enable",
                                 EXIT_NO_PATCH)
            matches = self.earliest(matches)
            net, inverted = matches[0]
            offer({"source": "cut", "net": net, "reference": f"clock enable of {job['name']}",
                   "inverted": inverted, "alternatives": [implementation.net_names[n] for n, _ in matches[1:6]],
                   "enable": True},
                  self.implementation_run.values[net])
        job["pool"] = pool
        gates = []
        job["output"] = self.build(job["key"], job["target"], job["care"], pool, gates, distance, 0)
        job["gates"] = gates
        return job

    def direct(self, target, care, pool, distance):
        mask = self.mask
        pool = pool[:24]
        on = target & care
        off = (target ^ mask) & care
        supports = []
        smallest = None
        for size in range(1, min(6, len(pool)) + 1):
            if smallest is not None and size > smallest + 1:
                break
            for combination in itertools.combinations(range(len(pool)), size):
                if determines([pool[i]["value"] for i in combination], on, off, mask):
                    supports.append(combination)
                    smallest = size if smallest is None else smallest
                    if len(supports) >= 40:
                        break
            if len(supports) >= 40:
                break
        problems = []
        for support in supports:
            values = [pool[i]["value"] for i in support]
            table, care_table = truth_table(values, target, care, mask)
            problems.append((support, Synthesis(len(support), table, care_table)))
        for size in range(0, self.args.max_gates + 1):
            found = []
            for support, problem in problems:
                node = problem.solve(size)
                if node:
                    output, gates = flatten(node)
                    kinds = [g[0] for g in gates]
                    used = sorted({i for _, children in gates for kind, i in children if kind == "input"} |
                                  ({output[1]} if output[0] == "input" else set()))
                    old = sum(1 for i in used if pool[support[i]]["source"] == "old")
                    reach = sum(min(distance(pool[support[i]]["net"]), 1 << 20) for i in used
                                if "net" in pool[support[i]])
                    found.append(((len(gates), clusters_needed(kinds), -old, reach), support, output, gates))
            if found:
                found.sort(key=lambda item: item[0])
                _, support, output, gates = found[0]
                return [pool[i] for i in support], output, gates
        return None

    def emit(self, solution, gates):
        entries, output, local = solution
        mask = self.mask

        placed = []

        def reference(item):
            kind, index = item
            if kind == "input":
                entry = entries[index]
                return entry["ref"] if entry["source"] == "built" else ("entry", entry)
            return placed[index]

        for kind, children in local:
            refs = [reference(child) for child in children]
            if kind == "INV" and refs[0][0] == "entry" and refs[0][1].get("net") is not None:
                # An existing net of the opposite polarity saves the inverter.
                value = refs[0][1]["value"] ^ mask
                matches = [m for m in self.matcher.candidates(value, self.distance) if not m[1]]
                if matches:
                    net, _ = matches[0]
                    placed.append(("entry", {"source": refs[0][1]["source"], "net": net, "value": value,
                                             "reference": refs[0][1].get("reference"),
                                             "inverted": not refs[0][1].get("inverted", False),
                                             "alternatives": []}))
                    continue
            # Identical gates from different decomposition steps are built once.
            shared = None
            for position, gate in enumerate(gates):
                if gate["kind"] == kind and gate["signature"] == self.gate_signature(kind, refs):
                    shared = position
                    break
            if shared is None:
                values = [self.ref_value(r, gates) for r in refs]
                gates.append({"kind": kind, "children": refs, "value": evaluate_gates(kind, values, mask),
                              "signature": self.gate_signature(kind, refs)})
                shared = len(gates) - 1
            placed.append(("gate", shared))
        return reference(output)

    @staticmethod
    def gate_signature(kind, refs):
        keys = [("entry", r[1].get("net"), r[1].get("register"), r[1]["source"]) if r[0] == "entry" else r
                for r in refs]
        symmetric = 2 if kind in ("AOI21", "OAI21", "NAND2", "NOR2", "XOR2") else 0
        return tuple(sorted(keys[:symmetric], key=repr)) + tuple(keys[symmetric:])

    @staticmethod
    def ref_value(ref, gates):
        return ref[1]["value"] if ref[0] == "entry" else gates[ref[1]]["value"]

    def smallest_support(self, pool, indices, on, off):
        values = [pool[i]["value"] for i in indices]
        if not determines(values, on, off, self.mask):
            return None
        kept = list(indices)
        for i in reversed(list(indices)):
            trial = [k for k in kept if k != i]
            if determines([pool[k]["value"] for k in trial], on, off, self.mask):
                kept = trial
        return kept

    def build(self, key, target, care, pool, gates, distance, depth):
        mask = self.mask
        on = target & care
        off = (target ^ mask) & care
        if (not on or not off) and depth == 0:
            raise PatchError(f"{key}: the reference function is constant", EXIT_NO_PATCH)
        if not on or not off:
            tie = ("entry", {"source": "tie", "value": 0})
            if not on:
                return tie
            gates.append({"kind": "INV", "children": [tie], "value": mask})
            return ("gate", len(gates) - 1)
        solution = self.direct(target, care, pool, distance)
        if solution:
            return self.emit(solution, gates)
        support = self.smallest_support(pool, range(len(pool)), on, off)
        if support is None:
            raise PatchError(f"{key}: the implementation nets offered do not determine the new function",
                             EXIT_NO_PATCH)
        if depth >= self.args.max_depth:
            raise PatchError(f"{key}: no circuit of at most {self.args.max_gates} spare gates found, and "
                             f"{depth} decomposition steps leave {len(support)} inputs", EXIT_NO_PATCH)
        # The latest input is split first, so that it enters the patch at its last gate. Arrival
        # is estimated from logic depth and fanout, since a select line's wide tree makes it late.
        # A spare flop's enable selects between its own output and the new data, so it is split
        # first and takes one gate at the output instead of a copy in every half.
        enables = [i for i in support if pool[i].get("enable")]
        candidates = enables[:1] if enables else support[:12]
        best = None
        for select in candidates:
            value = pool[select]["value"]
            rest = [i for i in support if i != select]
            high = self.smallest_support(pool, rest, on & value, off & value)
            low = self.smallest_support(pool, rest, on & ~value, off & ~value)
            if high is None or low is None:
                continue
            score = (-round(self.lateness(pool[select])), max(len(high), len(low)), len(high) + len(low))
            if best is None or score < best[0]:
                best = (score, select, high, low)
        if best is None:
            raise PatchError(f"{key}: no input splits the new function", EXIT_NO_PATCH)
        _, select, high, low = best
        value = pool[select]["value"]
        # The split is one AOI22 on the select and its complement, with each half built inverted:
        # AOI22(s, !f1, !s, !f0) is s ? f1 : f0. A cofactor tree then takes one gate a select.
        if "AOI22" in SPARE_CLUSTER:
            halves = []
            for half_care, indices in ((care & value, high), (care & (value ^ mask), low)):
                halves.append(self.build(key, target ^ mask, half_care, [pool[i] for i in indices], gates,
                                         distance, depth + 1))
            select_ref = ("entry", pool[select])
            inverse = None
            for position, gate in enumerate(gates):
                if gate["kind"] == "INV" and gate["children"] == [select_ref]:
                    inverse = ("gate", position)
            if inverse is None:
                gates.append({"kind": "INV", "children": [select_ref], "value": value ^ mask,
                              "signature": self.gate_signature("INV", [select_ref])})
                inverse = ("gate", len(gates) - 1)
            children = [select_ref, halves[0], inverse, halves[1]]
            values = [self.ref_value(r, gates) for r in children]
            gates.append({"kind": "AOI22", "children": children, "value": evaluate_gates("AOI22", values, mask),
                          "signature": self.gate_signature("AOI22", children)})
            return ("gate", len(gates) - 1)
        parts = []
        for half_care, indices in ((care & value, high), (care & (value ^ mask), low)):
            ref = self.build(key, target, half_care, [pool[i] for i in indices], gates, distance, depth + 1)
            parts.append({"source": "built", "ref": ref, "value": self.ref_value(ref, gates)})
        solution = self.direct(target, care, [pool[select]] + parts, distance)
        if solution is None:
            raise PatchError(f"{key}: the two halves of the new function do not recombine", EXIT_NO_PATCH)
        return self.emit(solution, gates)

    def earliest(self, matches):
        """Equal nets of a buffer tree, earliest first once arrival times are known. The candidates
        file lists all of them, so that the second pass can take a net near the tree's root."""
        matches = matches[:8]
        self.offered.update(net for net, _ in matches)
        if self.timed is None:
            return matches
        names = self.implementation.net_names
        # A net near the transition limit would break it with the patch's load and wire.
        polarity = matches[0][1]
        return sorted(matches, key=lambda item: (self.slews.get(names[item[0]], 0.0) > self.args.slew_ps,
                                                 item[1] != polarity,
                                                 self.timed.get(names[item[0]], float("inf"))))

    def lateness(self, entry):
        design = self.implementation
        if entry.get("source") in ("built", "tie", "new") or "net" not in entry:
            return 0.0
        net = entry["net"]
        net = net if isinstance(net, int) else design.net_id[net]
        if self.timed is not None:
            name = design.net_names[net]
            if name not in self.timed:
                raise PatchError(f"no arrival time for net {name} in {self.args.arrivals}")
            return self.timed[name]
        return self.arrival(net)

    def arrival(self, net):
        """Estimated arrival in gate delays: one a gate, plus a quarter a load it drives."""
        design = self.implementation
        memo = self.arrivals
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            driver = design.driver[current]
            if driver is None or driver[0] != "gate":
                memo[current] = 1.0 + len(design.loads[current]) / 4.0
                continue
            inputs = design.gates[driver[1]]["inputs"]
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source in inputs if source not in memo)
                continue
            memo[current] = 1.0 + len(design.loads[current]) / 4.0 + max((memo[i] for i in inputs), default=0.0)
        return memo[net]

    # PATCH ASSEMBLY

    def assemble(self):
        implementation = self.implementation
        self.inputs = {}
        self.input_info = {}
        self.gates = []
        self.drives = {}

        def label_of(entry):
            if entry["source"] == "tie":
                key = "tie0"
                info = {"net": None, "driver": "TIELO of the spare cluster", "source": "tie"}
            elif entry["source"] == "new":
                key = f"new:{entry['register']}"
                info = {"register": self.new_registers[entry["register"]]["label"], "pin": "QN",
                        "reference": entry["register"]}
            else:
                net = entry["net"]
                key = implementation.net_names[net]
                info = {"net": key, "driver": implementation.describe(implementation.driver[net]),
                        "source": entry["source"]}
                if entry["source"] == "cut":
                    info.update(reference_net=entry["reference"], inverted=entry["inverted"],
                                alternatives=entry["alternatives"])
            if key not in self.inputs:
                label = f"p{len(self.inputs)}"
                self.inputs[key] = label
                self.input_info[label] = info
            return self.inputs[key]

        for job in self.jobs:
            names = []

            def signal(ref):
                return label_of(ref[1]) if ref[0] == "entry" else names[ref[1]]

            for gate in job["gates"]:
                kind = gate["kind"]
                pins = {pin: signal(child) for pin, child in zip(SPARE_INPUTS[kind], gate["children"])}
                output = f"n{len(self.gates)}"
                self.gates.append({"name": f"g{len(self.gates)}", "function": kind,
                                   "master": self.masters[kind]["cell"], "pins": pins, "output": output,
                                   "output_pin": self.masters[kind]["output"], "for": job["drive"]})
                names.append(output)
            self.drives[job["drive"]] = signal(job["output"])

    # VERIFICATION

    def verify(self, cuts):
        if cuts is self.cuts:
            reference_run, implementation_run = self.reference_run, self.implementation_run
        else:
            reference_run = Simulation(self.reference, cuts, set(self.args.zero))
            implementation_run = Simulation(self.implementation, cuts, set(self.args.zero))
        mask = self.mask
        implementation = self.implementation
        values = {}
        for key, label in self.inputs.items():
            if key == "tie0":
                values[label] = 0
            elif key.startswith("new:"):
                values[label] = self.new_register_value(key[4:], cuts)
            else:
                values[label] = implementation_run.values[implementation.net_id[key]]
        for gate in self.gates:
            arguments = [values[gate["pins"][pin]] for pin in SPARE_INPUTS[gate["function"]]]
            values[gate["output"]] = evaluate_gates(gate["function"], arguments, mask)
        before = sorted(k for k, v in reference_run.points.items()
                        if k in implementation_run.points and implementation_run.points[k] != v)
        patched = dict(implementation_run.points)
        for job in self.jobs:
            value = values[self.drives[job["drive"]]]
            if job["kind"] == "reg":
                register = implementation.registers[job["name"]]
                data = implementation_run.register_data(register, implementation_run.values, value)
                enable = implementation_run.enable(register["clock"])
                state = implementation_run.state[job["name"]]
                patched[job["key"]] = (enable & data) | (~enable & state & mask)
            elif job["kind"] in ("macro", "port"):
                patched[job["key"]] = value
            else:
                entry = self.new_registers[job["name"]]
                data = flop_data(self.flop, value, mask)
                enable = implementation_run.enable(entry["clock_net_id"])
                state = cuts.get(f"reg:{job['name']}")
                patched[f"reg:{job['name']}"] = (enable & data) | (~enable & state & mask)
        compared = [k for k in reference_run.points if k in patched]
        mismatches = [k for k in compared if patched[k] != reference_run.points[k]]
        unbuilt = [k for k in reference_run.points if k not in patched]
        return {"compared": len(compared), "before": before, "mismatches": mismatches, "unbuilt": unbuilt}


# REPORT

def write_json(path, data):
    directory = os.path.dirname(os.path.abspath(path))
    os.makedirs(directory, exist_ok=True)
    with open(path, "w") as handle:
        json.dump(data, handle, indent=2)
        handle.write("\n")


def run(args):
    timer = {}
    started = time.time()
    library = read_liberties(args.liberty)
    masters = check_spares(library)
    timer["liberty"] = time.time() - started

    mark = time.time()
    reference = Design(Netlist(args.ref), library, "reference")
    implementation = Design(Netlist(args.impl), library, "implementation")
    timer["netlists"] = time.time() - mark
    print(f"reference       {args.ref}: {len(reference.gates)} gates, {len(reference.registers)} registers, "
          f"{len(reference.icgs)} clock gates, {len(reference.macros)} macros")
    print(f"implementation  {args.impl}: {len(implementation.gates)} gates, {len(implementation.registers)} "
          f"registers, {len(implementation.icgs)} clock gates, {len(implementation.macros)} macros, "
          f"{implementation.skipped} cells without pins")
    absent = sorted(set(reference.input_ports) - set(implementation.input_ports))
    if absent:
        raise PatchError(f"inputs missing from the implementation: {absent[:5]}")
    absent = sorted(set(reference.macros) ^ set(implementation.macros))
    if absent:
        raise PatchError(f"macros differ between the netlists: {absent[:5]}")

    mark = time.time()
    cuts = CutValues(args.seed, args.patterns)
    patcher = Patcher(args, library, masters, reference, implementation, cuts)
    changed = patcher.compare()
    timer["simulation"] = time.time() - mark
    print(f"patterns        {args.patterns} (seed {args.seed}), confirmation seed {args.confirm_seed}")
    print(f"points          {len(patcher.reference_run.points)} compared, {len(changed)} differ; "
          f"{len(patcher.reference_only)} reference-only and "
          f"{len(patcher.implementation_only)} implementation-only points")
    for name in patcher.reference_only:
        print(f"  reference-only register {name}")
    result = {"reference": args.ref, "implementation": args.impl, "patterns": args.patterns,
              "seeds": [args.seed, args.confirm_seed], "changed": [], "new_registers": [], "inputs": {},
              "gates": [], "drives": {}, "verified": False}
    if not changed:
        print("no difference")
        result["verified"] = True
        result["status"] = "no difference"
        write_json(args.out, result)
        return EXIT_NO_DIFFERENCE

    mark = time.time()
    for key in changed:
        patcher.add_job(key)
    index = 0
    while index < len(patcher.jobs):
        patcher.solve(patcher.jobs[index])
        index += 1
    patcher.assemble()
    timer["patch"] = time.time() - mark
    if args.candidates:
        nets = {implementation.net_names[entry["net"]] if isinstance(entry["net"], int) else entry["net"]
                for job in patcher.jobs for entry in job["pool"] if "net" in entry}
        nets = sorted(nets | {implementation.net_names[net] for net in patcher.offered})
        with open(args.candidates, "w") as f:
            f.writelines(f"{net}\n" for net in nets)
        print(f"candidates      {len(nets)} implementation nets written to {args.candidates}")

    mark = time.time()
    checks = [patcher.verify(cuts), patcher.verify(CutValues(args.confirm_seed, args.patterns))]
    timer["verification"] = time.time() - mark
    verified = all(not c["mismatches"] for c in checks)

    reference_names = reference.net_names
    for job in patcher.jobs:
        entry = {"point": job["key"], "drive": job["drive"], "mismatching_patterns": job["mismatches"],
                 "reference_cone_gates": len(job["region"]),
                 "cut": [{"reference_net": reference_names[net],
                          "candidates": [{"net": implementation.net_names[n], "inverted": inv,
                                          "driver": implementation.describe(implementation.driver[n])}
                                         for n, inv in matches[:8]]}
                         for net, matches in sorted(job["cut"].items(), key=lambda item: reference_names[item[0]])],
                 "new_registers": job["new"], "gates": len(job["gates"])}
        if job["kind"] == "reg":
            entry.update(register=job["name"], pin=job["drive"].rsplit("/", 1)[1])
        result["changed"].append(entry)
    for name, entry in patcher.new_registers.items():
        result["new_registers"].append({
            "name": entry["label"], "reference": name, "function": "SDFH", "master": masters["FLOP"]["cell"],
            "clock": entry["clock"], "clock_like": f"{entry['sibling']}/CLK", "clock_gate": entry["clock_gate"],
            "gated": entry["gated"], "pins": {"D": patcher.drives[f"{entry['label']}/D"], "SE": "tie0", "SI": "tie0"},
            "output": {"QN": f"{entry['label']}/QN"}})
    result.update(inputs=patcher.input_info, gates=patcher.gates, drives=patcher.drives,
                  spare_clusters=clusters_needed([g["function"] for g in patcher.gates]),
                  checks=[{"seed": seed, "compared_points": c["compared"], "differing_before": len(c["before"]),
                           "mismatches_after": c["mismatches"][:20]}
                          for seed, c in zip((args.seed, args.confirm_seed), checks)],
                  verified=verified, seconds={k: round(v, 1) for k, v in timer.items()})
    write_json(args.out, result)

    print("changed points")
    for job in patcher.jobs:
        print(f"  {job['key']}: {job['mismatches']} patterns differ, reference cone {len(job['region'])} gates, "
              f"{len(job['cut'])} cut nets, drive {job['drive']}")
        for net, matches in sorted(job["cut"].items(), key=lambda item: reference_names[item[0]]):
            best, inverted = matches[0]
            print(f"    cut {reference_names[net]} = {'!' if inverted else ''}{implementation.net_names[best]}"
                  f" ({implementation.describe(implementation.driver[best])}; {len(matches)} candidates)")
    for name, entry in patcher.new_registers.items():
        print(f"new register {entry['label']} = {name}: clock {entry['clock']} like {entry['sibling']}, "
              f"gate {entry['clock_gate']}")
    print("inputs")
    for label, info in patcher.input_info.items():
        text = info.get("net") or (f"{info['register']}/QN" if "register" in info else "tie0")
        print(f"  {label} = {text} ({info.get('driver', 'new register')}, {info.get('source', 'new')})")
    print("gates")
    for gate in patcher.gates:
        pins = ", ".join(f"{p}={v}" for p, v in gate["pins"].items())
        print(f"  {gate['name']} {gate['function']:5} ({gate['master']}) {pins} -> {gate['output']}")
    for pin, net in patcher.drives.items():
        print(f"  drive {pin} <- {net}")
    print(f"spare clusters  {result['spare_clusters']} "
          f"({len(patcher.gates)} gates, {len(patcher.new_registers)} flops)")
    for seed, check in zip((args.seed, args.confirm_seed), checks):
        print(f"check seed {seed}: {check['compared']} points, {len(check['before'])} differ before, "
              f"{len(check['mismatches'])} after {check['mismatches'][:5]}")
    print("seconds         " + ", ".join(f"{k} {v:.1f}" for k, v in timer.items()) +
          f", total {time.time() - started:.1f}")
    if not verified:
        print("patch NOT verified")
        return EXIT_NOT_VERIFIED
    print("patch verified")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch on spare cells.")
    parser.add_argument("--ref", required=True, help="reference netlist (patched RTL, synthesized)")
    parser.add_argument("--impl", required=True, help="implementation netlist (routed database)")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files with cell functions")
    parser.add_argument("--out", required=True, help="patch JSON")
    parser.add_argument("--impl-def", help="implementation DEF, to rank equal nets by distance")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--confirm-seed", type=int, default=2)
    parser.add_argument("--max-gates", type=int, default=5, help="gates in one exact search")
    parser.add_argument("--max-depth", type=int, default=4, help="cofactor splits when the exact search fails")
    parser.add_argument("--zero", action="append", default=["scan_en"], help="inputs held low")
    parser.add_argument("--candidates", help="write the implementation nets that the patch may read")
    parser.add_argument("--arrivals", help="arrival times (ps) of the candidate nets, one 'net time' a line; "
                                           "the latest input then enters the patch last")
    parser.add_argument("--slew-ps", type=float, default=75.0,
                        help="with arrival times, a net whose transition is above this takes no patch load "
                             "where another equal net or the net's own cone can serve")
    parser.add_argument("--new-registers", choices=["ungated", "gated"], default="ungated",
                        help="clock of a new register: the spare flop's own ungated clock, with its enable as "
                             "feedback logic, or a gated clock net of the implementation")
    args = parser.parse_args()
    if args.patterns % 64 or args.seed == args.confirm_seed:
        parser.error("patterns must be a multiple of 64 and the two seeds must differ")
    try:
        status = run(args)
    except PatchError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        write_json(args.out, {"reference": args.ref, "implementation": args.impl, "verified": False,
                              "error": str(error)})
        return error.status
    return status


if __name__ == "__main__":
    sys.exit(main())
