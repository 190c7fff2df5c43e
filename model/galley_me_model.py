#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import os
import pathlib
import sys
import time

# numpy starts a BLAS thread pool on import that the model never uses
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

SEARCH_X = 32
SEARCH_Y = 16
STRIP_ROWS = 42
WINDOW_ROWS = 40
CANDIDATES = 11
COST_MAX = 65535

# a pixel whose log magnitude is below this (gradient magnitude 3 or less)
# has no usable orientation
WEAK_MAGNITUDE = 48
WEAK_DIFFERENCE = 64

ZERO, SPATIAL, TEMPORAL, UPDATE = range(4)
CANDIDATE_CLASS = (ZERO, SPATIAL, SPATIAL, SPATIAL, SPATIAL,
                   TEMPORAL, TEMPORAL, TEMPORAL, TEMPORAL, UPDATE, UPDATE)

TVEC_MARK = 1 << 63
LUMA_MARK = 1 << 80
RESULT_MARK = 1 << 15

RESET_PENALTY = 0x20100800
RESET_UPDATE = (0x00FF0001, 0x7F000100, 0x00FD0003, 0x7E000200)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# vectors

def decode_vector(word):
    return signed(word, 8), signed(word >> 8, 7)


def encode_vector(vector):
    dx, dy = vector
    return (dx & 0xFF) | ((dy & 0x7F) << 8)


def clamp_vector(vector):
    dx, dy = vector
    return clamp(dx, -SEARCH_X, SEARCH_X), clamp(dy, -SEARCH_Y, SEARCH_Y)


def add_vectors(first, second):
    return first[0] + second[0], first[1] + second[1]


# configuration

