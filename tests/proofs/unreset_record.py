#!/usr/bin/env python3
"""Write the copy of the slot assembly whose slots_record_q is never reset, for the proof that it needs no reset.

The design's register loads record_valid on every advance outside an abort and holds it in reset; the copy loads it
the same way and has no reset at all. With --bad the copy loads it on every cycle, which the proof must refuse."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('source')
parser.add_argument('out')
parser.add_argument('--bad', action='store_true', help='load the flag on every cycle, a copy that the proof must fail')
args = parser.parse_args()
text = open(args.source).read()
steps = [
    (r'module xcode_assembly \(', 'module xcode_assembly_unreset ('),
    (r'\n      slots_record_q <= 1\'b0;\n', '\n'),
    (r'\n      slots_record_q <= record_valid;\n', '\n'),
]
for pattern, replacement in steps:
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f'unreset_record: {pattern!r} matched {count} times in {args.source}')
load = ('  always_ff @(posedge core_clk) begin\n    slots_record_q <= record_valid;\n  end\n' if args.bad else
        '  always_ff @(posedge core_clk) begin\n    if (core_rst_sync_n && !ingress_abort && advance) begin\n'
        '      slots_record_q <= record_valid;\n    end\n  end\n')
text = text.replace('\n  assign slots_valid ', '\n  // The flag without a reset\n' + load + '\n  assign slots_valid ', 1)
open(args.out, 'w').write(text)
