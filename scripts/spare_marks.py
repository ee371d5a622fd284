#!/usr/bin/env python3
"""Write ImageMagick drawing options that ring each spare group on a layout picture of the whole die."""
import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--width', type=int, required=True, help='picture width in pixels')
    parser.add_argument('--height', type=int, required=True, help='picture height in pixels')
    parser.add_argument('--resolution', type=float, required=True, help='um per pixel of the picture')
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)[1])
    die = [int(value) / units for value in re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M).groups()]

    # Centre each group on its cells
    groups = defaultdict(list)
    for name, x, y in re.findall(r'^\s+- (spare_\d+)_\S+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text, re.M):
        groups[name].append((int(x) / units, int(y) / units))
    if not groups:
        print(f'spare marks: no spare cell in {args.def_file}', file=sys.stderr)
        return 1

    # The picture holds the die with an even margin on each side
    margin_x = (args.width - (die[2] - die[0]) / args.resolution) / 2
    margin_y = (args.height - (die[3] - die[1]) / args.resolution) / 2
    options = ['-fill', 'none', '-stroke', 'white', '-strokewidth', '3']
    for cells in groups.values():
        x = sum(point[0] for point in cells) / len(cells)
        y = sum(point[1] for point in cells) / len(cells)
        px = margin_x + (x - die[0]) / args.resolution
        py = args.height - margin_y - (y - die[1]) / args.resolution
        options += ['-draw', f'circle {px:.0f},{py:.0f} {px + 9:.0f},{py:.0f}']
    print(' '.join(f"'{option}'" if ' ' in option else option for option in options))
    print(f'spare marks: {len(groups)} groups ringed', file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
