#!/usr/bin/env python3
"""Solver test vectors.

Writes tests/cases/solver_vectors.hex. After a first comment line naming this
generator, every line holds one path as 15 hexadecimal words of eight digits,
separated by spaces: the four PS0 words (4p + 0 to 4p + 3), the four PS1 words,
the diagonal load, then the expected SINR field, the weight exponent and the
weights w0_re, w0_im, w1_re and w1_im. The exponent and the weights are 32-bit
two's complement. Every input is the path-store content of four segment
estimates, each component within -16,383 to 16,383, so every vector can be
reached through the estimator. The line can be read with $readmemh into a flat
array of 32-bit words.
"""

import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import srch_model as model

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "solver_vectors.hex"
SEED = 2131
DEFAULT_LOAD = 0x10000
TOP = model.ESTIMATE_MAX


def limit(value):
    return model.clamp(int(round(value)), -TOP, TOP)


def coherent_path(rng, amplitude, noise, correlation=0.0):
    channel = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(2)]
    estimates = []
    for _ in range(4):
        common = complex(rng.gauss(0, 1), rng.gauss(0, 1))
        values = []
        for antenna in range(2):
            own = complex(rng.gauss(0, 1), rng.gauss(0, 1))
            mixed = correlation * common + (1 - abs(correlation)) * own
            values.append(amplitude * channel[antenna] + noise * mixed)
        estimates.append((limit(values[0].real), limit(values[0].imag),
                          limit(values[1].real), limit(values[1].imag)))
    return estimates


def uniform_path(rng, size):
    return [tuple(rng.randint(-size, size) for _ in range(4)) for _ in range(4)]


def constant_path(values):
    return [tuple(values)] * 4


def rank_one_path(rng, size):
    ratio = complex(rng.uniform(-1, 1), rng.uniform(-1, 1))
    estimates = []
    for _ in range(4):
        first = complex(rng.randint(-size, size), rng.randint(-size, size))
        second = first * ratio
        estimates.append((limit(first.real), limit(first.imag),
                          limit(second.real), limit(second.imag)))
    return estimates


def corner_paths():
    top = TOP
    yield constant_path((0, 0, 0, 0)), 0
    yield constant_path((0, 0, 0, 0)), DEFAULT_LOAD
    yield constant_path((0, 0, 0, 0)), 0xFFFFFFFF
    yield constant_path((1, 0, 0, 0)), 0
    yield constant_path((top, top, top, top)), 0
    yield constant_path((top, top, top, top)), DEFAULT_LOAD
    yield constant_path((-top, -top, -top, -top)), 0xFFFFFFFF
    yield constant_path((top, -top, -top, top)), 1
    yield [(top, top, top, top), (-top, -top, -top, -top)] * 2, 0
    yield [(top, top, -top, -top), (-top, -top, top, top)] * 2, 0
    yield [(top, 0, 0, top), (-top, 0, 0, -top)] * 2, 0
    yield [(top, top, top, top)] * 3 + [(top - 1, top, top, top)], 0
    yield [(top, top, top, top)] * 3 + [(top, top, top - 1, top)], 0
    yield [(1, 0, 0, 0), (0, 1, 0, 0), (0, 0, 1, 0), (0, 0, 0, 1)], 0
    yield [(1, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)], 0
    yield [(-1, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)], 0
    yield [(1, 1, 1, 1), (-1, -1, -1, -1)] * 2, 0xFFFFFFFF
    yield [(top, -top, top, -top), (-top, top, -top, top),
           (top, top, -top, -top), (-top, -top, top, top)], 0
    yield [(top, -top, top, -top), (-top, top, -top, top),
           (top, top, -top, -top), (-top + 1, -top, top, top)], 0


def random_paths(rng, count):
    loads = (0, 1, 16, DEFAULT_LOAD, 0x100000, 0x7FFFFFFF, 0xFFFFFFFF)
    for index in range(count):
        kind = index % 6
        load = rng.choice(loads) if rng.random() < 0.7 else rng.getrandbits(32)
        if kind == 0:
            amplitude = 2 ** rng.uniform(0, 13)
            noise = amplitude * 2 ** rng.uniform(-8, 4)
            yield coherent_path(rng, amplitude, noise), load
        elif kind == 1:
            amplitude = 2 ** rng.uniform(0, 13)
            noise = amplitude * 2 ** rng.uniform(-4, 2)
            correlation = rng.uniform(-0.95, 0.95)
            yield coherent_path(rng, amplitude, noise, correlation), load
        elif kind == 2:
            yield uniform_path(rng, rng.choice((1, 3, 100, 4095, TOP))), load
        elif kind == 3:
            yield rank_one_path(rng, rng.choice((2, 50, 3000, TOP))), rng.choice((0, 1, load))
        elif kind == 4:
            amplitude = 2 ** rng.uniform(-2, 3)
            noise = 2 ** rng.uniform(11, 14)
            yield coherent_path(rng, amplitude, noise), load
        else:
            amplitude = 2 ** rng.uniform(11, 14)
            noise = 2 ** rng.uniform(-1, 2)
            yield coherent_path(rng, amplitude, noise), rng.choice((0, 1, 16))


def features(steps, sinr_field, weight_exp):
    found = []
    if steps["determinant"] == 1 and steps["p"] * steps["q"] - steps["u"] ** 2 - steps["v"] ** 2 < 1:
        found.append("determinant clamp")
    if steps["qf"] == 0:
        found.append("qf zero")
    if steps["qf"] > 0 and sinr_field == 0:
        found.append("sinr underflow")
    if sinr_field == model.SINR_MAX_FIELD:
        found.append("sinr overflow")
    if steps["unclamped_exp"] < model.EXPONENT_MIN:
        found.append("exponent low clamp")
    if steps["unclamped_exp"] > model.EXPONENT_MAX:
        found.append("exponent high clamp")
    if steps["u"] < 0 or steps["v"] < 0:
        found.append("negative u or v")
    if steps["s_r"] > 0:
        found.append("covariance shift")
    if steps["s_g"] > 0:
        found.append("adjugate shift")
    if steps["k_d"] < 17:
        found.append("determinant shifted up")
    return found


def line_words(ps0, ps1, load, result):
    sinr_field, weight_exp, weights = result
    words = list(ps0) + list(ps1) + [load, sinr_field, weight_exp] + list(weights)
    return " ".join(f"{model.to_unsigned(word, 32):08x}" for word in words)


def main():
    rng = random.Random(SEED)
    paths = list(corner_paths()) + list(random_paths(rng, 360))
    tally = Counter()
    lines = ["// generated by model/solver_vectors.py; do not edit"]
    for estimates, load in paths:
        ps0, ps1 = model.path_store_words(estimates)
        *result, steps = model.solve_path(ps0, ps1, load, with_steps=True)
        tally.update(features(steps, result[0], result[1]))
        lines.append(line_words(ps0, ps1, load, result))
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    OUTPUT.write_text("\n".join(lines) + "\n")
    print(f"solver_vectors: {len(paths)} vectors to {OUTPUT}")
    for name in ("determinant clamp", "qf zero", "sinr underflow", "sinr overflow",
                 "exponent low clamp", "exponent high clamp", "negative u or v",
                 "covariance shift", "adjugate shift", "determinant shifted up"):
        print(f"  {name:24s} {tally[name]}")


if __name__ == "__main__":
    main()
