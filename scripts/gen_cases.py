#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, replace
from multiprocessing import Pool
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import ldpc_model as m  # noqa: E402
import lane_reach  # noqa: E402

OUTPUT = ROOT / "tests" / "cases"
WORKERS = 4
CLUSTER_LLR = 4
CROWDED_FOLLOWERS = 6
FLAG_CLEAR_SUITE = "limits"
REACH_SUITES = ("noisy", "trials", "trials_turned", "workload", "limits", "pins", "lanes_limits", "lanes_pins")
LANE_SUITES = ("lanes_limits", "lanes_pins")
# Classes whose every item the sign-off suites alone must reach, and classes counted only
SIGNOFF_CLASSES = ("sign", "high", "low", "min2")
COUNTED_CLASSES = ("alias", "negative", "positive")
TRIALS_TURN = 85
# Lane positions of c0 in the turned rescues of the pins suite, which have no pin of either polarity elsewhere in
# the sign-off suites
PIN_LANES = (
    0, 1, 2, 4, 7, 11, 12, 14, 15, 16, 17, 18, 19, 23, 25, 28, 31, 32, 35, 36, 38, 42, 43, 44, 45, 46, 47, 48, 49,
    50, 51, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63, 64, 65, 67, 71, 72, 73, 74, 75, 78, 79, 82, 85, 87, 88,
    89, 90, 91, 92)
REACH_CLASSES = lane_reach.CLASSES + ("iteration",)


# STIMULI
def channel_word(seed, sigma):
    rng = np.random.default_rng(seed)
    word = m.encode(rng.integers(0, 2, m.DATA_BITS))
    return word, m.channel(word, sigma, rng)


def spread_word(seed):
    rng = np.random.default_rng(seed)
    word = m.encode(rng.integers(0, 2, m.DATA_BITS))
    magnitude = rng.integers(1, m.LLR_MAX + 1, m.VARIABLES)
    return word, np.where(word == 1, -magnitude, magnitude)


def _neighbours():
    found = [[] for _ in range(m.VARIABLES)]
    for layer in range(m.LAYERS):
        for variable, check in zip(m.LAYER_VARIABLES[layer].reshape(-1), np.tile(np.arange(m.Z), m.ROW_WEIGHT)):
            found[variable].append((layer, int(check)))
    return found


NEIGHBOURS = _neighbours()


def cluster_word(seed):
    # A clean word of +-4 with a cluster of weak or wrong LLRs grown through shared checks
    rng = np.random.default_rng(seed)
    word = m.encode(rng.integers(0, 2, m.DATA_BITS))
    cluster = [int(rng.integers(m.VARIABLES))]
    size = int(rng.integers(3, 12))
    while len(cluster) < size:
        anchor = cluster[int(rng.integers(len(cluster)))]
        layer, check = NEIGHBOURS[anchor][int(rng.integers(3))]
        member = int(m.LAYER_VARIABLES[layer, int(rng.integers(m.ROW_WEIGHT)), check])
        if member not in cluster:
            cluster.append(member)
    llr = np.full(m.VARIABLES, CLUSTER_LLR)
    llr[cluster] = rng.integers(m.LLR_MIN, 3, size)
    return word, np.clip(np.where(word == 1, -llr, llr), m.LLR_MIN, m.LLR_MAX)


def column_word(seed, sigma):
    # A noiseless word but for one block column, drawn from the seed, which is sent at sigma
    rng = np.random.default_rng(seed)
    word = m.encode(rng.integers(0, 2, m.DATA_BITS))
    column = int(rng.integers(m.COLUMNS))
    llr = np.where(word == 1, -int(m.LLR_SCALE), int(m.LLR_SCALE))
    noisy = slice(m.Z * column, m.Z * (column + 1))
    llr[noisy] = m.channel(word[noisy], sigma, rng)
    return word, llr


def rotated(values, lanes):
    # Every block column turned by the same number of lanes: variable 96c + j moves to 96c + (j + lanes) mod 96.
    # The code is quasi-cyclic, so a codeword stays a codeword and every check moves by as many lanes.
    return np.roll(np.asarray(values).reshape(m.COLUMNS, m.Z), lanes, axis=1).reshape(-1)


def stimulus(case):
    if case.stimulus == "channel":
        word, llr = channel_word(case.seed, case.sigma)
    elif case.stimulus == "spread":
        word, llr = spread_word(case.seed)
    elif case.stimulus == "cluster":
        word, llr = cluster_word(case.seed)
    elif case.stimulus == "column":
        word, llr = column_word(case.seed, case.sigma)
    else:
        raise ValueError(case.stimulus)
    return rotated(word, case.rotate), rotated(llr, case.rotate)


def beat_order(case):
    order = list(np.random.default_rng(case.seed + 7919).permutation(m.COLUMNS))
    if case.beats == "layer 11 first":
        first = [int(c) for c in m.LAYER_COLUMNS[m.LAYERS - 1]]
        order = first + [c for c in order if c not in first]
    elif case.beats == "repeat":
        order[57] = order[12]
    elif case.beats == "beyond":
        order[order.index(17)] = 117
    return [int(c) for c in order]


# CASES
@dataclass
class Case:
    kind: str
    stimulus: str
    sigma: float
    seed: int
    command: m.Command
    beats: str = "permutation"
    rotate: int = 0


def command(max_iter, fixed=False, no_trials=False, limit=m.MAX_TRIALS):
    return m.Command(max_iter, fixed, no_trials, limit)


