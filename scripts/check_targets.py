#!/usr/bin/env python3
# ============================================================================
# check_targets.py : targets outside the sign-off command, both levels
# ============================================================================

import argparse
import glob
import os
import re
import sys

UTILIZATION_RANGE = (50.0, 60.0)
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 32.0
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"
HALO_LINK_CYCLES = 4
READ_TO_WRITE_MAX = 20
TILE_ARRIVAL_SPREAD_PS = 30.0

TILE_MASTER = "cps_tile"
FILL_PREFIXES = ("FILLER", "DECAP")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Top pins by edge: the notch edges carry none
WEST_PINS = ("den_", "ring_", "clk", "rst_n", "scan_")
SOUTH_PINS = ("ph_",)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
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
    design = {"components": {}, "pins": {}, "rows": [], "net_layers": set(), "special_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        text = line.strip()
        if section == "NETS":
            design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", text))
            if text.startswith("END NETS"):
                section = None
            continue
        if section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", text))
            if text.startswith("END SPECIALNETS"):
                section = None
            continue
        if text.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            design["die"] = points
        elif text.startswith("ROW "):
            words = text.split()
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", text):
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
        if match:
            design["components"][name] = {
                "master": words[2],
                "x": int(match.group(2)),
                "y": int(match.group(3)),
                "orient": match.group(4),
            }
    elif section == "PINS":
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        design["pins"][name] = {
            "layers": re.findall(r"\+ LAYER (\w+)", statement),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def polygon_area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def polygon_perimeter(points):
    return sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))


def core_margin(design):
    left = min(point[0] for point in design["die"])
    bottom = min(point[1] for point in design["die"])
    return min(min(row[0] for row in design["rows"]) - left, min(row[1] for row in design["rows"]) - bottom)


def core_area_um2(design):
    # A rectilinear outline inset by m loses m times its perimeter and gains
    # m squared at each of its four net convex corners.
    dbu = design["dbu"]
    margin = core_margin(design)
    area = polygon_area(design["die"]) - margin * polygon_perimeter(design["die"]) + 4 * margin * margin
    return area / dbu / dbu


def concave_corners(points):
    corners = []
    count = len(points)
    orientation = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    for index in range(count):
        before, here, after = points[index - 1], points[index], points[(index + 1) % count]
        turn = (here[0] - before[0]) * (after[1] - here[1]) - (here[1] - before[1]) * (after[0] - here[0])
        if turn * orientation < 0:
            corners.append(index)
    return corners


def edges_of(points):
    count = len(points)
    labels = []
    left = min(point[0] for point in points)
    right = max(point[0] for point in points)
    bottom = min(point[1] for point in points)
    top = max(point[1] for point in points)
    notch = set()
    for index in concave_corners(points):
        notch.update({(index - 1) % count, index})
    for index in range(count):
        (x0, y0), (x1, y1) = points[index], points[(index + 1) % count]
        if index in notch:
            label = "notch"
        elif x0 == x1:
            label = "west" if x0 == left else "east" if x0 == right else "inner"
        else:
            label = "south" if y0 == bottom else "north" if y0 == top else "inner"
        labels.append((label, (x0, y0), (x1, y1)))
    return labels


def edge_of_point(edges, x, y, tolerance):
    best = None
    for label, (x0, y0), (x1, y1) in edges:
        nearest_x = min(max(x, min(x0, x1)), max(x0, x1))
        nearest_y = min(max(y, min(y0, y1)), max(y0, y1))
        distance = abs(x - nearest_x) + abs(y - nearest_y)
        if distance <= tolerance and (best is None or distance < best[0]):
            best = (distance, label)
    return best[1] if best else "inside"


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

    def note(self, text):
        print("info  " + text)


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


