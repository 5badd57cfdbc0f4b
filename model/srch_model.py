# Eliasite-SRCH reference model

import numpy as np

HYPOTHESES = 512
PATHS = 64
FINGERS = 12
SEGMENTS = 4
SEGMENT_CHIPS = 256
FRAME_CHIPS = 38400
FRAME_SAMPLES = 2 * FRAME_CHIPS
SYMBOLS_PER_FRAME = FRAME_CHIPS // SEGMENT_CHIPS
MIN_LEAD_SAMPLES = 576
MIN_CONTIGUOUS_SAMPLES = 1088
SEGMENT_SAMPLES = 2 * SEGMENT_CHIPS + HYPOTHESES - 2

ENERGY_MAX = 65535
ESTIMATE_MAX = 16383
SINR_MAX_FIELD = 0xFFFF
WEIGHT_MIN = -2048
WEIGHT_MAX = 2047
EXPONENT_MIN = -32
EXPONENT_MAX = 31
NORMAL_BITS = 17
RECIPROCAL_MAX = (1 << NORMAL_BITS) - 1
SEED = (123362, 110376, 99864, 91181, 83886, 77672, 72316, 67650)

CODE_PERIOD = (1 << 18) - 1
Q_OFFSET = 131072
REGISTER_BITS = 18
X_MASK_BITS = (4, 6, 15)
Y_MASK_BITS = (5, 6, 8, 9, 10, 11, 12, 13, 14, 15)


# Word helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


def normalize(value, bits=NORMAL_BITS):
    length = value.bit_length()
    if length >= bits:
        return value >> (length - bits)
    return value << (bits - length)


def fit_shift(values, low, high):
    shift = 0
    while any(not low <= (value >> shift) <= high for value in values):
        shift += 1
    return shift


# Sample window

def unpack_sample(word):
    return tuple(to_signed(word >> shift, 8) for shift in (0, 8, 16, 24))


def pack_sample(i0, q0, i1, q1):
    return sum(to_unsigned(value, 8) << shift
               for value, shift in zip((i0, q0, i1, q1), (0, 8, 16, 24)))


def window_start(write_pointer, next_frame_position):
    """Window start t0 and first symbol K for a search starting at W."""
    frame_position = (next_frame_position - MIN_LEAD_SAMPLES) % FRAME_SAMPLES
    t0 = write_pointer - MIN_LEAD_SAMPLES - frame_position % 512
    return t0, frame_position // 512


def segment_range(t0, segment):
    first = t0 + 512 * segment
    return first, first + SEGMENT_SAMPLES - 1


# Scrambling code of 3GPP TS 25.213 (Spreading and modulation (FDD)), section 5.2.2

_sequences = {}
_frame_codes = {}


def parity(value):
    return bin(value).count("1") & 1


def m_sequence(feedback, start):
    bits = list(start) + [0] * (CODE_PERIOD - REGISTER_BITS)
    for i in range(CODE_PERIOD - REGISTER_BITS):
        total = 0
        for tap in feedback:
            total ^= bits[i + tap]
        bits[i + REGISTER_BITS] = total
    return bits


def x_sequence():
    if "x" not in _sequences:
        _sequences["x"] = m_sequence((0, 7), [1] + [0] * (REGISTER_BITS - 1))
    return _sequences["x"]


def y_sequence():
    if "y" not in _sequences:
        _sequences["y"] = m_sequence((0, 5, 7, 10), [1] * REGISTER_BITS)
    return _sequences["y"]


def scrambling_code(code_number):
    """Frame of code n from the Gold-code definition, as bits (1 for -1)."""
    if code_number not in _frame_codes:
        x = x_sequence()
        y = y_sequence()

        def z(i):
            return x[(i + code_number) % CODE_PERIOD] ^ y[i]

        chips_i = [z(i) for i in range(FRAME_CHIPS)]
        chips_q = [z((i + Q_OFFSET) % CODE_PERIOD) for i in range(FRAME_CHIPS)]
        _frame_codes[code_number] = (chips_i, chips_q)
    return _frame_codes[code_number]


def chip_signs(code_number, first_chip, count):
    chips_i, chips_q = scrambling_code(code_number)
    signs_i = [1 - 2 * chips_i[(first_chip + c) % FRAME_CHIPS] for c in range(count)]
    signs_q = [1 - 2 * chips_q[(first_chip + c) % FRAME_CHIPS] for c in range(count)]
    return signs_i, signs_q


# Code generator registers
#
# Bit k of a register state holds element i + k of its sequence, so bit 0 is
# the element that leaves next and bit 17 the one just computed.

