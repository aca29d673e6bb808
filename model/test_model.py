# ============================================================================
# test_model.py : checks of the reference model
# ============================================================================

import math
import sys
import pathlib

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cps_model as model  # noqa: E402

SOLVED_CASES = ("flat", "dark", "ramp", "spot", "hot", "seam", "asymmetric", "random")


@pytest.fixture(scope="module")
def cases():
    return {name: model.read_case(name) for name in SOLVED_CASES + ("zero",)}


@pytest.fixture(scope="module")
def solved(cases):
    return {name: model.solve_color(cases[name]) for name in SOLVED_CASES}


# ----------------------------------------------------------------------------
# Scalar reference, one point at a time
# ----------------------------------------------------------------------------

def at(v, row, column):
    size = len(v)
    return int(v[min(max(row, 0), size - 1)][min(max(column, 0), size - 1)])


def clamp(value, low, high):
    return max(low, min(high, value))


def scalar_update(v, t, level, row, column):
    n, s = at(v, row - 1, column), at(v, row + 1, column)
    w, e = at(v, row, column - 1), at(v, row, column + 1)
    ne, nw = at(v, row - 1, column + 1), at(v, row - 1, column - 1)
    se, sw = at(v, row + 1, column + 1), at(v, row + 1, column - 1)
    sum_ew, sum_ns = e + w, n + s
    dx = clamp(sum_ew - sum_ns, -(2 ** 17 - 1), 2 ** 17 - 1)
    dd = clamp(ne + sw - nw - se, -(2 ** 17 - 1), 2 ** 17 - 1)
    root = math.isqrt(4 * dx * dx + dd * dd + 64 * int(t[row][column]))
    numerator = 2 * (sum_ew + sum_ns) + 8 * (128 << (2 * level)) - root
    return clamp((numerator + 4) >> 3, -2 ** 19, 2 ** 19 - 1)


def scalar_half_sweep(v, t, level, color):
    size = len(v)
    out = [list(map(int, row)) for row in v]
    for row in range(size):
        for column in range(size):
            if (row + column) % 2 == color:
                new = scalar_update(v, t, level, row, column)
                if level == 3:
                    old = int(v[row][column])
                    new = clamp(old + ((27 * (new - old)) >> 4), -2 ** 19, 2 ** 19 - 1)
                out[row][column] = new
    return np.array(out, dtype=np.int64)


def scalar_operator(v, level):
    size = len(v)
    h = 256 << (2 * level)
    shift = 9 if level == 0 else 11 + 4 * level
    out = np.zeros((size, size), dtype=np.int64)
    for row in range(size):
        for column in range(size):
            p = at(v, row, column)
            sxx = at(v, row, column + 1) + at(v, row, column - 1) - 2 * p
            syy = at(v, row - 1, column) + at(v, row + 1, column) - 2 * p
            draw = (at(v, row - 1, column + 1) + at(v, row + 1, column - 1)
                    - at(v, row - 1, column - 1) - at(v, row + 1, column + 1))
            out[row, column] = (16 * (h + sxx) * (h + syy) - draw * draw) >> shift
    return out


def scalar_prolong(v_fine, v_coarse):
    size = len(v_coarse)
    mean = [[(sum(int(v_fine[2 * i + a][2 * j + b]) for a in (0, 1) for b in (0, 1)) + 2) >> 2
             for j in range(size)] for i in range(size)]
    error = [[int(v_coarse[i][j]) - mean[i][j] for j in range(size)] for i in range(size)]
    out = np.array(v_fine, dtype=np.int64)
    for row in range(2 * size):
        for column in range(2 * size):
            i, j = row >> 1, column >> 1
            di = 1 if row & 1 else -1
            dj = 1 if column & 1 else -1
            value = (9 * at(error, i, j) + 3 * at(error, i + di, j) + 3 * at(error, i, j + dj)
                     + at(error, i + di, j + dj) + 8) >> 4
            out[row, column] = clamp(out[row, column] + value, -2 ** 19, 2 ** 19 - 1)
    return out


