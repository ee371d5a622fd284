#!/usr/bin/env python3
"""Beat rules without the lone beat rule

Writes the copy of the beat rules for the self-test of the assembly proof, which must refuse it. The copy drops the
rule that a beat of the copy with the survivor alone stands only beside an abort, so that beat may reach u_assembly
outside an abort and fill a slot of one copy only."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('source')
parser.add_argument('out')
args = parser.parse_args()
text = open(args.source).read()
pattern = r'\n    assert \(design_beat_valid \|\| !fault_beat_valid \|\| design_abort\);\n'
text, count = re.subn(pattern, '\n', text)
if count != 1:
    sys.exit(f'marker_rules: {pattern!r} matched {count} times in {args.source}')
open(args.out, 'w').write(text)
print(f'marker_rules: wrote {args.out} without the rule for a beat of the copy with the survivor alone')
