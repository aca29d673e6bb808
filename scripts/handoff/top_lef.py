#!/usr/bin/env python3
# ============================================================================
# top_lef.py : cut the notch out of the top abstract
# ============================================================================

import argparse
import sys

DBU = 1000


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
def to_dbu(text):
    return round(float(text) * DBU)


def to_um(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def read_outline(path):
    points = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        x, y = line.split()
        points.append((to_dbu(x), to_dbu(y)))
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    if len(points) < 4:
        sys.exit(f"{path}: an outline needs at least four corners")
    return points


def outline_rectangles(points):
    # Horizontal slabs between the corners' y values, each cut by the
    # vertical edges that cross it.
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    for (x0, y0), (x1, y1) in edges:
        if x0 != x1 and y0 != y1:
            sys.exit("the outline has an edge that is not horizontal or vertical")
    levels = sorted({y for _, y in points})
    rectangles = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x0 for (x0, y0), (x1, y1) in edges
                           if x0 == x1 and min(y0, y1) < middle < max(y0, y1))
        for left, right in zip(crossings[::2], crossings[1::2]):
            rectangles.append((left, low, right, high))
    return rectangles


def clip(rectangle, pieces):
    x0, y0, x1, y1 = rectangle
    kept = []
    for px0, py0, px1, py1 in pieces:
        left, bottom, right, top = max(x0, px0), max(y0, py0), min(x1, px1), min(y1, py1)
        if left < right and bottom < top:
            kept.append((left, bottom, right, top))
    return kept


def area_inside(rectangle, pieces):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in clip(rectangle, pieces))


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def cut(lines, points):
    pieces = outline_rectangles(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    size = (max(xs) - min(xs), max(ys) - min(ys))
    polygon = " ".join(f"{to_um(x)} {to_um(y)}" for x, y in points)

    out = []
    section = None
    removed = 0
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        keyword = words[0] if words else ""

        if keyword == "SIZE":
            found = (to_dbu(words[1]), to_dbu(words[3]))
            if found != size:
                sys.exit(f"line {number}: SIZE {words[1]} BY {words[3]} is not the outline's bounding box")
        elif keyword == "PIN":
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
            out.append(line)
            continue
        elif keyword == "END" and section == "obs":
            # The kit's technology LEF leaves its OVERLAP layer commented
            # out, and OpenROAD then drops every OBS shape that follows the
            # OVERLAP statement, so the outline comes last.
            out.append("    LAYER OVERLAP ;\n")
            out.append(f"     POLYGON  {polygon} ;\n")
            section = None
        elif keyword == "END" and section == "pin" and len(words) > 1:
            section = None

        if section == "pin" and keyword == "RECT":
            shape = tuple(to_dbu(value) for value in words[1:5])
            full = (shape[2] - shape[0]) * (shape[3] - shape[1])
            if area_inside(shape, pieces) != full:
                sys.exit(f"line {number}: a pin shape lies outside the outline: {line.strip()}")
        elif section == "obs" and keyword == "RECT":
            shape = tuple(to_dbu(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            kept = clip(shape, pieces)
            if kept != [shape]:
                removed += 1
            for x0, y0, x1, y1 in kept:
                out.append(f"{indent}RECT  {to_um(x0)} {to_um(y0)} {to_um(x1)} {to_um(y1)} ;\n")
            continue
        elif section == "obs" and keyword not in ("LAYER", ""):
            sys.exit(f"line {number}: no rule to cut {keyword} in OBS")

        out.append(line)
    return out, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract with OBS over the bounding box")
    parser.add_argument("--outline", required=True, help="die outline, one corner a line in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.lef).readlines()
    points = read_outline(arguments.outline)
    out, removed = cut(lines, points)

    # The tool's own first line stays, and says what wrote the abstract.
    header = "# cut to the die outline by scripts/handoff/top_lef.py, generated by make handoff\n"
    position = 1 if lines and lines[0].startswith("#") else 0
    out.insert(position, header)
    with open(arguments.out, "w") as handle:
        handle.writelines(out)
    print(f"{arguments.out}: {removed} OBS shapes cut to the outline of {len(points)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
