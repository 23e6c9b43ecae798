"""Measure the buses of each level and hold them to flow/bus_plan.toml."""

import argparse
import collections
import heapq
import json
import math
import os
import re
import sys
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPEATER = re.compile(r'^(BUF|INV|HB|CKINV|CKBUF)')
# A pin with no wire point on it and none nearer than this (um) is taken as not joined
PIN_REACH = 2.0
BUS_KEYS = {'level', 'name', 'from', 'to', 'through', 'source', 'sink', 'width', 'stations',
            'length', 'repeaters', 'layers'}
RULE_KEYS = {'threshold', 'length_tolerance', 'length_floor', 'repeater_tolerance', 'layer_share'}
failures = []


def check(condition, message):
    print(('ok    ' if condition else 'FAIL  ') + message)
    if not condition:
        failures.append(message)


def fail(message):
    check(False, message)


# Plan

def load_plan(path):
    with open(path, 'rb') as source:
        plan = tomllib.load(source)
    if 'base' in plan:
        base_path = os.path.normpath(os.path.join(os.path.dirname(path), plan['base']))
        base = load_plan(base_path)
        for change in plan.get('change', []):
            target = [bus for bus in base['bus'] if f"{bus['level']}.{bus['name']}" == change.get('bus')]
            if len(target) != 1:
                raise ValueError(f"{path}: change names no single bus: {change.get('bus')}")
            target[0].update({key: value for key, value in change.items() if key != 'bus'})
        return base
    return plan


def validate_plan(plan):
    rules = plan.get('rules', {})
    missing = RULE_KEYS - set(rules)
    if missing:
        fail(f'plan: rules without {" ".join(sorted(missing))}')
    unknown = set(rules) - RULE_KEYS
    if unknown:
        fail(f'plan: unknown rules {" ".join(sorted(unknown))}')
    levels = plan.get('levels', {})
    if not levels:
        fail('plan: no [levels]')
    for level, settings in levels.items():
        if not isinstance(settings, dict) or not isinstance(settings.get('database'), str):
            fail(f'plan: level {level} has no database')
    names = set()
    for index, bus in enumerate(plan.get('bus', [])):
        label = f"{bus.get('level')}.{bus.get('name', index)}"
        unknown = set(bus) - BUS_KEYS
        missing = BUS_KEYS - {'through', 'layers'} - set(bus)
        if unknown or missing:
            fail(f'plan: bus {label}: ' + ' '.join(
                [f'unknown {key}' for key in sorted(unknown)] + [f'no {key}' for key in sorted(missing)]))
            continue
        if bus['level'] not in levels:
            fail(f'plan: bus {label}: level {bus["level"]} not in [levels]')
        if label in names:
            fail(f'plan: bus {label} given twice')
        names.add(label)
        for key in ('width', 'stations', 'repeaters'):
            if not isinstance(bus[key], int) or bus[key] < 0:
                fail(f'plan: bus {label}: {key} {bus[key]!r} is not a count')
        if not isinstance(bus['length'], (int, float)) or bus['length'] <= 0:
            fail(f'plan: bus {label}: length {bus["length"]!r} is not a length')
        for key in ('from', 'to', 'through', 'layers'):
            value = bus.get(key, [])
            if not isinstance(value, list) or not all(isinstance(item, str) for item in value) \
                    or (key in ('from', 'to') and not value):
                fail(f'plan: bus {label}: {key} is not a list of names')
                continue
            if key == 'layers':
                continue
            for pattern in value:
                try:
                    re.compile(pattern)
                except re.error as error:
                    fail(f'plan: bus {label}: {key} pattern {pattern!r}: {error}')
    if not plan.get('bus'):
        fail('plan: no [[bus]]')


# Netlist

def clean(name):
    return name.replace('\\', '')


def register_name(inst):
    return re.sub(r'\$_[A-Za-z0-9_]*$', '', clean(inst.getName()))


def bus_key(name):
    return re.sub(r'\[\d+\]', '[]', name)


def kind_of(inst):
    master = inst.getMaster()
    if master.getType() == 'BLOCK':
        return 'macro'
    if master.getType() == 'CORE_ANTENNACELL' or master.getName().startswith('ANTENNA'):
        return 'diode'
    if master.isSequential():
        return 'register'
    name = master.getName()
    if REPEATER.match(name):
        return 'repeater'
    if name.startswith('TIE'):
        return 'tie'
    return 'logic'


