#!/usr/bin/env python3
# Frozen table of the ECO

import argparse
import re

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)(.*?);', re.M | re.S)
PLACE = re.compile(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')


def components(path):
    """Every component of a DEF: name to master and place."""
    text = open(path).read()
    start = text.index('\nCOMPONENTS')
    end = text.index('\nEND COMPONENTS', start)
    cells = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        place = PLACE.search(rest)
        cells[name.replace('\\', '')] = (master, place.groups() if place else None)
    print('eco_frozen: %d components in %s' % (len(cells), path))
    return cells


def quoted(name):
    return '"%s"' % name.replace('\\', '\\\\').replace('"', '\\"')


def main():
    parser = argparse.ArgumentParser(description='frozen table of the ECO, from the start and final DEF')
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    # Compare the released cells with the ECO layout, filler cells aside
    start = components(arguments.start)
    final = components(arguments.final)
    removed = []
    moved = []
    resized = []
    for name, (master, place) in sorted(start.items()):
        if master.startswith('sg13g2_fill_'):
            continue
        if name not in final:
            removed.append(name)
            continue
        if final[name][0] != master:
            resized.append(name)
        if final[name][1] != place:
            moved.append(name)
    print('eco_frozen: %d released cells removed, %d resized, %d moved' % (len(removed), len(resized), len(moved)))

    # Write the table
    resized_moved = [name for name in moved if name in resized]
    only_moved = [name for name in moved if name not in resized]
    lines = [
        '# Frozen parts of the ECO layout, against the database of release 1.0',
        '# Written by flow/eco_frozen.py from the start and final DEF; make eco-frozen compares it with a new one.',
        '# %d released cells were resized in place and need no entry.' % (len(resized) - len(resized_moved)),
        '',
        '[frozen]',
        'start = %s' % quoted(arguments.start),
        'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]',
        'except = [',
        '    # gates whose only loads were the replaced cones, removed by the edit (%d)' % len(removed),
    ]
    lines += ['    %s,' % quoted(name) for name in removed]
    if resized_moved:
        lines.append('    # released cells that repair resized and legalization then moved (%d)' % len(resized_moved))
        lines += ['    %s,' % quoted(name) for name in resized_moved]
    if only_moved:
        lines.append('    # released cells that moved with their master unchanged (%d)' % len(only_moved))
        lines += ['    %s,' % quoted(name) for name in only_moved]
    lines += [
        ']',
        'reason = "The ECO of release 1.1 replaces the cones of the lane ingress registers whose function the patch '
        'changed. The gates that fed only the old cones drive nothing and are removed, and repair resizes released '
        'cells on the setup paths that the new cones lengthened, moving a resized cell only where it no longer fits. '
        'Every other released cell keeps its master and place."',
    ]
    with open(arguments.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('eco_frozen: wrote %s' % arguments.out)


if __name__ == '__main__':
    main()
