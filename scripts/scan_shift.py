#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

PREFIX = "scan_shift"

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<punct>[()\[\]{},;:.=#])|(?P<other>.)",
    re.S,
)
DIRECTIONS = ("input", "output", "inout")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def say(message):
    print(f"{PREFIX}: {message}", flush=True)


def tokenize(text, path, strict=True):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            if strict:
                fail(f"{path}:{line}: unparsed text '{value}'")
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


# Structural netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}
        self.pin_lines = {}


def bit_key(name, index):
    return f"{name}[{index}]"


def range_bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None, self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            fail(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            fail(f"{self.path}:{token[2]}: unparsed statement: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            fail(f"{self.path}:{line}: unparsed statement: expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            fail(f"{self.path}:{line}: unparsed statement: expected an integer, found '{value}'")
        return int(value)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return (msb, lsb)


def constant_bits(text, path, line):
    match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        fail(f"{path}:{line}: unparsed constant '{text}'")
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            fail(f"{path}:{line}: unparsed constant '{text}'")
        bits = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"'{bit}" for bit in bits]


def read_expression(reader, module):
    kind, value, line = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits += read_expression(reader, module)
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if kind == "number":
        reader.take()
        return constant_bits(value, reader.path, line)
    name = reader.identifier()
    if reader.peek()[1] == "[":
        reader.take("[")
        first = reader.integer()
        if reader.peek()[1] == ":":
            reader.take(":")
            last = reader.integer()
            reader.take("]")
            return [bit_key(name, index) for index in range_bits(first, last)]
        reader.take("]")
        return [bit_key(name, first)]
    if name in module.widths and module.widths[name] is not None:
        msb, lsb = module.widths[name]
        return [bit_key(name, index) for index in range_bits(msb, lsb)]
    return [name]


def read_netlist(path):
    """Read a structural netlist: ports, wires, cell instances and plain assigns."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    reader = Reader(tokenize(text, path), path)
    modules = {}
    while reader.peek()[0] is not None:
        kind, value, line = reader.peek()
        if value != "module":
            fail(f"{path}:{line}: unparsed statement starting with '{value}'")
        reader.take("module")
        module = Module(reader.identifier())
        reader.take("(")
        while reader.peek()[1] != ")":
            module.port_order.append(reader.identifier())
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        while True:
            kind, value, line = reader.peek()
            if value == "endmodule":
                reader.take()
                break
            if value in DIRECTIONS or value == "wire":
                reader.take()
                width = reader.optional_range()
                while True:
                    name = reader.identifier()
                    module.widths[name] = width
                    if value in DIRECTIONS:
                        module.ports[name] = (value, width)
                    if reader.peek()[1] == ",":
                        reader.take(",")
                        continue
                    reader.take(";")
                    break
                continue
            if value == "assign":
                reader.take()
                left = read_expression(reader, module)
                reader.take("=")
                right = read_expression(reader, module)
                reader.take(";")
                if len(left) != len(right):
                    fail(f"{path}:{line}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
                continue
            if kind in ("name", "escaped"):
                cell = reader.identifier()
                if reader.peek()[1] == "#":
                    fail(f"{path}:{line}: unparsed parameter override on {cell}")
                instance = Instance(cell, reader.identifier(), line)
                reader.take("(")
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin_line = reader.peek()[2]
                    pin = reader.identifier()
                    reader.take("(")
                    bits = [] if reader.peek()[1] == ")" else read_expression(reader, module)
                    reader.take(")")
                    if pin in instance.pins:
                        fail(f"{path}:{pin_line}: pin {pin} of {instance.name} connected twice")
                    instance.pins[pin] = bits
                    instance.pin_lines[pin] = pin_line
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(instance)
                continue
            fail(f"{path}:{line}: unparsed statement starting with '{value}'")
        missing = [port for port in module.port_order if port not in module.ports]
        if missing:
            fail(f"{path}: module {module.name} declares no direction for {', '.join(missing)}")
        modules[module.name] = module
    return modules


# Cell pin directions from simulation models

def read_model_ports(paths):
    """Map each model's name to its pins, each with a direction and range."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        tokens = tokenize(text, path, strict=False)
        index = 0
        current = None
        while index < len(tokens):
            value = tokens[index][1]
            if value == "module":
                current = tokens[index + 1][1]
                cells[current] = {}
                index += 2
                continue
            if value == "endmodule":
                current = None
            elif value in DIRECTIONS and current is not None:
                index += 1
                if tokens[index][1] in ("wire", "reg", "logic"):
                    index += 1
                width = None
                if tokens[index][1] == "[":
                    width = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                    index += 5
                while tokens[index][0] in ("name", "escaped") and tokens[index][1] not in DIRECTIONS:
                    cells[current][tokens[index][1]] = (value, width)
                    index += 1
                    if tokens[index][1] != ",":
                        break
                    index += 1
                continue
            index += 1
    return cells


def pin_bits(pin, width):
    if width is None:
        return [pin]
    return [bit_key(pin, index) for index in range_bits(*width)]


# Chain tracing

BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")


class Connectivity:
    """Loads of every net bit in one module."""

    def __init__(self, module, cells, modules):
        self.loads = {}
        for name, (direction, width) in module.ports.items():
            if direction != "input":
                for bit in pin_bits(name, width):
                    self.loads.setdefault(bit, []).append(("port", bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
        for instance in module.instances:
            if instance.cell in modules:
                pins = modules[instance.cell].ports
            elif instance.cell in cells:
                pins = cells[instance.cell]
            else:
                fail(f"no model for cell {instance.cell} ({instance.name})")
            instance.bits = {}
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    fail(f"{instance.cell} has no pin {pin} ({instance.name})")
                direction, width = pins[pin]
                names = pin_bits(pin, width)
                if bits and len(bits) != len(names):
                    fail(f"{instance.name}.{pin} takes {len(names)} bits, connected to {len(bits)}")
                for name, net in zip(names, bits):
                    instance.bits[name] = net
                    if direction != "output":
                        self.loads.setdefault(net, []).append((instance, name))


def follow(connectivity, net, modules):
    """Find the scan endpoints that a net reaches through buffers and inverters.

    Returns a list of (kind, target, inverted) with kind 'flop', 'block' or 'port'."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for target, pin in connectivity.loads.get(current, []):
            if target == "port":
                if re.fullmatch(r"scan_out(\[\d+\])?", pin):
                    found.append(("port", pin, inverted))
                continue
            if target == "assign":
                pending.append((pin, inverted))
                continue
            cell = target.cell
            if SCAN_FLOP.match(cell):
                if pin == "SI":
                    found.append(("flop", target, inverted))
                continue
            if cell in modules:
                if re.fullmatch(r"scan_in(\[\d+\])?", pin):
                    found.append(("block", (target, pin), inverted))
                continue
            buffer = BUFFER.match(cell)
            inverter = INVERTER.match(cell)
            if buffer or inverter:
                outputs = [net for name, net in target.bits.items() if name == "Y"]
                if len(outputs) != 1:
                    fail(f"{target.name} ({cell}) has no single output Y")
                pending.append((outputs[0], inverted ^ bool(inverter)))
    return found


def trace_module(module, cells, modules, chain_count, blocks):
    """Trace every chain of a module from scan_in[k] to scan_out[k]."""
    connectivity = Connectivity(module, cells, modules)
    flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]
    chains = {}
    used = set()
    for chain in range(chain_count):
        net = bit_key("scan_in", chain) if chain_count > 1 or module.ports["scan_in"][1] else "scan_in"
        inverted = False
        flop_count = 0
        segments = []
        links = []
        problem = None
        end = None
        while problem is None and end is None:
            targets = follow(connectivity, net, modules)
            if len(targets) != 1:
                names = [describe(target) for target in targets] or ["nothing"]
                problem = f"after {flop_count} flops, {net} reaches {', '.join(names[:4])}"
                break
            kind, target, parity = targets[0]
            inverted ^= parity
            if kind == "port":
                end = target
                continue
            if kind == "flop":
                if target.name in used:
                    problem = f"flop {target.name} is reached twice"
                    break
                used.add(target.name)
                links.append(target)
                flop_count += 1
                inverted ^= True
                net = target.bits.get("QN")
                if net is None:
                    problem = f"flop {target.name} has no QN net"
                continue
            instance, pin = target
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            inner = blocks.get(instance.cell)
            if not match or inner is None:
                problem = f"{net} enters {instance.name} at {pin}"
                break
            inner_chain = inner.get(int(match.group(1)))
            if inner_chain is None or inner_chain["problem"]:
                problem = f"chain {match.group(1)} of {instance.cell} in {instance.name} is broken"
                break
            segments.append((instance.name, int(match.group(1)), inner_chain["length"]))
            flop_count += inner_chain["length"]
            inverted ^= inner_chain["inverted"]
            net = instance.bits.get(f"scan_out[{match.group(1)}]")
            if net is None:
                problem = f"{instance.name}.scan_out[{match.group(1)}] is unconnected"
        expected_end = f"scan_out[{chain}]"
        if end is not None and end != expected_end:
            problem = f"ends at {end}, not {expected_end}"
        own = flop_count - sum(segment[2] for segment in segments)
        chains[chain] = {"length": flop_count, "own": own, "inverted": inverted, "segments": segments,
                         "links": links, "problem": problem}
    unchained = [flop.name for flop in flops if flop.name not in used]
    return chains, unchained


def describe(target):
    kind, item, inverted = target
    if kind == "port":
        return item
    if kind == "flop":
        return f"{item.name}.SI"
    return f"{item[0].name}.{item[1]}"


# Stitch reports

STITCH_LINE = re.compile(r"^scan: chain (\d+) (\S+) -> (\S+), (\d+) flops$")
STITCH_LENGTHS = re.compile(r"^scan: chain lengths((?: \d+)+)$")


def read_stitch_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the stitch report {path}: {error.strerror}")
    counts = {}
    lengths = None
    for number, line in enumerate(lines, 1):
        if not line.startswith("scan: chain "):
            continue
        match = STITCH_LINE.match(line)
        if match:
            chain = int(match.group(1))
            if match.group(2) != f"scan_in[{chain}]" or match.group(3) != f"scan_out[{chain}]":
                fail(f"{path}:{number}: chain {chain} runs from {match.group(2)} to {match.group(3)}")
            counts[chain] = int(match.group(4))
            continue
        match = STITCH_LENGTHS.match(line)
        if match:
            lengths = [int(value) for value in match.group(1).split()]
            continue
        fail(f"{path}:{number}: unparsed line: {line}")
    if not counts:
        fail(f"{path}: no chain lines")
    if lengths is not None and lengths != [counts[chain] for chain in sorted(counts)]:
        fail(f"{path}: the chain lengths line {lengths} disagrees with the chain lines")
    return counts


# Simulation models

FLOP_OUTPUT = re.compile(r"\bbuf \((QN?), (int_fwire_IQN?)\);")
FLAVOURS = ("R", "L", "SL")


def prepare_models(kit_dir, work_dir, clock_to_output):
    """Write each threshold flavour of the kit's cell models into the work folder.

    The kit ships RVT models only, so the LVT and SLVT copies are renamed ones. Every flop and latch output gets a
    small delay, because zero-delay flops behind clock trees of unequal depth can capture their neighbours' new data."""
    try:
        sources = sorted(name for name in os.listdir(kit_dir) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\w+\.v$", name))
    except OSError as error:
        fail(f"cannot read the cell models in {kit_dir}: {error.strerror}")
    sources.append("empty.v")
    if not os.path.exists(os.path.join(kit_dir, "empty.v")) or len(sources) < 6:
        fail(f"{kit_dir} lacks the kit's cell models")
    model_dir = os.path.join(work_dir, "models")
    os.makedirs(model_dir, exist_ok=True)
    written = []
    delayed = 0
    for source in sources:
        text = open(os.path.join(kit_dir, source)).read()
        text, count = FLOP_OUTPUT.subn(rf"buf #({clock_to_output}) (\1, \2);", text)
        for flavour in FLAVOURS:
            path = os.path.join(model_dir, f"{flavour}_{source}")
            with open(path, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(path)
            delayed += count
    if delayed == 0:
        fail("no flop output found to delay in the kit's models")
    return written


# Patterns

CODE_BITS = 16


def chain_pattern(chain, cycles):
    """A code of the chain's number, then walking ones and zeros with growing gaps."""
    code = "1" + format(chain, "07b") + "0" + format(chain ^ 0x7F, "07b")
    bits = code
    gap = 1
    while len(bits) < cycles:
        lead = "1" if gap % 2 else "0"
        bits += lead + ("0" if lead == "1" else "1") * gap
        gap += 1
    return bits[:cycles]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


# Testbench

def classify_inputs(module):
    """Tie each input of the design for shift: clocks run, resets are released, other inputs are 0."""
    ties = {}
    for name in module.port_order:
        direction, width = module.ports[name]
        if direction != "input":
            continue
        if name == "scan_en":
            ties[name] = "shift"
        elif name == "scan_in":
            ties[name] = "chains"
        elif name.startswith("clk"):
            ties[name] = "clock"
        elif name.startswith("rst") and name.endswith("_n"):
            ties[name] = "one"
        else:
            ties[name] = "zero"
    return ties


def port_width(module, name):
    width = module.ports[name][1]
    return 1 if width is None else abs(width[0] - width[1]) + 1


def write_testbench(path, module, chain_count, patterns, cycles, period_ns):
    ties = classify_inputs(module)
    half = period_ns / 2.0
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"    localparam CHAINS = {chain_count};")
    lines.append(f"    localparam CYCLES = {cycles};")
    lines.append("")
    for name in module.port_order:
        direction, width = module.ports[name]
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"    {kind} {vector}{name};")
    lines += ["", "    reg [CYCLES-1:0] pattern [0:CHAINS-1];", "    reg [CYCLES:0] observed [0:CHAINS-1];",
              "    integer cycle;", "    integer chain;", ""]

    # Clocks
    for name, tie in ties.items():
        if tie == "clock":
            lines.append(f"    initial {name} = 1'b0;")
            lines.append(f"    always #{half} {name} = ~{name};")
    lines.append("")

    # Design
    connections = ",\n".join(f"        .{name}({name})" for name in module.port_order)
    lines += [f"    {module.name} dut (", connections, "    );", ""]

    # Stimulus
    lines.append("    initial begin")
    for chain, bits in enumerate(patterns):
        lines.append(f"        pattern[{chain}] = {cycles}'b{bits[::-1]};")
    for name, tie in ties.items():
        width = port_width(module, name)
        if tie == "shift":
            lines.append(f"        {name} = {width}'b1;")
        elif tie == "one":
            lines.append(f"        {name} = {{{width}{{1'b1}}}};")
        elif tie in ("zero", "chains"):
            lines.append(f"        {name} = {{{width}{{1'b0}}}};")
    lines += [
        "        for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin",
        "            #1;",
        "            for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "                observed[chain][CYCLES - cycle] = scan_out[chain];",
        "                scan_in[chain] = (cycle < CYCLES) ? pattern[chain][cycle] : 1'b0;",
        "            end",
        f"            #{period_ns - 1};",
        "        end",
        "        for (chain = 0; chain < CHAINS; chain = chain + 1)",
        f"            $display(\"{PREFIX}: observed %0d %b\", chain, observed[chain]);",
        f"        $display(\"{PREFIX}: done %0d cycles\", CYCLES);",
        "        $finish;",
        "    end",
        "",
    ]

    # Watchdog
    limit = (cycles + 10) * period_ns
    lines += ["    initial begin", f"        #{limit};", f"        $display(\"{PREFIX}: timeout at %0t\", $time);",
              "        $finish;", "    end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# Results

OBSERVED = re.compile(rf"^{PREFIX}: observed (\d+) ([01xXzZ]+)$")
DONE = re.compile(rf"^{PREFIX}: done (\d+) cycles$")


def read_results(log, chain_count, cycles):
    observed = {}
    done = False
    timeout = False
    for number, line in enumerate(log.splitlines(), 1):
        if not line.startswith(f"{PREFIX}:"):
            continue
        match = OBSERVED.match(line)
        if match:
            chain = int(match.group(1))
            bits = match.group(2).lower()
            if chain >= chain_count or chain in observed or len(bits) != cycles + 1:
                fail(f"simulation log line {number}: unexpected result: {line[:120]}")
            observed[chain] = bits
            continue
        if DONE.match(line):
            done = True
            continue
        if line.startswith(f"{PREFIX}: timeout"):
            timeout = True
            continue
        fail(f"simulation log line {number}: unparsed line: {line[:120]}")
    return observed, done, timeout


def identify(bits, patterns):
    """Name the input stream and delay that an output stream shows."""
    start = next((index for index, bit in enumerate(bits) if bit != "x"), None)
    if start is None:
        return None
    tail = bits[start:]
    for chain, pattern in enumerate(patterns):
        for inverted, stream in ((False, pattern), (True, invert(pattern))):
            if stream.startswith(tail[:len(stream)]):
                return chain, start, inverted
    return None


def compare(bits, pattern, length, inverted):
    expected = invert(pattern) if inverted else pattern
    misses = 0
    first = None
    for cycle in range(length, len(bits)):
        source = cycle - length
        if source >= len(expected):
            break
        if bits[cycle] != expected[source]:
            misses += 1
            if first is None:
                first = cycle
    return misses, first


# Netlist edits for the bad-input case

def reconnect(lines, path, instance, pin, net):
    """Move one scalar pin of an instance to another net, in the netlist's text."""
    line = instance.pin_lines[pin] - 1
    old = instance.pins[pin][0]
    text = net + " " if net.startswith("\\") else net
    pattern = re.compile(r"\." + pin + r"\(" + re.escape(old) + r"\s*\)")
    lines[line], count = pattern.subn(lambda match: f".{pin}({text})", lines[line])
    if count != 1:
        fail(f"{path}:{line + 1}: cannot find the {pin} connection of {instance.name} to edit")


def edit_copy(path, copy_path, chains, swap, hold):
    """Write a copy of the netlist with two links of different chains swapped, or one flop's scan enable held low.

    The flops edited lie a third and a half of the way down their chains."""
    lines = open(path).read().split("\n")
    picked = []
    for chain, share in zip(list(swap) if swap else [hold[0]], (3, 2)):
        flops = chains[chain]["links"]
        if len(flops) < 20:
            fail(f"chain {chain} has too few own flops to edit")
        picked.append(flops[len(flops) // share])
    if swap:
        first, second = picked
        first_net, second_net = first.pins["SI"][0], second.pins["SI"][0]
        reconnect(lines, path, first, "SI", second_net)
        reconnect(lines, path, second, "SI", first_net)
        change = f"swapped the scan inputs of {first.name} and {second.name}"
    else:
        reconnect(lines, path, picked[0], "SE", hold[1])
        change = f"moved the scan enable of {picked[0].name} to {hold[1]}"
    with open(copy_path, "w") as out:
        out.write("\n".join(lines))
    return change


# Main

def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a routed netlist in simulation.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, the design's own first")
    parser.add_argument("--stitch-report", action="append", required=True, metavar="MODULE=LOG",
                        help="the stitch log of each module that holds chains")
    parser.add_argument("--chains", type=int, required=True, help="chain count of the design")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--work", required=True, help="build folder for the testbench and log")
    parser.add_argument("--simulator", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--clock-to-output-ns", type=float, default=0.05)
    parser.add_argument("--timeout-s", type=int, default=3600)
    parser.add_argument("--swap-links", nargs=2, type=int, metavar=("A", "B"),
                        help="exchange a link of chains A and B in a copy of the netlist first")
    parser.add_argument("--hold-enable", nargs=2, metavar=("CHAIN", "NET"),
                        help="tie the scan enable of a flop of CHAIN to NET in a copy of the netlist first")
    options = parser.parse_args()
    started = time.time()
    os.makedirs(options.work, exist_ok=True)

    # Read the netlists
    netlists = list(options.netlist)
    for path in netlists:
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
    say(f"reading {', '.join(netlists)}")
    modules = {}
    design = None
    for path in netlists:
        found = read_netlist(path)
        if design is None:
            if len(found) != 1:
                fail(f"{path} holds {len(found)} modules, expected the design alone")
            design = next(iter(found))
        modules.update(found)
    top = modules[design]
    cells = read_model_ports(sorted(os.path.join(options.cell_models, name)
                                    for name in os.listdir(options.cell_models) if name.endswith(".v")))
    for flavour in FLAVOURS[1:]:
        for name in list(cells):
            if name.endswith("_ASAP7_75t_R"):
                cells[name[:-1] + flavour] = cells[name]
    cells.update(read_model_ports(options.macro_model))

    # Read the stitch reports
    reports = {}
    for item in options.stitch_report:
        module_name, _, path = item.partition("=")
        if module_name not in modules:
            fail(f"stitch report given for {module_name}, which no netlist holds")
        reports[module_name] = read_stitch_report(path)
        say(f"stitch report {path}: {len(reports[module_name])} chains of {module_name}")

    # Apply the bad-input edit to a copy
    if options.swap_links or options.hold_enable:
        chains, _ = trace_module(top, cells, modules, options.chains, {})
        copy_path = os.path.join(options.work, os.path.basename(netlists[0]))
        hold = (int(options.hold_enable[0]), options.hold_enable[1]) if options.hold_enable else None
        change = edit_copy(netlists[0], copy_path, chains, options.swap_links, hold)
        say(f"{change} in {copy_path}")
        netlists[0] = copy_path
        modules.update(read_netlist(copy_path))
        top = modules[design]

    # Check the chain count against the ports
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in top.ports:
            fail(f"{design} has no port {port}")
    if port_width(top, "scan_in") != options.chains or port_width(top, "scan_out") != options.chains:
        fail(f"{design} has {port_width(top, 'scan_in')} scan inputs and {port_width(top, 'scan_out')} "
             f"scan outputs, expected {options.chains}")

    # Trace the blocks, then the design
    failures = []
    blocks = {}
    for name, module in modules.items():
        if name == design:
            continue
        if name not in reports:
            fail(f"no stitch report for block {name}")
        count = port_width(module, "scan_in")
        inner, unchained = trace_module(module, cells, modules, count, {})
        blocks[name] = inner
        for chain, result in inner.items():
            if result["problem"]:
                failures.append(f"{name} chain {chain}: {result['problem']}")
            elif reports[name].get(chain) != result["length"]:
                failures.append(f"{name} chain {chain}: {result['length']} flops traced, "
                                f"{reports[name].get(chain)} stitched")
        if unchained:
            failures.append(f"{name}: {len(unchained)} scan flops on no chain, {unchained[0]} first")
        say(f"traced {count} chains of {name}: {' '.join(str(inner[c]['length']) for c in sorted(inner))}")
    chains, unchained = trace_module(top, cells, modules, options.chains, blocks)
    if unchained:
        failures.append(f"{design}: {len(unchained)} scan flops on no chain, {unchained[0]} first")
    own_report = reports.get(design, {})
    extra = sorted(chain for chain in own_report if chain >= options.chains)
    if extra:
        failures.append(f"the stitch report of {design} lists chains {extra}, which have no ports")
    for chain, result in chains.items():
        if result["problem"]:
            continue
        stitched = own_report.get(chain, 0)
        if result["own"] != stitched:
            result["problem"] = f"{result['own']} own flops traced, {stitched} stitched"
        for instance_name, inner_chain, _ in result["segments"]:
            number = re.search(r"(\d+)$", instance_name)
            inner_count = len(blocks[modules_by_instance(top, instance_name)])
            if not number or int(number.group(1)) * inner_count + inner_chain != chain:
                result["problem"] = f"passes through chain {inner_chain} of {instance_name}"
    say(f"traced {options.chains} chains of {design}")

    # Generate the patterns and the testbench
    expected_lengths = []
    for chain in range(options.chains):
        result = chains[chain]
        if result["problem"]:
            expected_lengths.append(own_report.get(chain, 0) + sum(
                reports[modules_by_instance(top, name)].get(inner, 0) for name, inner, _ in result["segments"]))
        else:
            expected_lengths.append(result["length"])
    longest = max(max(expected_lengths), max(result["length"] for result in chains.values()))
    cycles = 2 * longest + CODE_BITS + 8
    patterns = [chain_pattern(chain, cycles) for chain in range(options.chains)]
    bench = os.path.join(options.work, "scan_shift_tb.v")
    write_testbench(bench, top, options.chains, patterns, cycles, options.period_ns)
    models = prepare_models(options.cell_models, options.work, options.clock_to_output_ns)
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(models + [os.path.abspath(path) for path in options.macro_model]
                            + [os.path.abspath(path) for path in reversed(netlists)] + [os.path.abspath(bench)]))
        out.write("\n")
    say(f"testbench {bench}: {cycles} shift cycles at {options.period_ns:g} ns")

    # Run the simulator
    command = [part.replace("{top}", "scan_shift_tb").replace("{files}", file_list)
               for part in shlex.split(options.simulator)]
    log_path = os.path.join(options.work, "simulation.log")
    say(f"running the simulator, log {log_path}")
    sim_started = time.time()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=options.timeout_s)
        log = run.stdout
        status = run.returncode
    except subprocess.TimeoutExpired as expired:
        log = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        status = None
    with open(log_path, "w") as out:
        out.write(log)
    if status is None:
        fail(f"the simulator did not finish within {options.timeout_s} s")
    say(f"simulation took {time.time() - sim_started:.1f} s")
    if status != 0:
        print("\n".join(log.splitlines()[-15:]))
        fail(f"the simulator exited with {status}")
    observed, done, timeout = read_results(log, options.chains, cycles)
    if timeout:
        fail("the testbench timed out")
    if not done or len(observed) != options.chains:
        fail(f"the simulation reported {len(observed)} of {options.chains} chains and "
             f"{'' if done else 'no '}end")

    # Compare each chain
    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  {'checked':>7}  {'result':<6}  detail")
    for chain in range(options.chains):
        result = chains[chain]
        bits = observed[chain]
        length = expected_lengths[chain]
        detail = ""
        checked = max(0, min(cycles + 1 - length, cycles))
        if result["problem"]:
            verdict = "FAIL"
            detail = result["problem"]
        else:
            misses, first = compare(bits, patterns[chain], length, result["inverted"])
            if checked < length + CODE_BITS:
                verdict = "FAIL"
                detail = f"only {checked} cycles checked"
            elif misses:
                verdict = "FAIL"
                detail = f"{misses} misses from cycle {first}"
            else:
                verdict = "pass"
        if verdict == "FAIL":
            seen = identify(bits, patterns)
            if seen is None:
                detail += "; the output matches no chain's input"
            else:
                detail += (f"; the output is chain {seen[0]}'s input after {seen[1]} cycles"
                           f"{', inverted' if seen[2] else ''}")
            failures.append(f"chain {chain}: {detail.lstrip('; ')}")
        inversion = "?" if result["problem"] else ("yes" if result["inverted"] else "no")
        print(f"{chain:>5}  {length:>6}  {inversion:>8}  {checked:>7}  {verdict:<6}  {detail.lstrip('; ')}")

    # Report the verdict
    elapsed = time.time() - started
    if failures:
        for item in failures:
            say(f"FAIL {item}")
        say(f"FAIL {len(failures)} faults in {options.chains} chains ({elapsed:.1f} s)")
        return 1
    say(f"PASS {options.chains} chains of {design}, {sum(expected_lengths)} flops, "
        f"{cycles} cycles ({elapsed:.1f} s)")
    return 0


def modules_by_instance(module, instance_name):
    for instance in module.instances:
        if instance.name == instance_name:
            return instance.cell
    fail(f"no instance {instance_name} in {module.name}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)
