#!/usr/bin/env python3
# ============================================================================
# picture.py : placed top as a PNG, cells coloured by unit
# ============================================================================

import argparse
import collections
import re
import struct
import zlib

import numpy

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
# Registers keep their unit in their name. Gates take the unit that most of
# their neighbours belong to, as the placement groups do.
UNIT_COLOURS = [
    ("u_coarse.u_window",         (230, 159, 0)),
    ("u_coarse.u_gather",         (86, 180, 233)),
    ("u_coarse.u_scatter",        (0, 114, 178)),
    ("u_coarse.u_lane",           (213, 94, 0)),
    ("u_coarse.u_operator",       (204, 121, 167)),
    ("u_coarse.u_right_operator", (204, 121, 167)),
    ("u_coarse",                  (240, 228, 66)),
    ("u_phase",                   (0, 158, 115)),
    ("u_loader",                  (255, 255, 255)),
    ("u_ring",                    (255, 255, 255)),
    ("u_halo",                    (255, 60, 60)),
    ("u_vseq",                    (170, 170, 255)),
]
BACKGROUND = (0, 0, 0)
DIE        = (45, 45, 45)
TILE       = (95, 110, 95)
MACRO      = (70, 90, 140)
OTHER      = (150, 150, 150)
OUTLINE    = (20, 20, 20)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1\b", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / dbu, int(y) / dbu) for x, y in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("END COMPONENTS", start)]
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             components):
        cells.append((match.group(1).replace("\\", ""), match.group(2),
                      int(match.group(3)) / dbu, int(match.group(4)) / dbu, match.group(5)))
    start = text.index("\nNETS")
    nets = []
    for line in text[start:text.index("END NETS", start)].split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
        members = [name.replace("\\", "") for name, pin in pins if name != "PIN" and pin != "SI"]
        if 1 < len(members) <= 24:
            nets.append(members)
    return die, cells, nets


def unit_of_name(name):
    if "." not in name:
        return None
    parts = name.split(".")
    if parts[0] == "u_coarse" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def label_cells(cells, nets, blocks):
    units = {}
    for name, master, *_ in cells:
        if master not in blocks:
            unit = unit_of_name(name)
            if unit:
                units[name] = unit
    neighbours = collections.defaultdict(list)
    for members in nets:
        for name in members:
            if name not in units:
                neighbours[name].extend(members)
    for _ in range(8):
        found = {}
        for name, others in neighbours.items():
            if name in units:
                continue
            votes = collections.Counter(units[other] for other in others if other in units)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
    return units


def colour_of(unit):
    for prefix, colour in UNIT_COLOURS:
        if unit == prefix or unit.startswith(prefix + "."):
            return colour
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    flat = image.reshape(-1, 3).astype(numpy.uint32)
    keys = (flat[:, 0] << 16) | (flat[:, 1] << 8) | flat[:, 2]
    colours, indexed = numpy.unique(keys, return_inverse=True)
    indexed = indexed.astype(numpy.uint8).reshape(height, width)
    raw = b"".join(b"\x00" + indexed[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    palette = b"".join(bytes(((int(key) >> 16) & 255, (int(key) >> 8) & 255, int(key) & 255)) for key in colours)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", palette))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="masters drawn as blocks")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, cells, nets = read_def(arguments.def_file)
    blocks = set(arguments.block)
    units = label_cells(cells, nets, blocks)

    die_w = max(x for x, _ in die)
    die_h = max(y for _, y in die)
    scale = arguments.width / die_w
    height = int(round(die_h * scale))
    image = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def fill(llx, lly, urx, ury, colour):
        x0 = max(0, int(llx * scale))
        x1 = min(arguments.width, max(x0 + 1, int(round(urx * scale))))
        y0 = max(0, height - int(round(ury * scale)))
        y1 = min(height, max(y0 + 1, height - int(lly * scale)))
        image[y0:y1, x0:x1] = colour

    # Die as the L: the box less its upper right quarter
    fill(0, 0, die_w, die_h, DIE)
    notch_x = min(x for x, y in die if 0 < x < die_w)
    notch_y = min(y for x, y in die if 0 < y < die_h)
    fill(notch_x, notch_y, die_w, die_h, BACKGROUND)

    for name, master, x, y, orient in cells:
        if master not in blocks:
            continue
        width, high = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, high = high, width
        fill(x, y, x + width, y + high, TILE if master == "cps_tile" else MACRO)
        fill(x, y, x + width, y + 0.6, OUTLINE)
        fill(x, y + high - 0.6, x + width, y + high, OUTLINE)
        fill(x, y, x + 0.6, y + high, OUTLINE)
        fill(x + width - 0.6, y, x + width, y + high, OUTLINE)

    for name, master, x, y, orient in cells:
        if master in blocks or master.startswith("TAPCELL") or master not in sizes:
            continue
        width, high = sizes[master]
        unit = units.get(name)
        fill(x, y, x + width, y + high, colour_of(unit) if unit else OTHER)

    write_png(arguments.out, image)


if __name__ == "__main__":
    main()
