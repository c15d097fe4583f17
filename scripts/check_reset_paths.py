#!/usr/bin/env python3
"""Paths from flip-flops on the APB reset into the line domain, in a flat gate-level netlist."""

import argparse
import os
import re
import sys
from collections import defaultdict, deque

# Synchronizer first stages and the registers that may reach them. The
# request toggle goes to the line side as three copies, each into a stage of
# its own in fec_sync_3ff. The APB reset synchronizer's three outputs go the
# same way through fec_sync_2ff, and in scan test the bypass mux puts
# rst_apb_n itself on them. The line reset synchronizer takes a constant and
# rst_line_n, so no APB register may reach it.
SYNCHRONIZERS = [
    (r"u_line_registers\.u_request_sync\.stage(_1|_2)?\[0\]",
     r"u_registers\.u_request_toggle\.copy_[012]"),
    (r"u_line_registers\.u_apb_reset_sync\.stage(_1|_2)?\[0\]",
     r"u_apb_reset\.stage(_1|_2)?\[1\]|rst_apb_n"),
]

FAULT_KINDS = ["flip-flop D", "scan flop D", "latch D", "clock gate enable", "memory input",
               "asynchronous reset", "clock"]
TEST_KINDS = ["scan data", "scan enable"]


class ReadError(Exception):
    pass


def line_of(text, pattern, index, dropped):
    """Line of the index-th token that is not dropped, found again only for an error message."""
    kept = -1
    for match in pattern.finditer(text):
        if not dropped(match.group(0)):
            kept += 1
            if kept == index:
                return text.count("\n", 0, match.start()) + 1
    return text.count("\n") + 1


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\/]+|/|\S', re.S)


class Group:
    __slots__ = ("kind", "name", "attributes", "groups")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def all(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def liberty_dropped(token):
    return token.startswith("/*") or token == "\\\n"


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def read_liberty_groups(path):
    text = open(path).read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not liberty_dropped(token)]
    root = Group("file", path)
    stack = [root]
    index = 0
    count = len(tokens)

    def fail(at, message):
        raise ReadError(f"{path}:{line_of(text, LIBERTY_TOKEN, at, liberty_dropped)}: {message}")

    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                fail(index, "unmatched '}'")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "}", "{"):
                end += 1
            if end >= count or tokens[end] != ";":
                fail(index, f"attribute {token} has no ';'")
            stack[-1].attributes[token] = unquote(" ".join(tokens[index + 2:end]))
            index = end + 1
        elif following == "(":
            end = index + 2
            while end < count and tokens[end] != ")":
                if tokens[end] in ("{", "}", ";"):
                    fail(index, f"unclosed '(' after {token}")
                end += 1
            if end >= count:
                fail(index, f"unclosed '(' after {token}")
            parts = " ".join(tokens[index + 2:end]).split(",")
            name = ",".join(unquote("".join(part.split())) for part in parts)
            after = tokens[end + 1] if end + 1 < count else ""
            if after == "{":
                group = Group(token, name)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, name)
                index = end + 2 if after == ";" else end + 1
        else:
            fail(index, f"unexpected {token!r}")
    if len(stack) != 1:
        raise ReadError(f"{path}: {len(stack) - 1} group(s) not closed at the end")
    return root


