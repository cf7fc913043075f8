#!/usr/bin/env python3

import argparse
import gzip
import json
import os
import re
import resource
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict, deque

import numpy as np

ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
WORDS = 256                      # 64-bit words a block, 16,384 patterns
UNIFORM_BLOCKS = 16              # 2^18 patterns at probability 1/2
BIASED_BLOCKS = ("low", "high", "mixed") * 4
ACTIVITY = 64                    # ones and zeros a signature needs to be trusted
SCAN_PINS = {"SI", "SE"}
SUPPLY_PINS = {"VDD", "VSS"}
SCAN_BUS_PINS = ("scan_in",)
SCAN_PORTS = ("scan_out",)
SCAN_CELLS = re.compile(r"scan_lockup_|scan_out_gate_|scan_return_buffer_")
TIE_MASTERS = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}
CELL_PREFIX = "eco1_cell_"
NET_PREFIX = "eco1_net_"


class PatchError(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r"""
    \bcell\s*\(\s*"?(?P<cell>[^")\s]+)"?\s*\)
  | \b(?P<group>pin|bus)\s*\(\s*"?(?P<pin>[^")]+?)"?\s*\)
  | \bdirection\s*:\s*"?(?P<direction>\w+)
  | (?<![\w])function\s*:\s*"(?P<function>[^"]*)"
  | \b(?P<sequential>ff|latch|statetable|ff_bank|latch_bank)\s*\(
  | \b(?P<gate>clock_gating_integrated_cell)\s*:
  | \bclock\s*:\s*(?P<clock>true)
  | \btype\s*\(\s*"?(?P<type>[^")\s]+)"?\s*\)
  | \bbit_from\s*:\s*(?P<bit_from>\d+)
  | \bbit_to\s*:\s*(?P<bit_to>\d+)
  | \bbus_type\s*:\s*"?(?P<bus_type>[^";\s]+)
""", re.X)

LIBERTY_TABLE = re.compile(r"\b(?:values|index_\d)\s*\([^)]*\)")
LIBERTY_WORDS = ("cell", "pin", "bus", "direction", "function", "ff", "latch", "statetable", "clock",
                 "type", "bit_")

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


class Function:
    """A Boolean function compiled over numpy words, its inputs numbered by first use."""

    def __init__(self, text):
        tokens = FUNCTION_TOKEN.findall(text)
        if "".join(tokens) != re.sub(r"\s+", "", text):
            raise PatchError(f"unreadable function: {text}")
        self.variables = []
        self.tokens = tokens
        self.position = 0
        self.source = self.parse_or()
        if self.position != len(tokens):
            raise PatchError(f"unreadable function: {text}")
        del self.tokens
        arguments = ", ".join(f"v{i}" for i in range(len(self.variables)))
        self.evaluate = eval(f"lambda {arguments}: {self.source}", {"Z": np.uint64(0), "O": ALL_ONES})
        self.build = eval(f"lambda {arguments}: {self.source}", {"Z": AigLiteral(0), "O": AigLiteral(1)})
        self.constant = None
        if not self.variables:
            self.constant = int(eval(self.source, {"Z": 0, "O": 1}) & 1)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.parse_unary() + ")"
        result = self.parse_primary()
        while self.peek() == "'":
            self.take()
            result = "(~" + result + ")"
        return result

    def parse_primary(self):
        token = self.take()
        if token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise PatchError("unbalanced parentheses in a function")
            return result
        if token == "0":
            return "Z"
        if token == "1":
            return "O"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise PatchError(f"unexpected {token!r} in a function")
        if token not in self.variables:
            self.variables.append(token)
        return f"v{self.variables.index(token)}"


class CellType:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}
        self.sequential = False
        self.gate = False

    def finish(self, function_cache):
        self.inputs = sorted(pin for pin, direction in self.directions.items() if direction == "input")
        self.outputs = sorted(pin for pin, direction in self.directions.items() if direction == "output")
        compiled = {}
        for pin, text in self.functions.items():
            if pin in self.outputs:
                if text not in function_cache:
                    function_cache[text] = Function(text)
                compiled[pin] = function_cache[text]
        self.functions = compiled
        if self.sequential or self.gate:
            self.kind = "sequential"
        elif self.outputs and all(pin in self.functions for pin in self.outputs):
            constant = all(self.functions[pin].constant is not None for pin in self.outputs)
            self.kind = "tie" if constant else "logic"
        else:
            self.kind = "macro"
        single = self.kind == "logic" and len(self.outputs) == 1 and len(self.inputs) == 1
        self.is_buffer = single and self.functions[self.outputs[0]].source == "v0"


def read_liberty(paths):
    cells = {}
    function_cache = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as file:
            text = file.read()

        # Tables are most of a file, so drop them and every line without a keyword first.
        text = LIBERTY_TABLE.sub("", text)
        text = "\n".join(line for line in text.split("\n") if any(word in line for word in LIBERTY_WORDS))
        types = {}
        cell = None
        pin = None
        bus = None
        current_type = None
        for match in LIBERTY_TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "cell":
                cell = CellType(value)
                cells[value] = cell
                pin = bus = None
            elif kind == "type":
                current_type = types.setdefault(value, [0, 0])
            elif kind in ("bit_from", "bit_to") and current_type is not None:
                current_type[0 if kind == "bit_from" else 1] = int(value)
            elif cell is None:
                continue
            elif kind == "pin":
                pin = value.strip()
                if match.group("group") == "bus":
                    bus = pin
                    cell.buses[bus] = None
                elif bus is not None and not pin.startswith(bus + "["):
                    bus = None
            elif kind == "bus_type" and bus is not None and value in types:
                cell.buses[bus] = tuple(types[value])
            elif kind == "direction" and pin is not None:
                if value in ("input", "output", "inout"):
                    cell.directions[pin] = value
            elif kind == "function" and pin is not None:
                cell.functions[pin] = value
            elif kind == "sequential":
                cell.sequential = True
            elif kind == "gate":
                cell.gate = True
            elif kind == "clock" and pin is not None:
                cell.clock_pins.add(pin)
    for cell in cells.values():
        for bus, span in list(cell.buses.items()):
            direction = cell.directions.get(bus)
            if direction is None:
                continue
            if span is None:
                if any(pin.startswith(bus + "[") for pin in cell.directions):
                    del cell.directions[bus]
                continue
            step = 1 if span[1] >= span[0] else -1
            for index in range(span[0], span[1] + step, step):
                cell.directions.setdefault(f"{bus}[{index}]", direction)
            del cell.directions[bus]
        cell.finish(function_cache)
    return cells


