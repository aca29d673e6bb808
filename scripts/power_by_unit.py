#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py : sign-off power summed by unit and cell kind
# ============================================================================

import argparse
import csv
import glob
import json
import math
import os
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Cell kinds, first match wins
KINDS = [
    ("SRAM macros", re.compile(r"^fakeram")),
    ("clock gates", re.compile(r"^ICG")),
    ("flops and latches", re.compile(r"^(S?DF|DHL|DLL|ASYNC_DFF)")),
    ("buffers and inverters", re.compile(r"^(BUF|INV|HB\d|CKINV)")),
    ("fill and tap cells", re.compile(r"^(FILLER|DECAP|TAPCELL)")),
]
KIND_ORDER = ["partitions", "SRAM macros", "flops and latches", "clock gates",
              "buffers and inverters", "other logic", "fill and tap cells"]
SHORT = {"partitions": "Parts", "SRAM macros": "SRAM", "flops and latches": "Flops",
         "clock gates": "Gates", "buffers and inverters": "Buffers", "other logic": "Logic",
         "fill and tap cells": "Fill"}

# Rows of the cells that the flow adds, by instance name
FLOW_ROWS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|cts)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|max_length|split|wire)\d")),
    ("repair logic", re.compile(r"^remap\d")),
    ("port buffers", re.compile(r"^(input|output|input_port|output_port)\d")),
    ("ECO cells", re.compile(r"^eco_")),
    ("fill and tap cells", re.compile(r"^(FILLER|TAP_|PHY_|DECAP)")),
]

# Absolute tolerances in mW for the sums, and relative for one row's parts
SUM_TOLERANCE_MW = 1e-6
ROW_TOLERANCE = 1e-5


def fail(message):
    print(f"POWER-BY-UNIT FAIL: {message}")
    sys.exit(1)


def standard_cell(cell):
    return "_ASAP7_" in cell


def cell_kind(cell, partitions):
    if cell in partitions:
        return "partitions"
    for kind, pattern in KINDS:
        if pattern.search(cell):
            return kind
    return "other logic"


def unit_of(instance, cell, kind, top, expand):
    scopes = instance.split(".")[:-1]
    if not scopes:
        if kind == "partitions":
            return instance
        for row, pattern in FLOW_ROWS:
            if pattern.search(instance):
                return row
        if re.fullmatch(r"_\d+_", instance):
            return "logic without hierarchy"
        if kind == "flops and latches":
            return f"{top} registers"
        if cell.startswith("TIE"):
            return "tie cells"
        return "other flow cells"

    # The unit is the path down to the first instance, or to the second one
    # inside a unit that is broken into its parts
    path = []
    for scope in scopes:
        path.append(scope)
        if scope.startswith("u_"):
            if ".".join(path) in expand and len(path) < len(scopes):
                continue
            break
    return ".".join(path)


def macro_power(config_files):
    fixed = {}
    for path in config_files:
        with open(path, "rb") as handle:
            try:
                data = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                fail(f"cannot read {path}: {error}")
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            if cell in fixed and fixed[cell] != value:
                fail(f"{cell} has {fixed[cell]} and {value} mW in the configuration")
            fixed[cell] = float(value)
    return fixed


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if "power_mw" not in report.get("figures", {}):
        fail(f"{path} has no power_mw")
    return report


