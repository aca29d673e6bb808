#!/usr/bin/env python3
# ============================================================================
# budget_view.py : tile timing view moved to its port budget
# ============================================================================

import argparse
import re
import sys

# Tables changed at each side, by the timing type of their arc. An output's
# delay from the clock becomes its required time, at every load, so that the
# top's side of the port starts at the budget's split point. An input's
# setup (slow corner) or hold (fast corner) grows by its slack, so that the
# top's side must arrive by, or hold until, the split point.
MOVES = {
    "max": {"rising_edge": "required", "setup_rising": "slack"},
    "min": {"rising_edge": "required", "hold_rising": "slack"},
}
TABLES = {
    "rising_edge": {"cell_rise": "rise", "cell_fall": "fall"},
    "setup_rising": {"rise_constraint": "rise", "fall_constraint": "fall"},
    "hold_rising": {"rise_constraint": "rise", "fall_constraint": "fall"},
}


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e6 else None


def read_ports(path):
    ports = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"{path}: unreadable line: {line.rstrip()}")
        port, _, slack_rise, slack_fall, required_rise, required_fall = fields
        figures = {"slack": {}, "required": {}}
        for edge, slack, required in (("rise", slack_rise, required_rise), ("fall", slack_fall, required_fall)):
            if number(slack) is not None:
                figures["slack"][edge] = max(number(slack), 0.0)
            if number(required) is not None:
                figures["required"][edge] = number(required)
        ports[port] = figures
    return ports


def set_numbers(text, value):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", f"{value:.4f}", text)


def shift_numbers(text, offset):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                  lambda match: f"{float(match.group(0)) + offset:.4f}", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--side", choices=("max", "min"), required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    ports = read_ports(options.slack)
    moves = MOVES[options.side]
    lines = open(options.lib).read().split("\n")

    pin = None
    timing_type = None
    table_edge = None
    kind = None
    in_values = False
    moved = 0
    out = []
    for line in lines:
        found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if found:
            pin = found.group(1)
            timing_type = None
        found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            timing_type = found.group(1)
        found = re.match(r"\s*(\w+)\s*\(\s*\w*\s*\)\s*\{", line)
        if found and pin in ports and timing_type in moves:
            kind = moves[timing_type]
            table_edge = TABLES[timing_type].get(found.group(1))
            if table_edge not in ports[pin][kind]:
                table_edge = None
        if table_edge and "values" in line:
            in_values = True
        if in_values:
            value = ports[pin][kind][table_edge]
            head, quote, rest = line.partition('"')
            if kind == "required":
                rest = set_numbers(rest, value)
            else:
                rest = shift_numbers(rest, value)
            line = head + quote + rest
            if ");" in line:
                in_values = False
                table_edge = None
                moved += 1
        out.append(line)

    header = f"/* Moved to the port budget by scripts/budget_view.py from {options.lib} */"
    open(options.out, "w").write(header + "\n" + "\n".join(out))
    print(f"{options.out}: {moved} tables moved, {len(ports)} ports read")
    if moved == 0:
        sys.exit("no table was moved")


if __name__ == "__main__":
    main()
