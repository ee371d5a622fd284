#!/usr/bin/env python3
"""Stack the jogged pin vias of the trunk nets of a routed DEF on the cell pin, and join them on the trunk layer."""
import argparse
import re
import sys
from collections import defaultdict

import trunk_report as trunk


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
            continue
        names = {pair: net.vias[next(iter(by_pair[pair]))][0] for pair in chain}
        drop_vias.update(group_vias)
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
        corner = (top[0], bottom[1])
        for start, end in ((bottom, corner), (corner, top)):
            if start != end:
                new_wires.append((trunk_layer, None, start, end, None, None))
        stacked += 1
    if not stacked:
        return 0
    net.wires = [wire for k, wire in enumerate(net.wires) if k not in drop_wires] + new_wires
    net.patches = [patch for k, patch in enumerate(net.patches) if k not in drop_patches] + new_patches
    net.vias = [via for k, via in enumerate(net.vias) if k not in drop_vias] + new_vias
    return stacked


def read_keep(reports, distance, units):
    """Return the areas around the violations of router reports, in DEF units."""
    areas = []
    for path in reports:
        for x1, y1, x2, y2 in re.findall(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)', open(path).read()):
            areas.append(tuple(round((float(value) + grow) * units)
                               for value, grow in ((x1, -distance), (y1, -distance), (x2, distance), (y2, distance))))
    if reports:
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
    parser.add_argument('--keep-distance', type=float, default=1.5, help='reach of a kept violation, in um')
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
    keep = read_keep(args.keep, args.keep_distance, units)
    setting = {'units': units, 'lef': lef, 'vias': vias, 'components': components, 'trunk layers': trunk_layers,
               'landing layers': landing, 'directions': directions, 'keep': keep}

    # Restack the pin accesses of every trunk net
    changed = {}
    total = 0
    for name, net in nets.items():
        if net.rule != args.rule or not net.routed:
            continue
        count = stack_net(net, setting)
        if count:
            changed[name] = route_text(net, vias)
            total += count
    print(f'trunk stack: {total} pin accesses of {len(changed)} nets stacked on the point of their trunk wire')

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
