# Solver checks

import random
import sys
from pathlib import Path

import numpy as np

import srch_model as model

sys.path.insert(0, str(Path(model.__file__).resolve().parent))
import solver_vectors

SINR_TOLERANCE = 3e-3
WEIGHT_TOLERANCE = 5e-3


def floating_point(estimates, load):
    snapshots = np.array([[complex(re0, im0), complex(re1, im1)] for re0, im0, re1, im1 in estimates])
    mean = snapshots.mean(axis=0)
    covariance = np.einsum("ni,nj->ij", snapshots, snapshots.conj()) / len(snapshots)
    covariance = covariance - np.outer(mean, mean.conj()) + load / 16 * np.eye(2)
    weights = np.linalg.solve(covariance, mean)
    return float(np.real(mean.conj() @ weights)), weights, np.linalg.cond(covariance)


def test_close_to_floating_point():
    rng = random.Random(11)
    checked = 0
    worst_sinr = worst_weight = 0.0
    while checked < 500:
        amplitude = 2 ** rng.uniform(4, 13)
        noise = amplitude * 2 ** rng.uniform(-3, 1)
        estimates = solver_vectors.coherent_path(rng, amplitude, noise, rng.uniform(-0.8, 0.8))
        load = rng.choice((0, 16, 0x10000))
        sinr, weights, condition = floating_point(estimates, load)
        if condition > 100 or sinr < 1e-6:
            continue
        ps0, ps1 = model.path_store_words(estimates)
        sinr_field, weight_exp, fields = model.solve_path(ps0, ps1, load)
        values = model.weight_values(weight_exp, fields)
        model_weights = np.array([complex(values[0], values[1]), complex(values[2], values[3])])
        worst_sinr = max(worst_sinr, abs(model.sinr_value(sinr_field) / sinr - 1))
        worst_weight = max(worst_weight, np.linalg.norm(model_weights - weights) / np.linalg.norm(weights))
        checked += 1
    print(f"{checked} paths: SINR within {worst_sinr:.2e}, weights within {worst_weight:.2e}")
    assert worst_sinr < SINR_TOLERANCE
    assert worst_weight < WEIGHT_TOLERANCE


def test_zero_input():
    sinr_field, weight_exp, weights = model.solve_path([0] * 4, [0] * 4, 0)
    assert (sinr_field, weights) == (0, (0, 0, 0, 0))


def test_exponent_floor_shifts_fields():
    estimates = [(16000, -16000, 15000, 16383), (-16000, 16000, -15000, -16383),
                 (16383, 16000, -16000, 12000), (-16383, -16000, 16000, -12001)]
    ps0, ps1 = model.path_store_words(estimates)
    *result, steps = model.solve_path(ps0, ps1, 0xFFFFFFFF, with_steps=True)
    assert steps["unclamped_exp"] < model.EXPONENT_MIN
    assert result[1] == model.EXPONENT_MIN
    shift = model.EXPONENT_MIN - steps["unclamped_exp"]
    assert list(result[2]) == [value >> (steps["s_w"] + shift) for value in steps["weight_products"]]


def test_solver_vectors_file():
    path = Path(solver_vectors.OUTPUT)
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("//")]
    assert len(lines) > 100
    for line in lines:
        words = [int(word, 16) for word in line.split()]
        sinr_field, weight_exp, weights = model.solve_path(words[0:4], words[4:8], words[8])
        expected = [sinr_field, weight_exp] + list(weights)
        assert [model.to_signed(word, 32) for word in words[9:]] == expected, line
    print(f"{len(lines)} vectors agree")
