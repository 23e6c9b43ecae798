#!/usr/bin/env python3
"""Scan shift simulation of a final gate netlist: every chain flushed with a pattern."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = {
    "chain": {"module": "etdfe_chain", "chains": 8},
    "top": {"module": "etdfe_top", "chains": 32},
}
LONGEST_CHAIN = 800
MARKER = [1, 1, 0, 1]


class NetlistError(Exception):
    pass


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]|\S")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if PLAIN.match(name) else token
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.items = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def fail(self, message):
        context = " ".join(self.items[max(0, self.position - 5):self.position + 5])
        raise NetlistError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            self.fail("unexpected end of file")
        if expected is not None and item != expected:
            self.fail(f"expected {expected!r}")
        self.position += 1
        return item

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def number(self):
        item = self.take()
        if not item.isdigit():
            self.fail("expected a number")
        return int(item)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(identifier(self.take()))
        if self.peek() == "#":
            self.fail("parameters are not supported")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                item = self.take()
                if item in ("input", "output", "inout"):
                    self.declaration(module, item, ansi=True)
                    continue
                if item != ",":
                    module.ports.append(identifier(item))
            self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout"):
                self.declaration(module, item)
            elif item in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, None)
            elif item == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        self.fail("assign of unequal widths")
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif PLAIN.match(item) or item.startswith("\\"):
                self.instance(module, item)
            else:
                self.fail(f"unexpected {item!r}")

    def declaration(self, module, direction, ansi=False):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = identifier(self.take())
            if span:
                module.ranges[name] = span
            if direction:
                module.directions[name] = direction
                if ansi:
                    module.ports.append(name)
            separator = self.peek()
            if ansi:
                if separator == ",":
                    self.take()
                    if self.peek() in ("input", "output", "inout"):
                        return
                    continue
                return
            self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail("expected ',' or ';'")

    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take()
            if self.peek().isdigit() and self.items[self.position + 1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            parts = []
            while True:
                parts.extend(self.expression(module))
                if self.take() == "}":
                    return parts
        self.take()
        if "'" in item:
            size, value = item.split("'")
            value = value.lstrip("sS")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                if re.search(r"[xXzZ?]", digits):
                    self.fail("non-binary constant with x or z")
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            width = int(size) if size else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{d.lower()}" for d in digits]
        if item.isdigit():
            return [f"1'b{d}" for d in bin(int(item))[2:].rjust(32, "0")]
        name = identifier(item)
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def instance(self, module, cell):
        cell = identifier(cell)
        if self.peek() == "#":
            self.fail("instance parameters are not supported")
        name = identifier(self.take())
        self.take("(")
        connections = {}
        while self.peek() != ")":
            item = self.take()
            if item == ",":
                continue
            if item != ".":
                self.fail(f"positional connection on {name}")
            pin = identifier(self.take())
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_netlists(paths):
    modules = {}
    origin = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined in both {origin[name]} and {path}")
            modules[name] = module
            origin[name] = path
    return modules


# Flat view

class Design:
    """Leaf cells of the elaborated top with their pins on merged nets."""

    def __init__(self, modules, top, cells, stubs):
        self.modules = modules
        self.cells = cells
        self.stubs = stubs
        self.parent = {}
        self.net_ids = {}
        self.instances = []
        self.top = modules[top]
        self.flatten(self.top, "", {})
        self.ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports[bit] = (self.top.directions.get(port), self.find(self.net(bit)))
        self.loads = {}
        self.drivers = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                net = self.find(net)
                direction = self.direction(cell, pin)
                if direction == "output":
                    if net in self.drivers:
                        raise NetlistError(f"net of {name}/{pin} has two drivers")
                    self.drivers[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.outputs = {}
        for bit, (direction, net) in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(net, ("port", bit))
            elif direction == "output" and bit.startswith("scan_out["):
                self.outputs.setdefault(net, []).append(bit)

    def net(self, key):
        if key not in self.net_ids:
            self.net_ids[key] = len(self.net_ids)
            self.parent[self.net_ids[key]] = self.net_ids[key]
        return self.net_ids[key]

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)

    def local(self, prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def flatten(self, module, prefix, bound):
        for bit, net in bound.items():
            self.join(self.net(prefix + bit), net)
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(self.net(self.local(prefix, a)), self.net(self.local(prefix, b)))
        for cell, name, connections in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                binding = {}
                for pin, bits in connections.items():
                    port_bits = child.bits(pin)
                    if pin not in child.directions or len(port_bits) != len(bits):
                        raise NetlistError(f"{prefix}{name}: pin {pin} does not match module {cell}")
                    for port_bit, bit in zip(port_bits, bits):
                        binding[port_bit] = self.net(self.local(prefix, bit))
                self.flatten(child, prefix + name.lstrip("\\") + "/", binding)
                continue
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = self.net(self.local(prefix, bits[0]))
                else:
                    for k, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - k}]"] = self.net(self.local(prefix, bit))
            self.instances.append((cell, prefix + name.lstrip("\\"), pins))

    def direction(self, cell, pin):
        if cell in self.cells:
            model = self.cells[cell]
            if pin in model.outputs:
                return "output"
            if pin in model.inputs:
                return "input"
            raise NetlistError(f"cell {cell} has no pin {pin}")
        if cell in self.stubs:
            return self.stubs[cell].get(pin.split("[")[0], "input")
        raise NetlistError(f"no model for cell {cell}")


# Chains

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.parity = 0
        self.end = None
        self.problems = []
        self.domains = set()
        self.measured = None
        self.result = None


def scan_cells(cells):
    found = {}
    for name, cell in cells.items():
        path = cell.scan_path()
        if path:
            found[name] = path
    return found


def follow(design, net, repeaters, scan_flops):
    """Scan inputs reachable from a net through buffers and inverters."""
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in design.outputs.get(net, []):
            ends.append(("port", bit, parity))
        for index, pin in design.loads.get(net, []):
            cell = design.instances[index][0]
            if cell in scan_flops and pin == "SI":
                ends.append(("flop", index, parity))
            elif cell in repeaters:
                model = design.cells[cell]
                output = design.instances[index][2].get(model.outputs[0])
                if output is not None:
                    pending.append((design.find(output), parity ^ repeaters[cell]))
    return ends


def clock_root(design, net, repeaters):
    """Port or cell at the root of a clock, through buffers, inverters and clock gates."""
    for _ in range(1000):
        driver = design.drivers.get(net)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return driver[1]
        cell, name, pins = design.instances[driver[0]]
        model = design.cells.get(cell)
        if cell in repeaters:
            net = design.find(pins[model.inputs[0]])
        elif model is not None and model.gate:
            net = design.find(pins[model.gate["clock"]])
        else:
            return name
    return "loop"


def trace(design, count):
    repeaters = {name: cell.repeater() for name, cell in design.cells.items() if cell.repeater() is not None}
    scan_flops = scan_cells(design.cells)
    owner = {}
    chains = []
    cache = {}
    for k in range(count):
        chain = Chain(k)
        chains.append(chain)
        port = f"scan_in[{k}]"
        if port not in design.ports or f"scan_out[{k}]" not in design.ports:
            chain.problems.append("no scan_in or scan_out port")
            continue
        net = design.ports[port][1]
        while True:
            ends = follow(design, net, repeaters, scan_flops)
            if not ends:
                where = design.instances[chain.flops[-1]][1] if chain.flops else port
                chain.problems.append(f"broken after {where}")
                break
            if len(ends) > 1:
                names = [e[1] if e[0] == "port" else design.instances[e[1]][1] for e in ends[:3]]
                where = design.instances[chain.flops[-1]][1] if chain.flops else port
                chain.problems.append(f"{where} fans out to {len(ends)} scan inputs ({', '.join(names)})")
                break
            kind, target, parity = ends[0]
            chain.parity ^= parity
            if kind == "port":
                chain.end = target
                if target != f"scan_out[{k}]":
                    chain.problems.append(f"ends at {target}")
                break
            if target in owner:
                other = owner[target]
                name = design.instances[target][1]
                chain.problems.append(f"reaches {name} again" if other == k else f"joins chain {other} at {name}")
                break
            owner[target] = k
            chain.flops.append(target)
            cell, name, pins = design.instances[target]
            output, inversion = scan_flops[cell]
            chain.parity ^= inversion
            clock_pin = sorted(design.cells[cell].flop["clock"].names())[0]
            if clock_pin in pins:
                clock = design.find(pins[clock_pin])
                if clock not in cache:
                    cache[clock] = clock_root(design, clock, repeaters)
                chain.domains.add(cache[clock])
            if output not in pins:
                chain.problems.append(f"{name} has no {output} connection")
                break
            net = design.find(pins[output])
        if len(chain.domains) > 1:
            chain.problems.append(f"{len(chain.domains)} clocks ({', '.join(sorted(chain.domains))})")
        if len(chain.flops) > LONGEST_CHAIN:
            chain.problems.append(f"longer than {LONGEST_CHAIN} flops")
    outside = [name for index, (cell, name, pins) in enumerate(design.instances)
               if cell in scan_flops and index not in owner]
    return chains, outside, sum(1 for cell, _, _ in design.instances if cell in scan_flops)


# Models for cells without Liberty functions

def macro_ports(name, folders):
    for folder in folders:
        for suffix in (".v", ".sv"):
            path = os.path.join(folder, name + suffix)
            if not os.path.exists(path):
                continue
            with open(path) as handle:
                text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
            match = re.search(rf"\bmodule\s+{name}\b(.*?)\bendmodule\b", text, flags=re.S)
            if not match:
                continue
            ports = []
            pattern = (r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*"
                       r"((?!input\b|output\b|inout\b)[A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
            for direction, span, names in re.findall(pattern, match.group(1)):
                for port in re.split(r"\s*,\s*", names.strip()):
                    ports.append((direction, span.replace(" ", ""), port))
            if ports:
                return ports, path
    return None, None


def write_stubs(path, names, modules, folders):
    stubs = {}
    lines = ["// Empty models of macros and physical cells, written by scripts/scan_shift.py. No chain passes through them.", ""]
    for name in names:
        ports, source = macro_ports(name, folders)
        if ports is None:
            used = [connections for module in modules.values() for cell, _, connections in module.instances if cell == name]
            if any(used):
                raise NetlistError(f"no Liberty cell or model for {name}")
            lines.append(f"module {name} ();\nendmodule\n")
            stubs[name] = {}
            continue
        lines.append(f"// Ports of {os.path.relpath(source, ROOT) if source.startswith(ROOT) else source}")
        lines.append(f"module {name} ({', '.join(p for _, _, p in ports)});")
        for direction, span, port in ports:
            lines.append(f"  {direction} {span + ' ' if span else ''}{port};")
        lines.append("endmodule\n")
        stubs[name] = {port: direction for direction, _, port in ports}
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return stubs


# Stimulus

def pattern(index):
    """Marker, chain number in Manchester code, then 0011 repeated."""
    # The chain number makes a crossed pair of chains fail even where the lengths agree
    bits = list(MARKER)
    for k in range(6):
        bit = (index >> k) & 1
        bits += [bit, 1 - bit]
    return bits + [0, 0, 1, 1] * 4


def write_testbench(path, top, clock, holds, count, cycles, stimulus_path):
    lines = ["// Scan shift testbench, written by scripts/scan_shift.py", "",
             "// The clock starts at X and falls only once every cell waits for it, so that",
             "// each flop model sees a known level before the first rising edge.",
             "", "module scan_shift_tb;"]
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        span = top.ranges.get(port)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        width = abs(span[0] - span[1]) + 1 if span else 1
        if port == clock:
            lines.append(f"  reg {declared}{port};")
        elif direction == "input":
            value = holds.get(port, 0)
            lines.append(f"  reg {declared}{port} = {{{width}{{1'b{value}}}}};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    lines += [
        f"  reg [{count - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer t;",
        "",
        f"  {top.name} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        f"    $readmemb(\"{stimulus_path}\", stimulus);",
        "    #5;",
        f"    {clock} = 1'b0;",
        "    #5;",
        f"    for (t = 0; t < {cycles}; t = t + 1) begin",
        f"      scan_in[{count - 1}:0] = stimulus[t];",
        "      #4;",
        f"      $display(\"SAMPLE %0d %b\", t, scan_out[{count - 1}:0]);",
        "      #1;",
        f"      {clock} = 1'b1;",
        "      #3;",
        f"      {clock} = 1'b0;",
        "      #2;",
        "    end",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", help="final netlist of the level")
    parser.add_argument("--partition", help="final netlist of etdfe_chain, for the top")
    parser.add_argument("--chains", type=int, help="expected chain count")
    parser.add_argument("--out", help="work folder")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each simulator step")
    options = parser.parse_args()

    level = LEVELS[options.level]
    netlist = options.netlist or os.path.join(ROOT, "build", "flow", options.level, "final.v")
    paths = [netlist]
    if options.level == "top":
        paths.append(options.partition or os.path.join(ROOT, "build", "flow", "chain", "final.v"))
    count = options.chains or level["chains"]
    out = options.out or os.path.join(ROOT, "build", "scanshift", options.level)
    os.makedirs(out, exist_ok=True)
    started = time.time()

    def give_up(message):
        print(f"scan shift {options.level}: {message}")
        print(f"SCAN SHIFT FAIL {options.level}")
        sys.exit(2)

    # Netlists and cell models
    for path in paths:
        if not os.path.isfile(path):
            give_up(f"no netlist {path}")
    try:
        modules = read_netlists(paths)
        if level["module"] not in modules:
            give_up(f"no module {level['module']} in {' '.join(paths)}")
        used = sorted({cell for module in modules.values() for cell, _, _ in module.instances} - set(modules))
        library = liberty_models.Library()
        cells = library.find(used)
        models_path = os.path.join(out, "cells.v")
        with open(models_path, "w") as handle:
            handle.write(liberty_models.HEADER + "\n\n")
            for name in sorted(cells):
                handle.write(cells[name].verilog() + "\n")
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        folders = [os.path.join(ROOT, "tb", "models"), os.path.join(flow_home, "platforms", "asap7", "verilog")]
        others = [name for name in used if name not in cells]
        stubs_path = os.path.join(out, "stubs.v")
        stubs = write_stubs(stubs_path, others, modules, folders)
        design = Design(modules, level["module"], cells, stubs)
    except (NetlistError, liberty_models.LibertyError) as error:
        give_up(str(error))
    print(f"scan shift {options.level}: {len(design.instances)} cells, {len(cells)} Liberty models "
          f"(scripts/liberty_models.py), stubs for {' '.join(others) or 'none'}")

    # Chains in the netlist
    chains, outside, scan_total = trace(design, count)
    extra = [bit for bit in design.ports if re.match(r"scan_in\[(\d+)\]$", bit) and int(bit[8:-1]) >= count]
    print(f"scan shift {options.level}: {scan_total} scan flops, {sum(len(c.flops) for c in chains)} on "
          f"{count} chains ({time.time() - started:.0f} s)")

    # Simulation
    lengths = [len(c.flops) for c in chains]
    cycles = max(lengths + [0]) + len(pattern(0)) + 8
    stimulus_path = os.path.join(out, "stimulus.txt")
    with open(stimulus_path, "w") as handle:
        for t in range(cycles):
            bits = [pattern(k)[t] if t < len(pattern(k)) else 0 for k in range(count)]
            handle.write("".join(str(b) for b in reversed(bits)) + "\n")
    # Shift mode, resets released, other inputs low
    holds = {"scan_en": 1, "test_mode": 1}
    for port in design.top.ports:
        if design.top.directions.get(port) == "input" and re.search(r"(_n|resetn)$", port):
            holds[port] = 1
    testbench = os.path.join(out, "scan_shift_tb.v")
    write_testbench(testbench, design.top, options.clock, holds, count, cycles, stimulus_path)
    image = os.path.join(out, "scan_shift.vvp")
    compile_log = os.path.join(out, "compile.log")
    simulate_log = os.path.join(out, "simulate.log")
    try:
        status = run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", testbench, models_path, stubs_path]
                     + paths, compile_log, options.timeout)
        if status != 0:
            give_up(f"compile failed (log {compile_log})")
        compiled = time.time()
        status = run(["vvp", "-n", image], simulate_log, options.timeout)
    except subprocess.TimeoutExpired:
        give_up(f"simulator ran over {options.timeout} s")
    samples = {}
    done = False
    with open(simulate_log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "SAMPLE":
                samples[int(fields[1])] = fields[2][::-1]
            elif fields[:1] == ["DONE"]:
                done = True
    if status != 0 or not done or len(samples) != cycles:
        give_up(f"simulation did not finish (log {simulate_log})")
    print(f"scan shift {options.level}: {cycles} shift cycles, compile {compiled - started:.0f} s, "
          f"simulation {time.time() - compiled:.0f} s")

    # Comparison. Every flop starts at X, so the first known value at a scan_out
    # gives the length that the simulator sees.
    failed = 0
    print(f"{'chain':>5}  {'flops':>5}  {'parity':>6}  {'arrival':>7}  {'clock':<12}  result")
    for chain in chains:
        k = chain.index
        stream = [samples[t][k] if k < len(samples[t]) else "?" for t in range(cycles)]
        known = [t for t, v in enumerate(stream) if v in "01"]
        chain.measured = known[0] if known else None
        problems = list(chain.problems)
        if not problems:
            length = len(chain.flops)
            expected = pattern(k)
            mismatches = 0
            unknown = 0
            for offset, bit in enumerate(expected):
                seen = stream[length + offset]
                if seen not in "01":
                    unknown += 1
                elif int(seen) != bit ^ chain.parity:
                    mismatches += 1
            if unknown:
                problems.append(f"{unknown} of {len(expected)} samples X or Z")
            if mismatches:
                problems.append(f"{mismatches} of {len(expected)} samples wrong")
            if chain.measured is None:
                problems.append("no known value at scan_out")
            elif chain.measured != length:
                problems.append(f"data arrives after {chain.measured} cycles, not {length}")
        result = "pass" if not problems else "FAIL " + "; ".join(problems)
        failed += bool(problems)
        arrival = "-" if chain.measured is None else str(chain.measured)
        clock = ",".join(sorted(chain.domains)) or "-"
        print(f"{k:>5}  {len(chain.flops):>5}  {'odd' if chain.parity else 'even':>6}  {arrival:>7}  {clock:<12}  {result}")

    verdict = failed == 0
    if outside:
        verdict = False
        print(f"scan shift {options.level}: {len(outside)} scan flops on no chain, first {' '.join(outside[:5])}")
    if extra:
        verdict = False
        print(f"scan shift {options.level}: scan ports beyond the {count} chains: {' '.join(extra)}")
    print(f"scan shift {options.level}: {count - failed} of {count} chains pass, {time.time() - started:.0f} s")
    print(f"SCAN SHIFT {'PASS' if verdict else 'FAIL'} {options.level}")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