def signal(net):
    return net is not None and net.getSigType() not in ('POWER', 'GROUND', 'CLOCK')


def position(term):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    found, x, y = term.getAvgXY()
    if not found:
        box = term.getInst().getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return (x, y)


def terminal(term):
    return ('port' if isinstance(term, odb.dbBTerm) else 'pin', term.getId())


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Level:
    """One level's netlist as hops: source pin to sink pin through repeaters only"""

    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise ValueError(f'{path}: no block')
        self.block = chip.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.graphs = {}
        self.guides = {}
        self.mode = self.routing_mode()
        self.hops = collections.defaultdict(list)
        self.sources = {}
        self.source_kind = {}
        self.build()

    def routing_mode(self):
        wired = guided = total = 0
        for net in self.block.getNets():
            if not signal(net) or net.getITermCount() + net.getBTermCount() < 2:
                continue
            total += 1
            if net.getWire() is not None:
                wired += 1
            elif len(net.getGuides()) > 0:
                guided += 1
        self.wired_nets, self.guided_nets, self.signal_nets = wired, guided, total
        if wired:
            return 'routed'
        if guided:
            return 'guides'
        return 'placement'

    def build(self):
        for inst in self.block.getInsts():
            kind = kind_of(inst)
            if kind in ('repeater', 'tie', 'diode'):
                continue
            for iterm in inst.getITerms():
                if iterm.getIoType() != 'OUTPUT' or not signal(iterm.getNet()):
                    continue
                if kind == 'register':
                    name = register_name(inst)
                else:
                    name = clean(f'{inst.getName()}/{iterm.getMTerm().getName()}')
                self.sources.setdefault(name, []).append(iterm)
                self.source_kind[name] = kind
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == 'INPUT' and signal(bterm.getNet()):
                self.sources.setdefault(clean(bterm.getName()), []).append(bterm)
                self.source_kind[clean(bterm.getName())] = 'port'
        for name, terms in self.sources.items():
            for term in terms:
                self.hops[name].extend(self.trace(name, term))

    def trace(self, source, term):
        start = position(term)
        found = []
        stack = [(term.getNet(), (), (), term)]
        while stack:
            net, repeaters, legs, entry = stack.pop()
            for iterm in net.getITerms():
                if iterm.getIoType() != 'INPUT' or iterm.isClocked():
                    continue
                mterm = iterm.getMTerm()
                if mterm.getSigType() == 'CLOCK' or mterm.getName() in ('SE', 'SI'):
                    continue
                inst = iterm.getInst()
                kind = kind_of(inst)
                if kind == 'diode':
                    continue
                leg = (net, entry, iterm)
                if kind == 'repeater':
                    if len(repeaters) > 64:
                        raise ValueError(f'{self.name}: repeater loop from {source}')
                    for output in inst.getITerms():
                        if output.getIoType() == 'OUTPUT' and signal(output.getNet()):
                            stack.append((output.getNet(), repeaters + (inst.getName(),), legs + (leg,), output))
                    continue
                if kind == 'register':
                    name = register_name(inst)
                else:
                    name = clean(f'{inst.getName()}/{mterm.getName()}')
                found.append(Hop(source, name, kind, repeaters, legs + (leg,), distance(start, position(iterm)) / self.dbu))
            for bterm in net.getBTerms():
                if bterm.getIoType() == 'OUTPUT':
                    leg = (net, entry, bterm)
                    found.append(Hop(source, clean(bterm.getName()), 'port', repeaters, legs + (leg,),
                                     distance(start, position(bterm)) / self.dbu))
        return found

    def graph_of(self, net):
        """Routed wire as a graph of points, each edge with its length and layer"""
        if net.getId() in self.graphs:
            return self.graphs[net.getId()]
        graph = collections.defaultdict(list)
        segments = []
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                last = (path.point.x(), path.point.y())
                graph[last]
                while paths.getNextShape(shape):
                    point = (shape.point.x(), shape.point.y())
                    graph[point]
                    if shape.shape.isSegment() and point != last:
                        segments.append((last, point, shape.shape.getTechLayer().getName()))
                    last = point

        # The router joins a branch anywhere along a segment, so each segment is cut at every point on it
        by_x = collections.defaultdict(list)
        by_y = collections.defaultdict(list)
        for point in list(graph):
            by_x[point[0]].append(point)
            by_y[point[1]].append(point)
        for a, b, layer in segments:
            if a[1] == b[1]:
                low, high = sorted((a[0], b[0]))
                stops = sorted(point for point in by_y[a[1]] if low <= point[0] <= high)
            else:
                low, high = sorted((a[1], b[1]))
                stops = sorted((point for point in by_x[a[0]] if low <= point[1] <= high), key=lambda p: p[1])
            for first, second in zip(stops, stops[1:]):
                graph[first].append((second, distance(first, second), layer))
                graph[second].append((first, distance(first, second), layer))

        # Branches may meet only on a pin's own metal, so each pin joins every point on it
        if graph:
            points = list(graph)
            for term in list(net.getITerms()) + list(net.getBTerms()):
                box = term.getBBox()
                inside = [point for point in points
                          if box.xMin() <= point[0] <= box.xMax() and box.yMin() <= point[1] <= box.yMax()]
                if not inside:
                    here = position(term)
                    nearest = min(points, key=lambda point: distance(point, here))
                    if distance(nearest, here) <= PIN_REACH * self.dbu:
                        inside = [nearest]
                for point in inside:
                    graph[terminal(term)].append((point, 0, ''))
                    graph[point].append((terminal(term), 0, ''))
        self.graphs[net.getId()] = graph
        return graph

    def guide_layers(self, net):
        if net.getId() not in self.guides:
            layers = collections.Counter()
            for guide in net.getGuides():
                box = guide.getBox()
                layers[guide.getLayer().getName()] += max(box.dx(), box.dy())
            self.guides[net.getId()] = layers
        return self.guides[net.getId()]

    def leg_layers(self, leg):
        """Length per layer in um from one pin of a net to another, None where the wire does not join them"""
        net, entry, exit = leg
        if self.mode != 'routed':
            length = distance(position(entry), position(exit)) / self.dbu
            layers = self.guide_layers(net)
            total = sum(layers.values())
            if not total:
                return collections.Counter({'': length})
            return collections.Counter({layer: length * share / total for layer, share in layers.items()})
        graph = self.graph_of(net)
        begin, end = terminal(entry), terminal(exit)
        if begin not in graph or end not in graph:
            return None
        best = {begin: 0}
        previous = {}
        queue = [(0, 0, begin)]
        pushed = 0
        while queue:
            cost, _, point = heapq.heappop(queue)
            if point == end:
                break
            if cost > best[point]:
                continue
            for neighbour, length, layer in graph[point]:
                if neighbour not in best or cost + length < best[neighbour]:
                    best[neighbour] = cost + length
                    previous[neighbour] = (point, length, layer)
                    pushed += 1
                    heapq.heappush(queue, (cost + length, pushed, neighbour))
        if end not in best:
            return None
        layers = collections.Counter()
        point = end
        while point != begin:
            point, length, layer = previous[point]
            if layer:
                layers[layer] += length / self.dbu
        return layers


