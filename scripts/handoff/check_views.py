#!/usr/bin/env python3
# ============================================================================
# check_views.py : checks of the hand-off views, one kind a call
# ============================================================================

import argparse
import gzip
import hashlib
import re
import sys

DBU = 1000
VERILOG_INSTANCE = re.compile(r"^ (?!wire |input |output |inout |assign )(\S+) +(\\\S+|\S+) +\(")
DEF_ORIENTATION = {"N": "r0", "S": "r180", "FN": "m90", "FS": "m0"}


class Failures:
    def __init__(self, name):
        self.name = name
        self.count = 0

    def fail(self, text):
        print(f"FAIL  {self.name}: {text}")
        self.count += 1

    def verdict(self, summary):
        if self.count:
            print(f"HANDOFF-CHECK FAIL {self.name}: {self.count} findings")
            return 1
        print(f"HANDOFF-CHECK PASS {self.name}: {summary}")
        return 0


def file_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------
def def_outline(path):
    # DIEAREA stands in the DEF's header, ahead of the rows.
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = [(x * DBU // units, y * DBU // units) for x, y in zip(numbers[::2], numbers[1::2])]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return points
            elif words[:1] in (["ROW"], ["COMPONENTS"]):
                break
    sys.exit(f"{path}: no DIEAREA in the header")


def def_macros(path, master):
    placed = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = DBU
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                name, x, y, orientation = match.groups()
                placed[name] = (int(x) * DBU // units, int(y) * DBU // units, orientation)
            elif line.startswith("END COMPONENTS"):
                break
    return placed


def polygon_rectangles(points):
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    levels = sorted({y for _, y in points})
    rectangles = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x0 for (x0, y0), (x1, y1) in edges
                           if x0 == x1 and min(y0, y1) < middle < max(y0, y1))
        for left, right in zip(crossings[::2], crossings[1::2]):
            rectangles.append((left, low, right, high))
    return rectangles


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def outside_area(rectangle, inside):
    full = (rectangle[2] - rectangle[0]) * (rectangle[3] - rectangle[1])
    return full - sum(overlap_area(rectangle, piece) for piece in inside)


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def same_polygon(first, second):
    def corners(points):
        points = list(points)
        if points and points[0] == points[-1]:
            points.pop()
        return sorted(points)
    return corners(first) == corners(second)


def um(value):
    return f"{value / DBU:.3f}"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    return text.replace(";", " ; ").split()


def read_lef(path, design):
    # Blocks that close with a bare END, with END and their name, or with END
    # and their keyword
    bare = ("OBS", "PORT")
    named = ("MACRO", "PIN")
    keyed = ("UNITS", "PROPERTYDEFINITIONS")
    macro = {"pins": {}, "obs": [], "size": None, "origin": (0, 0), "class": None, "name": None}
    tokens = lef_tokens(path)
    stack = []
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END":
            if stack and stack[-1][0] in bare:
                stack.pop()
                index += 1
            elif stack:
                kind, name = stack.pop()
                if tokens[index + 1] != name:
                    raise ValueError(f"END {tokens[index + 1]} closes {kind} {name}")
                index += 2
            elif tokens[index + 1] == "LIBRARY":
                index += 2
            else:
                raise ValueError(f"END {tokens[index + 1]} outside any block")
            continue
        if token in named or (not stack and token in ("LAYER", "VIA", "SITE")):
            name = tokens[index + 1]
            if token == "MACRO":
                if macro["name"]:
                    raise ValueError(f"more than one MACRO ({macro['name']}, {name})")
                macro["name"] = name
            elif token == "PIN" and stack and stack[-1][0] == "MACRO":
                macro["pins"][name] = {"use": None, "direction": None, "shapes": []}
            stack.append((token, name))
            index += 2
            continue
        if token in bare or token in keyed:
            stack.append((token, token if token in keyed else None))
            index += 1
            continue

        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        context = [kind for kind, _ in stack]
        if context == ["MACRO"]:
            if token == "CLASS":
                macro["class"] = words[1]
            elif token == "SIZE":
                macro["size"] = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
            elif token == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * DBU), round(float(words[2]) * DBU))
        elif context == ["MACRO", "PIN"] and token in ("USE", "DIRECTION"):
            macro["pins"][stack[-1][1]][token.lower()] = words[1]
        elif context in (["MACRO", "PIN", "PORT"], ["MACRO", "OBS"]):
            if token == "LAYER":
                layer = words[1]
                continue
            if token not in ("RECT", "POLYGON"):
                raise ValueError(f"{token} in {context[-1]} is not read by this check")
            numbers = [round(float(value) * DBU) for value in words[1:] if value != "MASK"]
            if token == "RECT" and len(numbers) == 4:
                shape = ("rect", layer, tuple(numbers))
            elif token == "POLYGON" and len(numbers) >= 8 and len(numbers) % 2 == 0:
                shape = ("polygon", layer, tuple(zip(numbers[::2], numbers[1::2])))
            else:
                raise ValueError(f"{token} with {len(numbers)} numbers")
            if context[-1] == "PORT":
                macro["pins"][stack[-2][1]]["shapes"].append(shape)
            else:
                macro["obs"].append(shape)
    if stack:
        raise ValueError(f"{stack[-1][0]} {stack[-1][1] or ''} is not closed")
    if macro["name"] != design:
        raise ValueError(f"the LEF holds macro {macro['name']}, not {design}")
    return macro


