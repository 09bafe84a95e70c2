#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import json
import re
import sys


class EcoError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'''
    /\*.*?\*/
  | "[^"\\]*(?:\\.[^"\\]*)*"
  | (?<!\w)(?P<group>\w+)\s*\((?P<arguments>(?:[^(){}"\n]|"[^"\n]*")*+)\)\s*\{
  | (?P<open>\{)
  | (?P<close>\})
  | (?<!\w)(?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"{}\n]*?)\s*;
''', re.S | re.X)

SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.types = {}
        self.sequential = False
        self.memory = False
        self.clock_gate = False

    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.memory:
            return "macro"
        if self.sequential:
            return "register"
        return "combinational"

    def inputs(self):
        return sorted(name for name, pin in self.pins.items() if pin["direction"] == "input")

    def outputs(self):
        return sorted(name for name, pin in self.pins.items() if pin["direction"] == "output")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise EcoError(f"cannot read Liberty {path}: {error}")
        library_types = {}
        found = []
        stack = []
        cell = pin = bus_type = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                group = match.group("group")
                name = match.group("arguments").strip().strip('"')
                parent = stack[-1] if stack else None
                stack.append(group)
                if group == "cell" and parent == "library":
                    cell = LibertyCell(name)
                    found.append(cell)
                elif group in ("pin", "bus") and parent == "cell":
                    pin = {"direction": None, "function": None, "bus_type": None, "bus": group == "bus"}
                    cell.pins[name] = pin
                elif group == "type" and parent in ("library", "cell"):
                    bus_type = {}
                    (cell.types if parent == "cell" else library_types)[name] = bus_type
                elif group in SEQUENTIAL_GROUPS and parent == "cell":
                    cell.sequential = True
                elif group == "memory" and parent == "cell":
                    cell.memory = True
            elif match.group("open"):
                stack.append("")
            elif match.group("close"):
                if not stack:
                    raise EcoError(f"{path}: unbalanced braces")
                stack.pop()
            elif match.group("attribute") and stack:
                attribute = match.group("attribute")
                value = match.group("value").strip().strip('"')
                where = stack[-1]
                if where in ("pin", "bus") and len(stack) >= 2 and stack[-2] == "cell":
                    if attribute in ("direction", "function", "bus_type"):
                        pin[attribute] = value
                elif where == "cell" and attribute == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif where == "type" and attribute in ("bit_from", "bit_to"):
                    bus_type[attribute] = int(value)
        if stack:
            raise EcoError(f"{path}: unbalanced braces")
        if not found:
            raise EcoError(f"{path}: no cells")

        # bus widths
        for cell in found:
            for name, pin in cell.pins.items():
                pin["bits"] = None
                if pin["bus"]:
                    shape = cell.types.get(pin["bus_type"]) or library_types.get(pin["bus_type"])
                    if not shape or "bit_from" not in shape or "bit_to" not in shape:
                        raise EcoError(f"{path}: cell {cell.name} bus {name} has no usable bus_type")
                    step = -1 if shape["bit_from"] > shape["bit_to"] else 1
                    pin["bits"] = list(range(shape["bit_from"], shape["bit_to"] + step, step))
            cells.setdefault(cell.name, cell)
    return cells


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|([!'*&+|^()]))")


def compile_function(text, inputs):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"cannot parse function \"{text}\"")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in ("!", "(") or token not in "'*&+|^)")

    # precedence is inversion, then XOR, then AND, then OR
    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        token = take() if peek() is not None else None
        if token == "(":
            result = parse_or()
            if peek() != ")":
                raise EcoError(f"unbalanced parentheses in function \"{text}\"")
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token is not None and token not in "'*&+|^)":
            if token not in inputs:
                raise EcoError(f"function \"{text}\" uses {token}, which is not an input pin")
            result = f"p{inputs.index(token)}"
        else:
            raise EcoError(f"cannot parse function \"{text}\"")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    expression = parse_or()
    if index != len(tokens):
        raise EcoError(f"cannot parse function \"{text}\"")
    arguments = "".join(f", p{number}" for number in range(len(inputs)))
    return eval(f"lambda M{arguments}: {expression}"), expression


# VERILOG
VERILOG_TOKEN = re.compile(r'''\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{};:,.=\#])
  | (?P<bad>\S)
)''', re.S | re.X)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri",
            "supply0", "supply1", "parameter", "localparam", "defparam", "always", "initial",
            "generate", "function", "task", "integer", "wand", "wor", "tri0", "tri1"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = {}


