#!/usr/bin/env python3
"""Current density of the power grid against the technology LEF's DC limits.

current_density.py --lef TECH.lef [--lef MACRO.lef ...] --def FINAL.def --share 0.7 --report OUT.txt NET.current.csv ...

Each row of a sign-off current file is one grid segment or via with its current in amperes. A segment on one layer
is held to the layer's DCCURRENTDENSITY (mA per um of width), with the width of the DEF's supply wire under it, or
of the macro supply pin under it (a step inside a cell's pin, within 2 um of a rail, at the rail's width, and a step
across a via's own metal at the narrow side of that metal). A step between two layers is part of a via, and the steps within 3 um of a DEF via add up
to its current, held to the cut layer's limit (mA per cut) times the via's cuts. Every row must find its wire or via and its limit, or the check fails; so
does a row over the given share of its limit.
"""
import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument('--lef', action='append', required=True)
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--share', type=float, default=0.7)
parser.add_argument('--report', required=True)
parser.add_argument('currents', nargs='+')
args = parser.parse_args()


def fail(message):
    print(f'current density: FAIL {message}')
    sys.exit(1)


# Layers in order, their limits, and the cut layer between each pair of routing layers
layers = []
kinds = {}
limits = {}
macro_pins = defaultdict(list)
for path in args.lef:
    layer = macro = pin = None
    in_port = False
    for line in open(path):
        words = line.replace(';', ' ; ').split()
        if not words:
            continue
        if words[0] == 'LAYER' and macro is None and len(words) >= 2 and not in_port:
            layer = words[1]
            if layer not in kinds:
                layers.append(layer)
        elif words[0] == 'TYPE' and layer and macro is None:
            kinds[layer] = words[1]
        elif words[0] == 'DCCURRENTDENSITY' and layer and macro is None:
            limits[layer] = float(words[2])
        elif words[0] == 'END' and len(words) > 1 and words[1] == layer and macro is None:
            layer = None
        elif words[0] == 'MACRO':
            macro = words[1]
        elif words[0] == 'PIN' and macro:
            pin = words[1]
        elif words[0] == 'USE' and pin and words[1] in ('POWER', 'GROUND'):
            macro_pins[macro].append(pin)
        elif words[0] == 'PORT' and pin:
            in_port = True
        elif words[0] == 'LAYER' and in_port:
            port_layer = words[1]
        elif words[0] == 'RECT' and in_port and pin in macro_pins.get(macro, []):
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            macro_pins[(macro, pin, port_layer)].append((x0, y0, x1, y1))
        elif words[0] == 'END' and in_port and len(words) == 1:
            in_port = False
        elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
            macro = None
routing = [name for name in layers if kinds.get(name) == 'ROUTING']
cut_between = {}
for index, name in enumerate(layers):
    if kinds.get(name) == 'CUT' and 0 < index < len(layers) - 1:
        cut_between[(layers[index - 1], layers[index + 1])] = name
if not routing:
    fail('no routing layers in the LEF')

# The DEF's supply wires and vias, and the macros with their supply pins
text = open(args.def_file).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
via_cuts = {}
via_pads = {}
for match in re.finditer(r'^\s*- (\S+) .*?\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+'
                         r'\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)', text, re.M):
    name = match.group(1)
    cut_x, cut_y, space_x, space_y = (int(match.group(i)) for i in (2, 3, 7, 8))
    enclosures = [int(match.group(i)) for i in (9, 10, 11, 12)]
    rows, columns = int(match.group(13)), int(match.group(14))
    via_cuts[name] = (match.group(4), match.group(6), rows * columns)
    span_x = columns * cut_x + (columns - 1) * space_x
    span_y = rows * cut_y + (rows - 1) * space_y
    # The narrow side of the via's metal on each of its two layers
    via_pads[name] = {match.group(4): min(span_x + 2 * enclosures[0], span_y + 2 * enclosures[1]),
                      match.group(6): min(span_x + 2 * enclosures[2], span_y + 2 * enclosures[3])}
