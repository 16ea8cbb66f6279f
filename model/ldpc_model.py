import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import code_tables  # noqa: E402

Z = code_tables.Z
LAYERS = len(code_tables.ORDER)
ROW_WEIGHT = len(code_tables.ORDER[0])
COLUMNS = len(code_tables.SHIFT[0])
DATA_COLUMNS = 88
VARIABLES = Z * COLUMNS
DATA_BITS = Z * DATA_COLUMNS
CHECKS = Z * LAYERS

APP_MAX = 31
MAG_MAX = 15
LLR_MIN = -8
LLR_MAX = 7
CANDIDATES = 8
MAX_TRIALS = 14
DEC_BEAT_BITS = 256
DEC_BEATS = DATA_BITS // DEC_BEAT_BITS

DECODED = 0
RESCUED = 1
FAILED = 2
LOAD_ERROR = 3
RESULT_NAMES = ("DECODED", "RESCUED", "FAILED", "LOAD_ERROR")

# LLR of a noiseless symbol (+1 or -1) before rounding and clipping
LLR_SCALE = 4.0


# SCHEDULE
def _schedule():
    columns = np.array(code_tables.ORDER, dtype=np.int64)
    shifts = np.array([[code_tables.SHIFT[layer][c] for c in columns[layer]] for layer in range(LAYERS)], dtype=np.int64)
    lanes = np.arange(Z)
    variables = Z * columns[:, :, None] + (lanes[None, None, :] + shifts[:, :, None]) % Z

    first_layer = {}
    for layer in range(LAYERS):
        for column in columns[layer]:
            first_layer.setdefault(int(column), layer)
    first_read = np.array([[first_layer[int(c)] == layer for c in columns[layer]] for layer in range(LAYERS)])
    return columns, shifts, variables, first_read


LAYER_COLUMNS, LAYER_SHIFTS, LAYER_VARIABLES, FIRST_READ = _schedule()
POSITIONS = np.arange(ROW_WEIGHT)[:, None]


def sat(x):
    return np.clip(x, -APP_MAX, APP_MAX)


def check_messages(min1, min2, index, sign, edge_signs):
    magnitude = np.where(POSITIONS == index[None, :], min2[None, :], min1[None, :])
    r = np.maximum(magnitude - 1, 0)
    return np.where(sign[None, :] ^ edge_signs, -r, r)


def min_search(q):
    edge_signs = q < 0
    magnitude = np.minimum(np.abs(q), MAG_MAX)

    # Strict compares keep the first position of the minimum, and an all-15 layer keeps index 0
    index = np.argmin(magnitude, axis=0)
    min1 = magnitude[index, np.arange(Z)]
    rest = magnitude.copy()
    rest[index, np.arange(Z)] = MAG_MAX
    min2 = rest.min(axis=0)
    sign = np.bitwise_xor.reduce(edge_signs, axis=0)
    return min1, min2, index, sign, edge_signs


def code_parities(bits):
    return np.bitwise_xor.reduce(bits[LAYER_VARIABLES], axis=1)


# ENCODER
def _parity_inverse():
    lanes = np.arange(Z)
    parity_columns = list(range(DATA_COLUMNS, COLUMNS))
    size = CHECKS
    matrix = np.zeros((size, size), dtype=np.uint8)
    for position, column in enumerate(parity_columns):
        for layer in range(LAYERS):
            shift = code_tables.SHIFT[layer][column]
            if shift is not None:
                matrix[layer * Z + lanes, position * Z + (lanes + shift) % Z] = 1

    augmented = np.concatenate([matrix, np.eye(size, dtype=np.uint8)], axis=1)
    words = np.packbits(augmented, axis=1, bitorder="little").view(np.uint64).copy()
    for bit in range(size):
        word, mask = bit // 64, np.uint64(1 << (bit % 64))
        hits = np.flatnonzero((words[bit:, word] & mask) != 0)
        if hits.size == 0:
            raise ValueError("parity part is singular")
        pivot = bit + hits[0]
        if pivot != bit:
            words[[bit, pivot]] = words[[pivot, bit]]
        rows = np.flatnonzero((words[:, word] & mask) != 0)
        rows = rows[rows != bit]
        words[rows] ^= words[bit]
    inverse = np.unpackbits(words.view(np.uint8), axis=1, bitorder="little")[:, size:2 * size]
    return inverse


_PARITY_INVERSE = None