def shape_rectangles(shape):
    kind, _, geometry = shape
    if kind == "rect":
        return [geometry]
    return polygon_rectangles(list(geometry))


def check_lef(arguments):
    failures = Failures(arguments.lef)
    try:
        macro = read_lef(arguments.lef, arguments.design)
    except (ValueError, IndexError) as error:
        failures.fail(f"unreadable: {error}")
        return failures.verdict("")
    outline = def_outline(arguments.outline_def)
    inside = polygon_rectangles(outline)
    box = bounding_box(outline)
    notch = box[2] * box[3] - sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in inside)

    if macro["class"] != "BLOCK":
        failures.fail(f"CLASS is {macro['class']}, not BLOCK")
    if macro["origin"] != (0, 0) or box[:2] != (0, 0):
        failures.fail("the macro or the die does not start at the origin")
    if macro["size"] != (box[2] - box[0], box[3] - box[1]):
        failures.fail(f"SIZE {macro['size']} is not the die's bounding box {box}")

    overlaps = [shape for shape in macro["obs"] if shape[1] == "OVERLAP"]
    kinds = [shape[1] == "OVERLAP" for shape in macro["obs"]]
    if kinds != sorted(kinds):
        failures.fail("OBS shapes follow the OVERLAP outline, which a reader without that layer drops with them")
    if notch:
        if len(overlaps) != 1:
            failures.fail(f"{len(overlaps)} OVERLAP shapes, where the outline needs one polygon")
        elif overlaps[0][0] != "polygon" or not same_polygon(overlaps[0][2], outline):
            failures.fail("the OVERLAP shape is not the die outline")

    # Every shape on a real layer must lie within the outline.
    layers = set()
    for shape in macro["obs"]:
        if shape[1] == "OVERLAP":
            continue
        layers.add(shape[1])
        for rectangle in shape_rectangles(shape):
            if outside_area(rectangle, inside) > 0:
                failures.fail(f"OBS on {shape[1]} ({' '.join(um(v) for v in rectangle)}) enters the notch "
                              "or leaves the die")
    power = ground = 0
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            failures.fail(f"pin {name} has no shape")
        power += pin["use"] == "POWER"
        ground += pin["use"] == "GROUND"
        for shape in pin["shapes"]:
            for rectangle in shape_rectangles(shape):
                if outside_area(rectangle, inside) > 0:
                    failures.fail(f"pin {name} on {shape[1]} ({' '.join(um(v) for v in rectangle)}) enters "
                                  "the notch or leaves the die")
    if not power or not ground:
        failures.fail(f"{power} power and {ground} ground pins, where the block needs both")

    # The abstract blocks every layer it uses over the whole outline.
    for layer in arguments.covered:
        rectangles = [rectangle for shape in macro["obs"] if shape[1] == layer
                      for rectangle in shape_rectangles(shape)]
        if covered_area(rectangles, inside) != sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in inside):
            failures.fail(f"OBS on {layer} does not cover the outline")

    shape = "an L" if notch else "a rectangle"
    return failures.verdict(f"{len(macro['pins'])} pins, OBS on {len(layers)} layers, all within {shape} "
                            f"of {um(box[2])} x {um(box[3])} um")


