#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist: trace every chain, flush a pattern through all of them."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time


class SetupError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<esc>\\\S+)
  | (?P<const>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<int>\d+)
  | (?P<id>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<sym>[()\[\]{}:;,.=#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "wand", "wor", "reg", "logic", "supply0", "supply1")


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise SetupError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "esc":
            kind, value = "id", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    size, _, rest = text.replace(" ", "").partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * per_digit
            else:
                bits += bin(int(digit, 16))[2:].zfill(per_digit)
    width = int(size) if size else max(len(bits), 32)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    return (fill * width + bits)[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise SetupError(f"{self.path}: expected '{value}' but found '{token[1]}'")
        self.index += 1
        return token[1]

    def take_name(self):
        kind, value = self.peek()
        if kind != "id":
            raise SetupError(f"{self.path}: expected a name but found '{value}'")
        self.index += 1
        return value

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def take_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            keyword = self.take_name()
            if keyword not in ("module", "macromodule"):
                raise SetupError(f"{self.path}: expected a module but found '{keyword}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take_name())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            declared = None
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    direction = self.take()
                    if self.peek()[1] in NET_KINDS:
                        self.take()
                    declared = self.take_range()
                name = self.take_name()
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                    module.ranges[name] = declared
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in DIRECTIONS or keyword in NET_KINDS:
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    module.assigns.append((target, self.expression()))
                    if self.take() == ";":
                        break
            elif keyword in ("specify", "initial", "always", "parameter", "localparam",
                             "defparam", "generate", "function", "task"):
                raise SetupError(f"{self.path}: '{keyword}' in module {module.name} is not a netlist construct")
            else:
                self.instance(module)

    def declaration(self, module):
        keyword = self.take()
        if self.peek()[1] in NET_KINDS:
            self.take()
        declared = self.take_range()
        while True:
            name = self.take_name()
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
            if declared is not None or name not in module.ranges:
                module.ranges[name] = declared
            if keyword in ("supply0", "supply1"):
                module.assigns.append((("ref", name, None), ("const", keyword[-1])))
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append((("ref", name, None), self.expression()))
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take_name()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        while True:
            name = self.take_name()
            if self.peek()[1] == "[":
                raise SetupError(f"{self.path}: instance array {name} is not supported")
            self.take("(")
            connections = {}
            while self.peek()[1] != ")":
                if self.peek()[1] != ".":
                    raise SetupError(f"{self.path}: positional connections on {name} are not supported")
                self.take(".")
                pin = self.take_name()
                self.take("(")
                if self.peek()[1] != ")":
                    connections[pin] = self.expression()
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            module.instances.append((cell, name, connections))
            if self.take() == ";":
                return

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "int" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return ("cat", [inner] * count)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("cat", parts)
        if kind == "const":
            self.take()
            return ("const", constant_bits(value))
        if kind == "int":
            self.take()
            return ("const", bin(int(value))[2:].zfill(32)[-32:])
        name = self.take_name()
        if self.peek()[1] != "[":
            return ("ref", name, None)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return ("ref", name, (high, low))


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def expression_bits(expression, ranges):
    kind = expression[0]
    if kind == "const":
        return [("#", bit) for bit in expression[1]]
    if kind == "cat":
        bits = []
        for part in expression[1]:
            bits.extend(expression_bits(part, ranges))
        return bits
    _, name, select = expression
    if select is None:
        declared = ranges.get(name)
        if declared is None:
            return [(name, None)]
        return [(name, index) for index in span(*declared)]
    return [(name, index) for index in span(*select)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise SetupError(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules


# Cell library

SCAN_FLOP = re.compile(r"^SDF([HL])x")
PLAIN_FLOP = re.compile(r"^DFF([HL])Q|^DFFASR")
LATCH = re.compile(r"^D([HL])Lx")
CLOCK_GATE = re.compile(r"^ICGx")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


class Cell:
    def __init__(self, name, inputs, outputs, kind, source):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.kind = kind
        self.source = source


def model_name(cell):
    return THRESHOLD.sub("_ASAP7_75t_R", cell)


def read_cell_models(paths):
    cells = {}
    module_pattern = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in module_pattern.finditer(text):
            name, body = match.group(1), match.group(3)
            inputs, outputs = [], []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                names = [part.strip() for part in re.sub(r"\[.*?\]|\breg\b|\bwire\b", "", names).split(",")]
                (inputs if direction == "input" else outputs).extend(names)
            function = body.split("// Timing")[0]
            gates = re.findall(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", function, re.M)
            primitives = re.findall(r"^\s*[a-z_]+\s*\(", function, re.M)
            kind = "logic"
            if SCAN_FLOP.match(name):
                kind = "scan_rise" if SCAN_FLOP.match(name).group(1) == "H" else "scan_fall"
            elif PLAIN_FLOP.match(name):
                kind = "flop"
            elif LATCH.match(name):
                kind = "latch_high" if LATCH.match(name).group(1) == "H" else "latch_low"
            elif CLOCK_GATE.match(name):
                kind = "clock_gate"
            elif len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and len(primitives) == 1:
                kind = "buffer" if gates[0][0] == "buf" else "inverter"
            if name in cells:
                raise SetupError(f"cell model {name} found twice ({cells[name].source}, {path})")
            cells[name] = Cell(name, inputs, outputs, kind, path)
    return cells


def read_macro_pins(name, lef_paths):
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        body = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.S | re.M)
        if not body:
            continue
        inputs, outputs = [], []
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            if direction and direction.group(1).upper() == "OUTPUT":
                outputs.append(pin)
            else:
                inputs.append(pin)
        return Cell(name, inputs, outputs, "macro", path)
    return None


# Flattening

CONSTANTS = {"0": 0, "1": 1, "x": 2, "z": 3}


class Design:
    def __init__(self):
        self.parent = [0, 1, 2, 3]
        self.leaves = []
        self.names = {}

    def new_net(self, name=None):
        self.parent.append(len(self.parent))
        if name is not None:
            self.names[len(self.parent) - 1] = name
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first < 4 and second < 4:
            raise SetupError("two different constants are shorted together")
        low, high = min(first, second), max(first, second)
        self.parent[high] = low


def flatten(modules, library, top):
    design = Design()
    top_module = modules[top]
    design.ports = {}
    binding = {}
    for port in top_module.ports:
        declared = top_module.ranges.get(port)
        indices = [None] if declared is None else span(*declared)
        nets = []
        for index in indices:
            label = port if index is None else f"{port}[{index}]"
            net = design.new_net(label)
            binding[(port, index)] = net
            nets.append(net)
        design.ports[port] = (top_module.directions.get(port, "inout"), declared, nets)

    def expand(module, path, local):
        def net_of(bit):
            if bit[0] == "#":
                return CONSTANTS[bit[1]]
            net = local.get(bit)
            if net is None:
                label = bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"
                net = local[bit] = design.new_net(path + label)
            return net

        for target, source in module.assigns:
            target_bits = expression_bits(target, module.ranges)
            source_bits = expression_bits(source, module.ranges)
            for target_bit, source_bit in zip(reversed(target_bits), reversed(source_bits)):
                design.union(net_of(target_bit), net_of(source_bit))

        for cell, name, connections in module.instances:
            if cell in modules:
                child = modules[cell]
                child_binding = {}
                for pin, expression in connections.items():
                    if pin not in child.directions:
                        raise SetupError(f"{path}{name}: module {cell} has no port {pin}")
                    declared = child.ranges.get(pin)
                    indices = [None] if declared is None else span(*declared)
                    bits = expression_bits(expression, module.ranges)
                    for index, bit in zip(reversed(indices), reversed(bits)):
                        child_binding[(pin, index)] = net_of(bit)
                expand(child, f"{path}{name}/", child_binding)
                continue
            if not connections:
                continue
            pins = {}
            for pin, expression in connections.items():
                bits = expression_bits(expression, module.ranges)
                if len(bits) == 1:
                    pins[pin] = net_of(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net_of(bit)
            design.leaves.append((cell, path + name, pins))

    expand(top_module, "", binding)

    for leaf_index, (cell, name, pins) in enumerate(design.leaves):
        design.leaves[leaf_index] = (cell, name, {pin: design.find(net) for pin, net in pins.items()})
    for port, (direction, declared, nets) in design.ports.items():
        design.ports[port] = (direction, declared, [design.find(net) for net in nets])

    design.drivers = {}
    for leaf_index, (cell, name, pins) in enumerate(design.leaves):
        for pin in library[cell].outputs:
            if pin in pins and pins[pin] >= 4:
                design.drivers.setdefault(pins[pin], []).append((leaf_index, pin))
    design.port_of = {}
    for port, (direction, declared, nets) in design.ports.items():
        indices = [None] if declared is None else span(*declared)
        for index, net in zip(indices, nets):
            label = port if index is None else f"{port}[{index}]"
            if direction == "input":
                design.port_of[net] = label
    return design


# Chain tracing

class ChainBreak(Exception):
    pass


def net_label(design, net):
    if net < 4:
        return "1'b" + "01xz"[net]
    return design.names.get(net, f"net {net}")


def single_driver(design, library, net):
    if net in design.port_of:
        return None
    drivers = design.drivers.get(net, [])
    if len(drivers) > 1:
        names = ", ".join(design.leaves[leaf][1] for leaf, _ in drivers[:3])
        raise ChainBreak(f"{net_label(design, net)} has {len(drivers)} drivers ({names})")
    if net == 3:
        raise ChainBreak("a pin on the path is unconnected or tied to 1'bz")
    if net < 3:
        raise ChainBreak(f"the path is tied to {net_label(design, net)}")
    if not drivers:
        raise ChainBreak(f"{net_label(design, net)} is undriven")
    return drivers[0]


def trace_clock(design, library, net, clocks, memo):
    start = net
    inverted = 0
    path = []
    while net not in memo:
        if net in design.port_of:
            label = design.port_of[net]
            if label not in clocks:
                raise ChainBreak(f"clock reaches input {label}, which is not a declared clock")
            memo[net] = (label, 0)
            break
        path.append((net, inverted))
        leaf, pin = single_driver(design, library, net)
        cell, name, pins = design.leaves[leaf]
        kind = library[cell].kind
        if kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            net = pins.get(library[cell].inputs[0], 3)
        elif kind == "clock_gate":
            net = pins.get("CLK", 3)
        else:
            raise ChainBreak(f"clock of the chain passes through {cell} {name}")
    port, polarity = memo[net]
    for seen_net, seen_inverted in path:
        memo[seen_net] = (port, polarity ^ inverted ^ seen_inverted)
    return memo[start]


class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.inversions = 0
        self.latency = None
        self.clocks = set()
        self.problem = None


def trace_chain(design, library, chain, clocks, clock_memo):
    net = chain.out_net
    elements = []
    visited = set()
    while True:
        if net in visited:
            raise ChainBreak(f"the chain loops at {net_label(design, net)}")
        visited.add(net)
        if net in design.port_of:
            label = design.port_of[net]
            if label != chain.scan_in:
                raise ChainBreak(f"the chain starts at input {label}, not at {chain.scan_in}")
            break
        leaf, pin = single_driver(design, library, net)
        cell, name, pins = design.leaves[leaf]
        model = library[cell]
        kind = model.kind
        if kind in ("buffer", "inverter"):
            chain.inversions += kind == "inverter"
            net = pins.get(model.inputs[0], 3)
        elif kind in ("scan_rise", "scan_fall", "latch_high", "latch_low"):
            if kind.startswith("scan"):
                chain.flops.append(leaf)
            port, inverted = trace_clock(design, library, pins.get("CLK", 3), clocks, clock_memo)
            chain.clocks.add(port)
            elements.append((kind, inverted, name))
            if kind.startswith("scan"):
                chain.inversions += 1
                net = pins.get("SI", 3)
            else:
                net = pins.get("D", 3)
        else:
            raise ChainBreak(f"{net_label(design, net)} is driven by {cell} {name} (pin {pin})")
    if not chain.flops:
        raise ChainBreak(f"no scan cell between {chain.scan_in} and {chain.scan_out}")

    # Shift latency in half periods, rising edges at even counts
    moment = -1
    for kind, inverted, name in reversed(elements):
        falling = (kind in ("scan_fall", "latch_low")) != bool(inverted)
        if kind.startswith("scan"):
            moment += 1 if (moment % 2 == 0) == falling else 2
        elif (moment % 2 == 1) != falling:
            moment += 1
    chain.latency = moment // 2 + 1


# Simulation netlist

def keep_cone(design, library, start_nets):
    kept = set()
    pending = list(start_nets)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for leaf, pin in design.drivers.get(net, []):
            if leaf in kept:
                continue
            kept.add(leaf)
            cell, name, pins = design.leaves[leaf]
            model = library[cell]
            if model.kind == "macro":
                continue
            # D is left out of the cone because a scan flop with SE high ignores it.
            # A flop whose SE is not high then reads a floating D and shows X.
            for input_pin in model.inputs:
                if input_pin == "D" and model.kind.startswith("scan"):
                    continue
                source = pins.get(input_pin)
                if source is not None and source >= 4 and source not in seen:
                    seen.add(source)
                    pending.append(source)
    return kept


def verilog_name(text):
    return "\\" + text + " "


def write_flat(design, library, kept, full, path):
    delayed = {"scan_rise", "scan_fall", "flop", "latch_high", "latch_low"}
    used = set()
    lines = []
    assigns = []
    literal = {0: "1'b0", 1: "1'b1", 2: "1'bx", 3: "1'bz"}

    def wire(net):
        if net < 4:
            return literal[net]
        used.add(net)
        return f"n{net}"

    for leaf in sorted(kept):
        cell, name, pins = design.leaves[leaf]
        model = library[cell]
        if model.kind == "macro":
            for pin in model.outputs:
                if pin in pins and pins[pin] >= 4:
                    assigns.append(f"  assign {wire(pins[pin])} = 1'bx;")
            continue
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "D" and model.kind.startswith("scan") and not full:
                continue
            # Flop and latch outputs get 1 ps, so that a flop late on the zero-delay
            # clock tree still takes the old value of its neighbour
            if pin in model.outputs and model.kind in delayed and net >= 4:
                connections.append(f".{pin}({wire(net)}_q)")
                assigns.append(f"  wire {wire(net)}_q;")
                assigns.append(f"  assign #0.001 {wire(net)} = {wire(net)}_q;")
            else:
                connections.append(f".{pin}({wire(net)})")
        lines.append(f"  {model_name(cell)} {verilog_name(name)} ({', '.join(connections)});")

    header = []
    port_lines = []
    for port, (direction, declared, nets) in design.ports.items():
        width = "" if declared is None else f"[{declared[0]}:{declared[1]}] "
        port_lines.append(f"  {direction} {width}{port};")
        indices = [None] if declared is None else span(*declared)
        for index, net in zip(indices, nets):
            label = port if index is None else f"{port}[{index}]"
            if direction == "input" and net >= 4:
                assigns.append(f"  assign {wire(net)} = {label};")
            elif direction == "output":
                assigns.append(f"  assign {label} = {wire(net)};")
    header.append("// Generated by scripts/scan_shift.py: flattened netlist for the scan shift simulation")
    header.append("`timescale 1ns/1ps")
    header.append(f"module scan_flat ({', '.join(design.ports)});")
    with open(path, "w") as handle:
        handle.write("\n".join(header + port_lines) + "\n")
        for net in sorted(used):
            handle.write(f"  wire n{net};\n")
        handle.write("\n".join(assigns) + "\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    return len(lines)


def patterns_for(chains, random_bits, seed):
    patterns = {}
    for chain in chains:
        generator = random.Random(seed * 1000 + chain.index)
        bits = [generator.randint(0, 1) for _ in range(random_bits)]
        bits += [1 if position == 8 else 0 for position in range(16)]
        bits += [0 if position == 8 else 1 for position in range(16)]
        patterns[chain.index] = bits
    return patterns


def write_bench(design, options, chains, patterns, cycles, folder):
    scan_width = len(design.ports[options.scan_in][2])
    rows = []
    for cycle in range(cycles):
        row = ["0"] * scan_width
        for chain in chains:
            pattern = patterns[chain.index]
            if cycle < len(pattern):
                row[chain.in_column] = str(pattern[cycle])
        rows.append("".join(row))
    with open(os.path.join(folder, "stimulus.mem"), "w") as handle:
        handle.write("\n".join(rows) + "\n")

    held = dict(options.hold)
    held[options.scan_enable] = "1"
    if options.test_mode:
        held[options.test_mode] = "1"
    connections = []
    for port, (direction, declared, nets) in design.ports.items():
        width = len(nets)
        if port in options.clock:
            connections.append(f".{port}(clock)")
        elif port == options.scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == options.scan_out:
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            value = held.get(port)
            connections.append(f".{port}({width}'d{value})" if value is not None else f".{port}({{{width}{{1'bx}}}})")
        else:
            connections.append(f".{port}()")
    half = options.period / 2
    bench = f"""// Generated by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{scan_width - 1}:0] scan_in = {{{scan_width}{{1'b0}}}};
  wire [{len(design.ports[options.scan_out][2]) - 1}:0] scan_out;
  reg [{scan_width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer samples;

  scan_flat dut ({", ".join(connections)});

  // Input a quarter period after the falling edge, sample 1 ns ahead of the rising edge
  initial begin
    $readmemb("stimulus.mem", stimulus);
    samples = $fopen("samples.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #{half / 2} scan_in = stimulus[cycle];
      #{half / 2 - 1} $fwrite(samples, "%b\\n", scan_out);
      #1 clock = 1'b1;
      #{half} clock = 1'b0;
    end
    $fclose(samples);
    $finish;
  end
endmodule
"""
    with open(os.path.join(folder, "scan_shift_tb.v"), "w") as handle:
        handle.write(bench)


def run_simulation(options, folder, model_files, timeout):
    # The kit models take their function from the delayed signals of $setuphold,
    # which Icarus drives only from version 13 on: older releases leave every flop at X.
    try:
        banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    except FileNotFoundError:
        raise SetupError("iverilog not found")
    version = re.search(r"version (\d+)", banner)
    if not version or int(version.group(1)) < 13:
        raise SetupError(f"Icarus Verilog 13 or later is needed, found: {banner.splitlines()[0] if banner else 'nothing'}")

    samples = os.path.join(folder, "samples.txt")
    if os.path.exists(samples):
        os.remove(samples)
    compile_command = ["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", "scan_shift.vvp",
                       "scan_shift_tb.v", "scan_flat.v"] + model_files
    run_command = ["vvp", "-n", "scan_shift.vvp"]
    with open(os.path.join(folder, "simulation.log"), "w") as log:
        for command in (compile_command, run_command):
            log.write("$ " + " ".join(command) + "\n")
            log.flush()
            try:
                result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            except subprocess.TimeoutExpired:
                raise SetupError(f"{command[0]} timed out after {timeout} s")
            except FileNotFoundError:
                raise SetupError(f"{command[0]} not found")
            if result.returncode != 0:
                raise SetupError(f"{command[0]} exited with {result.returncode}, see {folder}/simulation.log")
    with open(os.path.join(folder, "simulation.log")) as log:
        errors = [line for line in log
                  if re.search(r": error:|^error|^ERROR|FATAL|: sorry:", line) and "ifnone with an edge" not in line]
    if errors:
        raise SetupError(f"simulator reported: {errors[0].strip()}")


def check_chain(chain, pattern, samples):
    seen = "".join(row[chain.out_column] for row in samples)
    expected = "".join(str(bit ^ (chain.inversions % 2)) for bit in pattern)
    inverted = expected.translate(str.maketrans("01", "10"))
    for offset, bit in enumerate(expected):
        cycle = chain.latency + offset
        if cycle >= len(seen):
            return f"no sample at cycle {cycle}"
        if seen[cycle] == bit:
            continue
        found = ""
        for shift in range(len(seen) - len(pattern) + 1):
            if seen.startswith(expected, shift):
                found = f", pattern seen after {shift} cycles"
                break
            if seen.startswith(inverted, shift):
                found = f", pattern seen inverted after {shift} cycles"
                break
        return f"{seen[cycle].upper()} at {chain.scan_out} in cycle {cycle}, expected {bit}{found}"
    return None


# Main

def parse_hold(text):
    name, _, value = text.partition("=")
    if not value or not re.fullmatch(r"\d+", value):
        raise argparse.ArgumentTypeError(f"expected PORT=VALUE, got {text}")
    return (name, value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist, repeat for submodules")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode", help="empty if the design has none")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", type=parse_hold, default=[], help="PORT=VALUE for other inputs")
    parser.add_argument("--build", required=True, help="folder for the testbench and the logs")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--random-bits", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and for simulation")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--cell-models", action="append", help="cell model files (default: the ASAP7 RVT models)")
    parser.add_argument("--models", action="append", default=[], help="extra cell models")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for black-box macros")
    options = parser.parse_args()

    try:
        return run(options)
    except SetupError as error:
        print(f"scan shift: cannot run: {error}")
        return 2


def run(options):
    started = time.time()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    cell_models = options.cell_models or sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not cell_models:
        raise SetupError(f"no ASAP7 cell models under {platform}")
    lef_files = options.lef + sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
    if options.period <= 4:
        raise SetupError("the shift period must be longer than 4 ns")
    folder = os.path.abspath(options.build)
    os.makedirs(folder, exist_ok=True)

    # Netlist and cells
    modules = read_netlists(options.netlist)
    if options.top not in modules:
        raise SetupError(f"top module {options.top} not found")
    models = read_cell_models(cell_models + options.models)
    library = {}
    pending = [options.top]
    visited = set()
    while pending:
        module = modules[pending.pop()]
        for cell, name, connections in module.instances:
            if cell in modules:
                if cell not in visited:
                    visited.add(cell)
                    pending.append(cell)
            elif cell not in library and connections:
                model = models.get(model_name(cell)) or read_macro_pins(cell, lef_files)
                if model is None:
                    raise SetupError(f"no model or LEF for cell {cell} ({name})")
                library[cell] = model

    top = modules[options.top]
    for port in [options.scan_in, options.scan_out, options.scan_enable] + options.clock + [name for name, _ in options.hold]:
        if port not in top.directions:
            raise SetupError(f"{options.top} has no port {port}")
    if options.test_mode and options.test_mode not in top.directions:
        raise SetupError(f"{options.top} has no port {options.test_mode}")

    design = flatten(modules, library, options.top)

    # Chains
    in_range = design.ports[options.scan_in][1]
    out_range, out_nets = design.ports[options.scan_out][1:]
    in_indices = [None] if in_range is None else span(*in_range)
    out_indices = [None] if out_range is None else span(*out_range)
    if sorted(in_indices, key=str) != sorted(out_indices, key=str):
        raise SetupError(f"{options.scan_in} and {options.scan_out} have different bits")
    chains = []
    clock_memo = {}
    for out_column, (index, net) in enumerate(zip(out_indices, out_nets)):
        label_in = options.scan_in if index is None else f"{options.scan_in}[{index}]"
        label_out = options.scan_out if index is None else f"{options.scan_out}[{index}]"
        chain = Chain(0 if index is None else index, label_in, label_out)
        chain.in_column = in_indices.index(index)
        chain.out_column = out_column
        chain.out_net = net
        try:
            trace_chain(design, library, chain, set(options.clock), clock_memo)
        except ChainBreak as problem:
            chain.problem = f"broken: {problem}"
        chains.append(chain)
    chains.sort(key=lambda chain: chain.index)
    traced = [chain for chain in chains if chain.problem is None]
    if not traced:
        for chain in chains:
            print(f"chain {chain.index}  {chain.scan_in} -> {chain.scan_out}  FAIL {chain.problem}")
        raise SetupError("no chain could be traced")

    on_chain = set()
    for chain in chains:
        on_chain.update(chain.flops)
    scan_leaves = [leaf for leaf, (cell, name, pins) in enumerate(design.leaves) if library[cell].kind.startswith("scan")]
    off_chain = [design.leaves[leaf][1] for leaf in scan_leaves if leaf not in on_chain]
    traced_at = time.time()

    # Testbench
    if options.full:
        kept = set(range(len(design.leaves)))
    else:
        kept = keep_cone(design, library, out_nets)
    cell_count = write_flat(design, library, kept, options.full, os.path.join(folder, "scan_flat.v"))
    used_models = sorted({library[design.leaves[leaf][0]].source for leaf in kept
                          if library[design.leaves[leaf][0]].kind != "macro"})
    patterns = patterns_for(traced, options.random_bits, options.seed)
    cycles = max(chain.latency for chain in traced) + len(next(iter(patterns.values()))) + 4
    write_bench(design, options, traced, patterns, cycles, folder)
    print(f"scan shift: {len(design.leaves)} cells flattened, {cell_count} simulated, {cycles} cycles at {options.period:g} ns")
    sys.stdout.flush()

    run_simulation(options, folder, used_models, options.timeout)
    with open(os.path.join(folder, "samples.txt")) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    width = len(out_nets)
    if len(samples) != cycles or any(len(row) != width for row in samples):
        raise SetupError(f"samples.txt has {len(samples)} rows of {cycles}, or rows of the wrong width")
    simulated_at = time.time()

    # Results
    failures = 0
    for chain in chains:
        if chain.problem is None:
            chain.problem = check_chain(chain, patterns[chain.index], samples)
        clocks = "+".join(sorted(chain.clocks)) or "-"
        parity = "odd" if chain.inversions % 2 else "even"
        verdict = "PASS" if chain.problem is None else f"FAIL {chain.problem}"
        failures += chain.problem is not None
        if chain.latency is None:
            print(f"chain {chain.index}  {chain.scan_in} -> {chain.scan_out}  {verdict}")
        else:
            print(f"chain {chain.index}  {chain.scan_in} -> {chain.scan_out}  {clocks}  length {len(chain.flops)}"
                  f"  inversions {chain.inversions} ({parity})  latency {chain.latency}  {verdict}")
    if off_chain:
        failures += 1
        print(f"FAIL {len(off_chain)} scan cells on no traced chain, first {off_chain[0]}")
    print(f"scan shift: {len(chains) - sum(chain.problem is not None for chain in chains)} of {len(chains)} chains pass,"
          f" {len(off_chain)} scan cells on no traced chain; trace {traced_at - started:.1f} s,"
          f" simulation {simulated_at - traced_at:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
