#!/usr/bin/env python3
# Flow slack against the pending list

import re
import sys

log, key, pending = sys.argv[1], sys.argv[2], sys.argv[3]

# Read the stage's worst slack, from its summary lines
slacks = []
for line in open(log):
    match = re.search(r"worst setup slack (-?[0-9.]+) ns", line)
    if match:
        slacks = [float(match.group(1))]
    # Scene lines of the clock tree, routing, ECO and finish stages; an ECO's figures before its repair do not count
    match = re.search(r"^(Clock tree|Route|ECO|Finish): \S+\s+setup\s+(-?[0-9.]+) ns.*hold\s+(-?[0-9.]+) ns", line)
    if match and "before repair" not in line:
        slacks += [float(match.group(2)), float(match.group(3))]
if not slacks:
    print(f"FAIL {log}: no slack line")
    sys.exit(1)
slack = min(slacks)

# Accept negative slack only where the pending list names it
listed = any(line.split()[:1] == [key] for line in open(pending))
print(f"{key}: worst slack {slack:.3f} ns, {'listed' if listed else 'not listed'} in {pending}")
if slack < 0 and not listed:
    print(f"FAIL {key}: negative slack that {pending} does not list")
    sys.exit(1)
if slack >= 0 and listed:
    print(f"FAIL {key}: listed in {pending}, but the slack is met; remove the row")
    sys.exit(1)
print(f"PASS {key}")