# Seeds found with --search, scanning upward from 1 (noisy), 1000 (trials), 3000 (finding 8), 2001 (workload),
# 1 (finding 7), 6000 (empty list), 9000 (shared column), 30000 (tied pair), 15000 (converging trial),
# 7000 (single iteration) and 62000 (shadowed candidate). The limits and pins seeds come from scans upward from
# 1 (returned flips), 3000 (stored edge signs), 1000 (pin rescues), 60000 (error clusters), and 70000 and 400000
# (two pins at one lane position, in error clusters and in channel words at sigma 0.40). The crowded columns
# come from a scan upward from 1 of column words at sigma 3.0, and their turns were chosen as a set cover, so
# that the limits suite meets the flag clear after a pick at every lane position.
# The error clusters of the lane cases come from scans upward from 60000 and 61500, of words whose base decode
# fails at max_iter 4 with eight candidates and of words decoded within max_iter 6, and their turns were chosen
# as a set cover over the lanes that the reference model shows for each. The short rescue comes from a scan
# upward from 80000 of cluster words at max_iter 1. The later limits and pins cases come from scans of cluster
# words with the lane steps of lane_reach.py, upward from 60000 and 68000 for words that stay trapped for up to 12
# iterations, upward from 60000 for words decoded in 3 to 6, and upward from 80000 at max_iter 1 for rescues, and
# their turns from a weighted set cover over the items that the model shows for each turn, per dclk cycle.
SUITES = {
    "clean": [
        Case("clean", "channel", 0.0, 11, command(10)),
        Case("clean", "channel", 0.0, 12, command(10)),
        Case("clean", "spread", 0.0, 13, command(10)),
    ],
    "noisy": [
        Case("noisy 2", "channel", 0.34, 16, command(12)),
        Case("noisy 3", "channel", 0.38, 8, command(12)),
        Case("noisy 4", "channel", 0.40, 22, command(12)),
        Case("noisy 5", "channel", 0.40, 2, command(12)),
        Case("noisy 7", "channel", 0.42, 7, command(12)),
        Case("noisy 10", "channel", 0.43, 30, command(12)),
    ],
    "trials": [
        Case("level 1", "channel", 0.39, 1007, command(3), "layer 11 first"),
        Case("level 2", "channel", 0.40, 1255, command(3), "layer 11 first"),
        Case("level 3", "channel", 0.40, 1266, command(3), "layer 11 first"),
        Case("finding 7", "cluster", 0.0, 60482, command(2), "layer 11 first"),
        Case("parity pass", "channel", 0.38, 1002, command(2), "layer 11 first"),
        Case("trial limit", "channel", 0.40, 1201, command(3, limit=2), "layer 11 first"),
        Case("no trials", "channel", 0.39, 1011, command(3, no_trials=True), "layer 11 first"),
        Case("unrecoverable", "channel", 0.41, 1001, command(3), "layer 11 first"),
        Case("finding 8", "channel", 0.39, 3125, command(3), "layer 11 first"),
        Case("empty list", "channel", 0.30, 6012, command(1), "layer 11 first"),
        Case("shared column", "channel", 0.40, 9332, command(3, limit=1), "layer 11 first"),
        Case("tied pair", "channel", 0.46, 30506, command(3, limit=1), "layer 11 first"),
        Case("converging trial", "channel", 0.40, 15068, command(4), "layer 11 first"),
        Case("single iteration", "channel", 0.34, 7121, command(1), "layer 11 first"),
        Case("shadowed candidate", "channel", 0.40, 62118, command(3, limit=1), "layer 11 first"),
    ],
    "trials_turned": [],
    "limits": [
        Case("returned flip", "channel", 0.40, 67, command(2, limit=1)),
        Case("returned flip", "channel", 0.40, 60, command(3, limit=1)),
        Case("returned flip", "channel", 0.40, 43, command(4, limit=1)),
        Case("returned flip", "channel", 0.42, 290, command(5, limit=1)),
        Case("limit", "channel", 0.40, 22, command(4)),
        Case("short", "channel", 0.40, 22, command(3, limit=0)),
        Case("limit", "channel", 0.42, 7, command(7)),
        Case("short", "channel", 0.42, 7, command(5, limit=0)),
        Case("fixed", "channel", 0.38, 8, command(5, fixed=True)),
        Case("ranked", "channel", 0.40, 3001, command(3, limit=1)),
        Case("ranked", "channel", 0.40, 3000, command(3, limit=1)),
        Case("ranked", "channel", 0.40, 1201, command(3, limit=2), "layer 11 first", rotate=12),
        Case("ranked", "channel", 0.40, 1201, command(3, limit=2), "layer 11 first", rotate=86),
        Case("ranked", "channel", 0.40, 1201, command(3, limit=2), "layer 11 first", rotate=58),
        Case("ranked", "channel", 0.40, 3000, command(3, limit=1), rotate=14),
        Case("shared column", "channel", 0.40, 9332, command(3, limit=1), "layer 11 first", rotate=46),
        Case("tied pair", "channel", 0.46, 30506, command(3, limit=1), "layer 11 first", rotate=16),
    ]
    + [Case("crowded column", "column", 3.0, seed, command(1, limit=1), rotate=lanes) for seed, lanes in (
        (1938, 32), (1938, 42), (2491, 1), (2491, 28), (2491, 84), (5633, 32), (7808, 26), (10089, 81),
        (10640, 54), (12014, 92), (17489, 42), (18759, 52), (19274, 25), (23572, 69), (29234, 6), (29914, 20))]
    + [Case("fixed", "channel", 0.38, 8, command(33, fixed=True))]
    + [Case("trapped", "cluster", 0.0, 64160, command(max_iter, limit=1), rotate=lanes) for max_iter, lanes in (
        (8, 17), (8, 73), (8, 87), (10, 18))]
    + [Case("rising", "cluster", 0.0, seed, command(6), rotate=lanes) for seed, lanes in (
        (60487, 2), (60487, 4), (60487, 11), (60487, 13), (60487, 31), (60487, 32), (60487, 33), (60487, 48),
        (60487, 50), (60487, 52), (60487, 66), (60487, 68), (60487, 72), (60487, 73), (60487, 91), (60487, 92),
        (60313, 2), (60358, 81), (60955, 68), (61911, 50), (61966, 45), (62961, 61))]
    + [Case("crowded column", "column", 3.0, 10089, command(1, limit=1), rotate=82)],
    "pins": [
        Case("pin", "channel", 0.39, 1007, command(3), "layer 11 first", rotate=64),
        Case("pin", "channel", 0.40, 1006, command(3)),
        Case("pin", "channel", 0.40, 1744, command(3)),
        Case("pin", "channel", 0.40, 1957, command(3)),
        Case("pin", "channel", 0.40, 1862, command(3)),
        Case("saturated", "channel", 0.40, 1134, command(3), rotate=10),
        Case("saturating", "cluster", 0.0, 60124, command(6), rotate=93),
        Case("aligned", "cluster", 0.0, 71467, command(3), rotate=9),
        Case("aligned", "channel", 0.40, 402857, command(3), rotate=20),
        Case("pin", "channel", 0.39, 1007, command(3), "layer 11 first", rotate=62),
        Case("pin", "channel", 0.40, 1957, command(3), rotate=6),
        Case("turned rescue", "cluster", 0.0, 84115, command(1), rotate=61),
    ]
    + [Case("turned rescue", "cluster", 0.0, 80044, command(1), rotate=(lane - 38) % m.Z) for lane in PIN_LANES],
    "lanes_limits": [Case("trapped", "cluster", 0.0, seed, command(4, limit=1), rotate=lanes) for seed, lanes in (
        (60394, 0), (60394, 26), (60394, 64), (60394, 17), (60394, 8), (60394, 40), (60269, 80), (60269, 14),
        (60394, 35), (60269, 16), (60394, 90), (60394, 58), (60394, 76), (60269, 3), (60394, 66), (60269, 5),
        (60394, 11), (60394, 91), (60269, 21), (62218, 45), (60514, 12))],
    "lanes_pins": [Case("rising", "cluster", 0.0, seed, command(6), rotate=lanes) for seed, lanes in (
        (60054, 3), (60054, 74), (60126, 20), (60054, 29), (60054, 28), (60003, 17))]
    + [Case("trapped", "cluster", 0.0, seed, command(4, limit=1), rotate=lanes) for seed, lanes in (
        (60394, 6), (60394, 32), (60394, 38), (60394, 55), (60394, 30), (60394, 23), (60394, 53), (60394, 18),
        (60394, 46), (60394, 24), (60394, 28), (60394, 44), (60394, 81), (60269, 61), (60514, 11), (60269, 48),
        (60394, 16), (60095, 15), (60514, 17), (62218, 13), (62218, 15))]
    + [Case("pin", "channel", 0.34, 7121, command(1), "layer 11 first", rotate=16)]
    + [Case("turned rescue", "cluster", 0.0, 80559, command(1), rotate=lanes) for lanes in range(m.Z)],
    "load_error": [
        Case("repeat", "channel", 0.0, 21, command(10), "repeat"),
        Case("beyond", "channel", 0.0, 22, command(10), "beyond"),
    ],
    "workload": [Case("clean", "channel", 0.0, 31, command(2, fixed=True))]
    + [Case("noisy", "channel", 0.40, seed, command(12)) for seed in range(2001, 2009)],
}