class Hop:
    __slots__ = ('source', 'sink', 'kind', 'repeaters', 'legs', 'span')

    def __init__(self, source, sink, kind, repeaters, legs, span):
        self.source, self.sink, self.kind = source, sink, kind
        self.repeaters, self.legs, self.span = repeaters, legs, span


# Measurement

def matcher(patterns):
    compiled = [re.compile(pattern) for pattern in patterns]
    return lambda name: any(pattern.fullmatch(name) for pattern in compiled)


def measure(level, bus, rules):
    """Every path from a source bit to a sink, through station registers only"""
    is_source, is_sink = matcher(bus['from']), matcher(bus['to'])
    is_station = matcher(bus.get('through', []))
    bits = {}
    covered = set()
    unrouted = set()
    for source in sorted(name for name in level.sources if is_source(name)):
        paths = []
        stack = [(source, (), ())]
        while stack:
            name, stations, hops = stack.pop()
            for hop in level.hops.get(name, []):
                if hop.sink == source or hop.sink in stations:
                    continue
                if is_sink(hop.sink):
                    paths.append((stations, hops + (hop,)))
                elif hop.kind == 'register' and is_station(hop.sink) and len(stations) < 64:
                    stack.append((hop.sink, stations + (hop.sink,), hops + (hop,)))
        if not paths:
            continue
        figures = []
        for stations, hops in paths:
            layers = collections.Counter()
            for hop in hops:
                covered.add((hop.source, hop.sink))
                for leg in hop.legs:
                    found = level.leg_layers(leg)
                    if found is None:
                        unrouted.add(clean(leg[0].getName()))
                    else:
                        layers.update(found)
            figures.append({'stations': len(stations), 'repeaters': sum(len(hop.repeaters) for hop in hops),
                            'length': sum(layers.values()), 'span': sum(hop.span for hop in hops),
                            'layers': layers,
                            'repeater_names': {name for hop in hops for name in hop.repeaters}})
        bits[source] = figures
    layers = collections.Counter()
    for figures in bits.values():
        for figure in figures:
            layers.update(figure['layers'])
    total = sum(layers.values())
    all_figures = [figure for figures in bits.values() for figure in figures]
    return {
        'width': len(bits),
        'stations': sorted({figure['stations'] for figure in all_figures}),
        'repeaters': max((figure['repeaters'] for figure in all_figures), default=0),
        'repeaters_total': len(set().union(*[figure['repeater_names'] for figure in all_figures])),
        'length': max((figure['length'] for figure in all_figures), default=0.0),
        'span': max((figure['span'] for figure in all_figures), default=0.0),
        'layers': sorted((layer for layer, length in layers.items()
                          if layer and length >= rules['layer_share'] * total), key=layer_order),
        'layer_lengths': {layer: round(length, 1) for layer, length in sorted(layers.items(), key=lambda i: layer_order(i[0]))
                          if layer},
        'sinks': len(all_figures),
        'unrouted': sorted(unrouted),
        'covered': covered,
    }


