#!/usr/bin/env python3
"""Static drop map of one supply rail as a small PNG, from the sign-off run's
NET.voltage.csv (a voltage for each wire segment and pin)."""

import argparse
import csv
import math
import struct
import sys
import tomllib
import zlib

# 5 x 7 glyphs, one byte a row, bit 4 at the left
GLYPHS = {
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c", ".": "00 00 00 00 00 0c 0c", "%": "18 19 02 04 08 13 03",
    "m": "00 00 1a 15 15 11 11", "V": "11 11 11 11 11 0a 04", " ": "00 00 00 00 00 00 00",
}
WHITE, BLACK = (255, 255, 255), (0, 0, 0)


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


def read_config(path):
    # Follows include like sign-off does, so that power.volts may sit in the limits file.
    try:
        with open(path, "rb") as source:
            config = tomllib.load(source)
    except OSError as error:
        sys.exit(f"ir map: cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        sys.exit(f"ir map: {path} is not TOML: {error}")
    power = dict(config.get("power", {}))
    includes = config.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(included).items():
            power.setdefault(key, value)
    return power


def feed_points(power, rail, path):
    points = power.get("sources", {}).get(rail)
    if not points:
        sys.exit(f"ir map: no power.sources.{rail} in {path}")
    try:
        return [(float(x), float(y)) for _, x, y in points]
    except (TypeError, ValueError):
        sys.exit(f"ir map: power.sources.{rail} in {path} is not a list of [layer, x, y]")


def text_width(text, scale):
    return 6 * scale * len(text) - scale


def draw_text(canvas, text, left, top, scale):
    for character in text:
        for row, bits in enumerate(GLYPHS[character].split()):
            for bit in range(5):
                if int(bits, 16) >> (4 - bit) & 1:
                    for dy in range(scale):
                        for dx in range(scale):
                            canvas[top + row * scale + dy][left + bit * scale + dx] = BLACK
        left += 6 * scale


def tick_labels(full, count):
    step = full / count
    decimals = max(0, 1 - math.floor(math.log10(step)))
    return [f"{k * step:.{decimals}f}".rstrip("0").rstrip(".") if k else "0" for k in range(count + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("--rail", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--supply", type=float, default=0.7,
                        help="supply voltage in V, unless the configuration gives power.volts")
    parser.add_argument("--config", help="sign-off configuration, for the rail's feed points and the supply")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--scale-mv", type=float, default=None, help="drop at full red, in mV (default: the worst)")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    supply, points = args.supply, []
    if args.config:
        power = read_config(args.config)
        supply = float(power.get("volts", supply))
        points = feed_points(power, args.rail, args.config)

    columns = int(args.die[0] / args.bin) + 1
    lines = int(args.die[1] / args.bin) + 1
    for x, y in points:
        if not (0 <= x <= args.die[0] and 0 <= y <= args.die[1]):
            sys.exit(f"ir map: feed point ({x}, {y}) of {args.rail} is off the die")

    try:
        source = open(args.voltage_csv)
    except OSError as error:
        sys.exit(f"ir map: cannot read {args.voltage_csv}: {error.strerror}")
    with source:
        rows = csv.reader(source)
        header = next(rows, [])
        x_col = column(header, ["x location", "x_um", "x"])
        y_col = column(header, ["y location", "y_um", "y"])
        v_col = column(header, ["voltage_v", "voltage", "v", "volts"])
        worst = [[None] * columns for _ in range(lines)]
        count = 0
        for line, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[x_col]), float(row[y_col]), float(row[v_col])
            except (ValueError, IndexError):
                sys.exit(f"ir map: {args.voltage_csv} line {line} unreadable: {row}")
            drop = (supply - volts) if args.rail == "VDD" else volts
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
    zoom = args.zoom
    width = columns * zoom
    canvas = []
    for j in reversed(range(lines)):
        row = [BLACK if value is None else colour(min(1.0, max(0.0, value / full))) for value in worst[j]]
        wide = [rgb for rgb in row for _ in range(zoom)]
        canvas += [list(wide) for _ in range(zoom)]

    # feed points as white squares with a black rim
    for x, y in points:
        px, py = round(x / args.bin * zoom), round((lines - y / args.bin) * zoom)
        for dy in range(-zoom - 1, zoom + 2):
            for dx in range(-zoom - 1, zoom + 2):
                if 0 <= py + dy < len(canvas) and 0 <= px + dx < width:
                    rim = max(abs(dx), abs(dy)) == zoom + 1
                    canvas[py + dy][px + dx] = BLACK if rim else WHITE

    # colour bar with ticks, labelled in mV of drop and in percent of the supply
    ticks = 4
    millivolts = tick_labels(full * 1000, ticks)
    percent = tick_labels(full / supply * 100, ticks)
    units = ["mV", "%"]
    scale, gap = zoom, 2 * zoom
    unit_width = max(text_width(unit, scale) for unit in units)
    left = max(text_width(labels[0], scale) for labels in (millivolts, percent)) // 2
    right = width - unit_width - 2 * gap - max(text_width(labels[-1], scale) for labels in (millivolts, percent)) // 2
    bar_height, tick_height, text_height = 5 * zoom, 2 * zoom, 7 * scale
    legend = [[WHITE] * width for _ in range(gap + bar_height + tick_height + 2 * (zoom + text_height) + gap)]
    for y in range(gap, gap + bar_height):
        for x in range(left, right + 1):
            legend[y][x] = colour((x - left) / (right - left))
    marks = [left + round(k * (right - left) / ticks) for k in range(ticks + 1)]
    for x in marks:
        for y in range(gap + bar_height, gap + bar_height + tick_height):
            legend[y][x] = BLACK
    top_line = gap + bar_height + tick_height + zoom
    for labels, unit in zip((millivolts, percent), units):
        for x, label in zip(marks, labels):
            draw_text(legend, label, x - text_width(label, scale) // 2, top_line, scale)
        draw_text(legend, unit, width - unit_width, top_line, scale)
        top_line += text_height + zoom
    canvas += legend

    write_png(args.out, canvas, width, len(canvas))
    print(f"ir map: {args.rail} {count} points, worst drop {top * 1000:.2f} mV ({top / supply * 100:.2f}% of "
          f"{supply} V), full scale {full * 1000:.2f} mV, {len(points)} feed points, "
          f"{columns} x {lines} bins of {args.bin} um")


if __name__ == "__main__":
    main()