def read_table(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = []
    seen = set()
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\r\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    fail(f"{path}:1: header is not {' '.join(HEADER)}")
                continue
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()!r}")
            if any(not math.isfinite(value) or value < 0 for value in values):
                fail(f"{path}:{number}: power out of range: {line.rstrip()!r}")
            internal, switching, leakage, total = values
            parts = internal + switching + leakage
            if abs(parts - total) > ROW_TOLERANCE * total + 1e-15:
                fail(f"{path}:{number}: internal, switching and leakage add up to {parts:.6e} W, "
                     f"not the total {total:.6e} W")
            if fields[0] in seen:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            seen.add(fields[0])
            rows.append((fields[0], fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def partition_power(folder, cells, given):
    power = {}
    parent = os.path.dirname(os.path.abspath(folder))
    for cell in sorted(cells):
        if cell in given:
            source = given[cell]
        else:
            # The partition's own sign-off folder sits beside the top's
            found = []
            for other in sorted(glob.glob(os.path.join(parent, "*", "report.json"))):
                try:
                    with open(other) as handle:
                        if json.load(handle).get("top") == cell:
                            found.append(os.path.dirname(other))
                except (OSError, ValueError):
                    continue
            if len(found) != 1:
                fail(f"{len(found)} sign-off folders of {cell} beside {folder}; give --partition {cell}=DIR")
            source = found[0]
        report = read_report(source)
        power[cell] = (report["figures"]["power_mw"], source)
    return power


def summarize(folder, fixed, given, expand):
    report = read_report(folder)
    figures = report["figures"]
    top = report.get("top", os.path.basename(folder))
    rows = read_table(folder)

    # Macros without a Liberty cell of the kit are SRAMs or partitions
    macros = {cell for _, cell, *_ in rows if not standard_cell(cell)}
    srams = {cell for cell in macros if cell.startswith("fakeram")}
    missing = sorted(cell for cell in srams if cell not in fixed)
    if missing:
        fail(f"no fixed power in the configuration for {' '.join(missing)}")
    partitions = partition_power(folder, macros - srams, given)

    units = {}
    kinds = {}
    for instance, cell, internal, switching, leakage, total in rows:
        kind = cell_kind(cell, partitions)
        extra = fixed.get(cell, 0.0) if kind == "SRAM macros" else 0.0
        if kind == "partitions":
            extra = partitions[cell][0]
            if total != 0.0:
                fail(f"partition {instance} has {total} mW of its own in the table")
        unit = unit_of(instance, cell, kind, top, expand)
        entry = units.setdefault(unit, {"cells": 0, "registers": 0, "kinds": {}})
        entry["cells"] += 1
        entry["registers"] += kind == "flops and latches"
        entry["kinds"][kind] = entry["kinds"].get(kind, 0.0) + total + extra
        group = kinds.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate((1, internal, switching, leakage, extra, total + extra)):
            group[index] += value

    # Sums against the report
    checks = []
    table_sum = math.fsum(row[5] for row in rows)
    fixed_sum = kinds.get("SRAM macros", [0] * 6)[4]
    partition_sum = kinds.get("partitions", [0] * 6)[4]
    whole = table_sum + fixed_sum + partition_sum
    checks.append(("power_mw", whole, figures["power_mw"]))
    for index, name in ((2, "internal_power_mw"), (3, "switching_power_mw"), (4, "leakage_power_mw")):
        if name in figures:
            checks.append((name, math.fsum(row[index] for row in rows), figures[name]))
    if "macro_power_mw" in figures:
        macro = sum(kinds[kind][5] for kind in ("SRAM macros", "partitions") if kind in kinds)
        checks.append(("macro_power_mw", macro, figures["macro_power_mw"]))
    unit_sum = math.fsum(sum(entry["kinds"].values()) for entry in units.values())
    checks.append(("sum of the units", unit_sum, whole))

    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        match = re.search(r"each (\S+) counts with the ([\d.]+) mW", note)
        if match and match.group(1) in partitions:
            stated = float(match.group(2))
            if abs(partitions[match.group(1)][0] - stated) > 0.5 * 10 ** -(len(match.group(2).split(".")[-1])):
                fail(f"{folder} counts {match.group(1)} with {stated} mW, its folder gives "
                     f"{partitions[match.group(1)][0]:.4f}")

    return {"folder": folder, "top": top, "rows": len(rows), "units": units, "kinds": kinds,
            "checks": checks, "table": table_sum, "fixed": fixed_sum, "partitions": partitions}


def unit_order(name, units):
    flow = [row for row, _ in FLOW_ROWS] + ["tie cells", "logic without hierarchy", "other flow cells"]
    if name in flow:
        return (2, flow.index(name), name)
    if name.endswith(" registers"):
        return (1, 0, name)
    return (0, -sum(units[name]["kinds"].values()), name)


def print_level(summary):
    units, kinds = summary["units"], summary["kinds"]
    whole = summary["checks"][0][1]
    present = [kind for kind in KIND_ORDER if any(kind in entry["kinds"] for entry in units.values())
               and kind != "fill and tap cells"]

    print(f"{summary['folder']} ({summary['top']}, {summary['rows']:,} instances)")
    for cell, (power, source) in sorted(summary["partitions"].items()):
        print(f"  {cell} counts with {power:.4f} mW from {source}")
    print()

    # Units
    width = max(len(name) for name in units) + 2
    print(f"  {'Unit':<{width}}{'Cells':>8}{'Flops':>7}"
          + "".join(f"{SHORT[kind]:>9}" for kind in present) + f"{'Total':>10}{'Share':>8}")
    for name in sorted(units, key=lambda name: unit_order(name, units)):
        entry = units[name]
        total = sum(entry["kinds"].values())
        print(f"  {name:<{width}}{entry['cells']:>8,}{entry['registers']:>7,}"
              + "".join(f"{entry['kinds'].get(kind, 0.0):>9.3f}" for kind in present)
              + f"{total:>10.3f}{100 * total / whole:>7.1f}%")
    print(f"  {'Total':<{width}}{sum(e['cells'] for e in units.values()):>8,}"
          f"{sum(e['registers'] for e in units.values()):>7,}"
          + "".join(f"{kinds[kind][5]:>9.3f}" for kind in present) + f"{whole:>10.3f}{100.0:>7.1f}%")
    print()

    # Kinds
    print(f"  {'Kind':<24}{'Cells':>8}{'Internal':>10}{'Switching':>11}{'Leakage':>9}{'Fixed':>9}"
          f"{'Total':>10}{'Share':>8}")
    for kind in KIND_ORDER:
        if kind not in kinds:
            continue
        count, internal, switching, leakage, extra, total = kinds[kind]
        print(f"  {kind:<24}{count:>8,}{internal:>10.3f}{switching:>11.3f}{leakage:>9.3f}{extra:>9.3f}"
              f"{total:>10.3f}{100 * total / whole:>7.1f}%")
    print()

    # Checks
    failed = []
    for name, ours, theirs in summary["checks"]:
        equal = abs(ours - theirs) <= SUM_TOLERANCE_MW + 1e-9 * abs(theirs)
        print(f"  {name:<20} {ours:14.6f} mW against {theirs:14.6f} mW  {'equal' if equal else 'DIFFERENT'}")
        if not equal:
            failed.append(f"{summary['folder']}: {name} sums to {ours:.6f} mW, not {theirs:.6f} mW")
    print()
    return failed


def write_csv(path, summaries):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "unit", "cells", "registers", "kind", "power_mw"])
        for summary in summaries:
            for name, entry in sorted(summary["units"].items()):
                for kind, power in sorted(entry["kinds"].items()):
                    writer.writerow([summary["top"], name, entry["cells"], entry["registers"], kind,
                                     f"{power:.6f}"])


def main():
    here = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="sign-off folders with power/instances.tsv and report.json")
    parser.add_argument("--config", nargs="+", default=sorted(glob.glob(os.path.join(here, "signoff", "*.toml"))))
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=DIR")
    parser.add_argument("--expand", action="append", default=["u_coarse"], metavar="INSTANCE")
    parser.add_argument("--csv")
    options = parser.parse_args()

    fixed = macro_power(options.config)
    given = {}
    for item in options.partition:
        cell, _, folder = item.partition("=")
        if not folder:
            fail(f"--partition {item} is not CELL=DIR")
        given[cell] = folder

    summaries = [summarize(folder, fixed, given, set(options.expand)) for folder in options.folders]
    failed = []
    for summary in summaries:
        failed += print_level(summary)
    if options.csv:
        write_csv(options.csv, summaries)
    if failed:
        for line in failed:
            print(line)
        fail(f"{len(failed)} sums differ from the report")
    print("POWER-BY-UNIT PASS")


if __name__ == "__main__":
    main()
