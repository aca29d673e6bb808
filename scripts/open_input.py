#!/usr/bin/env python3
# ============================================================================
# open_input.py : netlist copy with one output port's driver left open
# ============================================================================
"""Writes a copy of a netlist in which the cell that drives an output port
reads an undriven net on its first input, for checks that must then fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = open(options.netlist).read()
    port = re.escape(options.port)
    statement = re.compile(r"(^\s*\w+\s+(?:\\\S+|\w+)\s*\()((?:(?!\);).)*?\.Y\(" + port + r"\)(?:(?!\);).)*?)(\);)",
                           re.M | re.S)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{len(matches)} cells drive {options.port}")
    body = matches[0].group(2)
    opened, count = re.subn(r"\.A\(([^()]*)\)", ".A(open_for_check)", body, count=1)
    if count != 1:
        sys.exit(f"the driver of {options.port} has no input A")
    start, end = matches[0].span(2)
    open(options.out, "w").write(text[:start] + opened + text[end:])
    print(f"driver of {options.port}: input A left open")


if __name__ == "__main__":
    main()
