#!/usr/bin/env python3
"""Router violations and unrouted nets of the routed layout against the pending list.

check_route.py DRC_REPORT UNROUTED_LIST PENDING

The DRC report is the router's (one 'violation type:' line a violation), the unrouted list one net a line.
A count above zero fails unless the pending list holds its key (flow_route_drc, flow_route_unrouted); a listed
key whose count is zero fails too, so that the row is removed. A missing file fails.
"""
import os
import sys

drc_report, unrouted_list, pending = sys.argv[1:4]
for path in (drc_report, unrouted_list, pending):
    if not os.path.isfile(path):
        print(f'FAIL check_route: no file {path}')
        sys.exit(1)

violations = sum(1 for line in open(drc_report) if line.strip().startswith('violation type:'))
unrouted = sum(1 for line in open(unrouted_list) if line.strip())
keys = {line.split()[0] for line in open(pending) if line.strip()}

failed = False
for key, count, what in (('flow_route_drc', violations, 'router violations'), ('flow_route_unrouted', unrouted, 'unrouted nets')):
    listed = key in keys
    print(f'{key}: {count} {what}, {"listed" if listed else "not listed"} in {pending}')
    if count and not listed:
        print(f'FAIL {key}: {count} {what} that {pending} does not list')
        failed = True
    elif not count and listed:
        print(f'FAIL {key}: listed in {pending}, but there are none; remove the row')
        failed = True
sys.exit(1 if failed else 0)
