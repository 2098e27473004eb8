#!/usr/bin/env python3
"""Drop map of one rail from sign-off's ir check: a PNG of the worst drop in each bin, white to red."""
import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b''.join(b'\x00' + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--csv', required=True, help="sign-off's NET.voltage.csv")
    parser.add_argument('--volts', type=float, default=1.2)
    parser.add_argument('--ground', action='store_true', help='the rail is a ground: drop is the rise above 0')
    parser.add_argument('--width', type=float, required=True, help='die width, um')
    parser.add_argument('--height', type=float, required=True, help='die height, um')
    parser.add_argument('--scale', type=float, default=0.0,
                        help='drop shown as full red, in percent of the supply; 0 for the worst drop')
    parser.add_argument('--pixels', type=int, default=400)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    xs, ys, drops = [], [], []
    with open(args.csv) as handle:
        for row in csv.DictReader(handle):
            try:
                x, y, volts = float(row['X location']), float(row['Y location']), float(row['Voltage'])
            except (KeyError, ValueError):
                sys.exit(f'ir map: unreadable row in {args.csv}: {row}')
            xs.append(x)
            ys.append(y)
            drops.append(volts if args.ground else args.volts - volts)
    if not drops:
        sys.exit(f'ir map: no nodes in {args.csv}')

    columns = args.pixels
    rows = max(1, round(columns * args.height / args.width))
    worst = numpy.zeros((rows, columns))
    seen = numpy.zeros((rows, columns), dtype=bool)
    column = numpy.clip((numpy.array(xs) / args.width * columns).astype(int), 0, columns - 1)
    row = numpy.clip(((1 - numpy.array(ys) / args.height) * rows).astype(int), 0, rows - 1)
    numpy.maximum.at(worst, (row, column), numpy.array(drops))
    seen[row, column] = True

    scale = args.scale if args.scale > 0 else max(drops) / args.volts * 100
    share = numpy.clip(worst / args.volts * 100 / scale, 0, 1)
    rgb = numpy.full((rows, columns, 3), 235, dtype=numpy.uint8)
    rgb[seen, 0] = 255
    rgb[seen, 1] = (255 * (1 - share[seen])).astype(numpy.uint8)
    rgb[seen, 2] = (255 * (1 - share[seen])).astype(numpy.uint8)
    write_png(args.out, rgb)
    print(f'ir map: {len(drops)} nodes, worst {max(drops) * 1000:.2f} mV '
          f'({max(drops) / args.volts * 100:.3f}%), full red at {scale:.3f}%')


if __name__ == '__main__':
    main()
