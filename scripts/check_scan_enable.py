#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_scan_enable.py: source and function of every SCE pin
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from itertools import product

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_\w+$")
CLOCK_GATE = "sg13g2_slgcp_1"
BUFFER = re.compile(r"^sg13g2_(?:buf_\w+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\w+$")
TEST_ENTERED = re.compile(r"^u_test_control[./]test_entered(?:\$\S*)?$")
ENABLE_PORTS = ("scan_en", "scan_mode")
ENABLE_INPUTS = ("scan_en", "scan_mode", "test_entered")

SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}
CONSTANTS = {"0": "const 0", "1": "const 1"}
ERRORS_SHOWN = 20
CONE_SHOWN = 8


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r"""
    (\w+)\s*\(([^)]*)\)\s*\{
  | (\})
  | (\w+)\s*:\s*("[^"]*"|[^;{}"]*?)\s*;
  | (\w+\s*\([^)]*\)\s*;)
  | (\s+)
  | (.)
""", re.S | re.X)


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    cell = None
    pins = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value, _, _, other = match.groups()
        if other:
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}: line {line}: cannot read {text[match.start():match.start() + 30]!r}")

        if group:
            stack.append(group)
            names = [name.strip().strip('"') for name in argument.split(",")]
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "sequential": False, "clock_gate": False}
                cells[names[0]] = cell
            elif cell is not None and len(stack) == 3 and group == "pin":
                pins = names
                for name in pins:
                    cell["pins"][name] = {"direction": None, "function": None}
            elif cell is not None and len(stack) == 3 and group in SEQUENTIAL_GROUPS:
                cell["sequential"] = True

        elif close:
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed == "cell" and len(stack) == 1:
                cell = None
            elif closed == "pin" and len(stack) == 2:
                pins = []

        elif attribute and cell is not None:
            value = value.strip().strip('"')
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["sequential"] = True
                cell["clock_gate"] = True
            elif len(stack) == 3 and stack[2] == "pin" and attribute in ("direction", "function"):
                for name in pins:
                    cell["pins"][name][attribute] = value

    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    return cells


# Precedence from high to low: ' and !, then ^, then * & and juxtaposition, then + |
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read Liberty function {text!r}")
        position = match.end()
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        else:
            tokens.append((symbol, None))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index][0]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&", "var", "const", "(", "!"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        kind, value = take()
        if kind in ("var", "const"):
            node = (kind, value)
        elif kind == "(":
            node = parse_or()
            if take()[0] != ")":
                raise CheckError(f"unbalanced Liberty function {text!r}")
        else:
            raise CheckError(f"cannot read Liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() != "end":
        raise CheckError(f"cannot read Liberty function {text!r}")
    return tree


def function_inputs(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_inputs(branch) for branch in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire"}
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group(kind)
            if kind == "escaped":
                kind = "name"
                value = value[1:]
            self.tokens.append((kind, value, match.start()))
        self.tokens.append(("end", "end of file", len(text)))
        self.index = 0

    def fail(self, message):
        position = self.tokens[self.index][2]
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"netlist line {line}: {message}")

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.tokens[self.index]
        if token[0] == "other" or (kind and token[0] != kind) or (value and token[1] != value):
            expected = value or kind or "a netlist item"
            self.fail(f"expected {expected}, found {token[1]!r}")
        self.index += 1
        return token

    def accept(self, value):
        if self.tokens[self.index][0] == "symbol" and self.tokens[self.index][1] == value:
            self.index += 1
            return True
        return False

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            self.take("name", "module")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} defined twice")
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take("name")[1])
        self.take("symbol", "(")
        if not self.accept(")"):
            module.ports.append(self.take("name")[1])
            while self.accept(","):
                module.ports.append(self.take("name")[1])
            self.take("symbol", ")")
        self.take("symbol", ";")

        while True:
            kind, value, _ = self.peek()
            if kind != "name":
                self.fail(f"unexpected {value!r}")
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module):
        keyword = self.take()[1]
        if keyword != "wire" and self.peek()[1] == "wire":
            self.take()
        span = None
        if self.accept("["):
            high = int(self.take("number")[1])
            self.take("symbol", ":")
            low = int(self.take("number")[1])
            self.take("symbol", "]")
            span = (high, low)
        while True:
            name = self.take("name")[1]
            if span is not None:
                if module.ranges.get(name, span) != span:
                    self.fail(f"{name} declared with two ranges")
                module.ranges[name] = span
            if keyword != "wire":
                module.directions[name] = keyword
            if not self.accept(","):
                break
        self.take("symbol", ";")

    def assignment(self, module):
        while True:
            target = self.expression()
            self.take("symbol", "=")
            source = self.expression()
            module.assigns.append((target, source))
            if not self.accept(","):
                break
        self.take("symbol", ";")

    def instance(self, module):
        cell = self.take("name")[1]
        name = self.take("name")[1]
        self.take("symbol", "(")
        connections = {}
        if not self.accept(")"):
            while True:
                self.take("symbol", ".")
                pin = self.take("name")[1]
                if pin in connections:
                    self.fail(f"pin {pin} of {name} connected twice")
                self.take("symbol", "(")
                connections[pin] = None if self.accept(")") else self.expression()
                if connections[pin] is not None:
                    self.take("symbol", ")")
                if not self.accept(","):
                    break
            self.take("symbol", ")")
        self.take("symbol", ";")
        module.instances.append((cell, name, connections))

    def expression(self):
        kind, value, _ = self.peek()
        if kind == "constant":
            self.take()
            return ("const", constant_bits(value))
        if kind == "name":
            self.take()
            if self.accept("["):
                high = int(self.take("number")[1])
                low = high
                if self.accept(":"):
                    low = int(self.take("number")[1])
                self.take("symbol", "]")
                return ("select", value, high, low)
            return ("name", value)
        if self.accept("{"):
            if self.peek()[0] == "number":
                count = int(self.take()[1])
                self.take("symbol", "{")
                parts = self.expression_list()
                self.take("symbol", "}")
                self.take("symbol", "}")
                return ("concat", parts * count)
            parts = self.expression_list()
            self.take("symbol", "}")
            return ("concat", parts)
        self.fail(f"cannot read connection {value!r}")

    def expression_list(self):
        parts = [self.expression()]
        while self.accept(","):
            parts.append(self.expression())
        return parts


