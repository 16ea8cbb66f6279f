#!/usr/bin/env python3
import argparse
import itertools
import sys
from pathlib import Path

import numpy as np

Z = 96
LAYERS = 12
COLUMNS = 100
ROW_WEIGHT = 25
COLUMN_WEIGHT = 3
PARITY_FIRST = 88
SEED = 20240611

# PIPELINE TIMING
WRITE_LATENCY = 33
BOUNDARY_HOLD = 4
ITERATION_CYCLES = LAYERS * ROW_WEIGHT + BOUNDARY_HOLD


def layer_triples():
    triples = []
    for triple in itertools.combinations(range(LAYERS), COLUMN_WEIGHT):
        adjacent = any((b - a) % LAYERS in (1, LAYERS - 1) for a, b in itertools.combinations(triple, 2))
        if not adjacent:
            triples.append(triple)
    return triples


def degree_cost(sets):
    degree = np.zeros(LAYERS, dtype=int)
    for triple in sets:
        degree[list(triple)] += 1
    return int(np.abs(degree - ROW_WEIGHT).sum())


def choose_layers(rng):
    triples = layer_triples()
    sets = [triples[i] for i in rng.integers(len(triples), size=COLUMNS)]
    cost = degree_cost(sets)
    while cost > 0:
        column = int(rng.integers(COLUMNS))
        old = sets[column]
        sets[column] = triples[int(rng.integers(len(triples)))]
        new_cost = degree_cost(sets)
        if new_cost <= cost:
            cost = new_cost
        else:
            sets[column] = old
    return sets


