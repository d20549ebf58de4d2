#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = os.path.join(ROOT, "tb", "scan", "cells.v")
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SEQUENTIAL_MODELS = {
    "SDFH": ("scan_flop_model", ["QN", "D", "SE", "SI", "CLK"], ["QN"]),
    "DFFHQN": ("flop_model", ["QN", "D", "CLK"], ["QN"]),
    "ICG": ("clock_gate_model", ["GCLK", "ENA", "SE", "CLK"], ["GCLK"]),
}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d)")
SHIFT_PERIOD_NS = 10
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SYNCHRONIZER_FIRST_STAGE = re.compile(r"stage1")


class CheckError(Exception):
    pass


def family(master):
    match = re.match(r"^(SDFH|DFFHQN|ICG)x", master)
    if match:
        return match.group(1)
    if PASS_THROUGH.match(master):
        return "INV" if master.startswith("INV") else "BUF"
    return None


# NETLIST READER
# Reads the structural Verilog that OpenROAD and Yosys write: port and wire declarations, cell instances with named
# connections, and assign statements between nets.
TOKEN = re.compile(
    r"\s*(?:(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|\\(?P<escaped>\S+)|(?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<name>[A-Za-z_][\w$]*)|(?P<number>\d+)|(?P<symbol>\S))",
    re.S,
)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        bounds = self.ranges.get(port)
        if bounds is None:
            return [port]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, i) for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                raise CheckError("%s: cannot read the netlist at offset %d" % (path, position))
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", "\\" + value
        tokens.append((kind, value))
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self):
        if self.index >= len(self.tokens):
            raise CheckError("%s: the netlist ends early" % self.path)
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise CheckError("%s: expected '%s', found '%s' near token %d" % (self.path, value, text, self.index))

    def name(self):
        kind, text = self.take()
        if kind != "name":
            raise CheckError("%s: expected a name, found '%s' near token %d" % (self.path, text, self.index))
        return text

    def number(self):
        kind, text = self.take()
        if kind != "number":
            raise CheckError("%s: expected a number, found '%s' near token %d" % (self.path, text, self.index))
        return int(text)

    def range(self):
        self.expect("[")
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    def skip_balanced(self):
        depth = 0
        while True:
            kind, text = self.take()
            if text == "(":
                depth += 1
            elif text == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                kind, text = self.take()
                if text == "}":
                    return bits
                if text != ",":
                    raise CheckError("%s: bad concatenation near token %d" % (self.path, self.index))
        kind, text = self.take()
        if kind == "constant":
            size, value = text.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            width = int(size) if size else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return ["1'b" + bit.lower() for bit in digits]
        if kind != "name":
            raise CheckError("%s: unexpected '%s' in a connection near token %d" % (self.path, text, self.index))
        if self.peek() == "[":
            self.take()
            msb = self.number()
            if self.peek() == ":":
                self.take()
                lsb = self.number()
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (text, i) for i in range(msb, lsb + step, step)]
            self.expect("]")
            return ["%s[%d]" % (text, msb)]
        return module.port_bits(text)

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                kind, text = self.take()
                if kind == "name":
                    module.ports.append(text)
            self.take()
        self.expect(";")
        while True:
            kind, text = self.take()
            if text == "endmodule":
                return module
            if text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.name()
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if text in ("input", "output", "inout"):
                        module.directions[name] = text
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.expect(";")
                    break
            elif text == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise CheckError("%s: assign of unequal widths in %s" % (self.path, module.name))
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                master = text
                if self.peek() == "#":
                    self.take()
                    self.skip_balanced()
                name = self.name()
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    if self.peek() != ".":
                        raise CheckError("%s: %s %s connects by position, which this reader does not take"
                                         % (self.path, master, name))
                    self.take()
                    pin = self.name()
                    self.expect("(")
                    if self.peek() == ")":
                        bits = []
                    else:
                        bits = self.expression(module)
                    self.expect(")")
                    pins[pin] = bits
                self.take()
                self.expect(";")
                module.instances.append(Instance(master, name, pins))
            else:
                raise CheckError("%s: unexpected '%s' in module %s" % (self.path, text, module.name))


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError("netlist %s is missing" % path)
    with open(path) as handle:
        text = handle.read()
    reader = Reader(tokenize(text, path), path)
    modules = {}
    while reader.peek() is not None:
        kind, text = reader.take()
        if text == "module":
            module = reader.module()
            modules[module.name] = module
        elif text.startswith("`"):
            continue
        else:
            raise CheckError("%s: unexpected '%s' outside a module" % (path, text))
    if not modules:
        raise CheckError("%s holds no module" % path)
    return modules


