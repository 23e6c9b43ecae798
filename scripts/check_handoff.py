#!/usr/bin/env python3
"""Completeness check of the hand-off folder of etdfe_top."""

import argparse
import os
import re
import sys

TOP = 'etdfe_top'
PARTITION = 'etdfe_chain'
PARTITION_INSTANCES = {'u_chain0', 'u_chain1'}
MODES = ('func', 'shift')
CORNERS = ('slow', 'typical', 'fast')

NETLISTS = {f'{TOP}.v': TOP, f'{PARTITION}.v': PARTITION}
SPEFS = {f'{TOP}.spef': TOP, f'{PARTITION}.spef': PARTITION}
LIBERTY = [f'{TOP}_{mode}_{corner}.lib' for mode in MODES for corner in CORNERS]
OTHERS = [f'{TOP}.gds', f'{TOP}.lef'] + [f'{TOP}_{mode}.sdc' for mode in MODES] + ['bus_plan.rst', 'integration.rst']

# Inputs that need setup and hold arcs, as name and width
AXI_INPUTS = [('s_axi_awaddr', 16), ('s_axi_awvalid', 1), ('s_axi_wdata', 32), ('s_axi_wstrb', 4),
              ('s_axi_wvalid', 1), ('s_axi_bready', 1), ('s_axi_araddr', 16), ('s_axi_arvalid', 1),
              ('s_axi_rready', 1)]
CHANNEL_INPUTS = [(f'ch{channel}_{name}', width) for channel in (0, 1)
                  for name, width in (('in_i', 12), ('in_q', 12), ('in_valid', 1), ('in_slot', 1),
                                      ('obs_i', 12), ('obs_q', 12), ('obs_valid', 1))]
SCAN_INPUTS = [('scan_in', 32)]
AXI_OUTPUTS = [('s_axi_aclk', 1), ('s_axi_awready', 1), ('s_axi_wready', 1), ('s_axi_bvalid', 1),
               ('s_axi_bresp', 2), ('s_axi_arready', 1), ('s_axi_rvalid', 1), ('s_axi_rdata', 32),
               ('s_axi_rresp', 2)]

# The register file decodes word addresses and never reads address bits 1:0,
# so these ports have no arc in any mode
UNREAD = {'s_axi_awaddr[0]', 's_axi_awaddr[1]', 's_axi_araddr[0]', 's_axi_araddr[1]'}

SETUP = {'setup_rising', 'setup_falling'}
HOLD = {'hold_rising', 'hold_falling'}

VERILOG_DECLARATIONS = {'input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1', 'assign',
                        'parameter', 'localparam', 'defparam', 'wand', 'wor', 'integer'}


class CheckError(Exception):
    pass


def bits(ports):
    names = []
    for name, width in ports:
        names += [name] if width == 1 else [f'{name}[{index}]' for index in range(width)]
    return [name for name in names if name not in UNREAD]


# Verilog

def verilog_statements(path):
    """(line, tokens) of each statement, with module headers and endmodule as statements of their own."""
    with open(path, errors='replace') as source:
        text = source.read()
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    token = re.compile(r'\\\S+|[A-Za-z_][\w$]*|\d[\w\']*|\'[\w]+|"[^"\n]*"|\S')
    statement, start, line = [], None, 1
    for match in re.finditer(r'\n|' + token.pattern, text):
        word = match.group(0)
        if word == '\n':
            line += 1
            continue
        if word.startswith('`'):
            raise CheckError(f'{os.path.basename(path)} line {line}: compiler directive {word}')
        if start is None:
            start = line
        if word == 'endmodule' and not statement:
            yield line, [word]
            start = None
            continue
        statement.append(word)
        if word == ';':
            yield start, statement
            statement, start = [], None
    if statement:
        raise CheckError(f'{os.path.basename(path)} line {start}: statement without its semicolon')


def read_netlist(path):
    """{module: [(type, instance)]} of one netlist file."""
    name = os.path.basename(path)
    modules, current = {}, None
    for line, words in verilog_statements(path):
        where = f'{name} line {line}'
        if words[0] == 'module':
            if current is not None:
                raise CheckError(f'{where}: module inside module {current}')
            if len(words) < 3:
                raise CheckError(f'{where}: unparsed module header')
            current = words[1].lstrip('\\')
            if current in modules:
                raise CheckError(f'{where}: module {current} is defined twice')
            modules[current] = []
        elif words[0] == 'endmodule':
            if current is None:
                raise CheckError(f'{where}: endmodule without module')
            current = None
        elif current is None:
            raise CheckError(f'{where}: statement outside a module')
        elif words[0] in VERILOG_DECLARATIONS:
            continue
        else:
            # A cell or module instance: TYPE [#(...)] NAME (...);
            position = 1
            if words[position] == '#':
                depth, position = 0, position + 1
                while position < len(words):
                    depth += {'(': 1, ')': -1}.get(words[position], 0)
                    position += 1
                    if depth == 0:
                        break
            if position + 1 >= len(words) or words[position + 1] != '(' \
                    or not re.match(r'\\\S+|[A-Za-z_]', words[position]):
                raise CheckError(f'{where}: unparsed statement starting with {" ".join(words[:4])}')
            modules[current].append((words[0].lstrip('\\'), words[position].lstrip('\\')))
    if current is not None:
        raise CheckError(f'{name}: module {current} has no endmodule')
    if not modules:
        raise CheckError(f'{name}: no module')
    return modules


