#!/usr/bin/env python3
"""Clock tree masters that the trunk rule allows, from the cell pin shapes."""
import argparse
import re
import sys

import trunk_report as trunk

CLOCK_PINS = {'buf': ('A', 'X'), 'inv': ('A', 'Y'), 'slgcp': ('CLK', 'GCLK')}
SINGLE_CUT = re.compile(r'^Via1_(XX|XY|YX|YY)$')
GRID = 0.005


def fitting_heights(rects, pad, x):
    """Heights on the manufacturing grid at which the pad, centred on x, lies inside the union of the rectangles."""
    half_x = (pad[2] - pad[0]) / 2
    half_y = (pad[3] - pad[1]) / 2
    low = min(rect[1] for rect in rects)
    high = max(rect[3] for rect in rects)
    heights = []
    for step in range(int(round((high - low) / GRID)) + 1):
        y = round(low + step * GRID, 3)
        if covered(rects, (x - half_x, y - half_y, x + half_x, y + half_y)):
            heights.append(y)
    return heights


def covered(rects, box):
    """Whether the union of the rectangles covers the box, slab by slab between their vertical edges."""
    edges = sorted({box[0], box[2]} | {edge for rect in rects for edge in (rect[0], rect[2]) if box[0] < edge < box[2]})
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= middle <= rect[2])
        reach = box[1]
        for bottom, top in spans:
            if bottom > reach + 1e-9:
                break
            reach = max(reach, top)
        if reach < box[3] - 1e-9:
            return False
    return True


def pin_rects(pin):
    """Metal1 rectangles of a pin; polygons are refused, since the fit is decided on rectangles."""
    rects = []
    for kind, shape in pin['shapes'].get('Metal1', []):
        if kind != 'rect':
            raise trunk.InputError('a Metal1 pin polygon, which this script does not read')
        rects.append(shape)
    return rects


def stack_points(macro, pin, pads, pitch):
    """Tracks inside the cell where a Via1 pad fits on the pin: x with the heights that each via allows."""
    rects = pin_rects(macro['pins'][pin])
    points = []
    width = macro['size'][0]
    for index in range(1, int(round(width / pitch)) + 1):
        x = round(index * pitch - macro['origin'][0], 3)
        if x >= width or not rects:
            break
        fits = [(name, heights) for name, pad in pads if (heights := fitting_heights(rects, pad, x))]
        if fits:
            points.append((x, fits))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', action='append', required=True, help='technology LEF first, then the cell LEFs')
    parser.add_argument('--pitch', type=float, required=True, help='Metal4 track pitch, equal to the site width')
    parser.add_argument('--tracks', type=int, default=2, help='tracks between the input and output stacks')
    parser.add_argument('--pattern', default=r'^sg13g2_(buf|inv|slgcp)_\d+$')
    parser.add_argument('--report', required=True)
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()
    try:
        lef = trunk.Lef()
        for path in args.lef:
            trunk.read_lef(path, lef)
        pads = sorted((name, shapes['Metal1'][0]) for name, shapes in lef.vias.items()
                      if SINGLE_CUT.match(name) and shapes.get('Metal1'))
        if not pads:
            raise trunk.InputError(f'no single-cut Via1 with a Metal1 pad in {args.lef[0]}')

        # Check the stack points of each clock master
        rows = []
        for master in sorted(lef.macros):
            if not re.match(args.pattern, master):
                continue
            kind = master.split('_')[1]
            source, drain = CLOCK_PINS[kind]
            macro = lef.macros[master]
            if source not in macro['pins'] or drain not in macro['pins']:
                raise trunk.InputError(f'{master} has no pins {source} and {drain}')
            inputs = stack_points(macro, source, pads, args.pitch)
            outputs = stack_points(macro, drain, pads, args.pitch)
            spread = max((abs(a[0] - b[0]) for a in inputs for b in outputs), default=0.0)
            rows.append((master, kind, source, drain, inputs, outputs, int(round(spread / args.pitch))))
    except (trunk.InputError, OSError) as error:
        print(f'trunk masters: error: {error}', file=sys.stderr)
        return 2
    if not rows:
        print(f'trunk masters: error: no master matches {args.pattern}', file=sys.stderr)
        return 2

    # Trunk levels need both stacks the given tracks apart; leaf drivers need one on their input
    trunk_masters = [row[0] for row in rows if row[6] >= args.tracks]
    leaf_masters = [row[0] for row in rows if row[4]]
    with open(args.report, 'w') as out:
        out.write(f'# clock masters against the trunk rule: Metal4 pitch {args.pitch} um, '
                  f'stacks at least {args.tracks} tracks apart\n')
        out.write(f'{"master":<18} {"in":<4} {"out":<5} {"input tracks (um)":<24} {"output tracks (um)":<40} '
                  f'{"apart":>5}  use\n')
        for master, kind, source, drain, inputs, outputs, apart in rows:
            use = 'trunk' if master in trunk_masters else 'leaf' if master in leaf_masters else 'none'
            out.write(f'{master:<18} {source:<4} {drain:<5} {" ".join(f"{x:.2f}" for x, _ in inputs) or "-":<24} '
                      f'{" ".join(f"{x:.2f}" for x, _ in outputs) or "-":<40} {apart:>5}  {use}\n')
    with open(args.tcl, 'w') as out:
        out.write('# Clock masters that the trunk rule allows, written by scripts/trunk_masters.py\n')
        out.write(f'set clock_trunk_masters {{{" ".join(trunk_masters)}}}\n')
        out.write(f'set clock_leaf_masters {{{" ".join(leaf_masters)}}}\n')
    print(f'trunk masters: {len(trunk_masters)} of {len(rows)} clock masters for trunk levels: {" ".join(trunk_masters)}')
    print(f'trunk masters: {len(leaf_masters)} for leaf drivers, see {args.report}')
    return 0 if trunk_masters else 1


if __name__ == '__main__':
    sys.exit(main())
