import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import ldpc_model as m  # noqa: E402

# LANE STEPS
# sign by lane and slot of the edge-sign word, high, low and min2 by lane, pin, negative and positive by pin slot
# and lane position, alias by pin slot, lane and bit of the position compare
CLASSES = ("sign", "high", "low", "min2", "pin", "alias", "negative", "positive")
POLARITIES = ("negative", "positive")
REACH_BITS = 2016
SLOTS = 4
PIN_SLOTS = 3
LANE_BITS = 7

# Issue slot of every edge in its iteration, 25 a layer, taken four to an edge-sign word
WORD_SLOT = (np.arange(m.LAYERS)[:, None] * m.ROW_WEIGHT + np.arange(m.ROW_WEIGHT)[None, :]) % SLOTS


def wrapped(value):
    return (value + 32) % 64 - 32


def alias_items():
    # (slot, lane, bit) whose alias position is a lane of the code
    return [(p, j, k) for p in range(PIN_SLOTS) for j in range(m.Z) for k in range(LANE_BITS) if j ^ (1 << k) < m.Z]


def items(name):
    if name == "sign":
        return [(j, b) for j in range(m.Z) for b in range(SLOTS)]
    if name in ("high", "low", "min2"):
        return [(j,) for j in range(m.Z)]
    if name in ("pin",) + POLARITIES:
        return [(p, j) for p in range(PIN_SLOTS) for j in range(m.Z)]
    if name == "alias":
        return alias_items()
    raise ValueError(name)


def bit(name, item):
    # Place of an item in its class's line of the reach file
    if name == "sign":
        return SLOTS * item[0] + item[1]
    if name in ("high", "low", "min2"):
        return item[0]
    if name in ("pin",) + POLARITIES:
        return m.Z * item[0] + item[1]
    if name == "alias":
        return (m.Z * item[0] + item[1]) * LANE_BITS + item[2]
    raise ValueError(name)


def item_name(name, item):
    if name == "sign":
        return f"lane {item[0]} slot {item[1]}"
    if name in ("high", "low", "min2"):
        return f"lane {item[0]}"
    if name in ("pin",) + POLARITIES:
        return f"c{item[0]} position {item[1]}"
    return f"c{item[0]} lane {item[1]} bit {item[2]}"


class LaneStep(m.Decoder):
    # The reference decoder with one lane step changed: a stored edge sign read back inverted, Q wrapped
    # instead of saturated, a stale second minimum, or a pin dropped, inverted, inverted only where it holds one
    # polarity, or repeated on another lane.
    def __init__(self, change, item):
        super().__init__()
        self.change = change
        self.item = item
        self.stale_min2 = m.MAG_MAX
        self.seen = False

    def load(self, llr, pins=()):
        pins = list(pins)
        if self.change in ("drop", "invert") and pins:
            p, j = self.item
            if p < len(pins) and pins[p][0] % m.Z == j:
                self.seen = True
                variable, value = pins[p]
                pins = [pin for slot, pin in enumerate(pins) if slot != p]
                if self.change == "invert":
                    pins.insert(p, (variable, -value))
        if self.change in POLARITIES and pins:
            p, j = self.item
            if p < len(pins) and pins[p][0] % m.Z == j and (pins[p][1] < 0) == (self.change == "negative"):
                self.seen = True
                variable, value = pins[p]
                pins[p] = (variable, -value)
        if self.change == "alias" and pins:
            p, j, k = self.item
            if p < len(pins) and pins[p][0] % m.Z == j ^ (1 << k):
                self.seen = True
                variable, value = pins[p]
                pins.append((variable - variable % m.Z + j, value))
        super().load(llr, pins)

    def layer(self, layer, n, last):
        variables = m.LAYER_VARIABLES[layer]
        app = self.app[variables]
        hard = app < 0
        parity = np.bitwise_xor.reduce(hard, axis=0)

        first = m.FIRST_READ[layer]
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

        if self.state_valid[layer]:
            signs = self.edge_signs[layer]
            if self.change == "sign":
                lane, slot = self.item
                signs = signs.copy()
                signs[WORD_SLOT[layer] == slot, lane] ^= True
                self.seen = True
            r_old = m.check_messages(self.min1[layer], self.min2[layer], self.index[layer], self.sign[layer], signs)
        else:
            r_old = np.zeros_like(app)
        raw = app - r_old
        q = m.sat(raw)
        if self.change in ("high", "low"):
            lane = self.item[0]
            beyond = raw[:, lane] > m.APP_MAX if self.change == "high" else raw[:, lane] < -m.APP_MAX
            if beyond.any():
                self.seen = True
                q[:, lane] = np.where(beyond, wrapped(raw[:, lane]), q[:, lane])

        # A wrapped -32 has magnitude 0 in the lane's five-bit absolute value
        edge_signs = q < 0
        magnitude = np.where(q == -32, 0, np.minimum(np.abs(q), m.MAG_MAX))
        index = np.argmin(magnitude, axis=0)
        min1 = magnitude[index, np.arange(m.Z)]
        rest = magnitude.copy()
        rest[index, np.arange(m.Z)] = m.MAG_MAX
        min2 = rest.min(axis=0)
        sign = np.bitwise_xor.reduce(edge_signs, axis=0)
        if self.change == "min2":
            lane = self.item[0]
            if (magnitude[:, lane] == m.MAG_MAX).all() and self.stale_min2 != m.MAG_MAX:
                self.seen = True
                min2[lane] = self.stale_min2
            self.stale_min2 = min2[lane]

        r_new = m.check_messages(min1, min2, index, sign, edge_signs)
        updated = m.sat(q + r_new)
        self.app[variables] = np.where(self.pinned[variables], app, updated)

        self.min1[layer] = min1
        self.min2[layer] = min2
        self.index[layer] = index
        self.sign[layer] = sign
        self.edge_signs[layer] = edge_signs
        self.state_valid[layer] = True
        return parity, bool(changed.any())


