# ----------------------------------------------------------------------------
# test_model.py    Hand-computed checks of the reference model
# ----------------------------------------------------------------------------

import random
from fractions import Fraction
from pathlib import Path

import pytest

from gen_cases import CASES, build_case, scan_rectangles

from haiphong_model import (
    FLAG_EMPTY, FLAG_NO_INLIER, FLAG_SINGULAR, Descriptor, Plane, Region, Tile, Window,
    grow_region, moment_sums, pack_sums, refine_region, round_divide, round_shift,
    run_tile, saturate_signed, saturate_unsigned, solve_plane, unpack_sums,
)


def region_tile(height_of, x0, y0, x1, y1, confidence=15, background=4000):
    tile = Tile.blank(background, 15)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            tile.heights[y][x] = height_of(x, y)
            tile.confidences[y][x] = confidence
    return tile


def pass_one(tile, seed, window, band=(0, 3000)):
    region = Region(0, seed, Window(*window), band)
    pixels = grow_region(tile, region)
    weights = [tile.confidences[y][x] for x, y in pixels]
    return pixels, solve_plane(moment_sums(tile, pixels, seed, weights), 1)


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def test_round_ties_away_from_zero():
    assert round_divide(5, 2) == 3
    assert round_divide(-5, 2) == -3
    assert round_divide(7, 2) == 4
    assert round_divide(-7, 2) == -4
    assert round_divide(4, 3) == 1
    assert round_divide(-5, 3) == -2
    assert round_shift(-3, 1) == -2
    assert round_shift(3, 1) == 2
    assert round_shift(5, 2) == 1


def test_saturation_bounds():
    assert saturate_unsigned(-1, 16) == 0
    assert saturate_unsigned(70000, 16) == 65535
    assert saturate_signed(1 << 23, 24) == (1 << 23) - 1
    assert saturate_signed(-(1 << 23) - 5, 24) == -(1 << 23)


# ----------------------------------------------------------------------------
# Planes
# ----------------------------------------------------------------------------

def test_flat_plane():
    tile = region_tile(lambda x, y: 100, 10, 10, 12, 12)
    pixels, plane = pass_one(tile, (11, 11), (10, 10, 12, 12))
    assert len(pixels) == 9
    assert plane == Plane(100 << 4, 0, 0, 0)


def test_tilted_plane_exact():
    # z = 100 + 2 dx - 3 dy about the seed (20, 20)
    tile = region_tile(lambda x, y: 100 + 2 * (x - 20) - 3 * (y - 20), 18, 18, 22, 22, confidence=1)
    _, plane = pass_one(tile, (20, 20), (18, 18, 22, 22))
    assert plane == Plane(100 << 4, 2 << 12, -3 << 12, 0)


def test_negative_height_saturates_to_zero():
    # line fit 0, 0, 300 over x: slope 150, value -50 at the seed column
    tile = region_tile(lambda x, y: 300 if x == 2 else 0, 0, 0, 2, 2, confidence=1)
    _, plane = pass_one(tile, (0, 0), (0, 0, 2, 2))
    assert plane == Plane(0, 150 << 12, 0, 0)


def test_slope_saturates():
    tile = region_tile(lambda x, y: 4095 * (x - 30), 30, 30, 31, 31, confidence=1)
    _, plane = pass_one(tile, (30, 30), (30, 30, 31, 31), band=(0, 4095))
    assert plane.b == (1 << 23) - 1
    assert plane.c == 0
    # a = Round((8190 * 2^16 - (2^23 - 1) * 2 * 2^4) / (4 * 2^12))
    assert plane.a == round_divide(8190 * 65536 - ((1 << 23) - 1) * 2 * 16, 4 * 4096)
    assert plane.a == 16376


