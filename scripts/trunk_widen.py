#!/usr/bin/env python3
"""Widen the tapered trunk pieces of a routed DEF to the trunk rule's width."""
import argparse
import re
import sys

from trunk_hold import violation_areas
from trunk_report import InputError

WIRE = re.compile(r'\b(Metal\d+) TAPER \(')
PATCH = re.compile(r'\b(Metal\d+) TAPER \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)')


def widen_patch(match, layers, half_width):
    layer, x, y, left, bottom, right, top = match.groups()
    if layer not in layers:
        return match.group(0)
    left, bottom, right, top = (int(value) for value in (left, bottom, right, top))
    half = half_width[layer]

    # Grow each side that is narrower than the rule about its centre, never shrink one
    if right - left < 2 * half:
        middle = (left + right) // 2
        left, right = middle - half, middle + half
    if top - bottom < 2 * half:
        middle = (bottom + top) // 2
        bottom, top = middle - half, middle + half
    return f'{layer} ( {x} {y} ) RECT ( {left} {bottom} {right} {top} )'


def near(line, keep):
    """Tell whether the first point of a route statement lies in one of the kept areas."""
    point = re.search(r'\( (-?\d+) (-?\d+)', line)
    return bool(point) and any(area[0] <= int(point[1]) <= area[2] and area[1] <= int(point[2]) <= area[3] for area in keep)


def widen_net(lines, layers, half_width, counts, keep):
    out = []
    for line in lines:
        if keep and near(line, keep):
            out.append(line)
            continue
        if 'RECT' in line:
            new = PATCH.sub(lambda match: widen_patch(match, layers, half_width), line)
            if new != line:
                counts['patches'] += 1
        else:
            new = WIRE.sub(lambda match: match.group(0).replace(' TAPER', '') if match.group(1) in layers else match.group(0), line)
            if new != line:
                counts['wires'] += 1
        out.append(new)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--rule', default='clock_trunk', help='non-default rule of the trunk nets')
    parser.add_argument('--layers', default='Metal4,Metal5')
    parser.add_argument('--keep', action='append', default=[],
                        help='router report whose violations keep the pieces near them as they are')
    parser.add_argument('--keep-mixed', action='append', default=[],
                        help='router report whose violations between a trunk and another net keep the pieces near them')
    parser.add_argument('--keep-distance', type=float, default=1.5, help='reach of a kept violation, in um')
    args = parser.parse_args()

    layers = args.layers.split(',')
    print(f'trunk widen: reading {args.def_file}')
    with open(args.def_file) as handle:
        text = handle.readlines()

    # Read the rule's widths, in database units
    units = None
    rules_text = ''
    section = False
    for line in text:
        words = line.split()
        if words[:2] == ['UNITS', 'DISTANCE']:
            units = int(words[3])
        if words[:1] == ['NONDEFAULTRULES']:
            section = True
        elif words[:2] == ['END', 'NONDEFAULTRULES']:
            section = False
        elif section:
            rules_text += ' ' + line.strip()
    half_width = {}
    for rule in re.split(r'\s-\s', rules_text)[1:]:
        if rule.split()[0] == args.rule:
            for layer, width in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', rule):
                if layer in layers:
                    half_width[layer] = int(width) // 2
    missing = [layer for layer in layers if layer not in half_width]
    if units is None or missing:
        sys.exit(f'trunk widen: no units or no width of rule {args.rule} on {", ".join(missing)} in {args.def_file}')

    # Keep the pieces near the given violations as they are
    trunk_names = set(re.findall(r'^\s*- (\S+) .*\+ NONDEFAULTRULE ' + re.escape(args.rule) + r'\b', open(args.def_file).read(), re.M))
    keep = []
    try:
        for path in args.keep:
            keep.extend(violation_areas(path, args.keep_distance, units))
        for path in args.keep_mixed:
            keep.extend(violation_areas(path, args.keep_distance, units, trunk_names))
    except (InputError, OSError) as error:
        sys.exit(f'trunk widen: {error}')
    if args.keep or args.keep_mixed:
        print(f'trunk widen: {len(keep)} violations keep the pieces within {args.keep_distance} um as they are')

    # Widen the tapered wires and patches of every net with the rule
    counts = {'nets': 0, 'wires': 0, 'patches': 0}
    out = []
    index = 0
    in_nets = False
    while index < len(text):
        line = text[index]
        if line.startswith('NETS '):
            in_nets = True
        elif line.startswith('END NETS'):
            in_nets = False
        if not (in_nets and line.lstrip().startswith('- ')):
            out.append(line)
            index += 1
            continue
        end = index
        while not text[end].rstrip().endswith(';'):
            end += 1
        statement = text[index:end + 1]
        if f'NONDEFAULTRULE {args.rule}' in ''.join(statement):
            counts['nets'] += 1
            statement = widen_net(statement, layers, half_width, counts, keep)
        out.extend(statement)
        index = end + 1

    with open(args.out, 'w') as handle:
        handle.writelines(out)
    print(f'trunk widen: {counts["nets"]} nets with rule {args.rule}, {counts["wires"]} tapered wires and '
          f'{counts["patches"]} tapered patches on {", ".join(layers)} widened, wrote {args.out}')
    return 0 if counts['nets'] else 1


if __name__ == '__main__':
    sys.exit(main())
