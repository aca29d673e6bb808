#!/usr/bin/env python3
# ============================================================================
# flat_grid_def.py : whole-chip supply grid DEF with every tile in place
# ============================================================================

import argparse
import re
import sys

# Axes that each DEF orientation mirrors (x, y). Turned orientations are not
# used in either design.
MIRRORED = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
ORIENT = {flips: name for name, flips in MIRRORED.items()}
RAILS = ("VDD", "VSS")


def section(text, name):
    start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    if not start:
        return 0, ""
    end = text.index("END %s" % name, start.end())
    return int(start.group(1)), text[start.end():end]


def statements(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# The mapping of one placement from the tile's frame into the top's, in
# database units.
class Placement:
    def __init__(self, name, x, y, orient, width, height):
        if orient not in MIRRORED:
            sys.exit(f"{name} is placed {orient}; only N, S, FN and FS are mapped")
        self.name = name
        self.x, self.y = x, y
        self.width, self.height = width, height
        self.flip_x, self.flip_y = MIRRORED[orient]

    def point(self, x, y):
        return (self.x + self.width - x if self.flip_x else self.x + x,
                self.y + self.height - y if self.flip_y else self.y + y)

    def box(self, x, y, width, height):
        left = self.x + self.width - x - width if self.flip_x else self.x + x
        low = self.y + self.height - y - height if self.flip_y else self.y + y
        return left, low

    def orient(self, orient):
        if orient not in MIRRORED:
            sys.exit(f"a cell of the tile is placed {orient}; only N, S, FN and FS are mapped")
        flip_x, flip_y = MIRRORED[orient]
        return ORIENT[(flip_x != self.flip_x, flip_y != self.flip_y)]


def component(text):
    found = re.match(r"- (\S+) (\S+) (.*)\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)(.*)$", text)
    if not found:
        return None
    name, master, head, status, x, y, orient, tail = found.groups()
    return name, master, head, status, int(x), int(y), orient, tail


def move_components(body, placement, sizes, units):
    moved = []
    for text in statements(body):
        parts = component(text)
        if parts is None:
            sys.exit(f"unread component: {text[:80]}")
        name, master, _, status, x, y, orient, _ = parts
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = (round(value * units) for value in sizes[master])
        left, low = placement.box(x, y, width, height)
        moved.append(f"- {placement.name}/{name} {master} + {status} ( {left} {low} ) {placement.orient(orient)} ;")
    return moved


# Special wiring of one net: segments of a layer and width, each with its
# points and vias. A '*' repeats the coordinate before it and is resolved
# here, so that every point moves on its own.
def move_wiring(text, placement, via_names):
    words = text.split()
    start = next((index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")), None)
    if start is None:
        return []
    segments = []
    index = start
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, width = words[index + 1], words[index + 2]
            index += 3
            options = []
            while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                options += words[index:index + 3]
                index += 3
            items = []
            last = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    moved = placement.point(x, y)
                    items.append("( %d %d %s)" % (moved[0], moved[1], "".join(value + " " for value in values[2:])))
                    index = close + 1
                elif words[index] in via_names:
                    items.append(via_names[words[index]])
                    index += 1
                else:
                    sys.exit(f"unread special wiring near: {' '.join(words[index:index + 6])}")
            segments.append(" ".join(["NEW", layer, width] + options + items))
        elif word == "+":
            break
        else:
            sys.exit(f"unread special wiring near: {' '.join(words[index:index + 6])}")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    top = open(options.top_def).read()
    tile = open(options.tile_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", top).group(1))
    if int(re.search(r"UNITS DISTANCE MICRONS (\d+)", tile).group(1)) != units:
        sys.exit("the two DEF files differ in units")
    tile_name = re.search(r"^DESIGN\s+(\S+)", tile, re.M).group(1)
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", tile).group(1))]
    tile_width, tile_height = max(die[0::2]) - min(die[0::2]), max(die[1::2]) - min(die[1::2])
    sizes = macro_sizes(options.lef)

    # Placements of the tile
    _, top_components = section(top, "COMPONENTS")
    kept, placements = [], []
    for text in statements(top_components):
        parts = component(text)
        if parts and parts[1] == tile_name:
            placements.append(Placement(parts[0], parts[4], parts[5], parts[6], tile_width, tile_height))
        else:
            kept.append(text + " ;")
    if not placements:
        sys.exit(f"no instance of {tile_name} in {options.top_def}")

    # Vias: the tile's get a prefix, so that a name in both files with other
    # rules stays apart
    _, top_vias = section(top, "VIAS")
    _, tile_vias = section(tile, "VIAS")
    vias = [text + " ;" for text in statements(top_vias)]
    via_names = {}
    for text in statements(tile_vias):
        name = text.split()[1]
        via_names[name] = f"{tile_name}_{name}"
        vias.append(text.replace(f"- {name} ", f"- {tile_name}_{name} ", 1) + " ;")

    # Cells and supply wiring of every placement
    _, tile_components = section(tile, "COMPONENTS")
    _, tile_special = section(tile, "SPECIALNETS")
    _, top_special = section(top, "SPECIALNETS")
    tile_nets = {text.split()[1]: text for text in statements(tile_special)}
    top_nets = {text.split()[1]: text for text in statements(top_special)}
    components = list(kept)
    wiring = {rail: [] for rail in RAILS}
    for placement in placements:
        components += move_components(tile_components, placement, sizes, units)
        for rail in RAILS:
            if rail not in tile_nets or rail not in top_nets:
                sys.exit(f"{rail} is missing from a DEF file")
            wiring[rail] += move_wiring(tile_nets[rail], placement, via_names)
        print(f"{placement.name}: {len(statements(tile_components))} cells")

    with open(options.out, "w") as out:
        out.write(f"# generated by scripts/flat_grid_def.py from {options.top_def} and {options.tile_def}\n")
        for line in top[:top.index("\nROW ")].splitlines():
            if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")):
                out.write(line + "\n")
        out.write(f"VIAS {len(vias)} ;\n" + "".join(f"    {text}\n" for text in vias) + "END VIAS\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "".join(f"    {text}\n" for text in components))
        out.write("END COMPONENTS\n")
        out.write(f"SPECIALNETS {len(RAILS)} ;\n")
        for rail in RAILS:
            text = re.sub(r"\( PIN \S+ \) ", "", top_nets[rail]).replace(" NEW ", "\n      NEW ")
            out.write(f"    {text}\n" + "".join(f"      {segment}\n" for segment in wiring[rail]) + "    ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")
    print(f"{len(components)} cells, {sum(len(segments) for segments in wiring.values())} tile wiring segments")


if __name__ == "__main__":
    main()
