#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


def fail(message):
    print(f"drop map FAILED: {message}")
    sys.exit(1)


def read_voltages(path):
    points = []
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(rows, start=2):
                try:
                    points.append((float(row[3]), float(row[4]), float(row[5])))
                except (IndexError, ValueError):
                    fail(f"{path}: cannot read line {number}: {','.join(row)}")
    except OSError as error:
        fail(str(error))
    if not points:
        fail(f"{path} holds no voltage")
    return points


# blue at no drop, through green and yellow, to red at the scale's top
def colour(fraction):
    stops = [(0.0, (0, 0, 160)), (0.5, (0, 170, 0)), (0.75, (230, 220, 0)), (1.0, (220, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description="Map of a supply net's static drop from sign-off's voltages.")
    parser.add_argument("voltages", help="NET.voltage.csv of sign-off's ir check")
    parser.add_argument("--supply", type=float, required=True, help="the net's ideal voltage: 0.7 for VDD, 0 for VSS")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale-mv", type=float, default=21.0, help="drop at the top of the colour scale, in mV")
    parser.add_argument("--zoom", type=int, default=4, help="pixels a bin in each direction")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    points = read_voltages(arguments.voltages)
    width = int(max(x for x, _, _ in points) / arguments.bin) + 1
    height = int(max(y for _, y, _ in points) / arguments.bin) + 1
    worst = [[0.0] * width for _ in range(height)]
    seen = [[False] * width for _ in range(height)]
    peak = (0.0, 0.0, 0.0)
    for x, y, voltage in points:
        drop = abs(arguments.supply - voltage) * 1000
        column, row = int(x / arguments.bin), int(y / arguments.bin)
        worst[row][column] = max(worst[row][column], drop)
        seen[row][column] = True
        if drop > peak[0]:
            peak = (drop, x, y)

    # north up: the image's first row is the die's top
    pixels = []
    for row in reversed(range(height)):
        line = []
        for column in range(width):
            rgb = colour(worst[row][column] / arguments.scale_mv) if seen[row][column] else (0, 0, 0)
            line += [rgb] * arguments.zoom
        pixels += [line] * arguments.zoom
    write_png(arguments.output, width * arguments.zoom, height * arguments.zoom, pixels)
    print(f"drop map: {len(points)} points in {width} x {height} bins of {arguments.bin} um, peak {peak[0]:.2f} mV "
          f"at ({peak[1]:.1f}, {peak[2]:.1f}) um, colours from 0 to {arguments.scale_mv} mV")


if __name__ == "__main__":
    main()
