#!/usr/bin/env python3
"""List the layers whose wiring a metal-only change altered: the masks that a chip would make again."""
import argparse
import re
import sys
from collections import defaultdict


def cut_layers(text):
    """Return the cut layer of each via that the DEF defines."""
    cuts = {}
    section = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.M | re.S)
    for statement in (section[1].split(';') if section else []):
        name = re.search(r'-\s+(\S+)', statement)
        layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', statement)
        if name and layers:
            cuts[name[1]] = layers[2]
    return cuts


def cut_of(via, cuts):
    """Cut layer of a via: from the DEF, else from the technology LEF's names (Via1_XY is on Via1)."""
    if via in cuts:
        return cuts[via]
    match = re.match(r'(Via\d|TopVia\d)_', via)
    if not match:
        raise ValueError(f'via {via} has no known cut layer')
    return match[1]


def pieces(path):
    """Return every routed piece of the NETS section by layer, each as (net, text)."""
    by_layer = defaultdict(set)
    text = open(path).read()
    cuts = cut_layers(text)
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    if not section:
        raise ValueError(f'{path}: no NETS section')
    for statement in section[1].split(';'):
        words = statement.split()
        if len(words) < 2 or words[0] != '-':
            continue
        net = words[1]
        routing = re.split(r'\+ (?:ROUTED|FIXED|COVER)\s', statement, maxsplit=1)
        if len(routing) < 2:
            continue
        for piece in re.split(r'\sNEW\s', routing[1]):
            piece = re.split(r'\s\+\s', piece)[0].strip()
            if not piece:
                continue
            layer = piece.split()[0]
            by_layer[layer].add((net, piece))

            # A via at the end of a piece changes its cut layer too
            via = re.search(r'\)\s+(\S+)\s*$', piece)
            if via and not via[1].startswith('('):
                by_layer[f'via {cut_of(via[1], cuts)}'].add((net, piece))
    return by_layer


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='DEF of the base layout')
    parser.add_argument('--final', required=True, help='DEF after the change')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    try:
        start, final = pieces(args.start), pieces(args.final)
    except (OSError, ValueError) as error:
        print(f'eco layers: error: {error}', file=sys.stderr)
        return 2

    # Sum the pieces taken away and added on each wiring layer and each via master
    rows = []
    for layer in sorted(set(start) | set(final)):
        removed = len(start[layer] - final[layer])
        added = len(final[layer] - start[layer])
        nets = {net for net, _ in (start[layer] ^ final[layer])}
        rows.append((layer, removed, added, len(nets)))
    changed_layers = sorted({layer for layer, removed, added, _ in rows if (removed or added) and not layer.startswith('via ')})
    changed_vias = sorted({layer[4:] for layer, removed, added, _ in rows if (removed or added) and layer.startswith('via ')})
    with open(args.report, 'w') as out:
        out.write('# layer or via, pieces removed, pieces added, nets\n')
        for layer, removed, added, nets in rows:
            if removed or added:
                out.write(f'{layer:24s} {removed:6d} {added:6d} {nets:6d}\n')
        out.write(f'# changed wiring layers: {" ".join(changed_layers) or "none"}\n')
        out.write(f'# changed vias: {" ".join(changed_vias) or "none"}\n')
    print(f'eco layers: wiring changed on {", ".join(changed_layers) or "no layer"}; vias changed: {", ".join(changed_vias) or "none"}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