def names_in(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


class Cell:
    """What the check needs of a library cell: its kind, its pins bit by bit, and each input's role."""

    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = []
        self.power = set()
        self.widths = {}
        self.roles = {}
        self.captured_by = {}
        self.constants = {}
        self.clock_pins = []
        self.clock_output = None


def pin_bits(name, bus_types, bus_type):
    if bus_type is None:
        return [name]
    width, first, last = bus_types[bus_type]
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_cell(group, bus_types):
    cell = Cell(group.name)
    pins = []
    for pin in group.all("pin"):
        pins.append((pin.name, pin, None))
    for bus in group.all("bus"):
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in bus_types:
            raise ReadError(f"cell {cell.name}: bus {bus.name} has an unknown bus_type {bus_type}")
        pins.append((bus.name, bus, bus_type))
    if group.all("bundle"):
        cell.kind = "unknown"
    cell.power = {pin.name for pin in group.all("pg_pin")}

    # Pins
    clock_attribute = set()
    setup_clock = {}
    for name, pin, bus_type in pins:
        direction = pin.attributes.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise ReadError(f"cell {cell.name}: pin {name} has direction {direction}")
        bits = pin_bits(name, bus_types, bus_type)
        cell.widths[name] = bits
        (cell.inputs if direction == "input" else cell.outputs).extend(bits)
        if pin.attributes.get("clock") == "true":
            clock_attribute.add(name)
        function = pin.attributes.get("function", "").replace(" ", "")
        if direction == "output" and function in ("0", "1"):
            cell.constants[name] = function
        for timing in [group for inner in [pin] + pin.all("pin") for group in inner.all("timing")]:
            if timing.attributes.get("timing_type", "").startswith("setup"):
                setup_clock[name] = unquote(timing.attributes.get("related_pin", ""))
        for attribute, role in (("clock_gate_clock_pin", "clock"), ("clock_gate_enable_pin", "enable"),
                                ("clock_gate_test_pin", "scan enable")):
            if pin.attributes.get(attribute) == "true":
                cell.roles[name] = role
        if pin.attributes.get("clock_gate_out_pin") == "true":
            cell.clock_output = name
        nextstate = pin.attributes.get("nextstate_type")
        if nextstate in ("scan_in", "scan_enable"):
            cell.roles[name] = "scan data" if nextstate == "scan_in" else "scan enable"

    # Scan pins that only the test cell names
    for test_cell in group.all("test_cell"):
        for pin in test_cell.all("pin"):
            signal = pin.attributes.get("signal_type")
            if signal == "test_scan_in":
                cell.roles.setdefault(pin.name, "scan data")
            elif signal == "test_scan_enable":
                cell.roles.setdefault(pin.name, "scan enable")

    # Kind and roles
    flops = group.all("ff", "ff_bank")
    latches = group.all("latch", "latch_bank")
    if group.attributes.get("clock_gating_integrated_cell"):
        cell.kind = "gate"
        if cell.clock_output is None or "clock" not in cell.roles.values() or "enable" not in cell.roles.values():
            raise ReadError(f"clock gate {cell.name} lacks its clock, enable or output pin")
    elif flops or latches:
        if len(flops) + len(latches) != 1:
            cell.kind = "unknown"
        storage = (flops or latches)[0]
        states = set(storage.name.split(","))
        if flops:
            clocks = names_in(storage.attributes.get("clocked_on"))
            clocks |= names_in(storage.attributes.get("clocked_on_also"))
            data = names_in(storage.attributes.get("next_state"))
        else:
            clocks = names_in(storage.attributes.get("enable")) | names_in(storage.attributes.get("enable_also"))
            data = names_in(storage.attributes.get("data_in"))
        if cell.kind != "unknown":
            cell.kind = "flop" if flops else "latch"
        asynchronous = names_in(storage.attributes.get("clear")) | names_in(storage.attributes.get("preset"))
        for name in cell.inputs:
            if name in clocks:
                cell.roles[name] = "clock"
            elif name in asynchronous:
                cell.roles[name] = "asynchronous"
            else:
                cell.roles.setdefault(name, "data")
        if not clocks or not (data - states - clocks - asynchronous):
            cell.kind = "unknown"
    elif group.all("statetable"):
        cell.kind = "unknown"
    elif clock_attribute or group.all("memory"):
        cell.kind = "macro"
        for name, bits in cell.widths.items():
            if name in clock_attribute:
                for bit in bits:
                    cell.roles[bit] = "clock"
            elif bits[0] in cell.inputs:
                for bit in bits:
                    cell.roles[bit] = "memory input"
                    if name in setup_clock:
                        cell.captured_by[bit] = setup_clock[name]
    elif not cell.outputs:
        cell.kind = "none"
    elif len(cell.constants) == len(cell.outputs) and not cell.inputs:
        cell.kind = "tie"
    cell.clock_pins = [name for name in cell.inputs if cell.roles.get(name) == "clock"]
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = read_liberty_groups(path)
        libraries = root.all("library")
        if len(libraries) != 1 or len(root.groups) != 1:
            raise ReadError(f"{path}: expected one library group")
        library = libraries[0]
        bus_types = {}
        for bus_type in library.all("type"):
            try:
                width = int(bus_type.attributes["bit_width"])
                first = int(bus_type.attributes["bit_from"])
                last = int(bus_type.attributes["bit_to"])
            except (KeyError, ValueError):
                raise ReadError(f"{path}: bus type {bus_type.name} has no width or range")
            if abs(first - last) + 1 != width:
                raise ReadError(f"{path}: bus type {bus_type.name} has width {width} over {first}:{last}")
            bus_types[bus_type.name] = (width, first, last)
        for group in library.all("cell"):
            cells.setdefault(group.name, read_cell(group, bus_types))
    return cells


# Netlist

VERILOG_TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
                           re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.scalars = set()
        self.assigns = []
        self.instances = {}


def constant_bits(token):
    match = CONSTANT.fullmatch(token)
    if not match or not match.group(1):
        return None
    width = int(match.group(1))
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if base == 0:
        if not digits.isdigit():
            return None
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * base
            else:
                bits += format(int(digit, 16), f"0{base}b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class NetlistParser:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.tokens = [token for token in VERILOG_TOKEN.findall(self.text) if not token.startswith(("/*", "//"))]
        self.index = 0

    def fail(self, message):
        line = line_of(self.text, VERILOG_TOKEN, self.index, lambda token: token.startswith(("/*", "//")))
        raise ReadError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if not token or (expected is not None and token != expected):
            self.fail(f"expected {expected or 'more'}, found {token!r}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not IDENTIFIER.fullmatch(token):
            self.fail(f"expected a name, found {token!r}")
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found {token!r}")
        return int(token)

    def range(self):
        self.take("[")
        first = self.number()
        self.take(":")
        last = self.number()
        self.take("]")
        return first, last

    def modules(self):
        modules = {}
        while self.peek():
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            self.name()
            if self.peek() == ",":
                self.take()
            elif self.peek() != ")":
                self.fail("only a plain list of ports is read in the module header")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif IDENTIFIER.fullmatch(keyword) and IDENTIFIER.fullmatch(self.peek(1)) and self.peek(2) == "(":
                self.instance(module)
            else:
                self.fail(f"statement not read: {keyword!r}")

    def declaration(self, module):
        keyword = self.take()
        if self.peek() == "wire":
            self.take()
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            if keyword.startswith("supply"):
                module.assigns.append((name, "1'b" + keyword[-1]))
            if width:
                module.vectors[name] = width
            else:
                module.scalars.add(name)
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek().isdigit() and self.peek(1) == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        bits = constant_bits(token)
        if bits is not None:
            self.take()
            return bits
        name = self.name()
        if self.peek() == "[":
            self.take()
            first = self.number()
            last = first
            if self.peek() == ":":
                self.take()
                last = self.number()
            self.take("]")
        elif name in module.vectors:
            first, last = module.vectors[name]
        else:
            return [name]
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def instance(self, module):
        master = self.name()
        name = self.name()
        if name in module.instances:
            self.fail(f"instance {name} appears twice")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
            elif self.peek() != ")":
                self.fail(f"connection of {name}.{pin} not read")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, connections)


class Design:
    """The top module's cells with their nets joined across assigns, bit by bit."""

    def __init__(self, module, cells):
        self.cells = cells
        self.parent = {}
        for name in module.scalars & set(module.vectors):
            raise ReadError(f"{name} is declared as a scalar and a vector")
        for name, (first, last) in module.vectors.items():
            if f"{name}[{first}]" in module.scalars or f"{name}[{last}]" in module.scalars:
                raise ReadError(f"the escaped name {name}[...] is also a bit of the vector {name}")
        for left, right in module.assigns:
            self.join(left, right)

        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, direction in module.ports.items():
            bits = self.bits_of(module, name)
            if direction == "inout":
                raise ReadError(f"port {name} is an inout, which this check does not follow")
            if direction == "input":
                for bit in bits:
                    self.drive(self.find(bit), (None, bit))
        for name, (master, connections) in module.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ReadError(f"unknown cell {master} ({name})")
            if cell.kind == "unknown":
                raise ReadError(f"cell {master} ({name}) is sequential in a way this check does not read")
            pins = {}
            for pin, bits in connections.items():
                if pin in cell.power:
                    continue
                if pin not in cell.widths:
                    raise ReadError(f"{name}: {master} has no pin {pin}")
                if bits and len(bits) != len(cell.widths[pin]):
                    raise ReadError(f"{name}.{pin}: {len(bits)} bits on a pin of {len(cell.widths[pin])}")
                for pin_bit, net in zip(cell.widths[pin], bits):
                    net = self.find(net)
                    pins[pin_bit] = net
                    if pin_bit in cell.outputs:
                        self.drive(net, (name, pin_bit))
                    else:
                        self.loads[net].append((name, pin_bit))
            self.instances[name] = (master, pins)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if left.startswith("1'b") and right.startswith("1'b"):
            raise ReadError(f"constants {left} and {right} are joined")
        # A constant stays the name of its net.
        if left.startswith("1'b"):
            left, right = right, left
        self.parent[left] = right

    def bits_of(self, module, name):
        if name not in module.vectors:
            return [name]
        first, last = module.vectors[name]
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def drive(self, net, driver):
        if net.startswith("1'b"):
            raise ReadError(f"{driver[0]}.{driver[1]} drives a constant")
        if net in self.drivers:
            first = ".".join(part for part in self.drivers[net] if part)
            raise ReadError(f"net {net} has two drivers, {first} and {'.'.join(part for part in driver if part)}")
        self.drivers[net] = driver

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]


# Clock domains

def clock_domain(design, net, clocks, memo):
    """The clock port that reaches a net through buffers, inverters and clock gates, or 'tied'."""
    path = []
    while True:
        net = design.find(net)
        if net in memo:
            domain = memo[net]
            break
        path.append(net)
        if net in ("1'b0", "1'b1"):
            domain = "tied"
            break
        driver = design.drivers.get(net)
        if driver is None:
            raise ReadError(f"clock net {net} has no driver")
        instance, pin = driver
        if instance is None:
            if pin not in clocks:
                raise ReadError(f"clock net {net} comes from the port {pin}, which is not a clock")
            domain = pin
            break
        master, pins = design.instances[instance]
        cell = design.cells[master]
        if cell.kind == "tie":
            domain = "tied"
            break
        if cell.kind == "gate" and pin == cell.clock_output:
            through = cell.clock_pins[0]
        elif cell.kind == "logic" and len(cell.inputs) == 1:
            through = cell.inputs[0]
        else:
            raise ReadError(f"clock net {net} passes {instance} ({master}), not a buffer, inverter or clock gate")
        if through not in pins:
            raise ReadError(f"clock net {net} comes from {instance}, whose input {through} is open")
        net = pins[through]
        if len(path) > 10000:
            raise ReadError(f"clock net {net} loops")
    for seen in path:
        memo[seen] = domain
    return domain


def sequential_domains(design, clocks):
    """Domain of each clock pin of every flip-flop, latch, clock gate and memory."""
    memo = {}
    domains = {}
    for name, (master, pins) in design.instances.items():
        cell = design.cells[master]
        if cell.kind not in ("flop", "latch", "gate", "macro"):
            continue
        domains[name] = {}
        for pin in cell.clock_pins:
            net = pins.get(pin)
            if net is None:
                raise ReadError(f"{name}: clock pin {pin} is open")
            try:
                domains[name][pin] = clock_domain(design, net, clocks, memo)
            except ReadError as error:
                raise ReadError(f"{name} ({master}): {error}")
    return domains


def endpoint_domain(design, domains, instance, pin):
    cell = design.cell(instance)
    if cell.kind == "macro" and pin in cell.captured_by:
        clock = cell.captured_by[pin]
        clock_bits = cell.widths.get(clock, [clock])
        return {domains[instance][bit] for bit in clock_bits}
    return set(domains[instance].values())


# Tracing

def forward(design, starts):
    """Nets reached from starts through combinational cells, and the sequential pins on the way."""
    seen = set(starts)
    queue = deque(seen)
    pins = []
    while queue:
        net = queue.popleft()
        for instance, pin in design.loads.get(net, ()):
            master, connections = design.instances[instance]
            cell = design.cells[master]
            if cell.kind == "logic":
                for output in cell.outputs:
                    reached = connections.get(output)
                    if reached and reached not in seen:
                        seen.add(reached)
                        queue.append(reached)
            elif cell.kind in ("flop", "latch", "gate", "macro"):
                pins.append((instance, pin))
    return seen, pins


def apb_reset_flops(design, reset_port):
    """Flip-flops whose reset or set is reached from the APB reset: from the port, and from the
    synchronizer's own flip-flops, which the port clears, through the vote and the bypass mux."""
    if design.find(reset_port) not in design.drivers:
        raise ReadError(f"no input port {reset_port}")
    found = set()
    starts = {design.find(reset_port)}
    while True:
        _, pins = forward(design, starts)
        new = {instance for instance, pin in pins
               if design.cell(instance).roles.get(pin) == "asynchronous" and instance not in found}
        if not new:
            return found
        for instance in new:
            found.add(instance)
            master, connections = design.instances[instance]
            starts |= {connections[output] for output in design.cells[master].outputs if output in connections}


def register(instance):
    """An instance's register name, without the suffix that synthesis adds."""
    return re.sub(r"\$_\w+_$", "", instance)


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def endpoint_kind(cell, role, pin):
    if role == "data":
        if cell.kind == "latch":
            return "latch D"
        return "scan flop D" if "scan data" in cell.roles.values() else "flip-flop D"
    return {"enable": "clock gate enable", "memory input": "memory input", "asynchronous": "asynchronous reset",
            "clock": "clock", "scan data": "scan data", "scan enable": "scan enable"}[role]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def allowed(source, endpoint):
    return any(re.fullmatch(target, endpoint) and re.fullmatch(origin, source)
               for target, origin in SYNCHRONIZERS)


# Report

def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(headings, widths)).rstrip()]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, epilog="Exit 1 on a fault, 2 on a netlist or Liberty that is not read in full.")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--liberty", required=True, action="append",
                        help="Liberty of the cells and macros (repeat)")
    parser.add_argument("--top", default="fec_decoder")
    parser.add_argument("--apb-reset", default="rst_apb_n")
    parser.add_argument("--line-clock", default="clk_line")
    parser.add_argument("--apb-clock", default="clk_apb")
    parser.add_argument("--out", help="write the whole report here and print only its summary")
    arguments = parser.parse_args()

    netlist = os.path.basename(arguments.netlist)
    report = [f"Reset paths from {arguments.apb_reset} into {arguments.line_clock}: {arguments.netlist}", ""]
    summary = []

    def finish(verdict, status, lines=()):
        report.extend(lines)
        report.append(verdict)
        if arguments.out:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
            with open(arguments.out, "w") as out:
                out.write("\n".join(report) + "\n")
            print("\n".join(summary + list(lines) + [verdict]))
        else:
            print("\n".join(report))
        sys.exit(status)

    # Inputs
    try:
        cells = read_liberty(arguments.liberty)
        modules = NetlistParser(arguments.netlist).modules()
        if arguments.top not in modules:
            raise ReadError(f"no module {arguments.top} in {arguments.netlist}")
        design = Design(modules[arguments.top], cells)
        clocks = {arguments.line_clock, arguments.apb_clock}
        domains = sequential_domains(design, clocks)
        resets = apb_reset_flops(design, arguments.apb_reset)
    except (ReadError, OSError) as error:
        finish(f"RESET PATHS NOT CHECKED: {error}", 2)

    # Counts of the design
    kinds = defaultdict(lambda: defaultdict(int))
    for name, pins in domains.items():
        domain = "/".join(sorted(set(pins.values())))
        kinds[design.cell(name).kind][domain] += 1
    rows = []
    labels = (("flop", "flip-flops"), ("latch", "latches"), ("gate", "clock gates"), ("macro", "memories"))
    for kind, label in labels:
        if kinds[kind]:
            rows.append([label] + [kinds[kind].get(domain, 0) for domain in
                                   (arguments.line_clock, arguments.apb_clock, "tied")])
    summary += table(rows, ["cells", arguments.line_clock, arguments.apb_clock, "clock tied"])
    in_line = sum(1 for name in resets if arguments.line_clock in domains[name].values())
    summary += ["", f"{len(resets)} flip-flops are cleared or set by {arguments.apb_reset}, "
                    f"{in_line} of them in {arguments.line_clock}", ""]
    if arguments.line_clock not in kinds["flop"] or not resets:
        finish("RESET PATHS NOT CHECKED: no line-domain flip-flop or no flip-flop on the APB reset", 2, summary)

    # Paths from each source
    sources = [(arguments.apb_reset, {design.find(arguments.apb_reset)})]
    for instance in sorted(resets):
        master, connections = design.instances[instance]
        outputs = {connections[pin] for pin in design.cells[master].outputs if pin in connections}
        sources.append((register(instance), outputs))
    faults, crossings, test_paths = [], [], []
    for source, starts in sources:
        _, pins = forward(design, starts)
        for instance, pin in sorted(set(pins)):
            cell = design.cell(instance)
            if arguments.line_clock not in endpoint_domain(design, domains, instance, pin):
                continue
            kind = endpoint_kind(cell, cell.roles.get(pin, "data"), pin)
            row = [source, register(instance), pin, kind]
            if kind in TEST_KINDS:
                test_paths.append(row)
            elif kind in ("flip-flop D", "scan flop D") and allowed(source, register(instance)):
                crossings.append(row)
            else:
                faults.append(row)

    for rows in (faults, crossings, test_paths):
        rows.sort(key=lambda row: [natural(value) for value in row])
    headings = ["source register", "endpoint", "pin", "kind"]
    report.extend(summary)
    report += ["Synchronizer first stages (allowed)"] + (table(crossings, headings) if crossings else ["  none"])
    report += ["", "Scan paths (test only, not faults)"]
    report += table(test_paths, headings) if test_paths else ["  none"]
    report += ["", "Faults"] + (table(faults, headings) if faults else ["  none"]) + [""]

    # Counts
    counts = []
    kinds_found = [kind for kind in FAULT_KINDS if any(row[3] == kind for row in faults)]
    if faults:
        per_source = defaultdict(lambda: defaultdict(set))
        per_endpoint = defaultdict(lambda: defaultdict(set))
        for source, endpoint, pin, kind in faults:
            per_source[group_of(source)][kind].add(endpoint)
            per_source[group_of(source)]["registers"].add(source)
            per_endpoint[group_of(endpoint)][kind].add(endpoint)
            per_endpoint[group_of(endpoint)]["sources"].add(source)
        rows = [[group, len(found["registers"])] + [len(found[kind]) for kind in kinds_found]
                for group, found in sorted(per_source.items())]
        counts += ["Faults by source (endpoints reached, by kind)"]
        counts += table(rows, ["source", "flip-flops"] + kinds_found) + [""]
        rows = [[group, len(found["sources"])] + [len(found[kind]) for kind in kinds_found]
                for group, found in sorted(per_endpoint.items())]
        counts += ["Faults by endpoint (sources reaching them; endpoints by kind)"]
        counts += table(rows, ["endpoint", "sources"] + kinds_found) + [""]
    rows = [["faults", len(faults)], ["source registers", len({row[0] for row in faults})],
            ["line-domain endpoints", len({(row[1], row[2]) for row in faults})]]
    rows += [[f"  {kind}", len({(row[1], row[2]) for row in faults if row[3] == kind})] for kind in kinds_found]
    rows += [["synchronizer first stages", len(crossings)], ["scan paths", len(test_paths)]]
    counts += table(rows, ["result", "count"]) + [""]
    verdict = "PASS" if not faults else "FAIL"
    finish(f"RESET PATHS {verdict}: {netlist}", 1 if faults else 0, counts)


if __name__ == "__main__":
    main()
