# ---------------------------------------------------------------------------
# ldpc.py : LDPC encoder and layered offset min-sum decoder
# ---------------------------------------------------------------------------

import numpy

import bch
import codes

CIRCULANT = codes.CIRCULANT
BITS = codes.COLUMNS * CIRCULANT
POSTERIOR_LIMIT = 63
MESSAGE_LIMIT = 15
OFFSET = 1
MAX_ITER_LIMIT = 12

STOP_LDPC = "ldpc_ok"
STOP_BCH = "bch_zero"
STOP_CAP = "max_iter"


def edge_indices(rate_index):
    rows = numpy.arange(CIRCULANT)
    layers = []
    for layer in codes.base_matrix(rate_index):
        index = numpy.array([column * CIRCULANT + (rows + shift) % CIRCULANT for column, shift in layer])
        layers.append(index)
    return layers


_EDGES = {}


def _edges(rate_index):
    if rate_index not in _EDGES:
        _EDGES[rate_index] = edge_indices(rate_index)
    return _EDGES[rate_index]


# ---------------------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------------------
def encode(info_bits, rate_index):
    info = codes.INFO_COLUMNS[rate_index]
    matrix = codes.base_matrix(rate_index)
    layers = len(matrix)
    word = numpy.zeros(BITS, dtype=numpy.uint8)
    word[:info * CIRCULANT] = numpy.asarray(info_bits, dtype=numpy.uint8)
    rows = numpy.arange(CIRCULANT)

    def column_bits(column):
        return word[column * CIRCULANT:(column + 1) * CIRCULANT]

    def layer_sum(layer, skip):
        total = numpy.zeros(CIRCULANT, dtype=numpy.uint8)
        for column, shift in layer:
            if column not in skip:
                total ^= column_bits(column)[(rows + shift) % CIRCULANT]
        return total

    # first parity column from the sum of all layers
    parity_columns = set(range(info, codes.COLUMNS))
    total = numpy.zeros(CIRCULANT, dtype=numpy.uint8)
    odd_shifts = set()
    for layer in matrix:
        total ^= layer_sum(layer, parity_columns)
        for column, shift in layer:
            if column == info:
                odd_shifts ^= {shift}
    if len(odd_shifts) != 1:
        raise ValueError("first parity column does not sum to one circulant")
    residual = odd_shifts.pop()
    word[info * CIRCULANT + (rows + residual) % CIRCULANT] = total

    # staircase, one new parity column per layer
    for row in range(layers - 1):
        unknown = info + row + 1
        shift = dict(matrix[row])[unknown]
        known = layer_sum(matrix[row], {unknown} | set(range(unknown + 1, codes.COLUMNS)))
        word[unknown * CIRCULANT + (rows + shift) % CIRCULANT] = known
    if syndrome_weight(word, rate_index):
        raise ValueError("encoder produced a word outside the code")
    return word


def syndrome_weight(word, rate_index):
    word = numpy.asarray(word, dtype=numpy.uint8)
    weight = 0
    for index in _edges(rate_index):
        weight += int(numpy.count_nonzero(numpy.bitwise_xor.reduce(word[index], axis=0)))
    return weight


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------
def saturate(values, limit=POSTERIOR_LIMIT):
    return numpy.clip(values, -limit, limit)


def hard_decision(values):
    return (numpy.asarray(values) < 0).astype(numpy.uint8)


def initial_posteriors(llrs, rate_index):
    posterior = numpy.asarray(llrs, dtype=numpy.int32).copy()
    if posterior.shape != (BITS,):
        raise ValueError("expected %d channel LLRs" % BITS)
    if posterior.min() < -16 or posterior.max() > 15:
        raise ValueError("channel LLR outside 5 bits")
    first_parity = codes.INFO_COLUMNS[rate_index] * CIRCULANT
    posterior[first_parity:first_parity + codes.PUNCTURED] = 0
    return posterior


def clamp_max_iter(value):
    return min(max(value, 1), MAX_ITER_LIMIT)


# ---------------------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------------------
def layer_update(values, old_messages):
    """Edges run along the first axis and check rows along the second."""
    # sweep A
    before = values < 0
    parity = numpy.bitwise_xor.reduce(before, axis=0)
    q = saturate(values - old_messages)
    magnitude = numpy.minimum(numpy.abs(q), MESSAGE_LIMIT)
    sign = q < 0
    first = numpy.argmin(magnitude, axis=0)
    rows = numpy.arange(magnitude.shape[1])
    min1 = magnitude[first, rows]
    masked = magnitude.copy()
    masked[first, rows] = MESSAGE_LIMIT + 1
    min2 = masked.min(axis=0)
    total_sign = numpy.bitwise_xor.reduce(sign, axis=0)

    # sweep B
    edge = numpy.arange(magnitude.shape[0])[:, None]
    chosen = numpy.where(edge == first[None, :], min2[None, :], min1[None, :])
    new_magnitude = numpy.maximum(chosen - OFFSET, 0)
    new_sign = numpy.logical_xor(total_sign[None, :], sign)
    messages = numpy.where(new_sign, -new_magnitude, new_magnitude)
    updated = saturate(q + messages)
    return updated, messages, parity, (updated < 0) != before


class DecodeResult:
    def __init__(self, hard, iterations, stop, ldpc_ok, unsat, syndromes, history):
        self.hard = hard
        self.iterations = iterations
        self.stop = stop
        self.ldpc_ok = ldpc_ok
        self.unsat = unsat
        self.syndromes = syndromes
        self.history = history


def decode(llrs, rate_index, max_iter=12, min_iter=2):
    info = codes.INFO_COLUMNS[rate_index]
    max_iter = clamp_max_iter(max_iter)
    posterior = initial_posteriors(llrs, rate_index)
    edges = _edges(rate_index)
    messages = [numpy.zeros(index.shape, dtype=numpy.int32) for index in edges]
    history = []

    for iteration in range(1, max_iter + 1):
        unsat = 0
        changed = False

        for layer, index in enumerate(edges):
            updated, message, parity, flipped = layer_update(posterior[index], messages[layer])
            unsat += int(numpy.count_nonzero(parity))
            changed = changed or bool(numpy.any(flipped))
            posterior[index] = updated
            messages[layer] = message

        hard = hard_decision(posterior)
        syndromes = bch.syndromes(hard[:info * CIRCULANT])
        ldpc_ok = unsat == 0 and not changed
        bch_zero = not any(syndromes)
        history.append((unsat, changed, bch_zero))

        if ldpc_ok:
            stop = STOP_LDPC
            break
        if bch_zero and iteration >= min_iter:
            stop = STOP_BCH
            break
        stop = STOP_CAP
    return DecodeResult(hard, iteration, stop, ldpc_ok, unsat, syndromes, history)