def scalar_restrict(v, r, level):
    size = len(v) // 2
    shift = 4 if level == 0 else 2
    v_coarse = np.zeros((size, size), dtype=np.int64)
    r_coarse = np.zeros((size, size), dtype=np.int64)
    for i in range(size):
        for j in range(size):
            cell = [(2 * i + a, 2 * j + b) for a in (0, 1) for b in (0, 1)]
            v_coarse[i, j] = (sum(int(v[x][y]) for x, y in cell) + 2) >> 2
            r_sum = sum(int(r[x][y]) for x, y in cell)
            r_coarse[i, j] = clamp((r_sum + (1 << (shift - 1))) >> shift, -2048, 2047)
    return v_coarse, r_coarse


def random_field(size, spread, seed):
    return np.random.default_rng(seed).integers(-spread, spread + 1, (size, size))


# ----------------------------------------------------------------------------
# Arithmetic against the scalar reference
# ----------------------------------------------------------------------------

def test_isqrt_is_exact():
    rng = np.random.default_rng(7)
    values = list(rng.integers(0, 1 << 39, 20000))
    for k in (1, 2, 1023, 1024, 4095, (1 << 19) - 1, 1 << 19, 741455):
        values += [k * k - 1, k * k, k * k + 1]
    values += [0, (1 << 39) - 1]
    got = model.isqrt(np.array(values, dtype=np.int64))
    assert [int(x) for x in got] == [math.isqrt(int(x)) for x in values]


@pytest.mark.parametrize("level", [0, 1, 2, 3])
@pytest.mark.parametrize("spread", [300, 40000, 1 << 19])
def test_half_sweep_matches_scalar(level, spread):
    size = model.grid_size(level) if level else 32
    v = np.clip(random_field(size, spread, level * 11 + spread % 97), model.V_MIN, model.V_MAX)
    rho = np.random.default_rng(spread).integers(0, 4096, (size, size))
    t = model.coarse_terms(max(level, 1), rho)[0] if level else (rho * 16000) >> 11
    for color in (0, 1):
        assert (model.half_sweep(v, t, level, color) == scalar_half_sweep(v, t, level, color)).all()


@pytest.mark.parametrize("level", [0, 1, 2, 3])
def test_operator_matches_scalar(level):
    v = random_field(16, 5000 << level, 3 + level)
    assert (model.operator(v, level) == scalar_operator(v, level)).all()


def test_operator_is_one_at_zero():
    for level in range(model.LEVELS):
        size = model.grid_size(level)
        one = 2048 if level == 0 else 512
        assert (model.operator(np.zeros((size, size), dtype=np.int64), level) == one).all()


def test_coarse_terms_are_one_at_unit_density():
    for level in range(1, model.LEVELS):
        t, rho = model.coarse_terms(level, np.array([[512]]))
        assert int(t[0, 0]) == 1 << (14 + 4 * level) and int(rho[0, 0]) == 512
        zero = np.zeros((2, 2), dtype=np.int64)
        assert not model.half_sweep(zero, np.full((2, 2), t[0, 0]), level, 0).any()


def test_prolong_matches_scalar():
    fine = random_field(32, 20000, 5)
    coarse = model.cell_mean(fine) + random_field(16, 3000, 6)
    assert (model.prolong(fine, coarse) == scalar_prolong(fine, coarse)).all()


@pytest.mark.parametrize("level", [0, 1, 2])
def test_restriction_matches_scalar(level):
    v = random_field(16, 300000, 20 + level)
    r = random_field(16, 20000 if level == 0 else 5000, 30 + level)
    v_coarse, r_coarse = model.restrict(v, r, level)
    v_check, r_check = scalar_restrict(v, r, level)
    assert (v_coarse == v_check).all() and (r_coarse == r_check).all()
    assert r_coarse.min() == -2048 and r_coarse.max() == 2047