class VerilogReader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise EcoError(f"cannot read {path}: {error}")
        self.tokens = self.scan()
        self.advance()

    def scan(self):
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "comment":
                continue
            yield kind, match.group(kind), match.start(kind)
        yield "end", "", len(self.text)

    def advance(self):
        self.kind, self.value, self.position = next(self.tokens)

    def fail(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        raise EcoError(f"{self.path}:{line}: {message}")

    def expect(self, value):
        if self.kind != "punct" or self.value != value:
            self.fail(f"expected '{value}', found '{self.value}'")
        self.advance()

    def accept(self, value):
        if self.kind == "punct" and self.value == value:
            self.advance()
            return True
        return False

    def identifier(self):
        if self.kind == "escaped":
            name = self.value[1:]
        elif self.kind == "name" and self.value not in KEYWORDS:
            name = self.value
        else:
            self.fail(f"expected an identifier, found '{self.value}'")
        self.advance()
        return name

    def integer(self):
        if self.kind != "number" or "'" in self.value:
            self.fail(f"expected an integer, found '{self.value}'")
        value = int(self.value)
        self.advance()
        return value

    def read(self):
        netlist = Netlist(self.path)
        if self.kind != "name" or self.value != "module":
            self.fail(f"expected 'module', found '{self.value}'")
        self.advance()
        netlist.module = self.identifier()
        if self.accept("("):
            if not self.accept(")"):
                while True:
                    netlist.port_order.append(self.identifier())
                    if self.accept(")"):
                        break
                    self.expect(",")
        self.expect(";")

        while not (self.kind == "name" and self.value == "endmodule"):
            if self.kind == "end":
                self.fail("missing 'endmodule'")
            if self.kind == "name" and self.value in ("input", "output", "inout", "wire"):
                self.declaration(netlist)
            elif self.kind == "name" and self.value == "assign":
                self.advance()
                start = self.position
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                netlist.assigns.append((target, source, start))
            elif self.kind in ("name", "escaped"):
                self.instance(netlist)
            else:
                self.fail(f"cannot parse statement starting with '{self.value}'")
        self.advance()
        if self.kind != "end":
            self.fail("text after 'endmodule' (only one flat module is read)")
        for name in netlist.port_order:
            if name not in netlist.directions:
                raise EcoError(f"{self.path}: port {name} has no direction")
        return netlist

    def declaration(self, netlist):
        keyword = self.value
        self.advance()
        if self.kind == "name" and self.value in ("wire", "reg", "signed"):
            self.fail(f"unsupported declaration '{keyword} {self.value}'")
        shape = None
        if self.accept("["):
            left = self.integer()
            self.expect(":")
            right = self.integer()
            self.expect("]")
            shape = (left, right)
        while True:
            start = self.position
            name = self.identifier()
            if name in netlist.ranges and netlist.ranges[name] != shape:
                self.position = start
                self.fail(f"{name} is declared twice with different ranges")
            netlist.ranges[name] = shape
            if keyword != "wire":
                if name in netlist.directions:
                    self.position = start
                    self.fail(f"port {name} is declared twice")
                if name not in netlist.port_order:
                    self.position = start
                    self.fail(f"{name} is declared {keyword} but is not in the port list")
                netlist.directions[name] = keyword
            if self.accept(";"):
                break
            self.expect(",")

    def instance(self, netlist):
        start = self.position
        master = self.identifier()
        if self.kind == "punct" and self.value == "#":
            self.fail("parameterized instances are not supported")
        name = self.identifier()
        if name in netlist.instances:
            self.position = start
            self.fail(f"instance {name} appears twice")
        self.expect("(")
        connections = {}
        if not self.accept(")"):
            while True:
                if not self.accept("."):
                    self.fail("only named pin connections are supported")
                pin = self.identifier()
                if pin in connections:
                    self.fail(f"pin {pin} of {name} is connected twice")
                self.expect("(")
                connections[pin] = None if self.accept(")") else self.expression()
                if connections[pin] is not None:
                    self.expect(")")
                if self.accept(")"):
                    break
                self.expect(",")
        self.expect(";")
        netlist.instances[name] = (master, connections, start)

    def expression(self):
        if self.accept("{"):
            if self.kind == "number" and "'" not in self.value:
                count = self.integer()
                self.expect("{")
                inner = self.concatenation()
                self.expect("}")
                return ("repeat", count, inner)
            return self.concatenation()
        if self.kind == "number":
            return self.constant()
        start = self.position
        name = self.identifier()
        if self.accept("["):
            left = self.integer()
            right = left
            if self.accept(":"):
                right = self.integer()
            self.expect("]")
            return ("select", name, left, right, start)
        return ("name", name, start)

    def concatenation(self):
        parts = [self.expression()]
        while self.accept(","):
            parts.append(self.expression())
        self.expect("}")
        return ("concat", parts)

    def constant(self):
        text = self.value.replace(" ", "").replace("_", "").lower()
        if "'" not in text:
            self.fail(f"unsized constant {self.value}")
        size, rest = text.split("'")
        size = int(size)
        base, digits = rest.lstrip("s")[0], rest.lstrip("s")[1:]
        if base == "b":
            bits = digits
        elif base in "oh" and not set(digits) & set("xz?"):
            width = 3 if base == "o" else 4
            bits = "".join(format(int(digit, 16), f"0{width}b") for digit in digits)
        elif base == "d" and digits.isdigit():
            bits = format(int(digits), "b")
        else:
            self.fail(f"unsupported constant {self.value}")
        if set(bits) - set("01"):
            self.fail(f"constant {self.value} has x or z bits")
        bits = bits[-size:].rjust(size, "0")
        self.advance()
        return ("const", bits)


def expand(netlist, expression):
    """Bits of an expression, most significant first, as net names or 1'b0 / 1'b1."""
    kind = expression[0]
    if kind == "const":
        return [f"1'b{bit}" for bit in expression[1]]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(netlist, part)]
    if kind == "repeat":
        return expand(netlist, expression[2]) * expression[1]
    name = expression[1]
    if name not in netlist.ranges:
        raise EcoError(f"{netlist.path}: {name} is not declared")
    shape = netlist.ranges[name]
    if kind == "name":
        if shape is None:
            return [name]
        left, right = shape
    else:
        if shape is None:
            raise EcoError(f"{netlist.path}: {name} is a scalar but is indexed")
        left, right = expression[2], expression[3]
        low, high = sorted(shape)
        if not (low <= left <= high and low <= right <= high):
            raise EcoError(f"{netlist.path}: {name}[{left}:{right}] is outside [{shape[0]}:{shape[1]}]")
    step = -1 if left > right else 1
    return [f"{name}[{index}]" for index in range(left, right + step, step)]


