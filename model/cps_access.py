#!/usr/bin/env python3
# ============================================================================
# cps_access.py : SRAM accesses of every command and of a frame
# ============================================================================

import argparse
import re
import sys
from collections import Counter

import cps_model as model

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

TILES = ("u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se")
TILE_ROWS = 64
TILE_WORDS = 16
CELL_ROWS = TILE_ROWS // 2
COARSE_WORDS = 4

LEVEL1 = ("u_coarse.u_level1_red", "u_coarse.u_level1_black")
LEVEL2 = "u_coarse.u_level2"
LEVEL3 = "u_coarse.u_level3"


def bank(colour, row):
    return f"g_colour[{colour}].g_bank[{row % 4}].u_ram"


def macro(level, colour):
    if level == 1:
        return LEVEL1[colour]
    return LEVEL2 if level == 2 else LEVEL3


def rows_of(level):
    return model.grid_size(level)


def tile_srams():
    return [bank(colour, m) for colour in (0, 1) for m in range(4)]


def srams():
    return [f"{tile}.{name}" for tile in TILES for name in tile_srams()] + sorted(LEVEL1) + [LEVEL2, LEVEL3]


# Counts are kept as Counter[(sram, "read" or "write")].
def read(counts, sram, times=1):
    counts[(sram, "read")] += times


def write(counts, sram, times=1):
    counts[(sram, "write")] += times


# ----------------------------------------------------------------------------
# Tile commands, in the tile's own bank names
# ----------------------------------------------------------------------------

def tile_load():
    counts = Counter()
    for row in range(TILE_ROWS):
        for _ in range(TILE_WORDS):
            for colour in (0, 1):
                write(counts, bank(colour, row))
    return counts


def tile_read_out():
    counts = Counter()
    for row in range(TILE_ROWS):
        for _ in range(TILE_WORDS):
            for colour in (0, 1):
                read(counts, bank(colour, row))
    return counts


def tile_smooth(colour):
    # Row r - 1 of the colour being updated comes from the row buffer, and
    # rows -1 and 64 are never read.
    other = 1 - colour
    counts = Counter()
    for row in range(TILE_ROWS):
        for _ in range(TILE_WORDS):
            read(counts, bank(colour, row))
            read(counts, bank(other, row))
            if row > 0:
                read(counts, bank(other, row - 1))
            if row < TILE_ROWS - 1:
                read(counts, bank(colour, row + 1))
                read(counts, bank(other, row + 1))
            write(counts, bank(colour, row))
    return counts


def tile_restrict():
    # Every word of rows 2R' - 1 to 2R' + 2 is read once for cell row R'.
    counts = Counter()
    for cell_row in range(CELL_ROWS):
        for row in range(2 * cell_row - 1, 2 * cell_row + 3):
            if 0 <= row < TILE_ROWS:
                for _ in range(TILE_WORDS):
                    for colour in (0, 1):
                        read(counts, bank(colour, row))
    return counts


def tile_prolong():
    counts = Counter()

    # Mean steps
    for cell_row in range(CELL_ROWS):
        for _ in range(TILE_WORDS):
            for row in (2 * cell_row, 2 * cell_row + 1):
                for colour in (0, 1):
                    read(counts, bank(colour, row))

    # Fine rows
    for row in range(TILE_ROWS):
        for _ in range(TILE_WORDS):
            for colour in (0, 1):
                read(counts, bank(colour, row))
                write(counts, bank(colour, row))
    return counts


# ----------------------------------------------------------------------------
# Coarse commands
# ----------------------------------------------------------------------------

def stream(counts, level):
    # Row 0, rows 0 to N - 1 and row N - 1, one word of each colour a position
    for _ in range(rows_of(level) + 2):
        for _ in range(COARSE_WORDS):
            for colour in (0, 1):
                read(counts, macro(level, colour))


def group_pass(counts, level, colour):
    # Level-1 groups are half words, so each word is read and written twice.
    stream(counts, level)
    per_word = 2 if level == 1 else 1
    for _ in range(rows_of(level)):
        for _ in range(COARSE_WORDS):
            read(counts, macro(level, colour), per_word)
            write(counts, macro(level, colour), per_word)


def operator_passes(counts, level):
    for colour in (0, 1):
        group_pass(counts, level, colour)


def coarse_smooth(level, colour):
    counts = Counter()
    group_pass(counts, level, colour)
    return counts


def coarse_gather():
    # A word is written in four quarters, and each but the first is merged
    # with a read of the word.
    counts = Counter()
    for _ in range(rows_of(1)):
        for _ in range(COARSE_WORDS):
            for colour in (0, 1):
                write(counts, macro(1, colour), 4)
                read(counts, macro(1, colour), 3)
    operator_passes(counts, 1)
    return counts


