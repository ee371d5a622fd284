#!/usr/bin/env python3
"""Floorplan and scan check of a placed xcode DEF against the flow's settings."""
import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict

# Settings are read by tclsh, which prints one line a value
SETTINGS_DUMP = r'''
source [lindex $argv 0]
foreach name {core_utilization die_aspect_ratio die_width die_height core_margin sram_halo sram_block_east_gap signal_layers
              top_routing_layer north_pin_layer west_pin_layer clock_pin_layer pin_corner_keepout core_strap_layer sram_strap_layer} {
    puts "value $name [set $name]"
}
foreach name {sram_masters sram_row_orientations sram_row_gaps} {
    puts "list $name [join [set $name] { }]"
}
foreach {master twin} $scan_twins {
    puts "twin $master $twin"
}
'''

DEF_ORIENTATIONS = {'R0': 'N', 'MX': 'FS', 'MY': 'FN', 'R180': 'S'}
LAYER_ORDER = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


class Check:
    def __init__(self, listed=()):
        self.failures = 0
        self.listed = set(listed)

    # A miss listed in the pending list as floorplan_NAME is reported and not counted; a listed item that passes fails
    def result(self, name, ok, detail):
        key = 'floorplan_' + name.replace(' ', '_')
        if key in self.listed:
            print(f'{"FAIL" if ok else "LISTED"}  {name:24s} {detail}' + (f' (remove {key} from the pending list)' if ok else ''))
            self.failures += ok
            return
        print(f'{"PASS" if ok else "FAIL"}  {name:24s} {detail}')
        if not ok:
            self.failures += 1


def read_settings(path):
    text = subprocess.run(['tclsh', '/dev/stdin', path], input=SETTINGS_DUMP, capture_output=True, text=True)
    if text.returncode:
        sys.exit(f'check_floorplan: cannot read {path}: {text.stderr.strip()}')
    settings = {'twins': {}}
    for line in text.stdout.splitlines():
        kind, name, *rest = line.split()
        if kind == 'value':
            value = rest[0]
            try:
                value = float(value)
            except ValueError:
                pass
            settings[name] = value
        elif kind == 'list':
            settings[name] = rest
        else:
            settings['twins'][name] = rest[0]
    return settings


def unescape(name):
    return name.replace('\\', '')


