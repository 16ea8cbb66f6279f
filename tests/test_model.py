import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import ldpc_model as m  # noqa: E402


# HELPERS
def noisy_word(seed, sigma):
    rng = np.random.default_rng(seed)
    word = m.encode(rng.integers(0, 2, m.DATA_BITS))
    return word, m.channel(word, sigma, rng)


def places(variable):
    found = []
    for layer in range(m.LAYERS):
        hit = np.argwhere(m.LAYER_VARIABLES[layer] == variable)
        if hit.size:
            found.append((layer, int(hit[0][0]), int(hit[0][1])))
    return found


def neutral_decoder(value=8):
    # Every stored check state gives R_old = 0 and every APP holds the all-zero codeword
    decoder = m.Decoder()
    decoder.load(np.zeros(m.VARIABLES, dtype=int))
    decoder.app[:] = value
    decoder.state_valid[:] = True
    decoder.min1[:] = 1
    decoder.min2[:] = 1
    decoder.index[:] = 0
    decoder.sign[:] = False
    decoder.edge_signs[:] = False
    return decoder


def force_r_old(decoder, layer, position, check, negative):
    # Edge 'position' of the check gets R_old = -14 or +14, every other edge 0
    decoder.index[layer, check] = position
    decoder.min1[layer, check] = 1
    decoder.min2[layer, check] = 15
    decoder.sign[layer, check] = negative


def flip_and_back(decoder, variable):
    # The first layer's write-back turns the variable negative and the second turns it back
    (first, position_a, check_a), (second, position_b, check_b), _ = places(variable)
    decoder.app[variable] = 2
    force_r_old(decoder, first, position_a, check_a, False)
    force_r_old(decoder, second, position_b, check_b, True)


def run_iteration_watching(decoder, n, last, variable):
    layers = [layer for layer, _, _ in places(variable)]
    signs = []
    later_flip = False
    for layer in range(m.LAYERS):
        if layer in layers:
            signs.append("-" if decoder.app[variable] < 0 else "+")
        _, changed = decoder.layer(layer, n, last)
        later_flip |= changed
    return signs, later_flip


# ENCODER AND CLEAN DECODE
def test_encoder_gives_codeword():
    rng = np.random.default_rng(5)
    data = rng.integers(0, 2, m.DATA_BITS)
    word = m.encode(data)
    assert np.array_equal(word[:m.DATA_BITS], data)
    assert not m.code_parities(word).any()
    assert word[m.DATA_BITS:].any()


def test_clean_codeword_decodes_in_one_iteration():
    word, llr = noisy_word(7, 0.0)
    assert set(np.unique(llr)) <= {-4, 4}
    outcome = m.Engine().run(llr, m.Command(max_iter=10))
    assert outcome.result == m.DECODED
    assert outcome.iterations == 1
    assert outcome.trial == 0 and outcome.replays == 0
    assert np.array_equal(outcome.data, word[:m.DATA_BITS])


# ARITHMETIC
def test_min_search_ties_keep_first_index():
    q = np.full((m.ROW_WEIGHT, m.Z), 9)
    q[3, 0] = -4
    q[7, 0] = 4
    q[:, 1] = 20
    min1, min2, index, sign, _ = m.min_search(q)
    assert (min1[0], min2[0], index[0], sign[0]) == (4, 4, 3, True)
    assert (min1[1], min2[1], index[1], sign[1]) == (15, 15, 0, False)
    assert (min1[2], min2[2], index[2]) == (9, 9, 0)


# FLIP HISTORY
def test_flip_and_back_inside_an_iteration_sets_the_flag():
    decoder = neutral_decoder()
    variable = 96 * m.LAYER_COLUMNS[0][0] + 5
    flip_and_back(decoder, variable)
    signs, later_flip = run_iteration_watching(decoder, 1, 5, variable)
    assert signs == ["+", "-", "+"]
    assert later_flip
    assert decoder.flag[variable]
    assert not decoder.start_sign[variable]