wires = defaultdict(list)
vias = {}
pads = defaultdict(list)
section = text[text.index('\nSPECIALNETS'):text.index('END SPECIALNETS')]
for match in re.finditer(r'(\S+) (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))?(?: (\S+))?', section):
    layer, width = match.group(1), int(match.group(2))
    x0, y0 = int(match.group(3)), int(match.group(4))
    if match.group(5) is None:
        name = match.group(7)
        if name in via_cuts:
            lower, upper, cuts = via_cuts[name]
            vias[(lower, upper, x0, y0)] = cuts
            for pad_layer, pad_width in via_pads[name].items():
                pads[pad_layer].append((x0, y0, pad_width))
        continue
    x1 = x0 if match.group(5) == '*' else int(match.group(5))
    y1 = y0 if match.group(6) == '*' else int(match.group(6))
    if width:
        half = width // 2
        wires[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, width))
orientations = {'N': 0, 'FS': 1, 'S': 2, 'FN': 3}
macros = []
for match in re.finditer(r'^\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)', text, re.M):
    master = match.group(1)
    if master in macro_pins:
        macros.append((master, int(match.group(2)), int(match.group(3)), match.group(4)))
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ['MACRO']:
            macro = words[1]
        elif words[:1] == ['SIZE'] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
for (master, pin, layer), rects in [(key, value) for key, value in macro_pins.items() if isinstance(key, tuple)]:
    for x0, y0, x1, y1 in rects:
        for name, mx, my, orient in macros:
            if name != master:
                continue
            width, height = sizes[master]
            if orient in ('FS', 'S'):
                y0, y1 = height - y1, height - y0
            if orient in ('FN', 'S'):
                x0, x1 = width - x1, width - x0
            box = (round(mx + x0 * units), round(my + y0 * units), round(mx + x1 * units), round(my + y1 * units))
            wires[layer].append((*box, min(box[2] - box[0], box[3] - box[1])))

