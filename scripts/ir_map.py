#!/usr/bin/env python3
"""Static drop map of one supply rail as a small PNG, from the sign-off run's
NET.voltage.csv (a voltage for each wire segment and pin)."""

import argparse
import csv
import struct
import sys
import zlib


def column(header, names):
    for name in names:
        for index, title in enumerate(header):
            if title.strip().lower() == name:
                return index
    sys.exit(f"ir map: none of the columns {names} in {header}")


def colour(fraction):
    # dark blue through green and yellow to red
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 90)), (0.7, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("--rail", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--scale-mv", type=float, default=None, help="drop at full red, in mV (default: the worst)")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.voltage_csv) as source:
        rows = csv.reader(source)
        header = next(rows)
        x_col = column(header, ["x location", "x_um", "x"])
        y_col = column(header, ["y location", "y_um", "y"])
        v_col = column(header, ["voltage_v", "voltage", "v", "volts"])
        columns = int(args.die[0] / args.bin) + 1
        lines = int(args.die[1] / args.bin) + 1
        worst = [[None] * columns for _ in range(lines)]
        count = 0
        for row in rows:
            try:
                x, y, volts = float(row[x_col]), float(row[y_col]), float(row[v_col])
            except (ValueError, IndexError):
                sys.exit(f"ir map: unreadable row {row}")
            drop = (args.supply - volts) if args.rail == "VDD" else volts
            i, j = int(x / args.bin), int(y / args.bin)
            if not (0 <= i < columns and 0 <= j < lines):
                continue
            if worst[j][i] is None or drop > worst[j][i]:
                worst[j][i] = drop
            count += 1
    if count == 0:
        sys.exit("ir map: no point on the die")

    top = max(value for line in worst for value in line if value is not None)
    full = args.scale_mv / 1000.0 if args.scale_mv else top
    pixels = []
    for j in reversed(range(lines)):
        pixels.append([(0, 0, 0) if value is None else colour(min(1.0, max(0.0, value / full)))
                       for value in worst[j]])
    # a scale bar of 6 pixels under the map
    bar = [colour(i / (columns - 1)) for i in range(columns)]
    pixels += [[(255, 255, 255)] * columns] + [bar] * 6
    zoomed = []
    for row in pixels:
        wide = [rgb for rgb in row for _ in range(args.zoom)]
        zoomed += [wide] * args.zoom
    write_png(args.out, zoomed, columns * args.zoom, len(zoomed))
    print(f"ir map: {args.rail} {count} points, worst drop {top * 1000:.2f} mV, full scale {full * 1000:.2f} mV, "
          f"{columns} x {lines} bins of {args.bin} um")


if __name__ == "__main__":
    main()