def test_restriction_rounding():
    v = np.array([[1, 2], [3, -7]])

    # level 0 sums four 1/2048 codes into one 1/512 code
    for r, expected in (([[-1, -1], [-1, 0]], 0), ([[-3, -3], [-3, 0]], -1), ([[2, 2], [2, 1]], 0),
                        ([[2, 2], [2, 2]], 1), ([[8200, 8200], [8200, 8200]], 2047)):
        v_coarse, r_coarse = model.restrict(v, np.array(r), 0)
        assert int(v_coarse[0, 0]) == 0 and int(r_coarse[0, 0]) == expected, r

    for r, expected in (([[-1, -1], [-1, 0]], -1), ([[1, 1], [0, 0]], 1), ([[-2049] * 2] * 2, -2048)):
        assert int(model.restrict(v, np.array(r), 1)[1][0, 0]) == expected, r


def test_fas_clamps_both_ends():
    r_coarse = np.array([[-600] * 4, [-512] * 4, [100] * 4, [2047] * 4])
    rho, count = model.fas_rhs(np.zeros((4, 4), dtype=np.int64), r_coarse, 2)
    assert [int(x) for x in rho[:, 0]] == [0, 0, 612, 2559]
    assert count == 4

    v_coarse = random_field(16, 40000, 9)
    r_coarse = random_field(16, 2048, 10).clip(-2048, 2047)
    raw = r_coarse + scalar_operator(v_coarse, 2)
    rho, count = model.fas_rhs(v_coarse, r_coarse, 2)
    assert (rho == raw.clip(0, 4095)).all()
    assert count == np.count_nonzero(raw < 0) + np.count_nonzero(raw > 4095)
    assert (raw < 0).any() and (raw > 4095).any()


def test_fas_removes_mean_at_level3():
    # the mean of 4,140 / 16 = 258.75 rounds to 259
    r_coarse = np.array([[-600] * 4, [-512] * 4, [100] * 4, [2047] * 4])
    rho, count = model.fas_rhs(np.zeros((4, 4), dtype=np.int64), r_coarse, 3)
    assert [int(x) for x in rho[:, 0]] == [0, 0, 353, 2300]
    assert count == 8

    v_coarse = random_field(16, 40000, 9)
    r_coarse = random_field(16, 2048, 10).clip(-2048, 2047)
    total = int(r_coarse.sum())
    raw = r_coarse - ((total + 128) >> 8) + scalar_operator(v_coarse, 3)
    rho, count = model.fas_rhs(v_coarse, r_coarse, 3)
    assert (rho == raw.clip(0, 4095)).all()
    assert count == np.count_nonzero(raw < 0) + np.count_nonzero(raw > 4095)

    # a negative sum rounds towards minus infinity: -129 / 256 reads -1
    assert model.residual_mean(np.array([[-129] + [0] * 255]).reshape(16, 16)) == -1
    assert model.residual_mean(np.array([[-128] + [0] * 255]).reshape(16, 16)) == 0


def test_color_scale():
    assert model.color_scale(np.zeros((128, 128), dtype=np.int64)) == 0
    assert model.color_scale(np.full((128, 128), 2048)) == 1 << 14
    assert model.color_scale(np.full((128, 128), 3000)) == (1 << 39) // (3000 * 16384)

    # s saturates from a mean of 32 down, but only below 32 does it lose normalization
    assert model.color_scale(np.full((128, 128), 33)) == (1 << 25) // 33
    assert model.color_scale(np.full((128, 128), 32)) == (1 << 20) - 1
    assert model.color_scale(np.full((128, 128), 31)) == (1 << 20) - 1


def test_phase_wraps():
    v = np.array([[0, -1, 4095, 4096, -4097, model.V_MAX, model.V_MIN]])
    assert [int(x) for x in model.phase_of(v, 1024)[0]] == [0, 1023, 1023, 0, 1023, 1023, 0]
    assert [int(x) for x in model.phase_of(v, 0xFFFF)[0]] == [
        ((int(x) * 0xFFFF) >> 12) % 1024 for x in v[0]]


