#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : supply bump feed points of cps_top
# ============================================================================

import argparse
import re
import sys

BUMP_PITCH_UM = 43.2
BUMP_PAD_UM = 16.0
BUMP_LAYER = "M9"
RAILS = ("VDD", "VSS")

BEGIN = "# bump feed points, written by scripts/bump_sources.py"
END = "# end of bump feed points"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text).group(1)
    outline = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for rail in RAILS:
        body = re.search(r"-\s+%s\b(.*?);" % rail, special, re.S).group(1)
        straps[rail] = []
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", body):
            if layer != BUMP_LAYER:
                continue
            ends = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
            if len(ends) != 2:
                continue
            (xa, ya), (xb, yb) = ends
            xb, yb = (xa if xb == "*" else xb), (ya if yb == "*" else yb)
            xa, ya, xb, yb = (int(value) / units for value in (xa, ya, xb, yb))
            half = int(width) / units / 2
            if xa == xb:
                straps[rail].append((xa - half, min(ya, yb), xa + half, max(ya, yb)))
            else:
                straps[rail].append((min(xa, xb), ya - half, max(xa, xb), ya + half))
    return outline, straps


def inside(outline, x, y):
    crossings = 0
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        if (ya > y) != (yb > y) and x < xa + (y - ya) * (xb - xa) / (yb - ya):
            crossings += 1
    return crossings % 2 == 1


# The array is centred on the bounding box. Rows and columns of the two
# rails alternate every half pitch.
def array_origin(size):
    step = BUMP_PITCH_UM / 2
    count = int((size - BUMP_PAD_UM) // step) + 1
    return (size - step * (count - 1)) / 2


def bumps(outline, rail):
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    shift = 0.0 if rail == RAILS[0] else BUMP_PITCH_UM / 2
    half = BUMP_PAD_UM / 2
    y = array_origin(height) + shift
    while y + half <= height:
        x = array_origin(width) + shift
        while x + half <= width:
            corners = [(x + dx, y + dy) for dx in (-half, half) for dy in (-half, half)]
            if all(inside(outline, cx, cy) for cx, cy in corners):
                yield x, y
            x += BUMP_PITCH_UM
        y += BUMP_PITCH_UM


# A point stands for a square as wide as its strap, so the points are spaced
# by that width to cover the strap under the whole pad.
def feed_points(straps, x, y):
    half = BUMP_PAD_UM / 2
    points = []
    for left, low, right, high in straps:
        if right <= x - half or left >= x + half or high <= y - half or low >= y + half:
            continue
        width = right - left
        if low > y - half or high < y + half or width > BUMP_PAD_UM:
            continue
        centre = (left + right) / 2
        count = int(BUMP_PAD_UM // width)
        step = BUMP_PAD_UM / count
        points += [(centre, y - half + step * (index + 0.5)) for index in range(count)]
    return points


def instance_origin(path, name):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"-\s+%s\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % re.escape(name), text)
    if not found:
        sys.exit(f"{path}: no placed instance {name}")
    return int(found.group(1)) / units, int(found.group(2)) / units, found.group(3)


def die_size(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    values = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    return max(values[0::2]), max(values[1::2])


# The bumps whose centres lie over one instance, in its own coordinates, as
# a source file of the power grid analysis (x, y, size, volts).
def write_instance_sources(options, outline):
    x0, y0, orient = instance_origin(options.def_file, options.instance)
    if orient != "N":
        sys.exit(f"{options.instance} is placed {orient}; the sources are written for an unmirrored instance")
    width, height = die_size(options.instance_def)
    for rail, path, volts in (("VDD", options.vdd_out, options.volts), ("VSS", options.vss_out, 0.0)):
        lines = []
        for x, y in bumps(outline, rail):
            if x0 <= x <= x0 + width and y0 <= y <= y0 + height:
                lines.append(f"{x - x0:.3f}, {y - y0:.3f}, {BUMP_PAD_UM:.1f}, {volts}")
        if not lines:
            sys.exit(f"no {rail} bump lies over {options.instance}")
        open(path, "w").write("\n".join(lines) + "\n")
        print(f"{rail}: {len(lines)} bumps over {options.instance}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml")
    parser.add_argument("--instance")
    parser.add_argument("--instance-def")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--vdd-out")
    parser.add_argument("--vss-out")
    options = parser.parse_args()

    outline, straps = read_def(options.def_file)
    if options.instance:
        write_instance_sources(options, outline)
        return
    if not options.toml:
        sys.exit("give --toml, or --instance with its sources")

    lines = [BEGIN]
    for rail in RAILS:
        points, count = [], 0
        for x, y in bumps(outline, rail):
            found = feed_points(straps[rail], x, y)
            count += bool(found)
            points += found
        if not points:
            sys.exit(f"no {rail} bump lands on a {BUMP_LAYER} strap")
        print(f"{rail}: {count} bumps, {len(points)} feed points")
        lines.append(f"sources.{rail} = [")
        for start in range(0, len(points), 4):
            row = ", ".join(f'["{BUMP_LAYER}", {px:.3f}, {py:.3f}]' for px, py in points[start:start + 4])
            lines.append(f"  {row},")
        lines.append("]")
    lines.append(END)

    text = open(options.toml).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"{options.toml} has no bump block to replace")
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    open(options.toml, "w").write(head + "\n".join(lines) + tail)


if __name__ == "__main__":
    main()
