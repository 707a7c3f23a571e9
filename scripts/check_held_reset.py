#!/usr/bin/env python3
# Held-bus reset structure check

import argparse
import os
import re
import sys
import time

HELD_NAME = re.compile(r"u_apb_regs\.held_bus\[(\d+)\]_reg")
HELD_COUNT = 84
SOURCE_REGISTER = "u_core_reset_pclk.stage2_reg"
RESET_PORTS = ("rst_n", "presetn")
MODE_PORTS = ("test_mode", "scan_en")
MAX_CONE_INPUTS = 16
STATE_GROUPS = {"ff": "register", "ff_bank": "register", "latch": "latch", "latch_bank": "latch",
                "statetable": "state cell", "memory": "macro"}
X = "x"


class CheckError(Exception):
    pass


def kit_library(relative):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.ref", relative)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,\n]|[^\s(){}:;,"\[]+(?:\[[^\]]*\])?|\S')


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def fail(message):
        raise CheckError("%s: cannot parse Liberty near token %d (%r): %s"
                         % (path, position, " ".join(tokens[position:position + 6]), message))

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def body(group):
        nonlocal position
        while True:
            skip_lines()
            if position >= len(tokens):
                fail("missing closing brace")
            name = tokens[position]
            if name == "}":
                position += 1
                return
            if name == ";":
                position += 1
                continue
            position += 1
            if position >= len(tokens):
                fail("statement cut off")
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(part.strip('"') for part in value)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                skip_lines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                fail("expected ':' or '(' after %r" % name)

    # Close the file as if it were a group
    top = Group("file", [])
    end = len(tokens)
    tokens.append("}")
    body(top)
    if position != end + 1:
        fail("text after the library group")
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise CheckError("%s: expected one library group, found %d" % (path, len(libraries)))
    return libraries[0]