def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "")
    base = BASES[match.group(2).lower()]
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"constant {text} holds x or z")
    value = int(digits, base)
    return [CONSTANTS[str((value >> shift) & 1)] for shift in range(width - 1, -1, -1)]


def expression_bits(module, expression, where):
    kind = expression[0]
    if kind == "const":
        return expression[1]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expression_bits(module, part, where)]
    name = expression[1]
    if kind == "name":
        bracket = re.fullmatch(r"(.+)\[\d+\]", name)
        if bracket and bracket.group(1) in module.ranges:
            raise CheckError(f"{where}: {name} may be a bit of bus {bracket.group(1)} or a net of its own")
        return module.bits(name)
    if name not in module.ranges:
        raise CheckError(f"{where}: bit select of {name}, which is not a declared bus")
    high, low = module.ranges[name]
    selected = expression[2:]
    for index in selected:
        if not min(high, low) <= index <= max(high, low):
            raise CheckError(f"{where}: {name}[{index}] is outside [{high}:{low}]")
    step = -1 if selected[0] >= selected[1] else 1
    return [f"{name}[{index}]" for index in range(selected[0], selected[1] + step, step)]


# ---------------------------------------------------------------------------
# Flat view
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, modules, liberty):
        instantiated = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise CheckError(f"expected one top module, found {len(tops)}: {' '.join(tops[:5])}")
        self.top = modules[tops[0]]
        self.modules = modules
        self.liberty = liberty
        self.parent = {}
        self.cells = []
        self.elaborate(self.top, "", 0)

        self.drivers = defaultdict(list)
        for constant in CONSTANTS.values():
            if constant in self.parent:
                self.drivers[self.find(constant)].append(("const", constant))
        for port in self.top.ports:
            direction = self.top.directions.get(port)
            if direction is None:
                raise CheckError(f"port {port} has no direction")
            if direction != "output":
                for bit in self.top.bits(port):
                    self.drivers[self.find(bit)].append((direction, bit))
        for index, (cell, _, pins) in enumerate(self.cells):
            library = liberty.get(cell)
            for pin, bits in pins.items():
                if library is None or pin not in library["pins"]:
                    direction = "unknown"
                else:
                    direction = library["pins"][pin]["direction"]
                if direction in ("output", "inout", "unknown"):
                    for bit in bits:
                        self.drivers[self.find(bit)].append((direction, index, pin))

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while key != root:
            parent[key], key = root, parent[key]
        return root

    def union(self, kept, joined):
        self.parent.setdefault(kept, kept)
        self.parent.setdefault(joined, joined)
        kept_root = self.find(kept)
        joined_root = self.find(joined)
        if kept_root != joined_root:
            self.parent[joined_root] = kept_root

    def elaborate(self, module, prefix, depth):
        if depth > 64:
            raise CheckError(f"module hierarchy deeper than 64 at {prefix}")

        def local(bits):
            return [bit if bit.startswith("const ") else prefix + bit for bit in bits]

        for target, source in module.assigns:
            where = f"assign in {module.name}"
            target_bits = local(expression_bits(module, target, where))
            source_bits = local(expression_bits(module, source, where))
            if len(target_bits) != len(source_bits):
                raise CheckError(f"{where}: {len(target_bits)} bits assigned from {len(source_bits)}")
            for target_bit, source_bit in zip(target_bits, source_bits):
                self.union(source_bit, target_bit)

        for cell, name, connections in module.instances:
            where = f"{prefix}{name}"
            child = self.modules.get(cell)
            if child is None:
                pins = {}
                for pin, expression in connections.items():
                    if expression is not None:
                        pins[pin] = local(expression_bits(module, expression, where))
                        for bit in pins[pin]:
                            self.parent.setdefault(bit, bit)
                self.cells.append((cell, where, pins))
                continue

            child_prefix = f"{where}/"
            for pin, expression in connections.items():
                if child.directions.get(pin) is None:
                    raise CheckError(f"{where}: module {cell} has no port {pin}")
                if expression is None:
                    continue
                actual = local(expression_bits(module, expression, where))
                formal = [child_prefix + bit for bit in child.bits(pin)]
                if len(actual) != len(formal):
                    raise CheckError(f"{where}: port {pin} has {len(formal)} bits, connected to {len(actual)}")
                for actual_bit, formal_bit in zip(actual, formal):
                    self.union(actual_bit, formal_bit)
            self.elaborate(child, child_prefix, depth + 1)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if not drivers:
            raise CheckError(f"net {net} has no driver")
        if len(drivers) > 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        driver = drivers[0]
        if driver[0] == "unknown":
            cell, name, _ = self.cells[driver[1]]
            raise CheckError(f"net {net} reaches pin {driver[2]} of {name}, cell {cell} not in the Liberty")
        if driver[0] == "inout":
            raise CheckError(f"net {net} reaches an inout")
        return driver

    def pin_net(self, index, pin):
        cell, name, pins = self.cells[index]
        bits = pins.get(pin)
        if not bits:
            raise CheckError(f"pin {pin} of {name} ({cell}) is not connected")
        if len(bits) != 1:
            raise CheckError(f"pin {pin} of {name} ({cell}) has {len(bits)} bits")
        return self.find(bits[0])


