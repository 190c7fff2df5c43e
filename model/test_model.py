import pathlib
import random
import sys

import numpy as np
import pytest

MODEL_FOLDER = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_FOLDER))

import galley_me_model as model
import make_cases


def code_of(left, right, above, below):
    return int(model.gradient_code(right - left, below - above))


# gradient coding

@pytest.mark.parametrize("pixels, orientation", [
    ((100, 110, 100, 100), 0),
    ((100, 110, 100, 110), 32),
    ((100, 100, 100, 110), 64),
    ((110, 100, 100, 110), 96),
    ((110, 100, 100, 100), 128),
    ((110, 100, 110, 100), 160),
    ((100, 100, 110, 100), 192),
    ((100, 110, 110, 100), 224),
])
def test_orientation_at_octant_boundaries(pixels, orientation):
    code = code_of(*pixels)
    assert code & 0xFF == orientation
    assert code >> 8 == (68 if orientation % 64 == 0 else 78)


def test_orientation_beside_the_diagonal():
    assert code_of(0, 10, 0, 9) & 0xFF == 28
    assert code_of(0, 9, 0, 10) & 0xFF == 36
    assert code_of(10, 0, 9, 0) & 0xFF == 128 + 28
    assert code_of(0, 10, 9, 0) & 0xFF == 256 - 28


def test_flat_and_full_scale_pixels():
    assert code_of(77, 77, 77, 77) == 0
    assert code_of(0, 255, 255, 0) == (151 << 8) | 224


@pytest.mark.parametrize("magnitude, expected", [
    (0, 0), (1, 16), (2, 32), (4, 48), (8, 64), (16, 80), (32, 96), (64, 112),
    (128, 128), (256, 144), (3, 40), (255, 143), (382, 151),
])
def test_log_magnitude(magnitude, expected):
    assert int(model.log_magnitude(magnitude)) == expected


# strips and window

def test_window_matches_replicated_picture():
    width, height = 3, 2
    luma, _ = model.Case(width, height, seed=5).pictures(0)

    def pixel(x, y):
        return int(luma[min(max(y, 0), 8 * height - 1), min(max(x, 0), 8 * width - 1)])

    for row in range(height):
        window = model.window_codes(luma, row, width)
        assert window.shape == (40, 8 * (width + 8))
        for w in range(40):
            y = 8 * row - 16 + w
            for column in range(window.shape[1]):
                x = column - 32
                gx = pixel(x + 1, y) - pixel(x - 1, y)
                gy = pixel(x, y + 1) - pixel(x, y - 1)
                assert window[w, column] == model.gradient_code(gx, gy)


def test_luma_beats():
    config = model.Config(2, 1)
    luma = np.arange(16 * 8).reshape(8, 16) % 256
    beats = model.luma_beats(luma, config)
    assert len(beats) == 1 * (2 + 8) * 42
    assert beats[0] == model.LUMA_MARK | int.from_bytes(bytes([0] * 10), "little")
    assert not any(beat & model.LUMA_MARK for beat in beats[1:])

    # strip of group 0, picture row 3: columns -1 to 8
    beat = beats[4 * 42 + 17 + 3]
    assert beat == int.from_bytes(bytes([48, 48, 49, 50, 51, 52, 53, 54, 55, 56]), "little")


# cost

@pytest.mark.parametrize("a, b, expected", [
    (0, 0, 0), (0, 128, 128), (128, 0, 128), (0, 255, 1), (255, 0, 1), (255, 128, 127),
])
def test_circular_difference(a, b, expected):
    assert int(model.orientation_difference(a, b)) == expected


def test_lane_weight_is_smaller_magnitude():
    reference = np.array([(60 << 8) | 10])
    candidate = np.array([(90 << 8) | 250])
    assert int(model.lane_cost(reference, candidate)[0]) == 16 * 60


@pytest.mark.parametrize("reference, candidate, expected", [
    ((0 << 8) | 0, (120 << 8) | 0, 64 * 120),
    ((120 << 8) | 0, (0 << 8) | 0, 64 * 120),
    ((47 << 8) | 3, (48 << 8) | 3, 64 * 48),
    ((47 << 8) | 3, (16 << 8) | 200, 0),
    ((48 << 8) | 3, (48 << 8) | 5, 2 * 48),
    ((151 << 8) | 0, (0 << 8) | 128, 64 * 151),
])
def test_weak_pixels(reference, candidate, expected):
    assert int(model.lane_cost(np.array([reference]), np.array([candidate]))[0]) == expected


