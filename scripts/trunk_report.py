#!/usr/bin/env python3
"""Clock trunk report of a routed DEF."""
import argparse
import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r'^sg13g2_(buf_|inv_|slgcp_)')
ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
ROUTE_KINDS = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
NET_OPTIONS = {'USE': 1, 'NONDEFAULTRULE': 1, 'SOURCE': 1, 'PATTERN': 1, 'ORIGINAL': 1, 'SHIELDNET': 1,
               'WEIGHT': 1, 'ESTCAP': 1, 'FREQUENCY': 1, 'XTALK': 1, 'FIXEDBUMP': 0}
CLASSES = ('jog', 'landing', 'off layers', 'narrow', 'unrouted')
LEF_BLOCKS = ('SITE', 'UNITS', 'PROPERTYDEFINITIONS', 'NONDEFAULTRULE', 'SPACING', 'ARRAY', 'BEGINEXT')

HELP = """\
Each clock tree is walked from its port through buffers, inverters and clock
gates. A net that reaches no other sink is a trunk net, and every wire, patch
(RECT) and via of it is checked. Wires and patches must be on the trunk layers
and at least the width factor times the layer's default width wide. A TAPER
piece has the default width.

Below the trunk layers only pin stacks are allowed. A pin stack is Via1, Via2
and Via3 (and Via4) on one point that lies on a Metal1 shape of a cell pin of
the net (the LEF pin shapes placed with the component's orientation), with the
landing metal its vias need on Metal1 to Metal3. A landing is the metal on one
layer that touches the stack's via pads and no other via. Its bounding box,
pads included, must be no longer and no wider than the largest landing, which
is derived from the first --lef (the technology LEF): the longer of the largest
via pad and minimum AREA / WIDTH, and the wider of the largest pad width and
WIDTH.

Report lines begin with a class: jog (metal below the trunk layers that joins
vias on two points), landing (too long or too wide), off layers (any other
wire, patch or via off the trunk layers), narrow (tapered pieces included) and
unrouted. A via outside the pin stacks is listed only when no listed metal
touches a via on its point, and is counted in the header either way. The exit
status is 1 when any line is listed or no trunk is found, and 2 when an input
can't be read, including any line of the DEF's NETS section."""


class InputError(Exception):
    pass


def micro(value):
    return f'{value:.3f}'


# LEF

class Lef:
    def __init__(self):
        self.routing = []
        self.width = {}
        self.area = {}
        self.vias = {}
        self.via_rules = {}
        self.macros = {}