# VERILOG

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{},;:.=#])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "attribute", "comment"):
            continue
        if kind in ("escaped", "name"):
            tokens.append(("id", match.group(kind)))
        else:
            tokens.append((kind, match.group(kind)))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return [str((value >> i) & 1) for i in reversed(range(width))]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower().replace("x", "0").replace("z", "0").replace("?", "0")
    value = int(digits, base)
    width = int(size) if size else max(1, value.bit_length())
    return [str((value >> i) & 1) for i in reversed(range(width))]


class VerilogReader:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0
        self.ranges = {}
        self.ports = []
        self.directions = {}
        self.instances = []
        self.assigns = []

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise PatchError(f"expected {expected!r} at token {self.position}, found {token[1]!r}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def bits_of(self, name, select=None):
        span = self.ranges.get(name)
        if select is None:
            if span is None:
                return [name]
            msb, lsb = span
        else:
            msb, lsb = select
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def read_expression(self):
        kind, text = self.peek()
        if text == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.read_expression()
                self.take("}")
                return inner * count
            bits = self.read_expression()
            while self.peek()[1] == ",":
                self.take()
                bits = bits + self.read_expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(text)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take()[1])
                    self.take("]")
                    return self.bits_of(text, (high, low))
                self.take("]")
                return [f"{text}[{high}]"]
            return self.bits_of(text)
        raise PatchError(f"unreadable expression at token {self.position}: {text!r}")

    def read(self):
        while self.peek()[1] != "module":
            if self.peek()[0] == "end":
                raise PatchError("no module in the netlist")
            self.take()
        self.take("module")
        self.take()
        self.skip_statement()
        while True:
            kind, text = self.peek()
            if kind == "end":
                raise PatchError("netlist ends inside its module")
            if text == "endmodule":
                self.take()
                break
            if text in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.read_declaration()
            elif text == "assign":
                self.take()
                while True:
                    target = self.read_expression()
                    self.take("=")
                    source = self.read_expression()
                    self.assigns.append((target, source))
                    if self.take()[1] == ";":
                        break
            elif text in ("parameter", "localparam", "defparam", "specify", "timescale"):
                self.skip_statement()
            else:
                self.read_instance()
        return self

    def read_declaration(self):
        keyword = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        span = self.read_range()
        while True:
            name = self.take()[1]
            if span is not None:
                self.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                self.ports.append(name)
                self.directions[name] = keyword
            token = self.take()[1]
            if token == ";":
                break
            if token != ",":
                raise PatchError(f"unreadable declaration of {name}")

    def read_instance(self):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            depth = 0
            while True:
                token = self.take()[1]
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.read_expression()
            self.take(")")
            connections.append((pin, bits))
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((master, name, connections))


# NETLIST

class Instance:
    __slots__ = ("name", "master", "type", "pins")

    def __init__(self, name, master, cell_type, pins):
        self.name = name
        self.master = master
        self.type = cell_type
        self.pins = pins