# CELL LIBRARY
# The kit's models carry the RVT suffix only, so each model that the netlists use is copied under its LVT and SLVT
# names. Sequential cells map to the behavioural models in tb/scan/cells.v.
KIT_MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.S | re.M)
DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:reg\s+|wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
    r"([A-Za-z_]\w*(?:\s*,\s*(?!(?:input|output|inout)\b)[A-Za-z_]\w*)*)"
)


def declared_pins(text):
    pins = {}
    for match in DECLARATION.finditer(text):
        for name in re.split(r"\s*,\s*", match.group(4).strip()):
            if match.group(2) is not None:
                pins[name] = (match.group(1), int(match.group(2)), int(match.group(3)))
            else:
                pins[name] = (match.group(1), None, None)
    return pins


def read_kit_models(kit_folder):
    models = {}
    for name in KIT_MODELS:
        path = os.path.join(kit_folder, name)
        if not os.path.isfile(path):
            raise CheckError("kit model %s is missing" % path)
        with open(path) as handle:
            text = handle.read()
        for match in KIT_MODULE.finditer(text):
            models[match.group(1)] = match.group(0)
    return models


def read_cell_models():
    if not os.path.isfile(CELL_MODELS):
        raise CheckError("cell models %s are missing" % CELL_MODELS)
    with open(CELL_MODELS) as handle:
        text = handle.read()
    models = {}
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
        models[match.group(1)] = declared_pins(match.group(2))
    return models


def build_library(modules, kit_folder, path):
    kit = read_kit_models(kit_folder)
    own = read_cell_models()
    used = {}
    for module in modules.values():
        for instance in module.instances:
            used.setdefault(instance.master, []).append(instance)
    pins = {}
    text = ["`timescale 1ns/1ps", ""]
    for master in sorted(used):
        if master in modules:
            module = modules[master]
            pins[master] = {port: (module.directions.get(port),) + module.ranges.get(port, (None, None))
                            for port in module.ports}
            continue
        if master in own:
            pins[master] = own[master]
            continue
        kind = family(master)
        if kind in SEQUENTIAL_MODELS and VT_SUFFIX.search(master):
            model, ports, outputs = SEQUENTIAL_MODELS[kind]
            text.append("module %s (%s);" % (master, ", ".join(ports)))
            for port in ports:
                text.append("  %s %s;" % ("output" if port in outputs else "input", port))
            text.append("  %s behaviour (%s);" % (model, ", ".join(".%s(%s)" % (port, port) for port in ports)))
            text.append("endmodule")
            text.append("")
            pins[master] = {port: ("output" if port in outputs else "input", None, None) for port in ports}
            continue
        kit_name = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if VT_SUFFIX.search(master) and kit_name in kit:
            body = kit[kit_name]
            body = re.sub(r"^module\s+\w+", "module " + master, body, count=1)
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            text.append(body)
            text.append("")
            pins[master] = declared_pins(body)
            continue
        if all(not instance.pins for instance in used[master]):
            text.append("module %s;" % master)
            text.append("endmodule")
            text.append("")
            pins[master] = {}
            continue
        raise CheckError("no simulation model for cell %s (%d instances, e.g. %s)"
                         % (master, len(used[master]), used[master][0].name))
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return pins


