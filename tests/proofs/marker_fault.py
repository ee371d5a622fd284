#!/usr/bin/env python3
"""Marker removal with survivor 23

Writes the copy of u_marker_remove for the descrambler proof. The copy drops ~marker_fault from scrambled_beat_valid,
as if marker_fault were 0 there, and keeps it in the abort. With --bad it holds marker_fault at 0 in both places, so
that a faulty beat raises no abort, a copy that the proof must refuse."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('source')
parser.add_argument('out')
parser.add_argument('--bad', action='store_true', help='hold marker_fault at 0 everywhere, a copy that the proof must fail')
args = parser.parse_args()
text = open(args.source).read()
steps = [(r'module xcode_marker_remove \(', 'module xcode_marker_remove_fault (')]
if args.bad:
    steps.append((r'assign marker_fault = logical_beat_valid & \(logical_marker_predicted \? ~&logical_markers : \|logical_markers\);',
                  "assign marker_fault = 1'b0;"))
else:
    steps.append((r'assign scrambled_beat_valid( *)= logical_beat_valid & ~logical_marker_predicted & ~marker_fault;',
                  r"assign scrambled_beat_valid\1= logical_beat_valid & ~logical_marker_predicted & ~1'b0;"))
for pattern, replacement in steps:
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f'marker_fault: {pattern!r} matched {count} times in {args.source}')
open(args.out, 'w').write(text)
print(f'marker_fault: wrote {args.out}' + (' with marker_fault held at 0 everywhere' if args.bad else ''))
