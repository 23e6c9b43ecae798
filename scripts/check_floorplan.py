"""Hold a placed level to its floorplan and scan targets.

Run under OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py chain build/flow/chain/placed.odb
    openroad -python -exit scripts/check_floorplan.py top build/flow/top/placed.odb build/flow/chain/placed.odb
"""

import fnmatch
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIGNAL_LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
UTILIZATION_TOLERANCE = 10.0

# Port groups and the die edge each must sit on
SIDES = {
    'chain': [('in_*', 'south'), ('mem_*', 'south'), ('core_clk', 'south'),
              ('out_*', 'east'), ('env_*', 'east'), ('obs_*', 'east'), ('cfg_*', 'east'),
              ('rst_n', 'east'), ('test_mode', 'east'), ('scan_*', 'east')],
    'top': [('ch*_in_*', 'west'), ('ch*_out_*', 'east'), ('core_clk', 'east'),
            ('core_rst_n', 'east'), ('ch*_env_*', 'north'), ('ch*_obs_*', 'south'),
            ('s_axi_*', 'south'), ('test_mode', 'south'), ('scan_*', 'south')],
}
SCAN_CHAINS = {'chain': 8, 'top': 32}
SCAN_LENGTH = 800
failures = []


def check(condition, message):
    print(('ok    ' if condition else 'FAIL  ') + message)
    if not condition:
        failures.append(message)


def settings(level):
    found = {}
    for name in (f'flow/{level}/config.mk', 'flow/sources.mk'):
        with open(os.path.join(ROOT, name)) as source:
            for line in source:
                match = re.match(r'^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$', line)
                if match:
                    found[match.group(1)] = match.group(2)
    return found


def load(path):
    if not os.path.isfile(path):
        sys.exit(f'check_floorplan: no database {path}')
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_macro(inst):
    return inst.getMaster().getType() == 'BLOCK'


def cell_area(block):
    """Standard-cell area without taps and fill, in um2"""
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_macro(inst) or master.getType() in ('CORE_WELLTAP', 'CORE_SPACER', 'ENDCAP'):
            continue
        if master.getName().startswith(('TAPCELL', 'FILLER', 'DECAP')):
            continue
        area += um(block, master.getWidth()) * um(block, master.getHeight())
    return area


def macro_area(block):
    return sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight())
               for i in block.getInsts() if is_macro(i))


