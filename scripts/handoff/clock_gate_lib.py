#!/usr/bin/env python3
# ============================================================================
# clock_gate_lib.py : kit Liberty with the clock gates' arc mended
# ============================================================================

import argparse
import re
import sys

# The falling clock arc of every ICG cell holds the condition
# ENA + !ENA * SE. With scan_en held high that condition is always true, and
# the timer then drops the cell's default arc, so that a gate held open
# passes no rising clock edge. The copy leaves the condition out.
CONDITION = re.compile(r'(timing_type\s*:\s*combinational_fall;\s*\n)\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", help="Liberty file of the kit")
    parser.add_argument("out")
    arguments = parser.parse_args()

    text = open(arguments.kit).read()
    cells = len(re.findall(r"^\s*cell\s*\(\s*ICG", text, re.M))
    mended, count = CONDITION.subn(r"\1", text)
    if not cells or count != cells:
        print(f"{arguments.kit}: {count} conditions left out for {cells} ICG cells")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(mended)
    print(f"{arguments.out}: condition left out of the falling clock arc of {cells} ICG cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
