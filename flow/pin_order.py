#!/usr/bin/env python3
"""Pin order of xcode, from the port declarations of a netlist."""
import argparse
import re
import sys

DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;')
NORTH_GROUPS = ['receive', 'transmit', 'line_out', 'line_in']
WEST_GROUPS = ['ahb', 'clocks', 'resets', 'scan']
LINE_OUT = ['line_out_data', 'line_out_valid', 'line_out_start', 'line_out_ready']
LINE_IN = ['line_in_data', 'line_in_valid', 'line_in_start', 'line_in_ready', 'line_in_resync']


def read_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            if line.lstrip().startswith('endmodule'):
                break
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                ports[name] = (direction, width)
    return ports


def bits(name, width):
    return [name] if width == 0 else [f'{name}[{bit}]' for bit in range(width)]


def lane_interleaved(ports, prefix):
    lanes = sorted(int(m.group(1)) for name in ports for m in [re.fullmatch(prefix + r'lane(\d+)_block', name)] if m)
    width = ports[f'{prefix}lane{lanes[0]}_block'][1]
    order = [f'{prefix}lane{lane}_block[{bit}]' for bit in range(width) for lane in lanes]
    order += [f'{prefix}lane{lane}_valid' for lane in lanes]
    used = {f'{prefix}lane{lane}_block' for lane in lanes} | {f'{prefix}lane{lane}_valid' for lane in lanes}
    return order, used


def bus_ascending(ports, prefix, named):
    names = [name for name in named if name in ports]
    names += sorted(name for name in ports if name.startswith(prefix) and name not in names)
    order = [bit for name in names if name in ports for bit in bits(name, ports[name][1])]
    return order, set(names) & set(ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--expect-north', type=int, default=0, help='fail unless the north edge gets this many pins')
    args = parser.parse_args()

    ports = read_ports(args.netlist)
    groups = {}
    placed = set()
    for group, builder in (('receive', lambda: lane_interleaved(ports, 'pcs_rx_')),
                           ('transmit', lambda: lane_interleaved(ports, 'pcs_tx_')),
                           ('line_out', lambda: bus_ascending(ports, 'line_out_', LINE_OUT)),
                           ('line_in', lambda: bus_ascending(ports, 'line_in_', LINE_IN))):
        groups[group], used = builder()
        placed |= used

    ahb = [name for name in ports if name.startswith('ahb_')]
    clocks = [name for name in ('core_clk', 'rx_clk', 'tx_clk') if name in ports]
    resets = [name for name in ('core_rst_n', 'rx_rst_n', 'tx_rst_n') if name in ports]
    scan = [name for name in ('scan_en', 'scan_mode') if name in ports]
    scan += sorted(name for name in ports if name.startswith('scan_') and name not in scan)
    for group, names in (('ahb', ahb), ('clocks', clocks), ('resets', resets), ('scan', scan)):
        groups[group] = [bit for name in names for bit in bits(name, ports[name][1])]
        placed |= set(names)

    missing = sorted(set(ports) - placed)
    if missing:
        sys.exit(f'pin_order: ports on no edge: {" ".join(missing)}')

    with open(args.output, 'w') as out:
        out.write('# side group pin, west to east on the north edge and north to south on the west edge\n')
        for group in NORTH_GROUPS:
            for pin in groups[group]:
                out.write(f'north {group} {pin}\n')
        for group in WEST_GROUPS:
            for pin in groups[group]:
                out.write(f'west {group} {pin}\n')

    north = sum(len(groups[group]) for group in NORTH_GROUPS)
    west = sum(len(groups[group]) for group in WEST_GROUPS)
    for group in NORTH_GROUPS + WEST_GROUPS:
        print(f'pin_order: {group:9s} {len(groups[group]):5d} pins')
    print(f'pin_order: north edge {north} pins, west edge {west} pins')
    if args.expect_north and north != args.expect_north:
        sys.exit(f'pin_order: the north edge has {north} pins, the plan has {args.expect_north}')


if __name__ == '__main__':
    main()