def read_lef(path, lef):
    context, name, layer, skip_end = 'top', None, None, None
    macro = pin = None
    for number, line in enumerate(open(path), 1):
        words = line.split('#')[0].split()
        if not words:
            continue
        key = words[0].upper()
        try:
            if context == 'skip':
                if words[:2] == ['END', skip_end]:
                    context = 'top'
            elif context == 'top':
                if key == 'LAYER' and len(words) == 2:
                    context, name = 'layer', words[1]
                elif key == 'VIA' and len(words) >= 2:
                    context, name, layer = 'via', words[1], None
                    lef.vias[name] = defaultdict(list)
                elif key == 'VIARULE' and 'GENERATE' in words:
                    context, name, layer = 'via rule', words[1], None
                    lef.via_rules[name] = {}
                elif key == 'VIARULE' or (key in LEF_BLOCKS and len(words) <= 2):
                    context, skip_end = 'skip', words[1] if len(words) > 1 else words[0]
                elif key == 'MACRO':
                    context, macro = 'macro', {'size': (0.0, 0.0), 'origin': (0.0, 0.0), 'pins': {}}
                    lef.macros[words[1]] = macro
                    name = words[1]
            elif context == 'layer':
                if key == 'TYPE' and words[1] == 'ROUTING' and name not in lef.routing:
                    lef.routing.append(name)
                elif key == 'WIDTH' and len(words) == 3:
                    lef.width[name] = float(words[1])
                elif key == 'AREA' and len(words) == 3:
                    lef.area[name] = float(words[1])
                elif words == ['END', name]:
                    context = 'top'
            elif context == 'via':
                if key == 'LAYER':
                    layer = words[1]
                elif key == 'RECT':
                    lef.vias[name][layer].append(lef_rect(words))
                elif key == 'POLYGON':
                    lef.vias[name][layer].append(bounding_box(lef_points(words)))
                elif key == 'VIARULE':
                    raise InputError(f'VIA {name} is built from a VIARULE, which this report does not read')
                elif words == ['END', name]:
                    context = 'top'
            elif context == 'via rule':
                if key == 'LAYER':
                    layer = words[1]
                    lef.via_rules[name][layer] = {}
                elif key == 'ENCLOSURE':
                    lef.via_rules[name][layer]['enclosure'] = (float(words[1]), float(words[2]))
                elif key == 'RECT':
                    lef.via_rules[name][layer]['cut'] = lef_rect(words)
                elif words == ['END', name]:
                    context = 'top'
            elif context == 'macro':
                if key == 'SIZE':
                    macro['size'] = (float(words[1]), float(words[3]))
                elif key == 'ORIGIN':
                    macro['origin'] = (float(words[1]), float(words[2]))
                elif key == 'PIN':
                    context, pin = 'pin', {'direction': None, 'shapes': defaultdict(list)}
                    macro['pins'][words[1]] = pin
                elif key == 'OBS':
                    context = 'obs'
                elif words == ['END', name]:
                    context = 'top'
            elif context == 'pin':
                if key == 'DIRECTION':
                    pin['direction'] = words[1]
                elif key == 'ANTENNAGATEAREA':
                    pin['gate area'] = max(pin.get('gate area', 0.0), float(words[1]))
                elif key == 'PORT':
                    context = 'port'
                elif key == 'END' and len(words) == 2:
                    context = 'macro'
            elif context == 'port':
                if key == 'LAYER':
                    layer = words[1]
                elif key == 'RECT':
                    pin['shapes'][layer].append(('rect', lef_rect(words)))
                elif key == 'POLYGON':
                    pin['shapes'][layer].append(('polygon', lef_points(words)))
                elif words == ['END']:
                    context = 'pin'
            elif context == 'obs' and words == ['END']:
                context = 'macro'
        except (ValueError, IndexError, KeyError) as error:
            raise InputError(f'{path} line {number}: cannot read "{line.strip()}" ({error})')
    if context != 'top':
        raise InputError(f'{path}: ends inside {context} {name}')


def lef_numbers(words):
    numbers = words[1:]
    if numbers[0] == 'MASK':
        numbers = numbers[2:]
    return [float(word) for word in numbers if word != ';']


def lef_rect(words):
    x1, y1, x2, y2 = lef_numbers(words)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def lef_points(words):
    numbers = lef_numbers(words)
    return list(zip(numbers[0::2], numbers[1::2]))


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def largest_landing(lef, layer):
    """Return (length, width, notes) of the largest landing on a layer, in um."""
    pad_length = pad_width = 0.0
    pad_names = ['', '']
    for name, shapes in lef.vias.items():
        for x1, y1, x2, y2 in shapes.get(layer, []):
            length, width = max(x2 - x1, y2 - y1), min(x2 - x1, y2 - y1)
            if length > pad_length:
                pad_length, pad_names[0] = length, name
            if width > pad_width:
                pad_width, pad_names[1] = width, name
    for name, layers in lef.via_rules.items():
        enclosure = layers.get(layer, {}).get('enclosure')
        cuts = [entry['cut'] for entry in layers.values() if 'cut' in entry]
        if not enclosure or not cuts:
            continue
        x1, y1, x2, y2 = cuts[0]
        for across, along in (enclosure, enclosure[::-1]):
            pad = (x2 - x1 + 2 * across, y2 - y1 + 2 * along)
            if max(pad) > pad_length:
                pad_length, pad_names[0] = max(pad), name
            if min(pad) > pad_width:
                pad_width, pad_names[1] = min(pad), name
    if layer not in lef.width:
        raise InputError(f'the technology LEF gives no WIDTH for {layer}')
    default_width = lef.width[layer]
    area_length = lef.area.get(layer, 0.0) / default_width
    notes = (f'via pads {micro(pad_length)} long ({pad_names[0]}) and {micro(pad_width)} wide ({pad_names[1]}), '
             f'AREA {lef.area.get(layer, 0.0):g} / WIDTH {default_width:g} = {micro(area_length)}')
    return max(pad_length, area_length), max(pad_width, default_width), notes