def test_oscillation_in_the_previous_iteration_survives_the_last():
    last = 3
    decoder = neutral_decoder()
    variable = 96 * m.LAYER_COLUMNS[0][0] + 5
    flip_and_back(decoder, variable)

    # pinned neighbour, so a check of the variable fails at the end
    layer_c, position_c, check_c = places(variable)[2]
    other = int(m.LAYER_VARIABLES[layer_c, (position_c + 1) % m.ROW_WEIGHT, check_c])
    decoder.app[other] = -m.APP_MAX
    decoder.pinned[other] = True
    decoder.start_sign[other] = True

    signs, _ = run_iteration_watching(decoder, last - 1, last, variable)
    assert signs == ["+", "-", "+"]
    decoder.min1[:] = 1
    decoder.min2[:] = 1
    decoder.sign[:] = False
    signs, _ = run_iteration_watching(decoder, last, last, variable)
    assert signs == ["+", "+", "+"]

    pass_parity = decoder.parity_pass()
    assert decoder.flag[variable]
    assert variable in [v for v, _ in decoder.rank(pass_parity)]


# END OF AN ATTEMPT
# Error cluster on a clean word of +4, found by a seeded search over clusters around one variable
FINDING_7_CLUSTER = [
    (384, -6), (458, -8), (1060, -7), (1228, -7), (1853, -3), (2308, -5),
    (5844, 2), (6758, -5), (7221, 0), (7466, 1), (8367, -2),
]


def test_parity_pass_finds_checks_that_the_last_reads_missed():
    llr = np.full(m.VARIABLES, 4)
    for variable, value in FINDING_7_CLUSTER:
        llr[variable] = value
    decoder = m.Decoder()
    decoder.load(llr)
    attempt = decoder.attempt(2, False)
    final = (decoder.app < 0).astype(np.uint8)
    assert not attempt.last_parity.any()
    assert m.code_parities(final).any()
    assert not attempt.success
    assert np.array_equal(attempt.pass_parity, m.code_parities(final).astype(bool))
    assert decoder.rank(attempt.pass_parity)


def test_parity_pass_success_reports_decoded():
    word, llr = noisy_word(3, 0.38)
    converged_at = m.Engine().run(llr, m.Command(max_iter=20)).iterations
    assert converged_at >= 2
    outcome = m.Engine().run(llr, m.Command(max_iter=converged_at - 1))
    base = outcome.attempts[0]
    assert base.by_parity_pass and base.success
    assert outcome.result == m.DECODED
    assert outcome.iterations == converged_at - 1
    assert outcome.replays == 0
    assert np.array_equal(outcome.data, word[:m.DATA_BITS])


# TRIALS AND LOAD
def test_trial_pins_go_breadth_first():
    candidates = [(10, 1), (20, 2), (30, 3)]
    assert m.trial_pins(1, candidates) == [(10, 31)]
    assert m.trial_pins(2, candidates) == [(10, -31)]
    assert m.trial_pins(4, candidates) == [(10, 31), (20, -31)]
    assert m.trial_pins(5, candidates) == [(10, -31), (20, 31)]
    assert m.trial_pins(8, candidates) == [(10, 31), (20, 31), (30, -31)]
    assert m.trial_pins(14, candidates) == [(10, -31), (20, -31), (30, -31)]
    assert [m.trials_available(count) for count in range(5)] == [0, 2, 6, 14, 14]


def test_repeated_or_out_of_range_column_is_a_load_error():
    _, llr = noisy_word(1, 0.0)
    engine = m.Engine()
    repeated = list(range(99)) + [4]
    beyond = list(range(99)) + [103]
    for beats in (repeated, beyond):
        outcome = engine.run(llr, m.Command(max_iter=4), beats)
        assert (outcome.result, outcome.trial, outcome.iterations, outcome.data) == (m.LOAD_ERROR, 0, 0, None)
    assert engine.run(llr, m.Command(max_iter=4), list(reversed(range(100)))).result == m.DECODED
