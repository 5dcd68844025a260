# ---------------------------------------------------------------------------
# bch.py : BCH(762,752) code, syndromes and verdicts
# ---------------------------------------------------------------------------

import numpy

import codes

FIELD_BITS = 10
FIELD_ORDER = (1 << FIELD_BITS) - 1
POLYNOMIAL = 0x409
LENGTH = 762
DATA_BITS = 752
PARITY_BITS = LENGTH - DATA_BITS
COLUMNS_PER_CODEWORD = 6

GOOD = "good"
CORRECTED = "corrected"
FAILED = "failed"

# ---------------------------------------------------------------------------
# Field tables
# ---------------------------------------------------------------------------
EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * (FIELD_ORDER + 1)
_value = 1
for _power in range(2 * FIELD_ORDER):
    EXP[_power] = _value
    if _power < FIELD_ORDER:
        LOG[_value] = _power
    _value <<= 1
    if _value & (1 << FIELD_BITS):
        _value ^= POLYNOMIAL
if len(set(EXP[:FIELD_ORDER])) != FIELD_ORDER:
    raise AssertionError("field polynomial is not primitive")

# alpha^(761 - j) for every bit of a codeword
_POWERS = numpy.array([EXP[(LENGTH - 1 - j) % FIELD_ORDER] for j in range(LENGTH)], dtype=numpy.int64)


def codewords_per_ldpc(rate_index):
    return codes.INFO_COLUMNS[rate_index] // COLUMNS_PER_CODEWORD


def unsat_threshold(rate_index):
    return codewords_per_ldpc(rate_index) * codes.info_weight_max(rate_index)


# ---------------------------------------------------------------------------
# Encoder and syndrome
# ---------------------------------------------------------------------------
def encode(data_bits):
    data = [int(bit) for bit in data_bits]
    if len(data) != DATA_BITS:
        raise ValueError("expected %d data bits" % DATA_BITS)
    remainder = 0
    for bit in data:
        feedback = ((remainder >> (PARITY_BITS - 1)) & 1) ^ bit
        remainder = (remainder << 1) & ((1 << PARITY_BITS) - 1)
        if feedback:
            remainder ^= POLYNOMIAL & ((1 << PARITY_BITS) - 1)
    parity = [(remainder >> (PARITY_BITS - 1 - index)) & 1 for index in range(PARITY_BITS)]
    return numpy.array(data + parity, dtype=numpy.uint8)


def syndrome(codeword_bits):
    bits = numpy.asarray(codeword_bits, dtype=numpy.uint8)
    if bits.shape != (LENGTH,):
        raise ValueError("expected %d codeword bits" % LENGTH)
    selected = _POWERS[bits.astype(bool)]
    return int(numpy.bitwise_xor.reduce(selected)) if selected.size else 0


def syndromes(info_bits):
    bits = numpy.asarray(info_bits, dtype=numpy.uint8)
    return [syndrome(bits[start:start + LENGTH]) for start in range(0, bits.size, LENGTH)]


def column_syndrome(column_bits, column_in_codeword):
    total = 0
    for position, bit in enumerate(column_bits):
        if bit:
            total ^= EXP[126 - position]
    return multiply(total, EXP[635 - 127 * column_in_codeword])


def multiply(first, second):
    if first == 0 or second == 0:
        return 0
    return EXP[LOG[first] + LOG[second]]


# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
def verdict(syndrome_value, unsat, rate_index):
    """Return (verdict, bit to flip or None, rule)."""
    if syndrome_value == 0:
        return GOOD, None, "zero"
    if unsat > unsat_threshold(rate_index):
        return FAILED, None, "unsat"
    power = LOG[syndrome_value]
    if power <= LENGTH - 1:
        return CORRECTED, LENGTH - 1 - power, "log"
    return FAILED, None, "log"
