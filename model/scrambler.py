# ---------------------------------------------------------------------------
# scrambler.py : energy-dispersal PRBS and frame indices
# ---------------------------------------------------------------------------

import bch

# Bit 14 of the state word is r1 and bit 0 is r15, so the initial load
# reads as the standard writes it.
INITIAL_STATE = 0b100101010000000
STATE_BITS = 15
INDICES = 24

QAM_4_NR = 0
QAM_4 = 1
QAM_16 = 2
QAM_32 = 3
QAM_64 = 4
QAM_NAMES = ("4QAM-NR", "4QAM", "16QAM", "32QAM", "64QAM")
GROUP_SIZE = {QAM_4_NR: 1, QAM_4: 1, QAM_16: 2, QAM_32: 5, QAM_64: 3}


def step(state):
    output = ((state >> 1) ^ state) & 1
    return (state >> 1) | (output << (STATE_BITS - 1)), output


def sequence(count, state=INITIAL_STATE):
    bits = []
    for _ in range(count):
        state, output = step(state)
        bits.append(output)
    return bits, state


def index_states():
    states = [INITIAL_STATE]
    state = INITIAL_STATE
    for _ in range(INDICES - 1):
        _, state = sequence(bch.DATA_BITS, state)
        states.append(state)
    return states


_STATES = index_states()


def state_at(index):
    return _STATES[index]


def frame_layout(qam, index_in_group, codewords):
    """Return (start index, BCH codeword at which a frame starts or None)."""
    half = codewords // 2
    if qam == QAM_4_NR:
        return 0, half
    if qam == QAM_4:
        return 0, None
    if qam in (QAM_16, QAM_64):
        return index_in_group * codewords, None
    if qam == QAM_32:
        return ((0, None), (codewords, None), (2 * codewords, half),
                (half, None), (half + codewords, None))[index_in_group]
    raise ValueError("reserved qam %d" % qam)


def scrambler_indices(qam, index_in_group, codewords):
    start, reset_at = frame_layout(qam, index_in_group, codewords)
    return [b - reset_at if reset_at is not None and b >= reset_at else start + b
            for b in range(codewords)]


def descramble(data_bits, index):
    bits, _ = sequence(len(data_bits), state_at(index))
    return [int(bit) ^ prbs for bit, prbs in zip(data_bits, bits)]