def covered_area(rectangles, inside):
    xs = sorted({x for r in rectangles + inside for x in (r[0], r[2])})
    ys = sorted({y for r in rectangles + inside for y in (r[1], r[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = (x0, y0, x1, y1)
            if any(overlap_area(cell, r) for r in inside) and any(overlap_area(cell, r) for r in rectangles):
                area += (x1 - x0) * (y1 - y0)
    return area


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def liberty_figures(path):
    text = file_text(path)
    figures = {}
    match = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
    figures["library"] = match.group(1) if match else None
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*(-?[\d.]+)", text, re.M)
        figures[key] = float(match.group(1)) if match else None
    figures["cells"] = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", text, re.M)
    figures["pins"] = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")\s]+)", text, re.M))
    # First entry of each clock-to-output table
    delays = []
    for block in re.finditer(r"timing_type\s*:\s*rising_edge\s*;(.*?)cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"\s*([-\d.]+)",
                             text, re.S):
        if "timing()" not in block.group(1) and "timing ()" not in block.group(1):
            delays.append(float(block.group(2)))
    figures["clock_to_output"] = sum(delays) / len(delays) if delays else None
    figures["arcs"] = len(delays)
    return figures


def check_liberty(arguments):
    failures = Failures(f"{arguments.cell} Liberty")
    means = []
    for corner, path, kit in arguments.view:
        figures = liberty_figures(path)
        reference = liberty_figures(kit)
        expected = f"{arguments.cell}_{corner}"
        if figures["library"] != expected:
            failures.fail(f"{path}: library {figures['library']}, not {expected}")
        if figures["cells"] != [arguments.cell]:
            failures.fail(f"{path}: cells {figures['cells']}, not {arguments.cell} alone")
        for key in ("nom_voltage", "nom_temperature"):
            if figures[key] is None or reference[key] is None or abs(figures[key] - reference[key]) > 1e-6:
                failures.fail(f"{path}: {key} {figures[key]}, where the kit's {corner} library has {reference[key]}")
        if not figures["arcs"]:
            failures.fail(f"{path}: no clock-to-output arc")
        if not figures["pins"]:
            failures.fail(f"{path}: no pin")
        means.append((corner, figures["clock_to_output"]))
        print(f"{path}: {figures['library']}, {figures['nom_voltage']} V, {figures['nom_temperature']} C, "
              f"{len(figures['pins'])} pins, {figures['arcs']} clock-to-output arcs, "
              f"mean {figures['clock_to_output'] or 0:.1f} ps")

    # Each view must come from its own corner: clock-to-output falls from
    # slow to fast.
    for (slower, first), (faster, second) in zip(means, means[1:]):
        if first is None or second is None or not first > second:
            failures.fail(f"clock-to-output of {slower} ({first}) is not above that of {faster} ({second})")
    return failures.verdict(", ".join(f"{corner} {mean:.1f} ps" for corner, mean in means if mean))


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
def verilog_figures(path, design):
    ports = set()
    instances = []
    supplies = set()
    module_found = False
    text = open(path).read()
    match = re.search(rf"^module\s+{re.escape(design)}\s*\(", text, re.M)
    module_found = bool(match)
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if kind == "inout" and not width:
                supplies.add(name)
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    for line in text.splitlines():
        match = VERILOG_INSTANCE.match(line)
        if match:
            instances.append((match.group(1), match.group(2)))
    return {"module": module_found, "ports": ports, "instances": instances, "supplies": supplies,
            "vdd": text.count(".VDD("), "vss": text.count(".VSS("), "text": text}


def without_comments(text):
    return [line for line in text.splitlines() if not line.lstrip().startswith("//")]


def check_verilog(arguments):
    failures = Failures(f"{arguments.design} netlists")
    plain = verilog_figures(arguments.netlist, arguments.design)
    powered = verilog_figures(arguments.pg_netlist, arguments.design)
    for name, figures in ((arguments.netlist, plain), (arguments.pg_netlist, powered)):
        if not figures["module"]:
            failures.fail(f"{name}: no module {arguments.design}")
        if not figures["instances"]:
            failures.fail(f"{name}: no instance")
    if without_comments(plain["text"]) != without_comments(open(arguments.flow_netlist).read()):
        failures.fail(f"{arguments.netlist} differs from the flow's final netlist {arguments.flow_netlist}")
    if plain["supplies"]:
        failures.fail(f"{arguments.netlist} has supply ports {sorted(plain['supplies'])}")
    if powered["supplies"] != {"VDD", "VSS"}:
        failures.fail(f"{arguments.pg_netlist} has supply ports {sorted(powered['supplies'])}, not VDD and VSS")
    if powered["instances"] != plain["instances"]:
        failures.fail("the two netlists hold different instances")
    count = len(powered["instances"])
    if powered["vdd"] != count or powered["vss"] != count:
        failures.fail(f"{powered['vdd']} VDD and {powered['vss']} VSS connections for {count} instances")
    for master, expected in arguments.instances:
        found = sum(1 for cell, _ in plain["instances"] if cell == master)
        if found != int(expected):
            failures.fail(f"{found} instances of {master}, not {expected}")
    return failures.verdict(f"{count} instances, {len(plain['ports'])} port bits, same as the flow's netlist")


# ----------------------------------------------------------------------------
# Ports of all views of one level
# ----------------------------------------------------------------------------
def check_ports(arguments):
    failures = Failures(f"{arguments.design} ports")
    netlist = verilog_figures(arguments.netlist, arguments.design)["ports"]
    macro = read_lef(arguments.lef, arguments.design)
    lef = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if supplies != {"VDD", "VSS"}:
        failures.fail(f"LEF supply pins {sorted(supplies)}, not VDD and VSS")
    views = [("LEF", lef)] + [(path, liberty_figures(path)["pins"]) for path in arguments.liberty]
    for name, pins in views:
        if pins != netlist:
            missing = sorted(netlist - pins)[:5]
            extra = sorted(pins - netlist)[:5]
            failures.fail(f"{name}: {len(netlist - pins)} netlist ports missing {missing}, "
                          f"{len(pins - netlist)} others {extra}")
    return failures.verdict(f"{len(netlist)} port bits alike in the netlist, the LEF and "
                            f"{len(arguments.liberty)} Liberty views")


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
def check_spef(arguments):
    failures = Failures(f"{arguments.design} SPEF")
    models = len(re.findall(r"^DensityModel\s", open(arguments.rules).read(), re.M))
    if models != 1:
        failures.fail(f"the extraction rules hold {models} RC models, so the corners need their own extraction")
    digests = set()
    for path in arguments.spef:
        with open(path) as handle:
            head = handle.read(4096)
        match = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
        if not match or match.group(1) != arguments.design:
            failures.fail(f"{path}: design {match.group(1) if match else 'missing'}, not {arguments.design}")
        if "*D_NET" not in open(path).read():
            failures.fail(f"{path}: no net")
        digests.add(sha256(path))
    if len(digests) != 1:
        failures.fail(f"the corners' files differ ({len(digests)} contents) from one extraction")
    return failures.verdict(f"{len(arguments.spef)} corners, one extraction with the rules' single RC model")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def cell_contents(layout, cell):
    # The block's own cell is compared by its shape counts and instances.
    # Library cells that the design shares with the block hold every shape
    # twice after the merge, so they are compared as sets of shapes.
    contents = {}
    counts = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = count
    contents[cell.name] = (counts, cell.child_instances())
    for index in cell.called_cells():
        child = layout.cell(index)
        shapes = set()
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            shapes.update((info.layer, info.datatype, shape.to_s()) for shape in child.shapes(layer).each())
        contents[child.name] = (shapes, child.child_instances())
    return contents


def check_gds(arguments):
    import klayout.db as db

    failures = Failures(arguments.gds)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.design]:
        failures.fail(f"top cells {tops}, not {arguments.design} alone")
        return failures.verdict("")
    top = layout.cell(arguments.design)
    outline = def_outline(arguments.outline_def)
    box = bounding_box(outline)
    found = top.dbbox()
    if (round(found.left * DBU), round(found.bottom * DBU), round(found.right * DBU), round(found.top * DBU)) != box:
        failures.fail(f"bounding box {found} is not the die's {tuple(um(v) for v in box)}")
    summary = f"{len(list(layout.each_cell()))} cells, {found.width():.3f} x {found.height():.3f} um"

    if arguments.block:
        master, block_gds = arguments.block
        placed = def_macros(arguments.outline_def, master)
        copies = [cell.name for cell in layout.each_cell() if cell.name.startswith(master)]
        if copies != [master]:
            failures.fail(f"cells {copies} stand for {master}, where one cell must serve every placement")
        block = layout.cell(master)
        instances = [instance for instance in top.each_inst() if instance.cell.name == master]
        nested = sum(1 for index in block.each_parent_cell() if index != top.cell_index()) if block else 0
        if len(instances) != len(placed) or nested:
            failures.fail(f"{len(instances)} placements of {master} in {arguments.design} and {nested} deeper, "
                          f"where the DEF places {len(placed)}")

        # Each placement must match the DEF in origin and orientation.
        reference = db.Layout()
        reference.read(block_gds)
        width = round(reference.cell(master).dbbox().width() * DBU)
        height = round(reference.cell(master).dbbox().height() * DBU)
        boxes = {}
        for instance in instances:
            bbox = instance.dbbox()
            boxes[(round(bbox.left * DBU), round(bbox.bottom * DBU))] = (
                str(instance.dcplx_trans).split()[0], round(bbox.width() * DBU), round(bbox.height() * DBU))
        for name, (x, y, orientation) in sorted(placed.items()):
            if (x, y) not in boxes:
                failures.fail(f"no placement of {master} at the DEF origin of {name} ({um(x)}, {um(y)})")
                continue
            rotation, found_width, found_height = boxes[(x, y)]
            if rotation != DEF_ORIENTATION.get(orientation) or (found_width, found_height) != (width, height):
                failures.fail(f"{name}: {rotation} {um(found_width)} x {um(found_height)} at ({um(x)}, {um(y)}), "
                              f"where the DEF has {orientation} and the block is {um(width)} x {um(height)}")

        # The merged cell must hold the block's own GDS, cell by cell.
        if block and cell_contents(reference, reference.cell(master)) != cell_contents(layout, block):
            failures.fail(f"the {master} cell in {arguments.design} differs from {block_gds}")
        summary += f", {len(instances)} placements of {master} as in the DEF and equal to its own GDS"
    return failures.verdict(summary)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)

    lef = kinds.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--design", required=True)
    lef.add_argument("--outline-def", required=True, help="DEF whose DIEAREA is the outline")
    lef.add_argument("--covered", nargs="*", default=[], help="layers whose OBS must cover the outline")

    liberty = kinds.add_parser("liberty")
    liberty.add_argument("--cell", required=True)
    liberty.add_argument("--view", nargs=3, action="append", required=True, metavar=("CORNER", "LIB", "KIT_LIB"),
                         help="slowest corner first")

    verilog = kinds.add_parser("verilog")
    verilog.add_argument("--design", required=True)
    verilog.add_argument("--netlist", required=True)
    verilog.add_argument("--pg-netlist", required=True)
    verilog.add_argument("--flow-netlist", required=True)
    verilog.add_argument("--instances", nargs=2, action="append", default=[], metavar=("MASTER", "COUNT"))

    ports = kinds.add_parser("ports")
    ports.add_argument("--design", required=True)
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--lef", required=True)
    ports.add_argument("--liberty", nargs="+", required=True)

    spef = kinds.add_parser("spef")
    spef.add_argument("spef", nargs="+")
    spef.add_argument("--design", required=True)
    spef.add_argument("--rules", required=True, help="extraction rules of the kit")

    gds = kinds.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--design", required=True)
    gds.add_argument("--outline-def", required=True)
    gds.add_argument("--block", nargs=2, metavar=("MASTER", "GDS"), help="hardened block placed in the design")

    arguments = parser.parse_args()
    check = {"lef": check_lef, "liberty": check_liberty, "verilog": check_verilog, "ports": check_ports,
             "spef": check_spef, "gds": check_gds}[arguments.kind]
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
