#!/usr/bin/env python3
"""Testbench cases from synthetic two-antenna signals.

Run python3 model/make_cases.py [--lanes N] [--only NAME ...] [--r1-trials N]
to write tests/cases/<name>.hex for every case. It prints each search's window,
candidates and records, and LANES defaults to the value in rtl/srch_pkg.sv.
"""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import srch_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
PACKAGE = ROOT / "rtl" / "srch_pkg.sv"

FORMAT_VERSION = 2
MAX_TRIGGERS = 8
DEFAULT_SCALE = 0x210
DEFAULT_LOAD = 0x10000

SLOT_SAMPLES = 5120
CYCLES_PER_SAMPLE = 78.125 / 7.68
LATENCY_SAMPLES = 200
EARLY_SAMPLES = 71
JITTER_SAMPLES = 20
TRIGGER_RESIDUE = 440
FIRST_TRIGGER = 1400
TAIL_SAMPLES = 2100
ABORTED_GAP_SAMPLES = 1536
ABORT_SAMPLES = 320
PIPELINE_CYCLES = 400
AFTER_SEARCH_CYCLES = 1100 + 1550 + 100 + 12 * 4

CPICH_POWER = 0.1
PCCPCH_POWER = 10 ** -1.2
OCNS_CODES = (5, 11, 23, 40, 77, 101)
ROLLOFF = 0.22
PULSE_SPAN = 8
TARGET_RMS = 22.0


# Channelization codes

