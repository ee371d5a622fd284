#!/usr/bin/env python3
"""Stack the jogged pin vias of the trunk nets of a routed DEF on the cell pin, and join them on the trunk layer."""
import argparse
import re
import sys
from collections import defaultdict

import trunk_masters
import trunk_report as trunk
from trunk_hold import least_spacing, violation_areas

BUCKET = 10000


def wire_rect(wire, width):
    layer, taper, (x0, y0), (x1, y1), before, after = wire
    half = width / 2
    before = half if before is None else before
    after = half if after is None else after
    if y0 == y1:
        low, high = (x0 - before, x1 + after) if x0 < x1 else (x1 - after, x0 + before)
        return (low, y0 - half, high, y0 + half)
    low, high = (y0 - before, y1 + after) if y0 < y1 else (y1 - after, y0 + before)
    return (x0 - half, low, x0 + half, high)


def relative_point(point, macro, placement, units):
    """Place a DEF point back into the cell's LEF frame, in um."""
    left, bottom, orient = placement
    width, height = (round(size * units) for size in macro['size'])
    x, y = point[0] - left, point[1] - bottom
    if orient in ('S', 'FN'):
        x = width - x
    if orient in ('S', 'FS'):
        y = height - y
    return x / units - macro['origin'][0], y / units - macro['origin'][1]


def join_rects(point, top, setting):
    """Full-width rectangles of the Metal4 join from a stack point to the trunk wire's via."""
    half = setting['half width']
    corner = (top[0], point[1])
    rects = []
    for start, end in ((point, corner), (corner, top)):
        rects.append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                      max(start[0], end[0]) + half, max(start[1], end[1]) + half))
    return rects


