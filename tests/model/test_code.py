# Scrambling-code checks

import random

import pytest

import srch_model as model
from conftest import ROOT

CODES = (0, 1, 4095, 8191)


def mask_parity(sequence, start, bits):
    total = 0
    for bit in bits:
        total ^= sequence[(start + bit) % model.CODE_PERIOD]
    return total


@pytest.mark.parametrize("name, bits", [("x", model.X_MASK_BITS), ("y", model.Y_MASK_BITS)])
def test_q_mask_over_full_period(name, bits):
    sequence = model.x_sequence() if name == "x" else model.y_sequence()
    mismatches = [i for i in range(model.CODE_PERIOD)
                  if sequence[(i + model.Q_OFFSET) % model.CODE_PERIOD] != mask_parity(sequence, i, bits)]
    print(f"{name}: {model.CODE_PERIOD} positions, {len(mismatches)} mismatches")
    assert not mismatches


@pytest.mark.parametrize("code_number", CODES)
def test_registers_match_definition_over_frame(code_number):
    x_state, y_state = model.frame_start_state(code_number)
    chips_i, chips_q, _ = model.generator_chips(x_state, y_state, model.FRAME_CHIPS)
    reference_i, reference_q = model.scrambling_code(code_number)
    assert chips_i == reference_i
    assert chips_q == reference_q


@pytest.mark.parametrize("code_number", CODES)
def test_jump_ahead_matches_stepping(code_number):
    x_state, y_state = model.frame_start_state(code_number)
    for symbol in range(model.SYMBOLS_PER_FRAME):
        assert model.symbol_start_state(code_number, symbol) == (x_state, y_state), symbol
        _, _, (x_state, y_state) = model.generator_chips(x_state, y_state, model.SEGMENT_CHIPS)


def test_window_chips_wrap_at_frame_end():
    before_i, before_q = model.chip_signs(7, model.FRAME_CHIPS - 256, 256)
    after_i, after_q = model.chip_signs(7, 0, 256)
    both_i, both_q = model.chip_signs(7, model.FRAME_CHIPS - 256, 512)
    assert both_i == before_i + after_i
    assert both_q == before_q + after_q


def test_code_vectors_file():
    path = ROOT / "tests" / "cases" / "code_vectors.hex"
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("//")]
    assert lines
    for line in random.Random(1).sample(lines, min(10, len(lines))):
        words = [int(word, 16) for word in line.split()]
        code_number, symbol = words[0], words[1]
        x_state, y_state = model.symbol_start_state(code_number, symbol)
        chips_i, chips_q, _ = model.generator_chips(x_state, y_state, model.SEGMENT_CHIPS)
        assert words[2:4] == [x_state, y_state]
        assert list(model.symbol_start_state(code_number, symbol + 1)) == words[4:6]
        for word_index in range(8):
            assert words[6 + word_index] == sum(chips_i[32 * word_index + bit] << bit for bit in range(32))
            assert words[14 + word_index] == sum(chips_q[32 * word_index + bit] << bit for bit in range(32))
