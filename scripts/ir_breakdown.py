#!/usr/bin/env python3
# ============================================================================
# ir_breakdown.py : static drop of one macro split along its feed path
# ============================================================================

import argparse
import csv
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Sheet resistance in ohm per square and cut resistance in ohm, as the drop
# analysis of the sign-off run reads them
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
              "M6": 0.380, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS   = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
              "V6": 8.2, "V7": 8.2, "V8": 6.3}

# The analysis joins a macro's current to the middle of each supply pin.
JOIN_OHMS = 0.001

# The analysis meshes the wide M8 and M9 straps, so that no single path
# through them stands for their drop. Their part, with the V8 arrays, is what
# is left of the node's drop once the straps below are counted. The bumps are
# ideal sources in the analysis.
MESH_LAYERS = ("M8", "M9")
TOLERANCE   = 0.05
NEAR_UM     = 0.5


def fail(message):
    print(f"IR-BREAKDOWN ERROR: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_tech_vias(lef_paths):
    vias = {}
    for path in lef_paths:
        for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", open(path).read(), re.M | re.S):
            layers = re.findall(r"LAYER\s+(\S+)", body)
            cuts = [layer for layer in layers if layer.startswith("V")]
            metals = sorted(layer for layer in layers if layer.startswith("M"))
            if len(cuts) == 1 and len(metals) == 2:
                vias[name] = (metals[0], metals[1], cuts[0], 1, (0.05, 0.05))
    return vias


def read_def(path, rail, tech_vias):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = dict(tech_vias)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", text[text.index("\nVIAS"):text.index("END VIAS")], re.M | re.S):
        layers = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", body)
        if layers:
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            size = [int(value) for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", body).groups()]
            spacing = [int(value) for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", body).groups()]
            half = ((columns * size[0] + (columns - 1) * spacing[0]) / 2 / units,
                    (rows * size[1] + (rows - 1) * spacing[1]) / 2 / units)
            vias[name] = (layers.group(1), layers.group(3), layers.group(2), rows * columns, half)
        else:
            cuts = re.findall(r"RECT\s+(V\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            metals = sorted(set(re.findall(r"RECT\s+(M\d)", body)))
            if cuts and len(metals) == 2:
                half = (max(abs(int(cut[column])) for cut in cuts for column in (1, 3)) / units,
                        max(abs(int(cut[column])) for cut in cuts for column in (2, 4)) / units)
                vias[name] = (metals[0], metals[1], cuts[0][0], len(cuts), half)
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    match = re.search(r"-\s+%s\b(.*?);" % rail, special, re.S)
    if not match:
        fail(f"no special net {rail} in {path}")
    wires = {layer: [] for layer in LAYERS}
    placed_vias = {}
    for layer, width, points, via in re.findall(
            r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)[ \t]*)+)([^\s(]*)", match.group(1)):
        ends = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
        if via and len(ends) == 1:
            if via not in vias:
                fail(f"via {via} is not defined in the DEF")
            x, y = (int(value) / units for value in ends[0])
            placed_vias.setdefault(vias[via][0], []).append((x, y, vias[via]))
            continue
        if len(ends) != 2 or layer not in wires:
            continue
        (xa, ya), (xb, yb) = ends
        xb, yb = (xa if xb == "*" else xb), (ya if yb == "*" else yb)
        xa, ya, xb, yb = (int(value) / units for value in (xa, ya, xb, yb))
        half = int(width) / units / 2
        if xa == xb:
            wires[layer].append((xa - half, min(ya, yb), xa + half, max(ya, yb)))
        else:
            wires[layer].append((min(xa, xb), ya - half, max(xa, xb), ya + half))
    components = {}
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return wires, placed_vias, components


def read_pins(lef_paths, master, rail):
    for path in lef_paths:
        text = open(path).read()
        macro = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (re.escape(master), re.escape(master)), text, re.S)
        if not macro:
            continue
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
        pin = re.search(r"PIN\s+%s\b(.*?)END\s+%s\b" % (rail, rail), macro.group(1), re.S)
        if not pin:
            fail(f"macro {master} has no pin {rail} in {path}")
        shapes = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        return (float(size.group(1)), float(size.group(2))), shapes
    fail(f"no LEF holds macro {master}")


def place(box, size, origin, orient):
    width, height = size
    xa, ya, xb, yb = box
    if orient in ("FN", "MY"):
        xa, xb = width - xb, width - xa
    elif orient in ("FS", "MX"):
        ya, yb = height - yb, height - ya
    elif orient in ("S", "R180"):
        xa, xb, ya, yb = width - xb, width - xa, height - yb, height - ya
    elif orient not in ("N", "R0"):
        fail(f"orientation {orient} is not handled")
    return (origin[0] + xa, origin[1] + ya, origin[0] + xb, origin[1] + yb)


# ----------------------------------------------------------------------------
# Drop analysis files
# ----------------------------------------------------------------------------
def read_voltages(path):
    voltages = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltages[row["Instance"]] = float(row["Voltage"])
    return voltages


def read_currents(path):
    edges = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7:
            fail(f"unexpected header in {path}: {header}")
        for row in reader:
            first = (row[0], round(float(row[1]), 3), round(float(row[2]), 3))
            second = (row[3], round(float(row[4]), 3), round(float(row[5]), 3))
            current = float(row[6])
            edges.setdefault(first, []).append((second, current))
            edges.setdefault(second, []).append((first, current))
    return edges


# ----------------------------------------------------------------------------
# Feed path
# ----------------------------------------------------------------------------
class Shapes:
    # Shapes of one layer, bucketed by a 10 um grid
    def __init__(self, boxes):
        self.cells = {}
        for box in boxes:
            for column in range(int(box[0] // 10), int(box[2] // 10) + 1):
                for row in range(int(box[1] // 10), int(box[3] // 10) + 1):
                    self.cells.setdefault((column, row), []).append(box)

    def at(self, x, y):
        return self.cells.get((int(x // 10), int(y // 10)), [])


def walk(start, edges, wires, vias, pins, risers):
    # The least drop from the pin's middle up to the M8 mesh, going up the
    # stack or along a strap, never down. Each step counts the magnitude of
    # its current, so that the least sum is the path on which the current
    # flows one way, and equals the drop where such a path exists.
    import heapq
    pin_shapes = {layer: Shapes(boxes) for layer, boxes in pins.items()}
    wire_shapes = {layer: Shapes(boxes) for layer, boxes in wires.items()}
    via_shapes = {layer: Shapes([(vx - via[4][0], vy - via[4][1], vx + via[4][0], vy + via[4][1], vx, vy, via)
                                 for vx, vy, via in placed]) for layer, placed in vias.items()}
    array_current = {}

    def wire_step(layer, node, other):
        middle = ((node[1] + other[1]) / 2, (node[2] + other[2]) / 2)
        for on_pin, shapes in ((True, pin_shapes.get(layer)), (False, wire_shapes.get(layer))):
            if shapes is None:
                continue
            for box in shapes.at(*middle):
                if box[0] - 1e-3 <= middle[0] <= box[2] + 1e-3 and box[1] - 1e-3 <= middle[1] <= box[3] + 1e-3:
                    width = min(box[2] - box[0], box[3] - box[1])
                    length = abs(other[1] - node[1]) + abs(other[2] - node[2])
                    return (f"{layer} pin" if on_pin else layer), SHEET_OHMS[layer] * length / width
        return None

    def via_step(layer, node):
        # The analysis splits a via array into parallel cuts: the array's
        # whole current passes its resistance.
        for box in via_shapes.get(layer, Shapes([])).at(node[1], node[2]):
            if box[0] - 1e-3 <= node[1] <= box[2] + 1e-3 and box[1] - 1e-3 <= node[2] <= box[3] + 1e-3:
                key = (layer, box[4], box[5])
                if key not in array_current:
                    array_current[key] = sum(amps for lower, upper, amps in risers.get(layer, [])
                                             if box[0] - 1e-3 <= lower[1] <= box[2] + 1e-3
                                             and box[1] - 1e-3 <= lower[2] <= box[3] + 1e-3)
                via = box[6]
                return f"{via[2]} array", CUT_OHMS[via[2]] / via[3], array_current[key]
        return None

    best = {start: 0.0}
    back = {}
    queue = [(0.0, start)]
    while queue:
        volts, node = heapq.heappop(queue)
        if volts > best.get(node, float("inf")):
            continue
        if node[0] in MESH_LAYERS:
            steps = []
            while node != start:
                node, step = back[node]
                steps.append(step)
            return steps[::-1]
        layer = node[0]
        for other, current in edges.get(node, []):
            if other[0] == layer:
                found = wire_step(layer, node, other)
                if found is None:
                    fail(f"no {layer} shape holds the segment {node[1:]} to {other[1:]}")
                part, ohms = found
            elif LAYERS.index(other[0]) == LAYERS.index(layer) + 1:
                found = via_step(layer, node)
                if found is None:
                    fail(f"no via from {layer} at ({node[1]}, {node[2]}) in the DEF")
                part, ohms, current = found
            else:
                continue
            total = volts + current * ohms
            if total < best.get(other, float("inf")):
                best[other] = total
                back[other] = (node, (part, node, other, current, ohms))
                heapq.heappush(queue, (total, other))
    fail(f"no path from {start} reaches the M8 mesh")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of the sign-off run's drop analysis")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--instance", help="macro instance, the worst one when left out")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    voltages = read_voltages(f"{args.ir}/{args.rail}.voltage.csv")
    wires, vias, components = read_def(args.def_path, args.rail, read_tech_vias(args.lef))
    macros = [name for name in voltages if name in components and not components[name][0].startswith(("FILLER", "TAP"))]

    def drop(name):
        return args.volts - voltages[name] if args.rail == "VDD" else voltages[name]

    instance = args.instance or max((name for name in macros if components[name][0].startswith(("cps_", "fakeram"))), key=drop)
    if instance not in voltages or instance not in components:
        fail(f"instance {instance} is not in the voltage file and the DEF")
    master, x, y, orient = components[instance]
    size, shapes = read_pins(args.lef, master, args.rail)
    pins = {}
    for layer, *box in shapes:
        pins.setdefault(layer, []).append(place(box, size, (x, y), orient))
    pin_layer = max(pins, key=LAYERS.index)

    edges = read_currents(f"{args.ir}/{args.rail}.current.csv")

    # The pin that feeds the most current
    starts = []
    unjoined = []
    # The analysis takes the node of the pin nearest its middle, which is a
    # via's node where an M7 strap crosses the pin close to its middle.
    layer_nodes = {}
    for node in edges:
        if node[0] == pin_layer:
            layer_nodes.setdefault(node[2], []).append(node)
    for xa, ya, xb, yb in pins[pin_layer]:
        middle = (pin_layer, round((xa + xb) / 2, 3), round((ya + yb) / 2, 3))
        row = [node for y, nodes in layer_nodes.items() if ya - 1e-3 <= y <= yb + 1e-3 for node in nodes
               if xa - 1e-3 <= node[1] <= xb + 1e-3]
        near = min(row, key=lambda node: abs(node[1] - middle[1]) + abs(node[2] - middle[2]), default=None)
        if near is None or abs(near[1] - middle[1]) + abs(near[2] - middle[2]) > NEAR_UM:
            unjoined.append(middle)
            continue
        starts.append((sum(current for _, current in edges[near]), near))
    if not starts:
        fail(f"no node of the analysis at the middle of any {pin_layer} pin of {instance}")
    pin_current, start = max(starts)
    total = sum(current for current, _ in starts)

    risers = {}
    for node, others in edges.items():
        for other, current in others:
            if other[0] != node[0] and LAYERS.index(other[0]) == LAYERS.index(node[0]) + 1:
                risers.setdefault(node[0], []).append((node, other, current))
    steps = walk(start, edges, wires, vias, pins, risers)
    parts = {"join": JOIN_OHMS * pin_current}
    for part, _, _, current, ohms in steps:
        parts[part] = parts.get(part, 0.0) + current * ohms

    measured = drop(instance)
    print(f"instance {instance} ({master}, {orient}), rail {args.rail}")
    print(f"drop at the analysis node: {measured * 1e3:.2f} mV ({100 * measured / args.volts:.2f}%)")
    print(f"current into {len(starts)} {pin_layer} pins: {total * 1e3:.2f} mA; "
          f"the worst pin, at y = {start[2]:.3f} um, takes {pin_current * 1e3:.3f} mA")
    for middle in unjoined:
        print(f"note: the pin with its middle at ({middle[1]:.3f}, {middle[2]:.3f}) has no node in the analysis")
    print()
    print(f"{'step':14} {'from':>22} {'to':>22} {'mA':>8} {'ohm':>8} {'mV':>7}")
    for part, first, second, current, ohms in steps:
        print(f"{part:14} {first[1]:10.3f},{first[2]:10.3f} {second[1]:10.3f},{second[2]:10.3f} "
              f"{current * 1e3:8.3f} {ohms:8.4f} {current * ohms * 1e3:7.3f}")
    print()
    print(f"{'part':14} {'mV':>7} {'share':>7}")
    for part, volts in parts.items():
        print(f"{part:14} {volts * 1e3:7.2f} {100 * volts / measured:6.1f}%")
    below = sum(parts.values())
    above = measured - below
    print(f"{'M8, V8, M9':14} {above * 1e3:7.2f} {100 * above / measured:6.1f}%   (the rest of the node's drop)")
    print(f"{'bumps':14} {0.0:7.2f} {0.0:6.1f}%   (ideal sources)")
    print(f"{'analysis':14} {measured * 1e3:7.2f} {100 * measured / args.volts:6.2f}% of {args.volts} V")
    # The layer resistances and via cut counts are read back from the layout,
    # so a path may count a little more than the node's drop. More than the
    # tolerance means that the path does not carry the current one way.
    if above < -TOLERANCE * measured:
        print(f"IR-BREAKDOWN ERROR: the path below M8 counts {-above * 1e3:.2f} mV more than the node's drop")
        sys.exit(1)
    if above < 0:
        print(f"note: the path below M8 counts {-above * 1e3:.2f} mV more than the node's drop, "
              f"within the {TOLERANCE:.0%} tolerance")


if __name__ == "__main__":
    main()
