# ---------------------------------------------------------------------------
# output.py : correction, descrambling and stream packing
# ---------------------------------------------------------------------------

import collections

import bch
import scrambler

BYTES_PER_CODEWORD = bch.DATA_BITS // 8
BEAT_BYTES = 16

Verdict = collections.namedtuple("Verdict", "syndrome verdict flip rule index")
Packet = collections.namedtuple("Packet", "channel data failed")
StreamBeat = collections.namedtuple("StreamBeat", "tdata tkeep tid tlast tuser")


def bch_verdicts(syndromes, unsat, rate_index, qam, index_in_group):
    indices = scrambler.scrambler_indices(qam, index_in_group, len(syndromes))
    verdicts = []
    for value, index in zip(syndromes, indices):
        verdict, flip, rule = bch.verdict(value, unsat, rate_index)
        verdicts.append(Verdict(value, verdict, flip, rule, index))
    return verdicts


def packet_bytes(info_bits, verdicts):
    data = bytearray()
    for number, verdict in enumerate(verdicts):
        bits = [int(bit) for bit in info_bits[number * bch.LENGTH:(number + 1) * bch.LENGTH]]
        if verdict.verdict == bch.CORRECTED:
            bits[verdict.flip] ^= 1
        plain = scrambler.descramble(bits[:bch.DATA_BITS], verdict.index)
        for start in range(0, bch.DATA_BITS, 8):
            value = 0
            for bit in plain[start:start + 8]:
                value = (value << 1) | bit
            data.append(value)
    return bytes(data)


def make_packet(channel, info_bits, verdicts):
    failed = [verdict.verdict == bch.FAILED for verdict in verdicts]
    return Packet(channel, packet_bytes(info_bits, verdicts), failed)


def stream_beats(packet):
    beats = []
    length = len(packet.data)
    for start in range(0, length, BEAT_BYTES):
        chunk = packet.data[start:start + BEAT_BYTES]
        tdata = 0
        for offset, value in enumerate(chunk):
            tdata |= value << (8 * offset)
        tkeep = (1 << len(chunk)) - 1
        first_codeword = start // BYTES_PER_CODEWORD
        last_codeword = (start + len(chunk) - 1) // BYTES_PER_CODEWORD
        tuser = any(packet.failed[first_codeword:last_codeword + 1])
        beats.append(StreamBeat(tdata, tkeep, packet.channel, start + BEAT_BYTES >= length, tuser))
    return beats


# ---------------------------------------------------------------------------
# File lines
# ---------------------------------------------------------------------------
def stream_line(beat):
    value = beat.tdata | (beat.tkeep << 128) | (beat.tid << 144) | (int(beat.tlast) << 146) | (int(beat.tuser) << 147)
    return "%037x" % value


def beat_line(beat):
    value = 0
    for position, llr in enumerate(beat.llrs):
        value |= (int(llr) & 0x1F) << (5 * position)
    value |= beat.channel << 635
    value |= beat.rate << 637
    value |= beat.qam << 639
    value |= int(beat.frame_start) << 642
    return "%0162x" % value


def parse_beat_line(line):
    value = int(line, 16)
    llrs = []
    for position in range(127):
        field = (value >> (5 * position)) & 0x1F
        llrs.append(field - 32 if field & 0x10 else field)
    return llrs, (value >> 635) & 3, (value >> 637) & 3, (value >> 639) & 7, bool((value >> 642) & 1)


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]
