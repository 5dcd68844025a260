# ---------------------------------------------------------------------------
# codes.py : LDPC base matrices for rates 0.4, 0.6, 0.8
# ---------------------------------------------------------------------------
"""The base matrices are the project's own construction with the standard's
dimensions, because the standard's matrices are not available. The RTL sees
them only through the generated schedule ROM, so the standard's matrices
would replace them there alone, without a change of structure.
"""

import random
import sys

# ---------------------------------------------------------------------------
# Dimensions
# ---------------------------------------------------------------------------
CIRCULANT = 127
COLUMNS = 59
PUNCTURED = 5
CIRCULANTS = 300
RATE_NAMES = ("0.4", "0.6", "0.8")
INFO_COLUMNS = (24, 36, 48)
LAYERS = (35, 23, 11)

# Every row of the first parity column carries this shift, except the middle
# row, which carries 0, so the sum of all layers leaves the identity on it.
FIRST_PARITY_SHIFT = 1
SEEDS = (4001, 6001, 8001)


def _row_weights(rate_index):
    layers = LAYERS[rate_index]
    base, extra = divmod(CIRCULANTS, layers)
    # spread heavy rows evenly
    heavy = {(index * layers) // extra for index in range(extra)} if extra else set()
    return [base + (1 if row in heavy else 0) for row in range(layers)]


def _parity_entries(rate_index):
    info = INFO_COLUMNS[rate_index]
    layers = LAYERS[rate_index]
    middle = layers // 2
    entries = {row: [] for row in range(layers)}

    # first parity column, weight 3
    entries[0].append((info, FIRST_PARITY_SHIFT))
    entries[middle].append((info, 0))
    entries[layers - 1].append((info, FIRST_PARITY_SHIFT))

    # dual-diagonal staircase
    for row in range(layers):
        if row >= 1:
            entries[row].append((info + row, 0))
        if row + 1 <= layers - 1:
            entries[row].append((info + row + 1, 0))
    return entries


def _info_column_weights(rate_index):
    info = INFO_COLUMNS[rate_index]
    total = CIRCULANTS - (2 * LAYERS[rate_index] + 1)
    base, extra = divmod(total, info)
    return [base + (1 if column < extra else 0) for column in range(info)]


def _build(rate_index):
    info = INFO_COLUMNS[rate_index]
    layers = LAYERS[rate_index]
    generator = random.Random(SEEDS[rate_index])
    parity = _parity_entries(rate_index)

    # rows per information column
    capacity = [weight - len(parity[row]) for row, weight in enumerate(_row_weights(rate_index))]
    column_rows = []
    for weight in _info_column_weights(rate_index):
        order = list(range(layers))
        generator.shuffle(order)
        order.sort(key=lambda row: -capacity[row])
        rows = sorted(order[:weight])
        for row in rows:
            capacity[row] -= 1
        column_rows.append(rows)
    if any(capacity):
        raise RuntimeError("row and column weights do not match")

    # shift differences per row pair
    differences = {}
    shifts = {}

    def record(column, placed):
        for first in range(len(placed)):
            for second in range(first + 1, len(placed)):
                row_a, shift_a = placed[first]
                row_b, shift_b = placed[second]
                differences.setdefault((row_a, row_b), set()).add((shift_a - shift_b) % CIRCULANT)
        for row, shift in placed:
            shifts[(row, column)] = shift

    parity_columns = {}
    for row in range(layers):
        for column, shift in parity[row]:
            parity_columns.setdefault(column, []).append((row, shift))
    for column in sorted(parity_columns):
        record(column, sorted(parity_columns[column]))

    # shifts without 4-cycles
    for column in range(info):
        placed = []
        for row in column_rows[column]:
            candidates = list(range(CIRCULANT))
            generator.shuffle(candidates)
            for shift in candidates:
                if all((other_shift - shift) % CIRCULANT not in differences.get((other_row, row), ())
                       for other_row, other_shift in placed):
                    placed.append((row, shift))
                    break
            else:
                raise RuntimeError("no shift free of 4-cycles")
        record(column, placed)

    matrix = []
    for row in range(layers):
        layer = [(column, shift) for (entry_row, column), shift in shifts.items() if entry_row == row]
        matrix.append(sorted(layer))
    return matrix


_MATRICES = {}


def base_matrix(rate_index):
    if rate_index not in _MATRICES:
        _MATRICES[rate_index] = _build(rate_index)
    return [list(layer) for layer in _MATRICES[rate_index]]


def column_weights(rate_index):
    weights = [0] * COLUMNS
    for layer in base_matrix(rate_index):
        for column, _ in layer:
            weights[column] += 1
    return weights


def info_weight_max(rate_index):
    return max(column_weights(rate_index)[:INFO_COLUMNS[rate_index]])


def has_four_cycle(rate_index):
    matrix = base_matrix(rate_index)
    for first in range(len(matrix)):
        row_a = dict(matrix[first])
        for second in range(first + 1, len(matrix)):
            row_b = dict(matrix[second])
            seen = set()
            for column in row_a.keys() & row_b.keys():
                difference = (row_a[column] - row_b[column]) % CIRCULANT
                if difference in seen:
                    return True
                seen.add(difference)
    return False


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
def main():
    for rate_index, name in enumerate(RATE_NAMES):
        matrix = base_matrix(rate_index)
        info = INFO_COLUMNS[rate_index]
        weights = column_weights(rate_index)
        row_weights = sorted({len(layer) for layer in matrix})
        info_weights = sorted(set(weights[:info]))
        parity_weights = sorted(set(weights[info:]))
        print("rate %s  layers %2d  info columns %2d  circulants %3d  row weights %-8s"
              "  info column weights %-8s  parity column weights %-6s  max per row %2d  4-cycles %s"
              % (name, len(matrix), info, sum(len(layer) for layer in matrix),
                 "/".join(map(str, row_weights)), "/".join(map(str, info_weights)),
                 "/".join(map(str, parity_weights)), max(len(layer) for layer in matrix),
                 "yes" if has_four_cycle(rate_index) else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