def test_phase_offset():
    v = np.array([[0, -1, 4095, 4096, -4097, model.V_MAX, model.V_MIN]])
    for offset in (1, 512, 1023):
        assert [int(x) for x in model.phase_of(v, 1024, offset)[0]] == [
            (int(p) + offset) % 1024 for p in model.phase_of(v, 1024)[0]]
    assert (model.phase_of(v, 1024, 0) == model.phase_of(v, 1024)).all()
    assert model.Config(offset=1023).ring_words()[3] == 1023
    assert model.Config(offset=0x7FF).ring_words()[3] == 1023


def test_unsolved_plane_takes_offset():
    black = np.zeros((128, 128), dtype=np.int64)
    phase = model.solve_color(black, 1, offset=700)[0]
    assert (phase == 700).all()


# ----------------------------------------------------------------------------
# Streams and tile frames
# ----------------------------------------------------------------------------

def test_density_beats(cases):
    density = cases["asymmetric"]
    beats = model.pack_density_beats(density)
    assert len(beats) == 4096 and max(beats) < 1 << 48
    assert beats[33] == sum(int(density[1, 4 + i]) << (12 * i) for i in range(4))
    assert (model.unpack_density_beats(beats) == density).all()


def test_phase_beats(solved):
    phase = solved["seam"][0]
    beats = model.pack_phase_beats(phase)
    assert len(beats) == 4096 and max(beats) < 1 << 40
    assert beats[4095] == sum(int(phase[127, 124 + i]) << (10 * i) for i in range(4))
    assert (model.unpack_phase_beats(beats) == phase).all()


def test_tile_frames():
    field = np.arange(128 * 128).reshape(128, 128)
    assert (model.from_local([model.to_local(field, tile) for tile in range(4)]) == field).all()
    for tile in range(4):
        local = model.to_local(field, tile)
        row, column = divmod(int(local[0, 0]), 128)
        assert (row, column) == (127 if tile & 2 else 0, 127 if tile & 1 else 0)

        # local colour (r + c + p) mod 2 with p = tile_id[0] ^ tile_id[1]
        phase = (tile & 1) ^ (tile >> 1)
        colors = model.to_local(model.color_mask(128, 1).astype(int), tile)
        assert (colors == model.color_mask(64, 1 - phase)).all()


def test_restriction_beats(cases):
    density = cases["hot"]
    s = model.color_scale(density)
    t0, rhs0 = model.level0_terms(density, s)
    v = model.sweep(np.zeros((128, 128), dtype=np.int64), t0, 0)
    v_coarse, r_coarse = model.restrict(v, model.residual(v, rhs0, 0), 0)
    assert r_coarse.max() == 2047

    fields = []
    for tile in range(4):
        beats = model.pack_restriction_beats(v_coarse, r_coarse, tile)
        assert len(beats) == 512 and max(beats) < 1 << 64
        cells = [(beat >> (32 * n)) & 0xFFFFFFFF for beat in beats for n in (0, 1)]
        v_local = [(cell >> 12) - ((cell >> 12) & 0x80000) * 2 for cell in cells]
        r_local = [(cell & 0xFFF) - (cell & 0x800) * 2 for cell in cells]
        fields.append((np.array(v_local).reshape(32, 32), np.array(r_local).reshape(32, 32)))
    assert (model.from_local([f[0] for f in fields]) == v_coarse).all()
    assert (model.from_local([f[1] for f in fields]) == r_coarse).all()

    with pytest.raises(ValueError):
        model.pack_restriction_beats(v_coarse, np.full((64, 64), 2048), 0)


def test_command_line(tmp_path):
    assert model.main(["--case", "seam", "--nvc", "1", "--dump", str(tmp_path)]) == 0
    lines = (tmp_path / "den_c0.hex").read_text().splitlines()
    assert lines[0].startswith("// generated by cps_model.py") and len(lines) == 4097
    assert len(lines[1]) == 12 and len((tmp_path / "ph_c2.hex").read_text().splitlines()[1]) == 10


