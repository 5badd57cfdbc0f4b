# SINR floor for finger records

import numpy as np
import pytest

import srch_model as model

CODE = 300
FRAME_POSITION = 1000
STARTS = (1400, 3500)


@pytest.fixture(scope="module")
def samples():
    rng = np.random.default_rng(11)
    components = rng.integers(-40, 41, (STARTS[-1] + 2600, 4))
    return [model.pack_sample(*map(int, row)) for row in components]


def searches(samples, floors=()):
    return model.run_searches(samples, FRAME_POSITION, CODE, 0x210, 0x10000, STARTS, (), floors)


def fields(records):
    return [model.record_fields(record) for record in records]


@pytest.fixture(scope="module")
def plain(samples):
    results = searches(samples)
    assert len(results[1]["solutions"]) > model.FINGERS
    return results


def sorted_sinr(result):
    return sorted((solution[0] for solution in result["solutions"]), reverse=True)


def test_floor_zero_keeps_every_record(samples, plain):
    assert searches(samples, (0, 0)) == plain
    assert len(plain[1]["records"]) == model.FINGERS


def test_floor_drops_results_below_it(samples, plain):
    best = sorted_sinr(plain[1])
    for count in (1, 5, 11):
        results = searches(samples, (0, best[count] + 1))
        records = fields(results[1]["records"])
        kept = [record for record in fields(plain[1]["records"]) if record["sinr"] > best[count]]
        assert [record["sinr"] for record in records] == [record["sinr"] for record in kept]
        assert [record["delay"] for record in records] == [record["delay"] for record in kept]
        assert [record["last"] for record in records] == [0] * (len(records) - 1) + [1]
        assert results[1]["selected"] == plain[1]["selected"]


def test_floor_equal_to_a_result_passes_it(samples, plain):
    best = sorted_sinr(plain[1])
    results = searches(samples, (0, best[3]))
    records = fields(results[1]["records"])
    assert records[-1]["sinr"] == best[3] and records[-1]["last"] == 1
    assert len(records) == sum(1 for value in best if value >= best[3])


def test_floor_below_the_twelfth_sends_twelve(samples, plain):
    best = sorted_sinr(plain[1])
    results = searches(samples, (0, best[model.FINGERS] + 1))
    assert results[1]["records"] == plain[1]["records"]


def test_floor_above_every_result_sends_none(samples, plain):
    results = searches(samples, (0, sorted_sinr(plain[1])[0] + 1))
    assert results[1]["records"] == [] and results[1]["solutions"] == plain[1]["solutions"]


def test_floor_compares_unsigned(samples, plain):
    results = searches(samples, (0, 0xFFFF))
    assert results[1]["records"] == []
    assert all(0 <= solution[0] <= 0xFFFF for solution in plain[1]["solutions"])
