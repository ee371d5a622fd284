#!/usr/bin/env python3
"""Write the copy of the transmit FIFO control with bit 1 of the core-side level held at 1 in the stall comparison,
for the proof that the design and the copy agree at the unit's ports.

The copy compares {core_level[4:2], 1'b1, core_level[0]} with the stall level of 12; the rest of the unit is
unchanged. With --bad it holds bit 2 at 1 instead, which raises levels of 8 to 11 to 12 or more, a copy that the
proof must refuse."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('source')
parser.add_argument('out')
parser.add_argument('--bad', action='store_true', help='hold bit 2 at 1, a copy that the proof must fail')
args = parser.parse_args()
text = open(args.source).read()
held = "{core_level[4:3], 1'b1, core_level[1:0]}" if args.bad else "{core_level[4:2], 1'b1, core_level[0]}"
steps = [
    (r'module xcode_tx_control \(', 'module xcode_tx_control_held ('),
    (r'core_level >= STALL_LEVEL;', held + ' >= STALL_LEVEL;'),
]
for pattern, replacement in steps:
    text, count = re.subn(pattern, lambda match: replacement, text)
    if count != 1:
        sys.exit(f'stall_level: {pattern!r} matched {count} times in {args.source}')
open(args.out, 'w').write(text)
