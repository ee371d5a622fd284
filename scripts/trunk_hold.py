#!/usr/bin/env python3
"""Hold the trunk nets of a routed DEF, or every routed net but a given few, as special wiring while the router works
around them, and release them after."""
import argparse
import json
import re
import sys

import trunk_report as trunk


def statements(lines, section):
    """Yield (start, end) line ranges of the statements of one DEF section."""
    inside = False
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == [section]:
            inside = True
            continue
        if words[:2] == ['END', section]:
            return
        if not inside:
            continue
        if start is None and line.lstrip().startswith('- '):
            start = index
        if start is not None and line.rstrip().endswith(';'):
            yield start, index
            start = None


def violation_areas(path, distance, units, trunk_names=None):
    """Return the areas around the violations of a router report, in DEF units. Given the trunk nets, skip the
    violations among trunk nets alone, which the held copies' extra width makes and which go once they are released."""
    areas = []
    text = open(path).read()
    for block in text.split('violation type:')[1:]:
        box = re.search(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)', block)
        if not box:
            raise trunk.InputError(f'{path}: a violation without a box: "{block.strip()[:80]}"')
        sources = re.findall(r'(\w+):(\S+)', block.split('bbox')[0])
        if trunk_names is not None and sources and all(kind == 'net' and name in trunk_names for kind, name in sources):
            continue
        x1, y1, x2, y2 = (float(value) for value in box.groups())
        areas.append((round((x1 - distance) * units), round((y1 - distance) * units),
                      round((x2 + distance) * units), round((y2 + distance) * units)))
    return areas


def least_spacing(lef_text, layer):
    """Return a routing layer's least spacing in um from the technology LEF's text."""
    block = re.search(r'^LAYER ' + re.escape(layer) + r'\s*\n(.*?)^END ' + re.escape(layer), lef_text, re.M | re.S)
    if not block:
        raise trunk.InputError(f'no layer {layer} in the technology LEF')
    table = re.search(r'SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)', block[1], re.S)
    plain = re.search(r'^\s*SPACING\s+([\d.]+)\s*;', block[1], re.M)
    if not (table or plain):
        raise trunk.InputError(f'no spacing of {layer} in the technology LEF')
    return float((table or plain)[1])


