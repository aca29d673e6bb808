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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", required=True)
    options = parser.parse_args()

    outline, straps = read_def(options.def_file)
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
