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
STRAP_LAYERS = ("M7", "M8", "M9")
RAILS = ("VDD", "VSS")

BEGIN = "# bump feed points, written by scripts/bump_sources.py"
END = "# end of bump feed points"


def read_def(path, layers=(BUMP_LAYER,)):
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
        straps[rail] = {layer: [] for layer in layers}
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", body):
            if layer not in layers:
                continue
            ends = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
            if len(ends) != 2:
                continue
            (xa, ya), (xb, yb) = ends
            xb, yb = (xa if xb == "*" else xb), (ya if yb == "*" else yb)
            xa, ya, xb, yb = (int(value) / units for value in (xa, ya, xb, yb))
            half = int(width) / units / 2
            if xa == xb:
                straps[rail][layer].append((xa - half, min(ya, yb), xa + half, max(ya, yb)))
            else:
                straps[rail][layer].append((min(xa, xb), ya - half, max(xa, xb), ya + half))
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


def core_corner(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)
    if not rows:
        sys.exit(f"{path}: no rows")
    return min(int(x) for x, _ in rows) / units, min(int(y) for _, y in rows) / units


# Axes that each DEF orientation mirrors (x, y); turned placements are not
# used for the tiles.
MIRRORED = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}


# A placed instance and the mapping of the parent's coordinates into the
# instance's own frame.
class Placement:
    def __init__(self, def_file, name, instance_def):
        self.name = name
        self.x, self.y, self.orient = instance_origin(def_file, name)
        if self.orient not in MIRRORED:
            sys.exit(f"{name} is placed {self.orient}; only N, S, FN and FS are mapped")
        self.width, self.height = die_size(instance_def)
        self.flip_x, self.flip_y = MIRRORED[self.orient]

    def covers(self, x, y):
        return self.x <= x <= self.x + self.width and self.y <= y <= self.y + self.height

    def own_x(self, x):
        return self.x + self.width - x if self.flip_x else x - self.x

    def own_y(self, y):
        return self.y + self.height - y if self.flip_y else y - self.y


def write_sources(path, points, volts):
    open(path, "w").write("".join(f"{x:.3f}, {y:.3f}, {BUMP_PAD_UM:.1f}, {volts}\n" for x, y in points))


# The bumps whose centres lie over one instance, in its own coordinates, as
# a source file of the power grid analysis (x, y, size, volts).
def write_instance_sources(options, outline, placement):
    for rail, path, volts in (("VDD", options.vdd_out, options.volts), ("VSS", options.vss_out, 0.0)):
        points = [(placement.own_x(x), placement.own_y(y)) for x, y in bumps(outline, rail) if placement.covers(x, y)]
        if not points:
            sys.exit(f"no {rail} bump lies over {placement.name}")
        write_sources(path, points, volts)
        print(f"{rail}: {len(points)} bumps over {placement.name} ({placement.orient})")


# The placement and the parent's grid straps over the instance, in the
# instance's own frame, for the grid laid over it: the parent's core corner,
# and the centre line of every strap of STRAP_LAYERS that crosses it.
def write_frame(options, placement, straps):
    lines = [
        f"instance {placement.name}",
        f"origin {placement.x:.3f} {placement.y:.3f}",
        f"orient {placement.orient}",
        f"size {placement.width:.3f} {placement.height:.3f}",
        "parent_core {:.3f} {:.3f}".format(*core_corner(options.def_file)),
    ]
    count = 0
    for rail in RAILS:
        for layer in STRAP_LAYERS:
            for left, low, right, high in straps[rail][layer]:
                if right <= placement.x or left >= placement.x + placement.width \
                        or high <= placement.y or low >= placement.y + placement.height:
                    continue
                if high - low > right - left:
                    lines.append(f"strap {layer} {rail} x {placement.own_x((left + right) / 2):.3f}")
                else:
                    lines.append(f"strap {layer} {rail} y {placement.own_y((low + high) / 2):.3f}")
                count += 1
    if count == 0:
        sys.exit(f"no strap of {' '.join(STRAP_LAYERS)} crosses {placement.name}")
    open(options.frame_out, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml")
    parser.add_argument("--instance")
    parser.add_argument("--instance-def")
    parser.add_argument("--frame-out")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--vdd-out")
    parser.add_argument("--vss-out")
    options = parser.parse_args()

    outline, straps = read_def(options.def_file, STRAP_LAYERS)
    if options.instance:
        if not (options.instance_def and options.vdd_out and options.vss_out):
            sys.exit("--instance needs --instance-def, --vdd-out and --vss-out")
        placement = Placement(options.def_file, options.instance, options.instance_def)
        write_instance_sources(options, outline, placement)
        if options.frame_out:
            write_frame(options, placement, straps)
        return
    if options.vdd_out and options.vss_out:
        for rail, path, volts in (("VDD", options.vdd_out, options.volts), ("VSS", options.vss_out, 0.0)):
            points = list(bumps(outline, rail))
            write_sources(path, points, volts)
            print(f"{rail}: {len(points)} bumps")
        return
    if not options.toml:
        sys.exit("give --toml, --vdd-out and --vss-out, or --instance with its sources")

    lines = [BEGIN]
    for rail in RAILS:
        points, count = [], 0
        for x, y in bumps(outline, rail):
            found = feed_points(straps[rail][BUMP_LAYER], x, y)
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
