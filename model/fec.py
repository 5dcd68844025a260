# ---------------------------------------------------------------------------
# fec.py : block-level reference from input beats to stream
# ---------------------------------------------------------------------------

import collections

import bch
import codes
import ingest
import ldpc
import output

COUNTER_LIMIT = 0xFFFFFFFF
RESET_MAX_ITER = 12
RESET_MIN_ITER = 2
RESET_ENABLES = 0xF

Decoded = collections.namedtuple("Decoded", "descriptor result verdicts packet")


class Counters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.corrected = [0] * ingest.CHANNELS
        self.failed = [0] * ingest.CHANNELS
        self.ingest_errors = 0

    def add(self, channel, verdicts):
        corrected = sum(verdict.verdict == bch.CORRECTED for verdict in verdicts)
        failed = sum(verdict.verdict == bch.FAILED for verdict in verdicts)
        self.corrected[channel] = min(self.corrected[channel] + corrected, COUNTER_LIMIT)
        self.failed[channel] = min(self.failed[channel] + failed, COUNTER_LIMIT)

    def set_ingest_errors(self, value):
        self.ingest_errors = min(value, COUNTER_LIMIT)


def decode_codeword(descriptor, max_iter, min_iter):
    rate = descriptor.rate
    llrs = [int(llr) for column in descriptor.columns for llr in column]
    result = ldpc.decode(llrs, rate, max_iter, min_iter)
    info_bits = result.hard[:codes.INFO_COLUMNS[rate] * codes.CIRCULANT]
    verdicts = output.bch_verdicts(result.syndromes, result.unsat, rate,
                                   descriptor.qam, descriptor.index_in_group)
    packet = output.make_packet(descriptor.channel, info_bits, verdicts)
    return Decoded(descriptor, result, verdicts, packet)


class Block:
    def __init__(self, max_iter=RESET_MAX_ITER, min_iter=RESET_MIN_ITER, enables=RESET_ENABLES):
        self.max_iter = max_iter
        self.min_iter = min_iter
        self.ingest = ingest.Ingest(enables)
        self.counters = Counters()
        self.decoded = []
        self.accepted = 0

    def core_reset(self):
        self.max_iter = RESET_MAX_ITER
        self.min_iter = RESET_MIN_ITER
        self.ingest.enables = RESET_ENABLES
        self.ingest.reset()
        self.counters.reset()
        self.decoded = []

    def accept(self, beat):
        descriptor = self.ingest.accept(self.accepted, beat)
        self.accepted += 1
        if descriptor is not None:
            decoded = decode_codeword(descriptor, self.max_iter, self.min_iter)
            self.counters.add(descriptor.channel, decoded.verdicts)
            self.decoded.append(decoded)
        self.counters.set_ingest_errors(self.ingest.errors)

    def stream(self):
        beats = []
        for decoded in self.decoded:
            beats.extend(output.stream_beats(decoded.packet))
        return beats


def run(beats, max_iter=RESET_MAX_ITER, min_iter=RESET_MIN_ITER, enables=RESET_ENABLES, reset_after=None):
    block = Block(max_iter, min_iter, enables)
    events_before = []
    for number, beat in enumerate(beats):
        if reset_after is not None and number == reset_after:
            events_before = list(block.ingest.events)
            block.core_reset()
        block.accept(beat)
    return block, events_before