def layer_order(name):
    match = re.match(r'^\D*(\d+)', name)
    return (int(match.group(1)) if match else 99, name)


def discover(level, rules):
    """Multi-bit buses between registers, ports and macro pins with a bit over the threshold"""
    groups = collections.defaultdict(lambda: {'bits': set(), 'span': 0.0, 'hops': set()})
    for source, hops in level.hops.items():
        if level.source_kind.get(source) == 'logic':
            continue
        for hop in hops:
            if hop.kind == 'logic':
                continue
            group = groups[(bus_key(source), bus_key(hop.sink))]
            group['bits'].add(source)
            group['span'] = max(group['span'], hop.span)
            group['hops'].add((source, hop.sink))
    return {key: group for key, group in groups.items()
            if len(group['bits']) >= 2 and group['span'] > rules['threshold']}


def allowance(bus, rules):
    return (max(rules['length_tolerance'] * bus['length'], rules['length_floor']),
            rules['repeater_tolerance'] * (bus['stations'] + 1))


def compare(level, bus, found, rules):
    """Record every figure of one bus against its plan, and keep the verdicts for the document"""
    label = f"{bus['level']}.{bus['name']}"
    found['verdict'] = verdict = {}
    if found['width'] == 0:
        fail(f'{label}: no bit found from {" ".join(bus["from"])} to {" ".join(bus["to"])}')
        return

    def judge(figure, condition, message):
        verdict[figure] = condition
        check(condition, f'{label}: {message}')

    length_spare, repeater_spare = allowance(bus, rules)
    judge('width', found['width'] == bus['width'], f'width {found["width"]} bits, plan {bus["width"]}')
    judge('stations', found['stations'] == [bus['stations']],
          f'stations {"/".join(map(str, found["stations"]))}, plan {bus["stations"]}')
    judge('length', abs(found['length'] - bus['length']) <= length_spare,
          f'length {found["length"]:.1f} um, plan {bus["length"]:.1f} +- {length_spare:.1f}')
    judge('repeaters', abs(found['repeaters'] - bus['repeaters']) <= repeater_spare,
          f'{found["repeaters"]} repeaters per bit, plan {bus["repeaters"]} +- {repeater_spare}')
    if level.mode == 'placement':
        print(f'note  {label}: layers not measured before global routing')
    elif 'layers' not in bus:
        judge('layers', False, 'plan gives no layers')
    else:
        extra = [layer for layer in found['layers'] if layer not in bus['layers']]
        judge('layers', bool(found['layers']) and not extra,
              f'layers {" ".join(found["layers"]) or "none"}, plan {" ".join(bus["layers"])}')
    if found['unrouted']:
        verdict['length'] = False
        fail(f'{label}: {len(found["unrouted"])} nets whose wire does not join the bus pins '
             f'({" ".join(found["unrouted"][:3])})')
    if found['span'] <= rules['threshold']:
        print(f'note  {label}: longest bit spans {found["span"]:.1f} um, within {rules["threshold"]:.0f} um')