# CONNECTIVITY
class Connectivity:
    def __init__(self, module, pins):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.pin_nets = {}
        for instance in module.instances:
            directions = pins.get(instance.master, {})
            for pin, bits in instance.pins.items():
                direction, msb, lsb = directions.get(pin, (None, None, None))
                if direction is None:
                    raise CheckError("%s: pin %s of %s (%s) has no direction in its model"
                                     % (module.name, pin, instance.name, instance.master))
                pin_bits = self.pin_bits(pin, msb, lsb)
                if not bits:
                    continue
                if len(pin_bits) != len(bits):
                    raise CheckError("%s: pin %s of %s takes %d bits, not %d"
                                     % (module.name, pin, instance.name, len(pin_bits), len(bits)))
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.find(net)
                    self.pin_nets[(instance.name, pin_bit)] = net
                    if direction == "input":
                        self.loads.setdefault(net, []).append((instance, pin_bit))
                    else:
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
        for port in module.ports:
            direction = module.directions.get(port)
            for bit in module.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append((None, bit))
                elif direction == "output":
                    self.loads.setdefault(net, []).append((None, bit))

    @staticmethod
    def pin_bits(pin, msb, lsb):
        if msb is None:
            return [pin]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (pin, i) for i in range(msb, lsb + step, step)]

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def net_of(self, instance, pin_bit):
        return self.pin_nets.get((instance.name, pin_bit))


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match and not name.startswith("\\"):
        return match.group(1), int(match.group(2))
    return name, None


# CHAIN TRACE
class Segment:
    def __init__(self):
        self.flops = []
        self.inverters = 0
        self.parity = 0
        self.clocks = set()
        self.end = None
        self.error = None


