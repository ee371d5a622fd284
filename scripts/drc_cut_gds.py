# Cuts of a layout along the edges of its macros, each written flat as a GDS of its own for the kit's DRC decks
#
# klayout -b -rd gds=XCODE.gds -rd top=xcode -rd prefix=RM_ -rd band=3.0 -rd reach=5.0 -rd out=DIR -r scripts/drc_cut_gds.py
#
# A macro is an instance in the top cell of a cell whose name starts with the prefix; its outline is the box of its
# placement boundary (layer 189/4), or of the whole cell where it has none. Each distinct horizontal edge line of the
# macros gives a cut of the given half-height across the block, from reach left of its west end to reach right of its
# east end, and each vertical one a cut of the given half-width from below the block to above it. Cuts whose boxes
# overlap are joined into one. DIR/cuts.json lists the cuts, the file of each and the macros' outlines, in um.

import json
import os
import sys

import pya

names = ('gds', 'top', 'prefix', 'band', 'reach', 'out')
missing = [name for name in names if name not in globals()]
if missing:
    print(f'drc_cut_gds: missing -rd {", ".join(missing)}')
    sys.exit(2)

gds_file = globals()['gds']
top_name = globals()['top']
prefix = globals()['prefix']
band = float(globals()['band'])
reach = float(globals()['reach'])
out_dir = globals()['out']

if not os.path.isfile(gds_file):
    print(f'drc_cut_gds: no file {gds_file}')
    sys.exit(2)
layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    print(f'drc_cut_gds: {gds_file} has no cell {top_name}')
    sys.exit(2)
dbu = layout.dbu
boundary = layout.find_layer(189, 4)

macros = []
for inst in top.each_inst():
    cell = inst.cell
    if not cell.name.startswith(prefix):
        continue
    if boundary is not None and not cell.bbox_per_layer(boundary).empty():
        box = cell.bbox_per_layer(boundary).transformed(inst.cplx_trans)
    else:
        box = inst.bbox()
    macros.append({'cell': cell.name, 'box': [box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu]})
if not macros:
    print(f'drc_cut_gds: {top_name} places no cell named {prefix}*')
    sys.exit(1)

west = min(m['box'][0] for m in macros) - reach
east = max(m['box'][2] for m in macros) + reach
south = min(m['box'][1] for m in macros) - reach
north = max(m['box'][3] for m in macros) + reach


def joined(lines, make):
    """Boxes of half-size band round each line, joined where they overlap."""
    boxes = []
    for line in sorted(set(round(value, 3) for value in lines)):
        if boxes and line - band <= boxes[-1][1]:
            boxes[-1][1] = line + band
        else:
            boxes.append([line - band, line + band])
    return [make(low, high) for low, high in boxes]


cuts = joined([y for m in macros for y in (m['box'][1], m['box'][3])], lambda low, high: [west, low, east, high])
cuts += joined([x for m in macros for x in (m['box'][0], m['box'][2])], lambda low, high: [low, south, high, north])

os.makedirs(out_dir, exist_ok=True)
clips = [layout.clip(top.cell_index(), pya.DBox(*box)) for box in cuts]
listed = []
for index, (box, clipped) in enumerate(zip(cuts, clips)):
    layout.flatten(clipped, -1, False)
    cell = layout.cell(clipped)
    cell.name = 'CUT'
    options = pya.SaveLayoutOptions()
    options.select_cell(clipped)
    path = os.path.join(out_dir, f'cut{index}.gds')
    layout.write(path, options)
    cell.name = f'CUT{index}'
    listed.append({'box': box, 'gds': path, 'top': 'CUT'})
    print(f'drc_cut_gds: cut {index} ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um')

with open(os.path.join(out_dir, 'cuts.json'), 'w') as out:
    json.dump({'gds': gds_file, 'top': top_name, 'macros': macros, 'cuts': listed}, out, indent=1)
print(f'drc_cut_gds: {len(macros)} macros, {len(listed)} cuts')
