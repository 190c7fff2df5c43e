#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import galley_me_model as model

CASE_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def vector_word(dx, dy, rng):
    # bit 15 is reserved and set at random, because the block must ignore it
    return (dx & 0xFF) | ((dy & 0x7F) << 8) | (rng.getrandbits(1) << 15)


def update_word(first, second):
    return model.encode_vector(first) | (model.encode_vector(second) << 16)


def penalty_word(zero, spatial, temporal, update):
    return zero | (spatial << 8) | (temporal << 16) | (update << 24)


# temporal vector fields

def natural_field(case, rng):
    def pick(true):
        draw = rng.random()
        if draw < 0.3:
            return true
        if draw < 0.6:
            return true[0] + rng.randint(-3, 3), true[1] + rng.randint(-3, 3)
        return rng.randint(-40, 40), rng.randint(-20, 20)

    forward_true = (case.mx, case.my)
    backward_true = (-case.mx, -case.my)
    return lambda p, r: (pick(forward_true), pick(backward_true))


def beyond_corner(corner, rng):
    sign_x = 1 if corner in (1, 2) else -1
    sign_y = 1 if corner in (2, 3) else -1
    dx = rng.randint(33, 127) if sign_x > 0 else -rng.randint(33, 128)
    dy = rng.randint(17, 63) if sign_y > 0 else -rng.randint(17, 64)
    return dx, dy


def edge_field(case, rng):
    width = case.width

    # block 0 sees four different corners in T(0, r), T(1, r), T(0, r+1) and T(1, r+1)
    def pick(p, r, turn):
        if p == 0:
            return beyond_corner((r + turn) % 4, rng)
        if p == 1:
            return beyond_corner((r + turn + 2) % 4, rng)
        if p == width - 1:
            return beyond_corner((r + turn + 1) % 4, rng)
        if rng.random() < 0.3:
            return (case.mx, case.my) if turn == 0 else (-case.mx, -case.my)
        return rng.randint(-128, 127), rng.randint(-64, 63)

    return lambda p, r: (pick(p, r, 0), pick(p, r, 2))


def striped_field(case, rng):
    parity_zero = (-8, 0, 8)
    parity_one = (-4, 4)

    def pick(p):
        return rng.randint(-32, 32), rng.choice(parity_one if p % 2 == 0 else parity_zero)

    return lambda p, r: (pick(p), pick(p + 1))


def ramp_field(case, rng):
    # In the block rows that lie on the ramp, T(p, r) points 16 rows down into
    # the flat band, and the row below carries the true motion, so candidates
    # 5 and 6 are flat and 7 and 8 true, all of the temporal class.
    def pick(r, true):
        if r % 4 == 0:
            return true[0], true[1] + 16
        return true

    forward_true = (case.mx, case.my)
    backward_true = (-case.mx, -case.my)
    return lambda p, r: (pick(r, forward_true), pick(r, backward_true))


def tvec_words(case, field, rng):
    words = []
    pairs = (case.width + 1) // 2
    for frame in range(case.frames):
        vectors = field(case, rng)
        for r in range(case.height):
            for m in range(pairs):
                forward = []
                backward = []
                for p in (2 * m, 2 * m + 1):
                    if p < case.width:
                        forward_vector, backward_vector = vectors(p, r)
                        forward.append(vector_word(*forward_vector, rng))
                        backward.append(vector_word(*backward_vector, rng))
                    else:
                        forward.append(rng.getrandbits(16))
                        backward.append(rng.getrandbits(16))
                words.append(model.tvec_beat(forward, backward, mark=(r == 0 and m == 0)))
    return words


# cases

EDGE_UPDATE = (update_word((100, 40), (-128, 63)),
               update_word((-100, -40), (127, -64)),
               update_word((90, -50), (127, 63)),
               update_word((-90, 50), (-128, -64)))

CONFLICT_UPDATE = (update_word((3, 4), (-5, 8)),
                   update_word((-2, -4), (6, -8)),
                   update_word((7, 4), (-1, 0)),
                   update_word((-6, -4), (2, 8)))