def test_command_line_mode(capsys):
    assert model.main(["--case", "seam", "--nvc", "2", "--mode"]) == 0
    assert "colour 0 seam: lowest mode left" in capsys.readouterr().out


# ----------------------------------------------------------------------------
# Solver behaviour
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("level", [32, 33, 64, 1000, 2047, 2048, 4095])
def test_flat_gives_zero(level):
    phase, v, rms, clamps = model.solve_color(np.full((128, 128), level), nvc=4)
    assert not v.any() and not phase.any()
    assert rms == [0.0] * 5 and clamps == 0


def test_flat_any_level_gives_zero(solved):
    # A zero field stays zero when every level-0 point is at rest, because the
    # residual, r_c and the coarse corrections are then zero as well.
    levels = np.arange(32, 4096)
    scales = np.array([model.color_scale(np.full((128, 128), level)) for level in levels])
    t0, rhs0 = model.level0_terms(levels, scales)
    assert (rhs0 == 2048).all()
    assert t0.min() == (1 << 14) - 2 and t0.max() == 1 << 14

    # one point per level, all neighbours zero
    t = np.full(64 * 64, 1 << 14, dtype=np.int64)
    t[:levels.size] = t0
    t = t.reshape(64, 64)
    zero = np.zeros((64, 64), dtype=np.int64)
    for color in (0, 1):
        assert not model.half_sweep(zero, t, 0, color).any()

    phase, v, rms, clamps = solved["flat"]
    assert not v.any() and not phase.any() and max(rms) == 0.0


def test_dark_colour_is_not_normalized():
    density = np.full((128, 128), 31)
    assert model.level0_terms(density[:1, :1], model.color_scale(density))[1][0, 0] == 1984
    _, v, rms, _ = model.solve_color(density)
    assert 4000 < v.min() and v.max() < 5500 and rms[16] > rms[0]

    _, v, _, clamps = model.solve_color(np.full((128, 128), 16))
    assert 140000 < v.max() < model.V_MAX and clamps == 2608


def test_zero_colour(cases):
    phase, v, rms, clamps = model.solve_color(cases["zero"])
    assert not v.any() and not phase.any()
    assert rms == [] and clamps == 0

    phases = model.frame([cases["seam"], cases["zero"], cases["dark"]], model.Config(nvc=1))
    assert not phases[1].any() and phases[0].any() and phases[2].any()


# Lower bounds on rms[0] / rms[16] with the default settings, set just under
# the measured factors: spot 150.39, ramp 50.34, dark 41.61, asymmetric 31.02,
# seam 14.95, random 7.35 and hot 2.30.
RESIDUAL_FACTORS = {
    "spot": 148.0, "ramp": 49.5, "dark": 41.0, "asymmetric": 30.5, "seam": 14.7, "random": 7.2,
    "hot": 2.25,
}


@pytest.mark.parametrize("name", sorted(RESIDUAL_FACTORS))
def test_residual_falls(name, solved, record_property):
    rms = solved[name][2]
    factor = rms[0] / rms[16]
    record_property("residual_factor", round(factor, 2))
    print(f"{name}: rms {rms[0]:.1f} -> {rms[16]:.1f}, factor {factor:.2f}")
    assert factor >= RESIDUAL_FACTORS[name]
    assert rms[16] < rms[1]


def test_only_hot_clamps_coarse_rhs(solved):
    assert solved["hot"][3] == 192
    assert all(solved[name][3] == 0 for name in SOLVED_CASES if name != "hot")


def test_random_drifts_by_a_constant(cases):
    # no discrete solution exists for white noise, so v climbs as a whole
    density = cases["random"]
    t0, rhs0 = model.level0_terms(density, model.color_scale(density))
    v = np.zeros((128, 128), dtype=np.int64)
    config = model.Config()
    steps = []
    for _ in range(12):
        new, _ = model.vcycle(v, t0, rhs0, config)
        steps.append(new - v)
        v = new
    last = steps[-1]
    assert 400 < last.mean() < 480
    assert np.abs(last - last.mean()).max() < 0.5 * last.mean()
    assert residual_mean(v, rhs0) < -100