# DESIGN
class Design:
    def __init__(self, netlist, cells, layout=False):
        self.netlist = netlist
        self.layout = layout
        self.physical_only = 0
        self.instance_cells = {}
        self.path = netlist.path
        self.driver = {}
        self.readers = collections.defaultdict(list)
        self.leaves = {}
        self.constants = {}
        self.endpoints = {}
        self.gates = {}
        self.assigned = {}
        self.check_names()
        self.bind(cells)
        self.leaf_by_net = {leaf["net"]: leaf for leaf in self.leaves.values()}

    def check_names(self):
        scalars = {name for name, shape in self.netlist.ranges.items() if shape is None}
        for name, shape in self.netlist.ranges.items():
            if shape is None:
                continue
            low, high = sorted(shape)
            for index in range(low, high + 1):
                if f"{name}[{index}]" in scalars:
                    raise EcoError(f"{self.path}: wire {name}[{index}] clashes with bit {index} of bus {name}")

    def drive(self, net, source):
        if net.startswith("1'b"):
            raise EcoError(f"{self.path}: {source} drives a constant")
        if net in self.driver:
            raise EcoError(f"{self.path}: net {net} has two drivers ({self.describe(self.driver[net])} and {source})")
        self.driver[net] = source

    def describe(self, source):
        return source if isinstance(source, str) else "/".join(str(part) for part in source[:2])

    def bind(self, cells):
        netlist = self.netlist

        # ports
        for port in netlist.port_order:
            direction = netlist.directions[port]
            bits = expand(netlist, ("name", port, 0))
            if direction == "inout":
                raise EcoError(f"{self.path}: inout port {port} is not supported")
            for bit in bits:
                if direction == "input":
                    self.drive(bit, f"port {bit}")
                    self.leaves[f"port {bit}"] = {"net": bit, "kind": "port", "port": bit}
                else:
                    self.endpoints[f"port {bit}"] = {"port": bit, "net": bit}

        # instances
        for name, (master, connections, _) in sorted(netlist.instances.items()):
            cell = cells.get(master)
            if cell is None and self.layout and not any(connections.values()):
                self.physical_only += 1
                continue
            if cell is None:
                raise EcoError(f"{self.path}: instance {name} is a {master}, which no Liberty file defines")
            kind = cell.kind()
            self.instance_cells[name] = cell
            pins = {}
            for pin, expression in connections.items():
                if pin not in cell.pins:
                    raise EcoError(f"{self.path}: {master} has no pin {pin} (instance {name})")
                definition = cell.pins[pin]
                if definition["direction"] not in ("input", "output"):
                    raise EcoError(f"{self.path}: pin {pin} of {master} is {definition['direction']}")
                if expression is None:
                    continue
                bits = expand(netlist, expression)
                names = [pin] if definition["bits"] is None else [f"{pin}[{index}]" for index in definition["bits"]]
                if len(bits) != len(names):
                    raise EcoError(f"{self.path}: {name}/{pin} has {len(bits)} bits, {master} has {len(names)}")
                pins.update(zip(names, bits))
            bit_names = {}
            for pin in cell.pins:
                definition = cell.pins[pin]
                expanded = [pin] if definition["bits"] is None else [f"{pin}[{index}]" for index in definition["bits"]]
                for bit_name in expanded:
                    bit_names[bit_name] = definition

            if kind == "combinational":
                self.bind_gate(name, cell, pins)
                continue
            for bit_name, definition in sorted(bit_names.items()):
                net = pins.get(bit_name)
                key = f"{name}/{bit_name}"
                if definition["direction"] == "output":
                    if net is not None:
                        self.drive(net, (name, bit_name))
                        self.leaves[key] = {"net": net, "kind": kind, "inst": name, "pin": bit_name}
                elif definition["direction"] == "input":
                    if net is not None:
                        self.readers[net].append(name)
                    self.endpoints[key] = {"inst": name, "pin": bit_name, "net": net}

        # assign statements
        for target, source, start in netlist.assigns:
            left = expand(netlist, target)
            right = expand(netlist, source)
            if len(left) != len(right):
                line = netlist_line(netlist, start)
                raise EcoError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)} bits")
            for to_net, from_net in zip(left, right):
                self.drive(to_net, ("assign", to_net))
                self.readers[from_net].append(("assign", to_net))
                self.assigned[to_net] = from_net

    def bind_gate(self, name, cell, pins):
        inputs = cell.inputs()
        outputs = cell.outputs()
        for pin in inputs:
            if pins.get(pin) is None:
                raise EcoError(f"{self.path}: input {pin} of {name} ({cell.name}) is not connected")
        functions = {}
        for pin in outputs:
            function = cell.pins[pin]["function"]
            if function is None:
                raise EcoError(f"{self.path}: output {pin} of {cell.name} has no Liberty function (instance {name})")
            functions[pin] = function
        if not inputs and all(functions[pin] in ("0", "1") for pin in outputs):
            for pin in outputs:
                if pins.get(pin) is not None:
                    net = pins[pin]
                    self.drive(net, (name, pin))
                    self.constants[net] = {"net": net, "kind": "constant", "inst": name, "pin": pin,
                                           "value": int(functions[pin])}
            return
        for pin in outputs:
            if pins.get(pin) is not None:
                self.drive(pins[pin], (name, pin))
        for pin in inputs:
            self.readers[pins[pin]].append(name)
        self.gates[name] = (cell, pins, functions)

    # SIMULATION
    def simulate(self, patterns, compiled):
        mask = (1 << patterns) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for leaf in self.leaves.values():
            values[leaf["net"]] = random_bits(leaf_seed(leaf), patterns)
        for constant in self.constants.values():
            values[constant["net"]] = mask if constant["value"] else 0

        # topological order over gates and assigns
        nodes = {}
        for name, (cell, pins, functions) in self.gates.items():
            nodes[name] = [pins[pin] for pin in cell.inputs()]
        for to_net, from_net in self.assigned.items():
            nodes[("assign", to_net)] = [from_net]
        waiting = {}
        ready = []
        for node, inputs in nodes.items():
            count = 0
            for net in inputs:
                if net not in values:
                    if net not in self.driver:
                        raise EcoError(f"{self.path}: net {net} is read by {self.describe_node(node)} but has no driver")
                    count += 1
            waiting[node] = count
            if count == 0:
                ready.append(node)
        done = 0
        while ready:
            node = ready.pop()
            done += 1
            if isinstance(node, tuple):
                outputs = {node[1]: values[nodes[node][0]]}
            else:
                cell, pins, functions = self.gates[node]
                arguments = [values[net] for net in nodes[node]]
                outputs = {}
                for pin, function in functions.items():
                    net = pins.get(pin)
                    if net is not None:
                        outputs[net] = compiled(cell.name, pin, function, cell.inputs())(mask, *arguments)
            for net, value in outputs.items():
                values[net] = value
                for reader in self.readers.get(net, ()):
                    if reader in waiting:
                        waiting[reader] -= 1
                        if waiting[reader] == 0:
                            ready.append(reader)
        if done != len(nodes):
            stuck = sorted(self.describe_node(node) for node, count in waiting.items() if count > 0)
            raise EcoError(f"{self.path}: combinational loop, {len(stuck)} cells cannot be ordered, e.g. "
                           + ", ".join(stuck[:5]))
        return values

    def instance_cell(self, name):
        cell = self.instance_cells[name]
        return cell, cell.kind()

    def describe_node(self, node):
        return f"assign {node[1]}" if isinstance(node, tuple) else node

    def cone(self, nets):
        gates = set()
        assigns = set()
        leaves = {}
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b"):
                leaves[net] = {"net": net, "kind": "constant", "value": int(net[-1])}
                continue
            if net in self.constants:
                leaves[net] = self.constants[net]
                continue
            source = self.driver.get(net)
            if source is None:
                raise EcoError(f"{self.path}: net {net} has no driver")
            if isinstance(source, tuple) and source[0] == "assign":
                assigns.add(net)
                stack.append(self.assigned[net])
            elif isinstance(source, tuple) and source[0] in self.gates:
                gates.add(source[0])
                cell, pins, _ = self.gates[source[0]]
                stack.extend(pins[pin] for pin in cell.inputs())
            else:
                leaves[net] = self.leaf_by_net[net]
        return gates, assigns, leaves


