#!/usr/bin/env python3
"""Count the cells of one placed DEF that another keeps, moves, resizes or drops.

Fill, tap and decap cells are left out, as in the functional patch's own count. A cell is kept when the other DEF
has an instance of the same name with the same master, place and orientation.

    python3 scripts/compare_layouts.py --start START.def --other OTHER.def
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s*(.*)$')
PLACEMENT = re.compile(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def read_components(path):
    """Map each logic cell's name to (master, x, y, orientation); fail on a line that cannot be read."""
    cells = {}
    inside = False
    pending = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('COMPONENTS '):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith('END COMPONENTS'):
                inside = False
                break
            text = line.strip()
            if pending is not None:
                pending += ' ' + text
            else:
                if not text.startswith('-'):
                    raise SystemExit(f'compare_layouts: {path}:{number}: unread line in COMPONENTS: {text[:60]}')
                pending = text
            if not pending.endswith(';'):
                continue
            match = COMPONENT.match(pending)
            if not match:
                raise SystemExit(f'compare_layouts: {path}:{number}: unread component: {pending[:60]}')
            name, master, rest = match.groups()
            pending = None
            if PHYSICAL.match(master):
                continue
            place = PLACEMENT.search(rest)
            if not place:
                raise SystemExit(f'compare_layouts: {path}:{number}: {name} is not placed')
            cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if inside or not cells:
        raise SystemExit(f'compare_layouts: {path}: no complete COMPONENTS section')
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--start', required=True, help='the DEF whose cells are counted')
    parser.add_argument('--other', required=True, help='the DEF compared with it')
    args = parser.parse_args()
    start = read_components(args.start)
    other = read_components(args.other)
    kept = moved = resized = dropped = 0
    for name, (master, x, y, orient) in start.items():
        if name not in other:
            dropped += 1
            continue
        other_master, other_x, other_y, other_orient = other[name]
        if other_master != master:
            resized += 1
        if (other_x, other_y, other_orient) != (x, y, orient):
            moved += 1
        if other[name] == (master, x, y, orient):
            kept += 1
    added = sum(1 for name in other if name not in start)
    changed = len(start) - kept
    print(f'compare_layouts: start {len(start)} cells, other {len(other)} cells')
    print(f'compare_layouts: kept {kept}, moved {moved}, resized {resized} (a cell may be both), '
          f'not in the other {dropped}, new in the other {added}')
    print(f'compare_layouts: {changed} of {len(start)} start cells not kept as placed '
          f'({100.0 * changed / len(start):.2f}%)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