CASES = {
    "workload": (model.Case(480, 2, seed=0x1000, mx=3, my=-2), natural_field),
    "stalls": (model.Case(21, 3, seed=0x2000, mx=-5, my=3, stall_a=64, stall_b=64,
                          stall_tvec=64, stall_mv=64, stall_seed=0x5EED), natural_field),
    "fade": (model.Case(24, 2, seed=0x3000, gain=11, offset=20, mx=2, my=1), natural_field),
    "edges": (model.Case(17, 3, seed=0x4000, mx=32, my=16, update0=EDGE_UPDATE[0],
                         update1=EDGE_UPDATE[1], update2=EDGE_UPDATE[2],
                         update3=EDGE_UPDATE[3]), edge_field),
    "conflict": (model.Case(24, 8, seed=0x5000, gain=0, offset=128, picture=model.FLAT,
                            penalty=penalty_word(0x30, 0x20, 0x00, 0x40),
                            update0=CONFLICT_UPDATE[0], update1=CONFLICT_UPDATE[1],
                            update2=CONFLICT_UPDATE[2], update3=CONFLICT_UPDATE[3]),
                 striped_field),
    "mismatch": (model.Case(32, 4, seed=0x6000, seed_b_offset=0x3C1, mx=1, my=1,
                            penalty=penalty_word(0x40, 0x40, 0x00, 0x40)),
                 natural_field),
    "core_reset": (model.Case(16, 6, frames=8, seed=0x7000, mx=4, my=-1), natural_field),
    "cfg_reset": (model.Case(18, 2, frames=3, seed=0x8000, mx=-3, my=2), natural_field),
    "enable": (model.Case(16, 6, frames=4, seed=0x9000, mx=6, my=0), natural_field),
    "registers": (model.Case(2, 1, seed=0xA000, mx=1, my=-1,
                             penalty=penalty_word(0x11, 0x05, 0x2A, 0x0C),
                             update0=update_word((5, -2), (-7, 3)),
                             update1=update_word((2, 5), (-1, -6)),
                             update2=update_word((9, 1), (-9, -1)),
                             update3=update_word((0, 7), (4, -4))), natural_field),
    "idle": (model.Case(8, 1, seed=0xB000, mx=-2, my=1), natural_field),
    "weak": (model.Case(12, 8, seed=0xC000, mx=5, my=0, picture=model.RAMP,
                        penalty=penalty_word(0x40, 0x40, 0x00, 0x40)), ramp_field),
    "reset_access": (model.Case(4, 1, seed=0xD000, mx=2, my=-1), natural_field),
    "late_clear": (model.Case(4, 1, frames=35, seed=0xE000, mx=-1, my=1), natural_field),
    "restart": (model.Case(8, 1, frames=155, seed=0xF000, mx=3, my=1), natural_field),
    "restart_3": (model.Case(3, 1, frames=15, seed=0xF100, mx=-2, my=0), natural_field),
    "restart_4": (model.Case(4, 1, frames=15, seed=0xF200, mx=1, my=2), natural_field),
    "restart_5": (model.Case(5, 1, frames=15, seed=0xF300, mx=-4, my=-1), natural_field),
    "restart_6": (model.Case(6, 1, frames=15, seed=0xF400, mx=2, my=-2), natural_field),
}


def make_case(name, folder):
    case, field = CASES[name]
    rng = random.Random(case.seed)
    tvec = tvec_words(case, field, rng)
    frames = model.run_case(case, tvec)
    expect = [beat for results in frames for beat in model.frame_beats(results)]

    model.write_hex(folder / f"{name}.params.hex", case.words(), 8)
    model.write_hex(folder / f"{name}.tvec.hex", tvec, 16)
    model.write_hex(folder / f"{name}.expect.hex", expect, 16)
    return frames


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the testbench.")
    parser.add_argument("--out", type=pathlib.Path, default=CASE_FOLDER,
                        help="output folder (default tests/cases)")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or CASES:
        frames = make_case(name, arguments.out)
        print(f"{name:12s} winners {model.winner_histogram(frames)} "
              f"alternation {model.bank_alternation(frames):.3f} "
              f"saturated {model.saturated_fraction(frames):.3f}")


if __name__ == "__main__":
    main()
