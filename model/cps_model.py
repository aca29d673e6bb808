#!/usr/bin/env python3
# ============================================================================
# cps_model.py : bit-exact reference model of the phase solver
# ============================================================================

import argparse
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

# ----------------------------------------------------------------------------
# Formats and constants
# ----------------------------------------------------------------------------

GRID = 128
LEVELS = 4
BEATS = 4096
SAMPLES_PER_BEAT = 4

V_MIN = -(1 << 19)
V_MAX = (1 << 19) - 1
RHO_MAX = 4095
SAMPLE_MAX = 4095
DIFF_LIMIT = (1 << 17) - 1
S_MAX = (1 << 20) - 1
S_NUMERATOR = 1 << 39
CLAMP_COUNT_MAX = 0xFFFF
R_COARSE_MIN = -2048
R_COARSE_MAX = 2047
COARSEST = LEVELS - 1
OMEGA_NUM = 27
OMEGA_SHIFT = 4

REPO = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = REPO / "tests" / "cases"


def grid_size(level):
    return GRID >> level


def c_level(level):
    return 128 << (2 * level)


def h_level(level):
    return 256 << (2 * level)


def operator_shift(level):
    # level 0 counts density in 1/2048, the coarse levels in 1/512
    return 9 if level == 0 else 11 + 4 * level


@dataclass
class Config:
    nvc: int = 16
    nu1: int = 1
    nu2: int = 1
    nu3: int = 5
    scale: int = 1024
    offset: int = 0

    def cycles(self):
        # REG0 reads 0 as 16
        return 16 if self.nvc == 0 else self.nvc

    def ring_words(self):
        return [self.nvc & 0x1F,
                (self.nu1 & 0xF) | (self.nu2 & 0xF) << 4 | (self.nu3 & 0xF) << 8,
                self.scale & 0xFFFF,
                self.offset & 0x3FF]


# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------

def as_grid(values):
    return np.asarray(values, dtype=np.int64)


def sat20(values):
    return np.clip(values, V_MIN, V_MAX)


def isqrt(values):
    """Floor square root of a non-negative int64 array below 2^53."""
    values = np.asarray(values, dtype=np.int64)
    if values.size and values.min() < 0:
        raise ValueError("negative radicand")
    root = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)

    # float64 can round the root up by one near perfect squares
    for _ in range(2):
        root = np.where(root * root > values, root - 1, root)
        root = np.where((root + 1) * (root + 1) <= values, root + 1, root)
    return root


def color_mask(size, color):
    index = np.arange(size)
    return ((index[:, None] + index[None, :]) & 1) == color


def neighbours(v):
    """The eight neighbours of every point, reflected about the half cell."""
    padded = np.pad(v, 1, mode="edge")
    return {
        "n": padded[:-2, 1:-1], "s": padded[2:, 1:-1],
        "w": padded[1:-1, :-2], "e": padded[1:-1, 2:],
        "ne": padded[:-2, 2:], "nw": padded[:-2, :-2],
        "se": padded[2:, 2:], "sw": padded[2:, :-2],
    }


# ----------------------------------------------------------------------------
# Colour normalization and right-hand sides
# ----------------------------------------------------------------------------