X_FEEDBACK = (0, 7)
Y_FEEDBACK = (0, 5, 7, 10)
X_MASK = sum(1 << bit for bit in X_MASK_BITS)
Y_MASK = sum(1 << bit for bit in Y_MASK_BITS)
FRAME_START_Y = (1 << REGISTER_BITS) - 1


def register_step(state, feedback):
    new_bit = 0
    for tap in feedback:
        new_bit ^= (state >> tap) & 1
    return (state >> 1) | (new_bit << (REGISTER_BITS - 1))


def register_run(state, feedback, steps):
    for _ in range(steps):
        state = register_step(state, feedback)
    return state


def jump_matrix(feedback, steps):
    """Columns of the GF(2) matrix that advances a state by the given steps."""
    return [register_run(1 << bit, feedback, steps) for bit in range(REGISTER_BITS)]


def matrix_apply(columns, state):
    result = 0
    for bit in range(REGISTER_BITS):
        if (state >> bit) & 1:
            result ^= columns[bit]
    return result


def matrix_rows(columns):
    return [sum(((columns[bit] >> row) & 1) << bit for bit in range(REGISTER_BITS))
            for row in range(REGISTER_BITS)]


X_JUMP = jump_matrix(X_FEEDBACK, SEGMENT_CHIPS)
Y_JUMP = jump_matrix(Y_FEEDBACK, SEGMENT_CHIPS)


def frame_start_state(code_number):
    return register_run(1, X_FEEDBACK, code_number), FRAME_START_Y


def symbol_start_state(code_number, symbol):
    x_state, y_state = frame_start_state(code_number)
    for _ in range(symbol % SYMBOLS_PER_FRAME):
        x_state = matrix_apply(X_JUMP, x_state)
        y_state = matrix_apply(Y_JUMP, y_state)
    return x_state, y_state


def generator_chips(x_state, y_state, count):
    """Chip bits (1 for -1) and end state of the generator registers."""
    chips_i = []
    chips_q = []
    for _ in range(count):
        chips_i.append((x_state ^ y_state) & 1)
        chips_q.append(parity(x_state & X_MASK) ^ parity(y_state & Y_MASK))
        x_state = register_step(x_state, X_FEEDBACK)
        y_state = register_step(y_state, Y_FEEDBACK)
    return chips_i, chips_q, (x_state, y_state)


# Search

def sample_array(words):
    return np.array([unpack_sample(word) for word in words], dtype=np.int64)


def segment_sums(samples, t0, symbol, code_number, segment):
    """Symbol sums of one segment: array [hypothesis, antenna, re/im]."""
    first, last = segment_range(t0, segment)
    window = samples[first:last + 1]
    signs_i, signs_q = chip_signs(code_number, SEGMENT_CHIPS * (symbol + segment), SEGMENT_CHIPS)
    chip_i = np.array(signs_i, dtype=np.int64)
    chip_q = np.array(signs_q, dtype=np.int64)
    index = np.arange(HYPOTHESES)[:, None] + 2 * np.arange(SEGMENT_CHIPS)[None, :]
    sums = np.zeros((HYPOTHESES, 2, 2), dtype=np.int64)
    for antenna in range(2):
        real = window[index, 2 * antenna]
        imag = window[index, 2 * antenna + 1]
        sums[:, antenna, 0] = (real * chip_i + imag * chip_q).sum(axis=1)
        sums[:, antenna, 1] = (imag * chip_i - real * chip_q).sum(axis=1)
    return sums


def symbol_sum(sample_words, t0, symbol, code_number, segment, hypothesis, antenna):
    """One symbol sum chip by chip, as a cross-check of segment_sums."""
    signs_i, signs_q = chip_signs(code_number, SEGMENT_CHIPS * (symbol + segment), SEGMENT_CHIPS)
    real_sum = imag_sum = 0
    for c in range(SEGMENT_CHIPS):
        components = unpack_sample(sample_words[t0 + 512 * segment + hypothesis + 2 * c])
        real, imag = components[2 * antenna], components[2 * antenna + 1]
        real_sum += real * signs_i[c] + imag * signs_q[c]
        imag_sum += imag * signs_i[c] - real * signs_q[c]
    return real_sum, imag_sum


def update_profile(profile, sums, energy_shift, first_segment):
    for hypothesis in range(HYPOTHESES):
        for antenna in range(2):
            real, imag = (int(value) for value in sums[hypothesis, antenna])
            energy = min(ENERGY_MAX, (real * real + imag * imag) >> energy_shift)
            if not first_segment:
                energy = min(ENERGY_MAX, profile[hypothesis][antenna] + energy)
            profile[hypothesis][antenna] = energy