SUITES["trials_turned"] = [replace(case, rotate=TRIALS_TURN) for case in SUITES["trials"]
                          if case.kind not in ("unrecoverable", "single iteration")]


# CASE CHECKS
def decoded_right(outcome, word):
    return outcome.data is not None and np.array_equal(outcome.data, word[:m.DATA_BITS])


def ranked_state(llr, command):
    # Decoder state after a failed base decode, as the ranking sees it
    decoder = m.Decoder()
    decoder.load(llr)
    attempt = decoder.attempt(max(command.max_iter, 1), command.fixed_iter)
    return decoder, attempt


def tied_pair(llr, command, candidates):
    # Two listed candidates of one block column with equal |APP| whose checks in one layer are both
    # unsatisfied, so that the ranking pass meets them in the same word and breaks the tie there
    _, attempt = ranked_state(llr, command)
    for layer in range(m.LAYERS):
        variables = m.LAYER_VARIABLES[layer]
        unsatisfied = set(int(v) for v in variables[:, attempt.pass_parity[layer]].reshape(-1))
        for first, size in candidates:
            for second, other_size in candidates:
                pair = {first, second}
                if first < second and first // m.Z == second // m.Z and size == other_size and pair <= unsatisfied:
                    return first, second, size, layer
    return None


def shadowed_candidate(llr, command, candidates):
    # A listed candidate whose lower neighbour in the block column has no greater |APP| and is no candidate
    decoder, attempt = ranked_state(llr, command)
    layers, checks = np.nonzero(attempt.pass_parity)
    in_unsatisfied = np.zeros(m.VARIABLES, dtype=bool)
    in_unsatisfied[m.LAYER_VARIABLES[layers, :, checks].reshape(-1)] = True
    eligible = decoder.flag & in_unsatisfied
    for variable, size in candidates:
        neighbour = variable - 1
        if variable % m.Z and not eligible[neighbour] and abs(decoder.app[neighbour]) <= size:
            return variable, neighbour
    return None


def column_followers(candidates):
    # Lane positions of the listed candidates that follow an earlier candidate of their block column
    found = {}
    seen = set()
    for variable, _ in candidates:
        column = variable // m.Z
        if column in seen:
            found.setdefault(column, []).append(variable % m.Z)
        seen.add(column)
    return found


def flag_clear_gaps(lists):
    # Lane positions at which no list has a candidate after an earlier pick of its block column, and at which
    # no pick is followed by another pass
    following = set()
    picked = set()
    for candidates in lists:
        following.update(p for positions in column_followers(candidates).values() for p in positions)
        picked.update(variable % m.Z for variable, _ in candidates[:m.CANDIDATES - 1])
    return sorted(set(range(m.Z)) - following), sorted(set(range(m.Z)) - picked)


def level_three_second_negative(trial):
    # Level-3 trials that pin the second candidate to -31
    return trial >= m.LEVEL_FIRST_TRIAL[2] and (trial - m.LEVEL_FIRST_TRIAL[2]) & 2


def full_tree(case):
    return m.Command(case.command.max_iter, case.command.fixed_iter, False, m.MAX_TRIALS)


