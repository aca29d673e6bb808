#!/usr/bin/env python3
# ============================================================================
# tile_feed_ir_report.py : drop from the bumps to each tile, and verdict
# ============================================================================

import argparse
import csv
import math
import sys

LOAD_TOLERANCE_MW = 0.001


def read_rows(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")


def read_powers(path):
    watts = []
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 2:
                    sys.exit(f"unparsed line in {path}: {line.rstrip()}")
                watts.append(float(fields[1]))
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    except ValueError:
        sys.exit(f"unparsed line in {path}: {line.rstrip()}")
    return watts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--total-pct", type=float, required=True)
    parser.add_argument("--top-pct", type=float, required=True)
    options = parser.parse_args()

    tile = read_rows(f"{options.dir}/tile.csv")
    flat_rows = read_rows(f"{options.dir}/flat.csv")
    if any(not row.get("at") for row in flat_rows):
        sys.exit(f"no instance of the worst drop in {options.dir}/flat.csv")
    flat = {(row["case"], row["group"], row["net"]): float(row["drop_v"]) for row in flat_rows}
    where = {(row["case"], row["group"], row["net"]): row["at"] for row in flat_rows}
    if not tile:
        sys.exit("no placement in tile.csv")
    missing = {group for _, group, _ in flat if group != "top"} - {row["placement"] for row in tile}
    if missing:
        sys.exit(f"no figures from the bumps for {' '.join(sorted(missing))}")

    def pct(volts):
        return 100.0 * volts / options.volts

    # Load of each group in the whole-chip solve, against the load files
    drawn = {}
    for name in ("tile_power.txt", "top_power.txt"):
        watts = read_powers(f"{options.dir}/{name}")
        drawn[name] = (len(watts), 1e3 * math.fsum(watts))
    load_rows = read_rows(f"{options.dir}/flat_load.csv")
    groups = {row["group"] for row in load_rows}
    if groups != {row["placement"] for row in tile} | {"top"}:
        sys.exit(f"the whole-chip solve drew {' '.join(sorted(groups))}, not every placement and the top")
    load_lines = ["", "Load in the whole-chip solve:"]
    for row in load_rows:
        cells, power = int(row["cells"]), 1e3 * float(row["power_w"])
        expected = drawn["top_power.txt" if row["group"] == "top" else "tile_power.txt"]
        if cells != expected[0] or abs(power - expected[1]) > LOAD_TOLERANCE_MW:
            sys.exit(f"{row['group']} drew {power:.4f} mW on {cells} cells in the whole-chip solve, "
                     f"not {expected[1]:.4f} mW on {expected[0]}")
        load_lines.append(f"{row['group']:<10} {cells:>8,} cells {power:10.4f} mW")
    whole = math.fsum(1e3 * float(row["power_w"]) for row in load_rows)
    load_lines.append(f"{'whole chip':<10} {sum(int(row['cells']) for row in load_rows):>8,} cells {whole:10.4f} mW")

    lines = []
    for name in ("tile.txt", "tile_load.txt", "top_load.txt"):
        lines += open(f"{options.dir}/{name}").read().splitlines()
    lines += load_lines
    lines += [
        "",
        f"Drop in % of {options.volts} V. Straps = the top's M7, M8 and M9 straps laid over the tile, each",
        "matched to the routed top. Top grid = from bumps - at pins, total = from bumps + top load, and the",
        "top's grid carries top grid + top load. Whole chip = every tile and the top drawing at once, and the",
        "verdict takes the larger of it and the sum. An SRAM reads at the worst point of its supply pins.",
        "",
        f"{'placement':<10} {'orient':<6} {'rail':<4} {'bumps':>5} {'straps':>6} {'at pins':>8} {'from bumps':>10}"
        f" {'top grid':>8} {'top load':>8} {'total':>8} {'whole chip':>10}",
    ]

    # The verdict takes the larger of the sum and the solve of the whole chip
    worst_total, worst_share, worst_at = 0.0, 0.0, ""
    for row in tile:
        placement, net = row["placement"], row["net"]
        for case in ("idle", "all"):
            if (case, placement, net) not in flat:
                sys.exit(f"no whole-chip figure for {placement} {net} ({case})")
        pins, bumps = float(row["pins_v"]), float(row["bumps_v"])
        load, chip = flat[("idle", placement, net)], flat[("all", placement, net)]
        total = max(bumps + load, chip)
        share = max(bumps - pins + load, chip - pins)
        if pct(total) > worst_total:
            worst_at = f"{placement} {net}"
        worst_total = max(worst_total, pct(total))
        worst_share = max(worst_share, pct(share))
        lines.append(f"{placement:<10} {row['orient']:<6} {net:<4} {int(row['bumps']):>5} {int(row['straps']):>6}"
                     f" {pct(pins):7.3f}% {pct(bumps):9.3f}% {pct(bumps - pins):7.3f}% {pct(load):7.3f}%"
                     f" {pct(bumps + load):7.3f}% {pct(chip):9.3f}%")

    lines.append("")
    for case, label in (("idle", "tiles idle"), ("all", "all drawing")):
        figures = [f"{net} {pct(flat[(case, 'top', net)]):.3f}% at {where[(case, 'top', net)]}"
                   for net in ("VDD", "VSS") if (case, "top", net) in flat]
        if len(figures) != 2:
            sys.exit(f"no whole-chip figure for the top's own cells ({case})")
        lines.append(f"top's own cells, {label}: {', '.join(figures)}")

    # The top's SRAMs are listed against the top's budget, outside the verdict
    sram_rows = read_rows(f"{options.dir}/flat_srams.csv")
    srams = {}
    for row in sram_rows:
        srams.setdefault(row["instance"], {})[(row["case"], row["net"])] = pct(float(row["drop_v"]))
    columns = [(case, net) for case in ("idle", "all") for net in ("VDD", "VSS")]
    if not srams or any(set(figures) != set(columns) for figures in srams.values()):
        sys.exit(f"no drop of every SRAM of the top in both cases and on both rails in {options.dir}/flat_srams.csv")
    lines += ["", f"Top's SRAMs at the worst point of their pins, against {options.top_pct:g}% at the top:",
              f"{'instance':<34}" + "".join(f" {case + ' ' + net:>9}" for case, net in columns)]
    for name in sorted(srams, key=lambda name: -max(srams[name].values())):
        figures = srams[name]
        over = " over" if max(figures.values()) > options.top_pct else ""
        lines.append(f"{name:<34}" + "".join(f" {figures[column]:8.3f}%" for column in columns) + over)

    verdict = "PASS" if worst_total <= options.total_pct and worst_share <= options.top_pct else "FAIL"
    lines.append(f"TILE-FEED-IR {verdict}: {worst_total:.3f}% in all (at most {options.total_pct:g}%), "
                 f"{worst_share:.3f}% in the top's grid (at most {options.top_pct:g}%), worst at {worst_at}")
    open(f"{options.dir}/tile_feed_ir.txt", "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
