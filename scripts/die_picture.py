"""Picture of the whole die for the README: the top's placement picture with
the partition's own picture drawn into each placed copy.

    openroad -python -no_splash -exit scripts/die_picture.py TOP.odb TOP.png CHAIN.png OUT.png

TOP.png and CHAIN.png are the flow's final_placement pictures of the two
levels. ImageMagick does the drawing.
"""

import subprocess
import sys

import numpy
import odb

top_odb, top_png, chain_png, picture = sys.argv[1:5]


def gray(path):
    width, height = map(int, subprocess.check_output(['identify', '-format', '%w %h', path]).split())
    raw = subprocess.check_output(['convert', path, '-colorspace', 'gray', '-depth', '8', 'gray:-'])
    return numpy.frombuffer(raw, dtype=numpy.uint8).reshape(height, width)


# The die's outline is the outermost pair of lines that run almost across the
# picture in each direction
def outline(path):
    pixels = gray(path) > 40
    height, width = pixels.shape
    columns = [x for x in range(width) if pixels[:, x].sum() > 0.85 * height]
    rows = [y for y in range(height) if pixels[y, :].sum() > 0.85 * width]
    if len(columns) < 2 or len(rows) < 2:
        sys.exit(f'die_picture: no outline found in {path}')
    return columns[0], rows[0], columns[-1], rows[-1]


db = odb.dbDatabase.create()
odb.read_db(db, top_odb)
block = db.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()

left, top, right, bottom = outline(top_png)
scale = (right - left) / ((die.xMax() - die.xMin()) / dbu)

# The partition picture holds its die alone, with its pins outside
chain_left, chain_top, chain_right, chain_bottom = outline(chain_png)
chain_width = chain_right - chain_left
chain_height = chain_bottom - chain_top

command = ['convert', top_png]
copies = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x = left + round((box.xMin() - die.xMin()) / dbu * scale)
    y = bottom - round((box.yMax() - die.yMin()) / dbu * scale)
    width = round((box.xMax() - box.xMin()) / dbu * scale)
    height = round((box.yMax() - box.yMin()) / dbu * scale)
    flips = {'R0': [], 'MX': ['-flip'], 'MY': ['-flop'], 'R180': ['-flip', '-flop']}
    orient = inst.getOrient()
    if orient not in flips:
        sys.exit(f'die_picture: {inst.getName()} has orientation {orient}')
    command += ['(', chain_png, '-crop', f'{chain_width}x{chain_height}+{chain_left}+{chain_top}', '+repage',
                '-resize', f'{width}x{height}!', *flips[orient], ')',
                '-geometry', f'+{x}+{y}', '-composite']
    copies += 1

if copies == 0:
    sys.exit('die_picture: the top places no hardened block')
command += ['-resize', '1400x', '-colors', '64', picture]
subprocess.check_call(command)
print(f'die_picture: {copies} partitions drawn into {picture}')