def kit_names(paths):
    names = set()
    for path in paths:
        with open(path, errors='replace') as source:
            names.update(re.findall(r'^\s*MACRO\s+(\S+)', source.read(), flags=re.M))
    if not names:
        raise CheckError('no cell or macro in the LEF files given')
    return names


def check_netlists(folder, kit, problems):
    defined = {}
    for name, design in NETLISTS.items():
        try:
            modules = read_netlist(os.path.join(folder, name))
        except (CheckError, OSError) as error:
            problems.append(str(error))
            continue
        if design not in modules:
            problems.append(f'{name}: no module {design}')
        for module, instances in modules.items():
            if module in defined:
                problems.append(f'{name}: module {module} is defined in {defined[module][0]} too')
                continue
            defined[module] = (name, instances)

    # The partition must come as a netlist, never as a macro of an abstract
    known = (kit - set(NETLISTS.values())) | set(defined)
    for module, (name, instances) in sorted(defined.items()):
        for cell in sorted({cell for cell, _ in instances} - known):
            problems.append(f'{name}: module {cell} is defined nowhere (instantiated in {module})')
    if TOP in defined:
        partitions = {instance for cell, instance in defined[TOP][1] if cell == PARTITION}
        if partitions != PARTITION_INSTANCES:
            problems.append(f'{TOP}.v: {PARTITION} is placed as {sorted(partitions)}, '
                            f'not as {sorted(PARTITION_INSTANCES)}')
    return len(defined)


# Liberty

def liberty_tokens(path):
    with open(path, errors='replace') as source:
        text = source.read()
    text = re.sub(r'/\*.*?\*/', lambda match: ' ' + '\n' * match.group(0).count('\n'), text, flags=re.S)
    text = text.replace('\\\n', ' ')
    line = 1
    for match in re.finditer(r'\n|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        word = match.group(0)
        yield line, word
        line += word.count('\n')


def read_liberty(path):
    """Nested groups as (kind, args, attributes, children)."""
    name = os.path.basename(path)
    tokens = list(liberty_tokens(path))
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][0] if tokens else 0
        raise CheckError(f'{name} line {line}: {message}')

    # Line ends count only where they close a simple attribute, whose
    # semicolon OpenSTA leaves out after a cell's area
    def take(line_end=False):
        nonlocal position
        while True:
            if position >= len(tokens):
                fail('unexpected end of file')
            position += 1
            word = tokens[position - 1][1]
            if word != '\n' or line_end:
                return word

    def group_body():
        attributes, children = {}, []
        while True:
            word = take()
            if word == '}':
                return attributes, children
            if not re.match(r'[A-Za-z_]', word):
                fail(f'unexpected {word!r}')
            mark = take()
            if mark == ':':
                value = []
                while True:
                    item = take(line_end=True)
                    if item in (';', '\n'):
                        if item == '\n' and not value:
                            continue
                        break
                    if item in ('{', '}', ':', '(', ')', ','):
                        fail(f'unexpected {item!r} in attribute {word}')
                    value.append(item.strip('"'))
                attributes[word] = ' '.join(value)
            elif mark == '(':
                args = []
                while True:
                    item = take()
                    if item == ')':
                        break
                    if item in ('{', '}', ';', ':', '(', '\n'):
                        fail(f'unclosed arguments of {word}')
                    if item != ',':
                        args.append(item.strip('"'))
                after = take(line_end=True)
                while after == '\n' and position < len(tokens) and tokens[position][1] in ('\n', '{'):
                    after = take(line_end=True)
                if after == '{':
                    children.append((word, args) + group_body())
                elif after not in (';', '\n'):
                    fail(f'{word}(...) followed by {after!r}')
            else:
                fail(f'{word} followed by {mark!r}')

    if take() != 'library' or take() != '(':
        fail('no library group')
    while take() != ')':
        pass
    if take() != '{':
        fail('no library group')
    attributes, children = group_body()
    if any(word != '\n' for _, word in tokens[position:]):
        fail('text after the library group')
    return attributes, children


def bus_range(children, type_name):
    for kind, args, attributes, _ in children:
        if kind == 'type' and args and args[0] == type_name:
            try:
                low, high = sorted((int(attributes['bit_from']), int(attributes['bit_to'])))
            except (KeyError, ValueError):
                return None
            return range(low, high + 1)
    return None


def pin_names(bus, name):
    match = re.match(r'^(.*)\[(\d+)(?::(\d+))?\]$', name)
    if not match:
        return [name] if bus is None else [f'{bus}[{name}]'] if name.isdigit() else [name]
    base, first, last = match.group(1), int(match.group(2)), match.group(3)
    last = first if last is None else int(last)
    return [f'{base}[{index}]' for index in range(min(first, last), max(first, last) + 1)]