# Document

def rst_table(rows, header):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' for cell in row[1:])
    return '\n'.join(lines)


def write_doc(path, template, plan, results, run):
    rules = plan['rules']
    tables = {}
    for level in plan['levels']:
        rows = []
        for bus in [bus for bus in plan['bus'] if bus['level'] == level]:
            found = results[level][bus['name']]
            verdict = found.get('verdict', {})

            def mark(figure, text):
                return text + (' \\*' if verdict.get(figure) is False else '')

            def differs(figure, planned, measured):
                return f'{planned} ({measured}) \\*' if verdict.get(figure) is False else str(planned)

            length_spare, _ = allowance(bus, rules)
            if found['width']:
                measured = mark('length', f"{found['length']:.0f}")
                repeaters = f"{bus['repeaters']} ({mark('repeaters', str(found['repeaters']))})"
                layers = ' '.join(bus.get('layers', []))
                if found['layers']:
                    layers += f" ({mark('layers', ' '.join(found['layers']))})"
            else:
                measured, repeaters, layers = 'not found \\*', str(bus['repeaters']), ' '.join(bus.get('layers', []))
            rows.append([
                f"``{bus['name']}``", differs('width', bus['width'], found['width']), bus['source'], bus['sink'],
                f"{bus['length']:.0f} ± {length_spare:.0f}", measured,
                differs('stations', bus['stations'], '/'.join(map(str, found['stations']))),
                repeaters, layers,
            ])
        tables[level] = rst_table(rows, ['bus', 'bits', 'from', 'to', 'length, plan (um)',
                                         f'length, {run} (um)', 'stations', 'repeaters per bit',
                                         'layers'])
    with open(template) as source:
        text = source.read()
    for level, table in tables.items():
        text = text.replace(f'@{level.upper()}_TABLE@', table)
    values = {'RUN': run, 'THRESHOLD': f"{rules['threshold']:g}",
              'LENGTH_PERCENT': f"{100 * rules['length_tolerance']:g}",
              'LENGTH_FLOOR': f"{rules['length_floor']:g}",
              'REPEATER_TOLERANCE': f"{rules['repeater_tolerance']:g}",
              'LAYER_PERCENT': f"{100 * rules['layer_share']:g}"}
    for key, value in values.items():
        text = text.replace(f'@{key}@', value)
    left = re.findall(r'@[A-Z_]+@', text)
    if left:
        raise ValueError(f'{template}: no value for {" ".join(sorted(set(left)))}')
    with open(path, 'w') as output:
        output.write(f'.. Written by scripts/bus_plan.py from flow/bus_plan.toml and {os.path.basename(template)},\n'
                     f'   with the figures of the {run} databases. Edit those and run it again.\n\n')
        output.write(text)


def rebaseline(plan_path, output, results, rules):
    """Copy of the plan with lengths, repeaters and layers from this run, for review before it replaces the plan"""
    with open(plan_path) as source:
        blocks = source.read().split('[[bus]]')
    for index, block in enumerate(blocks[1:], 1):
        level = re.search(r'^level = "(\w+)"', block, re.M).group(1)
        name = re.search(r'^name = "(\w+)"', block, re.M).group(1)
        found = results.get(level, {}).get(name)
        if not found or not found['width']:
            continue
        total = sum(found['layer_lengths'].values())
        layers = [layer for layer, length in found['layer_lengths'].items()
                  if total and length >= rules['layer_share'] / 2 * total]
        figures = {'length': f"{5 * math.ceil(found['length'] / 5):.1f}", 'repeaters': str(found['repeaters']),
                   'layers': '[' + ', '.join(f'"{layer}"' for layer in layers) + ']'}
        for key, value in figures.items():
            block = re.sub(rf'^{key} = .*$', f'{key} = {value}', block, flags=re.M)
        blocks[index] = block
    with open(output, 'w') as result:
        result.write('[[bus]]'.join(blocks))


