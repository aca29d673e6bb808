#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed tile against its floorplan, scan and gates
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 52.0
UTILIZATION_RANGE = (50.0, 60.0)
SCAN_CHAINS = 4
TOP_ROUTING_LAYER = "M6"
BANK_MASTER = "fakeram_256x64"
BANK_COUNT = 8
PIN_CHANNEL_UM = 10.0

# Edge of every interface group in R0, matched in this order
PIN_EDGES = [
    ("hx_", "east"),
    ("po_", "east"),
    ("hy_", "north"),
    ("ld_", "north"),
    ("rs_", "north"),
    ("pr_", "north"),
    ("sq_", "north"),
    ("cf_", "north"),
    ("tile_id", "north"),
    ("scan_", "north"),
    ("clk", "north"),
    ("rst_n", "north"),
]

REPEATERS = ("BUF", "INV", "CKINV", "HB")

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            design["die"] = numbers[:4]
        elif text.startswith("ROW "):
            words = text.split()
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) ", text):
            section = text.split()[0]
            statement = ""
        elif text.startswith("END ") and section and text.split()[1] == section:
            section = None
        elif section:
            statement += " " + text
            if text.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, statement):
    if not statement.startswith("-"):
        return
    words = statement.split()
    name = words[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][name] = {
            "master": words[2],
            "status": match.group(1) if match else "UNPLACED",
            "x": int(match.group(2)) if match else None,
            "y": int(match.group(3)) if match else None,
            "orient": match.group(4) if match else None,
        }
    elif section == "PINS":
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        design["pins"][name] = {
            "layers": layers,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+) ", statement))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.faults = []

    def check(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.faults.append(text)


def core_box(design):
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] * row[3] for row in design["rows"])
    top = max(row[1] for row in design["rows"]) + row_height(design)
    return left, bottom, right, top


def row_height(design):
    heights = sorted({row[1] for row in design["rows"]})
    steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
    return min(steps) if steps else 270


def check_utilization(design, sizes, report):
    dbu = design["dbu"]
    left, bottom, right, top = core_box(design)
    core_area = (right - left) * (top - bottom) / dbu / dbu
    used = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        used += width * height
    utilization = 100.0 * used / core_area
    low, high = UTILIZATION_RANGE
    report.check(low <= utilization <= high,
                 f"utilization {utilization:.1f}% (cells, taps and banks over the core, "
                 f"{used:.0f} of {core_area:.0f} um2; sized for {TARGET_UTILIZATION:.0f}%, "
                 f"allowed {low:.0f} to {high:.0f}%)")


def bank_boxes(design, sizes):
    boxes = []
    for name, component in design["components"].items():
        if component["master"] != BANK_MASTER:
            continue
        width, height = sizes[BANK_MASTER]
        dbu = design["dbu"]
        boxes.append((component["x"], component["y"],
                      component["x"] + round(width * dbu), component["y"] + round(height * dbu),
                      name, component))
    return sorted(boxes)