def test_checkerboard_climbs():
    rows, columns = np.indices((128, 128))
    _, v, rms, _ = model.solve_color(np.where((rows + columns) & 1, 4095, 0))
    assert 17000 < v.min() and v.max() < 20000
    assert 495 < rms[16] < 505


def residual_mean(v, rhs0):
    return float(model.residual(v, rhs0, 0).mean())


@pytest.mark.parametrize("name", ["asymmetric", "seam"])
def test_mirror_both_is_exact(name, cases):
    density = cases[name]
    phase, v, rms, _ = model.solve_color(density, nvc=4)
    phase2, v2, rms2, _ = model.solve_color(density[::-1, ::-1], nvc=4)
    assert (v2[::-1, ::-1] == v).all() and (phase2[::-1, ::-1] == phase).all()
    assert rms == rms2


# A single mirror swaps red and black, so the sweep order changes and the
# result differs by the part that is not yet converged. Measured 1,148 and 283.
MIRROR_LIMITS = {"asymmetric": 1150, "seam": 290}


@pytest.mark.parametrize("name", sorted(MIRROR_LIMITS))
@pytest.mark.parametrize("axis", ["R", "C"])
def test_mirror_single_is_close(name, axis, cases, record_property):
    density = cases[name]

    def flip(a):
        return a[::-1, :] if axis == "R" else a[:, ::-1]

    _, v, _, _ = model.solve_color(density, nvc=4)
    _, v2, _, _ = model.solve_color(flip(density), nvc=4)
    difference = int(np.abs(flip(v2) - v).max())
    record_property("mirror_difference", difference)
    assert 0 < difference <= MIRROR_LIMITS[name]


# After 16 V-cycles the order of the colours still sets the constant part of
# v. Measured: centred difference 105 (asymmetric) and 104 (seam), means 34
# and 236.
@pytest.mark.parametrize("name", sorted(MIRROR_LIMITS))
def test_mirror_single_after_16(name, cases, record_property):
    density = cases[name]
    v = model.solve_color(density)[1]
    v2 = model.solve_color(density[:, ::-1])[1]
    difference = v2[:, ::-1] - v
    centred = float(np.abs(difference - difference.mean()).max())
    record_property("mirror_centred", round(centred, 1))
    record_property("mirror_mean", round(float(difference.mean()), 1))
    assert centred < 110


def test_stars_is_not_normalized():
    # the stars case has a mean below 32, so the residual does not fall
    _, v, rms, clamps = model.solve_color(model.read_case("stars"))
    assert 115000 < v.min() and v.max() < 148000
    assert rms[16] > rms[0] and clamps == model.CLAMP_COUNT_MAX


def test_ramp_lowest_mode(cases, record_property):
    """At most 1% of the lowest mode is left after 16 V-cycles, measured 0.6%.

    The reference is 48 V-cycles with NU3 = 15. It agrees with 40 V-cycles to
    141 codes once the mean is removed, against a field RMS of 122,771 codes.
    """
    density = cases["ramp"]
    reference = model.solve_color(density, model.REFERENCE_NVC, nu3=model.REFERENCE_NU3)[1]
    check = model.solve_color(density, model.REFERENCE_NVC - 8, nu3=model.REFERENCE_NU3)[1]
    difference = check - reference
    assert np.abs(difference - difference.mean()).max() < 150

    # the floor in N leaves a small positive mean, so v keeps rising
    _, rhs0 = model.level0_terms(density, model.color_scale(density))
    assert 0.3 < residual_mean(reference, rhs0) < 0.6

    v = model.solve_color(density)[1]
    left = model.lowest_mode_left(v, reference)
    record_property("lowest_mode_left", round(left, 3))
    print(f"ramp: lowest mode left after 16 V-cycles {left:.3f}")
    assert abs(left) <= 0.01