def main():
    parser = argparse.ArgumentParser(prog='bus_plan.py')
    parser.add_argument('--plan', default=os.path.join(ROOT, 'flow', 'bus_plan.toml'))
    parser.add_argument('--db', action='append', default=[], metavar='LEVEL=PATH',
                        help='database of a level, in place of the plan\'s')
    parser.add_argument('--level', action='append', help='check these levels only')
    parser.add_argument('--allow-unrouted', action='store_true',
                        help='measure placed databases from pin positions and guides')
    parser.add_argument('--json', help='write the measured figures here')
    parser.add_argument('--doc', help='write the document here')
    parser.add_argument('--template', default=os.path.join(ROOT, 'flow', 'bus_plan.rst.in'))
    parser.add_argument('--run', default='routed', help='names the databases behind the figures')
    parser.add_argument('--rebaseline', metavar='PATH',
                        help='write a copy of the plan with the figures of this run')
    args = parser.parse_args()

    try:
        plan = load_plan(args.plan)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f'plan: {error}')
        return finish()
    validate_plan(plan)
    if failures:
        return finish()
    rules = plan['rules']

    databases = {level: os.path.join(ROOT, settings['database']) for level, settings in plan['levels'].items()}
    for item in args.db:
        level, _, path = item.partition('=')
        if level not in databases or not path:
            fail(f'--db {item}: not LEVEL=PATH with a level of the plan')
            return finish()
        databases[level] = path
    levels = args.level or list(databases)

    results = {}
    for name in levels:
        if name not in databases:
            fail(f'{name}: no such level in the plan')
            continue
        path = databases[name]
        if not os.path.isfile(path):
            fail(f'{name}: no database {path}')
            continue
        try:
            level = Level(name, path)
        except (ValueError, RuntimeError) as error:
            fail(f'{name}: {error}')
            continue
        source = {'routed': f'routed wires ({level.wired_nets} of {level.signal_nets} signal nets have wire)',
                  'guides': f'pin positions along the repeaters, layers from global-route guides '
                            f'({level.guided_nets} of {level.signal_nets} nets guided), no routed wire',
                  'placement': 'pin positions along the repeaters, no routing'}[level.mode]
        print(f'{name}: {path}')
        print(f'{name}: lengths from {source}')
        if level.mode != 'routed' and not args.allow_unrouted:
            fail(f'{name}: database not routed')
            continue
        if level.mode != 'routed':
            print(f'note  {name}: unrouted database measured, as asked')
        elif level.wired_nets < level.signal_nets:
            print(f'note  {name}: {level.signal_nets - level.wired_nets} signal nets without wire')

        results[name] = {}
        claimed = set()
        for bus in [bus for bus in plan['bus'] if bus['level'] == name]:
            found = measure(level, bus, rules)
            results[name][bus['name']] = found
            claimed |= found['covered']
            compare(level, bus, found, rules)

        buses = discover(level, rules)
        unplanned = {key: group for key, group in buses.items() if not group['hops'] <= claimed}
        check(not unplanned, f'{name}: {len(buses)} buses over {rules["threshold"]:.0f} um found, '
                             f'{len(buses) - len(unplanned)} of them in the plan')
        for (source, sink), group in sorted(unplanned.items()):
            missing = len(group['hops'] - claimed)
            print(f'      not planned: {source} -> {sink}, {len(group["bits"])} bits, '
                  f'{group["span"]:.1f} um, {missing} of {len(group["hops"])} hops unclaimed')

    if args.json:
        with open(args.json, 'w') as output:
            json.dump({level: {bus: {key: value for key, value in found.items() if key not in ('covered', 'verdict')}
                               for bus, found in buses.items()}
                       for level, buses in results.items()}, output, indent=1)
    if args.rebaseline:
        rebaseline(args.plan, args.rebaseline, results, rules)
        print(f'wrote {args.rebaseline}, to be reviewed against {args.plan}')
    if args.doc and set(results) == set(plan['levels']):
        write_doc(args.doc, args.template, plan, results, args.run)
        print(f'wrote {args.doc}')
    elif args.doc:
        print(f'{args.doc} not written: not every level was measured')
    return finish()


def finish():
    print(f'bus plan: {len(failures)} failed' if failures else 'bus plan: every check passed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