def steady_at_first_reads(llr, max_iter, variable):
    # The variable's sign at its first read in the last two iterations equals its final sign
    decoder = m.Decoder()
    decoder.load(llr)
    first_layer = next(layer for layer in range(m.LAYERS) if variable // m.Z in m.LAYER_COLUMNS[layer])
    signs = []
    for n in range(1, max_iter + 1):
        for layer in range(m.LAYERS):
            if layer == first_layer and n >= max_iter - 1:
                signs.append(bool(decoder.app[variable] < 0))
            decoder.layer(layer, n, max_iter)
    signs.append(bool(decoder.app[variable] < 0))
    return len(set(signs)) == 1


class FlipRecorder(m.Decoder):
    # Keeps the variables whose reads differed from the start sign, by iteration and kind of read
    def __init__(self):
        super().__init__()
        self.first_flips = {}
        self.later_flips = {}
        self.pass_flips = set()

    def layer(self, layer, n, last):
        variables = m.LAYER_VARIABLES[layer]
        hard = self.app[variables] < 0
        first = m.FIRST_READ[layer]
        opened = variables[first]
        again = variables[~first]
        self.first_flips.setdefault(n, set()).update(int(v) for v in opened[hard[first] != self.start_sign[opened]])
        self.later_flips.setdefault(n, set()).update(int(v) for v in again[hard[~first] != self.start_sign[again]])
        return super().layer(layer, n, last)

    def parity_pass(self):
        for layer in range(m.LAYERS):
            variables = m.LAYER_VARIABLES[layer]
            first = m.FIRST_READ[layer]
            opened = variables[first]
            hard = self.app[opened] < 0
            self.pass_flips.update(int(v) for v in opened[hard != self.start_sign[opened]])
        return super().parity_pass()


def returned_flip(llr, command, candidates):
    # A listed candidate whose flag comes only from a later read of iteration N - 1 that saw a flip, which
    # had returned by the first read of iteration N
    last = max(command.max_iter, 1)
    if last < 2:
        return None
    decoder = FlipRecorder()
    decoder.load(llr)
    attempt = decoder.attempt(last, command.fixed_iter)
    if attempt.success:
        return None
    other = decoder.first_flips.get(last, set()) | decoder.later_flips.get(last, set()) | decoder.pass_flips
    for variable, _ in candidates:
        if variable in decoder.later_flips.get(last - 1, set()) and variable not in other:
            return variable
    return None


def convergence(llr, fixed=False):
    # Iterations that the word needs without a limit, or None
    outcome = m.Engine().run(llr.reshape(m.COLUMNS, m.Z), m.Command(40, fixed, True, 0))
    base = outcome.attempts[0]
    return base.iterations if base.success and not base.by_parity_pass else None


class SaturationRecorder(m.Decoder):
    # Keeps the lanes in which Q = APP - R_old passes -31 before saturation, for pinned and for all variables,
    # and those in which it passes +31
    def __init__(self):
        super().__init__()
        self.pinned_lanes = set()
        self.lanes = set()
        self.high_lanes = set()

    def layer(self, layer, n, last):
        if self.state_valid[layer]:
            variables = m.LAYER_VARIABLES[layer]
            r_old = m.check_messages(self.min1[layer], self.min2[layer], self.index[layer], self.sign[layer],
                                     self.edge_signs[layer])
            below = self.app[variables] - r_old < -m.APP_MAX
            self.lanes.update(int(lane) for lane in np.nonzero(below)[1])
            self.high_lanes.update(int(lane) for lane in np.nonzero(self.app[variables] - r_old > m.APP_MAX)[1])
            self.pinned_lanes.update(int(lane) for lane in np.nonzero(below & self.pinned[variables])[1])
        return super().layer(layer, n, last)


def base_saturation(llr, command, high=False):
    # Lanes in which the base decode saturates a Q at -31, or at +31
    decoder = SaturationRecorder()
    decoder.load(llr)
    decoder.attempt(max(command.max_iter, 1), command.fixed_iter)
    return sorted(decoder.high_lanes if high else decoder.lanes)


def pinned_saturation(llr, command, outcome):
    # Lanes in which the rescuing trial saturates the Q of a pinned variable at -31
    decoder = SaturationRecorder()
    decoder.load(llr, m.trial_pins(outcome.trial, outcome.candidates))
    decoder.attempt(max(command.max_iter, 1), command.fixed_iter)
    return sorted(decoder.pinned_lanes)


def lane_steps(llr, command):
    # Lanes where Q passes +31 and -31 before saturation, and lanes with a check whose 25 edges all reach
    # magnitude 15 while the check before it in the lane did not end with a second minimum of 15
    found = lane_reach.acting(llr, command, list(range(m.COLUMNS)))
    return [sorted({item[0] for item in found[name]}) for name in ("high", "low", "min2")]


def describe(case, word, llr):
    # Description of the case when it is what its kind claims, otherwise None
    outcome = m.Engine().run(llr.reshape(m.COLUMNS, m.Z), case.command, beat_order(case))
    base = outcome.attempts[0] if outcome.attempts else None
    trial = outcome.trial
    name = case.kind.split()[0]

    if name == "clean" and outcome.result == m.DECODED and decoded_right(outcome, word):
        if outcome.iterations == (case.command.max_iter if case.command.fixed_iter else 1):
            return f"clean codeword, decoded in {outcome.iterations} iteration{'s' if outcome.iterations > 1 else ''}"
    if name == "noisy" and outcome.result == m.DECODED and not base.by_parity_pass and decoded_right(outcome, word):
        if len(case.kind.split()) == 1 or outcome.iterations == int(case.kind.split()[1]):
            return f"noisy codeword, decoded in {outcome.iterations} iterations"
    if name == "level" and outcome.result == m.RESCUED and decoded_right(outcome, word):
        level = int(case.kind.split()[1])
        if trial in range(m.LEVEL_FIRST_TRIAL[level - 1], 2 * m.LEVEL_FIRST_TRIAL[level - 1] + 1):
            return f"base decode fails, rescued by trial {trial} (level {level})"
    if case.kind == "finding 7" and outcome.result == m.RESCUED and decoded_right(outcome, word):
        if not base.success and not base.last_parity.any() and base.pass_parity.any():
            return (f"last iteration reads see no unsatisfied check but the final decision fails "
                    f"{int(base.pass_parity.sum())} checks, rescued by trial {trial}")
    if name == "parity" and outcome.result == m.DECODED and base.by_parity_pass and decoded_right(outcome, word):
        return "last iteration does not converge, the parity pass finds a codeword (DECODED)"
    if name == "trial" and outcome.result == m.FAILED and trial == case.command.trial_limit:
        rescue = m.Engine().run(llr.reshape(m.COLUMNS, m.Z), full_tree(case))
        if rescue.result == m.RESCUED and rescue.trial > case.command.trial_limit:
            return f"trial limit {case.command.trial_limit} stops the search (trial {rescue.trial} would rescue)"
    if name == "no" and outcome.result == m.FAILED and outcome.replays == 0:
        rescue = m.Engine().run(llr.reshape(m.COLUMNS, m.Z), full_tree(case))
        if rescue.result == m.RESCUED:
            return f"no trials requested, FAILED (trial {rescue.trial} would rescue)"
    if case.kind == "finding 8" and outcome.result == m.RESCUED and decoded_right(outcome, word):
        pinned = outcome.candidates[0][0]
        if steady_at_first_reads(llr, case.command.max_iter, pinned):
            return (f"candidate {pinned}, pinned by every trial, is flagged only by a flip and flip back inside "
                    f"an iteration, rescued by trial {trial}")
    if name == "unrecoverable" and outcome.result == m.FAILED and trial == m.MAX_TRIALS:
        return "unrecoverable, FAILED after 14 trials"
    if name == "single" and case.command.max_iter == 1 and outcome.result == m.RESCUED:
        if level_three_second_negative(trial) and decoded_right(outcome, word):
            return (f"one iteration an attempt, base decode fails, rescued by trial {trial} "
                    f"(level 3, second candidate pinned to -31)")
    if name == "converging" and outcome.result == m.RESCUED and not outcome.attempts[-1].by_parity_pass:
        if decoded_right(outcome, word):
            return (f"rescued by trial {trial}, which converges in its own iteration {outcome.iterations} "
                    f"(no parity pass)")
    if name == "empty" and outcome.result == m.FAILED and outcome.candidate_count == 0 and base is not None:
        if not case.command.no_trials and case.command.trial_limit > 0:
            return ("base decode fails with no oscillating variable in an unsatisfied check, so the list empties "
                    "and no trial runs")
    if name == "shared" and outcome.result in (m.FAILED, m.RESCUED) and outcome.candidate_count > 1:
        columns = [variable // m.Z for variable, _ in outcome.candidates]
        shared = sorted({c for c in columns if columns.count(c) > 1})
        if shared:
            count = columns.count(shared[0])
            positions = " and ".join(str(v % m.Z) for v, _ in outcome.candidates if v // m.Z == shared[0])
            return (f"{count} of the {outcome.candidate_count} candidates lie in block column {shared[0]}, at lane "
                    f"positions {positions}")
    if name == "tied" and outcome.result in (m.FAILED, m.RESCUED) and outcome.candidate_count > 1:
        found = tied_pair(llr, case.command, outcome.candidates)
        if found:
            return (f"candidates {found[0]} and {found[1]} of block column {found[0] // m.Z}, both of APP magnitude "
                    f"{found[2]}, meet in unsatisfied checks of layer {found[3]}, and the lower one ranks first")
    if name == "shadowed" and outcome.result in (m.FAILED, m.RESCUED) and outcome.candidate_count > 0:
        found = shadowed_candidate(llr, case.command, outcome.candidates)
        if found:
            return (f"candidate {found[0]} follows variable {found[1]} of no greater APP magnitude, which is "
                    f"no candidate")
    if name == "returned" and outcome.result in (m.FAILED, m.RESCUED) and outcome.candidate_count > 0:
        found = returned_flip(llr, case.command, outcome.candidates)
        if found is not None:
            last = case.command.max_iter
            return (f"candidate {found} is flagged only by a flip that returned within iteration {last - 1} of "
                    f"{last}")
    if name == "limit" and outcome.result == m.DECODED and not base.by_parity_pass and decoded_right(outcome, word):
        if outcome.iterations == case.command.max_iter and not case.command.fixed_iter:
            if convergence(llr) == case.command.max_iter:
                return f"noisy codeword that converges in its last allowed iteration, {outcome.iterations}"
    if name == "short" and base is not None and base.by_parity_pass:
        needed = convergence(llr)
        if needed is not None and needed > case.command.max_iter:
            short = needed - case.command.max_iter
            ending = ("the parity pass finds the codeword" if outcome.result == m.DECODED
                      else f"{m.RESULT_NAMES[outcome.result]} after the parity pass")
            count = {1: "one", 2: "two", 3: "three"}.get(short, str(short))
            return (f"stops at its limit of {case.command.max_iter}, {count} iteration{'s' if short > 1 else ''} "
                    f"short of convergence, {ending}")
    if name == "fixed" and outcome.result == m.DECODED and case.command.fixed_iter and decoded_right(outcome, word):
        needed = convergence(llr)
        if needed is not None and needed < case.command.max_iter == outcome.iterations:
            return f"noisy codeword that converges in {needed} iterations, run for exactly {outcome.iterations}"
    if name == "pin" and outcome.result == m.RESCUED and decoded_right(outcome, word):
        pins = m.trial_pins(trial, outcome.candidates)
        held = ", ".join(f"c{j} (variable {v}, lane position {v % m.Z}) to {value:+d}" for j, (v, value) in enumerate(pins))
        return f"rescued by trial {trial}, which pins {held}"
    if name == "aligned" and outcome.result == m.RESCUED and decoded_right(outcome, word):
        # Two pins at one lane position, tried with opposite polarities by a trial that fails before the rescue
        listed = [variable for variable, _ in outcome.candidates[:3]]
        for first, second, opposite, polarities in ((0, 1, 4, "+31 and -31"), (1, 2, 9, "-31 and +31")):
            if second < len(listed) and listed[first] % m.Z == listed[second] % m.Z and trial > opposite:
                return (f"c{first} (variable {listed[first]}) and c{second} (variable {listed[second]}) share lane "
                        f"position {listed[first] % m.Z}, trial {opposite} pins them to {polarities} and fails, "
                        f"trial {trial} rescues")
    if name == "saturating" and outcome.result == m.DECODED and decoded_right(outcome, word):
        lanes = base_saturation(llr, case.command)
        if lanes:
            return (f"decoded in {outcome.iterations} iterations, with Q below -31 before saturation in "
                    f"lane{'s' if len(lanes) > 1 else ''} {', '.join(str(lane) for lane in lanes)}")
    if name == "rising" and outcome.result == m.DECODED and decoded_right(outcome, word):
        lanes = base_saturation(llr, case.command, high=True)
        if lanes:
            return (f"decoded in {outcome.iterations} iterations, with Q above +31 before saturation in "
                    f"lane{'s' if len(lanes) > 1 else ''} {', '.join(str(lane) for lane in lanes)}")
    if name == "saturated" and outcome.result == m.RESCUED and decoded_right(outcome, word):
        lanes = pinned_saturation(llr, case.command, outcome)
        if lanes:
            variable = outcome.candidates[0][0]
            return (f"rescued by trial {trial}, in which Q of the pinned c0 (variable {variable}) saturates at -31 "
                    f"in lane{'s' if len(lanes) > 1 else ''} {', '.join(str(lane) for lane in lanes)}")
    if name == "ranked" and outcome.result in (m.FAILED, m.RESCUED) and outcome.candidate_count > 0:
        return (f"base decode fails after {case.command.max_iter} iterations, {outcome.candidate_count} candidates, "
                f"{outcome.replays} trial{'s' if outcome.replays != 1 else ''}")
    if name == "crowded" and outcome.result in (m.FAILED, m.RESCUED):
        found = column_followers(outcome.candidates)
        count = sum(len(positions) for positions in found.values())
        if count >= CROWDED_FOLLOWERS:
            lanes = " and ".join(f"{', '.join(str(p) for p in positions)} in block column {column}"
                                 for column, positions in found.items())
            return (f"{count} of the {outcome.candidate_count} candidates follow an earlier candidate of their "
                    f"block column, at lane positions {lanes}")
    if name == "turned" and outcome.result == m.RESCUED and decoded_right(outcome, word) and base is not None:
        return (f"base decode fails after {base.iterations} iteration{'s' if base.iterations > 1 else ''} with "
                f"{outcome.candidate_count} candidate{'s' if outcome.candidate_count > 1 else ''}, rescued by trial {trial}")
    if name == "trapped" and outcome.result == m.FAILED and outcome.candidate_count > 0 and base is not None:
        high, low, full = lane_steps(llr, case.command)
        if high or low or full:
            return (f"base decode fails after {case.command.max_iter} iterations with {outcome.candidate_count} "
                    f"candidates, and over it and its trial Q passes +31 in {len(high)} lanes and -31 in {len(low)}, "
                    f"and {len(full)} lanes hold a check whose 25 edges all have magnitude 15")
    if name in ("repeat", "beyond") and outcome.result == m.LOAD_ERROR:
        return {"repeat": "beat 57 repeats the column of beat 12", "beyond": "column 17 is sent as 117"}[name]
    return None


# SEARCH
def _probe(job):
    case, seed = job
    probe = Case(case.kind, case.stimulus, case.sigma, seed, case.command, case.beats, case.rotate)
    word, llr = stimulus(probe)
    if case.kind == "finding 7":
        # The trajectory does not depend on the iteration limit, so the first iteration that shows it sets max_iter
        decoder = m.Decoder()
        decoder.load(llr)
        for n in range(1, 7):
            converged = decoder.iteration(n, 7)
            if converged:
                return None
            if not decoder.last_parity.any() and m.code_parities((decoder.app < 0).astype(np.uint8)).any():
                probe.command = command(n)
                break
        else:
            return None
    text = describe(probe, word, llr)
    return (seed, probe.command.max_iter, text) if text else None


def search(case, first, count):
    with Pool(WORKERS) as pool:
        for found in pool.imap(_probe, [(case, seed) for seed in range(first, first + count)], chunksize=8):
            if found:
                print(f"seed {found[0]} max_iter {found[1]}: {found[2]}", flush=True)


# VECTOR FILES
def hex_word(values, bits_each, digits):
    value = 0
    for position, item in enumerate(values):
        value |= (int(item) & ((1 << bits_each) - 1)) << (bits_each * position)
    return f"{value:0{digits}x}"


def simulated_cycles(outcome):
    # Rough dclk cost at the ports: load and replay, iterations, parity pass and unload
    cycles = sum(150 + 304 * attempt.iterations + (304 if attempt.by_parity_pass else 0) for attempt in outcome.attempts)
    return cycles + (33 if outcome.data is not None else 0) + 100


def write_suite(name, cases):
    engine = m.Engine()
    rows = []
    cycles = 0
    files = {suffix: [] for suffix in ("llr", "col", "cmd", "sts", "cand", "dec", "txt")}
    ranked = []
    for index, case in enumerate(cases):
        word, llr = stimulus(case)
        text = describe(case, word, llr)
        if text is None:
            sys.exit(f"{name} case {index} ({case.kind}, seed {case.seed}) is not what it claims")
        beats = beat_order(case)
        outcome = engine.run(llr.reshape(m.COLUMNS, m.Z), case.command, beats)
        if outcome.replays:
            ranked.append(outcome.candidates)

        columns = llr.reshape(m.COLUMNS, m.Z)
        files["llr"] += [hex_word(columns[c], 4, 96) for c in range(m.COLUMNS)]
        files["col"] += [f"{c:02x}" for c in beats]
        cmd = case.command
        files["cmd"].append(f"{cmd.max_iter | cmd.fixed_iter << 6 | cmd.no_trials << 7 | cmd.trial_limit << 8:08x}")
        status = outcome.result | outcome.trial << 4 | outcome.iterations << 8
        status |= outcome.candidate_count << 16 | outcome.replays << 24
        files["sts"].append(f"{status:08x}")
        for slot in range(m.CANDIDATES):
            if slot < outcome.candidate_count:
                variable, magnitude = outcome.candidates[slot]
                files["cand"].append(f"{variable | magnitude << 16 | 1 << 31:08x}")
            else:
                files["cand"].append(f"{0:08x}")
        data = outcome.data if outcome.data is not None else np.zeros(m.DATA_BITS, dtype=np.uint8)
        beats_of_data = data.reshape(m.DEC_BEATS, m.DEC_BEAT_BITS)
        files["dec"] += [hex_word(beat, 1, 64) for beat in beats_of_data]

        setting = {"channel": f"channel sigma {case.sigma}" if case.sigma else "noiseless channel", "spread": "clean, magnitudes 1 to 7", "cluster": "error cluster", "column": f"one block column at sigma {case.sigma}"}
        turned = f", turned by {case.rotate} lane{'s' if case.rotate > 1 else ''}" if case.rotate else ""
        flags = "".join([" fixed" if cmd.fixed_iter else "", " no_trials" if cmd.no_trials else ""])
        files["txt"].append(
            f"case {index}: {setting[case.stimulus]}, seed {case.seed}{turned}, max_iter {cmd.max_iter}{flags}, "
            f"trial_limit {cmd.trial_limit}: {text}; expect {m.RESULT_NAMES[outcome.result]} trial {outcome.trial} "
            f"iterations {outcome.iterations} candidates {outcome.candidate_count} replays {outcome.replays}"
        )
        print(f"{name} {index}: {files['txt'][-1]}")

        plural = "" if outcome.iterations == 1 else "s"
        expect = f"{m.RESULT_NAMES[outcome.result]}, trial {outcome.trial}, {outcome.iterations} iteration{plural}"
        rows.append([str(index), text, f"{setting[case.stimulus]}, seed {case.seed}{turned}", f"max_iter {cmd.max_iter}{flags}, trial_limit {cmd.trial_limit}", expect])
        cycles += simulated_cycles(outcome)

    if name == FLAG_CLEAR_SUITE:
        following, picked = flag_clear_gaps(ranked)
        if following or picked:
            sys.exit(f"{name}: no candidate after an earlier pick of its block column at lane positions {following}, "
                     f"no pick followed by another pass at {picked}")

    for suffix, lines in files.items():
        extension = "txt" if suffix == "txt" else f"{suffix}.hex"
        (OUTPUT / f"{name}.{extension}").write_text("\n".join(lines) + "\n")
    return rows, cycles


# LANES REACHED
def _reach(job):
    name, index, kind = job
    case = SUITES[name][index]
    _, llr = stimulus(case)
    beats = beat_order(case)
    if kind == "iteration":
        outcome = m.Engine().run(llr.reshape(m.COLUMNS, m.Z), case.command, beats)
        return job, [(0,)] if any(attempt.iterations > 32 for attempt in outcome.attempts) else []
    return job, lane_reach.reached(llr, case.command, beats, kind)


def write_reach(workers):
    # One line a class for each case: the items at which a changed lane step changes what the bench checks
    jobs = [(name, index, kind) for name in REACH_SUITES for index in range(len(SUITES[name])) for kind in REACH_CLASSES]
    found = {}
    with Pool(workers) as pool:
        for job, reached in pool.imap_unordered(_reach, jobs):
            found[job] = reached
    for name in REACH_SUITES:
        lines = []
        for index in range(len(SUITES[name])):
            for kind in REACH_CLASSES:
                bits = np.zeros(lane_reach.REACH_BITS, dtype=np.uint8)
                for item in found[(name, index, kind)]:
                    bits[0 if kind == "iteration" else lane_reach.bit(kind, item)] = 1
                lines.append(hex_word(bits, 1, lane_reach.REACH_BITS // 4))
        (OUTPUT / f"{name}.reach.hex").write_text("\n".join(lines) + "\n")
    # Every item of the first four classes must be reached by the sign-off suites alone, and the pins of every slot
    # at every position by all suites together. The classes by polarity and the aliases are counted only.
    missing = []
    for kind in REACH_CLASSES:
        total = 1 if kind == "iteration" else len(lane_reach.items(kind))
        union = {item for (name, index, other), reached in found.items() if other == kind for item in reached}
        signoff = {item for (name, index, other), reached in found.items()
                   if other == kind and name not in LANE_SUITES for item in reached}
        print(f"reach {kind}: {len(union)} of {total}, {len(signoff)} without the lanes suites")
        if kind in SIGNOFF_CLASSES:
            missing += [f"{kind} {lane_reach.item_name(kind, item)}" for item in lane_reach.items(kind) if item not in signoff]
        elif kind not in COUNTED_CLASSES and kind != "iteration":
            missing += [f"{kind} {lane_reach.item_name(kind, item)}" for item in lane_reach.items(kind) if item not in union]
        if kind in lane_reach.POLARITIES:
            lanes = {item[1] for item in signoff}
            print(f"reach {kind} by lane: {len(lanes)} of {m.Z} without the lanes suites")
    if missing:
        sys.exit(f"the suites reach no case at {len(missing)} items: {', '.join(missing[:12])}")


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


README_HEAD = """Vector suites
=============

These files are generated by ``scripts/gen_cases.py``, which builds each case from a seed, runs it through
the reference model (``model/ldpc_model.py``) and writes the stimulus with the expected results. Running
``python3 scripts/gen_cases.py`` writes them again, and it stops if a case is no longer what its description
says, for example after a change of the code table. The seeds were found with its ``--search`` option.
Trials cases 10, 11, 13 and 14 also answer design faults that the testbench had missed in the sign-off
mutant check. Where the search offered many seeds, the one taken is one whose outcome changes under such a
fault. The faults are a lane's stored edge sign and the flag clear after a pick (case 10), the order of two
candidates in the ranking tree (case 11), the start sign written at load and the polarity of the second
pin in level 3 (case 13), and a leaf's validity in the ranking tree (case 14).

The limits and pins suites were built the same way, and their turned words (below) put a case's
sensitive check or pinned candidate in the lane of such a fault. Limits cases 9 and 10 came from a search
of failed base decodes whose candidate list changes when the edge signs stored for R_old in lane 1 or
lane 23 are wrong, and cases 11 and 12 turn trials case 5 by 12 and 86 lanes for the same two lanes.
Pins case 0 turns trials case 0 by 64 lanes, which puts c0 at lane position 5 for the polarity of pin
slot 0 there. Pins cases 5 and 6 saturate Q at -31 in lane 26, where a wrong saturated value changes the
outcome. Limits cases 13 and 14 turn trials case 5 by 58 lanes and limits case 10 by 14, which puts a
check whose outcome depends on the edge sign stored for the last slot of a four-slot word in lane 21.
Limits cases 15 and 16 turn trials cases 10 and 11 so that the later candidate of two in one block column
sits at lane position 30, where the flag clear after the earlier pick must leave it set. Pins cases 7 and
8 have c0 and c1, and c1 and c2, at one lane position (8 after their turns), so that each pin slot must
keep its own polarity there. Each of these faults was checked in simulation of the RTL with the fault in
place, and each case is described by what the reference model shows, not by the fault.

Limits cases 17 to 32 extend the flag clear to every lane position. Each is a column word (below) whose
list holds six or seven candidates that follow an earlier candidate of their block column, and the turns
were chosen so that the limits suite as a whole has, at each of the 96 lane positions, a candidate picked
after an earlier pick of its block column and a pick that another pass follows. A flag clear that also
reaches that lane then drops a candidate from the list, and one that misses the lane lists a candidate
twice. The generator stops if the suite no longer covers a lane position in either way.

The lanes_limits and lanes_pins suites reach four lane steps in every lane: the edge sign stored for
R_old, by lane and by slot of the four-slot edge-sign word, the saturation of Q above +31 and below -31,
and the second minimum of a check whose 25 edges all have magnitude 15. Most of their first cases are
error-cluster words whose base decode fails after four iterations with eight candidates. Such a decode
keeps a few wrong decisions strongly held, so the reference model shows Q passing +31 and -31 in several
lanes and checks with magnitude 15 on every edge, and the candidate list with its APP magnitudes changes
when one of these steps is done otherwise in one of those lanes. The others are cluster words decoded in
three or four iterations with Q above +31 in one to five lanes. The words and turns were chosen as a set
cover over what the model shows for each. Lanes_pins case 27 turns trials case 13 by 16 lanes, which puts
c2 at lane position 84.

Lanes_pins cases 28 to 123 hold every pin slot at every lane position. They come from a scan of cluster
words upward from seed 80000 with the reference model, for the shortest rescue in which each of c0, c1
and c2 matters. Cluster seed 80559 with max_iter 1 fails its base decode with three candidates and is
rescued by trial 7, and in each of its 96 turns the model shows that dropping or inverting c0, c1 or c2
changes the outcome. Seeds 80024 (rescued by trial 1, one candidate) and 80199 (rescued by trial 3, two
candidates) do the same for c0 alone and for c0 with c1, but three slots need level 3.

Limits case 33 runs a noisy codeword for exactly 33 iterations, past the top bit of the iteration count.

Limits cases 34 to 59 and the trials_turned suite make the sign-off runs reach the edge sign, Q saturation in
both signs and the all-15 second minimum in every lane and slot, without the lanes suites. They were chosen
as a weighted set cover: the candidates were every turn of each word found by a scan of cluster words with
the reference model, and the cost of a case was its estimate of dclk cycles in the bench (about 300 a
ranking pass, 500 a parity pass, 300 an iteration and 180 between cases). Cases 34 to 37 turn cluster seed
64160, whose decode stays trapped with eight candidates: at max_iter 8 and 10 (8,790 and 10,000 cycles with
its trial) it reaches the second minimum in 45 and 53 lanes, Q above +31 in 8, below -31 in 9, and the edge
sign at all 384 lanes and slots. Cases 38 to 59 are cluster words decoded in 4 iterations (1,650 cycles),
which reach Q above +31 and below -31 in 2 to 10 lanes each, mostly seed 60487 (5 lanes each way). The 26
cases cost an estimated 72,600 cycles, and 72,329 in the limits run. The trials_turned suite is the trials
suite turned by 85 lanes, without its two cases of 14 trials. The backpressure run decodes it in place of
the trials suite at no extra cycles, so every trials case's pins and checks are also met 85 lanes away. The
model shows each turned case with the description and status of its original.

Limits case 60 turns limits case 24's word by 82 lanes instead of 81, which puts its candidate 5873 (APP
magnitude 0) at lane position 17 beside variable 5872 (magnitude 1) at position 16, both flagged in an
unsatisfied check. A first tree stage that lets both leaves of that pair win, and so passes the OR of their
magnitudes, then lists variable 5858 in its place.

Pins cases 9 and 10 turn trials case 0 by 62 lanes and pins case 3 by 6, which puts c0 (trial 2) and c1
(trial 4) at lane position 3 held at -31, where the rescue needs that polarity. Pins case 11 turns cluster
seed 84115 (max_iter 1, three candidates, rescued by trial 9) by 61 lanes, which puts c1 at position 95 and
c2 at 84, the lanes of two pin compares that the sign-off runs had not met. Pins cases 12 to 71 turn cluster
seed 80044 at max_iter 1 (one candidate, rescued by trial 2, about 3,400 cycles) so that c0 sits at each of
60 lane positions that no other sign-off case pins in either polarity. Trial 1 pins c0 to +31 and fails,
and trial 2 pins it to -31 and rescues, so the model shows both polarities at that position. This is the
cheapest rescue found that shows both, and each turn adds two items of the pin classes by lane.

Lanes reached
-------------

For the trials, limits, pins, lanes_limits and lanes_pins suites the generator also writes
``NAME.reach.hex``, made by ``scripts/lane_reach.py``. For each case and class it lists the items at which
the reference model, with one lane step done otherwise, gives another outcome than the bench checks
(status, decoded data or the candidate list). The steps are:

* sign: the edge sign of one lane and slot read back inverted for R_old;
* high and low: Q of one lane wrapped to six bits instead of saturated above +31 or below -31;
* min2: in one lane, a check whose 25 edges all have magnitude 15 keeping the second minimum of the check
  before it in the lane;
* pin: the pin of one slot at one lane position dropped, and held at the other polarity (both must change
  the outcome);
* alias: the pin of one slot also held on the lane whose number differs from its position in one bit;
* negative and positive: the pin of one slot at one lane position held at +31 in every trial that holds it at
  -31 there, or at -31 where it is held at +31.

A step is only tried where it acts in the model's own run, since elsewhere it changes nothing. The class
iteration marks a case with an attempt of more than 32 iterations. The files are written for the noisy,
trials, trials_turned, workload, limits, pins and lanes suites. The generator prints the count of each
class with and without the lanes suites. It stops if the suites other than the lanes suites miss an item of
sign, high, low or min2, or if all suites together miss an item of pin. Run with ``+reach``, the bench
prints these lists as ``REACH`` lines for every case that passes all its checks under the vector's command
and trial limit, and ``make check-lanes`` counts them by lane.

Stimulus
--------

* Channel words: the seed drives numpy's ``default_rng``, which draws the 8,448 data bits and then the
  noise. The word is encoded systematically, sent as BPSK (bit 0 as +1) with Gaussian noise of standard
  deviation sigma, and quantized as LLR = min(max(round(4y), -8), 7), so a noiseless symbol gives 4 or -4.
* Clean words with spread magnitudes: correct signs, magnitudes drawn from 1 to 7.
* Error cluster: a clean word of +-4 in which 3 to 11 variables, grown from one variable through shared
  checks, get LLRs from -8 to 2 in the direction of their codeword bit. This is how the finding 7 case was
  found. A search of 400 channel words at sigma 0.38 to 0.44 gave no such case.
* Cluster words in the lane cases above come from the same seeds and growth, with trial limit 1 where the
  base decode fails.
* Column words: a noiseless word (LLRs of 4 and -4) in which one block column, drawn from the seed after
  the data bits, is sent through the channel at sigma. At sigma 3.0 and one iteration about 1 in 130 such
  words fails with six or seven of its eight candidates after an earlier one of their block column.
* Turned words: a channel, cluster or column word in which every block column is rotated by the same
  number of lanes s, so variable 96c + j takes the LLR of variable 96c + (j - s) mod 96. The code is
  quasi-cyclic, so this moves every check by s lanes and the decode is the same up to that relabelling.
  Ties of APP magnitude in the ranking still go to the lower variable index, so a turn can reorder tied
  candidates. The expected values come from the model for the turned word.
* Beat order: a permutation of 0 to 99 drawn from the seed plus 7919. In the trials suite, and in the
  cases turned from it, the columns of layer 11 come first, in their read order, so that a load or
  replay that starts right after a failed attempt meets the write-backs still in flight (design review
  finding 1). The bench sends the order for the command's load and for every replay of the case.

Each suite is run from a dclk reset, so the candidate list starts empty. The candidate count in the status
file and the candidate list are the held values after the case, unchanged from the previous case when no
ranking ran.

Files
-----

Every value is hexadecimal, one per line, with no comment lines. Case k of a suite of N cases owns the
lines listed below.

"""

FORMAT_ROWS = [
    ["NAME.llr.hex", "100k + c", "LLRs of block column c, 96 digits, lane j at bits [4j+3:4j]"],
    ["NAME.col.hex", "100k + i", "llr_col of beat i, 2 digits. The data of the beat is line 100k + (llr_col mod 100) of the LLR file"],
    ["NAME.cmd.hex", "k", "[5:0] max_iter, [6] fixed_iter, [7] no_trials, [11:8] trial_limit to program in CONFIG before the case"],
    ["NAME.sts.hex", "k", "[1:0] result, [7:4] trial, [13:8] iterations, [19:16] candidate count, [27:24] replays requested"],
    ["NAME.cand.hex", "8k + n", "candidate n: [13:0] variable, [20:16] APP magnitude, [31] valid. Entries at or above the count are 0"],
    ["NAME.dec.hex", "33k + b", "decoded beat b, 64 digits, bit i is data bit 256b + i. All zero for FAILED and LOAD_ERROR"],
    ["NAME.txt", "k", "a line describing the case, for readers only"],
    ["NAME.reach.hex", "9k + r", "noisy, trials, trials_turned, workload, limits, pins and the lanes suites only: 504 digits for class r of "
     "case k, 0 sign (bit 4j + s for lane j and slot s), 1 high, 2 low and 3 min2 (bit j), 4 pin, 6 negative and 7 positive "
     "(bit 96p + j for slot p and position j), 5 alias (bit 7(96p + j) + b for bit b of lane j's compare), 8 iteration (bit 0)"],
]


def write_readme(summaries):
    lines = README_HEAD.splitlines()
    lines += list_table(["file", "line", "content"], FORMAT_ROWS, [16, 12, 72])
    lines += [
        "",
        "Suites",
        "------",
        "",
        "The cycle figures are estimates of dclk cycles at the ports (about 150 per load or replay, 304 per",
        "iteration or parity pass), to keep the bench's runs short.",
        "",
    ]
    suite_rows = [[name, str(len(rows)), f"{cycles:,}"] for name, (rows, cycles) in summaries.items()]
    lines += list_table(["suite", "cases", "cycles"], suite_rows, [30, 20, 20])
    for name, (rows, _) in summaries.items():
        lines += ["", f"{name}", "~" * len(name), ""]
        lines += list_table(["case", "what it is", "stimulus", "command", "expected status"], rows, [6, 38, 20, 16, 20])
    (OUTPUT / "README.rst").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--search", nargs=2, metavar=("SUITE", "INDEX"), help="scan seeds for the kind of this case")
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--skip-reach", action="store_true", help="leave the reach files as they are")
    parser.add_argument("--workers", type=int, default=WORKERS)
    args = parser.parse_args()

    if args.search:
        search(SUITES[args.search[0]][int(args.search[1])], args.first, args.count)
        return

    OUTPUT.mkdir(parents=True, exist_ok=True)
    summaries = {name: write_suite(name, cases) for name, cases in SUITES.items()}
    write_readme(summaries)
    if not args.skip_reach:
        write_reach(args.workers)


if __name__ == "__main__":
    main()