def encode(data_bits):
    global _PARITY_INVERSE
    if _PARITY_INVERSE is None:
        _PARITY_INVERSE = _parity_inverse().astype(np.int32)
    word = np.zeros(VARIABLES, dtype=np.uint8)
    word[:DATA_BITS] = np.asarray(data_bits, dtype=np.uint8)
    syndrome = code_parities(word).reshape(-1).astype(np.int32)
    word[DATA_BITS:] = (_PARITY_INVERSE @ syndrome) % 2
    return word


# CHANNEL
def channel(codeword, sigma, rng, scale=LLR_SCALE):
    symbols = 1.0 - 2.0 * np.asarray(codeword, dtype=np.float64)
    received = symbols + sigma * rng.standard_normal(symbols.shape)
    return np.clip(np.rint(scale * received), LLR_MIN, LLR_MAX).astype(np.int64)


# DECODER CORE
@dataclass
class Attempt:
    success: bool
    iterations: int
    by_parity_pass: bool
    last_parity: np.ndarray
    pass_parity: np.ndarray = None


class Decoder:
    def __init__(self):
        self.app = np.zeros(VARIABLES, dtype=np.int64)
        self.pinned = np.zeros(VARIABLES, dtype=bool)
        self.start_sign = np.zeros(VARIABLES, dtype=bool)
        self.flag = np.zeros(VARIABLES, dtype=bool)
        self.state_valid = np.zeros(LAYERS, dtype=bool)
        self.min1 = np.zeros((LAYERS, Z), dtype=np.int64)
        self.min2 = np.zeros((LAYERS, Z), dtype=np.int64)
        self.index = np.zeros((LAYERS, Z), dtype=np.int64)
        self.sign = np.zeros((LAYERS, Z), dtype=bool)
        self.edge_signs = np.zeros((LAYERS, ROW_WEIGHT, Z), dtype=bool)

    def load(self, llr, pins=()):
        self.app = np.asarray(llr, dtype=np.int64).reshape(VARIABLES).copy()
        self.pinned[:] = False
        for variable, value in pins:
            self.app[variable] = value
            self.pinned[variable] = True
        self.start_sign = self.app < 0
        self.flag[:] = False
        self.state_valid[:] = False

    def layer(self, layer, n, last):
        variables = LAYER_VARIABLES[layer]
        app = self.app[variables]
        hard = app < 0
        parity = np.bitwise_xor.reduce(hard, axis=0)

        # flip history at the read
        first = FIRST_READ[layer]
        opened = variables[first]
        seen = hard[first]
        if n == last - 1:
            self.flag[opened] = False
        elif n == last:
            self.flag[opened] |= seen != self.start_sign[opened]
        else:
            self.flag[opened] = seen != self.start_sign[opened]
        self.start_sign[opened] = seen
        again = variables[~first]
        changed = hard[~first] != self.start_sign[again]
        self.flag[again] |= changed

        # check node update
        if self.state_valid[layer]:
            r_old = check_messages(self.min1[layer], self.min2[layer], self.index[layer], self.sign[layer], self.edge_signs[layer])
        else:
            r_old = 0
        q = sat(app - r_old)
        min1, min2, index, sign, edge_signs = min_search(q)
        r_new = check_messages(min1, min2, index, sign, edge_signs)
        updated = sat(q + r_new)
        self.app[variables] = np.where(self.pinned[variables], app, updated)

        self.min1[layer] = min1
        self.min2[layer] = min2
        self.index[layer] = index
        self.sign[layer] = sign
        self.edge_signs[layer] = edge_signs
        self.state_valid[layer] = True
        return parity, bool(changed.any())

    def iteration(self, n, last):
        parity = np.zeros((LAYERS, Z), dtype=bool)
        later_flip = False
        for layer in range(LAYERS):
            parity[layer], changed = self.layer(layer, n, last)
            later_flip |= changed
        self.last_parity = parity
        return not parity.any() and not later_flip

    def parity_pass(self):
        parity = np.zeros((LAYERS, Z), dtype=bool)
        for layer in range(LAYERS):
            variables = LAYER_VARIABLES[layer]
            hard = self.app[variables] < 0
            parity[layer] = np.bitwise_xor.reduce(hard, axis=0)
            first = FIRST_READ[layer]
            opened = variables[first]
            self.flag[opened] |= hard[first] != self.start_sign[opened]
            self.start_sign[opened] = hard[first]
        return parity

    def attempt(self, max_iter, fixed):
        last = max(max_iter, 1)
        for n in range(1, last + 1):
            converged = self.iteration(n, last)
            if converged and (not fixed or n == last):
                return Attempt(True, n, False, self.last_parity)
        pass_parity = self.parity_pass()
        success = not pass_parity.any()
        return Attempt(success, last, True, self.last_parity, pass_parity)

    def rank(self, pass_parity):
        layers, checks = np.nonzero(pass_parity)
        in_unsatisfied = np.zeros(VARIABLES, dtype=bool)
        in_unsatisfied[LAYER_VARIABLES[layers, :, checks].reshape(-1)] = True
        candidates = np.flatnonzero(self.flag & in_unsatisfied)
        magnitude = np.abs(self.app[candidates])
        ranked = candidates[np.lexsort((candidates, magnitude))][:CANDIDATES]
        return [(int(v), int(abs(self.app[v]))) for v in ranked]

    def decoded_bits(self):
        return self.start_sign[:DATA_BITS].astype(np.uint8)