class Watch(m.Decoder):
    # The reference decoder, noting the lanes and pins at which each class's step acts
    def __init__(self):
        super().__init__()
        self.found = {name: set() for name in CLASSES}
        self.stale_min2 = m.MAG_MAX

    def load(self, llr, pins=()):
        for p, (variable, value) in enumerate(pins):
            position = variable % m.Z
            self.found["pin"].add((p, position))
            self.found["negative" if value < 0 else "positive"].add((p, position))
            for k in range(LANE_BITS):
                if position ^ (1 << k) < m.Z:
                    self.found["alias"].add((p, position ^ (1 << k), k))
        super().load(llr, pins)

    def layer(self, layer, n, last):
        variables = m.LAYER_VARIABLES[layer]
        if self.state_valid[layer]:
            r_old = m.check_messages(self.min1[layer], self.min2[layer], self.index[layer], self.sign[layer],
                                     self.edge_signs[layer])
            raw = self.app[variables] - r_old
            self.found["high"].update((int(j),) for j in np.nonzero(raw > m.APP_MAX)[1])
            self.found["low"].update((int(j),) for j in np.nonzero(raw < -m.APP_MAX)[1])
            for slot in range(SLOTS):
                rows = WORD_SLOT[layer] == slot
                self.found["sign"].update((int(j), slot) for j in np.nonzero((r_old[rows] != 0).any(axis=0))[0])
            q = m.sat(raw)
            full = (np.minimum(np.abs(q), m.MAG_MAX) == m.MAG_MAX).all(axis=0)
            stale = (self.min2[(layer - 1) % m.LAYERS] != m.MAG_MAX) if layer or n > 1 else np.zeros(m.Z, bool)
            self.found["min2"].update((int(j),) for j in np.nonzero(full & stale)[0])
        return super().layer(layer, n, last)


def checked(outcome):
    # What the bench compares: the status, the list after a ranking, and the data of a decoded word
    data = None if outcome.data is None else outcome.data.tobytes()
    return outcome.result, outcome.trial, outcome.iterations, outcome.replays, tuple(outcome.candidates), data


def outcome_with(llr, command, beats, change, item):
    engine = m.Engine()
    engine.decoder = LaneStep(change, item)
    outcome = engine.run(llr.reshape(m.COLUMNS, m.Z), command, beats)
    return outcome, engine.decoder.seen


def acting(llr, command, beats):
    # Items of each class at which the step acts in the model's run; elsewhere a changed step changes nothing
    engine = m.Engine()
    engine.decoder = Watch()
    engine.run(llr.reshape(m.COLUMNS, m.Z), command, beats)
    return {name: sorted(found) for name, found in engine.decoder.found.items()}


def reached(llr, command, beats, name, candidates=None):
    # Items of the class at which the changed step gives another checked outcome than the model
    expected = checked(m.Engine().run(llr.reshape(m.COLUMNS, m.Z), command, beats))
    found = []
    if candidates is None:
        candidates = acting(llr, command, beats)[name]
    for item in candidates:
        if name == "pin":
            changes = ("drop", "invert")
        else:
            changes = (name,)
        hits = 0
        for change in changes:
            outcome, seen = outcome_with(llr, command, beats, change, item)
            if seen and checked(outcome) != expected:
                hits += 1
        if hits == len(changes):
            found.append(item)
    return found
