#!/usr/bin/env python3
"""Verdict lines of a release run's sign-off runs, as reStructuredText.

signoff_excerpts.py INTRO_FILE BUILD_DIR LABEL=LOG [LABEL=LOG ...] > runs/signoff_excerpts.rst

INTRO_FILE holds the paragraph that opens the file. Every run in each LOG
(make signoff, or one signoff run) gives its check lines and failing items,
without the notes, with BUILD_DIR written as build, under its
configuration's heading and the LOG's label.
"""
import re
import sys

CHECK = re.compile(r'^(PASS|FAIL|ERROR|OPEN|N/A) +\S+ ')
ITEM = re.compile(r'^ {8}(fail|error) ')


def runs(path, build_dir):
    found = []
    current = None
    for line in open(path):
        line = line.rstrip('\n')
        if line.startswith('signoff ') and ' logs in ' in line:
            current = [line.replace(build_dir, 'build')]
            found.append(current)
        elif current is None:
            continue
        elif CHECK.match(line) or ITEM.match(line):
            current.append(line.replace(build_dir, 'build'))
        elif line.startswith('SIGNOFF '):
            current.append(line)
            current = None
    unfinished = [run[0] for run in found if not run[-1].startswith('SIGNOFF ')]
    if unfinished:
        sys.exit(f'signoff_excerpts: {path}: a run has no verdict line: {unfinished[0]}')
    if not found:
        sys.exit(f'signoff_excerpts: {path}: no sign-off run')
    return found


def block(label, lines):
    return f'{label}::\n\n' + '\n'.join('    ' + line for line in lines) + '\n\n'


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    intro, build_dir = sys.argv[1:3]
    sections = {}
    for pair in sys.argv[3:]:
        label, _, path = pair.partition('=')
        if not path:
            sys.exit(f'signoff_excerpts: {pair} is not LABEL=LOG')
        for run in runs(path, build_dir):
            sections.setdefault(run[0].split()[2], []).append(block(f'``{label}``', run))
    text = 'Sign-off excerpts\n=================\n\n' + open(intro).read().strip() + '\n\n'
    for name, blocks in sections.items():
        text += f'``{name}``\n' + '-' * (len(name) + 4) + '\n\n' + ''.join(blocks)
    sys.stdout.write(text.rstrip('\n') + '\n')


if __name__ == '__main__':
    main()
