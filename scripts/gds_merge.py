# GDS of the routed layout: the DEF's wiring with the kit's cell and macro layouts merged in
#
# klayout -zz -rd tech=SG13G2.lyt -rd in_def=XCODE.def -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." \
#         -rd top=xcode -rd out=XCODE.gds -r scripts/gds_merge.py
#
# The technology file gives the DEF reader its layer map and options. Its LEF list is set here with full paths, since
# paths in a technology file count from the DEF's folder and a via lost that way is only a warning.
# Every cell that the DEF places must come from a GDS with shapes, or the script stops with exit 1. Cells inside a
# macro's own layout may be empty.

import os
import sys

import pya  # noqa: F401  (klayout provides it)

names = ('tech', 'in_def', 'lefs', 'gds', 'top', 'out')
missing = [name for name in names if name not in globals()]
if missing:
    print(f'gds_merge: missing -rd {", ".join(missing)}')
    sys.exit(2)

tech_file = globals()['tech']
def_file = globals()['in_def']
lef_files = [os.path.abspath(path) for path in globals()['lefs'].split()]
gds_files = [os.path.abspath(path) for path in globals()['gds'].split()]
top_name = globals()['top']
out_file = globals()['out']

for path in [tech_file, def_file] + lef_files + gds_files:
    if not os.path.isfile(path):
        print(f'gds_merge: no file {path}')
        sys.exit(2)

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
map_file = config.map_file
if map_file and not os.path.isabs(map_file):
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), map_file)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f'gds_merge: the DEF holds no cell {top_name}')
    sys.exit(1)

# Empty the cells that the DEF reader drew from the LEFs, keeping its vias, then read the real layouts over them
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA_'):
        placed.add(cell.name)
        cell.clear()
for path in gds_files:
    print(f'gds_merge: reading {path}')
    layout.read(path)

# Copy the top and what it uses into a fresh layout, so that unused library cells stay out
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(layout.cell(top_name))

empty = []
for cell in merged.each_cell():
    if cell.name in placed and cell.is_empty():
        empty.append(cell.name)
if empty:
    print(f'gds_merge: {len(empty)} cells without a layout, among them {", ".join(sorted(empty)[:10])}')
    sys.exit(1)

merged.write(out_file)
instances = sum(1 for _ in merged_top.each_inst())
print(f'gds_merge: wrote {out_file}: {instances} instances of {len(placed)} cells, no cell without a layout')