def special_text(net, vias, widths, default_width, grid, grow):
    """Write the routes of a net as special wiring."""
    parts = []
    for layer, taper, start, end, before, after in net.wires:
        width = default_width[layer] if taper == 'TAPER' else widths.get(layer, default_width[layer])
        # A routed wire reaches half its width past each end point, and a special wire stops at them, so the held copy
        # runs on by that much; and a wire with the rule's spacing is held that much wider and longer on every side, so
        # that the router keeps the others at that spacing, ends included
        reach = [width // 2 if extension is None else extension for extension in (before, after)]
        width += 2 * grow.get(layer, 0)
        reach = [value + grow.get(layer, 0) for value in reach]
        step = [(end[0] > start[0]) - (end[0] < start[0]), (end[1] > start[1]) - (end[1] < start[1])]
        first = f'( {start[0] - step[0] * reach[0]} {start[1] - step[1] * reach[0]} )'
        second = f'( {end[0] + step[0] * reach[1]} {end[1] + step[1] * reach[1]} )'
        parts.append(f'{layer} {width} {first} {second}')
    for name, point, orient in net.vias:
        parts.append(f'{vias[name]["layers"][0]} 0 ( {point[0]} {point[1]} ) {name}{"" if orient == "N" else f" {orient}"}')
    text = '\n      + ROUTED ' + '\n      NEW '.join(parts) if parts else ''
    for layer, taper, rect in net.patches:
        # Special wiring wants one even side, so a patch with two odd sides grows by one grid step in the held copy
        x1, y1, x2, y2 = rect
        extra = grow.get(layer, 0)
        x1, y1, x2, y2 = x1 - extra, y1 - extra, x2 + extra, y2 + extra
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            x2 += grid
        text += f'\n      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )'
    return text


def wire_rects(net, vias, widths, default_width):
    """Every shape of a net's routing by layer, in DEF units."""
    shapes = []
    for layer, taper, start, end, before, after in net.wires:
        half = (default_width[layer] if taper == 'TAPER' else widths.get(layer, default_width[layer])) // 2
        reach = [half if extension is None else extension for extension in (before, after)]
        x1, x2 = min(start[0], end[0]), max(start[0], end[0])
        y1, y2 = min(start[1], end[1]), max(start[1], end[1])
        if x1 == x2:
            shapes.append((layer, (x1 - half, y1 - reach[0], x2 + half, y2 + reach[1])))
        else:
            shapes.append((layer, (x1 - reach[0], y1 - half, x2 + reach[1], y2 + half)))
    for name, point, orient in net.vias:
        for layer, rects in trunk.via_pads(vias[name], point, orient).items():
            shapes.extend((layer, rect) for rect in rects)
    shapes.extend((layer, rect) for layer, taper, rect in net.patches)
    return shapes


def blocking_nets(path, nets, components, lef, vias, units, default_width, layers, margin):
    """Nets other than a pin's own whose routing on the given layers comes within the margin of that pin, for each
    INSTANCE PIN line of the file: a spare's pin that a change connects needs its access clear of them."""
    boxes = []
    for line in open(path):
        words = line.split()
        if not words or line.startswith('#'):
            continue
        inst, pin = words
        if inst not in components or not components[inst][1]:
            raise trunk.InputError(f'{path}: no placed instance {inst}')
        master, placement = components[inst]
        macro = lef.macros[master]
        if pin not in macro['pins']:
            raise trunk.InputError(f'{path}: {master} has no pin {pin}')
        for layer in layers:
            for kind, shape in macro['pins'][pin]['shapes'].get(layer, []):
                if kind != 'rect':
                    continue
                (ax, ay), (bx, by) = (trunk.place_point(x, y, macro, placement, units) for x, y in (shape[:2], shape[2:]))
                boxes.append((inst, pin, (min(ax, bx) - margin, min(ay, by) - margin, max(ax, bx) + margin, max(ay, by) + margin)))
    own = {(inst, pin): name for name, net in nets.items() for inst, pin in net.pins}
    found = {}
    for name, net in nets.items():
        if not (net.wires or net.vias or net.patches):
            continue
        for layer, (x1, y1, x2, y2) in wire_rects(net, vias, {}, default_width):
            if layer not in layers:
                continue
            for inst, pin, (bx1, by1, bx2, by2) in boxes:
                if own.get((inst, pin)) != name and x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                    found.setdefault(name, f'{inst}/{pin}')
    return found


def hold(args):
    lef = trunk.Lef()
    for path in args.lef:
        trunk.read_lef(path, lef)
    print(f'trunk hold: reading {args.def_file}')
    routed_ones = set()
    if args.all_but:
        routed_ones = {line.strip() for line in open(args.all_but) if line.strip() and not line.startswith('#')}
        print(f'trunk hold: holding every routed net but the {len(routed_ones)} of {args.all_but}')
    units, vias, rules, components, nets, _ = trunk.read_def(
        args.def_file, lef, lambda net, components: net.rule == args.rule or bool(args.all_but))
    widths = rules.get(args.rule, {})
    lef_text = open(args.lef[0]).read()
    grid = round(float(re.search(r'MANUFACTURINGGRID\s+([\d.]+)', lef_text)[1]) * units)
    with open(args.def_file) as handle:
        rules_text = handle.read().split('END NONDEFAULTRULES')[0]
    grow = {}
    for rule, body in re.findall(r'-\s+(\S+)(.*?);', rules_text.split('NONDEFAULTRULES', 1)[-1], re.S):
        if rule == args.rule:
            for layer, spacing in re.findall(r'\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)', body):
                grow[layer] = max(0, int(spacing) - round(least_spacing(lef_text, layer) * units))
    print(f'trunk hold: held copies grow by ' + ', '.join(f'{layer} {value / units:.3f} um' for layer, value in grow.items()))
    default_width = {layer: round(width * units) for layer, width in lef.width.items()}
    with open(args.def_file) as handle:
        lines = handle.readlines()

    # Route again, with their wiring taken off, the nets whose wiring stands over the pins that must get an access
    stripped = set()
    if args.clear:
        blocking = blocking_nets(args.clear, nets, components, lef, vias, units, default_width,
                                 args.clear_layers.split(','), round(args.clear_margin * units))
        trunks = sorted(name for name in blocking if nets[name].rule == args.rule)
        if trunks:
            print(f'trunk hold: the trunk net {trunks[0]} stands over pin {blocking[trunks[0]]}, which the change connects', file=sys.stderr)
            return 1
        for name, where in sorted(blocking.items()):
            print(f'trunk hold: {name} is routed again, since it passes over {where}')
        routed_ones.update(blocking)
        stripped.update(blocking)

    # Leave the trunk nets of the given violations to the router
    free = set()
    for path in args.free:
        free.update(name for name in re.findall(r'net:(\S+)', open(path).read()) if name in nets)
    if args.free:
        print(f'trunk hold: {len(free)} trunk nets of the violations in {", ".join(args.free)} left to the router')

    # Take the trunk nets out of the NETS section, keeping their statements
    held = {}
    drop = set()
    for start, end in statements(lines, 'NETS'):
        text = ''.join(lines[start:end + 1])
        name = text.split()[1]
        if name in stripped:
            head = re.split(r'\s\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s', text, maxsplit=1)[0].rstrip()
            lines[start] = head + ' ;\n'
            drop_routing = range(start + 1, end + 1)
            for index in drop_routing:
                lines[index] = ''
            continue
        if name not in nets or name in free:
            continue
        if nets[name].rule == args.rule or (args.all_but and name not in routed_ones and nets[name].wires + nets[name].vias + nets[name].patches):
            held[name] = text
            drop.update(range(start, end + 1))
    if not held:
        print(f'trunk hold: no net to hold in {args.def_file}', file=sys.stderr)
        return 1
    missing = routed_ones - set(nets)
    if missing:
        print(f'trunk hold: {len(missing)} nets of {args.all_but} are not in {args.def_file}, such as {sorted(missing)[0]}', file=sys.stderr)
        return 1

    # Write them as special nets with the same connections
    special = []
    for name, text in held.items():
        net = nets[name]
        head = re.split(r'\s\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s', text, maxsplit=1)[0].rstrip()
        head = re.sub(r'\s\+ NONDEFAULTRULE \S+', '', head)
        trunk_net = net.rule == args.rule
        special.append(head + special_text(net, vias, widths if trunk_net else {}, default_width, grid, grow if trunk_net else {}) + ' ;\n')
    out = []
    in_special = False
    for index, line in enumerate(lines):
        if index in drop:
            continue
        words = line.split()
        if words[:1] == ['NETS']:
            line = f'NETS {int(words[1]) - len(held)} ;\n'
        elif words[:1] == ['SPECIALNETS']:
            line = f'SPECIALNETS {int(words[1]) + len(held)} ;\n'
            in_special = True
        elif words[:2] == ['END', 'SPECIALNETS'] and in_special:
            out.extend(special)
            in_special = False
        out.append(line)
    with open(args.out, 'w') as handle:
        handle.writelines(out)
    with open(args.held, 'w') as handle:
        json.dump(held, handle)
    print(f'trunk hold: {len(held)} nets held as special wiring, wrote {args.out} and {args.held}')
    return 0


def release(args):
    with open(args.held) as handle:
        held = json.load(handle)
    with open(args.def_file) as handle:
        lines = handle.readlines()

    # Drop the special copies and any regular copy, and put the held statements back
    drop = set()
    found = 0
    for section in ('SPECIALNETS', 'NETS'):
        for start, end in statements(lines, section):
            if lines[start].split()[1] in held:
                drop.update(range(start, end + 1))
                found += section == 'SPECIALNETS'
    if found != len(held):
        print(f'trunk release: {found} of {len(held)} held nets are special nets in {args.def_file}', file=sys.stderr)
        return 1
    out = []
    for index, line in enumerate(lines):
        if index in drop:
            continue
        words = line.split()
        if words[:1] == ['NETS']:
            regular = sum(1 for start, end in statements(lines, 'NETS') if lines[start].split()[1] not in held)
            line = f'NETS {regular + len(held)} ;\n'
        elif words[:1] == ['SPECIALNETS']:
            line = f'SPECIALNETS {int(words[1]) - len(held)} ;\n'
        elif words[:2] == ['END', 'NETS']:
            out.extend(held.values())
        out.append(line)
    with open(args.out, 'w') as handle:
        handle.writelines(out)
    print(f'trunk release: {len(held)} held nets back as routed nets, wrote {args.out}')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('action', choices=('hold', 'release'))
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', help='technology LEF first, then the cell LEFs (hold only)')
    parser.add_argument('--rule', default='clock_trunk', help='non-default rule of the trunk nets')
    parser.add_argument('--held', required=True, help='file of the held nets\' statements')
    parser.add_argument('--all-but', help='file of the nets to route, one a line: every other routed net is held (hold only)')
    parser.add_argument('--clear', help='file of INSTANCE PIN lines whose access the nets routed again may not find taken: '
                        'nets over them are routed again too (hold only, with --all-but)')
    parser.add_argument('--clear-layers', default='Metal1,Metal2', help='layers on which a pin\'s access must be clear')
    parser.add_argument('--clear-margin', type=float, default=0.3, help='um round a pin in which other nets count')
    parser.add_argument('--free', action='append', default=[],
                        help='router report whose trunk nets are left to the router (hold only)')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        return hold(args) if args.action == 'hold' else release(args)
    except (trunk.InputError, OSError, ValueError) as error:
        print(f'trunk {args.action}: error: {error}', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
