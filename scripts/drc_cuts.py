#!/usr/bin/env python3
"""The kit's DRC decks on cuts of a layout along the edges of its macros.

    drc_cuts.py --gds XCODE.gds --top xcode --out DIR [--threads N] [--band 3.0] [--rim 0.3]

scripts/drc_cut_gds.py writes each cut as a flat GDS (see there). Each cut then runs the kit's main deck
(ihp-sg13g2.drc, all of its main tables) and its extra rules (rule_decks/sg13g2_maximal.drc), unchanged, each in a
KLayout session of one thread, N sessions side by side. The density rules, which belong to the whole chip, are not run.

A cut ends in the middle of shapes, so widths, areas and enclosures break at its border: a marker that comes within
the rim of a cut's border is counted apart and not judged. Every other marker is a fault of the layout, listed by
rule with its first places, and the check then fails. A deck that stops, a report that is missing or can't be read,
or a log without the deck's closing line fails the check as well. The last line is PASS or FAIL.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'drc_cut_gds.py')
DECKS = {
    'main': ('klayout/tech/drc/ihp-sg13g2.drc', r"KLayout DRC run for tables '.*' completed in"),
    'extra': ('klayout/tech/drc/rule_decks/sg13g2_maximal.drc', r'KLayout DRC run for maximum ruleSet completed in'),
}


def run_deck(deck, path, done, cut, out):
    name = f"{os.path.splitext(os.path.basename(cut['gds']))[0]}_{deck}"
    report = os.path.join(out, f'{name}.lyrdb')
    log = os.path.join(out, f'{name}.log')
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ['klayout', '-b', '-r', path, '-rd', f"input={cut['gds']}", '-rd', f"topcell={cut['top']}",
               '-rd', f'report={report}', '-rd', f'log={log}', '-rd', 'threads=1', '-rd', 'run_mode=deep']
    with open(os.path.join(out, f'{name}.out'), 'w') as console:
        code = subprocess.run(command, stdout=console, stderr=subprocess.STDOUT).returncode
    faults = []
    if code != 0:
        faults.append(f'{name}: KLayout ended with exit {code}')
    if not os.path.isfile(log) or not re.search(done, open(log, errors='replace').read()):
        faults.append(f'{name}: the deck did not finish (no closing line in {log})')
    if not os.path.isfile(report):
        faults.append(f'{name}: no report {report}')
        return name, [], faults
    try:
        markers = read_markers(report)
    except (ET.ParseError, ValueError) as error:
        faults.append(f'{name}: report {report} unreadable: {error}')
        markers = []
    return name, markers, faults


def read_markers(report):
    """(rule, (x0, y0, x1, y1)) of every marker of a KLayout report database, in um."""
    root = ET.parse(report).getroot()
    items = root.find('items')
    if items is None:
        raise ValueError('no items section')
    markers = []
    for item in items:
        rule = (item.findtext('category') or '').strip().strip("'")
        values = item.find('values')
        text = ' '.join((value.text or '') for value in values) if values is not None else ''
        numbers = [float(n) for n in re.findall(r'-?\d+(?:\.\d+)?(?:e-?\d+)?', text)]
        if not rule or len(numbers) < 2 or len(numbers) % 2:
            raise ValueError(f'marker without a rule or a place: {rule!r} {text[:80]!r}')
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return markers


def at_border(box, cut, rim):
    x0, y0, x1, y1 = box
    cx0, cy0, cx1, cy1 = cut
    return x0 < cx0 + rim or y0 < cy0 + rim or x1 > cx1 - rim or y1 > cy1 - rim


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--prefix', default='RM_', help='name prefix of the macros whose edges are cut')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--band', type=float, default=3.0, help='half-width of a cut round an edge line, um')
    parser.add_argument('--reach', type=float, default=5.0, help='length of a cut beyond the macros, um')
    parser.add_argument('--rim', type=float, default=0.3, help='markers this close to a cut border are not judged, um')
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)

    kit = os.path.join(os.environ.get('PDK_ROOT', ''), 'ihp-sg13g2', 'libs.tech')
    faults = []
    for deck, (path, _) in DECKS.items():
        if not os.path.isfile(os.path.join(kit, path)):
            faults.append(f'the kit has no {deck} deck {os.path.join(kit, path)}')
    if not os.path.isfile(args.gds):
        faults.append(f'no layout {args.gds}')
    if faults:
        print('\n'.join(faults))
        print('FAIL: drc-cuts could not run')
        return 1

    os.makedirs(args.out, exist_ok=True)
    listing = os.path.join(args.out, 'cuts.json')
    if os.path.exists(listing):
        os.remove(listing)
    cut = subprocess.run(['klayout', '-b', '-rd', f'gds={args.gds}', '-rd', f'top={args.top}', '-rd', f'prefix={args.prefix}',
                          '-rd', f'band={args.band}', '-rd', f'reach={args.reach}', '-rd', f'out={args.out}', '-r', SCRIPT],
                         capture_output=True, text=True)
    sys.stdout.write(cut.stdout)
    if cut.returncode != 0 or not os.path.isfile(listing):
        sys.stdout.write(cut.stderr)
        print(f'FAIL: drc-cuts could not cut {args.gds} (exit {cut.returncode})')
        return 1
    plan = json.load(open(listing))
    print(f"drc-cuts: {len(plan['cuts'])} cuts along the edges of {len(plan['macros'])} macros, "
          f"{2 * args.band:.1f} um wide, rim {args.rim:.2f} um")

    found = defaultdict(list)
    cut_border = defaultdict(int)
    jobs = [(deck, os.path.join(kit, path), done, cut) for cut in plan['cuts'] for deck, (path, done) in DECKS.items()]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        for (deck, _, _, cut), (name, markers, deck_faults) in zip(jobs, pool.map(lambda job: run_deck(*job, args.out), jobs)):
            faults += deck_faults
            judged = 0
            for rule, box in markers:
                if at_border(box, cut['box'], args.rim):
                    cut_border[rule] += 1
                else:
                    found[rule].append(box)
                    judged += 1
            print(f'drc-cuts: {name}: {len(markers)} markers, {judged} away from the cut border')

    if cut_border:
        print('drc-cuts: markers at a cut border, not judged: ' +
              ', '.join(f'{rule} {count}' for rule, count in sorted(cut_border.items())))
    for rule, boxes in sorted(found.items()):
        places = '; '.join(f'({(b[0] + b[2]) / 2:.3f}, {(b[1] + b[3]) / 2:.3f})' for b in sorted(boxes)[:4])
        print(f'drc-cuts: {rule}: {len(boxes)} markers, at {places}{" and more" if len(boxes) > 4 else ""} um')
    for fault in faults:
        print(f'drc-cuts: {fault}')
    total = sum(len(boxes) for boxes in found.values())
    if faults or total:
        print(f'FAIL: drc-cuts: {total} markers of {len(found)} rules along the macros\' edges'
              + (f', {len(faults)} decks did not run through' if faults else ''))
        return 1
    print(f"PASS: drc-cuts: no marker along the edges of {len(plan['macros'])} macros in {len(plan['cuts'])} cuts, "
          f'main deck and extra rules')
    return 0


if __name__ == '__main__':
    sys.exit(main())
