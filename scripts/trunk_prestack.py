#!/usr/bin/env python3
"""Put a pin stack on every cell pin of the trunk nets of a placed DEF, on its planned track, ahead of routing."""
import argparse
import re
import sys
from collections import defaultdict

import trunk_masters
import trunk_report as trunk
from trunk_stack import planned_point, route_text


def plan_pin(inst, pin, setting):
    """Plan the stack of one cell pin from the middle of its Metal1 shapes; None where no track is clear."""
    lef, units = setting['lef'], setting['units']
    master, placement = setting['components'][inst]
    macro = lef.macros.get(master)
    if not macro or not placement or pin not in macro['pins']:
        return None
    rects = [shape for kind, shape in macro['pins'][pin]['shapes'].get('Metal1', []) if kind == 'rect']
    if not rects:
        return None
    middle = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2, (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
    return planned_point(inst, pin, trunk.place_point(*middle, macro, placement, units), None, setting)


def forget(inst, pin, planned, setting):
    """Take a planned stack back out of the bookkeeping of chosen and placed stacks."""
    entry = planned.get((inst, pin))
    if not entry:
        return
    point = entry[0]
    setting['chosen'][inst].pop(pin, None)
    setting['placed'][point[1] // setting['row height']].discard(point[0])
    planned[(inst, pin)] = None


def row_occupancy(components, lef, units):
    """Spans of the placed cells in each row, by the row's lower edge."""
    rows = defaultdict(list)
    for name, (master, placement) in components.items():
        macro = lef.macros.get(master)
        if not macro or not placement:
            continue
        width, height = (round(size * units) for size in macro['size'])
        rows[placement[1]].append([placement[0], placement[0] + width, name])
        if height > 4000:
            for step in range(1, height // 3780 + 1):
                rows[placement[1] + step * 3780].append([placement[0], placement[0] + width, name])
    return rows


def free(spans, start, end, inst):
    """Whether a row's span from start to end is clear of every cell but the one that moves."""
    return all(name == inst or span_end <= start or end <= span_start for span_start, span_end, name in spans)


def move(spans, inst, start, end):
    for span in spans:
        if span[2] == inst:
            span[0], span[1] = start, end


def push(spans, inst, start, end, row_span, movable, reach):
    """Moves that clear start to end for a cell by pushing its neighbours on the side it moves to along the row, each by
    at most reach and only cells that may move, or None; the moves are (name, new start, new end)."""
    here = next(span for span in spans if span[2] == inst)
    moves = []
    if start > here[0]:
        edge = end
        for span in sorted((span for span in spans if span[2] != inst and span[0] >= here[1]), key=lambda span: span[0]):
            if span[0] >= edge:
                break
            shift = edge - span[0]
            if span[2] not in movable or shift > reach or span[1] + shift > row_span[1]:
                return None
            moves.append((span[2], span[0] + shift, span[1] + shift))
            edge = span[1] + shift
    else:
        edge = start
        for span in sorted((span for span in spans if span[2] != inst and span[1] <= here[0]), key=lambda span: -span[1]):
            if span[1] <= edge:
                break
            shift = span[1] - edge
            if span[2] not in movable or shift > reach or span[0] - shift < row_span[0]:
                return None
            moves.append((span[2], span[0] - shift, span[1] - shift))
            edge = span[0] - shift
    return moves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True, help='technology LEF first, then the cell LEFs')
    parser.add_argument('--rule', default='clock_trunk', help='non-default rule of the trunk nets')
    parser.add_argument('--layers', default='Metal4,Metal5', help='trunk layers, bottom up')
    parser.add_argument('--pitch', type=float, default=0.48, help='Metal4 track pitch, equal to the site width')
    parser.add_argument('--tracks', type=int, default=2, help='tracks between two trunk stacks of one cell or row')
    parser.add_argument('--row-height', type=float, default=3.78)
    parser.add_argument('--shift', type=int, default=8, help='sites by which a cell may move for a clear track')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        lef = trunk.Lef()
        for path in args.lef:
            trunk.read_lef(path, lef)
        trunk_layers = args.layers.split(',')
        landing = lef.routing[:lef.routing.index(trunk_layers[0])]
        print(f'trunk prestack: reading {args.def_file}')
        units, vias, rules, components, nets, _ = trunk.read_def(
            args.def_file, lef, lambda net, components: net.rule == args.rule)
    except (trunk.InputError, OSError, ValueError) as error:
        print(f'trunk prestack: error: {error}', file=sys.stderr)
        return 2
    directions = dict(re.findall(r'^LAYER (\S+)\s*\n(?:(?!^END).*\n)*?\s*DIRECTION\s+(\w+)', open(args.lef[0]).read(), re.M))
    pads = sorted((name, shapes['Metal1'][0]) for name, shapes in lef.vias.items()
                  if trunk_masters.SINGLE_CUT.match(name) and shapes.get('Metal1'))
    setting = {'units': units, 'lef': lef, 'components': components, 'pads': pads, 'pitch': args.pitch,
               'apart': args.pitch * args.tracks, 'row height': round(args.row_height * units), 'points': {},
               'chosen': defaultdict(dict), 'placed': defaultdict(set)}

    # Upper vias of the stack: the first via of each layer pair that the LEF defines in the router's usual shape
    chain = list(zip(landing, landing[1:] + trunk_layers[:1]))
    upper = {}
    for bottom_layer, top_layer in chain[1:]:
        names = sorted(name for name, shapes in lef.vias.items()
                       if set(shapes) >= {bottom_layer, top_layer} and re.match(r'^Via\d_(YX|XY)$', name))
        if not names:
            print(f'trunk prestack: error: no via from {bottom_layer} to {top_layer}', file=sys.stderr)
            return 2
        upper[(bottom_layer, top_layer)] = names[0]
    trunk_layer = trunk_layers[0]
    half = max(round(lef.width[trunk_layer] * units), round((lef.area[trunk_layer] ** 0.5) * units / 2 + 0.5))

    # Plan the cells with two trunk pins first, since they have the fewest choices
    pins = defaultdict(list)
    for name, net in nets.items():
        if net.rule != args.rule:
            continue
        for inst, pin in net.pins:
            if inst != 'PIN':
                pins[inst].append((name, pin))
    order = sorted(pins, key=lambda inst: (-len(pins[inst]), inst))
    planned = {}
    for inst in order:
        for name, pin in pins[inst]:
            planned[(inst, pin)] = plan_pin(inst, pin, setting)

    # Move a cell with a pin that has no clear track by a few sites, where its row has room, and plan it again;
    # where the row has no room, push the neighbours that are on no trunk net along by as much, and where that finds
    # no clear track either, move the cell to a gap in a row nearby
    rows = row_occupancy(components, lef, units)
    site = round(args.pitch * units)
    # A row beside the SRAM block has a segment on each side of it, so each row holds the list of its segments, and a
    # cell may stand only wholly inside one of them
    row_spans = defaultdict(list)
    for x, y, count, step in re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;',
                                        open(args.def_file).read(), re.M):
        row_spans[int(y)].append((int(x), int(x) + int(count) * int(step)))

    # A cell may not stand across the edge of a placement blockage: the detailed placer's check counts such a cell as
    # outside the rows, and a clock repeater moved one site across the edge of the strip west of the SRAM block failed
    # the route stage's placement check that way
    blockages = [tuple(int(v) for v in box) for box in
                 re.findall(r'^\s*- PLACEMENT\b[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)',
                            open(args.def_file).read(), re.M)]

    def segment(row, start, end):
        span = next((span for span in row_spans.get(row, ()) if span[0] <= start and end <= span[1]), None)
        top = row + setting['row height']
        for x0, y0, x1, y1 in blockages:
            overlaps = start < x1 and end > x0 and row < y1 and top > y0
            inside = x0 <= start and end <= x1 and y0 <= row and top <= y1
            if overlaps and not inside:
                return None
        return span
    fixed_cells = set(re.findall(r'^\s*- (\S+) \S+ \+ (?:FIXED|FIRM|COVER)', open(args.def_file).read(), re.M))
    movable = {name for name, (master, placement) in components.items()
               if placement and name not in pins and name not in fixed_cells
               and lef.macros.get(master) and lef.macros[master]['size'][1] < 4}
    moved = {}
    pushed = {}
    for inst in order:
        if all(planned[(inst, pin)] for _, pin in pins[inst]):
            continue
        master, (x, y, orient) = components[inst]
        width = round(lef.macros[master]['size'][0] * units)
        for pin in (pin for _, pin in pins[inst]):
            forget(inst, pin, planned, setting)
        done = False
        for pushing in (False, True):
            for shift in (sign * sites for sites in range(1, args.shift + 1) for sign in (1, -1)):
                start = x + shift * site
                row_span = segment(y, start, start + width)
                if row_span is None:
                    continue
                if pushing:
                    moves = push(rows[y], inst, start, start + width, row_span, movable, args.shift * site)
                    if moves is None:
                        continue
                elif not free(rows[y], start, start + width, inst):
                    continue
                else:
                    moves = []
                components[inst] = (master, (start, y, orient))
                trial = {pin: plan_pin(inst, pin, setting) for _, pin in pins[inst]}
                if all(trial.values()):
                    planned.update({(inst, pin): point for pin, point in trial.items()})
                    move(rows[y], inst, start, start + width)
                    moved[inst] = (start, y)
                    for name, new_start, new_end in moves:
                        move(rows[y], name, new_start, new_end)
                        components[name] = (components[name][0], (new_start, y, components[name][1][2]))
                        moved[name] = (new_start, y)
                        pushed[name] = True
                    done = True
                    break
                for pin in trial:
                    forget(inst, pin, {(inst, pin): trial[pin]}, setting)
                components[inst] = (master, (x, y, orient))
            if done:
                break
        # Else move it to a gap two to eight rows away, which have the orientation of its own row, up to 40 times as far along
        # them: a group of clock gates with their padding can fill every row near its own
        row_height = round(args.row_height * units)
        for rows_away in (2, -2, 4, -4, 6, -6, 8, -8):
            if done:
                break
            new_y = y + rows_away * row_height
            if new_y not in row_spans:
                continue
            for shift in (0, *(sign * sites for sites in range(1, 40 * args.shift + 1) for sign in (1, -1))):
                start = x + shift * site
                if segment(new_y, start, start + width) is None or not free(rows[new_y], start, start + width, inst):
                    continue
                components[inst] = (master, (start, new_y, orient))
                trial = {pin: plan_pin(inst, pin, setting) for _, pin in pins[inst]}
                if all(trial.values()):
                    planned.update({(inst, pin): point for pin, point in trial.items()})
                    rows[y] = [span for span in rows[y] if span[2] != inst]
                    rows[new_y].append([start, start + width, inst])
                    moved[inst] = (start, new_y)
                    done = True
                    break
                for pin in trial:
                    forget(inst, pin, {(inst, pin): trial[pin]}, setting)
                components[inst] = (master, (x, y, orient))
        if not done:
            planned.update({(inst, pin): plan_pin(inst, pin, setting) for _, pin in pins[inst]})

    # Add the stacks to the routes of their nets
    added = defaultdict(int)
    missed = defaultdict(int)
    missed_pins = []
    for inst in order:
        for name, pin in pins[inst]:
            if not planned[(inst, pin)]:
                missed[(components[inst][0], pin)] += 1
                missed_pins.append(f'{inst}/{pin}')
                continue
            point, via1 = planned[(inst, pin)]
            net = nets[name]
            net.vias.append((via1, point, 'N'))
            for pair in chain[1:]:
                net.vias.append((upper[pair], point, 'N'))
            for layer in landing[1:]:
                half_length = round(lef.area[layer] / lef.width[layer] * units / 2)
                half_width = round(lef.width[layer] * units / 2)
                if directions[layer] == 'VERTICAL':
                    rect = (point[0] - half_width, point[1] - half_length, point[0] + half_width, point[1] + half_length)
                else:
                    rect = (point[0] - half_length, point[1] - half_width, point[0] + half_length, point[1] + half_width)
                net.patches.append((layer, None, rect))
            net.patches.append((trunk_layer, None, (point[0] - half, point[1] - half, point[0] + half, point[1] + half)))
            added[name] += 1
    print(f'trunk prestack: {sum(added.values())} pin stacks on {len(added)} trunk nets, {len(moved) - len(pushed)} cells '
          f'moved for a clear track (along the row by up to {args.shift} sites, or to a gap up to eight rows away), {len(pushed)} cells on no trunk net pushed aside for them, '
          f'{sum(missed.values())} pins without a clear track')
    for (master, pin), count in sorted(missed.items(), key=lambda entry: -entry[1]):
        print(f'trunk prestack: {count:5d} pins of {master} {pin} without a clear track')
    for name in missed_pins:
        print(f'trunk prestack: no clear track for {name}')

    # Write the DEF with the stacks as the routes of the trunk nets
    with open(args.def_file) as source, open(args.out, 'w') as out:
        in_nets = False
        statement = []
        for line in source:
            if line.startswith('NETS '):
                in_nets = True
            elif line.startswith('END NETS'):
                in_nets = False
            if line.lstrip().startswith('- ') and line.split()[1] in moved and ' PLACED ' in line:
                line = re.sub(r'\( -?\d+ -?\d+ \)', '( {} {} )'.format(*moved[line.split()[1]]), line, count=1)
            if not in_nets or (not statement and not line.lstrip().startswith('- ')):
                out.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ''.join(statement)
            statement = []
            name = text.split()[1]
            if name in added:
                head = re.split(r'\s\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s', text, maxsplit=1)[0].rstrip().rstrip(';').rstrip()
                text = head + route_text(nets[name], vias) + ' ;\n'
            out.write(text)
    print(f'trunk prestack: wrote {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
