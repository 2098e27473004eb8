#!/usr/bin/env python3
"""Map of the global route's congestion report over a window of the die: usage over capacity per gcell."""
import argparse
import re
import sys

import numpy

from ir_map import write_png


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True, help="the global route's congestion report")
    parser.add_argument('--window', nargs=4, type=float, required=True, metavar=('X0', 'Y0', 'X1', 'Y1'))
    parser.add_argument('--um', type=float, default=1.0, help='microns a pixel')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = args.window
    columns = int((x1 - x0) / args.um)
    rows = int((y1 - y0) / args.um)
    ratio = numpy.zeros((rows, columns))
    comment = re.compile(r'capacity:(\d+) usage:(\d+)')
    box = re.compile(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)')
    edges = 0
    worst = 0.0
    capacity = usage = None
    for line in open(args.report):
        found = comment.search(line)
        if found:
            capacity, usage = int(found.group(1)), int(found.group(2))
            continue
        found = box.search(line)
        if not found:
            continue
        if capacity is None:
            sys.exit(f'congestion map: a box without capacity in {args.report}')
        bx0, by0, bx1, by1 = (float(value) for value in found.groups())
        share = usage / capacity if capacity else 10.0
        capacity = None
        if bx1 <= x0 or bx0 >= x1 or by1 <= y0 or by0 >= y1:
            continue
        edges += 1
        worst = max(worst, share)
        c0 = max(0, int((bx0 - x0) / args.um))
        c1 = min(columns, int((bx1 - x0) / args.um) + 1)
        r0 = max(0, int((y1 - by1) / args.um))
        r1 = min(rows, int((y1 - by0) / args.um) + 1)
        ratio[r0:r1, c0:c1] = numpy.maximum(ratio[r0:r1, c0:c1], share)

    # white at capacity or below, red at twice the capacity and over
    shade = numpy.clip(ratio - 1.0, 0, 1)
    rgb = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
    rgb[..., 1] = (255 * (1 - shade)).astype(numpy.uint8)
    rgb[..., 2] = (255 * (1 - shade)).astype(numpy.uint8)
    write_png(args.out, rgb)
    print(f'congestion map: {edges} congested gcell edges in the window, worst usage {worst * 100:.0f}% of capacity')


if __name__ == '__main__':
    main()