class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise CheckError("cannot parse function %r" % text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError("cannot parse function %r" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.position += 1
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.position += 1
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.peek()
        if token == "!":
            self.position += 1
            node = ("not", self.parse_unary())
        elif token == "(":
            self.position += 1
            node = self.parse_or()
            if self.peek() != ")":
                raise CheckError("unbalanced parentheses in function %r" % self.text)
            self.position += 1
        elif token in ("0", "1"):
            self.position += 1
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            self.position += 1
            node = ("var", token)
        else:
            raise CheckError("cannot parse function %r" % self.text)
        while self.peek() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def variables(self):
        found = []

        def walk(node):
            if node[0] == "var":
                if node[1] not in found:
                    found.append(node[1])
            elif node[0] != "const":
                for child in node[1:]:
                    walk(child)
        walk(self.tree)
        return found

    def evaluate(self, values):
        def walk(node):
            kind = node[0]
            if kind == "const":
                return node[1]
            if kind == "var":
                return values[node[1]]
            if kind == "not":
                return 1 - walk(node[1])
            left, right = walk(node[1]), walk(node[2])
            if kind == "and":
                return left & right
            if kind == "or":
                return left | right
            return left ^ right
        return walk(self.tree)


class CellType:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state_outputs = {}
        self.unknown_outputs = {}
        self.state = False
        self.kind = "cell"
        self.clear = None
        self.preset = None


def truth_table(expression, inputs):
    table = []
    for index in range(1 << len(inputs)):
        values = {pin: (index >> bit) & 1 for bit, pin in enumerate(inputs)}
        table.append(expression.evaluate(values))
    return table


def read_library(path, library, cells):
    count = 0
    for group in library.groups:
        if group.kind != "cell":
            continue
        cell = CellType(group.arguments[0])
        state_variables = {}
        for child in group.groups:
            if child.kind in STATE_GROUPS:
                cell.state = True
                cell.kind = STATE_GROUPS[child.kind]
            if child.kind in ("ff", "latch") and len(child.arguments) >= 2:
                state_variables[child.arguments[0]] = 0
                state_variables[child.arguments[1]] = 1
                for attribute in ("clear", "preset"):
                    if attribute in child.attributes:
                        setattr(cell, attribute, Expression(child.attributes[attribute]))
        for child in group.groups:
            if child.kind not in ("pin", "bus"):
                continue
            if len(child.arguments) != 1:
                raise CheckError("%s: cell %s has a pin group of %d names" % (path, cell.name, len(child.arguments)))
            pin = re.sub(r"\[.*\]$", "", child.arguments[0])
            direction = child.attributes.get("direction", "").strip('"')
            if direction not in ("input", "output", "inout", "internal"):
                raise CheckError("%s: cell %s pin %s has direction %r" % (path, cell.name, pin, direction))
            if direction == "internal":
                continue
            cell.directions[pin] = direction
            if direction == "input":
                continue
            function = child.attributes.get("function")
            if "three_state" in child.attributes or direction == "inout":
                cell.unknown_outputs[pin] = "three-state or bidirectional output"
            elif cell.state:
                if function in state_variables:
                    cell.state_outputs[pin] = state_variables[function]
                else:
                    cell.state_outputs[pin] = None
            elif function is None:
                cell.unknown_outputs[pin] = "output without a function"
            else:
                expression = Expression(function)
                cell.functions[pin] = (expression, expression.variables())

        # Tabulate every combinational output
        for pin, (expression, inputs) in list(cell.functions.items()):
            for name in inputs:
                if cell.directions.get(name) != "input":
                    raise CheckError("%s: cell %s function of %s uses %s, not an input pin"
                                     % (path, cell.name, pin, name))
            cell.functions[pin] = (inputs, truth_table(expression, inputs))
        cells[cell.name] = cell
        count += 1
    return count


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
BEHAVIOUR = {"parameter", "localparam", "defparam", "always", "initial", "generate", "function", "task"}


def constant_bits(token):
    match = re.fullmatch(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return [int(bit) for bit in format(int(token), "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if per_digit is None:
        bits = [X] * width if re.search(r"[xz?]", digits) else [int(bit) for bit in format(int(digits), "b")]
    else:
        for digit in digits:
            if digit in "xz?":
                bits.extend([X] * per_digit)
            else:
                bits.extend(int(bit) for bit in format(int(digit, 16), "0%db" % per_digit))
    return ([0] * max(0, width - len(bits)) + bits)[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.escaped = set()
        self.assigns = []
        self.instances = {}


class VerilogReader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0

    def fail(self, message):
        near = " ".join(self.tokens[self.position:self.position + 8])
        raise CheckError("%s: cannot parse near %r: %s" % (self.path, near, message))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("file cut off")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.fail("expected %r" % expected)
        self.position += 1
        return token

    def identifier(self, module=None):
        token = self.take()
        if token.startswith("\\"):
            if module is not None:
                module.escaped.add(token[1:])
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            self.fail("expected an identifier")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected a number")
        return int(token)

    def select(self):
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        return msb, lsb

    # Read an expression as raw references, most significant first
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            items = []
            while True:
                items.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return items
        if token is not None and (token[0].isdigit() or token.startswith("'")):
            self.take()
            return [("const", bit) for bit in constant_bits(token)]
        signal = self.identifier()
        if self.peek() == "[":
            return [("ref", signal, self.select())]
        return [("ref", signal, None)]

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "#":
            self.fail("module parameters are not expected in a flat netlist")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in DECLARATIONS:
                    self.fail("ANSI port declarations are not supported")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in DECLARATIONS:
                self.declaration(module, keyword)
            elif keyword == "assign":
                while True:
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression()))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif keyword in BEHAVIOUR:
                self.fail("unexpected %r in a gate-level netlist" % keyword)
            else:
                self.position -= 1
                self.instance(module)

    def declaration(self, module, keyword):
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        declared = self.select() if self.peek() == "[" else None
        while True:
            signal = self.identifier(module)
            if declared is not None:
                module.vectors[signal] = declared
            if keyword in ("input", "output", "inout"):
                module.ports[signal] = keyword
            if keyword in ("supply0", "supply1"):
                module.assigns.append(([("ref", signal, None)], [("const", int(keyword == "supply1"))]))
            if self.peek() == "=":
                self.take("=")
                module.assigns.append(([("ref", signal, None)], self.expression()))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell_type = self.identifier()
        if self.peek() == "#":
            self.fail("instance parameters are not expected in a gate-level netlist")
        name = self.identifier()
        if self.peek() == "[":
            self.fail("instance arrays are not supported")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            if self.peek() != ".":
                self.fail("positional connections are not supported")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.fail("instance %s defined twice" % name)
        module.instances[name] = (cell_type, connections)

    def read(self):
        modules = {}
        while self.position < len(self.tokens):
            module = self.module()
            modules[module.name] = module
        return modules


class Design:
    def __init__(self, path, top, cells):
        if not os.path.isfile(path):
            raise CheckError("netlist %s not found" % path)
        modules = VerilogReader(path).read()
        if top not in modules:
            raise CheckError("%s: no module %s (found %s)" % (path, top, ", ".join(sorted(modules)) or "none"))
        module = modules[top]
        self.module = module
        self.cells = cells
        self.instances = {}
        self.drivers = {}

        # Name every net bit
        def bits(items):
            result = []
            for item in items:
                if item[0] == "const":
                    result.append(item)
                    continue
                _, signal, selected = item
                if selected is None and signal not in module.vectors:
                    result.append(("net", signal))
                    continue
                if signal not in module.vectors:
                    raise CheckError("%s: %s is selected but not declared as a vector" % (path, signal))
                msb, lsb = selected or module.vectors[signal]
                step = -1 if msb >= lsb else 1
                for index in range(msb, lsb + step, step):
                    net = "%s[%d]" % (signal, index)
                    if net in module.escaped:
                        raise CheckError("%s: bit %s of a vector has the name of an escaped net" % (path, net))
                    result.append(("net", net))
            return result

        def drive(net, driver):
            if net in self.drivers:
                raise CheckError("%s: net %s has two drivers, %s and %s"
                                 % (path, net, describe(self.drivers[net]), describe(driver)))
            self.drivers[net] = driver

        # Drive nets from the input ports
        for port, direction in module.ports.items():
            if direction == "inout":
                raise CheckError("%s: bidirectional port %s" % (path, port))
            if direction == "input":
                for kind, net in bits([("ref", port, None)]):
                    drive(net, ("port", port))

        # Drive nets from assigns
        for left, right in module.assigns:
            left_bits, right_bits = bits(left), bits(right)
            if len(left_bits) != len(right_bits):
                raise CheckError("%s: assign of %d bits to %d bits" % (path, len(right_bits), len(left_bits)))
            for (kind, net), source in zip(left_bits, right_bits):
                if kind != "net":
                    raise CheckError("%s: assign to a constant" % path)
                drive(net, ("const", source[1]) if source[0] == "const" else ("alias", source[1]))

        # Drive nets from cell outputs
        for name, (cell_type, connections) in module.instances.items():
            if cell_type in modules:
                raise CheckError("%s: instance %s of module %s, the netlist is not flat" % (path, name, cell_type))
            cell = cells.get(cell_type)
            if cell is None:
                raise CheckError("%s: instance %s of cell %s, found in no Liberty file" % (path, name, cell_type))
            pins = {}
            for pin, items in connections.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError("%s: instance %s (%s) has no pin %s" % (path, name, cell_type, pin))
                expanded = bits(items)
                pins[pin] = expanded
                if direction == "input":
                    continue
                for index, (kind, net) in enumerate(reversed(expanded)):
                    if kind != "net":
                        raise CheckError("%s: output %s of %s is tied to a constant" % (path, pin, name))
                    drive(net, ("cell", name, pin if len(expanded) == 1 else "%s[%d]" % (pin, index)))
            self.instances[name] = (cell_type, pins)

    def input_net(self, instance, pin):
        connection = self.instances[instance][1].get(pin)
        if not connection:
            raise CheckError("input %s of %s (%s) is not connected" % (pin, instance, self.instances[instance][0]))
        if len(connection) != 1:
            raise CheckError("input %s of %s has %d bits" % (pin, instance, len(connection)))
        return connection[0]


def describe(driver):
    if driver[0] == "port":
        return "port %s" % driver[1]
    if driver[0] == "const":
        return "constant %s" % driver[1]
    if driver[0] == "alias":
        return "assign from %s" % driver[1]
    return "%s/%s" % (driver[1], driver[2])


def base_pin(pin):
    return pin.split("[")[0]


class Evaluator:
    def __init__(self, design, port_values):
        self.design = design
        self.port_values = port_values
        self.values = {}
        self.reductions = {}

    def driver(self, net):
        driver = self.design.drivers.get(net)
        if driver is None:
            raise CheckError("net %s has no driver" % net)
        return driver

    def function(self, instance, pin):
        cell_type, _ = self.design.instances[instance]
        cell = self.design.cells[cell_type]
        if pin in cell.unknown_outputs:
            raise CheckError("%s (%s) output %s: %s, function unknown"
                             % (instance, cell_type, pin, cell.unknown_outputs[pin]))
        inputs, table = cell.functions[pin]
        items = [self.design.input_net(instance, name) for name in inputs]
        return inputs, table, items

    def is_state(self, driver):
        if driver[0] != "cell":
            return False
        cell = self.design.cells[self.design.instances[driver[1]][0]]
        return base_pin(driver[2]) in cell.state_outputs

    def children(self, net):
        driver = self.driver(net)
        if driver[0] == "alias":
            return [driver[1]]
        if driver[0] == "cell" and not self.is_state(driver):
            return [item[1] for item in self.function(driver[1], driver[2])[2] if item[0] == "net"]
        return []

    def item_value(self, item):
        return item[1] if item[0] == "const" else self.value(item[1])

    def compute(self, net):
        driver = self.driver(net)
        if driver[0] == "port":
            return self.port_values.get(driver[1], X)
        if driver[0] == "const":
            return driver[1]
        if driver[0] == "alias":
            return self.values[driver[1]]
        if self.is_state(driver):
            return X
        inputs, table, items = self.function(driver[1], driver[2])
        values = [item[1] if item[0] == "const" else self.values[item[1]] for item in items]
        return ternary(table, values)

    # Propagate constants into the fan-in of a net, depth first
    def value(self, net):
        if net in self.values:
            return self.values[net]
        expanded = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in expanded:
                self.values[current] = self.compute(current)
                expanded.discard(current)
                stack.pop()
                continue
            expanded.add(current)
            for child in self.children(current):
                if child in expanded:
                    loop = [node for node in stack if node in expanded]
                    loop = loop[loop.index(child):] + [child]
                    raise CheckError("combinational loop through nets %s" % " > ".join(loop))
                if child not in self.values:
                    stack.append(child)
        return self.values[net]

    # Keep the inputs on which the output still depends once the constants are in
    def reduce(self, instance, pin):
        key = (instance, pin)
        if key in self.reductions:
            return self.reductions[key]
        inputs, table, items = self.function(instance, pin)
        values = [self.item_value(item) for item in items]
        free = [index for index, value in enumerate(values) if value == X]
        live = []
        for index in free:
            others = [other for other in free if other != index]
            for assignment in range(1 << len(others)):
                trial = list(values)
                for bit, other in enumerate(others):
                    trial[other] = (assignment >> bit) & 1
                trial[index] = 0
                low = lookup(table, trial)
                trial[index] = 1
                if lookup(table, trial) != low:
                    live.append(index)
                    break
        result = (inputs, table, items, values, live)
        self.reductions[key] = result
        return result

    # Collect the registers, macros and ports that reach a net through live inputs
    def live_cone(self, net):
        seen = {net}
        stack = [net]
        order = []
        sources = []
        while stack:
            current = stack.pop()
            driver = self.driver(current)
            if driver[0] in ("port", "const") or self.is_state(driver):
                sources.append((current, driver))
                continue
            if driver[0] == "alias":
                following = [driver[1]]
            else:
                order.append(current)
                inputs, table, items, values, live = self.reduce(driver[1], driver[2])
                following = [items[index][1] for index in live]
            for child in following:
                if child not in seen:
                    seen.add(child)
                    stack.append(child)
        return sources, order, seen


def lookup(table, values):
    index = 0
    for bit, value in enumerate(values):
        index |= value << bit
    return table[index]


def ternary(table, values):
    free = [index for index, value in enumerate(values) if value == X]
    if len(free) == len(values):
        outputs = set(table)
        return outputs.pop() if len(outputs) == 1 else X
    outputs = set()
    trial = list(values)
    for assignment in range(1 << len(free)):
        for bit, index in enumerate(free):
            trial[index] = (assignment >> bit) & 1
        outputs.add(lookup(table, trial))
        if len(outputs) > 1:
            return X
    return outputs.pop()


def source_name(design, driver):
    if driver[0] == "port":
        return "port %s" % driver[1]
    if driver[0] == "const":
        return "undefined constant"
    cell_type = design.instances[driver[1]][0]
    return "%s %s/%s (%s)" % (design.cells[cell_type].kind, driver[1], driver[2], cell_type)


def summarize(names, limit=8):
    names = sorted(set(names))
    if len(names) <= limit:
        return ", ".join(names)
    return "%s and %d more" % (", ".join(names[:limit]), len(names) - limit)


# Follow one reset pin back through single-input cells
def trace(design, evaluator, net):
    steps = [net]
    inversions = 0
    visited = {net}
    current = net
    while True:
        driver = evaluator.driver(current)
        if driver[0] == "port":
            steps.append("port %s" % driver[1])
            return False, steps, inversions, "reaches port %s" % driver[1], []
        if driver[0] == "const":
            return False, steps, inversions, "driven by constant %s" % driver[1], []
        if driver[0] == "alias":
            current = driver[1]
        else:
            instance, pin = driver[1], driver[2]
            cell_type = design.instances[instance][0]
            cell = design.cells[cell_type]
            steps.append("%s/%s %s" % (instance, pin, cell_type))
            if evaluator.is_state(driver):
                state_parity = cell.state_outputs[base_pin(pin)]
                if instance != SOURCE_REGISTER:
                    return False, steps, inversions, "reaches %s, not %s" % (
                        source_name(design, driver), SOURCE_REGISTER), []
                if state_parity is None:
                    return False, steps, inversions, "output %s does not follow the register state" % pin, []
                return True, steps, inversions + state_parity, "", []
            value = evaluator.value(current)
            if value != X:
                return False, steps, inversions, "output is constant %s with test_mode and scan_en at 0" % value, []
            inputs, table, items, values, live = evaluator.reduce(instance, pin)
            if len(live) != 1:
                sources, _, _ = evaluator.live_cone(current)
                named = [source_name(design, source) for _, source in sources]
                live_pins = ", ".join("%s=%s" % (inputs[index], items[index][1]) for index in live)
                return (False, steps, inversions, "gate with %d live inputs (%s)" % (len(live), live_pins),
                        named)
            index = live[0]
            trial = [0 if level == X else level for level in values]
            trial[index] = 0
            inverted = lookup(table, trial)
            inversions += inverted
            current = items[index][1]
        if current in visited:
            return False, steps, inversions, "loop at net %s" % current, []
        visited.add(current)
        steps.append(current)


# Compute the function of a reset pin over the live ports of its cone
def cone_function(design, evaluator, net):
    sources, order, seen = evaluator.live_cone(net)
    problems = []
    leaves = []
    for leaf, driver in sources:
        if driver[0] == "port" and driver[1] not in MODE_PORTS:
            leaves.append((leaf, driver[1]))
        else:
            problems.append(source_name(design, driver))
    extra = sorted({port for _, port in leaves if port not in RESET_PORTS})
    if extra:
        problems.append("port %s beyond %s" % (", ".join(extra), " and ".join(RESET_PORTS)))
    if problems or len(leaves) > MAX_CONE_INPUTS:
        if len(leaves) > MAX_CONE_INPUTS:
            problems.append("%d live inputs" % len(leaves))
        return False, "cone holds %s" % summarize(problems), len(order)

    # Evaluate the cone in topological order
    position = {node: rank for rank, node in enumerate(topological(evaluator, net, seen))}
    ordered = sorted(seen, key=position.get)
    mismatches = []
    rows = []
    names = [port for _, port in leaves]
    for assignment in range(1 << len(leaves)):
        simulated = {}
        for bit, (leaf, _) in enumerate(leaves):
            simulated[leaf] = (assignment >> bit) & 1
        for node in ordered:
            if node in simulated:
                continue
            driver = evaluator.driver(node)
            if driver[0] == "alias":
                simulated[node] = simulated[driver[1]]
                continue
            inputs, table, items, values, live = evaluator.reduce(driver[1], driver[2])
            trial = []
            for index, item in enumerate(items):
                if index in live:
                    trial.append(simulated[item[1]])
                else:
                    trial.append(0 if values[index] == X else values[index])
            simulated[node] = lookup(table, trial)
        ports = {name: (assignment >> bit) & 1 for bit, name in enumerate(names)}
        expected = ports.get(RESET_PORTS[0], 0) | ports.get(RESET_PORTS[1], 0)
        rows.append("%s->%d" % ("".join(str(ports[name]) for name in names), simulated[net]))
        if simulated[net] != expected:
            mismatches.append(rows[-1])
    if mismatches or set(names) != set(RESET_PORTS):
        return False, "function over (%s) is %s, not %s" % (
            ", ".join(names), " ".join(rows), " | ".join(RESET_PORTS)), len(order)
    return True, "%s over (%s), %d cells" % (" ".join(rows), ", ".join(names), len(order)), len(order)


def topological(evaluator, net, seen):
    order = []
    done = set()
    stack = [(net, False)]
    while stack:
        node, ready = stack.pop()
        if ready:
            if node not in done:
                done.add(node)
                order.append(node)
            continue
        if node in done:
            continue
        stack.append((node, True))
        driver = evaluator.driver(node)
        if driver[0] == "alias":
            children = [driver[1]]
        elif driver[0] == "cell" and not evaluator.is_state(driver):
            children = [item[1] for item in evaluator.function(driver[1], driver[2])[2] if item[0] == "net"]
        else:
            children = []
        for child in children:
            if child in seen and child not in done:
                stack.append((child, False))
    return order


def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def reset_pin(cell):
    pins = set()
    for expression in (cell.clear, cell.preset):
        if expression is not None:
            pins.update(expression.variables())
    if len(pins) != 1:
        raise CheckError("cell %s has asynchronous control pins %s, expected one reset pin"
                         % (cell.name, ", ".join(sorted(pins)) or "none"))
    return pins.pop()


def asserted_low(cell, pin, parity):
    for state in (0, 1):
        level = state ^ parity
        cleared = cell.clear.evaluate({pin: level}) if cell.clear is not None else 0
        preset = cell.preset.evaluate({pin: level}) if cell.preset is not None else 0
        if preset or cleared != (1 - state):
            return False
    return True


def run(args):
    cells = {}

    # Read the cell libraries
    for path in (args.liberty, args.sram_liberty):
        if not os.path.isfile(path):
            raise CheckError("Liberty file %s not found" % path)
        count = read_library(path, parse_liberty(path), cells)
        print("liberty: %d cells from %s" % (count, path), flush=True)

    # Read the netlist
    design = Design(args.netlist, args.top, cells)
    print("netlist: %s, module %s, %d instances, %d driven nets"
          % (args.netlist, args.top, len(design.instances), len(design.drivers)), flush=True)
    for port in RESET_PORTS + MODE_PORTS:
        if design.module.ports.get(port) != "input":
            raise CheckError("no input port %s" % port)

    # Find the held-bus registers and the synchronizer
    held = []
    for name, (cell_type, _) in design.instances.items():
        match = HELD_NAME.fullmatch(name)
        if match:
            held.append((int(match.group(1)), name, cell_type))
    held.sort()
    types = {}
    for _, name, cell_type in held:
        types[cell_type] = types.get(cell_type, 0) + 1
    print("held bus: %d registers (%s)" % (len(held), ", ".join("%s x%d" % item for item in sorted(types.items()))),
          flush=True)
    if len(held) != HELD_COUNT:
        raise CheckError("found %d held-bus registers, expected %d" % (len(held), HELD_COUNT))
    for _, name, cell_type in held:
        if not cells[cell_type].state:
            raise CheckError("%s is a %s, not a register" % (name, cell_type))
    if SOURCE_REGISTER not in design.instances:
        raise CheckError("no instance %s" % SOURCE_REGISTER)
    source_type = design.instances[SOURCE_REGISTER][0]
    if not cells[source_type].state:
        raise CheckError("%s is a %s, not a register" % (SOURCE_REGISTER, source_type))
    print("synchronizer: %s (%s)" % (SOURCE_REGISTER, source_type), flush=True)

    results = {}

    # Trace in functional mode
    print("functional mode: test_mode=0 scan_en=0, constants propagated", flush=True)
    functional = Evaluator(design, {"test_mode": 0, "scan_en": 0})
    traced = {}
    cone_registers = set()
    for _, name, cell_type in held:
        cell = cells[cell_type]
        pin = reset_pin(cell)
        item = design.input_net(name, pin)
        if item[0] == "const":
            ok, text = False, "%s/%s tied to %s" % (name, pin, item[1])
        else:
            net = item[1]
            if net not in traced:
                functional.value(net)
                traced[net] = trace(design, functional, net)
            ok, steps, inversions, reason, sources = traced[net]
            path = " < ".join(steps)
            if ok and not asserted_low(cell, pin, inversions % 2):
                ok, reason = False, "%s, so the reset is asserted while %s is 1" % (
                    plural(inversions, "inversion"), SOURCE_REGISTER)
            if ok:
                text = "%s/%s: %s, %s" % (name, pin, path, plural(inversions, "inversion"))
            else:
                text = "%s/%s: %s: %s" % (name, pin, path, reason)
                if sources:
                    text += "; its live cone holds %s" % summarize(sources)
                    cone_registers.update(source for source in sources if not source.startswith("port"))
        results[("functional", name)] = ok
        print("%s %s" % ("pass" if ok else "FAIL", text), flush=True)

    # Compute the cone function in test mode
    print("test mode: test_mode=1 scan_en=0, constants propagated", flush=True)
    test = Evaluator(design, {"test_mode": 1, "scan_en": 0})
    cones = {}
    for _, name, cell_type in held:
        pin = reset_pin(cells[cell_type])
        item = design.input_net(name, pin)
        if item[0] == "const":
            ok, text = False, "tied to %s" % item[1]
        else:
            net = item[1]
            if net not in cones:
                if test.value(net) != X:
                    cones[net] = (False, "constant %s in test mode" % test.value(net), 0)
                else:
                    cones[net] = cone_function(design, test, net)
            ok, text, _ = cones[net]
            text = "net %s: %s" % (net, text)
        results[("test", name)] = ok
        print("%s %s/%s: %s" % ("pass" if ok else "FAIL", name, pin, text), flush=True)

    # Summarize both modes
    for mode, title in (("functional", "test_mode=0"), ("test", "test_mode=1")):
        passed = sum(1 for key, ok in results.items() if key[0] == mode and ok)
        print("summary %s: %d of %d reset pins pass" % (title, passed, len(held)))
    if cone_registers:
        print("summary test_mode=0: the reset cone holds %s through a gate with more than one live input"
              % summarize(cone_registers))
    passed = sum(1 for ok in results.values() if ok)
    return passed, len(results) - passed


DAMAGED_REGISTER = "u_apb_regs.held_bus[0]_reg"
DAMAGE_SOURCE = "u_apb_reset.stage2_reg"


def instance_block(text, name):
    match = re.search(r"^\s*\S+\s+\\%s\s+\((.*?)\);" % re.escape(name), text, flags=re.M | re.S)
    if not match:
        raise CheckError("--damage: no instance %s in the netlist" % name)
    return match


def damage(netlist, path):
    # Move one held-bus register's reset onto the APB reset synchronizer's output, a reset that asserts with presetn
    # alone, and write the damaged copy
    with open(netlist) as handle:
        text = handle.read()
    source = instance_block(text, DAMAGE_SOURCE)
    output = re.search(r"\.Q\(\s*(.*?)\s*\)\s*(,|$)", source.group(1), flags=re.S)
    if not output:
        raise CheckError("--damage: %s has no Q connection" % DAMAGE_SOURCE)
    target = instance_block(text, DAMAGED_REGISTER)
    body, count = re.subn(r"\.RESET_B\(\s*.*?\s*\)(\s*(,|$))", lambda m: ".RESET_B(%s )%s" % (output.group(1), m.group(1)),
                          target.group(1), count=1, flags=re.S)
    if count != 1:
        raise CheckError("--damage: %s has no RESET_B connection" % DAMAGED_REGISTER)
    text = text[:target.start(1)] + body + text[target.end(1):]
    with open(path, "w") as handle:
        handle.write(text)
    print("damage: %s/RESET_B moved onto %s (%s/Q) in %s" % (DAMAGED_REGISTER, output.group(1), DAMAGE_SOURCE, path),
          flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check the reset structure of the held bus in a gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ditso_rgbir")
    parser.add_argument("--liberty", default=None)
    parser.add_argument("--sram-liberty", default=None)
    parser.add_argument("--damage", metavar="COPY", default=None,
                        help="write a copy of the netlist with one held-bus register reset by the APB reset alone to "
                             "COPY, and check the copy; it must fail")
    args = parser.parse_args()

    start = time.time()
    try:
        if args.liberty is None:
            args.liberty = kit_library("sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
        if args.sram_liberty is None:
            args.sram_liberty = kit_library("sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib")
        if args.damage:
            damage(args.netlist, args.damage)
            args.netlist = args.damage
        passed, failed = run(args)
    except CheckError as error:
        print("FAIL %s" % error)
        passed, failed = 0, 1
    except Exception as error:
        print("FAIL %s: %s" % (type(error).__name__, error))
        passed, failed = 0, 1
    verdict = "PASS" if failed == 0 and passed else "FAIL"
    print("%s held-bus reset structure of %s in %.1f s" % (verdict, args.netlist, time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
