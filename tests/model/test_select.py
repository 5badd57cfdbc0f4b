# Candidate selection checks

import random

import srch_model as model


def profile_from(totals):
    return [(total, 0) for total in totals]


def flat(value=0):
    return [value] * model.HYPOTHESES


def test_all_zero_gives_none():
    assert model.select_candidates(profile_from(flat())) == []


def test_flat_gives_none():
    assert model.select_candidates(profile_from(flat(900))) == []


def test_saturated_plateau_gives_its_first_hypothesis():
    totals = flat(10)
    for h in range(200, 205):
        totals[h] = 2 * model.ENERGY_MAX
    profile = [(model.ENERGY_MAX, model.ENERGY_MAX) if total > 10 else (10, 0) for total in totals]
    assert model.select_candidates(profile) == [200]


def test_adjacent_equal_peaks_give_the_smaller():
    totals = flat(5)
    totals[100] = totals[101] = 700
    assert model.select_candidates(profile_from(totals)) == [100]


def test_edges_are_never_candidates():
    totals = flat(5)
    totals[0] = totals[511] = 1000
    assert model.select_candidates(profile_from(totals)) == []


def test_first_and_last_inner_hypotheses_can_be_candidates():
    totals = flat(5)
    totals[1] = totals[510] = 900
    assert model.select_candidates(profile_from(totals)) == [1, 510]


def test_antennas_are_summed():
    profile = [(0, 0)] * model.HYPOTHESES
    profile[50] = (3, 4)
    profile[52] = (6, 0)
    profile[51] = (2, 2)
    assert model.select_candidates(profile) == [50, 52]


def test_strongest_sixty_four_with_ties_to_smaller():
    totals = flat(0)
    peaks = list(range(2, 502, 5))
    for h in peaks:
        totals[h] = 300
    for h in peaks[-10:]:
        totals[h] = 400
    chosen = model.select_candidates(profile_from(totals))
    assert chosen == sorted(peaks[-10:] + peaks[:54])


def test_random_profiles_follow_the_rule():
    rng = random.Random(3)
    for trial in range(200):
        top = rng.choice((3, 50, 2 * model.ENERGY_MAX))
        totals = [rng.randint(0, top) for _ in range(model.HYPOTHESES)]
        chosen = model.select_candidates(profile_from(totals))
        maxima = [h for h in range(1, 511) if totals[h] > totals[h - 1] and totals[h] >= totals[h + 1]]
        assert chosen == sorted(chosen)
        assert len(chosen) == min(64, len(maxima))
        assert all(later - earlier > 1 for earlier, later in zip(chosen, chosen[1:]))
        weakest = min(totals[h] for h in chosen) if chosen else None
        for h in set(maxima) - set(chosen):
            assert totals[h] < weakest or (totals[h] == weakest and h > max(
                c for c in chosen if totals[c] == weakest))
    print(f"{trial + 1} random profiles")