def ovsf_code(spreading_factor, index):
    code = [1]
    length = 1
    while length < spreading_factor:
        length *= 2
        branch = (index * length // spreading_factor) & 1
        code = code + ([-value for value in code] if branch else code)
    return np.array(code, dtype=float)


# Transmitted chips of one cell

def qpsk(rng, count):
    return ((1 - 2 * rng.integers(0, 2, count)) + 1j * (1 - 2 * rng.integers(0, 2, count))) / math.sqrt(2)


def cell_chips(cell, first_chip, count):
    """Unit-power chips of a cell for absolute chips first_chip onwards."""
    rng = np.random.default_rng(cell["seed"])
    chip = np.arange(first_chip, first_chip + count) + cell.get("frame_offset", 0)
    signs_i, signs_q = model.chip_signs(cell["code"], int(chip[0]) % model.FRAME_CHIPS, count)
    scrambling = (np.array(signs_i) + 1j * np.array(signs_q)) / math.sqrt(2)

    # Sum the channels
    total = np.full(count, math.sqrt(CPICH_POWER) * (1 + 1j) / math.sqrt(2))
    other_power = 1 - CPICH_POWER
    if cell.get("pccpch", True):
        symbols = chip // 256
        data = qpsk(rng, int(symbols[-1] - symbols[0]) + 1)[symbols - symbols[0]]
        total = total + math.sqrt(PCCPCH_POWER) * data * ovsf_code(256, 1)[chip % 256]
        other_power -= PCCPCH_POWER
    for code_index in OCNS_CODES:
        symbols = chip // 128
        data = qpsk(rng, int(symbols[-1] - symbols[0]) + 1)[symbols - symbols[0]]
        total = total + math.sqrt(other_power / len(OCNS_CODES)) * data * ovsf_code(128, code_index)[chip % 128]
    return total * scrambling


# Received samples

def raised_cosine(time):
    time = np.asarray(time, dtype=float)
    edge = 1 / (2 * ROLLOFF)
    near_edge = np.isclose(np.abs(time), edge)
    safe = np.where(near_edge, 0.0, time)
    value = np.sinc(safe) * np.cos(np.pi * ROLLOFF * safe) / (1 - (2 * ROLLOFF * safe) ** 2)
    return np.where(near_edge, np.pi / 4 * np.sinc(edge), value)


def pulse_taps(pulse, fraction):
    """Half-chip taps and the index of the first one."""
    if pulse == "hold":
        return np.array([1.0, 1.0]), 0
    offsets = np.arange(-2 * PULSE_SPAN, 2 * PULSE_SPAN + 1)
    return raised_cosine((offsets - fraction) / 2), -2 * PULSE_SPAN


def path_signal(cell, delay, first_position, count, pulse):
    """One path of a cell at half-chip positions first_position onwards."""
    whole = math.floor(delay)
    taps, first_tap = pulse_taps(pulse, delay - whole)
    first_chip = (first_position - whole - first_tap - len(taps)) // 2 - 2
    chip_count = (count + len(taps)) // 2 + 8
    upsampled = np.zeros(2 * chip_count, dtype=complex)
    upsampled[0::2] = cell_chips(cell, first_chip, chip_count)
    filtered = np.convolve(upsampled, taps)
    index = np.arange(first_position, first_position + count) - whole - 2 * first_chip - first_tap
    return filtered[index]


def received_signal(periods, first_position, count, pulse, noise_db, rng):
    """Two antennas of float samples; each period has its own paths."""
    signal = np.zeros((2, count), dtype=complex)
    for period_start, period_end, paths in periods:
        period_end = min(period_end, count)
        if period_end <= period_start:
            continue
        for cell, delay, gains in paths:
            waveform = path_signal(cell, delay, first_position + period_start,
                                   period_end - period_start, pulse)
            for antenna in range(2):
                signal[antenna, period_start:period_end] += gains[antenna] * waveform
    if noise_db is not None:
        power = 10 ** (noise_db / 10)
        noise = rng.normal(0, math.sqrt(power / 2), (2, 2, count))
        noise = noise[:, 0] + 1j * noise[:, 1]
        if pulse == "hold":
            noise[:, 1::2] = noise[:, 0::2][:, :noise[:, 1::2].shape[1]]
        signal += noise
    return signal


def quantize(signal, scale):
    parts = [signal[0].real, signal[0].imag, signal[1].real, signal[1].imag]
    values = [np.clip(np.rint(part * scale), -128, 127).astype(int) for part in parts]
    return [model.pack_sample(*components) for components in zip(*values)]


def agc_scale(signal):
    rms = math.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    return TARGET_RMS / rms if rms > 0 else 1.0


# Trigger points

def read_lanes():
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", PACKAGE.read_text())
    if not match:
        raise SystemExit(f"make_cases: no LANES in {PACKAGE}")
    return int(match.group(1))


def trigger_points(frame_position, count, spacing=SLOT_SAMPLES, aborted=(), replays=False):
    """Triggers whose window start holds for any start within the latency.

    The bench aborts a search within its first ABORT_SAMPLES samples and
    restarts the stream 1,088 samples before the next trigger, so a trigger
    after an aborted one comes sooner. Replays are triggers one sample apart,
    which all search the same window because the bench restarts the stream
    1,088 samples before each of them.
    """
    residue = TRIGGER_RESIDUE - (count - 1 if replays else 0)
    first = FIRST_TRIGGER
    while (frame_position + first - model.MIN_LEAD_SAMPLES) % 512 != residue:
        first += 1
    points = [first]
    for index in range(1, count):
        if replays:
            points.append(points[-1] + 1)
        else:
            points.append(points[-1] + (ABORTED_GAP_SAMPLES if index - 1 in aborted else spacing))
    for point in points:
        windows = {model.window_start(start, (frame_position + start) % model.FRAME_SAMPLES)
                   for start in range(point - LATENCY_SAMPLES, point + EARLY_SAMPLES + 1)}
        if len(windows) != 1:
            raise SystemExit(f"make_cases: window at trigger {point} depends on the latency")
    return points


def check_spacing(points, lanes, aborted=()):
    """Every trigger must find the engine idle and 1,088 contiguous samples."""
    batches = -(-model.HYPOTHESES // lanes)
    search_cycles = 4 * (batches * 256 + lanes // 2) + PIPELINE_CYCLES
    search_samples = search_cycles / CYCLES_PER_SAMPLE
    busy_samples = (search_cycles + AFTER_SEARCH_CYCLES) / CYCLES_PER_SAMPLE
    margins = []
    for index, (previous, point) in enumerate(zip(points, points[1:])):

        # The start-up latency shifts both triggers alike, so only the jitter counts
        gap = point - previous - JITTER_SAMPLES
        if index in aborted:
            margins.append(gap - ABORT_SAMPLES - model.MIN_CONTIGUOUS_SAMPLES)
            continue
        refill = gap - search_samples - model.MIN_CONTIGUOUS_SAMPLES
        idle = gap - busy_samples
        margins.append(min(refill, idle))
    if margins and min(margins) < 0:
        raise SystemExit(f"make_cases: triggers too close for {lanes} lanes ({min(margins):.0f} samples)")
    return min(margins) if margins else None


# Case file

def case_words(name, samples, settings, points, results, lanes):
    counts = [len(result["records"]) for result in results]
    records = [record for result in results for record in result["records"]]
    aborted_mask = sum(1 << index for index in settings.get("aborted", ()))
    header = [FORMAT_VERSION, len(samples), settings["code"], settings["frame_position"],
              settings["scale"], settings["load"], len(points)]
    header += points + [0] * (MAX_TRIGGERS - len(points))
    header += counts + [0] * (MAX_TRIGGERS - len(counts))
    header += [len(records), 1, 1, lanes, aborted_mask, 1, 0, 0, 0]
    words = header + list(samples)
    for record in records:
        words += [record >> 64, (record >> 32) & 0xFFFFFFFF, record & 0xFFFFFFFF]
    words += [model.profile_word(*pair) for pair in results[-1]["profile"]]
    active = results[-1]["candidates"]
    words += [len(active)] + active + [0] * (model.PATHS - len(active))
    words += path_store_table(results[-1]["path_words"])
    words += [result["sinr_min"] for result in results] + [0] * (MAX_TRIGGERS - len(results))
    return words


def path_store_table(path_words):
    """Both path stores of the last search, four words a candidate and zeros past the list.

    The search writes the words of its own candidates only, and the rest of
    each store keeps what earlier searches left, so the bench compares the
    candidates' words alone.
    """
    tables = []
    for store in range(2):
        table = [word for words in path_words for word in words[store]]
        tables += table + [0] * (4 * model.PATHS - len(table))
    return tables


def write_case(name, words):
    if len(words) > 65536:
        raise SystemExit(f"make_cases: {name} has {len(words)} words, over 65,536")
    lines = [f"// generated by model/make_cases.py ({name}); do not edit"]
    lines += [f"{word:08x}" for word in words]
    path = CASES / f"{name}.hex"
    path.write_text("\n".join(lines) + "\n")
    return path


def sinr_db(field):
    value = model.sinr_value(field)
    return f"{10 * math.log10(value):6.1f}" if value > 0 else "  zero"


def report(results):
    for index, result in enumerate(results):
        if result["aborted"]:
            print(f"  search {index}: W={result['start']} t0={result['t0']} K={result['symbol']} "
                  f"candidates={len(result['candidates'])} aborted")
            continue
        floor = f" SINR_MIN=0x{result['sinr_min']:04x}" if result["sinr_min"] else ""
        print(f"  search {index}: W={result['start']} t0={result['t0']} K={result['symbol']} "
              f"candidates={len(result['candidates'])} selected={len(result['selected'])} "
              f"records={len(result['records'])}{floor}")
        for record in result["records"][:4]:
            fields = model.record_fields(record)
            print(f"    delay {fields['delay']:3d}  sinr {sinr_db(fields['sinr'])} dB  "
                  f"exp {fields['weight_exp']:3d}  weights {fields['weights']}")


# Cases

def rayleigh(rng, power_db):
    amplitude = math.sqrt(10 ** (power_db / 10) / 2)
    return tuple(complex(*rng.normal(0, amplitude, 2)) for _ in range(2))


def synthesize(settings, count, periods, noise_db, pulse, rng):
    if not periods:
        return [0] * count, 0.0
    signal = received_signal(periods, settings["frame_position"], count, pulse, noise_db, rng)
    scale = settings.get("agc", 1.0) * agc_scale(signal)
    return quantize(signal, scale), scale


def case_workload(rng):
    settings = dict(code=37, frame_position=int(rng.integers(0, model.FRAME_SAMPLES)),
                    scale=DEFAULT_SCALE, load=DEFAULT_LOAD)
    serving = dict(code=37, seed=101)
    neighbour = dict(code=213, seed=102, frame_offset=12345)
    paths = [(serving, 40, rayleigh(rng, 0)), (serving, 47, rayleigh(rng, -3)),
             (serving, 131, rayleigh(rng, -6)), (serving, 302.5, rayleigh(rng, -9)),
             (neighbour, 88, rayleigh(rng, -4)), (neighbour, 250, rayleigh(rng, -8))]
    return settings, 6, lambda count, starts: [(0, count, paths)], -3.0, "raised_cosine"


def case_pccpch_interferer(rng):
    settings = dict(code=64, frame_position=int(rng.integers(0, model.FRAME_SAMPLES)),
                    scale=DEFAULT_SCALE, load=DEFAULT_LOAD)
    serving = dict(code=64, seed=201)
    interferer = dict(code=4000, seed=202, frame_offset=20000)
    paths = [(serving, 180, (0.8 + 0.3j, -0.2 + 0.7j)),
             (interferer, 97, (0.9 - 0.4j, 0.3 - 0.6j))]
    return settings, 3, lambda count, starts: [(0, count, paths)], 4.5, "raised_cosine"


def case_moving_paths(rng):
    settings = dict(code=500, frame_position=int(rng.integers(0, model.FRAME_SAMPLES)),
                    scale=DEFAULT_SCALE, load=DEFAULT_LOAD)
    serving = dict(code=500, seed=301)
    interferer = dict(code=777, seed=302, frame_offset=5000)

    def periods(count, starts):
        window_end = model.SEGMENTS * 512 + model.HYPOTHESES - 2
        edges = [0] + [(start + window_end + following) // 2
                       for start, following in zip(starts, starts[1:])] + [count]
        result = []
        for index, (start, end) in enumerate(zip(edges, edges[1:])):
            moved = [(serving, 100 + 9 * index, rayleigh(rng, 0)),
                     (serving, 260 - 14 * index, rayleigh(rng, -2)),
                     (serving, 400 + 5 * index, rayleigh(rng, -5)),
                     (interferer, 30, rayleigh(rng, -6))]
            result.append((start, end, moved))
        return result

    return settings, 3, periods, -3.0, "raised_cosine"


def case_aborted_third(rng):
    settings, _, periods, noise_db, pulse = case_moving_paths(rng)
    settings["aborted"] = (2,)
    return settings, 4, periods, noise_db, pulse


def case_aborted_second(rng):
    settings, _, periods, noise_db, pulse = case_moving_paths(rng)
    settings["aborted"] = (1,)
    return settings, 3, periods, noise_db, pulse


def case_aborted_end(rng):
    settings, _, periods, noise_db, pulse = case_workload(rng)
    settings["aborted"] = (1,)
    settings["replays"] = True
    return settings, 3, periods, noise_db, pulse


def case_zeros(rng):
    settings = dict(code=3, frame_position=int(rng.integers(0, model.FRAME_SAMPLES)),
                    scale=DEFAULT_SCALE, load=DEFAULT_LOAD)
    return settings, 2, lambda count, starts: [], None, "raised_cosine"


def case_plateau(rng):
    settings = dict(code=1234, frame_position=int(rng.integers(0, model.FRAME_SAMPLES)),
                    scale=0x208, load=DEFAULT_LOAD, agc=1.4)
    serving = dict(code=1234, seed=501)
    paths = [(serving, 221, (1.0 + 0.2j, 0.4 - 0.9j))]
    return settings, 2, lambda count, starts: [(0, count, paths)], -12.0, "raised_cosine"


def case_adjacent_peaks(rng):
    settings = dict(code=88, frame_position=2 * int(rng.integers(0, model.FRAME_CHIPS)),
                    scale=DEFAULT_SCALE, load=DEFAULT_LOAD)
    serving = dict(code=88, seed=601)
    paths = [(serving, 150, rayleigh(rng, 0)), (serving, 170, rayleigh(rng, 0))]
    return settings, 2, lambda count, starts: [(0, count, paths)], -3.0, "hold"


def case_frame_wrap(rng):
    settings = dict(code=4500, scale=DEFAULT_SCALE, load=DEFAULT_LOAD,
                    frame_position=512 * 138 + TRIGGER_RESIDUE + model.MIN_LEAD_SAMPLES - FIRST_TRIGGER)
    serving = dict(code=4500, seed=701)
    paths = [(serving, 12, rayleigh(rng, 0)), (serving, 500, rayleigh(rng, -3)),
             (serving, 255, rayleigh(rng, -6))]
    return settings, 3, lambda count, starts: [(0, count, paths)], -3.0, "raised_cosine"


def case_frame_wrap_load(rng):
    settings, _, periods, noise_db, pulse = case_frame_wrap(rng)
    settings["load"] = 0x1800000
    return settings, 2, periods, noise_db, pulse


def case_saturated_ties(rng):
    settings = dict(code=9, frame_position=int(rng.integers(0, model.FRAME_SAMPLES)),
                    scale=0x204, load=DEFAULT_LOAD)
    serving = dict(code=9, seed=801)
    paths = [(serving, 100, (1.0, 1.0j))]
    return settings, 2, lambda count, starts: [(0, count, paths)], 0.0, "raised_cosine"


# Case checks

def profile_totals(result):
    return [energy0 + energy1 for energy0, energy1 in result["profile"]]


def check_zeros(results):
    return all(not result["selected"] and not result["records"] for result in results)


def check_plateau(results):
    totals = profile_totals(results[0])
    top = 2 * model.ENERGY_MAX
    runs = [h for h in range(1, model.HYPOTHESES) if totals[h] == top and totals[h - 1] != top]
    for first in runs:
        length = next(index for index in range(first, model.HYPOTHESES + 1)
                      if index == model.HYPOTHESES or totals[index] != top) - first
        inside = [h for h in results[0]["selected"] if first <= h < first + length]
        if length >= 3 and inside == [first]:
            return True
    return False


def check_adjacent_peaks(results):
    totals = profile_totals(results[0])
    pairs_equal = all(totals[h] == totals[h + 1] for h in range(0, model.HYPOTHESES, 2))
    return pairs_equal and all(h % 2 == 0 for h in results[0]["selected"])


def check_saturated_ties(results):
    totals = profile_totals(results[0])
    tied = [h for h in range(1, model.HYPOTHESES - 1)
            if totals[h] == 2 * model.ENERGY_MAX and totals[h - 1] < totals[h]]
    return len(tied) > model.PATHS and results[0]["selected"] == tied[:model.PATHS]


def check_moving_paths(results):
    lists = [result["candidates"] for result in results[1:]] + [results[-1]["selected"]]
    return all(first != second for first, second in zip(lists, lists[1:]))


def check_aborted(results):
    """The search after an aborted one keeps its list, which differs from the other bank's."""
    for index, result in enumerate(results[:-1]):
        if not result["aborted"]:
            continue
        following = results[index + 1]["candidates"]
        stale = results[index - 1]["candidates"] if index > 0 else []
        if not following or following != result["candidates"] or following == stale:
            return False
    return any(result["aborted"] for result in results) and not results[-1]["aborted"]


def check_aborted_end(results):
    """Three searches of one window, the second aborted, the third on the list it kept."""
    windows = {(result["t0"], result["symbol"]) for result in results}
    aborted = [result["aborted"] for result in results]
    return (len(windows) == 1 and aborted == [False, True, False]
            and results[2]["candidates"] == results[0]["selected"] and results[2]["records"])


def check_frame_wrap(results):
    return any(result["symbol"] + model.SEGMENTS > model.SYMBOLS_PER_FRAME and result["candidates"]
               for result in results)


CASE_BUILDERS = {
    "workload": (case_workload, 11, None),
    "pccpch_interferer": (case_pccpch_interferer, 12, None),
    "moving_paths": (case_moving_paths, 13, check_moving_paths),
    "zeros": (case_zeros, 14, check_zeros),
    "plateau": (case_plateau, 15, check_plateau),
    "adjacent_peaks": (case_adjacent_peaks, 16, check_adjacent_peaks),
    "saturated_ties": (case_saturated_ties, 18, check_saturated_ties),
    "frame_wrap": (case_frame_wrap, 17, check_frame_wrap),
    "frame_wrap_load": (case_frame_wrap_load, 19, check_frame_wrap),
    "aborted_third": (case_aborted_third, 20, check_aborted),
    "aborted_second": (case_aborted_second, 21, check_aborted),
    "aborted_end": (case_aborted_end, 22, check_aborted_end),
}


def build_case(name, lanes):
    builder, seed, check = CASE_BUILDERS[name]
    rng = np.random.default_rng(seed)
    settings, trigger_count, periods, noise_db, pulse = builder(rng)
    aborted = settings.get("aborted", ())
    replays = settings.get("replays", False)
    points = trigger_points(settings["frame_position"], trigger_count, aborted=aborted, replays=replays)
    margin = None if replays else check_spacing(points, lanes, aborted)
    count = points[-1] + TAIL_SAMPLES
    starts = [model.window_start(point, (settings["frame_position"] + point) % model.FRAME_SAMPLES)[0]
              for point in points]
    path_periods = periods(count, starts)
    samples, scale = synthesize(settings, count, path_periods, noise_db, pulse, rng)
    results = model.run_searches(samples, settings["frame_position"], settings["code"],
                                 settings["scale"], settings["load"], points, aborted)
    last_read = results[-1]["t0"] + 512 * (model.SEGMENTS - 1) + model.SEGMENT_SAMPLES
    if last_read > count:
        raise SystemExit(f"make_cases: {name} ends before its last window")
    if check is not None and not check(results):
        raise SystemExit(f"make_cases: {name} lacks the property it was made for")
    signal = dict(scale=scale, periods=path_periods, noise_db=noise_db, pulse=pulse)
    return settings, samples, points, results, margin, signal


# SINR floor cases
#
# Each takes a case as far as its run's 1.0 test goes, then replays that test's last window with
# SINR_MIN set from the search's own results. ("above", k) puts the floor one step above the
# (k + 1)-th best sinr field, so that exactly k records are due, and ("equal", k) puts it on the
# k-th best field, so that the last record sent has exactly the floor.

FLOOR_CASES = {
    "workload_floor": ("workload", 5, (("above", 0), ("above", 1))),
    "adjacent_peaks_floor": ("adjacent_peaks", 2, (("equal", 11),)),
    "moving_paths_floor": ("moving_paths", 2, (("above", 12),)),
}

# A replayed trigger starts its search within this many samples of its point
REPLAY_LATENCY_SAMPLES = 2


def floor_for(solutions, rule):
    """SINR_MIN that lets exactly the rule's count of records through, or None."""
    kind, count = rule
    fields = sorted((solution[0] for solution in solutions), reverse=True)
    if kind == "above":
        if len(fields) <= count or (count > 0 and fields[count] + 1 > fields[count - 1]):
            return None
        return fields[count] + 1
    if not 0 < count <= len(fields) or (count < len(fields) and fields[count] == fields[count - 1]):
        return None
    return fields[count - 1]


def build_floor_case(name, lanes):
    base, used, rules = FLOOR_CASES[name]
    settings, samples, points, _, _, signal = build_case(base, lanes)
    settings = dict(settings, aborted=tuple(index for index in settings.get("aborted", ()) if index < used))
    frame_position = settings["frame_position"]

    # Replay the last window of the 1.0 test once for each floor
    last = points[used - 1]
    points = points[:used] + [last + 1 + index for index in range(len(rules))]
    window = model.window_start(last, (frame_position + last) % model.FRAME_SAMPLES)
    for point in points[used:]:
        windows = {model.window_start(start, (frame_position + start) % model.FRAME_SAMPLES)
                   for start in range(point, point + REPLAY_LATENCY_SAMPLES + 1)}
        if windows != {window}:
            raise SystemExit(f"make_cases: {name} replay at {point} leaves the window of {last}")

    # Set each floor from the search's results without one, then search again with the floors
    arguments = (samples, frame_position, settings["code"], settings["scale"], settings["load"], points,
                 settings["aborted"])
    plain = model.run_searches(*arguments)
    floors = [0] * used + [floor_for(result["solutions"], rule) for result, rule in zip(plain[used:], rules)]
    if None in floors:
        raise SystemExit(f"make_cases: {name} has no floor for rule {rules[floors.index(None) - used]}")
    results = model.run_searches(*arguments, floors)
    for result, (kind, count) in zip(results[used:], rules):
        if len(result["records"]) != count:
            raise SystemExit(f"make_cases: {name} floor 0x{result['sinr_min']:04x} lets "
                             f"{len(result['records'])} records through, not {count}")
    if [result["records"] for result in results[:used]] != [result["records"] for result in plain[:used]]:
        raise SystemExit(f"make_cases: {name} changes the records of {base}")
    return settings, samples, points, results, None, signal


# Study of the P-CCPCH case

def pulse_energy(fraction, pulse):
    if pulse == "hold":
        return 1.0
    offsets = np.arange(-PULSE_SPAN - 2, PULSE_SPAN + 3)
    return float(np.sum(raised_cosine(offsets + fraction) ** 2))


def true_channel(settings, signal, est_shift, delay):
    """Pilot vector and interference covariance in estimate units, no load."""
    scale = signal["scale"] / 2 ** est_shift
    channel = np.zeros(2, dtype=complex)
    covariance = np.zeros((2, 2), dtype=complex)
    _, _, paths = signal["periods"][0]
    for cell, path_delay, gains in paths:
        gains = np.array(gains)
        if cell["code"] == settings["code"] and path_delay == delay:
            channel += 256 * scale * gains * math.sqrt(CPICH_POWER) * (1 + 1j)
        else:
            fraction = ((delay - path_delay) / 2) % 1
            covariance += 512 * scale ** 2 * pulse_energy(fraction, signal["pulse"]) * np.outer(gains, gains.conj())
    noise = 10 ** (signal["noise_db"] / 10) * signal["scale"] ** 2 + 2 / 12
    covariance += 512 * noise / 4 ** est_shift * np.eye(2)
    return channel, covariance


def estimate(snapshots, load_term):
    mean = snapshots.mean(axis=0)
    covariance = np.einsum("ni,nj->ij", snapshots, snapshots.conj()) / len(snapshots)
    covariance = covariance - np.outer(mean, mean.conj()) + load_term * np.eye(2)
    weights = np.linalg.solve(covariance, mean)
    return float(np.real(mean.conj() @ weights)), weights


def complex_weights(values):
    return np.array([complex(values[0], values[1]), complex(values[2], values[3])])


def study_pccpch(settings, samples, results, signal, trials):
    energy_shift, est_shift = model.scale_fields(settings["scale"])
    _, _, paths = signal["periods"][0]
    delay = paths[0][1]
    channel, covariance = true_channel(settings, signal, est_shift, delay)
    true_weights = np.linalg.solve(covariance, channel)
    true_sinr = float(np.real(channel.conj() @ true_weights))
    print(f"  true SINR at delay {delay}: {true_sinr:.2f} ({10 * math.log10(true_sinr):.1f} dB), "
          f"weights {np.round(true_weights, 5)}")

    # Compare the model with floating point on the same path-store words
    array = model.sample_array(samples)
    worst_sinr = worst_weight = 0.0
    for index, result in enumerate(results):
        if delay not in result["candidates"]:
            continue
        path = result["candidates"].index(delay)
        ps0, ps1 = result["path_words"][path]
        sinr_field, weight_exp, weights = result["solutions"][path]
        sums = [model.segment_sums(array, result["t0"], result["symbol"], settings["code"], segment)[delay]
                for segment in range(model.SEGMENTS)]
        integer_estimates = np.array([[complex(*(model.scale_estimate(int(value), est_shift) for value in antenna))
                                       for antenna in segment] for segment in sums])
        exact_estimates = np.array([[complex(*antenna) / 2 ** est_shift for antenna in segment] for segment in sums])
        load_term = settings["load"] / 16
        float_sinr, float_weights = estimate(integer_estimates, load_term)
        exact_sinr, _ = estimate(exact_estimates, load_term)
        model_sinr = model.sinr_value(sinr_field)
        model_weights = complex_weights(model.weight_values(weight_exp, weights))
        sinr_error = abs(model_sinr / float_sinr - 1)
        weight_error = np.linalg.norm(model_weights - float_weights) / np.linalg.norm(float_weights)
        worst_sinr = max(worst_sinr, sinr_error)
        worst_weight = max(worst_weight, weight_error)
        print(f"  search {index}: model SINR {model_sinr:.3f}, floating point {float_sinr:.3f} "
              f"(unscaled sums {exact_sinr:.3f}), relative error {sinr_error:.2e}")
        print(f"    model weights {np.round(model_weights, 5)}")
        print(f"    float weights {np.round(float_weights, 5)}, relative error {weight_error:.2e}")
    print(f"  model against floating point: SINR within {worst_sinr:.2e}, weights within {worst_weight:.2e}")

    if trials:
        study_snapshots(settings, signal, est_shift, delay, true_sinr, trials)


def study_snapshots(settings, signal, est_shift, delay, true_sinr, trials):
    """Median ratio of estimated to true SINR over fresh signal draws."""
    ratios = {}
    _, _, paths = signal["periods"][0]
    for trial in range(trials):
        rng = np.random.default_rng(1000 + trial)
        for pccpch in (True, False):
            trial_paths = [(dict(cell, seed=cell["seed"] * 1000 + trial, pccpch=pccpch), path_delay, gains)
                           for cell, path_delay, gains in paths]
            count = model.SEGMENTS * 512 + model.HYPOTHESES
            raw = received_signal([(0, count, trial_paths)], 0, count, signal["pulse"], signal["noise_db"], rng)
            words = quantize(raw, signal["scale"])
            array = model.sample_array(words).astype(float)
            received = array[:, 0::2] + 1j * array[:, 1::2]
            signs_i, signs_q = model.chip_signs(settings["code"], 0, 4 * model.SEGMENT_CHIPS)
            code = np.array(signs_i) + 1j * np.array(signs_q)
            products = received[delay + 2 * np.arange(4 * model.SEGMENT_CHIPS)] * code.conj()[:, None]
            products /= 2 ** est_shift
            for length in (256, 64):
                snapshots = products.reshape(-1, length, 2).sum(axis=1)
                sinr, _ = estimate(snapshots, 0.0)
                key = (length, pccpch)
                ratios.setdefault(key, []).append(sinr / (true_sinr * length / 256))
    for (length, pccpch), values in sorted(ratios.items(), reverse=True):
        print(f"  {length:3d}-chip sums, P-CCPCH {'on ' if pccpch else 'off'}: median estimate/true "
              f"{np.median(values):.2f} over {trials} draws")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--lanes", type=int, default=None)
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--r1-trials", type=int, default=0)
    arguments = parser.parse_args()
    lanes = arguments.lanes or read_lanes()

    CASES.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in arguments.only or list(CASE_BUILDERS) + list(FLOOR_CASES):
        builder = build_floor_case if name in FLOOR_CASES else build_case
        settings, samples, points, results, margin, signal = builder(name, lanes)
        words = case_words(name, samples, settings, points, results, lanes)
        path = write_case(name, words)
        total += len(samples)
        margin_text = f"{margin:.0f}" if margin is not None else "-"
        print(f"{name}: {len(samples)} samples, triggers {points}, spacing margin {margin_text} samples, "
              f"{len(words)} words to {path.relative_to(ROOT)}")
        report(results)
        if name == "pccpch_interferer":
            study_pccpch(settings, samples, results, signal, arguments.r1_trials)
    print(f"make_cases: {total} samples in all, LANES {lanes}")


if __name__ == "__main__":
    main()