class Netlist:
    def __init__(self, label):
        self.label = label
        self.net_names = ["1'b0", "1'b1"]
        self.net_index = {}
        self.instances = []
        self.by_name = {}
        self.port_bits = {}
        self.port_order = []

    def net(self, name):
        if name in ("0", "1"):
            return int(name)
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def add_instance(self, name, master, cell_type, pins):
        instance = Instance(name, master, cell_type, pins)
        self.by_name[name] = len(self.instances)
        self.instances.append(instance)
        return instance

    def build(self):
        """Drivers, loads and clock nets from the current connections."""
        count = len(self.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        self.output_port_of = defaultdict(list)
        for bit, direction in self.port_bits.items():
            if direction == "input":
                self.set_driver(self.net_index[bit], ("port", bit))
        for bit, direction in self.port_bits.items():
            if direction == "output":
                self.output_port_of[self.net_index[bit]].append(bit)
        for index, instance in enumerate(self.instances):
            if instance is None:
                continue
            directions = instance.type.directions
            for pin, net in instance.pins.items():
                direction = directions.get(pin)
                if direction == "output":
                    if net > 1:
                        self.set_driver(net, (index, pin))
                elif direction == "input":
                    self.loads[net].append((index, pin))
                else:
                    raise PatchError(f"{self.label}: pin {pin} of {instance.name} ({instance.master}) "
                                     "has no direction in the Liberty files")
        self.find_clock_nets()

    def set_driver(self, net, driver):
        if self.driver[net] is not None and self.driver[net] != driver:
            raise PatchError(f"{self.label}: net {self.net_names[net]} has two drivers")
        self.driver[net] = driver

    def find_clock_nets(self):
        clock = bytearray(len(self.net_names))
        queue = deque()
        for instance in self.instances:
            if instance is None or instance.type.kind not in ("sequential", "macro"):
                continue
            for pin in instance.type.clock_pins:
                net = instance.pins.get(pin)
                if net is not None and net > 1 and not clock[net]:
                    clock[net] = 1
                    queue.append(net)
        while queue:
            net = queue.popleft()
            driver = self.driver[net]
            if driver is None or driver[0] == "port":
                continue
            instance = self.instances[driver[0]]
            if instance.type.kind != "logic":
                continue
            for pin in instance.type.inputs:
                source = instance.pins.get(pin)
                if source is not None and source > 1 and not clock[source]:
                    clock[source] = 1
                    queue.append(source)
        self.clock_net = clock

    def driver_instance(self, net):
        driver = self.driver[net]
        if driver is None or driver[0] == "port":
            return None
        return self.instances[driver[0]]

    def load_count(self, net):
        return len(self.loads[net]) + len(self.output_port_of.get(net, ()))


def read_netlist(path, cells, label):
    with open(path) as file:
        reader = VerilogReader(file.read()).read()
    netlist = Netlist(label)
    alias = {}

    def find(name):
        root = name
        while alias.get(root, root) != root:
            root = alias[root]
        while alias.get(name, name) != root:
            alias[name], name = root, alias[name]
        return root

    port_bits = set()
    for port in reader.ports:
        for bit in reader.bits_of(port):
            port_bits.add(bit)
            netlist.port_bits[bit] = reader.directions[port]
            netlist.port_order.append(bit)
    constants = {}
    for target, source in reader.assigns:
        if len(target) != len(source):
            raise PatchError(f"{label}: assign of unequal widths")
        for left, right in zip(target, source):
            if right in ("0", "1"):
                constants[find(left)] = right
                continue
            left, right = find(left), find(right)
            if left == right:
                continue
            if right in port_bits and left not in port_bits:
                left, right = right, left
            if left in port_bits and right in port_bits:
                raise PatchError(f"{label}: ports {left} and {right} are joined by an assign")
            alias[right] = left
    for name, value in list(constants.items()):
        constants[find(name)] = value

    def resolve(bit):
        if bit in ("0", "1"):
            return bit
        root = find(bit)
        return constants.get(root, root)

    for bit in list(port_bits):
        if resolve(bit) in ("0", "1"):
            constants[bit] = resolve(bit)
    for master, name, connections in reader.instances:
        cell_type = cells.get(master)
        if cell_type is None:
            raise PatchError(f"{label}: cell {master} of {name} is in no Liberty file")
        pins = {}
        for pin, bits in connections:
            if not bits:
                continue
            if len(bits) == 1 and pin in cell_type.directions:
                pins[pin] = netlist.net(resolve(bits[0]))
                continue
            span = cell_type.buses.get(pin) or (len(bits) - 1, 0)
            step = -1 if span[0] >= span[1] else 1
            indices = list(range(span[0], span[1] + step, step))
            if len(indices) != len(bits):
                raise PatchError(f"{label}: bus {pin} of {name} has {len(bits)} bits, its cell {len(indices)}")
            for index, bit in zip(indices, bits):
                pins[f"{pin}[{index}]"] = netlist.net(resolve(bit))
        netlist.add_instance(name, master, cell_type, pins)
    for bit in netlist.port_order:
        netlist.net(bit)
    netlist.tied_ports = {bit: int(constants[bit]) for bit in netlist.port_order if bit in constants}
    netlist.build()
    return netlist


# LEAVES, ENDPOINTS AND SIMULATION

def leaf_keys(netlist):
    """Map every cut-point net to the name it has in both netlists."""
    keys = {}
    for bit, direction in netlist.port_bits.items():
        if direction == "input":
            keys[netlist.net_index[bit]] = "port:" + bit
    for instance in netlist.instances:
        if instance is None or instance.type.kind not in ("sequential", "macro"):
            continue
        for pin in instance.type.outputs:
            net = instance.pins.get(pin)
            if net is not None and net > 1:
                keys[net] = f"pin:{instance.name}/{pin}"
    for net in range(2, len(netlist.net_names)):
        if net not in keys and netlist.driver[net] is None and netlist.loads[net]:
            keys[net] = "undriven:" + netlist.net_names[net]
    return keys


def endpoint_pins(instance):
    cell_type = instance.type
    for pin in cell_type.inputs:
        if pin in cell_type.clock_pins or pin == "CLK" or pin in SCAN_PINS or pin in SUPPLY_PINS:
            continue
        if cell_type.kind == "macro" and pin.startswith(SCAN_BUS_PINS):
            continue
        yield pin


def endpoints(netlist):
    """Key and net of every compared endpoint."""
    result = {}
    for bit, direction in netlist.port_bits.items():
        if direction == "output" and not bit.startswith(SCAN_PORTS):
            result["port:" + bit] = netlist.net_index[bit]
    for instance in netlist.instances:
        if instance is None or instance.type.kind not in ("sequential", "macro"):
            continue
        for pin in endpoint_pins(instance):
            net = instance.pins.get(pin, 0)
            result[f"pin:{instance.name}/{pin}"] = net
    return result


class Simulator:
    """Levelized bit-parallel evaluation of one netlist's logic."""

    def __init__(self, netlist, keys):
        self.netlist = netlist
        count = len(netlist.net_names)
        self.count = count
        nodes = []
        driven_by = [-1] * count
        constants = {}
        for instance in netlist.instances:
            if instance is None:
                continue
            kind = instance.type.kind
            if kind == "tie":
                for pin in instance.type.outputs:
                    net = instance.pins.get(pin)
                    if net is not None and net > 1:
                        constants[net] = instance.type.functions[pin].constant
            elif kind == "logic":
                for pin in instance.type.outputs:
                    net = instance.pins.get(pin)
                    if net is None or net <= 1:
                        continue
                    function = instance.type.functions[pin]
                    inputs = tuple(instance.pins.get(variable, 0) for variable in function.variables)
                    driven_by[net] = len(nodes)
                    nodes.append((net, function, inputs))
        for bit, value in netlist.tied_ports.items():
            constants[netlist.net_index[bit]] = value
        level = [0] * len(nodes)
        pending = [0] * len(nodes)
        users = defaultdict(list)
        for index, (net, function, inputs) in enumerate(nodes):
            for source in inputs:
                if driven_by[source] >= 0:
                    pending[index] += 1
                    users[driven_by[source]].append(index)
        ready = deque(index for index in range(len(nodes)) if pending[index] == 0)
        done = 0
        while ready:
            index = ready.popleft()
            done += 1
            for user in users[index]:
                level[user] = max(level[user], level[index] + 1)
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if done != len(nodes):
            loop = sorted(netlist.net_names[nodes[i][0]] for i in range(len(nodes)) if pending[i])[:5]
            raise PatchError(f"{netlist.label}: combinational loop through {', '.join(loop)}")
        groups = defaultdict(list)
        for index, (net, function, inputs) in enumerate(nodes):
            groups[(level[index], function.source, len(inputs))].append(index)
        self.order = [nodes[index] for index in sorted(range(len(nodes)), key=level.__getitem__)]
        self.steps = []
        for key in sorted(groups):
            members = groups[key]
            function = nodes[members[0]][1]
            outputs = np.array([nodes[i][0] for i in members], dtype=np.int64)
            inputs = np.array([nodes[i][2] for i in members], dtype=np.int64).reshape(len(members), key[2])
            self.steps.append((function.evaluate, outputs, inputs))
        self.constant_nets = np.array(sorted(constants), dtype=np.int64)
        self.constant_rows = np.array([ALL_ONES if constants[n] else 0 for n in sorted(constants)],
                                      dtype=np.uint64)
        self.leaf_nets = np.array(sorted(keys), dtype=np.int64)
        self.leaf_names = [keys[net] for net in sorted(keys)]
        self.values = np.zeros((count, WORDS), dtype=np.uint64)
        self.values[1] = ALL_ONES
        self.hash_one = np.zeros(count, dtype=np.uint64)
        self.hash_two = np.zeros(count, dtype=np.uint64)
        self.ones = np.zeros(count, dtype=np.int64)
        self.patterns = 0

    def run(self, leaf_values, salt):
        values = self.values
        if len(self.leaf_nets):
            values[self.leaf_nets] = leaf_values
        if len(self.constant_nets):
            values[self.constant_nets] = self.constant_rows[:, None]
        for evaluate, outputs, inputs in self.steps:
            values[outputs] = evaluate(*(values[inputs[:, j]] for j in range(inputs.shape[1])))
        chunk = 8192
        with np.errstate(over="ignore"):
            for start in range(0, self.count, chunk):
                part = values[start:start + chunk]
                mixed = (part ^ salt[0]) * np.uint64(0x9E3779B97F4A7C15)
                mixed ^= mixed >> np.uint64(31)
                mixed *= np.uint64(0xBF58476D1CE4E5B9)
                mixed ^= mixed >> np.uint64(29)
                self.hash_one[start:start + chunk] += mixed.sum(axis=1, dtype=np.uint64)
                mixed = (part ^ salt[1]) * np.uint64(0x94D049BB133111EB)
                mixed ^= mixed >> np.uint64(32)
                self.hash_two[start:start + chunk] += mixed.sum(axis=1, dtype=np.uint64)
                self.ones[start:start + chunk] += np.bitwise_count(part).sum(axis=1, dtype=np.int64)
        self.patterns += WORDS * 64

    def signature(self, net):
        return (int(self.hash_one[net]), int(self.hash_two[net]))

    def active(self, net):
        ones = int(self.ones[net])
        return ones >= ACTIVITY and self.patterns - ones >= ACTIVITY


def block_values(generator, kind, count):
    def words():
        return generator.integers(0, 2**64, size=(count, WORDS), dtype=np.uint64, endpoint=False)

    if kind == "uniform":
        return words()
    if kind == "low":
        return words() & words() & words()
    if kind == "high":
        return words() | words() | words()
    choice = generator.integers(0, 3, size=count)
    uniform, low, high = words(), words() & words() & words(), words() | words() | words()
    return np.where((choice == 0)[:, None], low, np.where((choice == 1)[:, None], high, uniform))


def simulate(simulators, seed):
    names = sorted(set().union(*(simulator.leaf_names for simulator in simulators)))
    row = {name: index for index, name in enumerate(names)}
    rows = [np.array([row[name] for name in simulator.leaf_names], dtype=np.int64) for simulator in simulators]
    kinds = ["uniform"] * UNIFORM_BLOCKS + list(BIASED_BLOCKS)
    for number, kind in enumerate(kinds):
        generator = np.random.Generator(np.random.PCG64([seed, number]))
        salt = generator.integers(0, 2**64, size=(2, WORDS), dtype=np.uint64, endpoint=False)
        values = block_values(generator, kind, len(names))
        for simulator, selection in zip(simulators, rows):
            simulator.run(values[selection], salt)


# PATCH

class Patch:
    def __init__(self):
        self.new_nets = []
        self.cells = []
        self.flops = []
        self.rewire = []
        self.remove = []
        self.stats = {}

    def net(self):
        name = f"{NET_PREFIX}{len(self.new_nets)}"
        self.new_nets.append(name)
        return {"new": name}

    def cell(self, master, pins):
        name = f"{CELL_PREFIX}{len(self.cells)}"
        self.cells.append({"name": name, "master": master, "pins": pins})
        return self.cells[-1]

    def as_json(self):
        return {"new_nets": self.new_nets, "cells": self.cells, "flops": self.flops,
                "rewire": self.rewire, "remove": self.remove, "stats": self.stats}


def buffer_depths(netlist):
    depth = {}
    for net in range(2, len(netlist.net_names)):
        steps = 0
        current = net
        while True:
            instance = netlist.driver_instance(current)
            if instance is None or not instance.type.is_buffer or steps > 64:
                break
            current = instance.pins.get(instance.type.inputs[0], 0)
            steps += 1
        depth[net] = steps
    return depth


def rewire_point(netlist, endpoint_key, net):
    """Pin whose net changes, and the nets of its exclusive buffer chain."""
    if endpoint_key.startswith("port:"):
        bit = endpoint_key[5:]
        if netlist.loads[net]:
            return (None, bit), []
        point = (None, bit)
    else:
        instance_name, pin = endpoint_key[4:].rsplit("/", 1)
        point = (netlist.by_name[instance_name], pin)
    chain = []
    while True:
        exclusive = netlist.load_count(net) == 1
        instance = netlist.driver_instance(net)
        if not exclusive or instance is None or not instance.type.is_buffer:
            break
        chain.append(net)
        driver = netlist.driver[net][0]
        pin = instance.type.inputs[0]
        point = (driver, pin)
        net = instance.pins.get(pin, 0)
    return point, chain


def clock_port(netlist, instance):
    pin = "CLK" if "CLK" in instance.pins else next(iter(sorted(instance.type.clock_pins)), None)
    net = instance.pins.get(pin) if pin else None
    seen = 0
    while net is not None and seen < 256:
        driver = netlist.driver[net]
        if driver is None:
            break
        if driver[0] == "port":
            return driver[1]
        source = netlist.instances[driver[0]]
        if source.type.gate:
            raise PatchError(f"new flop {instance.name} is clocked through clock gate {source.name}")
        if not source.type.is_buffer:
            raise PatchError(f"new flop {instance.name} is clocked through {source.name} ({source.master})")
        net = source.pins.get(source.type.inputs[0])
        seen += 1
    raise PatchError(f"no clock port found for new flop {instance.name}")


class Patcher:
    """Endpoint comparison, cone copy and sweep of one netlist pair."""

    def __init__(self, old, new, old_sim, new_sim, old_keys, new_keys):
        self.old, self.new = old, new
        self.old_sim, self.new_sim = old_sim, new_sim
        self.old_keys, self.new_keys = old_keys, new_keys
        self.old_endpoints = endpoints(old)
        self.new_endpoints = endpoints(new)
        self.old_leaf_net = {key: net for net, key in old_keys.items()}
        self.depth = buffer_depths(old)
        self.log = {}
        self.check_instances()
        self.classify()

    def check_instances(self):
        def registers(netlist):
            return {instance.name for instance in netlist.instances
                    if instance.type.kind in ("sequential", "macro")}

        old_registers = registers(self.old)
        new_registers = registers(self.new)
        self.log["old_only_scan_cells"] = sorted(name for name in old_registers - new_registers
                                                 if SCAN_CELLS.match(name))
        self.log["missing_in_new"] = sorted(name for name in old_registers - new_registers
                                            if not SCAN_CELLS.match(name))
        self.added = sorted(new_registers - old_registers)
        for name in self.added:
            if self.new.instances[self.new.by_name[name]].type.kind != "sequential":
                raise PatchError(f"new macro {name} cannot be added by a patch")

    def classify(self):
        self.common = sorted(set(self.old_endpoints) & set(self.new_endpoints))
        self.differ, self.uncertain, self.equal = [], [], []
        for key in self.common:
            old_net, new_net = self.old_endpoints[key], self.new_endpoints[key]
            if self.old_sim.signature(old_net) != self.new_sim.signature(new_net):
                self.differ.append(key)
            elif self.old_sim.active(old_net) or self.new_sim.active(new_net):
                self.equal.append(key)
            else:
                value = structural_constant(self.old, old_net)
                if value is not None and value == structural_constant(self.new, new_net):
                    self.equal.append(key)
                else:
                    self.uncertain.append(key)

    def endpoint_pairs(self, keys):
        return [(self.old_endpoints[key], self.new_endpoints[key]) for key in keys]

    def reusable_nets(self, chain_nets):
        """Best old net for each signature: no clock, no changed chain, nearest the driver."""
        old, old_sim = self.old, self.old_sim
        port_buffered = set()
        for bit, direction in old.port_bits.items():
            net = old.net_index[bit]
            if direction == "input" and len(old.loads[net]) == 1:
                if old.instances[old.loads[net][0][0]].type.is_buffer:
                    port_buffered.add(net)
        reusable = {}
        for net in range(2, len(old.net_names)):
            if old.clock_net[net] or net in chain_nets or not old_sim.active(net):
                continue
            driver = old.driver[net]
            if driver is None:
                continue
            if driver[0] != "port":
                kind = old.instances[driver[0]].type.kind
                if kind in ("tie",) or (kind != "logic" and net not in self.old_keys):
                    continue
            rank = (net in port_buffered, self.depth[net], net not in self.old_keys, old.net_names[net])
            signature = old_sim.signature(net)
            if signature not in reusable or rank < reusable[signature][0]:
                reusable[signature] = (rank, net)
        return {signature: entry[1] for signature, entry in reusable.items()}

    def build(self, changed, forbidden):
        """Patch for the given changed endpoints, and the old nets it reuses by signature."""
        old, new, new_sim = self.old, self.new, self.new_sim
        patch = Patch()
        points = {}
        chain_nets = set()
        for key in changed:
            point, chain = rewire_point(old, key, self.old_endpoints[key])
            points[key] = point
            chain_nets.update(chain)
        reusable = self.reusable_nets(chain_nets)
        references = {}
        reuse = {}
        leaves_used = set()
        copied = {}

        # New flop outputs
        new_flops = {name: new.instances[new.by_name[name]] for name in self.added}
        flop_outputs = {}
        for name in self.added:
            instance = new_flops[name]
            outputs = {}
            for pin in instance.type.outputs:
                if pin in instance.pins:
                    outputs[pin] = patch.net()
                    references[instance.pins[pin]] = outputs[pin]
            flop_outputs[name] = outputs

        def tie(value):
            master, pin = TIE_MASTERS[value]
            reference = patch.net()
            patch.cell(master, {pin: reference})
            return reference

        def input_reference(net):
            value = structural_constant(new, net)
            if value is not None:
                return tie(value)
            return references[net]

        def resolve(net):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in references or structural_constant(new, current) is not None:
                    continue
                if not expanded:
                    if new_sim.active(current):
                        match = reusable.get(new_sim.signature(current))
                        if match is not None and (match, current) not in forbidden:
                            references[current] = {"old": old.net_names[match]}
                            reuse[current] = match
                            continue
                    key = self.new_keys.get(current)
                    if key is not None:
                        if key not in self.old_leaf_net:
                            raise PatchError(f"leaf {key} of the new netlist is not in the old one")
                        references[current] = {"old": old.net_names[self.old_leaf_net[key]]}
                        leaves_used.add(self.old_leaf_net[key])
                        continue
                    instance = new.driver_instance(current)
                    if instance is None:
                        raise PatchError(f"net {new.net_names[current]} of the new netlist has no driver")
                    stack.append((current, True))
                    for pin in reversed(instance.type.inputs):
                        source = instance.pins.get(pin, 0)
                        if source not in references:
                            stack.append((source, False))
                    continue
                instance = new.driver_instance(current)
                if instance.type.is_buffer:
                    references[current] = input_reference(instance.pins.get(instance.type.inputs[0], 0))
                    continue
                index, pin = new.driver[current]
                if index not in copied:
                    pins = {name: input_reference(instance.pins.get(name, 0)) for name in instance.type.inputs}
                    copied[index] = patch.cell(instance.master, pins)
                cell = copied[index]
                if pin not in cell["pins"]:
                    cell["pins"][pin] = patch.net()
                references[current] = cell["pins"][pin]
            return input_reference(net)

        # Changed endpoints
        for key in changed:
            reference = resolve(self.new_endpoints[key])
            instance, pin = points[key]
            patch.rewire.append({"inst": old.instances[instance].name if instance is not None else None,
                                 "pin": pin, "net": reference, "endpoint": key.split(":", 1)[1]})

        # New registers
        for name in self.added:
            instance = new_flops[name]
            pins = dict(flop_outputs[name])
            for pin in endpoint_pins(instance):
                net = instance.pins.get(pin)
                if net is not None:
                    pins[pin] = resolve(net)
            patch.flops.append({"name": name, "master": instance.master, "clock": clock_port(new, instance),
                                "pins": dict(sorted(pins.items()))})
        for cell in patch.cells:
            cell["pins"] = dict(sorted(cell["pins"].items()))
        self.reused = set(reuse.values()) | leaves_used
        return patch, reuse

    def sweep(self, patch):
        old = self.old
        live_before = live_cells(old)
        live_after = live_cells(apply_patch(old, patch, sweep=False))
        removed = []
        for index, instance in enumerate(old.instances):
            if instance.type.kind not in ("logic", "tie") or index not in live_before or index in live_after:
                continue
            if SCAN_CELLS.match(instance.name):
                continue
            if any(old.clock_net[net] for pin, net in instance.pins.items() if pin in instance.type.outputs):
                continue
            removed.append(instance.name)
        patch.remove = sorted(removed)

    def finish(self, patch, changed):
        masters = Counter(cell["master"] for cell in patch.cells)
        patch.stats = {
            "endpoints_compared": len(self.common),
            "endpoints_changed": len(changed),
            "endpoints_uncertain": len(self.uncertain),
            "new_registers": len(self.added),
            "cells_copied": len(patch.cells),
            "cells_by_master": dict(sorted(masters.items())),
            "old_nets_reused": len(self.reused),
            "rewired_pins": len(patch.rewire),
            "removed_cells": len(patch.remove),
            "cells_added": len(patch.cells) + len(patch.flops),
            "patterns": self.old_sim.patterns,
            "undriven_leaves": {"old": sum(key.startswith("undriven:") for key in self.old_keys.values()),
                                "new": sum(key.startswith("undriven:") for key in self.new_keys.values())},
        }


# PROOF

class AigLiteral:
    __slots__ = ("value",)
    graph = None

    def __init__(self, value):
        self.value = value

    def __invert__(self):
        return AigLiteral(self.value ^ 1)

    def __and__(self, other):
        return AigLiteral(AigLiteral.graph.conjoin(self.value, other.value))

    def __or__(self, other):
        return AigLiteral(AigLiteral.graph.conjoin(self.value ^ 1, other.value ^ 1) ^ 1)

    def __xor__(self, other):
        return AigLiteral(AigLiteral.graph.exclusive(self.value, other.value))


class Aig:
    """And-inverter graph with structural hashing over a fixed set of inputs."""

    def __init__(self, inputs):
        self.inputs = inputs
        self.ands = []
        self.table = {}

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a ^ 1 == b:
            return 0
        if a == 1 or a == b:
            return b
        key = (a << 32) | b
        literal = self.table.get(key)
        if literal is None:
            literal = 2 * (self.inputs + len(self.ands) + 1)
            self.ands.append((b, a))
            self.table[key] = literal
        return literal

    def exclusive(self, a, b):
        return self.conjoin(self.conjoin(a, b ^ 1) ^ 1, self.conjoin(a ^ 1, b) ^ 1) ^ 1

    def literals(self, simulator, input_literal):
        netlist = simulator.netlist
        literal = [None] * len(netlist.net_names)
        literal[0], literal[1] = 0, 1
        for net, name in zip(simulator.leaf_nets.tolist(), simulator.leaf_names):
            literal[net] = input_literal[name]
        for net, row in zip(simulator.constant_nets.tolist(), simulator.constant_rows.tolist()):
            literal[net] = 1 if row else 0
        AigLiteral.graph = self
        for net, function, inputs in simulator.order:
            literal[net] = function.build(*(AigLiteral(literal[source]) for source in inputs)).value
        return literal

    def write(self, path, outputs):
        keep = bytearray(len(self.ands))
        stack = [literal >> 1 for literal in outputs]
        while stack:
            variable = stack.pop()
            index = variable - self.inputs - 1
            if index < 0 or keep[index]:
                continue
            keep[index] = 1
            stack.extend((self.ands[index][0] >> 1, self.ands[index][1] >> 1))
        number = {0: 0}
        for variable in range(1, self.inputs + 1):
            number[variable] = variable
        kept = [index for index in range(len(self.ands)) if keep[index]]
        for position, index in enumerate(kept):
            number[self.inputs + index + 1] = self.inputs + position + 1

        def renumber(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        body = bytearray()
        for position, index in enumerate(kept):
            left = 2 * (self.inputs + position + 1)
            first, second = renumber(self.ands[index][0]), renumber(self.ands[index][1])
            first, second = max(first, second), min(first, second)
            for delta in (left - first, first - second):
                while delta & ~0x7F:
                    body.append((delta & 0x7F) | 0x80)
                    delta >>= 7
                body.append(delta)
        header = f"aig {self.inputs + len(kept)} {self.inputs} 0 {len(outputs)} {len(kept)}\n"
        with open(path, "wb") as file:
            file.write(header.encode())
            file.write("".join(f"{renumber(literal)}\n" for literal in outputs).encode())
            file.write(bytes(body))


class Prover:
    """Combinational equivalence of net pairs over shared leaves, by ABC."""

    def __init__(self, abc, conflicts, folder):
        self.abc = abc
        self.conflicts = conflicts
        self.folder = folder
        self.graphs = {}
        self.calls = 0
        self.pairs = 0
        self.sent = 0

    def graph(self, left, right):
        key = (id(left), id(right))
        if key not in self.graphs:
            names = sorted(set(left.leaf_names) | set(right.leaf_names))
            graph = Aig(len(names))
            input_literal = {name: 2 * (index + 1) for index, name in enumerate(names)}
            self.graphs[key] = (graph, graph.literals(left, input_literal), graph.literals(right, input_literal))
        return self.graphs[key]

    def prove(self, left, right, pairs):
        """For each pair of nets, True when proved equal."""
        graph, left_literal, right_literal = self.graph(left, right)
        AigLiteral.graph = graph
        outputs = [graph.exclusive(left_literal[a], right_literal[b]) for a, b in pairs]
        result = [literal == 0 for literal in outputs]
        open_outputs = [index for index, literal in enumerate(outputs) if literal != 0]
        self.pairs += len(pairs)
        self.sent += sum(outputs[index] != 1 for index in open_outputs)
        if not open_outputs:
            return result
        if all(outputs[index] == 1 for index in open_outputs):
            return result
        self.calls += 1
        source = f"{self.folder}/miter_{self.calls}.aig"
        target = f"{self.folder}/proved_{self.calls}.aig"
        graph.write(source, [outputs[index] for index in open_outputs])
        script = f"&r {source}; &fraig -x; &sat -a -z -C {self.conflicts}; &w {target}"
        try:
            run = subprocess.run([self.abc, "-q", script], capture_output=True, text=True, timeout=1200)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise PatchError(f"equivalence check did not run: {error}")
        if run.returncode != 0 or not os.path.exists(target):
            raise PatchError(f"equivalence check failed to run: {(run.stdout + run.stderr).strip()[-400:]}")
        with open(target, "rb") as file:
            header = file.readline().split()
            count = int(header[4])
            proved = [int(file.readline()) == 0 for _ in range(count)]
        if count != len(open_outputs):
            raise PatchError(f"equivalence check returned {count} outputs for {len(open_outputs)}")
        for index, value in zip(open_outputs, proved):
            result[index] = value
        return result


def structural_constant(netlist, net):
    """Value of a net that a tie cell or constant drives through buffers, else None."""
    seen = 0
    while seen < 64:
        if net <= 1:
            return net
        if netlist.port_bits.get(netlist.net_names[net]) is not None and \
                netlist.net_names[net] in netlist.tied_ports:
            return netlist.tied_ports[netlist.net_names[net]]
        instance = netlist.driver_instance(net)
        if instance is None:
            return None
        if instance.type.kind == "tie":
            return instance.type.functions[netlist.driver[net][1]].constant
        if not instance.type.is_buffer:
            return None
        net = instance.pins.get(instance.type.inputs[0], 0)
        seen += 1
    return None


def live_cells(netlist):
    """Instances whose outputs reach a register, macro or output port."""
    live = set()
    seen = bytearray(len(netlist.net_names))
    queue = deque()

    def visit(net):
        if net > 1 and not seen[net]:
            seen[net] = 1
            queue.append(net)

    for bit, direction in netlist.port_bits.items():
        if direction == "output":
            visit(netlist.net_index[bit])
    for index, instance in enumerate(netlist.instances):
        if instance is None or instance.type.kind not in ("sequential", "macro"):
            continue
        live.add(index)
        for pin in instance.type.inputs:
            visit(instance.pins.get(pin, 0))
    while queue:
        net = queue.popleft()
        driver = netlist.driver[net]
        if driver is None or driver[0] == "port" or driver[0] in live:
            continue
        live.add(driver[0])
        instance = netlist.instances[driver[0]]
        for pin in instance.type.inputs:
            visit(instance.pins.get(pin, 0))
    return live


def apply_patch(old, patch, sweep=True):
    """The old netlist with the patch's cells, flops, new connections and removals."""
    patched = Netlist(old.label + " patched")
    patched.net_names = list(old.net_names)
    patched.net_index = dict(old.net_index)
    patched.port_bits = dict(old.port_bits)
    patched.port_order = list(old.port_order)
    patched.tied_ports = dict(old.tied_ports)
    for instance in old.instances:
        patched.add_instance(instance.name, instance.master, instance.type, dict(instance.pins))
    for name in patch.new_nets if isinstance(patch, Patch) else patch["new_nets"]:
        if name in patched.net_index:
            raise PatchError(f"new net {name} already exists")
        patched.net(name)
    data = patch.as_json() if isinstance(patch, Patch) else patch

    def resolve(reference):
        if "old" in reference:
            if reference["old"] not in old.net_index:
                raise PatchError(f"old net {reference['old']} does not exist")
            return old.net_index[reference["old"]]
        if reference.get("new") not in patched.net_index:
            raise PatchError(f"new net {reference.get('new')} is not declared")
        return patched.net_index[reference["new"]]

    library = old.library
    for entry in list(data["cells"]) + list(data["flops"]):
        cell_type = library.get(entry["master"])
        if cell_type is None:
            raise PatchError(f"cell {entry['master']} of {entry['name']} is in no Liberty file")
        if entry["name"] in patched.by_name:
            raise PatchError(f"instance {entry['name']} already exists")
        pins = {pin: resolve(reference) for pin, reference in entry["pins"].items()}
        patched.add_instance(entry["name"], entry["master"], cell_type, pins)
    for entry in data["rewire"]:
        reference = resolve(entry["net"])
        if entry["inst"] is None:
            raise PatchError(f"rewire of port {entry['pin']} without an instance is not supported")
        index = patched.by_name.get(entry["inst"])
        if index is None:
            raise PatchError(f"rewired instance {entry['inst']} does not exist")
        instance = patched.instances[index]
        if instance.type.directions.get(entry["pin"]) != "input":
            raise PatchError(f"rewired pin {entry['inst']}/{entry['pin']} is not an input")
        instance.pins[entry["pin"]] = reference
    if sweep:
        for name in data["remove"]:
            index = patched.by_name.get(name)
            if index is None:
                raise PatchError(f"removed instance {name} does not exist")
            patched.instances[index] = None
    patched.library = library
    patched.build()
    if sweep:
        for net in range(2, len(patched.net_names)):
            if patched.driver[net] is None and patched.net_names[net] not in patched.port_bits \
                    and old.driver[net] is not None and patched.load_count(net):
                raise PatchError(f"net {patched.net_names[net]} lost its driver but still has loads")
    return patched


def verify(old, new, patch, seed, prover):
    """Endpoints of the new netlist that the patched old netlist does not match."""
    patched = apply_patch(old, patch)
    patched_sim = Simulator(patched, leaf_keys(patched))
    new_sim = Simulator(new, leaf_keys(new))
    simulate([patched_sim, new_sim], seed)
    patched_endpoints = endpoints(patched)
    new_endpoints = endpoints(new)
    differ = set()
    pairs = []
    for key, net in sorted(new_endpoints.items()):
        other = patched_endpoints.get(key)
        if other is None or patched_sim.signature(other) != new_sim.signature(net):
            differ.add(key)
        else:
            pairs.append((key, other, net))
    unproved = []
    if prover is not None:
        proved = prover.prove(patched_sim, new_sim, [(a, b) for key, a, b in pairs])
        unproved = [key for (key, a, b), value in zip(pairs, proved) if not value]
    names = sorted(key.split(":", 1)[1] for key in differ)
    return names, sorted(key.split(":", 1)[1] for key in unproved), len(new_endpoints)


# REPORT

def write_report(path, patch, log, seconds, memory):
    stats = patch.stats
    lines = [
        f"endpoints compared       {stats['endpoints_compared']}",
        f"endpoints changed        {stats['endpoints_changed']}",
        f"endpoints uncertain      {stats['endpoints_uncertain']}",
        f"new registers            {stats['new_registers']}",
        f"cells copied             {stats['cells_copied']}",
        f"old nets reused          {stats['old_nets_reused']}",
        f"rewired pins             {stats['rewired_pins']}",
        f"removed cells            {stats['removed_cells']}",
        f"cells added with flops   {stats['cells_added']}",
        f"patterns                 {stats['patterns']}",
        f"undriven leaves          {stats['undriven_leaves']['old']} old, {stats['undriven_leaves']['new']} new",
        f"run time                 {seconds:.1f} s",
        f"peak memory              {memory:.0f} MB",
        "",
        "cells copied by master",
    ]
    lines += [f"  {master:28s} {count}" for master, count in stats["cells_by_master"].items()]
    lines += ["", "changed existing endpoints"]
    lines += [f"  {key.split(':', 1)[1]}" for key in log["changed"]]
    lines += ["", "changed endpoints that simulation missed and the proof found"]
    lines += [f"  {key.split(':', 1)[1]}" for key in log["changed_by_proof"]]
    lines += ["", "uncertain endpoints (too few ones or zeros in simulation)"]
    lines += [f"  {key.split(':', 1)[1]}"
              + ("  proved equal" if key in log["uncertain_proved_equal"] else "  copied as changed")
              for key in log["uncertain"]]
    if "proof" in stats:
        proof = stats["proof"]
        lines += ["", f"pairs proved or refuted  {proof['pairs']} ({proof['sent_to_abc']} to ABC in "
                  f"{proof['abc_runs']} runs)", f"reused nets proved       {log['reuse_proved']}",
                  f"reused nets refuted      {log['reuse_refuted']}"]
    lines += ["", "new registers"]
    lines += [f"  {entry['name']}  {entry['clock']}" for entry in patch.flops]
    lines += ["", "old registers missing in the new netlist"]
    lines += [f"  {name}" for name in log["missing_in_new"]]
    lines += ["", f"old-only scan cells      {len(log['old_only_scan_cells'])}"]
    lines += ["", "removed cells"]
    lines += [f"  {name}" for name in patch.remove]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def find_patch(patcher, prover, log):
    changed = set(patcher.differ)
    proved_equal = set()
    if prover is None:
        changed |= set(patcher.uncertain)
    else:
        claims = patcher.equal + patcher.uncertain
        results = prover.prove(patcher.old_sim, patcher.new_sim, patcher.endpoint_pairs(claims))
        for key, value in zip(claims, results):
            if value:
                proved_equal.add(key)
            else:
                changed.add(key)
    log["changed_by_proof"] = sorted(key for key in patcher.equal if key in changed)
    log["uncertain_proved_equal"] = sorted(key for key in patcher.uncertain if key in proved_equal)
    changed = sorted(changed)
    forbidden = set()
    checked = {}
    for round in range(16):
        patch, reuse = patcher.build(changed, forbidden)
        if prover is None:
            break
        claims = sorted((old_net, new_net) for new_net, old_net in reuse.items() if (old_net, new_net) not in checked)
        if not claims:
            break
        results = prover.prove(patcher.old_sim, patcher.new_sim, claims)
        for claim, value in zip(claims, results):
            checked[claim] = value
            if not value:
                forbidden.add(claim)
        if all(results):
            break
    else:
        raise PatchError("reused nets still unproved after 16 rounds")
    log["reuse_refuted"] = len(forbidden)
    log["reuse_proved"] = sum(checked.values())
    patcher.sweep(patch)
    patcher.finish(patch, changed)
    if prover is not None:
        patch.stats["proof"] = {"pairs": prover.pairs, "sent_to_abc": prover.sent, "abc_runs": prover.calls,
                                "reuse_refuted": len(forbidden)}
    log["changed"] = [key for key in changed if key not in patcher.uncertain]
    log["uncertain"] = patcher.uncertain
    log.update(patcher.log)
    return patch


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a metal-and-cells ECO.")
    parser.add_argument("--old", required=True, help="gate-level netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", help="patch file to write")
    parser.add_argument("--report", help="plain-text counts to write")
    parser.add_argument("--verify-only", metavar="PATCH", help="check a given patch instead of computing one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--abc", default="yosys-abc", help="ABC binary for the equivalence proofs")
    parser.add_argument("--conflicts", type=int, default=20000, help="SAT conflict limit a proof node")
    parser.add_argument("--no-proof", action="store_true", help="simulation only, uncertain endpoints copied")
    arguments = parser.parse_args()
    start = time.time()

    with tempfile.TemporaryDirectory(prefix="eco_patch_") as folder:
        prover = None if arguments.no_proof else Prover(arguments.abc, arguments.conflicts, folder)
        try:
            library = read_liberty(arguments.liberty)
            old = read_netlist(arguments.old, library, "old")
            new = read_netlist(arguments.new, library, "new")
            old.library = new.library = library
            print(f"read {len(old.instances)} old and {len(new.instances)} new instances "
                  f"in {time.time() - start:.1f} s", flush=True)

            log = {}
            if arguments.verify_only:
                with open(arguments.verify_only) as file:
                    patch = json.load(file)
            else:
                old_keys = leaf_keys(old)
                new_keys = leaf_keys(new)
                old_sim = Simulator(old, old_keys)
                new_sim = Simulator(new, new_keys)
                simulate([old_sim, new_sim], arguments.seed)
                print(f"simulated {old_sim.patterns} patterns in {time.time() - start:.1f} s", flush=True)
                patcher = Patcher(old, new, old_sim, new_sim, old_keys, new_keys)
                patch = find_patch(patcher, prover, log)
                if log["missing_in_new"]:
                    print(f"warning: {len(log['missing_in_new'])} old registers are not in the new netlist: "
                          + ", ".join(log["missing_in_new"][:10]), flush=True)
                del patcher, old_sim, new_sim
                if prover is not None:
                    prover.graphs.clear()
                if arguments.out:
                    with open(arguments.out, "w") as file:
                        json.dump(patch.as_json(), file, indent=1)
                        file.write("\n")
                stats = patch.stats
                print(f"{stats['endpoints_compared']} endpoints compared, {stats['endpoints_changed']} changed "
                      f"({len(log['changed_by_proof'])} found by proof), {stats['endpoints_uncertain']} uncertain "
                      f"({len(log['uncertain_proved_equal'])} proved equal), {stats['new_registers']} new registers, "
                      f"{stats['cells_copied']} cells copied, {stats['old_nets_reused']} old nets reused, "
                      f"{stats['rewired_pins']} pins rewired, {stats['removed_cells']} cells removed "
                      f"in {time.time() - start:.1f} s", flush=True)

            differ, unproved, total = verify(old, new, patch, arguments.seed + 1000, prover)
        except PatchError as error:
            print(f"ECO PATCH CHECK FAIL: {error}")
            return 1

    seconds = time.time() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    if not arguments.verify_only and arguments.report:
        write_report(arguments.report, patch, log, seconds, memory)
    if differ:
        shown = ", ".join(differ[:20]) + (" ..." if len(differ) > 20 else "")
        print(f"ECO PATCH CHECK FAIL: {len(differ)} endpoints differ: {shown}")
        return 1
    if unproved:
        shown = ", ".join(unproved[:20]) + (" ..." if len(unproved) > 20 else "")
        print(f"ECO PATCH CHECK FAIL: {len(unproved)} endpoints differ: {shown} (not proved equal)")
        return 1
    method = "simulation" if prover is None else "simulation and proof"
    print(f"ECO PATCH CHECK PASS: {total} endpoints equal by {method} in {seconds:.1f} s, {memory:.0f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
