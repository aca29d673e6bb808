# ============================================================================
# test_access.py : checks of the SRAM access counts
# ============================================================================

import pathlib
import sys
from collections import Counter

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cps_access as access  # noqa: E402
import cps_model as model  # noqa: E402

sys.path.insert(0, str(model.REPO / "scripts"))
import sram_bounds  # noqa: E402


def total(counts, kind=None, prefix=""):
    return sum(count for (sram, what), count in counts.items()
               if sram.startswith(prefix) and kind in (None, what))


def by_sram(counts):
    sums = Counter()
    for (sram, _), count in counts.items():
        sums[sram] += count
    return sums


# ----------------------------------------------------------------------------
# Tile commands
# ----------------------------------------------------------------------------

def test_tile_load_and_read_out_touch_every_word_once():
    for counts, kind in ((access.tile_load(), "write"), (access.tile_read_out(), "read")):
        assert total(counts) == total(counts, kind) == 2 * 64 * 16
        assert set(by_sram(counts).values()) == {256}


@pytest.mark.parametrize("colour", [0, 1])
def test_tile_smooth_reads_five_banks_a_word(colour):
    counts = access.tile_smooth(colour)

    # row 0 has no north row, row 63 no south or lower diagonal row
    assert total(counts, "read") == 5 * 64 * 16 - 3 * 16
    assert total(counts, "write") == 64 * 16
    assert all(sram.startswith(f"g_colour[{colour}]") for (sram, kind) in counts if kind == "write")


def test_tile_restrict_reads_every_bank_for_each_beat():
    counts = access.tile_restrict()
    assert total(counts, "write") == 0
    assert total(counts, "read") == 8 * 512 - 2 * 2 * 16
    assert by_sram(counts)[access.bank(0, 1)] == 512


def test_tile_prolong_reads_twice_and_writes_once():
    counts = access.tile_prolong()
    assert set(by_sram(Counter({key: n for key, n in counts.items() if key[1] == "read"})).values()) == {512}
    assert total(counts, "write") == 2 * 64 * 16


# ----------------------------------------------------------------------------
# Coarse commands
# ----------------------------------------------------------------------------

def test_level1_smooth_has_five_accesses_per_eight_points():
    counts = access.coarse_smooth(1, 0)
    reflected = 2 * 4
    assert by_sram(counts)[access.LEVEL1[0]] == 5 * (64 * 32 // 8) + reflected
    assert by_sram(counts)[access.LEVEL1[1]] == 64 * 4 + reflected


@pytest.mark.parametrize("level, points", [(2, 4), (3, 2)])
def test_smooth_has_four_accesses_per_word(level, points):
    counts = access.coarse_smooth(level, 1)
    size = model.grid_size(level)
    words = size * size // 2 // points
    assert total(counts) == 4 * words + 2 * 8


def test_gather_writes_quarters():
    counts = access.coarse_gather()
    passes = access.coarse_smooth(1, 0) + access.coarse_smooth(1, 1)
    assert total(counts - passes, "write") == 2 * 256 * 4
    assert total(counts - passes, "read") == 2 * 256 * 3


@pytest.mark.parametrize("level, units", [(1, 128), (2, 64)])
def test_prolong_correction_units(level, units):
    counts = access.coarse_prolong(level)
    coarse = access.macro(level + 1, 0)
    stream = (model.grid_size(level + 1) + 2) * 4 * 2
    assert by_sram(counts)[coarse] == 4 * units + 4 * stream


def test_scatter_reads_each_level1_word_four_times():
    counts = access.coarse_scatter()
    assert by_sram(counts) == Counter({access.LEVEL1[0]: 1024, access.LEVEL1[1]: 1024})


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

def test_steps_follow_the_configuration():
    density = model.read_case("seam")
    steps = access.solve_steps(density, model.Config(nvc=1, nu1=0, nu2=2, nu3=1))
    fine_sweeps = [step for step in steps if step[:2] == ("smooth", 0)]
    assert fine_sweeps == [("smooth", 0, 0), ("smooth", 0, 1)] * 2
    assert [step for step in steps if step[1] == 3] == [("restrict", 3, None), ("smooth", 3, 0), ("smooth", 3, 1)]

    one, two = (access.solve_steps(density, model.Config(nvc=nvc)) for nvc in (1, 2))
    assert two == one * 2


def test_black_plane_only_loads_and_reads_out():
    zero = model.read_case("zero")
    counts = access.frame_accesses([zero] * 3, model.Config(nvc=1))
    assert total(counts, prefix="u_coarse") == 0
    assert by_sram(counts)["u_tile_se.g_colour[1].g_bank[2].u_ram"] == 3 * 2 * 256


def test_workload_frame_matches_the_measured_ce_cycles():
    _, config, densities = sram_bounds.workload()
    counts = by_sram(access.frame_accesses(densities, config))
    assert len(counts) == 36
    for tile in access.TILES:
        for colour in (0, 1):
            banks = [counts[f"{tile}.{access.bank(colour, m)}"] for m in range(4)]
            assert banks == [14352, 14592, 14592, 14448]
    coarse = [counts[name] for name in (*access.LEVEL1, access.LEVEL2, access.LEVEL3)]
    assert coarse == [26280, 26280, 18960, 12672]


def test_bound_table_is_up_to_date():
    text, count = sram_bounds.render()
    assert count == 36
    assert sram_bounds.OUTPUT.read_text() == text