# TRIAL TREE
LEVEL_FIRST_TRIAL = (1, 3, 7)


def trials_available(count):
    levels = min(3, count)
    return (0, 2, 6, 14)[levels]


def trial_pins(trial, candidates):
    level = 1 if trial <= 2 else 2 if trial <= 6 else 3
    combination = trial - LEVEL_FIRST_TRIAL[level - 1]
    pins = []
    for j in range(level):
        negative = (combination >> (level - 1 - j)) & 1
        pins.append((candidates[j][0], -APP_MAX if negative else APP_MAX))
    return pins


# ENGINE
@dataclass
class Command:
    max_iter: int
    fixed_iter: bool = False
    no_trials: bool = False
    trial_limit: int = MAX_TRIALS


@dataclass
class Outcome:
    result: int
    trial: int
    iterations: int
    candidates: list
    replays: int
    data: np.ndarray = None
    attempts: list = field(default_factory=list)

    @property
    def candidate_count(self):
        return len(self.candidates)


def load_beats(llr_columns, beat_columns):
    # A beat with a column above 99 or a repeated column marks the load and is not written
    if len(beat_columns) != COLUMNS:
        raise ValueError("a load is exactly 100 beats")
    llr = np.zeros((COLUMNS, Z), dtype=np.int64)
    seen = np.zeros(COLUMNS, dtype=bool)
    error = False
    for column in beat_columns:
        if column >= COLUMNS or seen[column]:
            error = True
            continue
        seen[column] = True
        llr[column] = llr_columns[column]
    return llr, error


class Engine:
    def __init__(self):
        self.decoder = Decoder()
        self.candidates = []

    def reset(self):
        self.__init__()

    def run(self, llr_columns, command, beat_columns=None):
        llr_columns = np.asarray(llr_columns, dtype=np.int64).reshape(COLUMNS, Z)
        if beat_columns is None:
            beat_columns = range(COLUMNS)
        beat_columns = list(beat_columns)
        max_iter = max(command.max_iter, 1)
        decoder = self.decoder

        llr, error = load_beats(llr_columns, beat_columns)
        if error:
            return Outcome(LOAD_ERROR, 0, 0, list(self.candidates), 0)

        decoder.load(llr)
        base = decoder.attempt(max_iter, command.fixed_iter)
        attempts = [base]
        if base.success:
            return Outcome(DECODED, 0, base.iterations, list(self.candidates), 0, decoder.decoded_bits(), attempts)

        limit = min(command.trial_limit, MAX_TRIALS)
        if command.no_trials or limit == 0:
            return Outcome(FAILED, 0, max_iter, list(self.candidates), 0, None, attempts)

        self.candidates = decoder.rank(base.pass_parity)
        planned = min(trials_available(len(self.candidates)), limit)
        for trial in range(1, planned + 1):
            llr, error = load_beats(llr_columns, beat_columns)
            if error:
                return Outcome(LOAD_ERROR, 0, 0, list(self.candidates), trial)
            decoder.load(llr, trial_pins(trial, self.candidates))
            result = decoder.attempt(max_iter, command.fixed_iter)
            attempts.append(result)
            if result.success:
                return Outcome(RESCUED, trial, result.iterations, list(self.candidates), trial, decoder.decoded_bits(), attempts)
        return Outcome(FAILED, planned, max_iter, list(self.candidates), planned, None, attempts)