def check_utilization(level, design, sizes, report, limits):
    dbu = design["dbu"]
    used = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if is_fill(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    core = core_area_um2(design)
    report.check(not missing, f"{level}: every placed master has a LEF size"
                 + (f" (missing {', '.join(sorted(missing)[:5])})" if missing else ""))
    percent = 100.0 * used / core
    text = f"{level}: cells, taps and macros {used:,.0f} um2 over core {core:,.0f} um2 = {percent:.1f}%"
    if limits:
        report.check(limits[0] <= percent <= limits[1], text + f" (accepted {limits[0]:.0f}% to {limits[1]:.0f}%)")
    else:
        report.note(text)


def check_slvt(level, design, report):
    counts = {"R": 0, "L": 0, "SL": 0}
    for component in design["components"].values():
        master = component["master"]
        if is_fill(master) or master.startswith("TAPCELL"):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 100.0
    report.check(total > 0 and share <= SLVT_MAX_PCT,
                 f"{level}: SLVT {counts['SL']:,} of {total:,} cells = {share:.1f}% (at most {SLVT_MAX_PCT:.0f}%)")


def check_layers(level, design, signal_top, supply_top, report):
    def highest(layers):
        known = [layer for layer in layers if layer in LAYER_ORDER]
        return max(known, key=LAYER_ORDER.index) if known else "none"

    signal = highest(design["net_layers"])
    supply = highest(design["special_layers"])
    pins = highest({layer for pin in design["pins"].values() if pin["use"] == "SIGNAL" for layer in pin["layers"]})
    report.check(signal != "none" and LAYER_ORDER.index(signal) <= LAYER_ORDER.index(signal_top),
                 f"{level}: signal wires up to {signal} (at most {signal_top})")
    report.check(pins == "none" or LAYER_ORDER.index(pins) <= LAYER_ORDER.index(signal_top),
                 f"{level}: signal pins up to {pins} (at most {signal_top})")
    report.check(supply != "none" and LAYER_ORDER.index(supply) <= LAYER_ORDER.index(supply_top),
                 f"{level}: supply wires up to {supply} (at most {supply_top})")


def check_channels(design, sizes, report):
    dbu = design["dbu"]
    width, height = sizes[TILE_MASTER]
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] == TILE_MASTER:
            x0, y0 = component["x"] / dbu, component["y"] / dbu
            boxes[name] = (x0, y0, x0 + width, y0 + height)
    report.check(len(boxes) == 4, f"top: {len(boxes)} tile instances placed (4 expected)")
    names = sorted(boxes)
    found = 0
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_y > 0:
                gap = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                size = max(a[0], b[0]) - min(a[2], b[2])
            elif overlap_x > 0:
                gap = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                size = max(a[1], b[1]) - min(a[3], b[3])
            else:
                continue
            blocked = any(other not in (first, second)
                          and boxes[other][0] < gap[2] and boxes[other][2] > gap[0]
                          and boxes[other][1] < gap[3] and boxes[other][3] > gap[1]
                          for other in boxes)
            if blocked:
                continue
            found += 1
            report.check(0 <= size <= CHANNEL_MAX_UM + 1e-6,
                         f"top: channel {first} to {second} {size:.3f} um (at most {CHANNEL_MAX_UM:.0f} um)")
    report.check(found > 0, f"top: {found} plain channels between tiles found")


def check_pin_sides(design, report):
    edges = edges_of(design["die"])
    tolerance = design["dbu"] * 0.5
    wrong = []
    counts = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = edge_of_point(edges, pin["x"], pin["y"], tolerance)
        counts[side] = counts.get(side, 0) + 1
        if name.startswith(SOUTH_PINS):
            expected = "south"
        elif name.startswith(WEST_PINS):
            expected = "west"
        else:
            expected = "none"
        if side != expected:
            wrong.append(f"{name} on {side}, {expected} expected")
    summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    report.check(not wrong and "notch" not in counts,
                 f"top: pin sides ({summary})" + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))


# ----------------------------------------------------------------------------
# Latencies from the RTL and the flat timing run
# ----------------------------------------------------------------------------
def check_read_to_write(rtl_dir, report):
    text = open(os.path.join(rtl_dir, "cps_tile.sv")).read()
    lanes = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", text)
    distance = re.search(r"localparam\s+int\s+READ_TO_WRITE\s*=\s*LANES\s*==\s*2\s*\?\s*(\d+)\s*:\s*(\d+)", text)
    asserted = re.search(r"\$past\(smooth_read,\s*READ_TO_WRITE\)\)\s*assert\s*\(write_valid", text)
    if not (lanes and distance and asserted):
        report.check(False, "tile: read-to-write-back distance and its assertion found in cps_tile.sv")
        return
    cycles = int(distance.group(1) if lanes.group(1) == "2" else distance.group(2))
    report.check(cycles <= READ_TO_WRITE_MAX,
                 f"tile: lane read to write-back {cycles} cycles with LANES = {lanes.group(1)}, "
                 f"asserted in cps_tile.sv (at most {READ_TO_WRITE_MAX})")


def read_short_paths(path):
    links = {}
    port = None
    for line in open(path):
        if line.startswith("Port: "):
            port = line.split()[1]
            links[port] = {}
        elif port and line.startswith(("Startpoint:", "Endpoint:")):
            kind, name = line.split()[:2]
            links[port][kind.rstrip(":").lower()] = name
    return links