def netlist_line(netlist, position):
    with open(netlist.path) as handle:
        return handle.read(position).count("\n") + 1


def leaf_seed(leaf):
    if leaf["kind"] == "port":
        return f"port {leaf['port']}"
    return f"{leaf['inst']}/{leaf['pin']}"


def random_bits(seed, patterns):
    mask = (1 << patterns) - 1
    words = []
    for draw in range(4):
        data = hashlib.shake_256(f"eco_cones {draw} {seed}".encode()).digest((patterns + 7) // 8)
        words.append(int.from_bytes(data, "little") & mask)

    # Half of the patterns are uniform, a quarter are mostly 0 and a quarter mostly 1. The
    # skewed quarters reach decodes of all-zero or all-one fields (an address of 0, a full
    # counter) that uniform patterns reach only about once in 2**width.
    half = patterns // 2
    quarter = (patterns * 3) // 4
    uniform = (1 << half) - 1
    mostly_zero = ((1 << quarter) - 1) ^ uniform
    mostly_one = mask ^ ((1 << quarter) - 1)
    low = words[0] & words[1] & words[2] & words[3]
    high = words[0] | words[1] | words[2] | words[3]
    return (words[0] & uniform) | (low & mostly_zero) | (high & mostly_one)


class FunctionCache:
    def __init__(self):
        self.functions = {}

    def __call__(self, master, pin, text, inputs):
        key = (master, pin)
        if key not in self.functions:
            try:
                self.functions[key] = compile_function(text, inputs)[0]
            except EcoError as error:
                raise EcoError(f"{master} pin {pin}: {error}")
        return self.functions[key]


def load(path, cells, layout=False):
    return Design(VerilogReader(path).read(), cells, layout)


def signature(design, values, net):
    if net is None:
        return None
    if net not in values:
        raise EcoError(f"{design.path}: net {net} reaches an endpoint but has no driver")
    return values[net]


def compare_names(kind, old, new):
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    if only_old or only_new:
        lines = [f"{kind} present in one netlist only:"]
        lines += [f"  old only: {name}" for name in only_old[:20]]
        lines += [f"  new only: {name}" for name in only_new[:20]]
        if len(only_old) + len(only_new) > 40:
            lines.append(f"  ({len(only_old)} old only, {len(only_new)} new only)")
        raise EcoError("\n".join(lines))


# REUSE
def scan_pin(design, key):
    """SI and SE of a scan register, which the layout netlist is read without (SE held at 0)."""
    endpoint = design.endpoints[key]
    if "inst" not in endpoint or endpoint["pin"] not in ("SI", "SE"):
        return False
    cell, kind = design.instance_cell(endpoint["inst"])
    return kind == "register" and "SI" in cell.pins and "SE" in cell.pins


def is_buffer(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    return (cell.pins[outputs[0]]["function"] or "").replace(" ", "").strip("()") == inputs[0]


def driven_by_buffer(design, net):
    source = design.driver.get(net)
    return isinstance(source, tuple) and source[0] in design.gates and is_buffer(design.gates[source[0]][0])


def layout_nets_by_signature(database, values, mask):
    # Of several layout nets with one signature (a net and its buffered copies), the net that a
    # gate, register or port drives is taken before a buffer output, then the first name in sorted
    # order. Constant signatures are never matched, because a rarely true decode can look
    # constant over the patterns.
    ranked = {}
    for net, value in values.items():
        if net.startswith("1'b") or value in (0, mask):
            continue
        rank = (driven_by_buffer(database, net), net)
        if value not in ranked or rank < ranked[value]:
            ranked[value] = rank
    return {value: rank[1] for value, rank in ranked.items()}


def reuse_nets(path, cells, compiled, patterns, old, old_values, new, new_values, cone_cells, cone_leaves):
    database = load(path, cells, layout=True)
    cone_leaf_nets = {entry["net"] for entry in cone_leaves}
    missing = sorted(key for key, leaf in new.leaves.items()
                     if key not in database.leaves and leaf["net"] in cone_leaf_nets)
    if missing:
        raise EcoError(f"{path}: {len(missing)} leaves of the cones are missing, e.g. " + ", ".join(missing[:5]))
    values = database.simulate(patterns, compiled)

    # layout netlist against the old netlist
    compared = 0
    differing = []
    for key in sorted(set(old.endpoints) & set(database.endpoints)):
        if scan_pin(database, key):
            continue
        compared += 1
        if signature(old, old_values, old.endpoints[key]["net"]) != signature(database, values, database.endpoints[key]["net"]):
            differing.append(key)

    mask = (1 << patterns) - 1
    by_signature = layout_nets_by_signature(database, values, mask)
    cone_nets = {net for cell in cone_cells for net in cell["pins"].values() if net is not None}
    reuse = {}
    constant = 0
    for net in sorted(cone_nets):
        value = new_values[net]
        if value in (0, mask):
            constant += 1
        elif value in by_signature:
            reuse[net] = {"db_net": by_signature[value], "inverted": False}
        elif value ^ mask in by_signature:
            reuse[net] = {"db_net": by_signature[value ^ mask], "inverted": True}
    summary = {
        "cone_nets": len(cone_nets),
        "constant_nets": constant,
        "physical_only_instances": database.physical_only,
        "endpoints_compared_with_old": compared,
        "endpoints_differing_from_old": differing,
    }
    return reuse, summary, database, values, by_signature


# PATCH
def endpoint_name(endpoint):
    return f"port {endpoint['port']}" if "port" in endpoint else f"{endpoint['inst']}/{endpoint['pin']}"


def leaf_key(leaf):
    return f"port {leaf['port']}" if leaf["kind"] == "port" else f"{leaf['inst']}/{leaf['pin']}"


def leaf_reference(database, leaf):
    if leaf["kind"] == "constant":
        return {"constant": leaf["value"]}
    key = leaf_key(leaf)
    if key not in database.leaves:
        raise EcoError(f"{database.path}: cone leaf {key} has no net")
    net = database.leaves[key]["net"]

    # An input port that feeds one buffer is taken after the buffer, so that the patch does not
    # load the port pin directly.
    if leaf["kind"] == "port":
        readers = database.readers.get(net, [])
        if len(readers) == 1 and readers[0] in database.gates:
            cell, pins, _ = database.gates[readers[0]]
            if is_buffer(cell) and pins.get(cell.outputs()[0]) is not None:
                net = pins[cell.outputs()[0]]
    return {"db": net}


def build_patch(new, new_values, database, db_values, by_signature, changed, mask):
    references = {}
    copies = {}

    def direct(net):
        if net.startswith("1'b"):
            return {"constant": int(net[-1])}
        if net in new.constants:
            return {"constant": new.constants[net]["value"]}
        if net in new.leaf_by_net:
            return leaf_reference(database, new.leaf_by_net[net])
        if net not in new.driver:
            raise EcoError(f"{new.path}: net {net} has no driver")
        if isinstance(new.driver[net], tuple) and new.driver[net][0] == "assign":
            return None
        value = new_values[net]
        if value in by_signature:
            return {"db": by_signature[value]}
        if value ^ mask in by_signature:
            return {"db_inverted": by_signature[value ^ mask]}
        return None

    def resolve(root):
        stack = [root]
        opened = set()
        while stack:
            net = stack[-1]
            if net in references:
                stack.pop()
                continue
            if net not in opened:
                opened.add(net)
                reference = direct(net)
                if reference is not None:
                    references[net] = reference
                    stack.pop()
                    continue
            source = new.driver[net]
            if source[0] == "assign":
                inputs = [new.assigned[net]]
            else:
                cell, pins, _ = new.gates[source[0]]
                inputs = [pins[pin] for pin in cell.inputs()]
            pending = [input_net for input_net in inputs if input_net not in references]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if source[0] == "assign":
                references[net] = references[inputs[0]]
                continue

            # copy the driver
            connections = {pin: references[pins[pin]] for pin in cell.inputs()}
            for pin in cell.outputs():
                if pins.get(pin) is not None:
                    connections[pin] = {"new": pins[pin]}
                    references.setdefault(pins[pin], {"new": pins[pin]})
            copies[source[0]] = {"name": source[0], "master": cell.name,
                                 "pins": {pin: connections[pin] for pin in sorted(connections)}}

    endpoints = []
    for endpoint in changed:
        name = endpoint_name(endpoint)
        if endpoint["net"] is None:
            raise EcoError(f"{new.path}: {name} is unconnected, which the patch cannot express")
        layout = database.endpoints.get(name)
        if layout is None:
            raise EcoError(f"{database.path}: changed endpoint {name} is missing")
        resolve(endpoint["net"])
        source = references[endpoint["net"]]
        if layout["net"] is not None and source == {"db": layout["net"]}:
            raise EcoError(f"{database.path}: the patch would drive {name} from its own net {layout['net']}")
        if layout["net"] is not None and db_values[layout["net"]] == new_values[endpoint["net"]]:
            raise EcoError(f"{database.path}: {name} already has the new function on net {layout['net']}")
        entry = {field: endpoint[field] for field in ("inst", "pin", "port") if field in endpoint}
        entry["source"] = source
        endpoints.append(entry)

    cells = [copies[name] for name in sorted(copies)]
    used = [entry["source"] for entry in endpoints]
    used += [reference for cell in cells for reference in cell["pins"].values()]
    summary = {
        "cells": len(cells),
        "reused_nets": len({reference["db"] for reference in used if "db" in reference}),
        "inverted_nets": len({reference["db_inverted"] for reference in used if "db_inverted" in reference}),
        "constants": len({reference["constant"] for reference in used if "constant" in reference}),
    }
    return {"endpoints": endpoints, "cells": cells, "summary": summary}


def describe_reference(reference):
    kind, name = next(iter(reference.items()))
    return {
        "new": f"copied net {name}",
        "db": f"layout net {name}",
        "db_inverted": f"inverted layout net {name}",
        "constant": f"constant {name}",
    }[kind]


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of the endpoints whose function differs between two netlists.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--reuse-netlist")
    options = parser.parse_args()
    if options.patterns < 64:
        raise EcoError("--patterns must be at least 64")

    cells = read_liberty(options.liberty)
    compiled = FunctionCache()
    old = load(options.old, cells)
    new = load(options.new, cells)

    compare_names("leaves", old.leaves, new.leaves)
    compare_names("endpoints", old.endpoints, new.endpoints)
    old_values = old.simulate(options.patterns, compiled)
    new_values = new.simulate(options.patterns, compiled)

    changed = []
    differing = []
    for key in sorted(new.endpoints):
        old_value = signature(old, old_values, old.endpoints[key]["net"])
        new_value = signature(new, new_values, new.endpoints[key]["net"])
        if old_value != new_value:
            changed.append(new.endpoints[key])
            if old_value is None or new_value is None:
                differing.append("connected in one netlist only")
            else:
                differing.append(f"{bin(old_value ^ new_value).count('1')} of {options.patterns} patterns differ")

    gates, assigns, leaves = new.cone([endpoint["net"] for endpoint in changed if endpoint["net"] is not None])
    cone_cells = []
    for name in sorted(gates):
        cell, pins, _ = new.gates[name]
        cone_cells.append({"name": name, "master": cell.name, "pins": {pin: pins[pin] for pin in sorted(pins)}})
    cone_leaves = []
    for net in sorted(leaves, key=lambda net: (leaves[net]["kind"], net)):
        leaf = leaves[net]
        entry = {"net": leaf["net"], "kind": leaf["kind"]}
        for field in ("inst", "pin", "port", "value"):
            if field in leaf:
                entry[field] = leaf[field]
        cone_leaves.append(entry)

    result = {
        "generator": "scripts/eco_cones.py",
        "old": options.old,
        "new": options.new,
        "patterns": options.patterns,
        "endpoints_compared": len(new.endpoints),
        "changed": changed,
        "cells": cone_cells,
        "assigns": [{"net": net, "from": new.assigned[net]} for net in sorted(assigns)],
        "leaves": cone_leaves,
    }

    if options.reuse_netlist:
        reuse, summary, database, database_values, by_signature = reuse_nets(
            options.reuse_netlist, cells, compiled, options.patterns, old, old_values,
            new, new_values, cone_cells, cone_leaves)
        patch = build_patch(new, new_values, database, database_values, by_signature, changed,
                            (1 << options.patterns) - 1)
        result["reuse_netlist"] = options.reuse_netlist
        result["reuse_summary"] = summary
        result["reuse"] = reuse
        result["patch"] = patch

    with open(options.out, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")

    # report
    lines = [
        "Generated by scripts/eco_cones.py",
        f"old netlist          {options.old}",
        f"new netlist          {options.new}",
        f"patterns             {options.patterns}",
        f"endpoints compared   {len(new.endpoints)}",
        f"leaves               {len(new.leaves)}",
        "",
        f"Changed endpoints ({len(changed)})",
    ]
    for endpoint, count in zip(changed, differing):
        where = f"port {endpoint['port']}" if "port" in endpoint else f"{endpoint['inst']}/{endpoint['pin']}"
        lines.append(f"  {where}  net {endpoint['net']}  ({count})")
    lines += ["", f"Cone cells by master ({len(cone_cells)})"]
    for master, count in sorted(collections.Counter(cell["master"] for cell in cone_cells).items()):
        lines.append(f"  {master:<28} {count:6d}")
    if result["assigns"]:
        lines.append(f"  {'assign':<28} {len(result['assigns']):6d}")
    lines += ["", f"Cone leaves by kind ({len(cone_leaves)})"]
    for kind, count in sorted(collections.Counter(leaf["kind"] for leaf in cone_leaves).items()):
        lines.append(f"  {kind:<28} {count:6d}")
    if options.reuse_netlist:
        inverted = sum(entry["inverted"] for entry in reuse.values())
        differing_keys = summary["endpoints_differing_from_old"]
        lines += [
            "",
            f"Reuse from {options.reuse_netlist}",
            f"  cone nets                    {summary['cone_nets']:6d}",
            f"  found, same polarity         {len(reuse) - inverted:6d}",
            f"  found, inverted              {inverted:6d}",
            f"  constant, not matched        {summary['constant_nets']:6d}",
            f"  physical-only instances      {summary['physical_only_instances']:6d}",
            f"  endpoints compared with old  {summary['endpoints_compared_with_old']:6d}",
            f"  endpoints differing from old {len(differing_keys):6d}",
        ]
        lines += [f"    {key}" for key in differing_keys[:20]]
        if len(differing_keys) > 20:
            lines.append(f"    ({len(differing_keys) - 20} more in the JSON)")

        # patch
        counts = patch["summary"]
        lines += [
            "",
            "Patch (the last line counts its copied cells)",
            f"  copied cells                 {counts['cells']:6d}",
        ]
        for master, count in sorted(collections.Counter(cell["master"] for cell in patch["cells"]).items()):
            lines.append(f"    {master:<26} {count:6d}")
        lines += [
            f"  reused layout nets           {counts['reused_nets']:6d}",
            f"  inverted layout nets         {counts['inverted_nets']:6d}",
            f"  constants                    {counts['constants']:6d}",
            "  endpoint sources",
        ]
        for endpoint in patch["endpoints"]:
            lines.append(f"    {endpoint_name(endpoint)}  {describe_reference(endpoint['source'])}")
        cell_count = counts["cells"]
    else:
        cell_count = len(cone_cells)
    lines += ["", f"ECO CONES: {len(changed)} changed endpoints, {cell_count} cells"]
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)
