# Candidate lists around aborted searches

import numpy as np
import pytest

import srch_model as model

CODE = 300
FRAME_POSITION = 1000
STARTS = (1400, 3500, 5600, 7700, 9800)


@pytest.fixture(scope="module")
def samples():
    rng = np.random.default_rng(7)
    components = rng.integers(-40, 41, (STARTS[-1] + 2600, 4))
    return [model.pack_sample(*map(int, row)) for row in components]


def searches(samples, aborted=(), starts=STARTS):
    return model.run_searches(samples, FRAME_POSITION, CODE, 0x210, 0x10000, starts, aborted)


@pytest.fixture(scope="module")
def plain(samples):
    results = searches(samples)
    selections = [tuple(result["selected"]) for result in results]
    assert len(set(selections)) == len(selections)
    return results


def test_aborted_search_swaps_but_selects_nothing(samples, plain):
    results = searches(samples, aborted=(2,))
    aborted = results[2]
    assert aborted["aborted"] and aborted["selected"] is None and aborted["records"] == []
    assert aborted["candidates"] == plain[1]["selected"]
    assert results[:2] == plain[:2]


def test_search_after_the_third_uses_the_second_list(samples, plain):
    results = searches(samples, aborted=(2,))
    following = results[3]
    assert following["candidates"] == plain[1]["selected"]
    assert following["candidates"] != plain[0]["selected"]
    records, _ = model.search_records(following["candidates"], following["path_words"], 0x10000)
    assert following["records"] == records and records
    print(f"search 3 keeps {len(following['candidates'])} candidates, {len(records)} records")


def test_search_after_the_second_uses_the_first_list(samples, plain):
    results = searches(samples, aborted=(1,))
    assert results[1]["candidates"] == plain[0]["selected"]
    assert results[2]["candidates"] == plain[0]["selected"]
    assert results[3]["candidates"] == results[2]["selected"]


def test_two_aborted_searches_in_a_row(samples, plain):
    results = searches(samples, aborted=(1, 2))
    assert [results[index]["candidates"] for index in (1, 2, 3)] == [plain[0]["selected"]] * 3
    assert results[4]["candidates"] == results[3]["selected"]


def test_aborted_first_search_leaves_both_lists_empty(samples):
    results = searches(samples, aborted=(0,), starts=STARTS[:2])
    assert results[0]["candidates"] == [] and results[1]["candidates"] == []
    assert results[1]["records"] == [] and results[1]["selected"]


def test_later_searches_follow_their_own_windows(samples, plain):
    results = searches(samples, aborted=(2,))
    for index in (3, 4):
        assert results[index]["profile"] == plain[index]["profile"]
        assert results[index]["selected"] == plain[index]["selected"]