# Index the wires of each layer by bands of 10 um in y, and the vias of each pair of layers by their centres
band = 10 * units
index = defaultdict(lambda: defaultdict(list))
for layer, boxes in wires.items():
    for box in boxes:
        for number in range(box[1] // band, box[3] // band + 1):
            index[layer][number].append(box)
via_index = defaultdict(lambda: defaultdict(list))
for (lower, upper, x, y), cuts in vias.items():
    via_index[(lower, upper)][y // band].append((x, y, cuts))


def width_at(layer, x0, y0, x1, y1, reach=0):
    """Width of the narrowest supply shape that holds the segment, grown by reach, in database units."""
    found = None
    low, high = min(x0, x1), max(x0, x1)
    bottom, top = min(y0, y1), max(y0, y1)
    for number in range((bottom - reach) // band, (top + reach) // band + 1):
        for bx0, by0, bx1, by1, width in index[layer].get(number, ()):
            if bx0 - reach <= low and high <= bx1 + reach and by0 - reach <= bottom and top <= by1 + reach:
                found = width if found is None else min(found, width)
    return found


pad_index = defaultdict(lambda: defaultdict(list))
for layer, points in pads.items():
    for x, y, width in points:
        pad_index[layer][y // band].append((x, y, width))


def pad_width_near(layer, x, y, reach):
    """The narrow side of the metal of the nearest via on this layer, within reach."""
    best = None
    for number in range((y - reach) // band, (y + reach) // band + 1):
        for px, py, width in pad_index[layer].get(number, ()):
            distance = max(abs(px - x), abs(py - y))
            if distance <= reach and (best is None or distance < best[0]):
                best = (distance, width)
    return None if best is None else best[1]


def via_near(lower, upper, x, y, reach):
    """The DEF via of this pair of layers nearest to a point, within reach."""
    best = None
    for number in range((y - reach) // band, (y + reach) // band + 1):
        for vx, vy, cuts in via_index[(lower, upper)].get(number, ()):
            distance = max(abs(vx - x), abs(vy - y))
            if distance <= reach and (best is None or distance < best[0]):
                best = (distance, vx, vy, cuts)
    return best


# Hold every row to its limit
rows = 0
worst = {}
over = []
via_currents = {}
via_limits = {}
for path in args.currents:
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) < 7 or not header[6].startswith('Current'):
            fail(f'{path} has no header with a current column')
        for row in reader:
            rows += 1
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0 = round(float(row[1]) * units), round(float(row[2]) * units)
                x1, y1 = round(float(row[4]) * units), round(float(row[5]) * units)
                current_ma = abs(float(row[6])) * 1e3
            except (IndexError, ValueError):
                fail(f'{path}: row {rows} cannot be read: {",".join(row)}')
            if layer0 == layer1:
                width = width_at(layer0, x0, y0, x1, y1)
                if width is None:
                    # A step inside a cell's supply pin, within 2 um of the rail (half a row), counts at the rail's width
                    width = width_at(layer0, x0, y0, x0, y0, 2 * units) or width_at(layer0, x1, y1, x1, y1, 2 * units)
                if width is None:
                    # A step across a via's own metal counts at the narrow side of that metal
                    width = pad_width_near(layer0, x0, y0, 3 * units)
                if width is None:
                    fail(f'{path}: no supply wire or pin under the {layer0} segment ({row[1]}, {row[2]}) to ({row[4]}, {row[5]})')
                if layer0 not in limits:
                    fail(f'no DC current limit for {layer0} in the LEF')
                name = layer0
                limit = limits[layer0] * width / units
                where = f'{layer0} ({row[1]}, {row[2]}) to ({row[4]}, {row[5]}), {width / units:.2f} um wide'
            else:
                lower, upper = sorted((layer0, layer1), key=routing.index)
                cut = cut_between.get((lower, upper))
                if cut is None or cut not in limits:
                    fail(f'no cut layer with a DC limit between {lower} and {upper}')
                # The solver may split one via array into several resistors, so their currents add up at the array
                via = via_near(lower, upper, x0, y0, 3 * units)
                if via is None:
                    fail(f'{path}: no via from {lower} to {upper} within 3 um of ({row[1]}, {row[2]})')
                key = (path, lower, upper, via[1], via[2])
                via_currents[key] = via_currents.get(key, 0.0) + current_ma
                via_limits[key] = (cut, limits[cut] * via[3], via[3])
                continue
            share = current_ma / limit
            if name not in worst or share > worst[name][0]:
                worst[name] = (share, current_ma, limit, where)
            if share > args.share:
                over.append((share, current_ma, limit, where))
if not rows:
    fail('the current files hold no rows')
for key, current_ma in via_currents.items():
    path, lower, upper, x, y = key
    name, limit, cuts = via_limits[key]
    share = current_ma / limit
    where = f'{name} at ({x / units:.3f}, {y / units:.3f}), {cuts} cuts'
    if name not in worst or share > worst[name][0]:
        worst[name] = (share, current_ma, limit, where)
    if share > args.share:
        over.append((share, current_ma, limit, where))

with open(args.report, 'w') as out:
    out.write(f'# {rows} grid segments and vias of {", ".join(args.currents)}, held to {100 * args.share:.0f}% of the DC limits\n')
    out.write(f'{"layer":10s} {"worst share":>11s} {"current mA":>11s} {"limit mA":>9s}  where\n')
    for name in layers:
        if name in worst:
            share, current_ma, limit, where = worst[name]
            line = f'{name:10s} {100 * share:10.1f}% {current_ma:11.4f} {limit:9.3f}  {where}'
            out.write(line + '\n')
            print(f'current density: {line}')
    for share, current_ma, limit, where in sorted(over, reverse=True)[:1000]:
        out.write(f'over {100 * share:.1f}%: {current_ma:.4f} mA of {limit:.3f} mA, {where}\n')
print(f'current density: {rows} rows, {len(over)} over {100 * args.share:.0f}% of their limits')
if over:
    fail(f'{len(over)} segments or vias over {100 * args.share:.0f}% of their DC limits, see {args.report}')
print('current density: PASS')
