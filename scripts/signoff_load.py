#!/usr/bin/env python3
# ============================================================================
# signoff_load.py : drop check load per instance from sign-off power
# ============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.001


def fail(message):
    print(f"SIGNOFF-LOAD FAIL: {message}")
    sys.exit(1)


def read_config(path, seen=None):
    seen = set() if seen is None else seen
    if path in seen:
        fail(f"{path} is included twice")
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    included = data.get("include", [])
    fixed = {}
    for name in [included] if isinstance(included, str) else included:
        for cell, value in read_config(name, seen).items():
            if cell in fixed and fixed[cell] != value:
                fail(f"{cell} has {fixed[cell]} and {value} mW in the configuration")
            fixed[cell] = value
    for cell, value in data.get("power", {}).get("macro_mw", {}).items():
        if cell in fixed and fixed[cell] != float(value):
            fail(f"{cell} has {fixed[cell]} and {value} mW in the configuration")
        fixed[cell] = float(value)
    return fixed


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or not math.isfinite(power):
        fail(f"{path} gives no power_mw")
    return report


# Rows by instance name, in mW
def read_table(run):
    path = os.path.join(run, "power", "instances.tsv")
    rows = {}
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
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                total = float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()!r}")
            if not math.isfinite(total) or total < 0:
                fail(f"{path}:{number}: power out of range: {line.rstrip()!r}")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], 1e3 * total)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


# Components of the layout, without DEF escapes, as the power table names them
def read_layout(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        fail(f"no COMPONENTS section in {path}")
    cells = {}
    for statement in found.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unread component: {statement.strip()[:80]}")
        cells[words[1].replace("\\", "")] = words[2]
    if len(cells) != int(found.group(1)):
        fail(f"{path} declares {found.group(1)} components and lists {len(cells)}")
    return cells, hashlib.sha256(text.encode()).hexdigest()


# The run must have read this very layout
def same_layout(report, run, layout, digest):
    key = os.path.relpath(layout)
    stated = report.get("inputs", {}).get(key)
    if stated is None:
        fail(f"{run}/report.json lists no input {key}")
    if stated != digest:
        fail(f"{key} is not the layout that {run} signed off (checksum differs)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off folder with report.json and power/instances.tsv")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True, help="the run's sign-off configuration")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=RUN")
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    report = read_report(options.run)
    rows = read_table(options.run)
    cells, digest = read_layout(options.layout)
    same_layout(report, options.run, options.layout, digest)
    fixed = read_config(options.config)

    partitions = {}
    for item in options.partition:
        cell, _, run = item.partition("=")
        if not run:
            fail(f"--partition {item} is not CELL=RUN")
        other = read_report(run)
        if other.get("top") != cell:
            fail(f"{run} signs off {other.get('top')}, not {cell}")
        partitions[cell] = (other["figures"]["power_mw"], run)

    # Every instance of the layout has its row, and every row its instance
    table = f"{options.run}/power/instances.tsv"
    missing = sorted(name for name in cells if name not in rows)
    if missing:
        fail(f"instances of {options.layout} without a row in {table}: {len(missing):,}, first {missing[0]}")
    extra = sorted(name for name in rows if name not in cells)
    if extra:
        fail(f"rows of {table} without an instance of {options.layout}: {len(extra):,}, first {extra[0]}")
    for name, master in cells.items():
        if rows[name][0] != master:
            fail(f"{name} is {rows[name][0]} in the power table and {master} in {options.layout}")

    # Parts of the load
    parts = {"standard cells": [0, []], "SRAMs": [0, []], "fixed SRAM power": [0, []]}
    load = {}
    for name, (master, power) in rows.items():
        if master in partitions:
            if power != 0.0:
                fail(f"partition {name} has {power} mW of its own in the table")
            parts.setdefault(f"{master} partitions", [0, []])
            parts[f"{master} partitions"][0] += 1
            parts[f"{master} partitions"][1].append(partitions[master][0])
            continue
        if master not in fixed and "_ASAP7_" not in master:
            fail(f"{name} is a {master}, which has neither a fixed power in {options.config} nor a --partition")
        group = "SRAMs" if master in fixed else "standard cells"
        parts[group][0] += 1
        parts[group][1].append(power)
        if master in fixed:
            parts["fixed SRAM power"][0] += 1
            parts["fixed SRAM power"][1].append(fixed[master])
        load[name] = power + fixed.get(master, 0.0)

    sums = {part: math.fsum(values) for part, (_, values) in parts.items()}
    whole = math.fsum(sums.values())
    stated = report["figures"]["power_mw"]
    own = math.fsum(load.values())
    lines = [f"{report.get('top', options.run)} load from {options.run}, {len(cells):,} instances of {options.layout}"]
    for part, (count, _) in parts.items():
        lines.append(f"  {part:<24} {count:>8,} {sums[part]:>12.4f} mW")
    lines.append(f"  {'drawn in this layout':<24} {len(load):>8,} {own:>12.4f} mW")
    lines.append(f"  {'whole':<33} {whole:>12.4f} mW against {stated:.4f} mW reported "
                 f"(at most {TOLERANCE_MW:g} mW apart)")
    if options.scale != 1.0:
        lines.append(f"  drawn at {options.scale:g} times: {options.scale * own:.4f} mW")
    if abs(whole - stated) > TOLERANCE_MW:
        print("\n".join(lines))
        fail(f"the load sums to {whole:.4f} mW, not the {stated:.4f} mW that {options.run} reports")

    with open(options.out, "w") as out:
        for name, power in load.items():
            out.write(f"{name} {1e-3 * options.scale * power:.9e}\n")
    with open(options.summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
