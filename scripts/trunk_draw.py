#!/usr/bin/env python3
"""Draw the wiring of the trunk nets of a placed DEF on the trunk tracks, from their pin stacks, ahead of routing."""
import argparse
import ctypes
import heapq
import math
import time
import re
import sys
from collections import defaultdict

import numpy

import trunk_report as trunk
from trunk_stack import route_text

FREE = 0
TAKEN = -1
ROUTE_KINDS = ('ROUTED', 'FIXED', 'COVER', 'NEW')


class Grid:
    """Nodes of the two trunk layers on their tracks, each free, taken, or held for one net."""

    def __init__(self, setting):
        self.units = setting['units']
        self.x0, self.x_pitch, self.columns = setting['x tracks']
        self.y0, self.y_pitch, self.rows = setting['y tracks']
        self.width = setting['width']
        self.spacing = setting['spacing']
        self.layers = setting['layers']

        # Node boxes tile the wire on its own layer and reach half a wire width across it
        half = self.width // 2
        self.half = {self.layers[0]: (half, self.y_pitch // 2), self.layers[1]: (self.x_pitch // 2, half)}
        self.nodes = {layer: numpy.zeros((self.columns, self.rows), dtype=numpy.int32) for layer in self.layers}

    def x(self, column):
        return self.x0 + column * self.x_pitch

    def y(self, row):
        return self.y0 + row * self.y_pitch

    def span(self, low, high, start, pitch, count, reach):
        """Indices of the nodes whose box, grown by reach, overlaps low to high."""
        low, high = math.floor(low), math.ceil(high)
        first = max(0, (low - reach - start) // pitch + 1)
        last = min(count - 1, -((start - high - reach) // pitch) - 1)
        return first, last

    def mark(self, layer, rect, owner, spacing=None):
        """Hold the nodes within the spacing of a shape for its owner, or take them where another owner holds them."""
        if layer not in self.nodes:
            return
        spacing = self.spacing if spacing is None else spacing
        half_x, half_y = self.half[layer]
        first_x, last_x = self.span(rect[0], rect[2], self.x0, self.x_pitch, self.columns, half_x + spacing)
        first_y, last_y = self.span(rect[1], rect[3], self.y0, self.y_pitch, self.rows, half_y + spacing)
        if first_x > last_x or first_y > last_y:
            return
        region = self.nodes[layer][first_x:last_x + 1, first_y:last_y + 1]
        if owner == TAKEN:
            region[:] = TAKEN
            return
        region[(region != FREE) & (region != owner)] = TAKEN
        region[region == FREE] = owner


def read_special(path, vias, layers):
    """Shapes of the special nets on the given layers, as (layer, rect); any token not understood stops the read."""
    shapes = []
    for section, lines in trunk.def_statements(path, ('SPECIALNETS',)):
        if section != 'SPECIALNETS':
            continue
        tokens = ' '.join(text for _, text in lines).split()
        index = 2
        while tokens[index] == '(':
            index = tokens.index(')', index) + 1
        layer = width = point = None
        while index < len(tokens):
            token = tokens[index]
            if token == '+' and tokens[index + 1] in ROUTE_KINDS[:3] or token == 'NEW':
                index += 1 if token == 'NEW' else 2
                layer, width, point = tokens[index], int(tokens[index + 1]), None
                index += 2
            elif token == '+' and tokens[index + 1] in ('SHAPE', 'USE', 'MASK', 'STYLE', 'SOURCE', 'WEIGHT'):
                index += 3
            elif token == '+' and tokens[index + 1] == 'RECT':
                rect_layer = tokens[index + 2]
                x1, y1, x2, y2 = (int(tokens[index + k]) for k in (4, 5, 8, 9))
                shapes.append((rect_layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 11
            elif token == '(':
                x = point[0] if tokens[index + 1] == '*' else int(tokens[index + 1])
                y = point[1] if tokens[index + 2] == '*' else int(tokens[index + 2])
                end = tokens.index(')', index)
                if point is not None and (x, y) != point:
                    half = width // 2
                    shapes.append((layer, (min(point[0], x) - half, min(point[1], y) - half,
                                           max(point[0], x) + half, max(point[1], y) + half)))
                point = (x, y)
                index = end + 1
            elif token in vias and point is not None:
                for via_layer, rects in vias[token]['pads'].items():
                    if via_layer in layers:
                        for rect in rects:
                            shapes.append((via_layer, (point[0] + rect[0], point[1] + rect[1],
                                                       point[0] + rect[2], point[1] + rect[3])))
                index += 1
            elif token == ';':
                break
            else:
                raise trunk.InputError(f'cannot read "{token}" in special net {tokens[1]}')
    return [(layer, rect) for layer, rect in shapes if layer in layers]


def read_pins(path, layers):
    """Shapes of the block's pins on the given layers, as (net, layer, rect)."""
    pins = []
    text = open(path).read()
    section = text.split('\nPINS ', 1)[1].split('\nEND PINS', 1)[0]
    for statement in section.split(';'):
        net = re.search(r'\+ NET (\S+)', statement)
        placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', statement)
        if not net or not placed:
            continue
        x, y, orient = int(placed[1]), int(placed[2]), placed[3]
        for layer, x1, y1, x2, y2 in re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement):
            if layer not in layers:
                continue
            (ax, ay), (bx, by) = trunk.orient_point(int(x1), int(y1), orient), trunk.orient_point(int(x2), int(y2), orient)
            pins.append((net[1], layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    return pins


class Router:
    """A search over the nodes of the two trunk layers: wires run along their layer's direction, vias join the layers."""

    def __init__(self, grid, via_cost, greed, library=None):
        self.grid = grid
        self.via_cost = via_cost
        self.greed = greed
        self.bottom, self.top = grid.layers
        self.native = None
        if library:
            # The same search in C (scripts/trunk_search.c), which make builds
            native = ctypes.CDLL(library)
            native.trunk_search_init.argtypes = [ctypes.c_int, ctypes.c_int]
            pointer = numpy.ctypeslib.ndpointer(dtype=numpy.int32, flags='C_CONTIGUOUS')
            native.trunk_search.argtypes = [pointer, pointer, ctypes.c_int32, pointer, ctypes.c_int, pointer, ctypes.c_int,
                                            pointer, ctypes.c_int] + [ctypes.c_int] * 4 + [ctypes.c_int64] * 5 + \
                                           [ctypes.c_double, pointer, ctypes.c_int64]
            native.trunk_search.restype = ctypes.c_int64
            if native.trunk_search_init(grid.columns, grid.rows):
                raise MemoryError('no memory for the native search')
            self.native = native

    def native_route(self, owner, sources, targets, window, own):
        """Router.route through the C search."""
        grid = self.grid
        number = {self.bottom: 0, self.top: 1}

        def triples(nodes):
            array = numpy.array([(number[layer], column, row) for layer, column, row in nodes] or [(0, 0, 0)],
                                dtype=numpy.int32).reshape(-1)
            return array, len(nodes)

        source_array, source_count = triples(sources)
        target_array, target_count = triples(targets)
        own_array, own_count = triples(own)
        size = 4 * (grid.columns + grid.rows) + 1000
        while True:
            path = numpy.zeros(3 * size, dtype=numpy.int32)
            length = self.native.trunk_search(grid.nodes[self.bottom], grid.nodes[self.top], owner, source_array,
                                              source_count, target_array, target_count, own_array, own_count, *window,
                                              grid.x0, grid.x_pitch, grid.y0, grid.y_pitch, self.via_cost, self.greed,
                                              path, size)
            if length >= 0:
                break
            if size > 2 * grid.columns * grid.rows:
                raise MemoryError('the native search ran out of memory')
            size *= 4
        if not length:
            return None
        layers = (self.bottom, self.top)
        return [(layers[path[3 * k]], int(path[3 * k + 1]), int(path[3 * k + 2])) for k in range(length)]

    def route(self, owner, sources, targets, window, own):
        """Cheapest path from any source node to any target node inside the window; nodes are (layer, column, row).
        A new node may not stand beside the net's own metal (own) across its track, nor meet the tree (sources) end on
        but where it leaves it, since the two would lie closer than the spacing or close a ring; and a path may not
        change layer twice one pitch apart, since its two wires on the other layer would then stand on neighbouring
        tracks. The estimate is weighted by the greed, which finds a path sooner for a little more wire."""
        if self.native:
            return self.native_route(owner, sources, targets, window, own)
        grid = self.grid
        free = {layer: grid.nodes[layer] for layer in grid.layers}
        goals = set(targets)
        aims = [(grid.x(column), grid.y(row)) for _, column, row in targets]
        x_low, y_low, x_high, y_high = window

        greed = self.greed

        def estimate(column, row):
            x, y = grid.x(column), grid.y(row)
            return greed * min(abs(x - ax) + abs(y - ay) for ax, ay in aims)

        cost = {}
        before = {}
        queue = []
        for node in sources:
            cost[node] = 0
            before[node] = None
            heapq.heappush(queue, (estimate(node[1], node[2]), 0, node))
        while queue:
            _, spent, node = heapq.heappop(queue)
            spent = -spent
            if spent > cost.get(node, spent):
                continue
            if node in goals:
                path = []
                while node is not None:
                    path.append(node)
                    node = before[node]
                return path[::-1]
            layer, column, row = node
            if layer == self.bottom:
                steps = [((layer, column, row - 1), grid.y_pitch), ((layer, column, row + 1), grid.y_pitch),
                         ((self.top, column, row), self.via_cost)]
            else:
                steps = [((layer, column - 1, row), grid.x_pitch), ((layer, column + 1, row), grid.x_pitch),
                         ((self.bottom, column, row), self.via_cost)]
            back = before[node]
            jogged = back is not None and back[0] == layer and before[back] is not None and before[back][0] != layer
            for step, price in steps:
                step_layer, step_column, step_row = step
                if jogged and step_layer != layer:
                    continue
                if not (x_low <= step_column <= x_high and y_low <= step_row <= y_high):
                    continue
                holder = free[step_layer][step_column, step_row]
                if holder != FREE and holder != owner:
                    continue
                if step in sources:
                    continue
                if step_layer == self.bottom:
                    beside = [(step_layer, step_column + side, step_row + along) for side in (-1, 1) for along in (-1, 0, 1)]
                    ends = ((step_layer, step_column, step_row - 1), (step_layer, step_column, step_row + 1))
                else:
                    beside = [(step_layer, step_column + along, step_row + side) for side in (-1, 1) for along in (-1, 0, 1)]
                    ends = ((step_layer, step_column - 1, step_row), (step_layer, step_column + 1, step_row))
                if any(other in own for other in beside):
                    continue
                if any(other != node and other in sources for other in ends):
                    continue
                total = spent + price
                if total < cost.get(step, total + 1):
                    cost[step] = total
                    before[step] = node
                    heapq.heappush(queue, (total + estimate(step_column, step_row), -total, step))
        return None


def terminals(point, grid):
    """The nodes of the lower trunk layer on the stack's track next to its point, and the track."""
    column, offset = divmod(point[0] - grid.x0, grid.x_pitch)
    if offset:
        return None, None
    row = (point[1] - grid.y0) // grid.y_pitch
    rows = {row} if grid.y(row) == point[1] else {row, row + 1}
    return [(grid.layers[0], column, r) for r in sorted(rows) if 0 <= r < grid.rows], column


def draw_net(name, net, owner, stacks, port_nodes, router, grid, margins, reaches=None):
    """Route one trunk net from stack to stack; returns its wires and vias, or the cause of a miss. Reaches give,
    for the stacks on gate inputs, how many rows the lower layer's wire through them may reach either way."""
    layer = grid.layers[0]
    # Cut the lower layer's track of each gate input's stack just past its reach, for this net only, so that the wire
    # that joins the gate on that layer stays within the antenna ratio
    cuts = []
    for point, rows in (reaches or {}).items():
        column, offset = divmod(point[0] - grid.x0, grid.x_pitch)
        row = (point[1] - grid.y0) // grid.y_pitch
        if offset:
            continue
        for cut in (row - rows - 1, row + rows + 2):
            if 0 <= cut < grid.rows and grid.nodes[layer][column, cut] == FREE:
                cuts.append((column, cut))
    for column, cut in cuts:
        grid.nodes[layer][column, cut] = TAKEN
    try:
        return draw_tree(name, net, owner, stacks, port_nodes, router, grid, margins)
    finally:
        for column, cut in cuts:
            grid.nodes[layer][column, cut] = FREE


def draw_tree(name, net, owner, stacks, port_nodes, router, grid, margins):
    """Route one trunk net from stack to stack on the grid as it stands."""
    layer = grid.layers[0]
    if len(stacks) < sum(1 for inst, _ in net.pins if inst != 'PIN'):
        return None, 'a cell pin without a stack'
    pins = []
    for point in stacks:
        nodes, column = terminals(point, grid)
        if nodes is None:
            return None, 'a stack off the trunk tracks'
        nodes = [node for node in nodes if grid.nodes[layer][node[1], node[2]] in (FREE, owner)]
        if not nodes:
            return None, 'a stack whose track is taken next to it'
        pins.append((point, nodes))
    if port_nodes:
        nodes = [node for node in port_nodes if grid.nodes[node[0]][node[1], node[2]] in (FREE, owner)]
        if not nodes:
            return None, 'a port whose track is taken'
        pins.append((None, nodes))
    if len(pins) < 2:
        return None, 'fewer than two stacks'
    columns = [node[1] for _, nodes in pins for node in nodes]
    rows = [node[2] for _, nodes in pins for node in nodes]

    # Grow the tree from the first stack, joining the nearest stack that is left each time
    pin_nodes = {node for _, nodes in pins for node in nodes}
    first = pins[0][1][0] if pins[0][0] is None else min(pins[0][1], key=lambda node: abs(grid.y(node[2]) - pins[0][0][1]))
    tree = {first}
    reached = {0: first}
    edges = set()
    left = set(range(1, len(pins)))
    while left:
        targets = {node: index for index in left for node in pins[index][1]}
        path = None
        for margin in margins:
            window = (max(0, min(columns) - margin), max(0, min(rows) - margin),
                      min(grid.columns - 1, max(columns) + margin), min(grid.rows - 1, max(rows) + margin))
            path = router.route(owner, tree, list(targets), window, tree | pin_nodes)
            if path:
                break
        if not path:
            return None, 'no clear path on the trunk tracks'
        index = targets[path[-1]]
        reached[index] = path[-1]
        left.discard(index)
        for first, second in zip(path, path[1:]):
            edges.add((first, second) if first < second else (second, first))
        tree.update(path)

    # Join the nodes along each track into wires, with each stack's piece to its node, and end each wire at the
    # last stack, via or port node on it, since a wire end past them is a dead end to the router
    lines = defaultdict(list)
    anchors = defaultdict(set)
    vias = []
    for first, second in sorted(edges):
        if first[0] != second[0]:
            vias.append((grid.x(first[1]), grid.y(first[2])))
            anchors[(layer, grid.x(first[1]))].add(grid.y(first[2]))
            anchors[(grid.layers[1], grid.y(first[2]))].add(grid.x(first[1]))
        elif first[0] == layer:
            lines[(layer, grid.x(first[1]))].append(sorted((grid.y(first[2]), grid.y(second[2]))))
        else:
            lines[(first[0], grid.y(first[2]))].append(sorted((grid.x(first[1]), grid.x(second[1]))))
    for index, (point, nodes) in enumerate(pins):
        node = reached[index]
        if point is None:
            for port_layer, column, row in nodes:
                if port_layer == layer:
                    anchors[(layer, grid.x(column))].add(grid.y(row))
                else:
                    anchors[(port_layer, grid.y(row))].add(grid.x(column))
            continue
        anchors[(layer, point[0])].add(point[1])
        if grid.y(node[2]) != point[1]:
            lines[(layer, point[0])].append(sorted((point[1], grid.y(node[2]))))
    wires = []
    for (wire_layer, place), spans in lines.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            inside = [at for at in anchors[(wire_layer, place)] if low <= at <= high]
            if not inside:
                continue
            low, high = min(inside), max(inside)
            if low == high:
                continue
            if wire_layer == layer:
                wires.append((wire_layer, None, (place, low), (place, high), None, None))
            else:
                wires.append((wire_layer, None, (low, place), (high, place), None, None))
    return (wires, vias), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True, help='technology LEF first, then the cell LEFs')
    parser.add_argument('--rule', default='clock_trunk', help='non-default rule of the trunk nets')
    parser.add_argument('--layers', default='Metal4,Metal5', help='trunk layers, bottom up')
    parser.add_argument('--via', default='Via4_YX', help='via between the trunk layers')
    parser.add_argument('--via-cost', type=float, default=4.0, help='price of a via in um of wire')
    parser.add_argument('--greed', type=float, default=1.0, help='weight of the distance estimate of the search, 1 or more')
    parser.add_argument('--search-library', help='the search built from trunk_search.c; without it the search runs in Python')
    parser.add_argument('--antenna-ratio', type=float, default=180.0,
                        help='largest ratio of the lower trunk layer\'s wire area to the gate area that it joins alone')
    parser.add_argument('--nets', type=int, help='draw only this many of the shortest nets, to compare the two searches')
    parser.add_argument('--margins', default='60,300,1200,6000', help='search windows around a net, in tracks, tried in turn')
    parser.add_argument('--report', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--trunks-out', help='a copy of the output with the trunk nets alone, for the wiring checks')
    args = parser.parse_args()
    try:
        lef = trunk.Lef()
        for path in args.lef:
            trunk.read_lef(path, lef)
        layers = args.layers.split(',')
        print(f'trunk draw: reading {args.def_file}')
        units, vias, rules, components, nets, _ = trunk.read_def(
            args.def_file, lef, lambda net, components: net.rule == args.rule)
        text = open(args.def_file).read()
        tracks = {}
        for axis, start, count, step, layer in re.findall(r'^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;', text, re.M):
            tracks[(layer, axis)] = (int(start), int(step), int(count))
        if (layers[0], 'X') not in tracks or (layers[1], 'Y') not in tracks:
            raise trunk.InputError('no tracks for the trunk layers in the DEF')
        if args.rule not in rules or any(layer not in rules[args.rule] for layer in layers):
            raise trunk.InputError(f'no width of rule {args.rule} on {args.layers}')
        spacing_text = re.search(r'- ' + re.escape(args.rule) + r'\b(.*?);', text.split('NONDEFAULTRULES', 1)[1], re.S)[1]
        spacings = {layer: int(value) for layer, value in re.findall(r'\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)', spacing_text)}
        if any(layer not in spacings for layer in layers):
            raise trunk.InputError(f'no spacing of rule {args.rule} on {args.layers}')
        special = read_special(args.def_file, vias, set(layers))
        block_pins = read_pins(args.def_file, set(layers))
    except (trunk.InputError, OSError, ValueError, IndexError, TypeError) as error:
        print(f'trunk draw: error: {error}', file=sys.stderr)
        return 2
    widths = {layer: rules[args.rule][layer] for layer in layers}
    if len(set(widths.values())) != 1 or len(set(spacings.values())) != 1:
        print('trunk draw: error: the trunk layers need one width and one spacing', file=sys.stderr)
        return 2
    setting = {'units': units, 'x tracks': tracks[(layers[0], 'X')], 'y tracks': tracks[(layers[1], 'Y')],
               'width': widths[layers[0]], 'spacing': spacings[layers[0]], 'layers': layers}
    grid = Grid(setting)
    print(f'trunk draw: {grid.columns} x {grid.rows} nodes a layer, wires {grid.width / units:.2f} um wide '
          f'and {grid.spacing / units:.2f} um apart')

    # Take the nodes near the supply grid, the macros and the block's other pins
    for layer, rect in special:
        grid.mark(layer, rect, TAKEN)
    print(f'trunk draw: {len(special)} supply shapes on {args.layers}')
    macros = 0
    for name, (master, placement) in components.items():
        macro = lef.macros.get(master)
        if not macro or not placement or macro['size'][1] < 10:
            continue
        left, bottom, orient = placement
        width, height = (round(size * units) for size in macro['size'])
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        grid.mark(layers[0], (left, bottom, left + width, bottom + height), TAKEN)
        macros += 1
    print(f'trunk draw: {macros} macros block {layers[0]}')
    owners = {}
    trunk_names = sorted(name for name, net in nets.items() if net.rule == args.rule)
    for number, name in enumerate(trunk_names, 1):
        owners[name] = number
    port_nodes = defaultdict(list)
    for net_name, layer, rect in block_pins:
        owner = owners.get(net_name, TAKEN)
        grid.mark(layer, rect, owner)
        if owner != TAKEN:
            first_x, last_x = grid.span(rect[0], rect[2], grid.x0, grid.x_pitch, grid.columns, 0)
            first_y, last_y = grid.span(rect[1], rect[3], grid.y0, grid.y_pitch, grid.rows, 0)
            port_nodes[net_name] += [(layer, column, row) for column in range(first_x, last_x + 1)
                                     for row in range(first_y, last_y + 1)]
    print(f'trunk draw: {len(block_pins)} block pins on {args.layers}, '
          f'{len(port_nodes)} of them on trunk nets')

    # Hold the nodes beside each stack for its net
    stacks = {}
    top_via = {name for name, via in vias.items() if via.get('layers') and via['layers'][1] == layers[0]}
    half = grid.width // 2
    for name in trunk_names:
        net = nets[name]
        stacks[name] = sorted({point for via, point, _ in net.vias if via in top_via})
        for point in stacks[name]:
            grid.mark(layers[0], (point[0] - half, point[1] - half, point[0] + half, point[1] + half), owners[name])

    # The reach of the lower layer's wire through each stack on a gate input: the antenna ratio of that wire, its area
    # over the gate's, stays within the limit; a wire through two gates' stacks is held to the smaller gate's reach
    reaches = defaultdict(dict)
    width_um = grid.width / units
    for name in trunk_names:
        for point in stacks[name]:
            found = trunk.cell_pin_at(point, nets[name], {'landing layers': ['Metal1'], 'components': components,
                                                          'lef': lef, 'units': units})
            if not found:
                continue
            master = components[found[0]][0]
            gate = lef.macros[master]['pins'][found[1]].get('gate area', 0.0)
            if gate > 0:
                # The wire may run either way from the stack, so each way gets half the length that the ratio allows
                length = args.antenna_ratio * gate / width_um - 2 * width_um
                reaches[name][point] = max(1, int(length / 2 * units // grid.y_pitch))
    print(f'trunk draw: {sum(len(points) for points in reaches.values())} stacks on gate inputs, lower layer reach '
          f'{min((r for points in reaches.values() for r in points.values()), default=0) * grid.y_pitch / units:.0f} um '
          f'either way at least, '
          f'for an antenna ratio of {args.antenna_ratio:.0f}')

    # Draw the shortest nets first, so that the long ones go round them
    def extent(name):
        points = stacks[name] + [(grid.x(column), grid.y(row)) for _, column, row in port_nodes.get(name, [])]
        if not points:
            return 0
        return max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)

    router = Router(grid, round(args.via_cost * units), args.greed, args.search_library)
    margins = [int(value) for value in args.margins.split(',')]
    base = {layer: nodes.copy() for layer, nodes in grid.nodes.items()}

    def draw_all(order):
        """Draw the nets in the given order on a grid that holds only the fixed shapes and the stacks."""
        for layer in layers:
            grid.nodes[layer][:] = base[layer]
        drawn = {}
        missed = defaultdict(list)
        started = time.time()
        for count, name in enumerate(order, 1):
            result, cause = draw_net(name, nets[name], owners[name], stacks[name], port_nodes.get(name), router, grid,
                                     margins, reaches.get(name))
            if result is None:
                missed[cause].append(name)
            else:
                wires, points = result
                drawn[name] = result
                for layer, _, start, end, _, _ in wires:
                    grid.mark(layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                      max(start[0], end[0]) + half, max(start[1], end[1]) + half), owners[name])
                for point in points:
                    for layer in layers:
                        grid.mark(layer, (point[0] - half, point[1] - half, point[0] + half, point[1] + half),
                                  owners[name])
            if count % 200 == 0:
                print(f'trunk draw: {count} of {len(order)} nets, {len(drawn)} drawn, {time.time() - started:.0f} s')
        return drawn, missed

    # Draw the shortest nets first, so that the long ones go round them; if some find no clear path, draw again from
    # the start with those first, and keep the pass that misses fewer
    order = sorted(trunk_names, key=extent)[:args.nets]
    drawn, missed = draw_all(order)
    blocked = missed.get('no clear path on the trunk tracks', [])
    if blocked:
        print(f'trunk draw: {len(blocked)} nets found no clear path, drawing again with them first')
        first = len(drawn)
        again, again_missed = draw_all(sorted(blocked, key=extent) + [name for name in order if name not in blocked])
        if len(again) > first:
            drawn, missed = again, again_missed
        print(f'trunk draw: the first pass drew {first} nets, the second {len(again)}; keeping the pass with {len(drawn)}')

    # Report the drawn and the missed nets
    length = defaultdict(int)
    via_count = 0
    for name, (wires, points) in drawn.items():
        via_count += len(points)
        for layer, _, start, end, _, _ in wires:
            length[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
    pins_missed = sum(len(stacks[name]) for names in missed.values() for name in names)
    with open(args.report, 'w') as report:
        report.write(f'# trunk nets {len(trunk_names)}, drawn {len(drawn)}, missed {len(trunk_names) - len(drawn)} '
                     f'with {pins_missed} stacks\n')
        report.write('# wire ' + ', '.join(f'{layer} {length[layer] / units:.0f} um' for layer in layers)
                     + f', {via_count} vias {args.via}\n')
        for cause, names in sorted(missed.items()):
            for name in names:
                report.write(f'missed  {name}  {cause}\n')
    print(f'trunk draw: {len(drawn)} of {len(trunk_names)} trunk nets drawn, '
          + ', '.join(f'{layer} {length[layer] / units:.0f} um' for layer in layers) + f', {via_count} vias')
    for cause, names in sorted(missed.items()):
        print(f'trunk draw: {len(names):5d} nets missed: {cause}')

    # Write the DEF with the drawn wiring added to the stacks of each net
    for name, (wires, points) in drawn.items():
        nets[name].wires.extend(wires)
        nets[name].vias.extend((args.via, point, 'N') for point in points)
    with open(args.def_file) as source, open(args.out, 'w') as out:
        in_nets = False
        statement = []
        for line in source:
            if line.startswith('NETS '):
                in_nets = True
            elif line.startswith('END NETS'):
                in_nets = False
            if not in_nets or (not statement and not line.lstrip().startswith('- ')):
                out.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ''.join(statement)
            statement = []
            name = text.split()[1]
            if name in drawn:
                head = re.split(r'\s\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s', text, maxsplit=1)[0].rstrip().rstrip(';').rstrip()
                text = head + route_text(nets[name], vias) + ' ;\n'
            out.write(text)
    print(f'trunk draw: wrote {args.out}')

    # Keep only the trunk nets in a copy, so that the wiring checks see no unrouted signal net
    if args.trunks_out:
        with open(args.out) as source:
            head, rest = source.read().split('\nNETS ', 1)
        body, tail = rest.split('\nEND NETS', 1)
        statements = [part + ';\n' for part in body.split(' ;\n', 1)[1].split(';\n') if part.strip()]
        kept = [text for text in statements if f'NONDEFAULTRULE {args.rule}' in text]
        with open(args.trunks_out, 'w') as out:
            out.write(f'{head}\nNETS {len(kept)} ;\n{"".join(kept)}END NETS{tail}')
        print(f'trunk draw: wrote {args.trunks_out} with {len(kept)} trunk nets')
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())
