#!/usr/bin/env python3
"""Slew, capacitance and fanout of the finished layout: no pin over its limit in any scene.

    check_design_rules.py REPORT...

Each report is the timer's list of violators (report_check_types -max_slew -max_capacitance -max_fanout -violators)
of one scene, as the finish stage writes it from the extracted layout, with its closing line "end of the violators of
scene NAME": the limits are the constraints' (1.0 ns on data, 0.4 ns on clock paths) and the libraries'. Every line
must be a section head, a table head, a rule line, a pin row or the closing line, which must come last; a missing
report, one without its closing line, or a line of any other form fails the check. The last line is PASS or FAIL.
"""

import os
import re
import sys

SECTION = re.compile(r'^max (slew|capacitance|fanout)$')
HEAD = re.compile(r'^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$')
RULE = re.compile(r'^-+$')
END = re.compile(r'^end of the violators of scene (\S+)$')
ROW = re.compile(r'^(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+\((VIOLATED|MET)\)$')


def read(path):
    """(violations, faults) of one report: violations as (section, pin, limit, value)."""
    violations, faults = [], []
    section = None
    closed = None
    for number, line in enumerate(open(path, errors='replace'), 1):
        text = line.rstrip('\n').strip()
        if not text or RULE.match(text):
            continue
        if closed:
            faults.append(f'{path}:{number}: a line after the closing line: {text[:100]}')
        elif match := END.match(text):
            closed = match.group(1)
        elif match := SECTION.match(text):
            section = match.group(1)
        elif HEAD.match(text):
            if section is None:
                faults.append(f'{path}:{number}: a table without its section')
        elif match := ROW.match(text):
            if section is None:
                faults.append(f'{path}:{number}: a pin row without its section')
            elif match.group(5) == 'VIOLATED':
                violations.append((section, match.group(1), float(match.group(2)), float(match.group(3))))
        else:
            faults.append(f'{path}:{number}: unparsed line: {text[:100]}')
    if not closed:
        faults.append(f'{path}: no closing line; the report is cut short')
    return violations, faults


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        print('FAIL: design-rules: no report given')
        return 2
    faults = []
    total = 0
    for path in sys.argv[1:]:
        scene = re.sub(r'^design_rules_|\.rpt$', '', os.path.basename(path))
        if not os.path.isfile(path):
            faults.append(f'no report {path}')
            continue
        violations, unread = read(path)
        faults += unread
        total += len(violations)
        units = {'slew': 'ns', 'capacitance': 'pF', 'fanout': ''}
        for section, pin, limit, value in violations:
            print(f'design-rules: {scene}: {section} {pin} {value:g} {units[section]} over the limit of {limit:g}'.rstrip())
        print(f'design-rules: {scene}: {len(violations)} pins over their limits')
    for fault in faults:
        print(f'design-rules: {fault}')
    if faults or total:
        print(f'FAIL: design-rules: {total} pins over their limits in {len(sys.argv) - 1} scenes'
              + (f', {len(faults)} faults in the reports' if faults else ''))
        return 1
    print(f'PASS: design-rules: no pin over its slew, capacitance or fanout limit in {len(sys.argv) - 1} scenes')
    return 0


if __name__ == '__main__':
    sys.exit(main())