def timing_groups(children):
    """(timing type, related pins) of each timing group."""
    return [(attributes.get('timing_type', 'combinational'), attributes.get('related_pin', '').split())
            for kind, _, attributes, _ in children if kind == 'timing']


class Pin:
    def __init__(self):
        self.direction = None
        self.arcs = []

    def add(self, attributes, children):
        self.direction = attributes.get('direction', self.direction)
        self.arcs += timing_groups(children)

    def types(self):
        return {kind for kind, _ in self.arcs}


def liberty_pins(path):
    """{pin: Pin} of the top's cell."""
    name = os.path.basename(path)
    _, library = read_liberty(path)
    cells = [group for group in library if group[0] == 'cell']
    if [group[1] for group in cells] != [[TOP]]:
        raise CheckError(f'{name}: cells {[group[1] for group in cells]}, expected exactly [{TOP!r}]')
    cell_children = cells[0][3]
    types = library + cell_children
    pins = {}
    for kind, args, attributes, children in cell_children:
        if kind == 'pin':
            for pin in args:
                for bit in pin_names(None, pin):
                    pins.setdefault(bit, Pin()).add(attributes, children)
        elif kind == 'bus':
            if len(args) != 1:
                raise CheckError(f'{name}: bus group with arguments {args}')
            span = bus_range(types, attributes.get('bus_type', ''))
            if span is None:
                raise CheckError(f'{name}: bus {args[0]} has no bus type with bit_from and bit_to')
            for index in span:
                pins.setdefault(f'{args[0]}[{index}]', Pin()).add(attributes, children)
            for kind_inner, args_inner, attributes_inner, children_inner in children:
                if kind_inner != 'pin':
                    continue
                for pin in args_inner:
                    for bit in pin_names(args[0], pin):
                        if bit not in pins:
                            raise CheckError(f'{name}: pin {bit} lies outside bus {args[0]}')
                        pins[bit].add(attributes_inner, children_inner)
    return pins


def check_liberty(folder, problems):
    expected = {'func': bits(AXI_INPUTS + CHANNEL_INPUTS),
                'shift': bits(AXI_INPUTS + CHANNEL_INPUTS + SCAN_INPUTS)}
    checked = 0
    for name in LIBERTY:
        mode = name[len(TOP) + 1:].split('_')[0]
        try:
            pins = liberty_pins(os.path.join(folder, name))
        except (CheckError, OSError) as error:
            problems.append(str(error))
            continue
        for pin in expected[mode]:
            if pin not in pins:
                problems.append(f'{name}: no pin {pin}')
                continue
            for label, kinds in (('setup', SETUP), ('hold', HOLD)):
                if not pins[pin].types() & kinds:
                    problems.append(f'{name}: {pin} has no {label} arc')
            checked += 1

        # Every output that the AXI master times, the clock included, needs
        # an arc, and every arc must start at an input
        for pin in bits(AXI_OUTPUTS):
            if pin not in pins:
                problems.append(f'{name}: no pin {pin}')
            elif not pins[pin].arcs:
                problems.append(f'{name}: {pin} has no arc')
        for pin, data in sorted(pins.items()):
            for kind, related in data.arcs:
                for other in related:
                    if other not in pins or pins[other].direction != 'input':
                        problems.append(f'{name}: {kind} arc of {pin} is related to {other}, which is no input')
    return checked


# SPEF

def check_spef(folder, problems):
    for name, design in SPEFS.items():
        try:
            with open(os.path.join(folder, name), errors='replace') as source:
                header = [source.readline() for _ in range(40)]
        except OSError as error:
            problems.append(str(error))
            continue
        if not header[0].startswith('*SPEF'):
            problems.append(f'{name}: no *SPEF header line')
        named = [re.match(r'\*DESIGN\s+"?([^"\s]*)"?', line) for line in header]
        named = [match.group(1) for match in named if match]
        if named != [design]:
            problems.append(f'{name}: *DESIGN names {named or "nothing"}, not {design}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('folder', help='hand-off folder')
    parser.add_argument('--lef', nargs='+', required=True, help="the kit's LEF files (cells and macros)")
    options = parser.parse_args()

    problems = []
    for name in list(NETLISTS) + list(SPEFS) + LIBERTY + OTHERS:
        path = os.path.join(options.folder, name)
        if not os.path.isfile(path):
            problems.append(f'{name}: missing')
        elif os.path.getsize(path) == 0:
            problems.append(f'{name}: empty')
    try:
        kit = kit_names(options.lef)
    except (CheckError, OSError) as error:
        problems.append(str(error))
        kit = set()

    modules = check_netlists(options.folder, kit, problems)
    pins = check_liberty(options.folder, problems)
    check_spef(options.folder, problems)

    for problem in problems:
        print(problem)
    if problems:
        print(f'handoff check: FAIL, {len(problems)} problem{"s" if len(problems) > 1 else ""}')
        return 1
    print(f'handoff check: pass, {modules} modules defined, {len(kit)} kit cells and macros, '
          f'{pins} input pins with setup and hold in {len(LIBERTY)} Liberty files')
    return 0


if __name__ == '__main__':
    sys.exit(main())
