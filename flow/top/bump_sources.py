"""Feed points of the top's supplies, for sign-off's [power] sources.

Run under OpenROAD's Python:
    openroad -python -exit flow/top/bump_sources.py build/flow/top/placed.odb
"""

import sys

import odb

PITCH = 50.0
PAD = 16.0
EDGE = 10.0


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / scale, die.dy() / scale

    straps = {'VDD': [], 'VSS': []}
    for name in straps:
        for swire in block.findNet(name).getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == 'M9':
                    straps[name].append((wire.xMin() / scale, wire.xMax() / scale))

    # Each rail has bumps on a 50 um grid, centred on the die, with VSS half a
    # pitch off VDD in both directions. A bump's 16 um pad feeds every M9 strap
    # of its net that it reaches, on the pad's centre line.
    columns = int((width - 2 * EDGE - PAD - PITCH / 2) // PITCH) + 1
    rows = int((height - 2 * EDGE - PAD - PITCH / 2) // PITCH) + 1
    x0 = (width - (columns - 1) * PITCH - PITCH / 2) / 2
    y0 = (height - (rows - 1) * PITCH - PITCH / 2) / 2
    offsets = {'VDD': (0.0, 0.0), 'VSS': (PITCH / 2, PITCH / 2)}

    print('[power]')
    for name, (dx, dy) in offsets.items():
        points = []
        for i in range(columns):
            for j in range(rows):
                x = x0 + dx + i * PITCH
                y = y0 + dy + j * PITCH
                for left, right in sorted(set(straps[name])):
                    low, high = max(left, x - PAD / 2), min(right, x + PAD / 2)
                    if high > low:
                        points.append(f'["M9", {(low + high) / 2:.3f}, {y:.3f}]')
        if not points:
            sys.exit(f'bump_sources: no M9 strap of {name} under any pad')
        print(f'sources.{name} = [' + ', '.join(points) + ']')


main()
