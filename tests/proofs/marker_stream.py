#!/usr/bin/env python3
"""Deskew read without a stream start

Writes the copy of u_deskew_read for the self-test of the stream proof, which must refuse it. The copy clears
first_record_q where the design sets it on alignment, so no record of a stream carries capture_record_start and
the first beat follows no record with a start."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('source')
parser.add_argument('out')
args = parser.parse_args()
text = open(args.source).read()
pattern = r"(\n      record_sent_q  <= 1'b0;\n      first_record_q <= )1'b1;\n"
text, count = re.subn(pattern, r"\g<1>1'b0;\n", text)
if count != 1:
    sys.exit(f'marker_stream: {pattern!r} matched {count} times in {args.source}')
open(args.out, 'w').write(text)
print(f'marker_stream: wrote {args.out} with first_record_q cleared on alignment')