def color_scale(density):
    """s of a colour, or 0 when the colour is black and is not solved."""
    total = int(as_grid(density).sum())
    if total == 0:
        return 0
    return min(S_MAX, S_NUMERATOR // total)


def level0_terms(density, s):
    """Radicand term t and residual right-hand side of level 0."""
    product = as_grid(density) * s
    return product >> 11, (product + (1 << 13)) >> 14


def coarse_terms(level, rho):
    rho = as_grid(rho)
    return rho << (5 + 4 * level), rho


# ----------------------------------------------------------------------------
# Smoother, operator, residual
# ----------------------------------------------------------------------------

def update(v, t, level):
    """Pointwise update of every point from the old field (both colours)."""
    nb = neighbours(v)
    sum_ew = nb["e"] + nb["w"]
    sum_ns = nb["n"] + nb["s"]
    dx = np.clip(sum_ew - sum_ns, -DIFF_LIMIT, DIFF_LIMIT)
    dd = np.clip(nb["ne"] + nb["sw"] - nb["nw"] - nb["se"], -DIFF_LIMIT, DIFF_LIMIT)
    radicand = 4 * dx * dx + dd * dd + 64 * as_grid(t)
    root = isqrt(radicand)
    numerator = 2 * (sum_ew + sum_ns) + 8 * c_level(level) - root
    return sat20((numerator + 4) >> 3)


def over_relax(v, new):
    """The coarsest level's step, 27/16 of the way from v to the update."""
    return sat20(v + ((OMEGA_NUM * (as_grid(new) - v)) >> OMEGA_SHIFT))


def half_sweep(v, t, level, color):
    """One colour of one level, Jacobi within the colour."""
    v = as_grid(v)
    new = update(v, t, level)
    if level == COARSEST:
        new = over_relax(v, new)
    return np.where(color_mask(v.shape[0], color), new, v)


def sweep(v, t, level, count=1, trace=None, label=""):
    for index in range(count):
        for color in (0, 1):
            v = half_sweep(v, t, level, color)
            if trace:
                trace(f"{label}L{level} sweep {index} {'red' if color == 0 else 'black'}", level, v)
    return v


def operator(v, level):
    """Discrete Monge-Ampere operator N, 2048 (level 0) or 512 at v = 0."""
    v = as_grid(v)
    nb = neighbours(v)
    h = h_level(level)
    sxx = nb["e"] + nb["w"] - 2 * v
    syy = nb["n"] + nb["s"] - 2 * v
    draw = nb["ne"] + nb["sw"] - nb["nw"] - nb["se"]
    determinant = 16 * (h + sxx) * (h + syy) - draw * draw
    return determinant >> operator_shift(level)


def residual(v, rhs, level):
    return as_grid(rhs) - operator(v, level)


def residual_rms(v, rhs, level=0):
    r = residual(v, rhs, level).astype(np.float64)
    return float(np.sqrt(np.mean(r * r)))


# ----------------------------------------------------------------------------
# Transfers between levels
# ----------------------------------------------------------------------------

def cell_sum(values):
    values = as_grid(values)
    size = values.shape[0] // 2
    return values.reshape(size, 2, size, 2).sum(axis=(1, 3))


def cell_mean(values):
    return (cell_sum(values) + 2) >> 2


def restrict(v, r, level):
    """v_c and the 12-bit r_c of the cells of fine level `level`."""
    # the extra shift from level 0 converts 1/2048 to the coarse 1/512
    shift = 4 if level == 0 else 2
    r_coarse = (cell_sum(r) + (1 << (shift - 1))) >> shift
    return cell_mean(v), np.clip(r_coarse, R_COARSE_MIN, R_COARSE_MAX)


def residual_mean(r_coarse):
    """Rounded mean of the restricted residual of the coarsest level."""
    return (int(as_grid(r_coarse).sum()) + (as_grid(r_coarse).size >> 1)) // as_grid(r_coarse).size


def fas_rhs(v_coarse, r_coarse, level):
    """rho of coarse level `level` and the number of clamped points."""
    r_coarse = as_grid(r_coarse)
    if level == COARSEST:
        r_coarse = r_coarse - residual_mean(r_coarse)
    raw = r_coarse + operator(v_coarse, level)
    rho = np.clip(raw, 0, RHO_MAX)
    return rho, int(np.count_nonzero(rho != raw))


def correction(v_fine, v_coarse):
    return as_grid(v_coarse) - cell_mean(v_fine)


def prolong(v_fine, v_coarse):
    v_fine = as_grid(v_fine)
    padded = np.pad(correction(v_fine, v_coarse), 1, mode="edge")
    index = np.arange(v_fine.shape[0])
    own = (index >> 1) + 1
    other = own + np.where(index & 1, 1, -1)
    interpolated = (9 * padded[np.ix_(own, own)]
                    + 3 * padded[np.ix_(other, own)]
                    + 3 * padded[np.ix_(own, other)]
                    + padded[np.ix_(other, other)] + 8) >> 4
    return sat20(v_fine + interpolated)


# ----------------------------------------------------------------------------
# V-cycle and colour solve
# ----------------------------------------------------------------------------

def vcycle(v, t0, rhs0, config, trace=None):
    """One V-cycle from level 0; returns the new v and the clamp count."""
    fields = [as_grid(v)] + [None] * (LEVELS - 1)
    terms = [as_grid(t0)] + [None] * (LEVELS - 1)
    rhs = [as_grid(rhs0)] + [None] * (LEVELS - 1)
    clamps = 0

    # down leg
    for level in range(LEVELS - 1):
        fields[level] = sweep(fields[level], terms[level], level, config.nu1, trace, "pre ")
        r = residual(fields[level], rhs[level], level)
        v_coarse, r_coarse = restrict(fields[level], r, level)
        rho, count = fas_rhs(v_coarse, r_coarse, level + 1)
        clamps += count
        fields[level + 1] = v_coarse
        terms[level + 1], rhs[level + 1] = coarse_terms(level + 1, rho)
        if trace:
            trace(f"restrict L{level + 1} v", level + 1, v_coarse)
            trace(f"restrict L{level + 1} r", level + 1, r_coarse)
            trace(f"fas rho L{level + 1}", level + 1, rho)

    # coarsest level
    fields[-1] = sweep(fields[-1], terms[-1], LEVELS - 1, config.nu3, trace, "coarse ")

    # up leg
    for level in range(LEVELS - 2, -1, -1):
        fields[level] = prolong(fields[level], fields[level + 1])
        if trace:
            trace(f"prolong L{level}", level, fields[level])
        fields[level] = sweep(fields[level], terms[level], level, config.nu2, trace, "post ")

    return fields[0], clamps


def phase_of(v, scale, offset=0):
    return (((as_grid(v) * int(scale)) >> 12) + int(offset)) & 1023


def solve_color(density, nvc=16, nu1=1, nu2=1, nu3=5, scale=1024, trace=None, offset=0):
    """Solve one colour.

    Returns (phase, v, rms, clamps). rms[0] is the level-0 residual RMS before
    the first V-cycle and rms[k] the one after V-cycle k; a black colour runs
    no V-cycle and returns an empty list. clamps saturates at 16 bits.
    """
    density = as_grid(density)
    if density.shape != (GRID, GRID) or density.min() < 0 or density.max() > SAMPLE_MAX:
        raise ValueError("density must be 128x128 samples in 0..4095")
    config = Config(nvc, nu1, nu2, nu3, scale)
    v = np.zeros((GRID, GRID), dtype=np.int64)
    s = color_scale(density)
    if s == 0:
        return phase_of(v, scale, offset), v, [], 0

    t0, rhs0 = level0_terms(density, s)
    rms = [residual_rms(v, rhs0)]
    clamps = 0
    for _ in range(nvc):
        v, count = vcycle(v, t0, rhs0, config, trace)
        clamps = min(CLAMP_COUNT_MAX, clamps + count)
        rms.append(residual_rms(v, rhs0))
    return phase_of(v, scale, offset), v, rms, clamps


def solve_frame(densities, config=None):
    """Three colours in order; returns the per-colour results and the clamp count."""
    config = config or Config()
    if isinstance(config, dict):
        config = Config(**config)
    results = []
    clamps = 0
    for density in densities:
        result = solve_color(density, config.cycles(), config.nu1, config.nu2, config.nu3,
                             config.scale, offset=config.offset)
        clamps = min(CLAMP_COUNT_MAX, clamps + result[3])
        results.append(result)
    return results, clamps


def frame(densities, config=None):
    results, _ = solve_frame(densities, config)
    return [result[0] for result in results]


# ----------------------------------------------------------------------------
# Lowest-mode remainder
# ----------------------------------------------------------------------------

REFERENCE_NVC = 48
REFERENCE_NU3 = 15


def lowest_mode_left(v, reference):
    """Fraction of the reference's lowest column mode that v still lacks."""
    # the mode sums to zero along a row, so the constant part of v drops out
    mode = np.cos(np.pi * (np.arange(GRID) + 0.5) / GRID)[None, :]
    error = as_grid(reference) - as_grid(v)
    return float((error * mode).sum() / (as_grid(reference) * mode).sum())


def centred_error_rms(v, reference):
    error = (as_grid(reference) - as_grid(v)).astype(np.float64)
    return float(np.sqrt(np.mean((error - error.mean()) ** 2)))


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

def pack_density_beats(density):
    rows = as_grid(density).reshape(BEATS, SAMPLES_PER_BEAT)
    return [sum(int(rows[b, i]) << (12 * i) for i in range(SAMPLES_PER_BEAT)) for b in range(BEATS)]


def unpack_density_beats(beats):
    values = [[(beat >> (12 * i)) & 0xFFF for i in range(SAMPLES_PER_BEAT)] for beat in beats]
    return as_grid(values).reshape(GRID, GRID)


def pack_phase_beats(phase):
    rows = as_grid(phase).reshape(BEATS, SAMPLES_PER_BEAT)
    return [sum(int(rows[b, i]) << (10 * i) for i in range(SAMPLES_PER_BEAT)) for b in range(BEATS)]


def unpack_phase_beats(beats):
    values = [[(beat >> (10 * i)) & 0x3FF for i in range(SAMPLES_PER_BEAT)] for beat in beats]
    return as_grid(values).reshape(GRID, GRID)


# ----------------------------------------------------------------------------
# Tile frames
# ----------------------------------------------------------------------------

def to_local(field, tile_id):
    """Quadrant of a global field in the local frame of tile_id (NW 0 .. SE 3)."""
    field = as_grid(field)
    half = field.shape[0] // 2
    rows = -1 if tile_id & 2 else 1
    columns = -1 if tile_id & 1 else 1
    return field[::rows, ::columns][:half, :half].copy()


def from_local(locals_by_tile):
    half = as_grid(locals_by_tile[0]).shape[0]
    field = np.zeros((2 * half, 2 * half), dtype=np.int64)
    for tile_id, local in enumerate(locals_by_tile):
        rows = -1 if tile_id & 2 else 1
        columns = -1 if tile_id & 1 else 1
        view = field[::rows, ::columns]
        view[:half, :half] = local
    return field


def pack_restriction_beats(v_coarse, r_coarse, tile_id):
    """rs_data beats of one tile: two cells per beat, local raster order."""
    v_local = to_local(v_coarse, tile_id).reshape(-1, 2)
    r_local = to_local(r_coarse, tile_id).reshape(-1, 2)
    if r_local.min() < R_COARSE_MIN or r_local.max() > R_COARSE_MAX:
        raise ValueError("restricted residual must be 12-bit signed")
    beats = []
    for pair in range(v_local.shape[0]):
        beat = 0
        for n in range(2):
            cell = (int(v_local[pair, n]) & 0xFFFFF) << 12 | (int(r_local[pair, n]) & 0xFFF)
            beat |= cell << (32 * n)
        beats.append(beat)
    return beats


def pack_prolongation_beats(v_coarse, tile_id):
    """pr_data beats of one tile: two cells' v_c per beat, local raster order."""
    v_local = to_local(v_coarse, tile_id).reshape(-1, 2)
    return [(int(v_local[p, 0]) & 0xFFFFF) | (int(v_local[p, 1]) & 0xFFFFF) << 32
            for p in range(v_local.shape[0])]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def read_case(name_or_path):
    path = pathlib.Path(name_or_path)
    if not path.suffix:
        path = CASES_DIR / f"{name_or_path}.txt"
    rows = [line.split() for line in path.read_text().splitlines()
            if line.strip() and not line.lstrip().startswith("#")]
    density = as_grid([[int(x) for x in row] for row in rows])
    if density.shape != (GRID, GRID):
        raise ValueError(f"{path}: expected 128 rows of 128 samples")
    return density


def write_hex(path, words, digits, header):
    lines = [f"// {line}" for line in header]
    lines += [f"{word:0{digits}x}" for word in words]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_field(path, field, header=""):
    field = as_grid(field)
    lines = [f"# {header}"] if header else []
    lines += [" ".join(str(x) for x in row) for row in field]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Phase solver reference model")
    parser.add_argument("--case", action="append", required=True,
                        help="density case name or file; give one, or three for colours 0..2")
    parser.add_argument("--nvc", type=int, default=16)
    parser.add_argument("--nu1", type=int, default=1)
    parser.add_argument("--nu2", type=int, default=1)
    parser.add_argument("--nu3", type=int, default=5)
    parser.add_argument("--scale", type=int, default=1024)
    parser.add_argument("--offset", type=int, default=0, help="PHASE_OFFSET, 0 to 1023")
    parser.add_argument("--dump", type=pathlib.Path, help="write stream vectors to this folder")
    parser.add_argument("--trace", type=pathlib.Path,
                        help="write v after every step of V-cycle 1 of colour 0 to this folder")
    parser.add_argument("--mode", action="store_true",
                        help=f"compare colour 0 with {REFERENCE_NVC} V-cycles at NU3 = {REFERENCE_NU3}")
    args = parser.parse_args(argv)

    names = args.case * 3 if len(args.case) == 1 else args.case
    if len(names) != 3:
        parser.error("give --case once or three times")
    densities = [read_case(name) for name in names]
    config = Config(args.nvc, args.nu1, args.nu2, args.nu3, args.scale, args.offset)
    settings = (f"NVC {config.cycles()}, NU {config.nu1}/{config.nu2}/{config.nu3}, "
                f"scale {config.scale}, offset {config.offset}")

    # per-step fields
    if args.trace:
        args.trace.mkdir(parents=True, exist_ok=True)
        steps = []

        def record(label, level, field):
            steps.append(label)
            name = f"{len(steps):03d}_" + label.replace(" ", "_") + ".txt"
            write_field(args.trace / name, field, f"{label}, level {level}")

        solve_color(densities[0], 1, config.nu1, config.nu2, config.nu3, config.scale,
                    trace=record)

    results, clamps = solve_frame(densities, config)
    for color, (name, (_, v, rms, count)) in enumerate(zip(names, results)):
        figures = " ".join(f"{value:.2f}" for value in rms)
        print(f"colour {color} {name}: s {color_scale(densities[color])} clamps {count} "
              f"v {int(v.min())}..{int(v.max())} rms {figures}")
    print(f"clamp count {clamps}")

    # lowest-mode remainder
    if args.mode:
        reference = solve_color(densities[0], REFERENCE_NVC, config.nu1, config.nu2, REFERENCE_NU3,
                                config.scale)[1]
        v = results[0][1]
        print(f"colour 0 {names[0]}: lowest mode left {lowest_mode_left(v, reference):.3f}, "
              f"error rms {centred_error_rms(v, reference):.0f}, reference rms "
              f"{centred_error_rms(np.zeros_like(v), reference):.0f}")

    # stream vectors
    if args.dump:
        args.dump.mkdir(parents=True, exist_ok=True)
        for color, (name, result) in enumerate(zip(names, results)):
            source = f"generated by cps_model.py: case {name}, colour {color}, {settings}"
            write_hex(args.dump / f"den_c{color}.hex", pack_density_beats(densities[color]), 12,
                      [source])
            write_hex(args.dump / f"ph_c{color}.hex", pack_phase_beats(result[0]), 10, [source])
    return 0


if __name__ == "__main__":
    sys.exit(main())
