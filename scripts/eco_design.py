#!/usr/bin/env python3
"""Design files of the ECO: the frozen design files with every source and
bench path moved into the patched copy of the sources.

eco_design.py TREE OUT_DIR DESIGN.json...
"""
import json
import os
import sys

PATCHED = ('rtl', 'tb', 'tests')


def moved(path, tree):
    if isinstance(path, str) and path.split('/')[0] in PATCHED:
        if not os.path.exists(os.path.join(tree, path)):
            sys.exit(f'eco_design: {path} is missing from {tree}')
        return os.path.join(tree, path)
    return path


def main():
    tree, out_dir = sys.argv[1:3]
    for name in sys.argv[3:]:
        design = json.load(open(os.path.join(tree, name)))
        design['files'] = [moved(path, tree) for path in design['files']]
        design['inc'] = [moved(path, tree) for path in design.get('inc', [])]
        bench = design.get('bench')
        if bench:
            for key in ('files', 'inc', 'data'):
                bench[key] = [moved(path, tree) for path in bench.get(key, [])]
        target = os.path.join(out_dir, name)
        os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
        with open(target, 'w') as out:
            json.dump(design, out, indent=2)
            out.write('\n')
        print(f'eco_design: {target}')


if __name__ == '__main__':
    main()