# ----------------------------------------------------------------------------
# Zero weight and singular rules
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("seed", range(6))
def test_solve_tracks_exact_least_squares(seed):
    # block mantissas keep b and c within 2 LSB of the exact fit, a within 2 LSB
    generator = random.Random(seed)
    size = generator.choice((5, 17, 40, 64))
    x0 = generator.randint(0, 64 - size)
    y0 = generator.randint(0, 64 - size)
    slope_x = generator.uniform(-30, 30)
    slope_y = generator.uniform(-30, 30)
    centre = 2048
    tile = Tile.blank(0, 0)
    for y in range(y0, y0 + size):
        for x in range(x0, x0 + size):
            height = centre + slope_x * (x - x0 - size / 2) + slope_y * (y - y0 - size / 2)
            tile.heights[y][x] = min(4095, max(0, round(height + generator.gauss(0, 40))))
            tile.confidences[y][x] = generator.randint(1, 15)
    seed_point = (generator.randint(x0, x0 + size - 1), generator.randint(y0, y0 + size - 1))
    pixels, plane = pass_one(tile, seed_point, (x0, y0, x0 + size - 1, y0 + size - 1), band=(0, 4095))
    assert len(pixels) == size * size

    weights = [tile.confidences[y][x] for x, y in pixels]
    sums = moment_sums(tile, pixels, seed_point, weights)
    S, Sx, Sy, Sz = sums["S"], sums["Sx"], sums["Sy"], sums["Sz"]
    Cxx = S * sums["Sxx"] - Sx * Sx
    Cyy = S * sums["Syy"] - Sy * Sy
    Cxy = S * sums["Sxy"] - Sx * Sy
    Cxz = S * sums["Sxz"] - Sx * Sz
    Cyz = S * sums["Syz"] - Sy * Sz
    determinant = Cxx * Cyy - Cxy * Cxy
    exact_b = Fraction(Cxz * Cyy - Cyz * Cxy, determinant) * 4096
    exact_c = Fraction(Cyz * Cxx - Cxz * Cxy, determinant) * 4096
    exact_a = (Fraction(Sz) - exact_b / 4096 * Sx - exact_c / 4096 * Sy) / S * 16
    assert plane.flags == 0
    assert abs(plane.b - exact_b) <= 2
    assert abs(plane.c - exact_c) <= 2
    assert abs(plane.a - exact_a) <= 2


def test_zero_weight_rules():
    tile = region_tile(lambda x, y: 100, 10, 10, 12, 12, confidence=0)
    pixels, plane = pass_one(tile, (11, 11), (10, 10, 12, 12))
    assert len(pixels) == 9
    assert plane == Plane(0, 0, 0, FLAG_EMPTY)
    zero = dict.fromkeys(("S", "Sx", "Sy", "Sz", "Sxx", "Syy", "Sxy", "Sxz", "Syz"), 0)
    previous = Plane(1600, 5, -6, FLAG_SINGULAR)
    assert solve_plane(zero, 2, previous) == Plane(1600, 5, -6, FLAG_SINGULAR | FLAG_NO_INLIER)


def test_single_pixel_is_singular():
    tile = region_tile(lambda x, y: 777, 0, 63, 0, 63)
    _, plane = pass_one(tile, (0, 63), (0, 63, 0, 63))
    assert plane == Plane(777 << 4, 0, 0, FLAG_SINGULAR)


def test_line_is_singular_with_rounded_mean():
    # 32 pixels of weight 1, height sum 321: 16 * 321 / 32 = 160.5 rounds to 161
    tile = region_tile(lambda x, y: 11 if x == 5 else 10, 0, 0, 31, 0, confidence=1)
    pixels, plane = pass_one(tile, (0, 0), (0, 0, 31, 0))
    assert len(pixels) == 32
    assert plane == Plane(161, 0, 0, FLAG_SINGULAR)


def test_all_residuals_beyond_t2_keep_plane():
    # checkerboard 1380 / 1580: the pass-1 plane sits 100 steps from every pixel
    tile = region_tile(lambda x, y: 1380 if (x + y) % 2 else 1580, 8, 8, 15, 15)
    region = Region(0, (8, 8), Window(8, 8, 15, 15), (1200, 2000))
    result = refine_region(tile, region, 8, 32)
    first = result.pass_planes[0]
    assert first == Plane(1480 << 4, 0, 0, 0)
    assert result.pass_sums[1]["S"] == 0
    assert result.plane == Plane(first.a, first.b, first.c, FLAG_NO_INLIER)


