#!/usr/bin/env python3
"""Point a change's copy of design.json at the change's copy of the sources."""
import json
import os
import sys


def main():
    source = sys.argv[1]
    path = os.path.join(source, 'design.json')
    design = json.load(open(path))

    # Take each file from the copy where the copy has it, else from the project
    def moved(name):
        return os.path.join(source, name) if os.path.exists(os.path.join(source, name)) else name

    design['files'] = [moved(name) for name in design['files']]
    design['bench']['files'] = [moved(name) for name in design['bench']['files']]
    design['model'] = moved(design['model'])
    changed = sum(name.startswith(source) for name in design['files'] + design['bench']['files'])
    with open(path, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')
    print(f'eco design: {changed} RTL and bench files taken from {source}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