def check_halo_links(rtl_dir, flat_dir, report):
    # Inside the tile one stage leads to the output port and one from the
    # input port register into the line, as the tile's assertions check. The
    # flat run shows the stages between the two tiles' port registers.
    text = open(os.path.join(rtl_dir, "cps_tile.sv")).read()
    tile_stages = all(re.search(pattern, text) for pattern in (
        r"\$past\(result_word_done && result_row == 6'd63\)\)\s*assert \(hy_out_valid\)",
        r"\$past\(result_word_done && result_word == 4'd15 && result_odd\)\)\s*assert \(hx_out_valid\)",
        r"\$past\(hx_valid && hx_data\[28:27\] == KIND_DIRECT\)\)\s*assert",
    ))
    report.check(tile_stages, "tile: output stage and line update of the halo link asserted in cps_tile.sv")
    files = sorted(glob.glob(os.path.join(flat_dir, "halo_links_func_slow.txt")))
    if not files:
        report.check(False, f"halo link: no flat timing run in {flat_dir}")
        return
    links = read_short_paths(files[0])
    relays = {}
    for port, ends in links.items():
        tile = port.split("/")[0]
        if "_in_valid" in port and ends.get("endpoint", "").startswith(tile + "/"):
            relays[ends.get("startpoint", "").split("/")[0]] = port
    worst = 0
    broken = []
    for port, ends in sorted(links.items()):
        if "_out_valid" not in port:
            continue
        tile = port.split("/")[0]
        relay = ends.get("endpoint", "").split("/")[0]
        if not ends.get("startpoint", "").startswith(tile + "/") or relay not in relays:
            broken.append(port)
            continue
        # Output stage, relay, input port register and line update
        cycles = 1 + 1 + 1 + 1
        worst = max(worst, cycles)
        print(f"      {port} -> {relay} -> {relays[relay]}: {cycles} cycles")
    report.check(not broken and worst and worst <= HALO_LINK_CYCLES,
                 f"halo link: {len(links) // 2} links, one relay register between tile ports, "
                 f"{worst} cycles from lane result to line (at most {HALO_LINK_CYCLES})"
                 + (f"; not traced: {', '.join(broken[:4])}" if broken else ""))


# ----------------------------------------------------------------------------
# Clock insertion and port skew
# ----------------------------------------------------------------------------
def read_latency(path):
    text = open(path).read()
    match = re.search(r"Clock clk\s+rise -> rise.*?-{5,}\s+([\d.]+)\s+([\d.]+)\s+latency\s+([\d.]+)\s+skew", text, re.S)
    return tuple(float(value) for value in match.groups()) if match else None


def check_clocks(tile_reports, top_reports, flat_dir, report):
    for level, folder in (("tile", tile_reports), ("top", top_reports)):
        for corner in ("slow", "fast"):
            path = os.path.join(folder, f"clock_latency_{corner}.txt")
            figures = read_latency(path) if os.path.exists(path) else None
            report.check(figures is not None, f"{level}: clk insertion at {corner}"
                         + (f" {figures[0]:.1f} to {figures[1]:.1f} ps, skew {figures[2]:.1f} ps" if figures else
                            f": no report at {path}"))
    for corner in ("slow", "fast"):
        path = os.path.join(flat_dir, f"port_groups_func_{corner}.txt")
        if not os.path.exists(path):
            report.check(False, f"flat: no port report at {path}")
            continue
        means = {}
        for line in open(path):
            match = re.match(r"\s+(u_tile_\w+)\s+([\d.]+) ps over", line)
            if match:
                means[match.group(1)] = float(match.group(2))
        spread = max(means.values()) - min(means.values()) if means else float("inf")
        report.check(len(means) == 4 and spread <= TILE_ARRIVAL_SPREAD_PS,
                     f"flat {corner}: mean clock arrival at the four tiles "
                     f"{min(means.values(), default=0):.1f} to {max(means.values(), default=0):.1f} ps, "
                     f"spread {spread:.1f} ps (at most {TILE_ARRIVAL_SPREAD_PS:.0f})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell, macro or tile sizes")
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--flat", required=True, help="flat timing reports")
    parser.add_argument("--tile-reports", required=True, help="tile clock latency reports")
    parser.add_argument("--top-reports", required=True, help="top clock latency reports")
    arguments = parser.parse_args()

    report = Report()
    sizes = read_lef_sizes(arguments.lef)
    tile = read_def(arguments.tile_def)
    top = read_def(arguments.top_def)

    check_utilization("tile", tile, sizes, report, UTILIZATION_RANGE)
    check_utilization("top L", top, sizes, report, None)
    check_channels(top, sizes, report)
    check_slvt("tile", tile, report)
    check_slvt("top", top, report)
    check_layers("tile", tile, TILE_TOP_LAYER, TILE_TOP_LAYER, report)
    check_layers("top", top, TOP_TOP_LAYER, TOP_SUPPLY_LAYER, report)
    check_pin_sides(top, report)
    check_read_to_write(arguments.rtl, report)
    check_halo_links(arguments.rtl, arguments.flat, report)
    check_clocks(arguments.tile_reports, arguments.top_reports, arguments.flat, report)

    if report.faults:
        print(f"TARGETS FAIL: {len(report.faults)} of the checks above")
        return 1
    print("TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
