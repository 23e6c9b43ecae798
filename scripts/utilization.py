"""Utilization and SLVT share of etdfe_chain, etdfe_top and the die, from the levels' databases.

Run under OpenROAD's Python:
    openroad -python -no_splash -exit scripts/utilization.py --top build/flow/top/repaired.odb --chain build/flow/chain/final.odb
"""

import argparse
import glob
import os
import sys

import odb

PHYSICAL_ONLY = ('CORE_WELLTAP', 'CORE_SPACER')
LEF = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
LEF_FILES = ['asap7_tech_1x_201209.lef'] + [f'asap7sc7p5t_28_{flavour}_1x_220121a.lef' for flavour in ('L', 'R', 'SL')]


class Problem(Exception):
    pass


def load(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Problem(f'no database {path}')
    database = odb.dbDatabase.create()
    if path.endswith('.def'):
        # A DEF level, such as a test case, against the kit's LEF
        for name in [os.path.join(LEF, name) for name in LEF_FILES] + sorted(glob.glob(os.path.join(LEF, 'fake*.lef'))):
            odb.read_lef(database, name)
        odb.read_def(database.getTech(), path)
    elif odb.read_db(database, path) is None:
        raise Problem(f'{path} holds no design')
    if database.getChip() is None:
        raise Problem(f'{path} holds no design')
    block = database.getChip().getBlock()
    if block is None:
        raise Problem(f'{path} holds no block')
    return block


def area(block, width, height):
    return width * height / block.getDbUnitsPerMicron() ** 2


def survey(block, path):
    """Cell, physical and macro areas in um2, counts and the macros' masters."""
    figures = {'cells': 0, 'slvt': 0, 'cell_area': 0.0, 'physical_area': 0.0, 'macro_area': 0.0, 'macros': []}
    for instance in block.getInsts():
        master = instance.getMaster()
        size = area(block, master.getWidth(), master.getHeight())
        kind = master.getType()
        if master.isBlock():
            figures['macro_area'] += size
            figures['macros'].append(master.getName())
        elif kind in PHYSICAL_ONLY:
            figures['physical_area'] += size
        elif kind.startswith('CORE'):
            figures['cells'] += 1
            figures['slvt'] += master.getName().endswith('_SL')
            figures['cell_area'] += size
        else:
            raise Problem(f'{path}: {instance.getName()} is a {master.getName()} of class {kind}')
    core = block.getCoreArea()
    figures['core_area'] = area(block, core.dx(), core.dy())
    if figures['cells'] == 0 or figures['core_area'] <= figures['macro_area']:
        raise Problem(f'{path}: {figures["cells"]} cells, core {figures["core_area"]:.1f} um2, '
                      f'macros {figures["macro_area"]:.1f} um2')
    return figures


def share(slvt, cells):
    return 100.0 * slvt / cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--top', default='build/flow/top/repaired.odb')
    parser.add_argument('--chain', default='build/flow/chain/final.odb')
    parser.add_argument('--block', default='etdfe_chain')
    parser.add_argument('--copies', type=int, default=2, help='instances of the partition in the top')
    parser.add_argument('--srams', type=int, default=20, help='SRAMs on the die')
    parser.add_argument('--slvt-limit-pct', type=float, default=32.0)
    options = parser.parse_args()

    problems = []
    try:
        top = load(options.top)
        chain = load(options.chain)
        levels = {'chain': survey(chain, options.chain), 'top': survey(top, options.top)}
    except Problem as problem:
        print(f'utilization: error {problem}')
        print('utilization: FAIL')
        return 1

    # Each level, with its own macros taken out of its core
    for name, figures in levels.items():
        free = figures['core_area'] - figures['macro_area']
        figures['utilization'] = 100.0 * figures['cell_area'] / free
        print(f'utilization: {name} cells {figures["cells"]} cell_area_um2 {figures["cell_area"]:.1f} '
              f'core_area_um2 {figures["core_area"]:.1f} macros {len(figures["macros"])} '
              f'macro_area_um2 {figures["macro_area"]:.1f} physical_area_um2 {figures["physical_area"]:.1f} '
              f'utilization_pct {figures["utilization"]:.2f}')

    # The top's partitions against the partition's own layout
    copies = levels['top']['macros'].count(options.block)
    if copies != options.copies:
        problems.append(f'top holds {copies} copies of {options.block}, {options.copies} expected')
    if chain.getName() != options.block:
        problems.append(f'{options.chain} is {chain.getName()}, not {options.block}')
    outline = top.getDataBase().findMaster(options.block)
    die = chain.getDieArea()
    if outline is None or (outline.getWidth(), outline.getHeight()) != (die.dx(), die.dy()):
        problems.append(f"the top's {options.block} outline differs from the die of {options.chain}")

    # The die: the top's own cells, each copy's cells and SRAMs, over the top's core
    own_srams = [name for name in levels['top']['macros'] if name != options.block]
    srams = len(own_srams) + copies * len(levels['chain']['macros'])
    if srams != options.srams:
        problems.append(f'{srams} SRAMs on the die, {options.srams} expected')
    sram_area = (levels['top']['macro_area'] - copies * (area(top, outline.getWidth(), outline.getHeight())
                                                         if outline else 0.0)
                 + copies * levels['chain']['macro_area'])
    cells = levels['top']['cells'] + copies * levels['chain']['cells']
    cell_area = levels['top']['cell_area'] + copies * levels['chain']['cell_area']
    die_utilization = 100.0 * (cell_area + sram_area) / levels['top']['core_area']
    print(f'utilization: die cells {cells} cell_area_um2 {cell_area:.1f} srams {srams} sram_area_um2 {sram_area:.1f} '
          f'core_area_um2 {levels["top"]["core_area"]:.1f} utilization_pct {die_utilization:.2f}')

    # SLVT share of cells
    slvt = {name: (figures['slvt'], figures['cells']) for name, figures in levels.items()}
    slvt['die'] = (levels['top']['slvt'] + copies * levels['chain']['slvt'], cells)
    for name, (count, total) in slvt.items():
        percent = share(count, total)
        print(f'utilization: {name} slvt_cells {count} of {total} slvt_pct {percent:.2f} '
              f'limit_pct {options.slvt_limit_pct:.0f}')
        if percent > options.slvt_limit_pct:
            problems.append(f'{name} SLVT share {percent:.2f}% over {options.slvt_limit_pct:.0f}%')

    for problem in problems:
        print(f'utilization: error {problem}')
    print(f'utilization: {"FAIL" if problems else "PASS"}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