class Tracer:
    def __init__(self, modules, pins):
        self.modules = modules
        self.pins = pins
        self.connectivity = {}
        self.segments = {}
        self.clock_cache = {}

    def connect(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.pins)
        return self.connectivity[name]

    def next_stops(self, graph, net):
        # Every scan input reached from the net through buffers and inverters, with the inverters on the way.
        stops = []
        visited = set()
        pending = [(net, 0)]
        while pending:
            current, inverters = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in graph.loads.get(current, []):
                if instance is None:
                    if split_bit(pin)[0] == SCAN_OUT:
                        stops.append(("port", pin, inverters))
                    continue
                kind = family(instance.master)
                if kind in ("BUF", "INV") and pin == "A":
                    output = graph.net_of(instance, "Y")
                    if output is not None:
                        pending.append((output, inverters + (kind == "INV")))
                elif kind == "SDFH" and pin == "SI":
                    stops.append(("flop", instance, inverters))
                elif instance.master in self.modules and split_bit(pin)[0] == SCAN_IN:
                    stops.append(("block", (instance, pin), inverters))
        return stops

    def clock_of(self, graph, net):
        # The port that a clock net comes from, through buffers, inverters and clock gates.
        key = (graph.module.name, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        current = net
        result = None
        for depth in range(256):
            drivers = graph.drivers.get(current, [])
            if len(drivers) != 1:
                result = "unknown"
                break
            instance, pin = drivers[0]
            if instance is None:
                result = pin
                break
            kind = family(instance.master)
            if kind in ("BUF", "INV"):
                current = graph.net_of(instance, "A")
            elif kind == "ICG":
                current = graph.net_of(instance, "CLK")
            else:
                result = "unknown"
                break
        self.clock_cache[key] = result
        return result

    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.segments:
            return self.segments[key]
        graph = self.connect(module_name)
        segment = Segment()
        self.segments[key] = segment
        net = graph.find(start)
        seen = set()
        while True:
            stops = self.next_stops(graph, net)
            if len(stops) != 1:
                names = ", ".join(describe(stop) for stop in stops[:4]) or "nothing"
                segment.error = "the scan path from net %s reaches %d scan inputs (%s)" % (net, len(stops), names)
                return segment
            kind, target, inverters = stops[0]
            segment.parity ^= inverters & 1
            segment.inverters += inverters
            if kind == "port":
                segment.end = target
                return segment
            if kind == "flop":
                if target.name in seen:
                    segment.error = "the chain loops at %s" % target.name
                    return segment
                seen.add(target.name)
                segment.flops.append(target.name)
                segment.parity ^= 1
                segment.clocks.add(self.clock_of(graph, graph.net_of(target, "CLK")))
                net = graph.net_of(target, "QN")
                if net is None:
                    segment.error = "scan flop %s has no QN net" % target.name
                    return segment
                continue
            instance, pin = target
            inner = self.trace(instance.master, pin)
            if inner.error is not None:
                segment.error = "inside %s: %s" % (instance.name, inner.error)
                return segment
            segment.flops.extend("%s/%s" % (instance.name, flop) for flop in inner.flops)
            segment.parity ^= inner.parity
            segment.inverters += inner.inverters
            for clock in inner.clocks:
                net_clock = graph.net_of(instance, clock) if clock != "unknown" else None
                segment.clocks.add(self.clock_of(graph, net_clock) if net_clock else "unknown")
            net = graph.net_of(instance, inner.end)
            if net is None:
                segment.error = "%s pin %s is not connected" % (instance.name, inner.end)
                return segment


def describe(stop):
    kind, target, inverters = stop
    if kind == "port":
        return "port " + target
    if kind == "flop":
        return "flop " + target.name
    return "%s pin %s" % (target[0].name, target[1])


def scan_flops(module):
    return {instance.name for instance in module.instances if family(instance.master) == "SDFH"}


def trace_chains(modules, pins, top):
    tracer = Tracer(modules, pins)
    module = modules[top]
    if SCAN_IN not in module.directions or SCAN_OUT not in module.directions:
        raise CheckError("%s has no %s and %s ports" % (top, SCAN_IN, SCAN_OUT))
    chains = []
    for bit in sorted(module.port_bits(SCAN_IN), key=lambda name: split_bit(name)[1]):
        segment = tracer.trace(top, bit)
        expected_end = SCAN_OUT + bit[len(SCAN_IN):]
        if segment.error is None and segment.end != expected_end:
            segment.error = "ends at %s instead of %s" % (segment.end, expected_end)
        chains.append((bit, expected_end, segment))

    # Every scan flop of every traced module lies on one chain.
    unchained = []
    for name in sorted({key[0] for key in tracer.segments}):
        covered = set()
        for (module_name, start), segment in tracer.segments.items():
            if module_name == name:
                covered.update(flop for flop in segment.flops if "/" not in flop)
        missing = scan_flops(modules[name]) - covered
        unchained.extend("%s/%s" % (name, flop) for flop in sorted(missing))
    return chains, unchained


# PATTERNS
def chain_pattern(index, length_max):
    generator = random.Random(1000 + index)
    bits = [generator.getrandbits(1) for _ in range(length_max + 64)]
    return bits + [0] * 64 + [1] * 64


def write_patterns(work, chains, cycles, length_max):
    files = []
    for index, (start, end, segment) in enumerate(chains):
        pattern = chain_pattern(index, length_max)
        length = len(segment.flops)
        lines = []
        for cycle in range(cycles):
            stimulus = pattern[cycle] if cycle < len(pattern) else 0
            source = cycle - length + 1
            check = 0 <= source < len(pattern) and segment.error is None
            expected = (pattern[source] ^ segment.parity) if check else 0
            lines.append("%d%d%d" % (check, expected, stimulus))
        path = os.path.join(work, "chain_%02d.mem" % index)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        files.append(path)
    return files


# TESTBENCH
def write_bench(path, module, chains, clocks, files, cycles, holds):
    width = len(module.port_bits(SCAN_IN))
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for clock in clocks:
        lines.append("  reg %s;" % clock)
    lines.append("  reg [%d:0] scan_input = %d'b0;" % (width - 1, width))
    lines.append("  wire [%d:0] scan_output;" % (width - 1))
    lines.append("")
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port == SCAN_IN:
            connections.append(".%s(scan_input)" % port)
        elif port == SCAN_OUT:
            connections.append(".%s(scan_output)" % port)
        elif port in clocks:
            connections.append(".%s(%s)" % (port, port))
        elif direction == "input":
            size = len(module.port_bits(port))
            connections.append(".%s(%d'd%d)" % (port, size, holds.get(port, 0)))
        else:
            connections.append(".%s()" % port)
    lines.append("  %s dut (" % module.name)
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("")
    for position, clock in enumerate(clocks):
        offset = position * SHIFT_PERIOD_NS / 4.0
        lines.append("  initial begin")
        lines.append("    #1 %s = 1'b0;" % clock)
        lines.append("    #%.3f;" % (SHIFT_PERIOD_NS / 2.0 + offset))
        lines.append("    forever #%.3f %s = ~%s;" % (SHIFT_PERIOD_NS / 2.0, clock, clock))
        lines.append("  end")
        lines.append("")
    for index, ((start, end, segment), pattern_file) in enumerate(zip(chains, files)):
        clock = next(iter(segment.clocks)) if len(segment.clocks) == 1 else clocks[0]
        clock = clock if clock in clocks else clocks[0]
        bit = split_bit(start)[1]
        lines.extend([
            "  reg [2:0] pattern_%d [0:%d];" % (index, cycles - 1),
            "  integer cycle_%d;" % index,
            "  integer checked_%d = 0;" % index,
            "  integer errors_%d = 0;" % index,
            "  integer first_%d = -1;" % index,
            "",
            "  initial begin",
            "    $readmemb(\"%s\", pattern_%d);" % (pattern_file, index),
            "    scan_input[%d] = pattern_%d[0][0];" % (bit, index),
            "    for (cycle_%d = 0; cycle_%d < %d; cycle_%d = cycle_%d + 1) begin" % ((index,) * 2 + (cycles,) + (index,) * 2),
            "      @(posedge %s);" % clock,
            "      @(negedge %s);" % clock,
            "      if (pattern_%d[cycle_%d][2]) begin" % (index, index),
            "        checked_%d = checked_%d + 1;" % (index, index),
            "        if (scan_output[%d] !== pattern_%d[cycle_%d][1]) begin" % (bit, index, index),
            "          if (errors_%d == 0) first_%d = cycle_%d;" % (index, index, index),
            "          errors_%d = errors_%d + 1;" % (index, index),
            "        end",
            "      end",
            "      if (cycle_%d + 1 < %d) scan_input[%d] = pattern_%d[cycle_%d + 1][0];" % (index, cycles, bit, index, index),
            "    end",
            "  end",
            "",
        ])
    lines.append("  initial begin")
    lines.append("    #%d;" % ((cycles + 2) * SHIFT_PERIOD_NS))
    for index in range(len(chains)):
        lines.append("    $display(\"CHAIN %d cycles %%0d checked %%0d errors %%0d first %%0d\", "
                     "cycle_%d, checked_%d, errors_%d, first_%d);" % (index, index, index, index, index))
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s, see %s" % (command[0], timeout, log))
        except OSError as error:
            raise CheckError("%s cannot run: %s" % (command[0], error))
    if result.returncode != 0:
        raise CheckError("%s failed with exit %d, see %s" % (command[0], result.returncode, log))
    with open(log) as handle:
        return handle.read()


def compile_and_run(work, top_file, sources, timeout, top="scan_shift_tb"):
    # Any message from the compiler, such as a port of the wrong width, fails the check.
    simulation = os.path.join(work, "simulation.vvp")
    log = os.path.join(work, "compile.log")
    messages = run(["iverilog", "-g2012", "-o", simulation, "-s", top, top_file, CELL_MODELS] + sources, log,
                   timeout).splitlines()
    if messages:
        raise CheckError("iverilog gave %d messages, the first: %s (see %s)" % (len(messages), messages[0], log))
    log = os.path.join(work, "simulation.log")
    output = run(["vvp", "-n", simulation], log, timeout)
    for line in output.splitlines():
        if re.match(r"^(WARNING|ERROR|VCD warning)", line):
            raise CheckError("vvp: %s (see %s)" % (line, log))
    return output


def prepare_netlists(paths, work, timeout):
    # A netlist that the final stage has not written is written here from its database.
    netlists = []
    for index, path in enumerate(paths):
        database = None
        if path.endswith(".odb"):
            database = path
        elif not os.path.isfile(path) and os.path.isfile(os.path.splitext(path)[0] + ".odb"):
            database = os.path.splitext(path)[0] + ".odb"
        if database is None:
            if not os.path.isfile(path):
                raise CheckError("netlist %s is missing" % path)
            netlists.append(os.path.abspath(path))
            continue
        if not os.path.isfile(database):
            raise CheckError("database %s is missing" % database)
        netlist = os.path.join(work, "netlist_%d.v" % index)
        script = os.path.join(work, "netlist_%d.tcl" % index)
        with open(script, "w") as handle:
            handle.write("read_db %s\nwrite_verilog %s\n" % (os.path.abspath(database), netlist))
        run(["openroad", "-no_init", "-exit", script], os.path.join(work, "netlist_%d.log" % index), timeout)
        print("netlist %s written from %s" % (netlist, database))
        netlists.append(netlist)
    return netlists


def load_design(netlists, work, kit_folder):
    modules = {}
    for path in netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CheckError("module %s is defined twice (in %s)" % (name, path))
            modules[name] = module
    instantiated = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise CheckError("the netlists need exactly one top module, found %s" % (", ".join(tops) or "none"))
    library = os.path.join(work, "cell_library.v")
    pins = build_library(modules, kit_folder, library)
    return modules, tops[0], pins, library


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, then one for each hardened block inside it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--hold", action="append", default=[],
                        help="input held at a value during shift, as PORT=VALUE")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    holds = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1}
    for item in arguments.hold:
        port, value = item.split("=")
        holds[port] = int(value, 0)
    kit_folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    start = time.time()
    failed = False
    try:
        netlists = prepare_netlists(arguments.netlist, work, arguments.timeout)
        modules, top, pins, library = load_design(netlists, work, kit_folder)
        chains, unchained = trace_chains(modules, pins, top)
        traced = time.time() - start
        module = modules[top]

        lengths = [len(segment.flops) for start_bit, end, segment in chains if segment.error is None]
        length_max = max(lengths + [0])
        pattern_length = len(chain_pattern(0, length_max))
        cycles = length_max + pattern_length + 1
        clocks = sorted({clock for start_bit, end, segment in chains for clock in segment.clocks
                         if clock in module.directions})
        results = {}
        if lengths and clocks:
            files = write_patterns(work, chains, cycles, length_max)
            bench = os.path.join(work, "scan_shift_tb.v")
            write_bench(bench, module, chains, clocks, files, cycles, holds)
            output = compile_and_run(work, bench, [library] + netlists, arguments.timeout)
            for line in output.splitlines():
                match = re.match(r"CHAIN (\d+) cycles (\d+) checked (\d+) errors (\d+) first (-?\d+)", line)
                if match:
                    results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        simulated = time.time() - start - traced

        print("%s: %d chains, shift at %d ns on %s, %d cycles" % (top, len(chains), SHIFT_PERIOD_NS,
                                                                  " and ".join(clocks) or "no clock", cycles))
        for index, (start_bit, end, segment) in enumerate(chains):
            clock = " ".join(sorted(segment.clocks)) or "-"
            length = len(segment.flops)
            polarity = "inverting" if segment.parity else "true"
            if segment.error is not None:
                verdict, detail = "FAIL", segment.error
            elif not segment.flops:
                verdict, detail = "FAIL", "holds no scan flop"
            elif len(segment.clocks) != 1 or "unknown" in segment.clocks:
                verdict, detail = "FAIL", "crosses or loses its clock domain (%s)" % clock
            elif SYNCHRONIZER_FIRST_STAGE.search(segment.flops[-1].split("/")[-1]):
                verdict, detail = "FAIL", "ends on synchronizer first stage %s" % segment.flops[-1]
            elif index not in results:
                verdict, detail = "FAIL", "no result from the simulation"
            else:
                cycle_count, checked, errors, first = results[index]
                if cycle_count != cycles or checked != pattern_length:
                    verdict, detail = "FAIL", "checked %d of %d bits" % (checked, pattern_length)
                elif errors:
                    verdict, detail = "FAIL", "%d of %d bits wrong, first at cycle %d" % (errors, checked, first)
                else:
                    verdict, detail = "PASS", "%d bits" % checked
            failed |= verdict != "PASS"
            print("%-26s %-5s %5d flops %2d inverters %-9s %s %s" % (
                "%s>%s" % (start_bit, end), clock, length, segment.inverters, polarity, verdict, detail))
        if unchained:
            failed = True
            print("FAIL %d scan flops are on no chain, e.g. %s" % (len(unchained), ", ".join(unchained[:3])))
        print("trace %.0f s, simulation %.0f s" % (traced, simulated))
    except CheckError as error:
        print("ERROR %s" % error)
        failed = True
    print("SCAN SHIFT %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
