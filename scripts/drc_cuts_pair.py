# Self-test input of the DRC cuts: two of the kit's SRAMs, the second mirrored about the x axis and stacked on the
# first top edge to top edge, as the SRAM rows of lanes 0 and 1 stand, a given gap apart (0 for abutted)
#
# klayout -b -rd gds=SRAM.gds -rd cell=RM_... -rd gap=0 -rd out=PAIR.gds -r scripts/drc_cuts_pair.py
#
# The top cell is PAIR. Its outlines are the macro's placement boundary (layer 189/4).

import os
import sys

import pya

names = ('gds', 'cell', 'gap', 'out')
missing = [name for name in names if name not in globals()]
if missing:
    print(f'drc_cuts_pair: missing -rd {", ".join(missing)}')
    sys.exit(2)
if not os.path.isfile(globals()['gds']):
    print(f'drc_cuts_pair: no file {globals()["gds"]}')
    sys.exit(2)

layout = pya.Layout()
layout.read(globals()['gds'])
macro = layout.cell(globals()['cell'])
boundary = layout.find_layer(189, 4)
if macro is None or boundary is None or macro.bbox_per_layer(boundary).empty():
    print(f'drc_cuts_pair: {globals()["gds"]} has no cell {globals()["cell"]} with a placement boundary')
    sys.exit(2)
outline = macro.dbbox_per_layer(boundary)
gap = float(globals()['gap'])
top = layout.create_cell('PAIR')
top.insert(pya.DCellInstArray(macro.cell_index(), pya.DTrans(pya.DTrans.R0, -outline.left, -outline.bottom)))
# Mirrored about the x axis, its top edge goes down onto the first one's, a gap above it
shift = outline.height() + gap + outline.top
top.insert(pya.DCellInstArray(macro.cell_index(), pya.DTrans(pya.DTrans.M0, -outline.left, shift)))
options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(globals()['out'], options)
print(f'drc_cuts_pair: wrote {globals()["out"]}: two {macro.name} top edge to top edge, {gap:.2f} um apart')