def statements(lines):
    """Join the lines of a DEF section into statements that begin with '-' and end with ';'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith('- '):
            current = [stripped]
        elif current:
            current.append(stripped)
        if current and stripped.endswith(';'):
            yield ' '.join(current)
            current = []


def read_def(path):
    design = {'components': {}, 'pins': {}, 'nets': {}, 'special_layers': set(), 'rows': []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    design['dbu'] = int(words[3])
                elif words[0] == 'DIEAREA':
                    numbers = [int(word) for word in re.findall(r'-?\d+', line)]
                    design['die'] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == 'ROW':
                    design['rows'].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
                elif words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
                    section = words[0]
                    body = []
            elif words[0] == 'END' and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.split()
        name = unescape(words[1])
        if section == 'COMPONENTS':
            placed = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
            design['components'][name] = {
                'master': words[2],
                'status': placed.group(1) if placed else 'UNPLACED',
                'x': int(placed.group(2)) if placed else None,
                'y': int(placed.group(3)) if placed else None,
                'orient': placed.group(4) if placed else None,
            }
        elif section == 'PINS':
            layer = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement)
            placed = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
            use = re.search(r'\+ USE (\w+)', statement)
            design['pins'].setdefault(name, []).append({
                'layer': layer.group(1) if layer else None,
                'x': int(placed.group(2)) if placed else None,
                'y': int(placed.group(3)) if placed else None,
                'use': use.group(1) if use else 'SIGNAL',
            })
        elif section == 'NETS':
            design['nets'][name] = [(unescape(inst), pin) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', statement)]
        elif section == 'SPECIALNETS':
            design['special_layers'].update(re.findall(r'(?:\+ (?:ROUTED|FIXED|SHAPE \w+)|NEW) (\w+) ', statement))


def read_macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ('MACRO', 'SITE'):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == 'END' and words[1] == macro:
                    macro = None
    return sizes


def read_area_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--pin-order', required=True)
    parser.add_argument('--synth-area', required=True, help="synthesis's area report")
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF files')
    parser.add_argument('--limits', required=True, help='the locked limits file, for the routing layers')
    parser.add_argument('--pending', help='the pending list, whose floorplan_NAME rows list known misses')
    args = parser.parse_args()

    listed = []
    if args.pending:
        listed = [line.split()[0] for line in open(args.pending) if line.strip() and not line.startswith('#')]
    check = Check(listed)
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    sizes = read_macro_sizes(args.lef)
    synthesized = read_area_report(args.synth_area)
    dbu = design['dbu']
    die_x0, die_y0, die_x1, die_y1 = design['die']
    die_width = (die_x1 - die_x0) / dbu
    die_height = (die_y1 - die_y0) / dbu
    print(f'check_floorplan: {args.def_file}, die {die_width:.2f} x {die_height:.2f} um, '
          f'{len(design["components"])} components, {len(design["pins"])} pins')

    # Outline
    rows = design['rows']
    core_x0 = min(row[0] for row in rows) / dbu
    core_y0 = min(row[1] for row in rows) / dbu
    core_x1 = max(row[0] + row[2] * row[4] for row in rows) / dbu
    core_y1 = max(row[1] for row in rows) / dbu + sizes['CoreSite'][1] if 'CoreSite' in sizes else None
    margin = settings['core_margin']
    margins = [core_x0 - die_x0 / dbu, die_x1 / dbu - core_x1, core_y0 - die_y0 / dbu]
    if core_y1 is not None:
        margins.append(die_y1 / dbu - core_y1)
    check.result('core margins', all(margin - 0.01 <= m <= margin + 4.0 for m in margins),
                 'margins ' + ', '.join(f'{m:.2f}' for m in margins) + f' um, planned {margin:.1f} um')
    check.result('frozen outline', abs(die_width - settings['die_width']) < 0.01 and abs(die_height - settings['die_height']) < 0.01,
                 f'die {die_width:.2f} x {die_height:.2f} um, frozen {settings["die_width"]:.2f} x {settings["die_height"]:.2f} um')
    aspect = die_width / die_height
    check.result('die aspect ratio', abs(aspect / settings['die_aspect_ratio'] - 1) < 0.01,
                 f'{aspect:.4f}, planned {settings["die_aspect_ratio"]:.4f}, long edge north' if die_width > die_height
                 else f'{aspect:.4f}: the long edge is not north')
    if core_y1 is not None:
        core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
        outline_use = (synthesized['scan_area_um2'] + synthesized['macro_area_um2']) / core_area
        check.result('utilization', abs(outline_use - settings['core_utilization']) < 0.01,
                     f'synthesized cells with scan and macros fill {100 * outline_use:.1f}% of the core, '
                     f'planned {100 * settings["core_utilization"]:.0f}%')

    # SRAM block: rows by lane, orientation, on the south core edge and its planned distance from the east one
    macros = {name: c for name, c in design['components'].items() if c['master'] in sizes and sizes[c['master']][1] > 50}
    lanes = defaultdict(list)
    for name, component in macros.items():
        match = re.search(r'lane(\d+)', name)
        if match:
            lanes[int(match.group(1))].append(name)
    orientations = settings['sram_row_orientations']
    gaps = [float(gap) for gap in settings['sram_row_gaps']]
    check.result('SRAM lanes', sorted(lanes) == list(range(len(orientations))) and
                 all(sorted(macros[n]['master'] for n in lanes[lane]) == sorted(settings['sram_masters']) for lane in lanes),
                 f'{len(macros)} SRAMs in lanes {sorted(lanes)}, each lane {len(settings["sram_masters"])} macros')
    expected_y = core_y0
    block_right = 0.0
    block_left = math.inf
    faults = []
    for lane, orientation, gap in zip(sorted(lanes), orientations, gaps):
        expected_y += gap
        names = lanes[lane]
        for name in names:
            component = macros[name]
            if component['status'] not in ('FIXED', 'PLACED'):
                faults.append(f'{name} is not placed')
                continue
            if component['orient'] != DEF_ORIENTATIONS[orientation]:
                faults.append(f'{name} is {component["orient"]}, its row is {DEF_ORIENTATIONS[orientation]}')
            if abs(component['y'] / dbu - expected_y) > 0.01:
                faults.append(f'{name} stands at y {component["y"] / dbu:.2f}, its row at {expected_y:.2f}')
        xs = sorted((macros[name]['x'] / dbu, sizes[macros[name]['master']][0]) for name in names)
        for (left, width), (next_left, _) in zip(xs, xs[1:]):
            if abs(left + width - next_left) > 0.01:
                faults.append(f'lane {lane} has a gap at x {left + width:.2f}')
        block_left = min(block_left, xs[0][0])
        block_right = max(block_right, xs[-1][0] + xs[-1][1])
        expected_y += sizes[macros[names[0]]['master']][1]
    check.result('SRAM rows', not faults, '; '.join(faults[:4]) if faults else
                 f'rows {" ".join(DEF_ORIENTATIONS[o] for o in orientations)} south to north, channels as planned')
    east_gap = settings['sram_block_east_gap']
    placed = abs(block_right - (core_x1 - east_gap)) < 0.01
    check.result('SRAM block corner', placed, f'block {block_left:.2f} to {block_right:.2f} um, '
                 f'{block_right - block_left:.2f} x {expected_y - core_y0:.2f} um, '
                 f'{core_x1 - block_right:.2f} um from the core east edge, planned {east_gap:.2f} um')

    # Keep-outs: no standard cell within the halo of a macro
    halo = settings['sram_halo']
    boxes = [(m['x'] / dbu - halo, m['y'] / dbu - halo,
              m['x'] / dbu + sizes[m['master']][0] + halo, m['y'] / dbu + sizes[m['master']][1] + halo)
             for m in macros.values()]
    intruders = []
    for name, component in design['components'].items():
        if name in macros or component['x'] is None or component['master'] not in sizes:
            continue
        x0 = component['x'] / dbu
        y0 = component['y'] / dbu
        width, height = sizes[component['master']]
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 - 0.001 and x0 + width > bx0 + 0.001 and y0 < by1 - 0.001 and y0 + height > by0 + 0.001:
                intruders.append(name)
                break
    check.result('macro keep-outs', not intruders, f'{len(intruders)} cells within {halo:.1f} um of an SRAM'
                 + (f', such as {intruders[0]}' if intruders else ''))

    # Pins: side, layer and order
    order = []
    with open(args.pin_order) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            side, group, pin = line.split()
            layer = settings['north_pin_layer'] if side == 'north' else settings['west_pin_layer']
            if group == 'clocks':
                layer = settings['clock_pin_layer']
            order.append((side, layer, group, pin))
    signal_pins = {name for name, shapes in design['pins'].items() if shapes[0]['use'] not in ('POWER', 'GROUND')}
    listed = {pin for _, _, _, pin in order}
    faults = []
    if signal_pins != listed:
        faults.append(f'{len(signal_pins - listed)} pins not in the order, {len(listed - signal_pins)} ordered pins missing')
    north = [(group, pin) for side, layer, group, pin in order if side == 'north']
    west = [(group, pin) for side, layer, group, pin in order if side == 'west']
    for side, layer, group, pin in order:
        shapes = design['pins'].get(pin)
        if not shapes or shapes[0]['x'] is None:
            faults.append(f'{pin} is not placed')
            continue
        shape = shapes[0]
        if shape['layer'] != layer:
            faults.append(f'{pin} is on {shape["layer"]}, planned {layer}')
        on_edge = abs(shape['y'] - die_y1) < 2 * dbu if side == 'north' else abs(shape['x'] - die_x0) < 2 * dbu
        if not on_edge:
            faults.append(f'{pin} is not on the {side} edge')
    if not faults:
        xs = [design['pins'][pin][0]['x'] for _, pin in north]
        ys = [design['pins'][pin][0]['y'] for _, pin in west]
        if any(b <= a for a, b in zip(xs, xs[1:])):
            faults.append('north pins are not in order west to east')
        if any(b >= a for a, b in zip(ys, ys[1:])):
            faults.append('west pins are not in order north to south')
        groups = []
        for group, pin in north:
            if not groups or groups[-1][0] != group:
                groups.append((group, []))
            groups[-1][1].append(design['pins'][pin][0]['x'] / dbu)
        keepout = settings['pin_corner_keepout']
        share = (die_width - 2 * keepout) / len(groups)
        for index, (group, xs_group) in enumerate(groups):
            span = xs_group[-1] - xs_group[0]
            begin = keepout + index * share
            if xs_group[0] < begin - 1 or xs_group[-1] > begin + share + 1 or span < 0.9 * share:
                faults.append(f'{group} spans {xs_group[0]:.0f} to {xs_group[-1]:.0f} um, not its quarter of the edge')
    check.result('pins', not faults, '; '.join(faults[:4]) if faults else
                 f'{len(north)} north pins in {len({g for g, _ in north})} groups, each over its share of the edge, '
                 f'{len(west)} west pins, all in order')

    # Routing layers and the grid
    limits = open(args.limits).read()
    top_layer = re.search(r'^top_layer\s*=\s*"(\w+)"', limits, re.M).group(1)
    top_supply = re.search(r'^top_supply_layer\s*=\s*"(\w+)"', limits, re.M).group(1)
    signal_top = settings['signal_layers'].split('-')[-1]
    pin_layers = {shapes[0]['layer'] for name, shapes in design['pins'].items() if name in signal_pins}
    too_high = [layer for layer in pin_layers | {signal_top} if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
    check.result('signal layers', signal_top == settings['top_routing_layer'] == top_layer and not too_high,
                 f'signals {settings["signal_layers"]}, pins on {" ".join(sorted(pin_layers))}, limit {top_layer}')
    supply_pins = {shapes[0]['layer'] for name, shapes in design['pins'].items() if name not in signal_pins}
    grid_top = max(design['special_layers'], key=LAYER_ORDER.index) if design['special_layers'] else None
    check.result('supply layers', grid_top == top_supply and supply_pins == {top_supply}
                 and settings['core_strap_layer'] == top_supply,
                 f'grid on {" ".join(sorted(design["special_layers"], key=LAYER_ORDER.index))}, '
                 f'supply pins on {" ".join(sorted(supply_pins))}, limit {top_supply}')

    # Scan: every flop has its scan twin, and every scan enable hangs on scan_en through buffers
    twins = settings['twins']
    scan_masters = set(twins.values())
    plain = [name for name, c in design['components'].items() if c['master'] in twins]
    scan = {name for name, c in design['components'].items() if c['master'] in scan_masters}
    check.result('scan flops', not plain and scan,
                 f'{len(scan)} scan flops, {len(plain)} flops without scan' + (f', such as {plain[0]}' if plain else ''))
    sinks = defaultdict(list)
    for net, pins in design['nets'].items():
        for inst, pin in pins:
            sinks[net].append((inst, pin))
    output_net = {}
    for net, pins in design['nets'].items():
        for inst, pin in pins:
            if pin in ('X', 'Y'):
                output_net[inst] = net
    reached = set()
    inverted = set()
    frontier = [('scan_en', False)]
    seen = set()
    while frontier:
        net, odd = frontier.pop()
        if (net, odd) in seen:
            continue
        seen.add((net, odd))
        for inst, pin in sinks.get(net, []):
            master = design['components'].get(inst, {}).get('master', '')
            if pin == 'SCE':
                (inverted if odd else reached).add(inst)
            elif pin == 'A' and inst in output_net and master.startswith(('sg13g2_buf', 'sg13g2_inv')):
                frontier.append((output_net[inst], odd != master.startswith('sg13g2_inv')))
    loose = sorted(scan - reached)
    check.result('scan enable', not loose, f'{len(reached & scan)} of {len(scan)} scan flops take scan_en'
                 + (f', {len(inverted & scan)} take it inverted' if inverted & scan else '')
                 + (f', not {loose[0]}' if loose else ''))

    print(f'check_floorplan: {check.failures} failed' if check.failures else 'check_floorplan: all passed')
    sys.exit(1 if check.failures else 0)


if __name__ == '__main__':
    main()