def select_candidates(profile):
    total = [energy0 + energy1 for energy0, energy1 in profile]
    maxima = [h for h in range(1, HYPOTHESES - 1)
              if total[h] > total[h - 1] and total[h] >= total[h + 1]]
    strongest = sorted(maxima, key=lambda h: (-total[h], h))[:PATHS]
    return sorted(strongest)


def profile_word(energy0, energy1):
    return energy0 | (energy1 << 16)


def search(samples, t0, symbol, code_number, energy_shift, est_shift, candidates):
    """Energy profile and path-store words of one completed search."""
    profile = [[0, 0] for _ in range(HYPOTHESES)]
    estimates = [[] for _ in candidates]
    for segment in range(SEGMENTS):
        sums = segment_sums(samples, t0, symbol, code_number, segment)
        update_profile(profile, sums, energy_shift, segment == 0)
        for path, delay in enumerate(candidates):
            estimates[path].append(tuple(scale_estimate(int(sums[delay, antenna, part]), est_shift)
                                         for antenna in range(2) for part in range(2)))
    path_words = [path_store_words(path_estimates) for path_estimates in estimates]
    return [tuple(pair) for pair in profile], path_words


# Path estimates

def scale_estimate(value, est_shift):
    return clamp(value >> est_shift, -ESTIMATE_MAX, ESTIMATE_MAX)


def path_store_words(estimates):
    ps0 = [0, 0, 0, 0]
    ps1 = [0, 0, 0, 0]
    for re0, im0, re1, im1 in estimates:
        terms0 = (re0, im0, re1, im1)
        terms1 = (re0 * re0 + im0 * im0,
                  re1 * re1 + im1 * im1,
                  re0 * re1 + im0 * im1,
                  im0 * re1 - re0 * im1)
        ps0 = [to_unsigned(total + term, 32) for total, term in zip(ps0, terms0)]
        ps1 = [to_unsigned(total + term, 32) for total, term in zip(ps1, terms1)]
    return ps0, ps1


# Solver

def solve_path(ps0_words, ps1_words, diag_load, with_steps=False):
    a0, b0, a1, b1 = (to_signed(word, 32) for word in ps0_words)
    p0, p1, cross_re, cross_im = (to_signed(word, 32) for word in ps1_words)
    load = to_unsigned(diag_load, 32)

    # Residual covariance
    r00 = 4 * p0 - (a0 * a0 + b0 * b0) + load
    r11 = 4 * p1 - (a1 * a1 + b1 * b1) + load
    u0 = 4 * cross_re - (a0 * a1 + b0 * b1)
    v0 = 4 * cross_im - (b0 * a1 - a0 * b1)

    # Normalize the covariance
    s_r = max(0, max(r00, r11, 0).bit_length() - NORMAL_BITS)
    p = r00 >> s_r
    q = r11 >> s_r
    u = u0 >> s_r
    v = v0 >> s_r

    # Determinant
    determinant = p * q - u * u - v * v
    if determinant < 1:
        determinant = 1
    k_d = determinant.bit_length()
    m = normalize(determinant)

    # Newton reciprocal
    x = SEED[(m >> 13) % 8]
    seed = x
    for _ in range(2):
        t = (m * x) >> 17
        e = (1 << 17) - t
        x = min(RECIPROCAL_MAX, (x * e) >> 16)

    # Adjugate times channel
    g = (q * a0 - (u * a1 - v * b1),
         q * b0 - (u * b1 + v * a1),
         p * a1 - (u * a0 + v * b0),
         p * b1 - (u * b0 - v * a0))
    s_g = fit_shift(g, -(1 << 17), (1 << 17) - 1)
    g_scaled = tuple(value >> s_g for value in g)

    # Quadratic form
    qf = (a0 * g_scaled[0] + b0 * g_scaled[1]
          + a1 * g_scaled[2] + b1 * g_scaled[3])
    if qf < 0:
        qf = 0

    # SINR field
    k_q = k_p = mant = exponent = None
    if qf == 0:
        sinr_field = 0
    else:
        k_q = qf.bit_length()
        qn = normalize(qf)
        product = qn * x
        k_p = product.bit_length()
        mant = product >> (k_p - 11)
        exponent = k_p + k_q + s_g - s_r - k_d - 34
        biased = exponent + 32
        if biased < 1:
            sinr_field = 0
        elif biased > 63:
            sinr_field = SINR_MAX_FIELD
        else:
            sinr_field = biased * 1024 + (mant - 1024)

    # Weights
    weight_products = tuple(value * x for value in g_scaled)
    s_w = fit_shift(weight_products, WEIGHT_MIN, WEIGHT_MAX)
    weights = [value >> s_w for value in weight_products]
    weight_exp = s_w + s_g - s_r - k_d - 14
    unclamped_exp = weight_exp
    if weight_exp < EXPONENT_MIN:
        weights = [value >> (EXPONENT_MIN - weight_exp) for value in weights]
        weight_exp = EXPONENT_MIN
    elif weight_exp > EXPONENT_MAX:
        weights = [0 if value == 0 else (WEIGHT_MAX if value > 0 else WEIGHT_MIN)
                   for value in weights]
        weight_exp = EXPONENT_MAX

    result = (sinr_field, weight_exp, tuple(weights))
    if not with_steps:
        return result
    steps = dict(a0=a0, b0=b0, a1=a1, b1=b1, p0=p0, p1=p1,
                 cross_re=cross_re, cross_im=cross_im, load=load,
                 r00=r00, r11=r11, u0=u0, v0=v0, s_r=s_r,
                 p=p, q=q, u=u, v=v, determinant=determinant, k_d=k_d, m=m,
                 seed=seed, x=x, g=g, s_g=s_g, g_scaled=g_scaled, qf=qf,
                 k_q=k_q, k_p=k_p, mant=mant, sinr_exponent=exponent,
                 weight_products=weight_products, s_w=s_w,
                 unclamped_exp=unclamped_exp)
    return result + (steps,)