def gf2_rank_small(rows):
    rows = list(rows)
    rank = 0
    for bit in range(LAYERS):
        pivot = next((i for i in range(rank, len(rows)) if rows[i] >> bit & 1), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        for i in range(len(rows)):
            if i != rank and rows[i] >> bit & 1:
                rows[i] ^= rows[rank]
        rank += 1
    return rank


def parity_base_invertible(sets):
    # Setting every circulant to 1 (x = 1) maps the parity part onto its 12 x 12 base matrix, which must be invertible too.
    rows = [sum(1 << layer for layer in sets[column]) for column in range(PARITY_FIRST, COLUMNS)]
    return gf2_rank_small(rows) == LAYERS


def choose_shifts(rng, sets):
    shifts = -np.ones((LAYERS, COLUMNS), dtype=int)
    for column in rng.permutation(COLUMNS):
        for _ in range(1000):
            trial = {layer: int(rng.integers(Z)) for layer in sets[column]}
            if not four_cycle_with(shifts, sets, column, trial):
                break
        else:
            raise RuntimeError("no shift set without 4-cycles")
        for layer, shift in trial.items():
            shifts[layer, column] = shift
    return shifts


def four_cycle_with(shifts, sets, column, trial):
    for la, lb in itertools.combinations(sorted(trial), 2):
        both = (shifts[la] >= 0) & (shifts[lb] >= 0)
        both[column] = False
        differences = (shifts[la, both] - shifts[lb, both]) % Z
        if ((trial[la] - trial[lb]) % Z) in set(differences.tolist()):
            return True
    return False


def count_four_cycles(shifts):
    count = 0
    for la, lb in itertools.combinations(range(LAYERS), 2):
        both = (shifts[la] >= 0) & (shifts[lb] >= 0)
        differences = ((shifts[la, both] - shifts[lb, both]) % Z).tolist()
        count += len(differences) - len(set(differences))
    return count


def has_six_cycle(shifts):
    columns = [np.flatnonzero(shifts[layer] >= 0) for layer in range(LAYERS)]
    for l1, l2, l3 in itertools.permutations(range(LAYERS), 3):
        if not l1 < l2 or not l1 < l3:
            continue
        a = [c for c in columns[l1] if shifts[l2, c] >= 0]
        b = [c for c in columns[l2] if shifts[l3, c] >= 0]
        c3 = [c for c in columns[l3] if shifts[l1, c] >= 0]
        for x in a:
            for y in b:
                if y == x:
                    continue
                for w in c3:
                    if w in (x, y):
                        continue
                    total = (shifts[l1, x] - shifts[l2, x] + shifts[l2, y] - shifts[l3, y] + shifts[l3, w] - shifts[l1, w]) % Z
                    if total == 0:
                        return True
    return False


def circulant_matrix(shifts, columns):
    # Row 96l + i has a one at 96c' + (i + s) mod 96, with c' the column's index within the selection.
    matrix = np.zeros((LAYERS * Z, len(columns) * Z), dtype=np.uint8)
    lanes = np.arange(Z)
    for position, column in enumerate(columns):
        for layer in range(LAYERS):
            shift = shifts[layer, column]
            if shift >= 0:
                matrix[layer * Z + lanes, position * Z + (lanes + shift) % Z] = 1
    return matrix


def gf2_rank(matrix):
    packed = np.packbits(matrix, axis=1, bitorder="little")
    padding = (-packed.shape[1]) % 8
    packed = np.concatenate([packed, np.zeros((packed.shape[0], padding), dtype=np.uint8)], axis=1)
    words = packed.view(np.uint64).copy()
    rows, bits = matrix.shape
    rank = 0
    for bit in range(bits):
        word, mask = bit // 64, np.uint64(1 << (bit % 64))
        column = (words[rank:, word] & mask) != 0
        hits = np.flatnonzero(column)
        if hits.size == 0:
            continue
        pivot = rank + hits[0]
        if pivot != rank:
            words[[rank, pivot]] = words[[pivot, rank]]
        below = np.flatnonzero((words[:, word] & mask) != 0)
        below = below[below != rank]
        words[below] ^= words[rank]
        rank += 1
        if rank == rows:
            break
    return rank


def read_slots(orders):
    slot = {}
    for layer, order in enumerate(orders):
        for position, column in enumerate(order):
            slot[layer, column] = ROW_WEIGHT * layer + position
    return slot


def hazard_slacks(sets, orders):
    # Slack of every pair of consecutive reads of a column, including the wrap into the next iteration.
    slot = read_slots(orders)
    slacks = []
    for column, triple in enumerate(sets):
        layers = sorted(triple)
        for index, layer in enumerate(layers):
            write = slot[layer, column] + WRITE_LATENCY
            if index + 1 < len(layers):
                read = slot[layers[index + 1], column]
            else:
                read = slot[layers[0], column] + ITERATION_CYCLES
            slacks.append(read - write - 1)
    return np.array(slacks)


def order_score(sets, orders):
    slacks = hazard_slacks(sets, orders)
    return int((slacks < 0).sum()), int(slacks.min())


def choose_orders(rng, sets):
    orders = []
    for layer in range(LAYERS):
        members = [c for c in range(COLUMNS) if layer in sets[c]]
        ahead = (layer + 2) % LAYERS
        behind = (layer - 2) % LAYERS
        weight = {c: (ahead in sets[c]) - (behind in sets[c]) + rng.random() * 0.5 for c in members}
        orders.append(sorted(members, key=lambda c: -weight[c]))

    hazards, worst = order_score(sets, orders)
    for _ in range(20000):
        layer = int(rng.integers(LAYERS))
        i, j = rng.choice(ROW_WEIGHT, size=2, replace=False)
        orders[layer][i], orders[layer][j] = orders[layer][j], orders[layer][i]
        new_hazards, new_worst = order_score(sets, orders)
        if (new_hazards, -new_worst) <= (hazards, -worst):
            hazards, worst = new_hazards, new_worst
        else:
            orders[layer][i], orders[layer][j] = orders[layer][j], orders[layer][i]
    return orders


def simple_table(header, rows):
    cells = [header] + rows
    widths = [max(len(str(row[k])) for row in cells) for k in range(len(header))]
    border = "  ".join("=" * w for w in widths)

    def line(row):
        return "  ".join(str(value).ljust(w) for value, w in zip(row, widths)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border]


def write_doc(path, shifts, orders):
    shift_rows = []
    for column in range(COLUMNS):
        shift_rows.append([column] + [shifts[layer, column] if shifts[layer, column] >= 0 else "-" for layer in range(LAYERS)])
    order_rows = [[layer] + orders[layer] for layer in range(LAYERS)]

    text = [
        "Code table",
        "----------",
        "",
        "The parity-check matrix has 12 layers and 100 block columns of 96 x 96 circulants.",
        "A shift s at layer l and block column c connects check i of layer l to variable 96c + ((i + s) mod 96),",
        "and a dash marks an all-zero block.",
        "Every block column is in three layers, no two of them cyclically adjacent, and every layer holds 25 block columns.",
        "No two block columns close a 4-cycle, so the girth is 6, and the parity part (block columns 88 to 99) is invertible over GF(2).",
        "",
        "Shifts",
        "~~~~~~",
        "",
        "Rows are block columns and columns are layers.",
        "",
    ]
    text += simple_table(["column"] + [str(layer) for layer in range(LAYERS)], shift_rows)
    text += [
        "",
        "Column order",
        "~~~~~~~~~~~~",
        "",
        "Each layer reads its block columns in the order below, position 0 first.",
        "A block column shared with layer l + 2 is read early in layer l and late in layer l + 2,",
        "so its write-back from layer l has landed before layer l + 2 reads it and the pipeline never waits.",
        "",
    ]
    text += simple_table(["layer"] + [str(position) for position in range(ROW_WEIGHT)], order_rows)
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent.parent / "doc" / "code_table.rst")
    args = parser.parse_args()

    rng = np.random.default_rng(SEED)

    for attempt in range(1, 200):
        sets = choose_layers(rng)
        if not parity_base_invertible(sets):
            continue
        shifts = choose_shifts(rng, sets)
        rank = gf2_rank(circulant_matrix(shifts, list(range(PARITY_FIRST, COLUMNS))))
        print(f"attempt {attempt}: parity part rank {rank} of {LAYERS * Z}")
        if rank == LAYERS * Z:
            break
    else:
        sys.exit("no invertible parity part found")

    orders = choose_orders(rng, sets)
    hazards, worst = order_score(sets, orders)
    four_cycles = count_four_cycles(shifts)
    degrees = [int((shifts[layer] >= 0).sum()) for layer in range(LAYERS)]
    six_cycle = has_six_cycle(shifts)

    print(f"layer weights {degrees}")
    print(f"4-cycles {four_cycles}, 6-cycle present {six_cycle}")
    print(f"schedule hazards {hazards}, smallest slack {worst} cycles")
    if four_cycles or hazards or any(d != ROW_WEIGHT for d in degrees):
        sys.exit("table does not meet the code rules")

    write_doc(args.output, shifts, orders)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