# ----------------------------------------------------------------------------
# Grow, packing and verdict
# ----------------------------------------------------------------------------

def test_seed_outside_band_or_window_is_empty():
    tile = region_tile(lambda x, y: 100, 10, 10, 12, 12)
    assert grow_region(tile, Region(0, (11, 11), Window(10, 10, 12, 12), (200, 300))) == []
    assert grow_region(tile, Region(0, (9, 11), Window(10, 10, 12, 12), (0, 4095))) == []


def test_grow_stops_at_window_and_band():
    tile = region_tile(lambda x, y: 100 if x != 12 else 900, 10, 10, 14, 12)
    pixels = grow_region(tile, Region(0, (10, 10), Window(10, 10, 13, 12), (50, 150)))
    assert sorted(pixels) == sorted((x, y) for x in (10, 11) for y in (10, 11, 12))


def test_pack_round_trip():
    sums = {"S": 65535, "Sx": -(1 << 22), "Sy": (1 << 22) - 1, "Sz": (1 << 28) - 1, "Sxx": 5,
            "Syy": 6, "Sxy": -(1 << 28), "Sxz": -(1 << 34), "Syz": (1 << 34) - 1}
    packed = pack_sums(sums)
    assert packed < 1 << 245
    assert packed & 0xFFFF == 65535
    assert unpack_sums(packed) == sums


def test_missing_component_verdict():
    tile = Tile.blank(1000, 15)
    descriptor = Descriptor(
        component_id=0x5A, body_seed=(20, 20), nominal=400,
        body_window=Window(16, 16, 23, 23), pad_a_window=Window(10, 16, 15, 23),
        pad_b_window=Window(24, 16, 29, 23), pad_a_seed=(12, 20), pad_b_seed=(26, 20),
        body_band=(1300, 4095), pad_band=(950, 1100), lift_limit=40, e2e_limit=6, tilt_limit=192)
    result = run_tile(tile, descriptor.pack(), 1)
    # missing, body flagged (EMPTY), pads flat at 1000, lift field 0
    assert result.verdicts == [0x5A | (1 << 11) | (1 << 12)]
    assert result.pixels == 2 * 48


def test_descriptor_round_trip():
    descriptor = Descriptor(7, (63, 0), 4095, Window(0, 1, 2, 3), Window(4, 5, 6, 7),
                            Window(8, 9, 10, 11), (12, 13), (14, 15), (16, 4095), (0, 17),
                            4095, 4095, 255)
    assert Descriptor.unpack(descriptor.pack()) == descriptor


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


@pytest.mark.parametrize("name", sorted(CASES))
def test_committed_case_matches_model(name):
    folder = CASES_FOLDER / name
    config = read_hex(folder / "config.hex")
    beats = read_hex(folder / "tiles.hex")
    pages = read_hex(folder / "desc.hex")
    expect = read_hex(folder / "expect.hex")
    pixels = read_hex(folder / "pixels.hex")
    rects = read_hex(folder / "rect.hex")
    tile_count = config[0]
    assert len(config) == 3 + tile_count
    assert (len(beats), len(pages), len(expect), len(pixels)) == (
        1024 * tile_count, 128 * tile_count, 16 * tile_count, tile_count)
    assert len(rects) == 64 * tile_count
    for t in range(tile_count):
        count = config[3 + t]
        tile = Tile.from_beats(beats[1024 * t:1024 * (t + 1)])
        result = run_tile(tile, pages[128 * t:128 * (t + 1)], count, config[1], config[2])
        assert expect[16 * t:16 * (t + 1)] == result.verdicts + [0] * (16 - count)
        assert pixels[t] == result.pixels
        assert rects[64 * t:64 * (t + 1)] == scan_rectangles(result)


def test_generator_is_deterministic():
    assert build_case("edges") == build_case("edges")


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__, "-q"]))