def coarse_restrict(level):
    counts = Counter()
    stream(counts, level)

    # Span fetch, both rows of a cell and both colours
    for _ in range(rows_of(level) // 2):
        for _ in range(COARSE_WORDS):
            for _ in range(2):
                for colour in (0, 1):
                    read(counts, macro(level, colour))

    # Words of the next level
    for _ in range(rows_of(level + 1)):
        for _ in range(COARSE_WORDS):
            for colour in (0, 1):
                write(counts, macro(level + 1, colour))
    operator_passes(counts, level + 1)
    return counts


def coarse_prolong(level):
    coarse = level + 1
    counts = Counter()

    # Correction units: two fine rows of both colours, then the coarse pair
    for _ in range(rows_of(coarse)):
        for _ in range(COARSE_WORDS):
            for _ in range(2):
                for colour in (0, 1):
                    read(counts, macro(level, colour))
            for colour in (0, 1):
                read(counts, macro(coarse, colour))
                write(counts, macro(coarse, colour))

    # Interpolation, one pass for each row parity and colour
    for _ in range(2):
        for colour in (0, 1):
            stream(counts, coarse)
            for _ in range(rows_of(level) // 2):
                for _ in range(COARSE_WORDS):
                    read(counts, macro(level, colour))
                    write(counts, macro(level, colour))
    return counts


def coarse_scatter():
    # One read of each colour for every two pr_ beats, four a level-1 word
    counts = Counter()
    for _ in range(rows_of(1)):
        for _ in range(COARSE_WORDS):
            for colour in (0, 1):
                read(counts, macro(1, colour), 4)
    return counts


# ----------------------------------------------------------------------------
# Steps of the model
# ----------------------------------------------------------------------------

SWEEP = re.compile(r"L(\d) sweep \d+ (red|black)$")
RESTRICTION = re.compile(r"^fas rho L(\d)$")
PROLONGATION = re.compile(r"^prolong L(\d)$")


def solve_steps(density, config):
    """The model's steps for one colour plane, as (kind, level, colour)."""
    steps = []

    def record(label, level, field):
        sweep = SWEEP.search(label)
        restriction = RESTRICTION.match(label)
        prolongation = PROLONGATION.match(label)
        if sweep:
            steps.append(("smooth", int(sweep.group(1)), 0 if sweep.group(2) == "red" else 1))
        elif restriction:
            steps.append(("restrict", int(restriction.group(1)), None))
        elif prolongation:
            steps.append(("prolong", int(prolongation.group(1)), None))

    model.solve_color(density, config.cycles(), config.nu1, config.nu2, config.nu3, config.scale,
                      trace=record, offset=config.offset)
    return steps


def step_accesses(kind, level, colour):
    """Tile and coarse accesses of one step, the tile's in its own names."""
    if kind == "smooth":
        if level == 0:
            return tile_smooth(colour), Counter()
        return Counter(), coarse_smooth(level, colour)

    # Into level 1 the tiles restrict while the coarse levels gather, and
    # back into level 0 the tiles prolong while the coarse levels scatter.
    if kind == "restrict":
        if level == 1:
            return tile_restrict(), coarse_gather()
        return Counter(), coarse_restrict(level - 1)
    if level == 0:
        return tile_prolong(), coarse_scatter()
    return Counter(), coarse_prolong(level)


def frame_accesses(densities, config):
    """Accesses of every SRAM for one frame, as Counter[(sram, kind)]."""
    tile = Counter()
    coarse = Counter()
    for density in densities:
        tile += tile_load()
        for kind, level, colour in solve_steps(density, config):
            tile_counts, coarse_counts = step_accesses(kind, level, colour)
            tile += tile_counts
            coarse += coarse_counts
        tile += tile_read_out()

    counts = Counter(coarse)
    for name in TILES:
        for (sram, kind), count in tile.items():
            counts[(f"{name}.{sram}", kind)] += count
    return counts


def table(counts):
    """Rows of (sram, reads, writes, accesses) in the order of srams()."""
    rows = []
    for sram in srams():
        reads, writes = counts[(sram, "read")], counts[(sram, "write")]
        rows.append((sram, reads, writes, reads + writes))
    return rows


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="SRAM accesses of one frame")
    parser.add_argument("--case", action="append", required=True,
                        help="density case name or file; give one, or three for colours 0..2")
    parser.add_argument("--nvc", type=int, default=16)
    parser.add_argument("--nu1", type=int, default=1)
    parser.add_argument("--nu2", type=int, default=1)
    parser.add_argument("--nu3", type=int, default=5)
    args = parser.parse_args(argv)

    names = args.case * 3 if len(args.case) == 1 else args.case
    if len(names) != 3:
        parser.error("give --case once or three times")
    config = model.Config(args.nvc, args.nu1, args.nu2, args.nu3)
    counts = frame_accesses([model.read_case(name) for name in names], config)
    width = max(len(sram) for sram in srams()) + 2
    print(f"{'SRAM':<{width}}{'Reads':>9}{'Writes':>9}{'Accesses':>10}")
    for sram, reads, writes, accesses in table(counts):
        print(f"{sram:<{width}}{reads:>9,}{writes:>9,}{accesses:>10,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