# DEF

def def_statements(path, sections):
    """Yield (section, lines) per statement of the sections, lines being (number, text)."""
    section = None
    lines = []
    for number, text in enumerate(open(path), 1):
        words = text.split()
        if not words or words[0].startswith('#'):
            continue
        if section is None:
            if words[0] in sections:
                section = words[0]
            elif words[0] == 'UNITS':
                yield 'UNITS', [(number, text)]
            continue
        if not lines and words[:2] == ['END', section]:
            section = None
            continue
        if not lines and words[0] != '-':
            raise InputError(f'line {number}: cannot read "{text.strip()}" in {section}')
        lines.append((number, text))
        if words[-1] == ';':
            yield section, lines
            lines = []
    if section or lines:
        raise InputError(f'{path}: ends inside {section}')


def def_via(text, units):
    """Return {layer: [rect]} of a via of the DEF's VIAS section, in DEF units."""
    shapes = defaultdict(list)
    for layer, x1, y1, x2, y2 in re.findall(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if '+ VIARULE' not in text:
        if not shapes or '+ POLYGON' in text:
            raise InputError(f'cannot read via "{text.strip()}"')
        return shapes

    def values(key, count):
        found = re.search(r'\+ ' + key + r'((?: \S+){%d})' % count, text)
        return found.group(1).split() if found else None

    try:
        cut_x, cut_y = map(int, values('CUTSIZE', 2))
        bottom, cut, top = values('LAYERS', 3)
        space_x, space_y = map(int, values('CUTSPACING', 2))
        enclosure = list(map(int, values('ENCLOSURE', 4)))
        rows, columns = map(int, values('ROWCOL', 2) or (1, 1))
        origin_x, origin_y = map(int, values('ORIGIN', 2) or (0, 0))
        offset = list(map(int, values('OFFSET', 4) or (0, 0, 0, 0)))
    except (TypeError, ValueError):
        raise InputError(f'cannot read via "{text.strip()}"')
    if '+ PATTERN' in text:
        raise InputError(f'via patterns are not read: "{text.strip()}"')
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes[cut].append((origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))
    for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x, y = origin_x + dx, origin_y + dy
        shapes[layer].append((x - half_x - ex, y - half_y - ey, x + half_x + ex, y + half_y + ey))
    return shapes


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.rule = None
        self.routed = False
        self.wires = []
        self.patches = []
        self.vias = []


class NetReader:
    """Read one statement of the NETS section, failing on anything it does not know."""

    def __init__(self, lines, vias, layers):
        self.tokens = []
        self.starts = []
        for number, text in lines:
            self.starts.append((len(self.tokens), number, text))
            self.tokens.extend(text.split())
        self.vias = vias
        self.layers = layers

    def fail(self, index, message):
        number, text = next((n, t) for start, n, t in reversed(self.starts) if start <= index)
        raise InputError(f'line {number}: {message}: "{text.strip()}"')

    def number(self, index):
        try:
            return int(self.tokens[index])
        except ValueError:
            self.fail(index, f'"{self.tokens[index]}" is not a number')

    def expect(self, index, token):
        if self.tokens[index] != token:
            self.fail(index, f'expected "{token}" but found "{self.tokens[index]}"')

    def read(self):
        try:
            return self.read_net()
        except IndexError:
            self.fail(len(self.tokens) - 1, 'the net ends early')

    def read_net(self):
        tokens = self.tokens
        if tokens[1] == 'MUSTJOIN':
            self.fail(1, 'MUSTJOIN nets are not read')
        net = Net(tokens[1])
        index = 2

        # Read connections
        while tokens[index] == '(':
            net.pins.append((tokens[index + 1], tokens[index + 2]))
            index += 3
            if tokens[index:index + 2] == ['+', 'SYNTHESIZED']:
                index += 2
            self.expect(index, ')')
            index += 1

        # Read options and routes
        while tokens[index] == '+':
            key = tokens[index + 1]
            index += 2
            if key in ROUTE_KINDS:
                net.routed = True
                index = self.read_routes(index, net)
            elif key == 'PROPERTY':
                while tokens[index] not in ('+', ';'):
                    index += 1
            elif key in NET_OPTIONS:
                if key == 'NONDEFAULTRULE':
                    net.rule = tokens[index]
                index += NET_OPTIONS[key]
            else:
                self.fail(index - 1, f'unknown net option "{key}"')
        self.expect(index, ';')
        if index != len(tokens) - 1:
            self.fail(index + 1, 'text after the end of the net')
        return net

    def read_routes(self, index, net):
        tokens = self.tokens
        while True:
            layer = tokens[index]
            if layer not in self.layers:
                self.fail(index, f'unknown layer "{layer}"')
            index += 1
            taper = None
            if tokens[index] == 'TAPER':
                taper, index = 'TAPER', index + 1
            elif tokens[index] == 'TAPERRULE':
                taper, index = tokens[index + 1], index + 2
            if tokens[index] == 'STYLE':
                self.number(index + 1)
                index += 2
            self.expect(index, '(')
            point = extension = None
            while tokens[index] not in ('NEW', '+', ';'):
                token = tokens[index]
                if token == 'MASK':
                    self.number(index + 1)
                    index += 2
                elif token == '(':
                    x = point[0] if tokens[index + 1] == '*' and point else self.number(index + 1)
                    y = point[1] if tokens[index + 2] == '*' and point else self.number(index + 2)
                    index += 3
                    end_extension = None
                    if tokens[index] != ')':
                        end_extension = self.number(index)
                        index += 1
                    self.expect(index, ')')
                    index += 1
                    if point and (x, y) != point:
                        if x != point[0] and y != point[1]:
                            self.fail(index - 1, 'diagonal wire')
                        net.wires.append((layer, taper, point, (x, y), extension, end_extension))
                    point, extension = (x, y), end_extension
                elif token == 'RECT' and point:
                    self.expect(index + 1, '(')
                    dx1, dy1, dx2, dy2 = (self.number(index + k) for k in range(2, 6))
                    self.expect(index + 6, ')')
                    index += 7
                    rect = (point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                            point[0] + max(dx1, dx2), point[1] + max(dy1, dy2))
                    net.patches.append((layer, taper, rect))
                elif token == 'VIRTUAL' and point:
                    self.expect(index + 1, '(')
                    point = (self.number(index + 2), self.number(index + 3))
                    self.expect(index + 4, ')')
                    index += 5
                elif token in self.vias and point:
                    bottom, top = self.vias[token]['layers']
                    if layer not in (bottom, top):
                        self.fail(index, f'via {token} does not touch {layer}')
                    orient = 'N'
                    index += 1
                    if tokens[index] in ORIENTS:
                        orient, index = tokens[index], index + 1
                    net.vias.append((token, point, orient))
                    layer = top if layer == bottom else bottom
                    extension = None
                else:
                    self.fail(index, f'cannot read "{token}" in a route')
            if tokens[index] != 'NEW':
                return index
            index += 1


def read_def(path, lef, keep):
    units = None
    vias = {}
    rules = defaultdict(dict)
    components = {}
    nets = {}
    leaves = set()
    layers = set(lef.routing)
    vias_ready = False
    for section, lines in def_statements(path, ('VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'NETS')):
        text = ' '.join(word for _, line in lines for word in line.split())
        if section == 'UNITS':
            units = int(text.split()[3])

            # Place the LEF vias in DEF units
            for name, shapes in lef.vias.items():
                vias[name] = {layer: [tuple(round(value * units) for value in rect) for rect in rects]
                              for layer, rects in shapes.items()}
            continue
        if units is None:
            raise InputError(f'{path}: no UNITS before {section}')
        words = text.split()
        if section == 'VIAS':
            vias[words[1]] = def_via(text, units)
        elif section == 'NONDEFAULTRULES':
            for layer, width in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', text):
                rules[words[1]][layer] = int(width)
        elif section == 'COMPONENTS':
            placed = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
            components[words[1]] = (words[2], (int(placed[1]), int(placed[2]), placed[3]) if placed else None)
        elif section == 'NETS':
            if not vias_ready:
                add_via_layers(vias, lef)
                vias_ready = True
            net = NetReader(lines, vias, layers).read()
            if keep(net, components):
                nets[net.name] = net
            else:
                nets[net.name] = Net(net.name)
                nets[net.name].pins = net.pins
                leaves.add(net.name)
    if units is None:
        raise InputError(f'{path}: no UNITS statement')
    return units, vias, rules, components, nets, leaves


def add_via_layers(vias, lef):
    """Give each via its two routing layers, bottom first, dropping vias that have not two."""
    order = {layer: rank for rank, layer in enumerate(lef.routing)}
    for name, shapes in list(vias.items()):
        metals = sorted((layer for layer in shapes if layer in order), key=order.get)
        if len(metals) == 2:
            vias[name] = {'layers': tuple(metals), 'pads': shapes}
        else:
            del vias[name]


# Geometry

def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(x, y, rect):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def inside_polygon(x, y, points):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def orient_point(x, y, orient):
    return {'N': (x, y), 'S': (-x, -y), 'W': (-y, x), 'E': (y, -x),
            'FN': (-x, y), 'FS': (x, -y), 'FW': (-y, -x), 'FE': (y, x)}[orient]


def via_pads(via, point, orient):
    pads = {}
    for layer, rects in via['pads'].items():
        for x1, y1, x2, y2 in rects:
            (ax, ay), (bx, by) = orient_point(x1, y1, orient), orient_point(x2, y2, orient)
            pads.setdefault(layer, []).append((point[0] + min(ax, bx), point[1] + min(ay, by),
                                               point[0] + max(ax, bx), point[1] + max(ay, by)))
    return pads


def place_point(x, y, macro, placement, units):
    """Place a point of a cell LEF (um) in the DEF, for the orientations of rows."""
    left, bottom, orient = placement
    width, height = (round(size * units) for size in macro['size'])
    x, y = round((x + macro['origin'][0]) * units), round((y + macro['origin'][1]) * units)
    if orient == 'N':
        return left + x, bottom + y
    if orient == 'S':
        return left + width - x, bottom + height - y
    if orient == 'FN':
        return left + width - x, bottom + y
    if orient == 'FS':
        return left + x, bottom + height - y
    raise InputError(f'component orientation {orient} is not read')


def groups(shapes):
    """Return lists of shapes joined by touching, each shape having its rectangle first."""
    order = sorted(range(len(shapes)), key=lambda k: shapes[k][0][0])
    parent = list(range(len(shapes)))

    def root(k):
        while parent[k] != k:
            parent[k] = parent[parent[k]]
            k = parent[k]
        return k

    for position, k in enumerate(order):
        for j in order[position + 1:]:
            if shapes[j][0][0] > shapes[k][0][2]:
                break
            if touches(shapes[k][0], shapes[j][0]):
                parent[root(j)] = root(k)
    found = defaultdict(list)
    for k in range(len(shapes)):
        found[root(k)].append(shapes[k])
    return list(found.values())


# Trunk check

def um(value, units):
    return f'{value / units:.2f}'


def at(point, units):
    return f'({um(point[0], units)}, {um(point[1], units)})'


def check_trunk(net, setting):
    """Return the report lines and the pin stacks of one trunk net."""
    units, lef, vias = setting['units'], setting['lef'], setting['vias']
    trunk_layers, landing_layers = setting['trunk layers'], setting['landing layers']
    lines = []

    def width_of(layer, taper):
        default = round(lef.width[layer] * units)
        rule = net.rule if taper is None else (None if taper == 'TAPER' else taper)
        return setting['rules'].get(rule, {}).get(layer, default)

    # Collect the vias on each point
    at_point = defaultdict(dict)
    for name, point, orient in net.vias:
        at_point[point][vias[name]['layers']] = (name, orient)

    # Find the pin stacks
    chain = list(zip(landing_layers, landing_layers[1:] + trunk_layers[:1]))
    stacks = {}
    off_pin = set()
    for point, joined in at_point.items():
        if not all(pair in joined for pair in chain):
            continue
        pin = cell_pin_at(point, net, setting)
        if pin:
            stacks[point] = pin
        else:
            off_pin.add(point)

    # Gather the metal of each layer
    shapes = defaultdict(list)
    for layer, taper, start, end, start_extension, end_extension in net.wires:
        width = width_of(layer, taper)
        half = width / 2
        before = half if start_extension is None else start_extension
        after = half if end_extension is None else end_extension
        (x0, y0), (x1, y1) = start, end
        if y0 == y1:
            low, high = (x0 - before, x1 + after) if x0 < x1 else (x1 - after, x0 + before)
            rect = (low, y0 - half, high, y0 + half)
        else:
            low, high = (y0 - before, y1 + after) if y0 < y1 else (y1 - after, y0 + before)
            rect = (x0 - half, low, x0 + half, high)
        span = abs(x1 - x0) + abs(y1 - y0)
        setting['length'][layer] += span / units
        text = f'{layer} {at(start, units)} to {at(end, units)} {um(span, units)} um'
        shapes[layer].append((rect, 'wire', text, width, taper))
    for layer, taper, rect in net.patches:
        size = (rect[2] - rect[0], rect[3] - rect[1])
        text = (f'{layer} patch {at(rect[:2], units)} to {at(rect[2:], units)} '
                f'{um(size[0], units)} x {um(size[1], units)} um')
        shapes[layer].append((rect, 'patch', text, min(size), taper))

    # Hold trunk layer metal to the width rule
    for layer in trunk_layers:
        rule = setting['width factor'] * round(lef.width[layer] * units)
        for rect, kind, text, width, taper in shapes.pop(layer, []):
            if width < rule:
                tapered = ' TAPER' if taper == 'TAPER' else ''
                lines.append(('narrow', f'{net.name} {text} width {um(width, units)} um{tapered}, '
                                        f'rule {um(rule, units)} um'))

    # Sort the metal under the trunk layers into landings, jogs and strays
    reported = set()
    for layer in landing_layers:
        pieces = shapes.pop(layer, [])
        if not pieces:
            continue
        for name, point, orient in net.vias:
            for pad in via_pads(vias[name], point, orient).get(layer, []):
                pieces.append((pad, 'pad', point))
        longest, widest = setting['landing'][layer]
        for group in groups(pieces):
            metal = [piece for piece in group if piece[1] != 'pad']
            if not metal:
                continue
            points = sorted({piece[2] for piece in group if piece[1] == 'pad'})
            if len(points) >= 2:
                joins = f'joins vias at {at(points[0], units)} and {at(points[1], units)}'
                if len(points) > 2:
                    joins += f' and {len(points) - 2} more'
                lines.extend(('jog', f'{net.name} {piece[2]} {joins}') for piece in metal)
                reported.update(points)
                continue
            if not points or points[0] not in stacks:
                lines.extend(('off layers', f'{net.name} {piece[2]}') for piece in metal)
                reported.update(points)
                continue
            box = bounding_box([corner for piece in group for corner in (piece[0][:2], piece[0][2:])])
            length, width = max(box[2] - box[0], box[3] - box[1]), min(box[2] - box[0], box[3] - box[1])
            if length > longest + 0.5 or width > widest + 0.5:
                inst, pin = stacks[points[0]]
                size = (f'{um(length, units)} x {um(width, units)} um, '
                        f'largest {um(longest, units)} x {um(widest, units)} um')
                lines.extend(('landing', f'{net.name} {piece[2]} at the stack on {inst}/{pin}, landing {size}')
                             for piece in metal)
                continue
            for rect, *_ in metal:
                setting['landing metal'][layer][0] += 1
                setting['landing metal'][layer][1] += max(rect[2] - rect[0], rect[3] - rect[1]) / units

    # Report metal on any other layer
    for layer, pieces in shapes.items():
        for piece in pieces:
            lines.append(('off layers', f'{net.name} {piece[2]}'))

    # Report vias off the trunk layers outside the pin stacks
    # A via at a point whose metal is already reported is only counted, so that a
    # broken stack gives one line per piece of metal rather than one per via as well.
    trunk_pairs = set(chain) | set(zip(trunk_layers, trunk_layers[1:]))
    for point, joined in sorted(at_point.items()):
        for pair, (name, _) in sorted(joined.items()):
            if (point in stacks and pair in trunk_pairs) or set(pair) <= set(trunk_layers):
                continue
            setting['stray vias'][0] += 1
            if point in reported:
                continue
            setting['stray vias'][1] += 1
            where = 'in a stack that is not over a cell pin of the net' if point in off_pin else 'outside a pin stack'
            lines.append(('off layers', f'{net.name} via {name} at {at(point, units)} {where}'))
    return lines, stacks


def cell_pin_at(point, net, setting):
    """Return the (instance, pin) of the net whose bottom layer shapes hold the point."""
    layer = setting['landing layers'][0]
    for inst, pin in net.pins:
        if inst == 'PIN' or inst not in setting['components']:
            continue
        master, placement = setting['components'][inst]
        macro = setting['lef'].macros.get(master)
        if not macro or not placement or pin not in macro['pins']:
            continue
        for kind, shape in macro['pins'][pin]['shapes'].get(layer, []):
            if kind == 'rect':
                ax, ay = place_point(shape[0], shape[1], macro, placement, setting['units'])
                bx, by = place_point(shape[2], shape[3], macro, placement, setting['units'])
                if inside(*point, (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))):
                    return inst, pin
            elif inside_polygon(*point, [place_point(x, y, macro, placement, setting['units']) for x, y in shape]):
                return inst, pin
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True, help='technology LEF first, then the cell LEFs')
    parser.add_argument('--clock', action='append', required=True, help='clock port at a tree root')
    parser.add_argument('--layers', default='Metal4,Metal5', help='trunk layers, bottom up')
    parser.add_argument('--width-factor', type=float, default=2.0)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    try:
        return report(args)
    except (InputError, OSError) as error:
        print(f'trunk report: error: {error}', file=sys.stderr)
        return 2


def report(args):
    # Read the technology LEF
    print(f'trunk report: reading {args.lef[0]}')
    lef = Lef()
    read_lef(args.lef[0], lef)
    trunk_layers = args.layers.split(',')
    if not set(trunk_layers) <= set(lef.routing):
        raise InputError(f'{args.lef[0]} does not define the routing layers {args.layers}')
    landing_layers = lef.routing[:lef.routing.index(trunk_layers[0])]

    # Derive the largest landing before any cell LEF adds its vias
    landing = {}
    for layer in landing_layers:
        length, width, notes = largest_landing(lef, layer)
        landing[layer] = (length, width)
        print(f'trunk report: largest landing {layer} {micro(length)} x {micro(width)} um from {notes}')

    # Read the cell LEFs
    print(f'trunk report: reading {len(args.lef) - 1} cell LEF files')
    for path in args.lef[1:]:
        read_lef(path, lef)

    # Read the DEF, keeping the routes of nets that reach no leaf cell
    print(f'trunk report: reading {args.def_file}')

    def keep(net, components):
        for inst, pin in net.pins:
            master = components.get(inst, ('', None))[0]
            direction = lef.macros.get(master, {}).get('pins', {}).get(pin, {}).get('direction')
            if inst != 'PIN' and direction == 'INPUT' and not PASS_THROUGH.match(master):
                return False
        return True

    units, vias, rules, components, nets, leaves = read_def(args.def_file, lef, keep)
    by_pin = defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net.pins:
            by_pin[(inst, pin)].append(name)

    # Walk each tree down from its port and sort its nets into trunks and leaves
    trunks = []
    leaf_count = 0
    for clock in args.clock:
        if clock not in nets:
            raise InputError(f'no net {clock} in the DEF')
        todo = [clock]
        seen = set()
        while todo:
            name = todo.pop()
            if name in seen:
                continue
            seen.add(name)
            if name in leaves:
                leaf_count += 1
            else:
                trunks.append(name)
            for inst, pin in nets[name].pins:
                master = components.get(inst, ('', None))[0]
                pins = lef.macros.get(master, {}).get('pins', {})
                if inst == 'PIN' or not PASS_THROUGH.match(master) or pins.get(pin, {}).get('direction') != 'INPUT':
                    continue
                for output, entry in pins.items():
                    if entry['direction'] == 'OUTPUT':
                        todo.extend(by_pin.get((inst, output), []))
    print(f'trunk report: {len(trunks)} trunk nets and {leaf_count} leaf nets under {", ".join(args.clock)}')

    # Check every trunk
    setting = {'units': units, 'lef': lef, 'vias': vias, 'rules': rules, 'components': components,
               'trunk layers': trunk_layers, 'landing layers': landing_layers, 'width factor': args.width_factor,
               'landing': {layer: (length * units, width * units) for layer, (length, width) in landing.items()},
               'length': defaultdict(float), 'landing metal': {layer: [0, 0.0] for layer in landing_layers},
               'stray vias': [0, 0]}
    found = []
    stack_count = cell_pins = 0
    for name in trunks:
        net = nets[name]
        cell_pins += sum(1 for inst, _ in net.pins if inst != 'PIN')
        if not net.routed:
            found.append(('unrouted', name))
            continue
        lines, stacks = check_trunk(net, setting)
        found.extend(lines)
        stack_count += len(stacks)
    counts = {kind: sum(1 for entry in found if entry[0] == kind) for kind in CLASSES}
    summary = ', '.join(f'{kind} {counts[kind]}' for kind in CLASSES)

    # Write the report
    with open(args.report, 'w') as out:
        out.write(f'# Clock trunk report of {args.def_file}\n')
        out.write(f'# trunk layers {" ".join(trunk_layers)} at {args.width_factor:g} x the default width\n')
        for layer in landing_layers:
            out.write(f'# largest landing {layer} {micro(landing[layer][0])} x {micro(landing[layer][1])} um\n')
        out.write(f'# trunk nets {len(trunks)}, leaf nets {leaf_count}\n')
        out.write(f'# cell pins on trunk nets {cell_pins}, pin stacks {stack_count}\n')
        for layer in landing_layers:
            pieces, length = setting['landing metal'][layer]
            out.write(f'# landing metal {layer} count {pieces}, length {length:.2f} um\n')
        total, alone = setting['stray vias']
        out.write(f'# vias outside pin stacks {total}, {alone} listed alone, {total - alone} at reported metal\n')
        out.write(f'# off the rule: {summary}\n')
        for layer in sorted(setting['length']):
            out.write(f'# wire {layer} {setting["length"][layer]:.1f} um\n')
        for kind, text in found:
            out.write(f'{kind:<11} {text}\n')
    print(f'trunk report: {stack_count} pin stacks at {cell_pins} cell pins on trunk nets')
    print(f'trunk report: off the rule: {summary}, see {args.report}')
    return 1 if found or not trunks else 0


if __name__ == '__main__':
    sys.exit(main())