def test_flat_area_loses_to_a_noisy_true_match():
    # a horizontal ramp (orientation 0, strong magnitude) against its own
    # match with one code of noise a pixel and against a flat area
    rng = np.random.default_rng(5)
    magnitude = 100
    reference = np.full((8, 8), magnitude << 8, dtype=np.int64)
    noisy = reference | rng.choice([1, 255], size=(8, 8))
    flat = np.zeros((8, 8), dtype=np.int64)
    true_cost = int(model.lane_cost(reference, noisy).sum())
    flat_cost = int(model.lane_cost(reference, flat).sum())
    assert true_cost == 64 * magnitude
    assert flat_cost == 64 * 64 * magnitude


def test_ramp_case_true_vector_beats_flat_area():
    # the plain cost, without the weak-pixel rule, for comparison
    def plain_cost(reference, candidate):
        difference = model.orientation_difference(reference & 0xFF, candidate & 0xFF)
        return int((difference * np.minimum(reference >> 8, candidate >> 8)).sum())

    case, field = make_cases.CASES["weak"]
    tvec = make_cases.tvec_words(case, field, random.Random(case.seed))
    luma_a, luma_b = case.pictures(0)
    (results,) = model.run_case(case, tvec)
    checked = 0
    for result in results:
        # inner blocks of the ramp rows, whose true match is exact
        if result.row % 4 != 0 or not 1 <= result.column <= case.width - 2:
            continue
        window_a = model.window_codes(luma_a, result.row, case.width)
        window_b = model.window_codes(luma_b, result.row, case.width)
        for search, true, own, other in ((result.forward, (case.mx, case.my), window_a, window_b),
                                         (result.backward, (-case.mx, -case.my), window_b, window_a)):
            reference = model.window_block(own, result.column, (0, 0))
            flat = model.window_block(other, result.column, search.candidates[5])
            assert search.candidates[5] == (true[0], true[1] + 16)
            assert search.candidates[7] == true
            assert ((reference >> 8) >= model.WEAK_MAGNITUDE).sum() >= 48
            assert (flat == 0).all()

            assert search.vector == true
            assert search.index == 7

            # without the rule the flat candidate 5 would tie or win
            assert plain_cost(reference, flat) <= plain_cost(reference, model.window_block(other, result.column, true))
            checked += 1
    assert checked == 2 * 2 * (case.width - 2)


# candidates

def filled_field(config, vector):
    return [[vector] * config.width for _ in range(config.height)]


def test_corner_candidates_become_zero():
    config = model.Config(4, 3, update=(0, 0, 0, 0))
    own = filled_field(config, (5, 3))
    temporal = filled_field(config, (7, -2))

    first = model.candidates(0, 0, config, own, temporal)
    assert first[1:5] == [(0, 0)] * 4
    assert first[5:9] == [(7, -2)] * 4

    last = model.candidates(3, 2, config, own, temporal)
    assert last[1:4] == [(5, 3)] * 3
    assert last[4] == (0, 0)
    assert last[5] == (7, -2)
    assert last[6:9] == [(0, 0)] * 3
    assert last[10] == (0, 0)


def test_update_index_and_clamp():
    entries = [(1, 0), (-1, 0), (0, 1), (0, -1), (40, 0), (-3, 0), (0, 2), (0, -20)]
    words = tuple(model.encode_vector(entries[2 * i]) | (model.encode_vector(entries[2 * i + 1]) << 16)
                  for i in range(4))
    config = model.Config(5, 2, update=words)
    own = filled_field(config, (2, -1))
    temporal = filled_field(config, (100, -64))

    # block (2, 1) has k = (1*5 + 2) mod 4 = 3
    vectors = model.candidates(2, 1, config, own, temporal)
    assert vectors[9] == (2, 1)
    assert vectors[10] == (2, -16)
    assert vectors[5] == (32, -16)

    # block (3, 1) has k = 0, and entry 0 is (+1, 0)
    assert model.candidates(3, 1, config, own, temporal)[9] == (3, -1)

    # block (0, 1) has k = 1, entry 2 plus the zero source
    assert model.candidates(0, 1, config, own, temporal)[9] == (0, 1)