def edge_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {'west': box.xMin() - die.xMin(), 'east': die.xMax() - box.xMax(),
                 'south': box.yMin() - die.yMin(), 'north': die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def check_common(level, block, config):
    die = block.getDieArea()
    wanted = [float(v) for v in config['DIE_AREA'].split()]
    check(abs(um(block, die.xMax()) - wanted[2]) < 0.01 and abs(um(block, die.yMax()) - wanted[3]) < 0.01,
          f'{level}: die {um(block, die.xMax()):.3f} x {um(block, die.yMax()):.3f} as set')

    # Pin sides
    ports = [b for b in block.getBTerms() if b.getSigType() not in ('POWER', 'GROUND')]
    for pattern, side in SIDES[level]:
        regex = re.compile('^' + pattern.replace('*', '.*') + '$')
        group = [b for b in ports if regex.match(b.getName())]
        wrong = [b.getName() for b in group if edge_of(block, b) != side]
        check(group and not wrong, f'{level}: {len(group)} ports {pattern} on the {side} edge'
              + (f' (not: {" ".join(wrong[:4])})' if wrong else ''))

    # Scan ports
    for name in ('scan_in', 'scan_out'):
        bits = [b for b in ports if b.getName().startswith(name + '[')]
        check(len(bits) == SCAN_CHAINS[level], f'{level}: {len(bits)} {name} bits for {SCAN_CHAINS[level]} chains')

    # Signal pins within M1 to M7, and supplies where the level puts them
    pin_layers = {box.getTechLayer().getName() for b in ports for p in b.getBPins() for box in p.getBoxes()}
    check(pin_layers <= set(SIGNAL_LAYERS), f'{level}: signal pins on {" ".join(sorted(pin_layers))}')
    check(config.get('MAX_ROUTING_LAYER') == 'M7', f'{level}: MAX_ROUTING_LAYER {config.get("MAX_ROUTING_LAYER")}')
    # Every supply pin of every cell and macro on a supply net of its kind
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in ('POWER', 'GROUND'):
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    unconnected.append(f'{inst.getName()}/{iterm.getMTerm().getName()}')
    check(not unconnected, f'{level}: {len(unconnected)} supply pins off their supply net'
          + (f' ({" ".join(unconnected[:4])})' if unconnected else ''))

    # Macros inside the core and clear of each other
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    outside = [inst.getName() for inst in macros
               if not (core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
                       and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax())]
    overlapping = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlapping.append(f'{first.getName()}/{second.getName()}')
    check(not outside and not overlapping and all(inst.isFixed() for inst in macros),
          f'{level}: {len(macros)} macros fixed inside the core, none overlapping'
          + (f' (outside: {" ".join(outside[:4])}; overlapping: {" ".join(overlapping[:4])})'
             if outside or overlapping else ''))

    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ('POWER', 'GROUND'):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        supply_layers.add(wire.getTechLayer().getName())
    return supply_layers


def check_chain(block, config):
    supply = check_common('chain', block, config)
    check('M7' in supply and not supply & {'M8', 'M9'}, f'chain: supply straps up to M7 ({" ".join(sorted(supply))})')
    supply_pins = {box.getTechLayer().getName() for b in block.getBTerms()
                   if b.getSigType() in ('POWER', 'GROUND') for p in b.getBPins() for box in p.getBoxes()}
    check(supply_pins == {'M7'}, f'chain: supply pins on {" ".join(sorted(supply_pins))}')

    core = block.getCoreArea()
    x0, y0, x1, y1 = (um(block, v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    utilization = 100 * (cell_area(block) + macro_area(block)) / ((x1 - x0) * (y1 - y0))
    target = float(config['UTILIZATION_TARGET'])
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f'chain: utilization {utilization:.1f}% against {target:.0f}%')

    # SRAM row on the inner edge, in pairs facing a common channel from the east end
    channel = float(config['SRAM_CHANNEL'])
    row = sorted((i for i in block.getInsts() if i.getMaster().getName().startswith('fakeram')),
                 key=lambda i: i.getBBox().xMin())
    check(len(row) == 9, f'chain: {len(row)} SRAMs in the row')
    check(all(abs(um(block, i.getBBox().yMin()) - y0) < 0.1 for i in row), 'chain: SRAM row flush with the inner edge')
    east = [i for i in row if i.getMaster().getName() == 'fakeram_256x64']
    check(len(east) == 1 and east[0] is row[-1] and east[0].getOrient() == 'MY'
          and abs(x1 - um(block, row[-1].getBBox().xMax()) - channel) < 0.1,
          'chain: capture buffer at the east end, pins facing the east channel')
    pairs = row[:-1]
    good = True
    for west, east_macro in zip(pairs[0::2], pairs[1::2]):
        gap = um(block, east_macro.getBBox().xMin() - west.getBBox().xMax())
        good &= west.getOrient() == 'MY' and east_macro.getOrient() == 'R0' and abs(gap - channel) < 0.1
    for left, right in zip(pairs[1::2], pairs[2::2] + [row[-1]]):
        good &= um(block, right.getBBox().xMin() - left.getBBox().xMax()) < 0.1
    check(good, 'chain: table SRAMs in MY/R0 pairs facing a common pin channel, backs abutted')
    length = x1 - um(block, row[0].getBBox().xMin())
    check(100 < length < 125, f'chain: row {length:.1f} um from the east end')
    delay = [i for i in block.getInsts() if i.getMaster().getName() == 'fakeregfile_64x64']
    check(len(delay) == 1 and um(block, delay[0].getBBox().xMax()) < x0 + (x1 - x0) / 3,
          'chain: 1R1W in the west third')

    # Keep-outs, with no standard cell inside a macro's halo and the channels kept
    # from global placement
    halo_x = float(config['MACRO_ROWS_HALO_X'])
    halo_y = float(config['MACRO_ROWS_HALO_Y'])
    check_keepouts('chain', block, halo_x, halo_y)
    soft = [b for b in block.getBlockages() if b.isSoft()]
    check(len(soft) == 4, f'chain: {len(soft)} soft blockages over the pair channels')


def check_keepouts(level, block, halo_x, halo_y):
    margin = 0.01
    boxes = []
    for inst in block.getInsts():
        if is_macro(inst):
            box = inst.getBBox()
            boxes.append((um(block, box.xMin()) - halo_x + margin, um(block, box.yMin()) - halo_y + margin,
                          um(block, box.xMax()) + halo_x - margin, um(block, box.yMax()) + halo_y - margin))
    inside = []
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        bx0, by0, bx1, by1 = (um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if any(bx0 < x1 and bx1 > x0 and by0 < y1 and by1 > y0 for x0, y0, x1, y1 in boxes):
            inside.append(inst.getName())
    check(not inside, f'{level}: no cell inside a macro halo ({halo_x} x {halo_y} um)'
          + (f', found {len(inside)}: {" ".join(inside[:3])}' if inside else ''))


def check_scan(level, block, config):
    """Every chain traced from its input through SI pins to its output"""
    first = int(config['SCAN_FIRST'])
    count = int(config['SCAN_CHAINS'])
    on_chain = set()
    lengths = []
    broken = []
    for chain in range(first, first + count):
        net = block.findBTerm(f'scan_in[{chain}]').getNet()
        length = 0
        while True:
            # Next flop or the output, through any buffers that repair added
            flops, outputs, frontier, seen = [], [], [net], set()
            while frontier:
                current = frontier.pop()
                if current.getName() in seen:
                    continue
                seen.add(current.getName())
                outputs += [b for b in current.getBTerms() if b.getName() == f'scan_out[{chain}]']
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    pin = iterm.getMTerm().getName()
                    if pin == 'SI':
                        flops.append(inst)
                    elif pin == 'A' and inst.getMaster().getName().startswith('BUF'):
                        frontier.append(inst.findITerm('Y').getNet())
            if outputs and not flops:
                break
            if len(flops) == 1 and not outputs:
                flop = flops[0]
                if flop.getName() in on_chain:
                    broken.append(f'{chain} loops at {flop.getName()}')
                    break
                on_chain.add(flop.getName())
                length += 1
                net = flop.findITerm('QN').getNet()
            else:
                broken.append(f'{chain} after {length} flops on {net.getName()}')
                break
        lengths.append(length)
    scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith('SDFH')}
    plain = [i.getName() for i in block.getInsts()
             if re.match(r'DFF|ASYNC', i.getMaster().getName())]
    excluded = config.get('SCAN_EXCLUDE', '').split()
    unlisted = [name for name in plain if not any(fnmatch.fnmatchcase(name, p) for p in excluded)]
    check(not broken, f'{level}: {count} chains traced from scan_in to scan_out'
          + (f' (broken: {"; ".join(broken[:4])})' if broken else ''))
    check(on_chain == scan_flops, f'{level}: {len(on_chain)} of {len(scan_flops)} scan flops on a chain')
    check(lengths and max(lengths) <= SCAN_LENGTH,
          f'{level}: chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, at most {SCAN_LENGTH}')
    check(not unlisted, f'{level}: {len(plain)} flops left out of scan, all listed'
          + (f' (unlisted: {" ".join(unlisted[:4])})' if unlisted else ''))


def check_top(block, chain, config):
    supply = check_common('top', block, config)
    check({'M8', 'M9'} <= supply, f'top: mesh on M8 and M9 ({" ".join(sorted(supply))})')

    core = block.getCoreArea()
    x0, y0, x1, y1 = (um(block, v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    partitions = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == 'etdfe_chain'}
    check(sorted(partitions) == ['u_chain0', 'u_chain1'], f'top: partitions {" ".join(sorted(partitions))}')
    north, south = partitions.get('u_chain0'), partitions.get('u_chain1')
    if north and south:
        check(north.getOrient() == 'R0' and abs(um(block, north.getBBox().yMax()) - y1) < 0.3,
              'top: u_chain0 R0 against the north edge')
        check(south.getOrient() == 'MX' and abs(um(block, south.getBBox().yMin()) - y0) < 0.3,
              'top: u_chain1 MX against the south edge')
        spine = um(block, north.getBBox().yMin() - south.getBBox().yMax())
        column = x1 - um(block, north.getBBox().xMax())
        check(spine > 10 and column > 20, f'top: spine {spine:.1f} um high, east column {column:.1f} um wide')

    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    check(abs(ratio - 2.0) < 0.01, f'top: die aspect {ratio:.3f}')
    sram_area = macro_area(chain)
    cells = cell_area(block) + 2 * cell_area(chain)
    utilization = 100 * (cells + 2 * sram_area) / ((x1 - x0) * (y1 - y0))
    target = float(config['UTILIZATION_TARGET'])
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f'top: utilization {utilization:.1f}% (all cells of both levels and 20 macros) against {target:.0f}%')
    check_keepouts('top', block, float(config['MACRO_ROWS_HALO_X']), float(config['MACRO_ROWS_HALO_Y']))


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ('chain', 'top') or (sys.argv[1] == 'top' and len(sys.argv) < 4):
        sys.exit(__doc__)
    level = sys.argv[1]
    config = settings(level)
    block = load(sys.argv[2])
    if level == 'chain':
        check_chain(block, config)
    else:
        check_top(block, load(sys.argv[3]), config)
    check_scan(level, block, config)
    print(f'{level}: {len(failures)} failed' if failures else f'{level}: floorplan checks passed')
    sys.exit(1 if failures else 0)


main()
