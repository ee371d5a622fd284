#!/usr/bin/env python3
"""Clock trunk report of a routed DEF."""
import argparse
import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r'^sg13g2_(buf_|inv_|slgcp_)')


def read_lef_pins(paths):
    directions = defaultdict(dict)
    widths = {}
    for path in paths:
        macro = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'LAYER' and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == 'WIDTH' and macro is None and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == 'END' and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro:
                directions[macro][pin] = words[1]
    return directions, widths


def statements(path):
    section = None
    text = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ('COMPONENTS', 'NETS', 'NONDEFAULTRULES', 'PINS') and section is None:
            section = words[0]
            continue
        if section and words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section:
            text.append(line.strip())
            if line.rstrip().endswith(';'):
                yield section, ' '.join(text)
                text = []
        elif words[0] == 'UNITS':
            yield 'UNITS', line


def read_def(path):
    units = 1000
    components = {}
    rules = defaultdict(dict)
    nets = {}
    for section, text in statements(path):
        if section == 'UNITS':
            units = int(text.split()[3])
        elif section == 'COMPONENTS':
            words = text.split()
            components[words[1]] = words[2]
        elif section == 'NONDEFAULTRULES':
            name = text.split()[1]
            for layer, width in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', text):
                rules[name][layer] = int(width) / units
        elif section == 'NETS':
            head, _, routes = text.partition('+ ROUTED')
            words = head.split()
            name = words[1]
            pins = re.findall(r'\( (\S+) (\S+) \)', head)
            rule = re.search(r'\+ NONDEFAULTRULE (\S+)', text)
            nets[name] = {'pins': pins, 'rule': rule.group(1) if rule else None,
                          'routes': ('+ ROUTED' + routes) if routes else ''}
    return units, components, rules, nets


def segments(routes, units):
    """Yield (layer, tapered, x0, y0, x1, y1) for each wire with length."""
    for piece in re.split(r'\+ ROUTED|\bNEW\b', routes):
        piece = piece.split('+')[0].strip().rstrip(';')
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        tapered = 'TAPER' in words or 'TAPERRULE' in words
        points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', piece)
        if 'RECT' in words:
            continue
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
            if point != previous:
                yield layer, tapered, previous[0] / units, previous[1] / units, point[0] / units, point[1] / units
            previous = point


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--clock', action='append', required=True, help='clock port at a tree root')
    parser.add_argument('--layers', default='Metal4,Metal5')
    parser.add_argument('--width-factor', type=float, default=2.0)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    print(f'trunk report: reading {args.def_file}')
    directions, default_widths = read_lef_pins(args.lef)
    units, components, rules, nets = read_def(args.def_file)
    allowed = args.layers.split(',')
    by_pin = defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net['pins']:
            by_pin[(inst, pin)].append(name)

    # Walk each tree down from its port and sort its nets into trunks and leaves
    trunks = []
    leaves = 0
    for clock in args.clock:
        if clock not in nets:
            sys.exit(f'trunk report: no net {clock} in the DEF')
        todo = [clock]
        seen = set()
        while todo:
            name = todo.pop()
            if name in seen:
                continue
            seen.add(name)
            leaf = False
            for inst, pin in nets[name]['pins']:
                if inst == 'PIN':
                    continue
                master = components.get(inst, '')
                if directions.get(master, {}).get(pin) != 'INPUT':
                    continue
                if not PASS_THROUGH.match(master):
                    leaf = True
                    continue
                for output, direction in directions[master].items():
                    if direction == 'OUTPUT':
                        todo.extend(by_pin.get((inst, output), []))
            if leaf:
                leaves += 1
            else:
                trunks.append(name)
    print(f'trunk report: {len(trunks)} trunk nets and {leaves} leaf nets under {", ".join(args.clock)}')

    # Check every wire of every trunk
    faults = []
    length = defaultdict(float)
    unrouted = []
    for name in trunks:
        net = nets[name]
        if not net['routes']:
            unrouted.append(name)
            continue
        for layer, tapered, x0, y0, x1, y1 in segments(net['routes'], units):
            span = abs(x1 - x0) + abs(y1 - y0)
            length[layer] += span
            width = default_widths.get(layer, 0.0)
            if net['rule'] and not tapered:
                width = rules[net['rule']].get(layer, width)
            where = f'{name} {layer} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) {span:.2f} um'
            if layer not in allowed:
                faults.append(f'off layers  {where}')
            elif width < args.width_factor * default_widths[layer] - 1e-6:
                faults.append(f'narrow      {where} width {width:.2f} um, rule {args.width_factor * default_widths[layer]:.2f} um')

    with open(args.report, 'w') as out:
        out.write(f'# trunk nets {len(trunks)}, leaf nets {leaves}, unrouted trunks {len(unrouted)}\n')
        for layer in sorted(length):
            out.write(f'# {layer} {length[layer]:.1f} um\n')
        for name in unrouted:
            out.write(f'unrouted    {name}\n')
        for fault in faults:
            out.write(fault + '\n')
    for layer in sorted(length):
        print(f'trunk report: {layer} {length[layer]:.1f} um of trunk wire')
    print(f'trunk report: {len(faults)} segments off the rule, {len(unrouted)} unrouted trunks, see {args.report}')
    return 1 if faults or unrouted or not trunks else 0


if __name__ == '__main__':
    sys.exit(main())