def test_ties_go_to_the_lower_index():
    config = model.Config(3, 2, penalty=0x05050505)
    flat = np.full((16, 24), 90)
    beats = [model.tvec_beat([0x0203, 0x0405], [0x7F7F, 0x0101], mark=True), 0] * 2
    for result in model.estimate_frame(flat, flat, beats, config):
        assert result.forward.index == result.backward.index == 0
        assert result.forward.cost == 16 * 5


# beat formats

def test_tvec_reserved_bit_and_odd_width():
    config = model.Config(3, 1)
    first = model.tvec_beat([0x8000 | 0x7E05, 0x00FB], [0x0110, 0x8000], mark=True)
    second = model.tvec_beat([0x0203, 0x1234], [0x7FFF, 0xFFFF])
    forward, backward = model.temporal_field([first, second], config)
    assert forward[0] == [(5, -2), (-5, 0), (3, 2)]
    assert backward[0] == [(16, 1), (0, 0), (-1, -1)]


def test_result_saturation():
    def result(cost):
        search = model.Search((-32, 16), cost, 0, [], [])
        return model.BlockResult(0, 0, search, model.Search((32, -16), cost - 1, 0, [], []))

    assert model.result_beat(result(65535)) == 0xFFFE_7020_FFFF_10E0
    assert model.result_beat(result(65536)) == 0xFFFF_7020_FFFF_10E0
    assert model.result_beat(result(1302528 + 4080)) == 0xFFFF_7020_FFFF_10E0
    assert model.result_beat(result(1)) == 0x0000_7020_0001_10E0


def test_result_frame_mark():
    search = model.Search((-1, -1), 7, 0, [], [])
    results = [model.BlockResult(column, 0, search, search) for column in range(3)]
    beats = model.frame_beats(results)
    assert [beat >> 15 & 1 for beat in beats] == [1, 0, 0]
    assert [beat >> 47 & 1 for beat in beats] == [0, 0, 0]


# synthetic pictures

def retyped_texture(seed, x, y):
    mask = 0xFFFFFFFF
    h = ((x & mask) * 0x9E3779B1 + (y & mask) * 0x85EBCA77 + (seed & mask) * 0xC2B2AE3D) & mask
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & mask
    h ^= h >> 12
    h = (h * 0x297A2D39) & mask
    h ^= h >> 15
    return h & 0xFF


@pytest.mark.parametrize("seed, x, y", [(0, 0, 0), (1, 5, 3), (0x1000, -3, -2), (-7, 3839, 2159)])
def test_texture(seed, x, y):
    assert int(model.texture(seed, x, y)) == retyped_texture(seed, x, y)


def test_picture_b_gain_offset_and_motion():
    case = model.Case(2, 1, seed=9, seed_b_offset=4, gain=11, offset=20, mx=3, my=-1)
    luma_a, luma_b = case.pictures(2)
    assert int(luma_a[5, 7]) == retyped_texture(11, 7, 5)
    assert int(luma_b[5, 7]) == min(255, ((11 * retyped_texture(15, 4, 6)) >> 4) + 20)


def test_ramp_picture():
    case = model.Case(6, 2, seed=3, mx=5, picture=model.RAMP)
    luma_a, luma_b = case.pictures(0)
    assert int(luma_a[5, 7]) == 32 + 6 * 7 + retyped_texture(3, 7, 5) % 3 - 1
    assert int(luma_a[3, 40]) == 32 + 6 * 24 + retyped_texture(3, 40, 3) % 3 - 1
    assert int(luma_b[5, 2]) == 32 + 6 * 3 + retyped_texture(3, -3, 5) % 3 - 1
    assert (luma_a[12:16] == 128).all() and (luma_b[12:16] == 128).all()


# generated cases

def test_cases_are_reproduced(tmp_path):
    for name in make_cases.CASES:
        make_cases.make_case(name, tmp_path)
        for suffix in ("params", "tvec", "expect"):
            file_name = f"{name}.{suffix}.hex"
            committed = make_cases.CASE_FOLDER / file_name
            assert committed.read_bytes() == (tmp_path / file_name).read_bytes(), file_name
