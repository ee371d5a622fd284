#!/usr/bin/env python3
"""Break a sign-off run's workload power down by group and by unit.

Reads the instance table of flow/power_breakdown.tcl and the run's report.json, whose total it must reproduce within
0.1%, or it fails. Groups:
  clock network   tree buffers and inverters with their wires, clock gates, and the registers' clock pins (what a
                  register draws with its clock running and its data still)
  registers       the rest of the registers' power
  logic           every other standard cell: gates, repair, hold and port buffers
  SRAMs           the twelve memories
  leakage         every cell's leakage, apart from the groups above
Units are the instance paths' first level; a buffer that repair added counts to the unit of the first named cell ahead
of it, and the clock network's cells to their clock.
"""
import argparse
import collections
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('table', help='instance table of flow/power_breakdown.tcl')
    parser.add_argument('--report', required=True, help="the sign-off run's report.json")
    parser.add_argument('--run', required=True, help='name of the run, printed in the heading')
    parser.add_argument('--units', type=int, default=30, help='units listed, largest first')
    parser.add_argument('--gate-registers', type=int, default=200, help='smallest gate listed, in registers')
    args = parser.parse_args()

    figures = json.load(open(args.report))['figures']
    groups = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    gates = collections.defaultdict(collections.Counter)
    rows = 0
    with open(args.table) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            rows += 1
            group = row['group']
            internal, switching, leakage = (float(row[key]) * 1e3 for key in ('internal_w', 'switching_w', 'leakage_w'))
            clock_pin = float(row['clock_pin_w']) * 1e3
            dynamic = internal + switching
            parts = {}
            if group in ('clock_tree', 'clock_gate'):
                parts[group] = dynamic
            elif group == 'register':
                parts['register_clock_pins'] = clock_pin
                parts['register_data'] = dynamic - clock_pin
            elif group == 'sram':
                parts['sram'] = dynamic
            else:
                parts['logic'] = dynamic
            parts['leakage'] = leakage
            counts[group] += 1
            if group == 'clock_gate':
                gates[row['instance']]['enabled'] = float(row['clock_gate'])
            elif group == 'register':
                gate = row['clock_gate'] or '(none)'
                gates[gate]['registers'] += 1
                gates[gate]['clock_pins'] += clock_pin
            for key, value in parts.items():
                groups[key] += value
                units[row['unit']][key] += value
    if not rows:
        print('POWER BREAKDOWN FAIL: empty table')
        return 1
    total = sum(groups.values())
    signed = figures['power_mw']
    if abs(total - signed) > 0.001 * signed:
        print(f'POWER BREAKDOWN FAIL: the instances sum to {total:.2f} mW, sign-off reported {signed:.2f} mW')
        return 1

    clock_network = groups['clock_tree'] + groups['clock_gate'] + groups['register_clock_pins']
    print(f'Power at the workload by group, run {args.run} (typical corner; sign-off total {signed:.1f} mW, '
          f'clock figure {figures["clock_power_mw"]:.1f} mW)')
    print()
    print(f'{"group":44s} {"mW":>8s} {"share":>7s} {"cells":>8s}')
    lines = [
        ('clock network', clock_network, ''),
        ('  tree buffers and inverters, with wires', groups['clock_tree'], counts['clock_tree']),
        ('  clock gates, with their outputs\' wires', groups['clock_gate'], counts['clock_gate']),
        ('  registers\' clock pins', groups['register_clock_pins'], ''),
        ('registers, data and outputs', groups['register_data'], counts['register']),
        ('combinational logic and repair buffers', groups['logic'], counts['logic'] + counts['physical']),
        ('SRAMs', groups['sram'], counts['sram']),
        ('leakage', groups['leakage'], ''),
        ('total', total, rows),
    ]
    for name, value, cells in lines:
        print(f'{name:44s} {value:8.2f} {100 * value / total:6.1f}% {cells!s:>8s}')
    print()
    print(f'Power by unit, largest first (clock network cells by clock)')
    print()
    header = ['unit', 'total', 'clk_tree', 'clk_gate', 'reg_clk', 'reg_data', 'logic', 'sram', 'leak']
    print(f'{header[0]:26s}' + ''.join(f'{name:>9s}' for name in header[1:]))
    ordered = sorted(units, key=lambda unit: -sum(units[unit].values()))
    for unit in ordered[:args.units]:
        part = units[unit]
        values = [sum(part.values()), part['clock_tree'], part['clock_gate'], part['register_clock_pins'],
                  part['register_data'], part['logic'], part['sram'], part['leakage']]
        print(f'{unit:26s}' + ''.join(f'{value:9.2f}' for value in values))
    rest = ordered[args.units:]
    if rest:
        print(f'{len(rest)} smaller units: {sum(sum(units[unit].values()) for unit in rest):.2f} mW')

    registers = counts['register']
    behind = registers - gates['(none)']['registers']
    print()
    print(f'Clock gates: {behind} of {registers} registers ({100 * behind / registers:.1f}%) stand behind one of '
          f'{counts["clock_gate"]} gates. Gates with {args.gate_registers} registers or more, by the clock pin power '
          f'of their registers:')
    print()
    print(f'{"gate":60s} {"registers":>9s} {"enabled":>8s} {"reg_clk":>8s}')
    large = [name for name in gates if name != '(none)' and gates[name]['registers'] >= args.gate_registers]
    for name in sorted(large, key=lambda name: -gates[name]['clock_pins']):
        gate = gates[name]
        print(f'{name:60s} {gate["registers"]:9d} {100 * gate["enabled"]:7.1f}% {gate["clock_pins"]:8.2f}')
    print(f'{"registers behind no gate":60s} {gates["(none)"]["registers"]:9d} {"":>8s} {gates["(none)"]["clock_pins"]:8.2f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
