#!/usr/bin/env python3
# ============================================================================
# rebudget.py : tile port budget from measured flat port times
# ============================================================================

import argparse
import math
import os
import re
import sys

STEP_PS = 10.0
MARGIN_PS = 50.0


# ----------------------------------------------------------------------------
# Port tables of the flat run
# ----------------------------------------------------------------------------
def read_ports(path):
    rows = []
    for line in open(path):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 10:
            continue
        tile, port, group, direction, budget, slack, arrival, required = words[:8]
        if "-" in (budget, arrival, required):
            continue
        rows.append({
            "tile": tile,
            "bus": re.sub(r"\[\d+\]$", "", port),
            "direction": direction,
            "budget": float(budget),
            "arrival": float(arrival),
            "required": float(required),
        })
    return rows


def read_sdc_figures(path):
    text = open(path).read()
    period = float(re.search(r"create_clock .*-period (\d+)", text).group(1))
    setup = float(re.search(r"set_clock_uncertainty -setup (\d+)", text).group(1))
    hold = float(re.search(r"set_clock_uncertainty -hold\s+(\d+)", text).group(1))
    return period, setup, hold


# ----------------------------------------------------------------------------
# Budget inside the measured window
# ----------------------------------------------------------------------------
def budget_within(low, high, budget):
    # The budget moves from the bound that it broke by up to MARGIN_PS, and
    # no further than the middle of the window, on the 10 ps grid. A window
    # narrower than one step is split exactly in the middle.
    if high - low < STEP_PS:
        return (low + high) / 2.0
    shift = min(MARGIN_PS, (high - low) / 2.0)
    target = low + shift if budget < low else high - shift
    target = STEP_PS * round(target / STEP_PS)
    return min(max(target, STEP_PS * math.ceil(low / STEP_PS)), STEP_PS * math.floor(high / STEP_PS))


def rebudget(rows, side, period, setup, hold):
    buses = {}
    for row in rows:
        buses.setdefault((row["bus"], row["direction"]), []).append(row)
    results = []
    for (bus, direction), members in sorted(buses.items()):
        budget = members[0]["budget"]
        latest = max(row["arrival"] for row in members)
        earliest = min(row["arrival"] for row in members)
        if side == "max":
            window = (latest, min(row["required"] for row in members))
        else:
            window = (max(row["required"] for row in members), earliest)
        # An output's budget is what is left of the period (setup) or of the
        # hold uncertainty after the tile's own part.
        if direction == "output":
            total = period - setup if side == "max" else hold
            window = (total - window[1], total - window[0])
        low, high = window
        if low <= budget <= high:
            new_budget = budget
        elif low > high:
            new_budget = None
        else:
            new_budget = budget_within(low, high, budget)
        results.append((bus, direction, len(members), budget, low, high, new_budget))
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="flat timing reports of the first budget")
    parser.add_argument("--mode", action="append", nargs=2, metavar=("MODE", "TILE_SDC"), required=True)
    arguments = parser.parse_args()

    infeasible = 0
    for mode, sdc in arguments.mode:
        period, setup, hold = read_sdc_figures(sdc)
        for corner, side in (("slow", "max"), ("fast", "min")):
            path = os.path.join(arguments.flat, f"ports_{mode}_{corner}.txt")
            results = rebudget(read_ports(path), side, period, setup, hold)
            print(f"\n{mode} {corner} ({'setup' if side == 'max' else 'hold'}): outside delay in ps that both levels meet")
            print(f"{'bus':<22} {'dir':<6} {'bits':>5} {'budget':>7} {'window of budgets':>17}  {'new':>7}")
            for bus, direction, bits, budget, low, high, new_budget in results:
                if new_budget == budget:
                    change = "kept"
                elif new_budget is None:
                    change = "none fits"
                    infeasible += 1
                else:
                    change = f"{new_budget:7.1f}"
                print(f"{bus:<22} {direction:<6} {bits:5d} {budget:7.0f} {low:8.1f} {high:8.1f}  {change}")
    if infeasible:
        print(f"\n{infeasible} buses have no split that both levels meet")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