def check_banks(design, sizes, report):
    boxes = bank_boxes(design, sizes)
    report.check(len(boxes) == BANK_COUNT, f"{len(boxes)} banks of {BANK_COUNT}")
    report.check(all(box[5]["status"] in ("FIXED", "COVER") for box in boxes), "banks fixed")
    report.check(len({box[1] for box in boxes}) == 1, "banks in one row")
    left, bottom, right, top = core_box(design)
    report.check(bool(boxes) and boxes[0][1] <= bottom + 2 * row_height(design),
                 "bank row on the south core edge")
    # FN is the DEF name of MY: its pins face east, toward the R0 partner
    orientations = [box[5]["orient"] for box in boxes]
    report.check(orientations == ["FN", "N"] * (len(boxes) // 2),
                 "banks in facing pairs, MY then R0: " + " ".join(orientations))
    dbu = design["dbu"]
    channels = [(boxes[index + 1][0] - boxes[index][2]) / dbu for index in range(0, len(boxes) - 1, 2)]
    report.check(all(abs(channel - PIN_CHANNEL_UM) < 0.1 for channel in channels),
                  "pin channels " + " ".join(f"{channel:.2f}" for channel in channels) + " um")
    overlaps = [(a[4], b[4]) for a, b in zip(boxes, boxes[1:]) if b[0] < a[2]]
    report.check(not overlaps, "banks do not overlap")


def check_keepouts(design, sizes, settings, report):
    dbu = design["dbu"]
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    boxes = bank_boxes(design, sizes)
    intruders = []
    for name, component in design["components"].items():
        if component["master"] == BANK_MASTER or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + width * dbu, y0 + height * dbu
        for box in boxes:
            if x0 < box[2] + halo_x and box[0] - halo_x < x1 and y0 < box[3] + halo_y and box[1] - halo_y < y1:
                intruders.append(name)
                break
    report.check(not intruders,
                 f"no cell in the bank halos ({halo_x / dbu:.1f} um beside, {halo_y / dbu:.1f} um above)"
                 + (f": {len(intruders)} found, such as {intruders[0]}" if intruders else ""))


def check_pins(design, report):
    die = design["die"]
    near = design["dbu"]
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        if pin["y"] >= die[3] - near:
            edge = "north"
        elif pin["x"] >= die[2] - near:
            edge = "east"
        else:
            edge = "south or west"
        plain = name.replace("\\", "")
        wanted = next((side for prefix, side in PIN_EDGES if plain.startswith(prefix)), None)
        if edge != wanted:
            wrong.append(f"{plain} on {edge}, wanted {wanted}")
    report.check(not unplaced, f"every signal pin placed ({len(unplaced)} not)")
    report.check(not wrong, "pins on their interface edges"
                 + (f": {len(wrong)} misplaced, such as {wrong[0]}" if wrong else ""))


def check_layers(design, settings, report):
    limit = LAYER_ORDER.index(TOP_ROUTING_LAYER)
    top_signal = settings.get("MAX_ROUTING_LAYER", "")
    report.check(top_signal in LAYER_ORDER and LAYER_ORDER.index(top_signal) <= limit,
                 f"signal routing up to {top_signal or 'unset'} (limit {TOP_ROUTING_LAYER})")
    report.check(settings.get("MIN_ROUTING_LAYER", "") in ("M1", "M2"),
                 f"signal routing from {settings.get('MIN_ROUTING_LAYER', 'unset')}")
    pin_layers = {layer for pin in design["pins"].values() for layer in pin["layers"]}
    high = sorted(layer for layer in pin_layers if LAYER_ORDER.index(layer) > limit)
    report.check(not high, "pin layers " + " ".join(sorted(pin_layers)))
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                   for layer in pin["layers"]}
    report.check(supply_pins == {TOP_ROUTING_LAYER}, "supply pins on " + " ".join(sorted(supply_pins)))
    high = sorted(layer for layer in design["special_layers"]
                  if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
    report.check(not high, "power grid layers up to " + TOP_ROUTING_LAYER)


def check_chains(design, report):
    loads = defaultdict(list)
    drivers = {}
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_nets[pin.replace("\\", "")] = net
            else:
                loads[net].append((instance, pin))
                drivers[(instance, pin)] = net
    masters = {name: component["master"] for name, component in design["components"].items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}

    def next_flop(net):
        # Follow buffers and inverter pairs that repair may have put on the chain
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if pin == "SI" and instance in scan_flops:
                    return instance, current
                if masters.get(instance, "").startswith(REPEATERS) and pin == "A":
                    pending.append(drivers.get((instance, "Y")))
        return None, None

    chained = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = pin_nets.get(f"scan_in[{chain}]")
        end = pin_nets.get(f"scan_out[{chain}]")
        length = 0
        reached = False
        while net:
            flop, _ = next_flop(net)
            if flop is None or flop in chained:
                break
            chained.add(flop)
            length += 1
            net = drivers.get((flop, "QN"))
            if net == end or end in buffered_outputs(net, loads, drivers, masters):
                reached = True
                break
        lengths.append(length)
        report.check(reached and length > 0, f"scan chain {chain}: {length} flops, scan_in to scan_out")
    report.check(chained == scan_flops,
                 f"every scan flop on a chain ({len(chained)} of {len(scan_flops)})")
    if lengths and min(lengths) > 0:
        report.check(max(lengths) - min(lengths) <= max(lengths) // 10 + 1,
                     "chains balanced: " + " ".join(str(length) for length in lengths))


def check_gates(design, report):
    loads = defaultdict(list)
    drivers = {}
    net_driver = {}
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_nets[pin.replace("\\", "")] = net
            else:
                loads[net].append((instance, pin))
                drivers[(instance, pin)] = net
                if pin in ("Y", "QN", "GCLK"):
                    net_driver[net] = (instance, pin)
    masters = {name: component["master"] for name, component in design["components"].items()}
    gates = {name for name, master in masters.items() if master.startswith("ICG")}

    # Test enables reach every gate from scan_en
    scan_nets = buffered_outputs(pin_nets.get("scan_en"), loads, drivers, masters)
    enabled = {instance for net in scan_nets for instance, pin in loads[net] if pin == "SE"}
    open_gates = sorted(gates - enabled)
    report.check(gates and not open_gates,
                 f"every clock gate's SE on scan_en ({len(gates) - len(open_gates)} of {len(gates)})"
                 + (f", first without: {open_gates[0]}" if open_gates else ""))

    # Every bank behind its own gate
    banks = [name for name, master in masters.items() if master == BANK_MASTER]
    gated_banks = 0
    for bank in banks:
        net = next((net for net, connections in design["nets"].items() if (bank, "clk") in connections), None)
        driver = net_driver.get(net)
        if driver and driver[0] in gates:
            gated_banks += 1
    report.check(gated_banks == BANK_COUNT, f"banks behind a clock gate: {gated_banks} of {BANK_COUNT}")

    # Share of flops behind a gate
    flops = [name for name, master in masters.items() if master.startswith("SDFH")]
    clock_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin == "CLK" and instance in masters and masters[instance].startswith("SDFH"):
                clock_of[instance] = net
    behind = sum(1 for flop in flops if net_driver.get(clock_of.get(flop), ("", ""))[0] in gates)
    share = 100.0 * behind / max(len(flops), 1)
    print(f"info  flops behind a clock gate: {behind} of {len(flops)} ({share:.1f}%), {len(gates)} gates")


def buffered_outputs(net, loads, drivers, masters):
    reached, pending = set(), [net]
    while pending:
        current = pending.pop()
        if current is None or current in reached:
            continue
        reached.add(current)
        for instance, pin in loads[current]:
            if masters.get(instance, "").startswith(REPEATERS) and pin == "A":
                pending.append(drivers.get((instance, "Y")))
    return reached


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed tile to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cell-lef", action="append", default=[])
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    sizes = read_lef_sizes(arguments.cell_lef + arguments.lef)
    design = read_def(arguments.def_file)
    report = Report()

    check_utilization(design, sizes, report)
    check_banks(design, sizes, report)
    check_keepouts(design, sizes, settings, report)
    check_pins(design, report)
    check_layers(design, settings, report)
    check_chains(design, report)
    check_gates(design, report)

    if report.faults:
        print(f"check_floorplan: {len(report.faults)} faults")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