def sinr_value(field):
    if field == 0:
        return 0.0
    return (1 + (field & 1023) / 1024) * 2.0 ** ((field >> 10) - 32)


def weight_values(weight_exp, weights):
    return tuple(value * 2.0 ** weight_exp for value in weights)


# Ranking and records

def rank_paths(candidates, solutions, sinr_min=0):
    passing = [index for index in range(len(candidates)) if solutions[index][0] >= sinr_min]
    order = sorted(passing, key=lambda index: (-solutions[index][0], index))
    return order[:FINGERS]


def finger_record(last, delay, sinr_field, weight_exp, weights):
    record = int(last) << 79
    record |= delay << 70
    record |= sinr_field << 54
    record |= to_unsigned(weight_exp, 6) << 48
    for index, weight in enumerate(weights):
        record |= to_unsigned(weight, 12) << (36 - 12 * index)
    return record


def record_fields(record):
    return dict(last=record >> 79,
                delay=(record >> 70) & 511,
                sinr=(record >> 54) & 0xFFFF,
                weight_exp=to_signed(record >> 48, 6),
                weights=tuple(to_signed(record >> (36 - 12 * index), 12) for index in range(4)))


def search_records(candidates, path_words, load, sinr_min=0):
    solutions = [solve_path(ps0, ps1, load) for ps0, ps1 in path_words]
    order = rank_paths(candidates, solutions, sinr_min)
    records = []
    for rank, index in enumerate(order):
        sinr_field, weight_exp, weights = solutions[index]
        records.append(finger_record(rank == len(order) - 1, candidates[index],
                                     sinr_field, weight_exp, weights))
    return records, solutions


# Search chain

def scale_fields(scale):
    return scale & 0x1F, (scale >> 8) & 3


def run_searches(sample_words, first_frame_position, code_number, scale, load, search_starts,
                 aborted=(), floors=()):
    """Every search of a run after enable, one per start (stream index of W).

    A search whose index is in aborted was cut short after it started. Its
    start swaps the lists as usual, but it selects nothing and sends no
    records, and its partial profile is not modelled. floors gives SINR_MIN
    for each search in turn, and 0 for the searches past its end.
    """
    samples = sample_array(sample_words)
    energy_shift, est_shift = scale_fields(scale)
    active = []
    ready = None
    results = []
    for index, start in enumerate(search_starts):

        # Swap the banks only when selection left a new list
        if ready is not None:
            active, ready = ready, None

        next_frame_position = (first_frame_position + start) % FRAME_SAMPLES
        t0, symbol = window_start(start, next_frame_position)
        sinr_min = floors[index] if index < len(floors) else 0
        if index in aborted:
            results.append(dict(start=start, t0=t0, symbol=symbol, candidates=list(active),
                                aborted=True, profile=None, path_words=None, solutions=None,
                                records=[], selected=None, sinr_min=sinr_min))
            continue

        profile, path_words = search(samples, t0, symbol, code_number,
                                     energy_shift, est_shift, active)
        records, solutions = search_records(active, path_words, load, sinr_min)
        ready = select_candidates(profile)
        results.append(dict(start=start, t0=t0, symbol=symbol, candidates=list(active),
                            aborted=False, profile=profile, path_words=path_words,
                            solutions=solutions, records=records, selected=list(ready),
                            sinr_min=sinr_min))
    return results