def crowded(rects, setting, inst, pin):
    """Whether the rectangles come closer than the rule's spacing to the trunk layer metal of another net."""
    gap = setting['spacing']
    owner = setting['owner']
    for rect in rects:
        for bucket in range((rect[0] - gap) // BUCKET, (rect[2] + gap) // BUCKET + 1):
            for other, name in setting['index'][bucket]:
                if name == owner:
                    continue
                if other[0] < rect[2] + gap and rect[0] < other[2] + gap and other[1] < rect[3] + gap and rect[1] < other[3] + gap:
                    return True
    return False


def index_net(net, setting):
    """Enter the Metal4 wires of a net into the index, at the rule's width."""
    half = setting['half width']
    layer = setting['trunk layers'][0]
    for wire in net.wires:
        if wire[0] != layer:
            continue
        (x0, y0), (x1, y1) = wire[2], wire[3]
        rect = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        for bucket in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            setting['index'][bucket].append((rect, net.name))


def merge_wires(wires, layers, vias=None, reach=0, loose=()):
    """Join plain collinear wires on the trunk layers that overlap or touch, so that no piece lies over another, and
    end each at the via or wire that it serves where that lies within reach of its end."""
    kept, lines = [], defaultdict(list)
    crossing = defaultdict(list)
    for wire in wires:
        layer, taper, start, end, before, after = wire
        if start[0] == end[0]:
            crossing[(layer, 'y')].append((start[0], min(start[1], end[1]), max(start[1], end[1])))
        else:
            crossing[(layer, 'x')].append((start[1], min(start[0], end[0]), max(start[0], end[0])))
        if layer not in layers or taper is not None or before is not None or after is not None:
            kept.append(wire)
        elif start[0] == end[0]:
            lines[(layer, 'x', start[0])].append(tuple(sorted((start[1], end[1]))))
        else:
            lines[(layer, 'y', start[1])].append(tuple(sorted((start[0], end[0]))))
    for (layer, axis, place), spans in lines.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            if vias is not None:
                # Points where a via or a wire across the line meets it
                stops = {point[1] if axis == 'x' else point[0] for point in vias.get(layer, ())
                         if (point[0] if axis == 'x' else point[1]) == place}
                stops.update(at for at, first, last in crossing[(layer, axis)] if first <= place <= last)
                stops = sorted(stops)
                inside = [stop for stop in stops if low - reach <= stop <= high + reach]
                if inside:
                    ends = ((place, low), (place, high)) if axis == 'x' else ((low, place), (high, place))

                    # An end just past its via stops there, and an end left at a removed via at the last stop before it
                    if abs(inside[0] - low) <= reach or (ends[0] in loose and low not in stops):
                        low = inside[0]
                    if abs(inside[-1] - high) <= reach or (ends[1] in loose and high not in stops):
                        high = inside[-1]
                if low == high:
                    continue
            if axis == 'x':
                kept.append((layer, None, (place, low), (place, high), None, None))
            else:
                kept.append((layer, None, (low, place), (high, place), None, None))
    return kept


def planned_point(inst, pin, bottom, top, setting):
    """Pick the stack point of a trunk pin: a track on the pin, the trunk wire's own if it has one, apart from the
    cell's other trunk stack and from the stacks already placed beside it."""
    lef, units = setting['lef'], setting['units']
    master, placement = setting['components'][inst]
    macro = lef.macros[master]
    key = (master, pin)
    if key not in setting['points']:
        setting['points'][key] = trunk_masters.stack_points(macro, pin, setting['pads'], setting['pitch'])
    _, bottom_y = relative_point(bottom, macro, placement, units)
    apart = round(setting['apart'] * units)
    choices = []
    for x, fits in setting['points'][key]:
        ax, _ = trunk.place_point(x, 0.0, macro, placement, units)
        if any(abs(ax - other) < apart for other in setting['chosen'][inst].values()):
            continue
        name, y = min(((name, min(heights, key=lambda h: abs(h - bottom_y))) for name, heights in fits),
                      key=lambda entry: abs(entry[1] - bottom_y))
        point = trunk.place_point(x, y, macro, placement, units)
        if top is not None and crowded(join_rects(point, top, setting), setting, inst, pin):
            continue
        row = point[1] // setting['row height']
        if any(abs(point[0] - other) < apart for other in setting['placed'][row] | setting['placed'][row + 1]
               | setting['placed'][row - 1]):
            continue
        choices.append((abs(point[0] - (bottom if top is None else top)[0]), abs(point[1] - bottom[1]), point, name))
    if not choices:
        return None
    _, _, point, name = min(choices)
    setting['chosen'][inst][pin] = point[0]
    setting['placed'][point[1] // setting['row height']].add(point[0])
    return point, name


def stack_net(net, setting):
    """Move the lower vias of each jogged pin access onto the top via's point; return the accesses stacked."""
    vias, units, lef = setting['vias'], setting['units'], setting['lef']
    landing = setting['landing layers']

    # Gather the metal under the trunk layers with the vias' pads
    pieces = []
    for index, wire in enumerate(net.wires):
        if wire[0] in landing:
            pieces.append((wire_rect(wire, round(lef.width[wire[0]] * units)), 'wire', index, wire[0]))
    for index, (layer, taper, rect) in enumerate(net.patches):
        if layer in landing:
            pieces.append((rect, 'patch', index, layer))
    for index, (name, point, orient) in enumerate(net.vias):
        for layer, rects in trunk.via_pads(vias[name], point, orient).items():
            if layer in landing:
                pieces.extend((rect, 'via', index, layer) for rect in rects)

    # Join touching pieces on one layer, and pieces on two layers through a via
    parent = list(range(len(pieces)))

    def root(k):
        while parent[k] != k:
            parent[k] = parent[parent[k]]
            k = parent[k]
        return k

    by_via = defaultdict(list)
    for k, piece in enumerate(pieces):
        if piece[1] == 'via':
            by_via[piece[2]].append(k)
    for members in by_via.values():
        for k in members[1:]:
            parent[root(k)] = root(members[0])
    order = sorted(range(len(pieces)), key=lambda k: pieces[k][0][0])
    for position, k in enumerate(order):
        for j in order[position + 1:]:
            if pieces[j][0][0] > pieces[k][0][2]:
                break
            if pieces[j][3] == pieces[k][3] and trunk.touches(pieces[k][0], pieces[j][0]):
                parent[root(j)] = root(k)
    groups = defaultdict(list)
    for k in range(len(pieces)):
        groups[root(k)].append(pieces[k])

    # Restack each access whose vias stand on more than one point: a straight stack on the bottom via's point
    # on the cell pin, and a full-width trunk wire from there to the point where the trunk wire left before
    chain = list(zip(landing, landing[1:] + setting['trunk layers'][:1]))
    trunk_layer = setting['trunk layers'][0]
    drop_wires, drop_patches, drop_vias, new_vias, new_wires, new_patches = set(), set(), set(), [], [], []
    stacked = 0
    for group in groups.values():
        group_vias = {piece[2] for piece in group if piece[1] == 'via'}
        by_pair = defaultdict(set)
        for k in group_vias:
            by_pair[vias[net.vias[k][0]]['layers']].add(k)
        if any(len(by_pair[pair]) != 1 for pair in chain) or len(group_vias) != len(chain):
            continue
        bottom = net.vias[next(iter(by_pair[chain[0]]))][1]
        top = net.vias[next(iter(by_pair[chain[-1]]))][1]
        if any(trunk.inside(*point, area) for area in setting['keep'] for point in (bottom, top)):
            continue
        if bottom == top and len({net.vias[k][1] for k in group_vias}) == 1:
            owner = trunk.cell_pin_at(bottom, net, setting)
            if owner:
                setting['chosen'][owner[0]][owner[1]] = bottom[0]
                setting['placed'][bottom[1] // setting['row height']].add(bottom[0])
            continue
        names = {pair: net.vias[next(iter(by_pair[pair]))][0] for pair in chain}

        # Move the stack to the planned track on the pin
        owner = trunk.cell_pin_at(bottom, net, setting)
        if owner:
            planned = planned_point(*owner, bottom, top, setting)
            if planned:
                bottom, names[chain[0]] = planned
                setting['counts']['planned'] += 1
            else:
                setting['counts']['unplanned'] += 1
                setting['unplanned'][(setting['components'][owner[0]][0], owner[1])] += 1
        drop_vias.update(group_vias)
        setting['loose'][net.name].add(top)
        drop_wires.update(piece[2] for piece in group if piece[1] == 'wire')
        drop_patches.update(piece[2] for piece in group if piece[1] == 'patch')
        new_vias.extend((names[pair], bottom, 'N') for pair in chain)

        # Give each landing between two vias the metal of its minimum area, along the layer's direction
        for layer in landing[1:]:
            half_length = round(lef.area[layer] / lef.width[layer] * units / 2)
            half_width = round(lef.width[layer] * units / 2)
            if setting['directions'][layer] == 'VERTICAL':
                rect = (bottom[0] - half_width, bottom[1] - half_length, bottom[0] + half_width, bottom[1] + half_length)
            else:
                rect = (bottom[0] - half_length, bottom[1] - half_width, bottom[0] + half_length, bottom[1] + half_width)
            new_patches.append((layer, None, rect))
        # Cover the stack's top via with full-width metal of the trunk layer's minimum area
        half = max(round(lef.width[trunk_layer] * units),
                   round((lef.area[trunk_layer] ** 0.5) * units / 2 + 0.5))
        new_patches.append((trunk_layer, None, (bottom[0] - half, bottom[1] - half, bottom[0] + half, bottom[1] + half)))
        corner = (top[0], bottom[1])
        for start, end in ((bottom, corner), (corner, top)):
            if start != end:
                new_wires.append((trunk_layer, None, start, end, None, None))
        stacked += 1
    if not stacked:
        return 0
    net.wires = merge_wires([wire for k, wire in enumerate(net.wires) if k not in drop_wires] + new_wires,
                            setting['trunk layers'])
    net.patches = [patch for k, patch in enumerate(net.patches) if k not in drop_patches] + new_patches
    net.vias = [via for k, via in enumerate(net.vias) if k not in drop_vias] + new_vias
    return stacked


def read_keep(reports, mixed, distance, units, trunk_names):
    """Return the areas around the violations of router reports, in DEF units; in the mixed reports only those that
    involve another net."""
    areas = []
    for path in reports:
        areas.extend(violation_areas(path, distance, units))
    for path in mixed:
        areas.extend(violation_areas(path, distance, units, trunk_names))
    if reports or mixed:
        print(f'trunk stack: {len(areas)} violations keep the accesses within {distance} um as they are')
    return areas


def route_text(net, vias):
    """Write the routes of a net as DEF statements."""
    parts = []
    for layer, taper, start, end, before, after in net.wires:
        first = f'( {start[0]} {start[1]}{"" if before is None else f" {before}"} )'
        second = f'( {end[0]} {end[1]}{"" if after is None else f" {after}"} )'
        parts.append(f'{layer}{" TAPER" if taper == "TAPER" else ""} {first} {second}')
    for layer, taper, rect in net.patches:
        parts.append(f'{layer}{" TAPER" if taper == "TAPER" else ""} ( {rect[0]} {rect[1]} ) '
                     f'RECT ( 0 0 {rect[2] - rect[0]} {rect[3] - rect[1]} )')
    for name, point, orient in net.vias:
        parts.append(f'{vias[name]["layers"][0]} ( {point[0]} {point[1]} ) {name}{"" if orient == "N" else f" {orient}"}')
    return '\n      + ROUTED ' + '\n      NEW '.join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True, help='technology LEF first, then the cell LEFs')
    parser.add_argument('--rule', default='clock_trunk', help='non-default rule of the trunk nets')
    parser.add_argument('--layers', default='Metal4,Metal5', help='trunk layers, bottom up')
    parser.add_argument('--keep', action='append', default=[],
                        help='router report whose violations keep the accesses near them as they are')
    parser.add_argument('--keep-mixed', action='append', default=[],
                        help='router report whose violations between a trunk and another net keep the accesses near them')
    parser.add_argument('--keep-distance', type=float, default=1.5, help='reach of a kept violation, in um')
    parser.add_argument('--pitch', type=float, default=0.48, help='Metal4 track pitch, equal to the site width')
    parser.add_argument('--tracks', type=int, default=2, help='tracks between two trunk stacks of one cell or row')
    parser.add_argument('--row-height', type=float, default=3.78)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        lef = trunk.Lef()
        for path in args.lef:
            print(f'trunk stack: reading {path}')
            trunk.read_lef(path, lef)
        trunk_layers = args.layers.split(',')
        landing = lef.routing[:lef.routing.index(trunk_layers[0])]

        # Read the routes of the nets with the rule
        print(f'trunk stack: reading {args.def_file}')
        units, vias, rules, components, nets, _ = trunk.read_def(
            args.def_file, lef, lambda net, components: net.rule == args.rule)
    except (trunk.InputError, OSError, ValueError) as error:
        print(f'trunk stack: error: {error}', file=sys.stderr)
        return 2
    directions = dict(re.findall(r'^LAYER (\S+)\s*\n(?:(?!^END).*\n)*?\s*DIRECTION\s+(\w+)', open(args.lef[0]).read(), re.M))
    missing = [layer for layer in landing if layer not in directions]
    if missing:
        print(f'trunk stack: error: no direction of {", ".join(missing)} in {args.lef[0]}', file=sys.stderr)
        return 2
    trunk_names = {name for name, net in nets.items() if net.rule == args.rule}
    try:
        keep = read_keep(args.keep, args.keep_mixed, args.keep_distance, units, trunk_names)
    except (trunk.InputError, OSError) as error:
        print(f'trunk stack: error: {error}', file=sys.stderr)
        return 2
    pads = sorted((name, shapes['Metal1'][0]) for name, shapes in lef.vias.items()
                  if trunk_masters.SINGLE_CUT.match(name) and shapes.get('Metal1'))
    setting = {'units': units, 'lef': lef, 'vias': vias, 'components': components, 'trunk layers': trunk_layers,
               'landing layers': landing, 'directions': directions, 'keep': keep, 'pads': pads,
               'pitch': args.pitch, 'apart': args.pitch * args.tracks, 'row height': round(args.row_height * units),
               'points': {}, 'chosen': defaultdict(dict), 'placed': defaultdict(set), 'counts': defaultdict(int),
               'loose': defaultdict(set), 'unplanned': defaultdict(int)}

    # Index the trunk wires that the new joins must keep clear of
    setting['index'] = defaultdict(list)
    setting['half width'] = round(lef.width[trunk_layers[0]] * units)
    setting['spacing'] = round(2 * least_spacing(open(args.lef[0]).read(), trunk_layers[0]) * units)
    for net in nets.values():
        if net.rule == args.rule and net.routed:
            index_net(net, setting)

    # Restack the pin accesses of every trunk net
    changed = {}
    total = 0
    for name, net in nets.items():
        if net.rule != args.rule or not net.routed:
            continue
        setting['owner'] = name
        count = stack_net(net, setting)
        if count:
            index_net(net, setting)

        # Take tapered pieces on the trunk layers to full width, and join collinear pieces, which the router would
        # otherwise report as overlapping wires and dead ends
        wires = [wire if wire[0] not in trunk_layers or wire[1] != 'TAPER'
                 or any(trunk.inside(*wire[2], area) for area in keep)
                 else (wire[0], None) + wire[2:] for wire in net.wires]
        points = defaultdict(set)
        for via_name, point, _ in net.vias:
            for layer in vias[via_name]['layers']:
                points[layer].add(point)
        ported = any(inst == 'PIN' for inst, _ in net.pins)
        wires = merge_wires(wires, trunk_layers, None if ported else points, setting['half width'],
                            setting['loose'].pop(name, set()))
        if count or sorted(map(repr, wires)) != sorted(map(repr, net.wires)):
            net.wires = wires
            changed[name] = route_text(net, vias)
            total += count
    print(f'trunk stack: {total} pin accesses of {len(changed)} nets restacked, {setting["counts"]["planned"]} on a planned '
          f'track of the pin and {setting["counts"]["unplanned"]} on their Via1, where no track was clear')

    for (master, pin), count in sorted(setting['unplanned'].items(), key=lambda entry: -entry[1]):
        print(f'trunk stack: {count:5d} accesses of {master} {pin} without a clear track')

    # Write the DEF with the new routes of those nets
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
            if name in changed:
                head = re.split(r'\s\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s', text, maxsplit=1)[0].rstrip()
                text = head + changed[name] + ' ;\n'
            out.write(text)
    print(f'trunk stack: wrote {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
