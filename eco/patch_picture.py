#!/usr/bin/env python3
# Picture of a functional patch: the cells it added and removed over the start's placement

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from metal_edits import read_placement  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the patched layout')
    parser.add_argument('--start', required=True, help='DEF of the start')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--cells', required=True, help="the patch stage's patch_cells.tsv")
    parser.add_argument('--area', nargs=4, type=float, metavar=('X0', 'Y0', 'X1', 'Y1'))
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    after = read_placement(args.def_path, args.lef)
    before = read_placement(args.start, args.lef)
    kinds = {}
    for line in Path(args.cells).read_text().splitlines():
        fields = line.split('\t')
        kinds[fields[1].replace('\\', '')] = (fields[0], fields[2])
    x0, y0, x1, y1 = args.area
    scale = 20.0
    width, height = (x1 - x0) * scale, (y1 - y0) * scale

    def point(x, y):
        return (x - x0) * scale, height - (y - y0) * scale

    shapes = [f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>']
    for name, (master, x, y) in after.items():
        if not (x0 <= x <= x1 and y0 <= y <= y1) or name in kinds or master.startswith(('FILLER', 'TAPCELL')):
            continue
        px, py = point(x, y)
        shapes.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="2" fill="#c8c8c8"/>')
    counts = {'logic': 0, 'flop': 0, 'removed': 0}
    for name, (kind, master) in kinds.items():
        source = before if kind == 'removed' else after
        if name not in source:
            continue
        _, x, y = source[name]
        px, py = point(x, y)
        if kind == 'removed':
            shapes.append(f'<path d="M{px - 5:.1f},{py - 5:.1f} L{px + 5:.1f},{py + 5:.1f} M{px - 5:.1f},{py + 5:.1f} '
                          f'L{px + 5:.1f},{py - 5:.1f}" stroke="black" stroke-width="2"/>')
            counts['removed'] += 1
        elif master.startswith('SDFH'):
            shapes.append(f'<rect x="{px - 6:.1f}" y="{py - 6:.1f}" width="12" height="12" fill="#1f4fd0"/>')
            counts['flop'] += 1
        else:
            shapes.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="5" fill="#d02020"/>')
            counts['logic'] += 1
    legend = (f'added logic (red) {counts["logic"]}, added flops (blue) {counts["flop"]}, '
              f'removed (black) {counts["removed"]}; area {x0:g} to {x1:g} um by {y0:g} to {y1:g} um')
    svg = Path(args.out).with_suffix('.svg')
    svg.write_text(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">'
                   + ''.join(shapes) + '</svg>\n')
    subprocess.run(['convert', str(svg), args.out], check=True)
    print(f'patch_picture: {legend}, written to {args.out}')


if __name__ == '__main__':
    main()
