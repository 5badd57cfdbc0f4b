#!/usr/bin/env python3
"""Energy-profile and candidate vectors from the reference model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import srch_model as model  # noqa: E402

SYMBOL_BITS = 18
SYMBOL_MIN = -(1 << (SYMBOL_BITS - 1))
SYMBOL_MAX = (1 << (SYMBOL_BITS - 1)) - 1


def symbol_value(rng, scale):
    if rng.random() < 0.05:
        return rng.choice((SYMBOL_MIN, SYMBOL_MAX, 0, -1))
    return max(SYMBOL_MIN, min(SYMBOL_MAX, rng.randint(-scale, scale)))


def energy_vectors(lanes, seed):
    rng = random.Random(seed)
    batches = -(-model.HYPOTHESES // lanes)
    shifts = (16, 0, 20, 31)
    words = [lanes, len(shifts)]
    for shift in shifts:
        words.append(shift)
        # Each hypothesis keeps one magnitude over the segments, so that some
        # saturate only once the segments add up
        scales = [1 << rng.randint(4, 17) for _ in range(batches * lanes)]
        profile = [[0, 0] for _ in range(model.HYPOTHESES)]
        for segment in range(model.SEGMENTS):
            sums = {}
            for batch in range(batches):
                for lane in range(lanes):
                    hypothesis = batch * lanes + lane
                    values = [symbol_value(rng, scales[hypothesis]) for _ in range(4)]
                    words.extend(value & ((1 << SYMBOL_BITS) - 1) for value in values)
                    if hypothesis < model.HYPOTHESES:
                        sums[hypothesis, 0] = values[0:2]
                        sums[hypothesis, 1] = values[2:4]
            model.update_profile(profile, sums, shift, segment == 0)
        words.extend(model.profile_word(energy0, energy1) for energy0, energy1 in profile)
    return words


def split_total(rng, total):
    low = max(0, total - model.ENERGY_MAX)
    high = min(model.ENERGY_MAX, total)
    energy0 = rng.randint(low, high)
    return [energy0, total - energy0]


def profile_from_totals(rng, totals):
    return [split_total(rng, total) for total in totals]


def select_profiles(seed):
    rng = random.Random(seed)
    count = model.HYPOTHESES
    full = 2 * model.ENERGY_MAX
    cases = []

    # Directed shapes
    cases.append(("all zero", [[0, 0]] * count))
    cases.append(("flat", [[1000, 2000]] * count))
    plateau = [[0, 0]] * count
    plateau[100:121] = [[model.ENERGY_MAX, model.ENERGY_MAX]] * 21
    cases.append(("saturated plateau", plateau))
    noisy = profile_from_totals(rng, [rng.randint(0, 4000) for _ in range(count)])
    noisy[300:340] = [[model.ENERGY_MAX, model.ENERGY_MAX]] * 40
    cases.append(("plateau in noise", noisy))
    totals = [0] * count
    for start in (10, 50, 200, 400):
        totals[start:start + 2] = [700, 700]
    totals[250:253] = [900, 900, 900]
    cases.append(("adjacent equal peaks", profile_from_totals(rng, totals)))
    totals = [0] * count
    totals[0] = 5000
    totals[1] = 4000
    totals[510] = 100
    totals[511] = 6000
    totals[509] = 50
    cases.append(("edges", profile_from_totals(rng, totals)))
    totals = [0] * count
    totals[0:3] = [10, 20, 5]
    totals[509:512] = [3, 30, 30]
    cases.append(("edge maxima", profile_from_totals(rng, totals)))
    cases.append(("rising", profile_from_totals(rng, [2 * h for h in range(count)])))
    cases.append(("falling", profile_from_totals(rng, [2 * (count - h) for h in range(count)])))
    totals = [0] * count
    for h in rng.sample(range(2, 509, 3), 20):
        totals[h] = rng.randint(1, full)
    cases.append(("sparse peaks", profile_from_totals(rng, totals)))

    # Many maxima with ties
    totals = [rng.choice((50, 60, 70, 80)) if h % 2 else 0 for h in range(count)]
    cases.append(("many tied maxima", profile_from_totals(rng, totals)))
    totals = [0] * count
    for index, h in enumerate(range(3, 3 + 2 * 65, 2)):
        totals[h] = 1000 + index if index < 63 else 900
    cases.append(("65 maxima, last two tied", profile_from_totals(rng, totals)))
    totals = [0] * count
    for index, h in enumerate(range(5, 5 + 2 * 64, 2)):
        totals[h] = 2000 - index
    cases.append(("exactly 64 maxima", profile_from_totals(rng, totals)))
    cases.append(("saturated everywhere", [[model.ENERGY_MAX, model.ENERGY_MAX]] * count))

    # Random profiles
    for index in range(6):
        cases.append((f"random wide {index}",
                      [[rng.randint(0, model.ENERGY_MAX), rng.randint(0, model.ENERGY_MAX)]
                       for _ in range(count)]))
    for index in range(4):
        cases.append((f"random narrow {index}",
                      [[rng.randint(0, 3), rng.randint(0, 3)] for _ in range(count)]))
    for index in range(4):
        top = rng.choice((20, 200, 4000))
        cases.append((f"random medium {index}",
                      [[rng.randint(0, top), rng.randint(0, top)] for _ in range(count)]))
    return cases


def select_vectors(seed):
    cases = select_profiles(seed)
    words = [len(cases)]
    names = []
    for name, profile in cases:
        candidates = model.select_candidates(profile)
        words.extend(model.profile_word(energy0, energy1) for energy0, energy1 in profile)
        words.append(len(candidates))
        words.extend(candidates + [0] * (model.PATHS - len(candidates)))
        names.append(f"{name}: {len(candidates)} candidates")
    return words, names


def write_words(path, words, comment):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for word in words:
            handle.write(f"{word:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("energy", "select"))
    parser.add_argument("output")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.kind == "energy":
        words = energy_vectors(args.lanes, args.seed)
        write_words(args.output, words, f"energy vectors, {args.lanes} lanes, seed {args.seed}")
        print(f"wrote {len(words)} words to {args.output}")
    else:
        words, names = select_vectors(args.seed)
        write_words(args.output, words, f"select vectors, seed {args.seed}")
        for index, name in enumerate(names):
            print(f"case {index}: {name}")
        print(f"wrote {len(words)} words to {args.output}")


if __name__ == "__main__":
    main()