# ---------------------------------------------------------------------------
# Buffer tree
# ---------------------------------------------------------------------------
def repeater_kind(cell, liberty):
    if not (BUFFER.match(cell) or INVERTER.match(cell)):
        return None
    library = liberty.get(cell)
    if library is None:
        raise CheckError(f"cell {cell} not in the Liberty")
    inputs = [pin for pin, data in library["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in library["pins"].items() if data["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not library["pins"][outputs[0]]["function"]:
        raise CheckError(f"cell {cell} is not a one-input repeater in the Liberty")
    tree = parse_function(library["pins"][outputs[0]]["function"])
    response = [evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
    kind = "buffer" if response == [0, 1] else "inverter" if response == [1, 0] else None
    if kind is None or (kind == "buffer") != bool(BUFFER.match(cell)):
        raise CheckError(f"Liberty function of {cell} does not match its name")
    return kind, inputs[0], outputs[0]


def trace_repeaters(design, net, repeaters):
    # Entries (net, inversions, repeaters, repeater cell), from the pin back to the first other driver
    path = [(net, 0, 0, None)]
    inversions = 0
    visited = {net}
    while True:
        driver = design.driver(net)
        if driver[0] != "output":
            return path, driver
        index, pin = driver[1], driver[2]
        cell = design.cells[index][0]
        if cell not in repeaters:
            repeaters[cell] = repeater_kind(cell, design.liberty)
        kind = repeaters[cell]
        if kind is None or pin != kind[2]:
            return path, driver
        net = design.pin_net(index, kind[1])
        if net in visited:
            raise CheckError(f"repeater loop through {design.cells[index][1]}")
        visited.add(net)
        inversions += kind[0] == "inverter"
        path.append((net, inversions, len(path), index))


def constant_value(design, driver):
    if driver[0] == "const":
        return int(driver[1][-1])
    if driver[0] == "output":
        function = design.liberty[design.cells[driver[1]][0]]["pins"][driver[2]]["function"]
        if function in ("0", "1"):
            return int(function)
    return None


def driver_label(design, driver):
    if driver[0] == "const":
        return driver[1]
    if driver[0] == "input":
        return f"port {driver[1]}"
    cell, name, _ = design.cells[driver[1]]
    return f"{cell} {name} pin {driver[2]}"


# ---------------------------------------------------------------------------
# Enable cone
# ---------------------------------------------------------------------------
def trace_cone(design, net, test_entered, nodes, cone_cells, active):
    if net in nodes:
        return
    if net in active:
        raise CheckError(f"combinational loop through net {net}")
    active.add(net)
    driver = design.driver(net)

    if driver[0] == "const":
        nodes[net] = ("const", int(driver[1][-1]))
    elif driver[0] == "input":
        if driver[1] not in ENABLE_PORTS:
            raise CheckError(f"enable cone reaches port {driver[1]}")
        nodes[net] = ("input", driver[1])
    elif driver[1] == test_entered and driver[2] == "Q":
        nodes[net] = ("input", "test_entered")
    else:
        index, pin = driver[1], driver[2]
        cell, name, _ = design.cells[index]
        library = design.liberty[cell]
        function = library["pins"][pin]["function"]
        if library["sequential"] or not function:
            raise CheckError(f"enable cone reaches {cell} {name} pin {pin}")
        tree = parse_function(function)
        inputs = {}
        for variable in sorted(function_inputs(tree)):
            inputs[variable] = design.pin_net(index, variable)
        nodes[net] = ("cell", tree, inputs)
        cone_cells.append(index)
        for input_net in inputs.values():
            trace_cone(design, input_net, test_entered, nodes, cone_cells, active)

    active.discard(net)


def cone_value(nodes, net, values, memo):
    if net not in memo:
        node = nodes[net]
        if node[0] == "const":
            memo[net] = node[1]
        elif node[0] == "input":
            memo[net] = values[node[1]]
        else:
            pins = {pin: cone_value(nodes, input_net, values, memo) for pin, input_net in node[2].items()}
            memo[net] = evaluate(node[1], pins)
    return memo[net]


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def count_label(counter):
    return ", ".join(f"{cell} {count}" for cell, count in sorted(counter.items()))


def check(netlist, liberty_path, tied_low):
    errors = []

    for path in (netlist, liberty_path):
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    liberty = read_liberty(liberty_path)
    design = Design(Parser(open(netlist).read()).modules(), liberty)

    print(f"{'netlist':<22}{netlist}")
    print(f"{'liberty':<22}{liberty_path}")
    print(f"{'cell instances':<22}{len(design.cells)}")

    # Scan cells
    flops = Counter()
    gates = Counter()
    scan_pins = []
    for index, (cell, name, pins) in enumerate(design.cells):
        library = liberty.get(cell)
        has_sce = library is not None and "SCE" in library["pins"]
        if not (SCAN_FLOP.match(cell) or cell == CLOCK_GATE or has_sce):
            continue
        if library is None:
            raise CheckError(f"cell {cell} of {name} not in the Liberty")
        is_gate = library["clock_gate"]
        (gates if is_gate else flops)[cell] += 1
        scan_pins.append((index, is_gate))

    print(f"{'scan flip-flops':<22}{sum(flops.values()):<8}({count_label(flops)})")
    print(f"{'clock gates':<22}{sum(gates.values()):<8}({count_label(gates)})")
    if not flops:
        raise CheckError("no scan flip-flop in the netlist")

    # Tie cells named after the register are skipped
    registers = [index for index, (cell, name, _) in enumerate(design.cells)
                 if TEST_ENTERED.match(name) and liberty.get(cell, {}).get("sequential")]
    if len(registers) != 1:
        raise CheckError(f"expected one test-entry register, found {len(registers)}")
    test_entered = registers[0]
    register_cell, register_name, _ = design.cells[test_entered]
    if "Q" not in liberty[register_cell]["pins"]:
        raise CheckError(f"test-entry register {register_name} is a {register_cell}, which has no Q")

    # Buffer trees behind every SCE pin
    repeaters = {}
    sources = defaultdict(list)
    exempted = []
    unknown_exemptions = set(tied_low)
    for index, is_gate in scan_pins:
        cell, name, _ = design.cells[index]
        try:
            path, root_driver = trace_repeaters(design, design.pin_net(index, "SCE"), repeaters)
        except CheckError as error:
            errors.append(f"SCE of {name}: {error}")
            continue

        if name in tied_low:
            unknown_exemptions.discard(name)
            value = constant_value(design, root_driver)
            if not is_gate or value is None:
                errors.append(f"SCE of {name} ({cell}) is not tied, driver {driver_label(design, root_driver)}")
            elif value ^ (path[-1][1] & 1):
                errors.append(f"SCE of {name} ({cell}) is tied high")
            else:
                exempted.append(name)
            continue

        source = [step for step in path if step[1] % 2 == 0][-1]
        sources[source[0]].append((name, path[1:source[2] + 1]))

    for name in sorted(unknown_exemptions):
        errors.append(f"--tied-low {name}: no clock gate of that name")

    if not sources:
        errors.append("no SCE pin reaches a single driven net")
        return errors
    ranked = sorted(sources.items(), key=lambda item: -len(item[1]))
    source_net = ranked[0][0]
    levels = Counter()
    tree_cells = set()
    for _, repeater_path in ranked[0][1]:
        levels[len(repeater_path)] += 1
        tree_cells.update(step[3] for step in repeater_path)
    for net, pins in ranked[1:]:
        names = [name for name, _ in pins]
        shown = " ".join(names[:3])
        errors.append(f"SCE pins on {net} instead of {source_net}: {len(names)} (driver "
                      f"{driver_label(design, design.driver(net))}): {shown}{' ...' if len(names) > 3 else ''}")

    kinds = Counter(repeaters[design.cells[index][0]][0] for index in tree_cells)
    level_label = ", ".join(f"{level}: {count}" for level, count in sorted(levels.items()))
    print(f"{'SCE source net':<22}{source_net}  ({driver_label(design, design.driver(source_net))})")
    print(f"{'SCE pins on source':<22}{len(ranked[0][1])}")
    print(f"{'buffer levels':<22}{min(levels)} to {max(levels)}  (pins per level {level_label})")
    print(f"{'buffer tree':<22}{len(tree_cells)} cells  (buffers {kinds['buffer']}, inverters {kinds['inverter']})")
    if tied_low:
        print(f"{'SCE tied low':<22}{len(exempted)}  {' '.join(exempted)}")

    # Function of the source net
    print(f"{'test-entry register':<22}{register_name}  ({register_cell})")
    nodes = {}
    cone_cells = []
    try:
        trace_cone(design, source_net, test_entered, nodes, cone_cells, set())
    except CheckError as error:
        errors.append(f"enable cone of {source_net}: {error}")
        return errors
    reached = {node[1] for node in nodes.values() if node[0] == "input"}
    cone_label = ", ".join(f"{design.cells[index][0]} {design.cells[index][1]}" for index in cone_cells[:CONE_SHOWN])
    print(f"{'enable cone':<22}{len(cone_cells)} cells  ({cone_label}{' ...' if len(cone_cells) > CONE_SHOWN else ''})")
    print(f"{'cone inputs':<22}{', '.join(name for name in ENABLE_INPUTS if name in reached)}")
    for name in ENABLE_INPUTS:
        if name not in reached:
            errors.append(f"enable cone does not reach {name}")

    print()
    print("  ".join(ENABLE_INPUTS) + "  source")
    for combination in product((0, 1), repeat=len(ENABLE_INPUTS)):
        values = dict(zip(ENABLE_INPUTS, combination))
        value = cone_value(nodes, source_net, values, {})
        expected = int(all(combination))
        columns = "  ".join(f"{bit:>{len(name)}}" for name, bit in zip(ENABLE_INPUTS, combination))
        print(f"{columns}  {value:>6}{'' if value == expected else '  expected ' + str(expected)}")
        if value != expected:
            errors.append(f"source net {source_net} is {value} for {values}, not their AND")

    return errors


def main():
    parser = argparse.ArgumentParser(description="Check that every SCE pin is driven, through buffers, by "
                                                 "scan_en AND scan_mode AND the test-entry register.")
    parser.add_argument("netlist", help="gate-level Verilog netlist")
    default_liberty = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib",
                                   "sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--liberty", default=default_liberty, help="standard-cell Liberty")
    parser.add_argument("--tied-low", action="append", default=[], metavar="INSTANCE",
                        help="clock gate whose SCE is allowed to be tied low")
    arguments = parser.parse_args()

    try:
        errors = check(arguments.netlist, arguments.liberty, set(arguments.tied_low))
    except (CheckError, OSError) as error:
        errors = [str(error)]

    print()
    for error in errors[:ERRORS_SHOWN]:
        print(f"error: {error}")
    if len(errors) > ERRORS_SHOWN:
        print(f"error: {len(errors) - ERRORS_SHOWN} more")
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
