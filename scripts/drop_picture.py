#!/usr/bin/env python3
"""Picture of a supply net's static drop, from the drop check's voltage file of each cell terminal."""

import argparse
import csv
import struct
import sys
import zlib


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return [round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the drop check")
    parser.add_argument("--supply", type=float, required=True, help="the rail's ideal voltage: 0.7 for VDD, 0 for VSS")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns, rows = int(args.width * args.scale) + 1, int(args.height * args.scale) + 1
    worst = [[None] * columns for _ in range(rows)]
    largest, where = 0.0, None
    with open(args.voltage) as handle:
        reader = csv.reader(handle)
        next(reader)
        for record in reader:
            x, y, volts = float(record[3]), float(record[4]), float(record[5])
            drop = abs(args.supply - volts)
            column, row = int(x * args.scale), rows - 1 - int(y * args.scale)
            if not (0 <= column < columns and 0 <= row < rows):
                sys.exit(f"drop_picture: {record[0]} at ({x}, {y}) lies outside the die")
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            if drop > largest:
                largest, where = drop, (record[0], x, y)
    if where is None:
        sys.exit(f"drop_picture: no terminal in {args.voltage}")

    pixels = []
    for row in worst:
        line = []
        for drop in row:
            line += [255, 255, 255] if drop is None else colour(drop / largest)
        pixels.append(line)
    png(args.out, columns, rows, pixels)
    print(f"drop_picture: worst {largest * 1e3:.2f} mV at {where[0]} ({where[1]:.2f}, {where[2]:.2f}); {args.out}")


if __name__ == "__main__":
    main()
