#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static drop map of cps_top as a PNG
# ============================================================================

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy

BACKGROUND = (0, 0, 0)
MARK       = (255, 255, 255)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


# Blue at no drop, through green and yellow, to red at the scale's top
def colour(fraction):
    stops = [(0.0, (20, 40, 160)), (0.33, (0, 170, 120)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="VDD.voltage.csv of the sign-off run's drop analysis")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the die outline")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, drawn whole")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--scale-pct", type=float, default=2.0, help="drop at the top of the colour scale")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    die_x, die_y = max(corners[0::2]), max(corners[1::2])

    points = []
    with open(args.voltage) as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]), row["Instance"]))
    if not points:
        print("IR-MAP ERROR: no terminal in the voltage file")
        sys.exit(1)

    # Each pixel shows the worst drop among the terminals that fall in it.
    scale = args.width / die_x
    height = int(die_y * scale) + 1
    worst = numpy.full((height, args.width), -1.0)
    for x, y, volts, _ in points:
        column = min(int(x * scale), args.width - 1)
        row = min(height - 1 - int(y * scale), height - 1)
        worst[row, column] = max(worst[row, column], (args.volts - volts) / args.volts * 100)

    # Cells lie apart at this scale: a pixel takes its neighbours' worst.
    spread = worst.copy()
    for down in (-1, 0, 1):
        for right in (-1, 0, 1):
            spread = numpy.maximum(spread, numpy.roll(numpy.roll(worst, down, axis=0), right, axis=1))
    worst = spread

    # A macro is drawn over its whole outline with its own node's drop.
    sizes = read_sizes(args.lef)
    body = text_all = open(args.def_path).read()
    body = text_all[text_all.index("\nCOMPONENTS"):text_all.index("END COMPONENTS")]
    drops = {name: (args.volts - volts) / args.volts * 100 for _, _, volts, name in points}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body):
        name = name.replace("\\", "")
        if master not in sizes or name not in drops:
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x0, y0 = int(x) / units * scale, int(y) / units * scale
        rows = slice(max(height - int(y0 + tall * scale), 0), height - int(y0))
        columns = slice(int(x0), min(int(x0 + width * scale), args.width))
        worst[rows, columns] = drops[name]
        worst[rows.start, columns] = -2.0
        worst[rows.stop - 1, columns] = -2.0
        worst[rows, columns.start] = -2.0
        worst[rows, columns.stop - 1] = -2.0

    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND
    for row, column in zip(*numpy.nonzero(worst >= 0)):
        image[row, column] = colour(worst[row, column] / args.scale_pct)
    image[worst == -2.0] = MARK

    # Scale bar along the bottom edge
    bar = numpy.zeros((16, args.width, 3), dtype=numpy.uint8)
    for column in range(args.width):
        bar[:, column] = colour(column / (args.width - 1))
    write_png(args.out, numpy.vstack([image, bar]))

    top = max(points, key=lambda point: args.volts - point[2])
    print(f"{len(points)} terminals drawn, scale 0 to {args.scale_pct}% of {args.volts} V")
    print(f"worst terminal {top[3]} at ({top[0]:.3f}, {top[1]:.3f}) um: "
          f"{(args.volts - top[2]) * 1e3:.2f} mV ({(args.volts - top[2]) / args.volts * 100:.2f}%)")


if __name__ == "__main__":
    main()