@dataclasses.dataclass(frozen=True)
class Config:
    width: int
    height: int
    penalty: int = RESET_PENALTY
    update: tuple = RESET_UPDATE

    def class_penalty(self, klass):
        return (self.penalty >> (8 * klass)) & 0xFF

    def update_entry(self, index):
        word = self.update[index // 2] >> (16 * (index % 2))
        return decode_vector(word & 0x7FFF)


# synthetic pictures

def texture(seed, x, y):
    mask = np.uint64(0xFFFFFFFF)
    x = np.asarray(x, dtype=np.int64).astype(np.uint64) & mask
    y = np.asarray(y, dtype=np.int64).astype(np.uint64) & mask
    seed_term = np.uint64(((seed & 0xFFFFFFFF) * 0xC2B2AE3D) & 0xFFFFFFFF)

    # products wrap modulo 2^64, and only the low 32 bits are kept
    with np.errstate(over="ignore"):
        h = (x * np.uint64(0x9E3779B1) + y * np.uint64(0x85EBCA77) + seed_term) & mask
        h ^= h >> np.uint64(15)
        h = (h * np.uint64(0x2C1B3C6D)) & mask
        h ^= h >> np.uint64(12)
        h = (h * np.uint64(0x297A2D39)) & mask
        h ^= h >> np.uint64(15)
    return (h & np.uint64(0xFF)).astype(np.int64)


def ramp(seed, x, y):
    # bands of 16 rows alternate between a noisy triangle ramp along x and a
    # flat level. The modulo is a floor modulo, so that the moved picture B
    # carries the pattern on at negative positions.
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    phase = x % 64
    level = 32 + 6 * np.minimum(phase, 64 - phase) + texture(seed, x, y) % 3 - 1
    return np.where((y + 4) % 32 >= 16, 128, level)


def flat(seed, x, y):
    return np.full(np.broadcast(np.asarray(x), np.asarray(y)).shape, 128, dtype=np.int64)


TEXTURE, RAMP, FLAT = range(3)
PICTURE_SOURCES = (texture, ramp, flat)


def synthetic_pair(width, height, seed_a, seed_b, gain, offset, mx, my, picture=TEXTURE):
    source = PICTURE_SOURCES[picture]
    y, x = np.mgrid[0:8 * height, 0:8 * width]
    luma_a = source(seed_a, x, y)
    moved = source(seed_b, x - mx, y - my)
    luma_b = np.clip(((gain * moved) >> 4) + offset, 0, 255)
    return luma_a, luma_b


# strips

def strip(luma, row, group):
    height, width = luma.shape
    rows = np.clip(np.arange(8 * row - 17, 8 * row + 25), 0, height - 1)
    columns = np.clip(np.arange(8 * group - 1, 8 * group + 9), 0, width - 1)
    return luma[np.ix_(rows, columns)]


def strip_groups(width):
    return range(-4, width + 4)


def luma_beats(luma, config):
    beats = []
    for row in range(config.height):
        for group in strip_groups(config.width):
            for pixels in strip(luma, row, group):
                beat = 0
                for i, pixel in enumerate(pixels):
                    beat |= int(pixel) << (8 * i)
                beats.append(beat)
    beats[0] |= LUMA_MARK
    return beats


# gradient coding

def log_magnitude(magnitude):
    magnitude = np.asarray(magnitude, dtype=np.int64)
    exponent = np.zeros_like(magnitude)
    for bit in range(1, 9):
        exponent += (magnitude >> bit) > 0
    fraction = ((magnitude << 4) >> exponent) & 15
    return np.where(magnitude == 0, 0, 16 * (exponent + 1) + fraction)


def quadrant_angle(ax, ay):
    ax = np.asarray(ax, dtype=np.int64)
    ay = np.asarray(ay, dtype=np.int64)
    shallow = (32 * ay) // np.maximum(ax, 1)
    steep = 64 - (32 * ax) // np.maximum(ay, 1)
    return np.where(ay <= ax, shallow, steep)


def orientation(gx, gy):
    gx = np.asarray(gx, dtype=np.int64)
    gy = np.asarray(gy, dtype=np.int64)
    q = quadrant_angle(np.abs(gx), np.abs(gy))
    return np.select([(gx >= 0) & (gy >= 0), (gx < 0) & (gy >= 0), (gx < 0) & (gy < 0)],
                     [q, 128 - q, 128 + q],
                     (256 - q) % 256)


def gradient_code(gx, gy):
    ax = np.abs(np.asarray(gx, dtype=np.int64))
    ay = np.abs(np.asarray(gy, dtype=np.int64))
    magnitude = np.maximum(ax, ay) + np.minimum(ax, ay) // 2
    return (log_magnitude(magnitude) << 8) | orientation(gx, gy)


def strip_codes(pixels):
    pixels = pixels.astype(np.int64)
    gx = pixels[1:41, 2:10] - pixels[1:41, 0:8]
    gy = pixels[2:42, 1:9] - pixels[0:40, 1:9]
    return gradient_code(gx, gy)


def window_codes(luma, row, width):
    # window column 0 is picture column -32, the first pixel of group -4
    return np.hstack([strip_codes(strip(luma, row, group)) for group in strip_groups(width)])


# cost

def orientation_difference(a, b):
    d = (np.asarray(a) - np.asarray(b)) % 256
    return np.minimum(d, 256 - d)


def lane_cost(reference, candidate):
    reference = np.asarray(reference, dtype=np.int64)
    candidate = np.asarray(candidate, dtype=np.int64)
    reference_weak = (reference >> 8) < WEAK_MAGNITUDE
    candidate_weak = (candidate >> 8) < WEAK_MAGNITUDE
    difference = orientation_difference(reference & 0xFF, candidate & 0xFF)
    weight = np.minimum(reference >> 8, candidate >> 8)
    one_weak = reference_weak != candidate_weak
    difference = np.where(one_weak, WEAK_DIFFERENCE, np.where(reference_weak, 0, difference))
    weight = np.where(one_weak, np.maximum(reference >> 8, candidate >> 8), weight)
    return difference * weight


def window_block(window, column, vector):
    dx, dy = vector
    left = 8 * (column + 4) + dx
    top = 16 + dy
    assert 0 <= left and left + 8 <= window.shape[1] and 0 <= top and top + 8 <= WINDOW_ROWS
    return window[top:top + 8, left:left + 8]


def match_cost(reference, window, column, vector, penalty):
    return int(lane_cost(reference, window_block(window, column, vector)).sum()) + 16 * penalty


# temporal vectors

def temporal_field(beats, config):
    pairs = (config.width + 1) // 2
    assert len(beats) == config.height * pairs
    forward = [[None] * config.width for _ in range(config.height)]
    backward = [[None] * config.width for _ in range(config.height)]
    for row in range(config.height):
        for m in range(pairs):
            beat = beats[row * pairs + m]
            for half in range(2):
                column = 2 * m + half
                if column < config.width:
                    forward[row][column] = decode_vector(beat >> (32 * half))
                    backward[row][column] = decode_vector(beat >> (32 * half + 16))
    return forward, backward


def tvec_beat(forward, backward, mark=False):
    beat = 0
    for half in range(2):
        beat |= (forward[half] & 0xFFFF) << (32 * half)
        beat |= (backward[half] & 0xFFFF) << (32 * half + 16)
    beat &= ~TVEC_MARK
    if mark:
        beat |= TVEC_MARK
    return beat


# candidates

def candidates(column, row, config, own, temporal):
    width, height = config.width, config.height
    zero = (0, 0)

    def spatial(x, y):
        return own[y][x] if 0 <= x < width and 0 <= y < height else zero

    def previous(x, y):
        return temporal[y][x] if 0 <= x < width and 0 <= y < height else zero

    k = (row * width + column) % 4
    sources = [
        zero,
        spatial(column - 1, row),
        spatial(column - 1, row - 1),
        spatial(column, row - 1),
        spatial(column + 1, row - 1),
        previous(column, row),
        previous(column + 1, row),
        previous(column, row + 1),
        previous(column + 1, row + 1),
    ]
    sources.append(add_vectors(sources[1], config.update_entry(2 * k)))
    sources.append(add_vectors(sources[4], config.update_entry(2 * k + 1)))
    return [clamp_vector(vector) for vector in sources]


# frame

@dataclasses.dataclass
class Search:
    vector: tuple
    cost: int
    index: int
    candidates: list
    costs: list


@dataclasses.dataclass
class BlockResult:
    column: int
    row: int
    forward: Search
    backward: Search


def search(reference, window, column, vector_list, config):
    costs = [match_cost(reference, window, column, vector, config.class_penalty(klass))
             for vector, klass in zip(vector_list, CANDIDATE_CLASS)]
    index = min(range(CANDIDATES), key=lambda i: (costs[i], i))
    return Search(vector_list[index], costs[index], index, vector_list, costs)


def estimate_frame(luma_a, luma_b, tvec_beats, config):
    assert luma_a.shape == luma_b.shape == (8 * config.height, 8 * config.width)
    temporal_forward, temporal_backward = temporal_field(tvec_beats, config)
    own_forward = [[None] * config.width for _ in range(config.height)]
    own_backward = [[None] * config.width for _ in range(config.height)]
    results = []
    for row in range(config.height):
        window_a = window_codes(luma_a, row, config.width)
        window_b = window_codes(luma_b, row, config.width)
        for column in range(config.width):
            reference_a = window_block(window_a, column, (0, 0))
            reference_b = window_block(window_b, column, (0, 0))

            vectors = candidates(column, row, config, own_forward, temporal_forward)
            forward = search(reference_a, window_b, column, vectors, config)
            own_forward[row][column] = forward.vector

            vectors = candidates(column, row, config, own_backward, temporal_backward)
            backward = search(reference_b, window_a, column, vectors, config)
            own_backward[row][column] = backward.vector

            results.append(BlockResult(column, row, forward, backward))
    return results


def result_beat(result):
    beat = encode_vector(result.forward.vector)
    beat |= min(result.forward.cost, COST_MAX) << 16
    beat |= encode_vector(result.backward.vector) << 32
    beat |= min(result.backward.cost, COST_MAX) << 48
    return beat


def frame_beats(results):
    beats = [result_beat(result) for result in results]
    beats[0] |= RESULT_MARK
    return beats


def result_beats(luma_a, luma_b, tvec_beats, config):
    return frame_beats(estimate_frame(luma_a, luma_b, tvec_beats, config))


# case files

PARAM_NAMES = ("width", "height", "frames", "seed", "seed_b_offset", "gain", "offset",
               "mx", "my", "penalty", "update0", "update1", "update2", "update3",
               "stall_a", "stall_b", "stall_tvec", "stall_mv", "stall_seed", "picture")
SIGNED_PARAMS = ("seed_b_offset", "gain", "offset", "mx", "my")


@dataclasses.dataclass(frozen=True)
class Case:
    width: int
    height: int
    frames: int = 1
    seed: int = 1
    seed_b_offset: int = 0
    gain: int = 16
    offset: int = 0
    mx: int = 0
    my: int = 0
    penalty: int = RESET_PENALTY
    update0: int = RESET_UPDATE[0]
    update1: int = RESET_UPDATE[1]
    update2: int = RESET_UPDATE[2]
    update3: int = RESET_UPDATE[3]
    stall_a: int = 0
    stall_b: int = 0
    stall_tvec: int = 0
    stall_mv: int = 0
    stall_seed: int = 0
    picture: int = TEXTURE

    @property
    def config(self):
        return Config(self.width, self.height, self.penalty,
                      (self.update0, self.update1, self.update2, self.update3))

    def words(self):
        return [getattr(self, name) & 0xFFFFFFFF for name in PARAM_NAMES]

    @classmethod
    def from_words(cls, words):
        values = {}
        for name, word in zip(PARAM_NAMES, words, strict=True):
            values[name] = signed(word, 32) if name in SIGNED_PARAMS else word
        return cls(**values)

    def pictures(self, frame):
        seed_a = self.seed + frame
        seed_b = seed_a + self.seed_b_offset
        return synthetic_pair(self.width, self.height, seed_a, seed_b,
                              self.gain, self.offset, self.mx, self.my, self.picture)

    def tvec_per_frame(self):
        return self.height * ((self.width + 1) // 2)


def run_case(case, tvec_words):
    per_frame = case.tvec_per_frame()
    assert len(tvec_words) == case.frames * per_frame
    frames = []
    for frame in range(case.frames):
        luma_a, luma_b = case.pictures(frame)
        beats = tvec_words[frame * per_frame:(frame + 1) * per_frame]
        frames.append(estimate_frame(luma_a, luma_b, beats, case.config))
    return frames


def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def write_hex(path, words, digits):
    text = "".join(f"{word:0{digits}x}\n" for word in words)
    pathlib.Path(path).write_text(text)


# statistics

def winner_histogram(frames):
    histogram = collections.Counter()
    for results in frames:
        for result in results:
            histogram[result.forward.index] += 1
            histogram[result.backward.index] += 1
    return [histogram[index] for index in range(CANDIDATES)]


def bank_alternation(frames):
    # consecutive candidates of one direction whose floor(dy/4) differ in parity
    pairs = alternating = 0
    for results in frames:
        for result in results:
            for direction in (result.forward, result.backward):
                parities = [(dy // 4) % 2 for _, dy in direction.candidates]
                for first, second in zip(parities, parities[1:]):
                    pairs += 1
                    alternating += first != second
    return alternating / pairs


def saturated_fraction(frames):
    costs = [search.cost for results in frames for result in results
             for search in (result.forward, result.backward)]
    return sum(cost > COST_MAX for cost in costs) / len(costs)


def main():
    parser = argparse.ArgumentParser(
        description="Compute the result beats of a case and compare them with its expect file.")
    parser.add_argument("case", help="case path without suffix, for example tests/cases/stalls")
    parser.add_argument("--luma", metavar="DIR",
                        help="also write the luma beats of every frame (32 hex digits) to DIR")
    arguments = parser.parse_args()

    prefix = arguments.case
    case = Case.from_words(read_hex(prefix + ".params.hex"))
    tvec_words = read_hex(prefix + ".tvec.hex")

    start = time.perf_counter()
    frames = run_case(case, tvec_words)
    elapsed = time.perf_counter() - start
    beats = [beat for results in frames for beat in frame_beats(results)]

    print(f"case {prefix}: {case.width} x {case.height} blocks, {case.frames} frames, "
          f"{len(beats)} results in {elapsed:.2f} s")
    print("winner index histogram (both directions):", winner_histogram(frames))
    print(f"bank alternation of consecutive candidates: {bank_alternation(frames):.3f}")
    print(f"saturated costs: {saturated_fraction(frames):.3f}")

    if arguments.luma:
        folder = pathlib.Path(arguments.luma)
        folder.mkdir(parents=True, exist_ok=True)
        name = pathlib.Path(prefix).name
        for frame in range(case.frames):
            for label, luma in zip("ab", case.pictures(frame)):
                write_hex(folder / f"{name}.frame{frame}.luma_{label}.hex",
                          luma_beats(luma, case.config), 32)

    expect = read_hex(prefix + ".expect.hex")
    mismatches = [i for i, (got, want) in enumerate(zip(beats, expect)) if got != want]
    if len(expect) != len(beats) or mismatches:
        first = mismatches[0] if mismatches else min(len(expect), len(beats))
        print(f"FAIL: {len(mismatches)} mismatches, {len(beats)} computed against "
              f"{len(expect)} expected, first at beat {first}")
        return 1
    print("PASS: expect file matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
