# ---------------------------------------------------------------------------
# test_model.py : self-checks of the reference model
# ---------------------------------------------------------------------------

import os
import sys

import numpy

import bch
import codes
import fec
import ingest
import ldpc
import make_cases
import output
import schedule
import scrambler

# First 32 bits of the PRBS 1 + x^14 + x^15 from 100101010000000
PRBS_FIRST_BYTES = (0x03, 0xF6, 0x08, 0x34)


def random_info(generator, rate_index):
    words = [bch.encode(generator.integers(0, 2, bch.DATA_BITS)) for _ in range(bch.codewords_per_ldpc(rate_index))]
    return numpy.concatenate(words)


# ---------------------------------------------------------------------------
# Codes
# ---------------------------------------------------------------------------
def test_base_matrices():
    for rate_index in range(3):
        matrix = codes.base_matrix(rate_index)
        assert len(matrix) == codes.LAYERS[rate_index]
        assert sum(len(layer) for layer in matrix) <= codes.CIRCULANTS
        for layer in matrix:
            columns = [column for column, _ in layer]
            assert len(layer) <= 32
            assert columns == sorted(set(columns))
            assert all(0 <= shift < codes.CIRCULANT for _, shift in layer)
        assert codes.column_weights(rate_index)[codes.INFO_COLUMNS[rate_index]] == 3
        assert not codes.has_four_cycle(rate_index)


def test_unsat_limits():
    assert [bch.unsat_threshold(rate_index) for rate_index in range(3)] == [
        (codes.INFO_COLUMNS[rate_index] // 6) * codes.info_weight_max(rate_index) for rate_index in range(3)]


# ---------------------------------------------------------------------------
# LDPC
# ---------------------------------------------------------------------------
def test_round_trip():
    generator = numpy.random.default_rng(7)
    for rate_index, sigma in enumerate((0.7, 0.55, 0.4)):
        info = random_info(generator, rate_index)
        word = ldpc.encode(info, rate_index)
        assert ldpc.syndrome_weight(word, rate_index) == 0
        assert numpy.array_equal(word[:info.size], info)

        # clean channel
        llrs = numpy.where(word == 0, 15, -16)
        result = ldpc.decode(llrs, rate_index, 12, 2)
        assert result.stop != ldpc.STOP_CAP
        assert numpy.array_equal(result.hard[:info.size], info)

        # moderate noise
        received = 1.0 - 2.0 * word + generator.normal(0.0, sigma, word.size)
        llrs = numpy.clip(numpy.round(received * 4.0), -16, 15).astype(int)
        result = ldpc.decode(llrs, rate_index, 12, 2)
        assert result.iterations <= 6
        assert numpy.array_equal(result.hard[:info.size], info)
        assert not any(result.syndromes)


def test_single_step_arithmetic():
    # posterior and message saturation
    assert list(ldpc.saturate(numpy.array([-80, -63, 0, 63, 78]))) == [-63, -63, 0, 63, 63]
    assert list(ldpc.hard_decision([-1, 0, 1])) == [1, 0, 0]

    # punctured bits start at zero
    llrs = numpy.full(ldpc.BITS, -5)
    posterior = ldpc.initial_posteriors(llrs, 1)
    first = codes.INFO_COLUMNS[1] * codes.CIRCULANT
    assert list(posterior[first:first + 6]) == [0, 0, 0, 0, 0, -5]


def test_check_row_by_hand():
    # one row of four edges, then a tie and saturation
    values = numpy.array([[5], [-3], [7], [20]])
    updated, messages, parity, changed = ldpc.layer_update(values, numpy.zeros_like(values))
    assert list(messages[:, 0]) == [-2, 4, -2, -2]
    assert list(updated[:, 0]) == [3, 1, 5, 18]
    assert list(parity) == [1] and list(changed[:, 0]) == [False, True, False, False]

    values = numpy.array([[4], [-4], [63], [-60]])
    old = numpy.array([[0], [0], [-15], [3]])
    updated, messages, parity, changed = ldpc.layer_update(values, old)
    assert list(messages[:, 0]) == [3, -3, 3, -3]
    assert list(updated[:, 0]) == [7, -7, 63, -63]
    assert list(parity) == [0] and not changed.any()

    values = numpy.array([[1], [-1], [9]])
    updated, messages, parity, changed = ldpc.layer_update(values, numpy.zeros_like(values))
    assert list(messages[:, 0]) == [0, 0, 0]


def test_max_iter_clamp():
    assert [ldpc.clamp_max_iter(value) for value in (0, 1, 12, 13, 15)] == [1, 1, 12, 12, 12]


# ---------------------------------------------------------------------------
# BCH
# ---------------------------------------------------------------------------
def test_bch_single_errors():
    generator = numpy.random.default_rng(11)
    word = bch.encode(generator.integers(0, 2, bch.DATA_BITS))
    assert bch.syndrome(word) == 0
    for position in range(bch.LENGTH):
        corrupted = word.copy()
        corrupted[position] ^= 1
        verdict, flip, rule = bch.verdict(bch.syndrome(corrupted), 0, 0)
        assert (verdict, flip, rule) == (bch.CORRECTED, position, "log")


def test_bch_column_syndromes():
    generator = numpy.random.default_rng(12)
    bits = generator.integers(0, 2, bch.LENGTH)
    total = 0
    for column in range(bch.COLUMNS_PER_CODEWORD):
        total ^= bch.column_syndrome(bits[column * 127:(column + 1) * 127], column)
    assert total == bch.syndrome(bits)


def test_bch_failure_rules():
    outside = next(value for value in range(1, 1024) if bch.LOG[value] >= bch.LENGTH)
    inside = bch.EXP[100]
    limit = bch.unsat_threshold(2)
    assert bch.verdict(0, 10 * limit, 2)[0] == bch.GOOD
    assert bch.verdict(outside, 0, 2)[:2] == (bch.FAILED, None)
    assert bch.verdict(inside, limit, 2)[0] == bch.CORRECTED
    assert bch.verdict(inside, limit + 1, 2)[2] == "unsat"
    assert bch.LOG[1] == 0 and bch.EXP[bch.LOG[0x3A5]] == 0x3A5


# ---------------------------------------------------------------------------
# Descrambler and frames
# ---------------------------------------------------------------------------
def test_prbs_first_bits():
    bits, _ = scrambler.sequence(32)
    values = tuple(int("".join(map(str, bits[start:start + 8])), 2) for start in range(0, 32, 8))
    assert values == PRBS_FIRST_BYTES
    assert scrambler.state_at(0) == 0b100101010000000
    _, state = scrambler.sequence(752 * 5)
    assert scrambler.state_at(5) == state


def test_frame_indices():
    assert scrambler.scrambler_indices(scrambler.QAM_4_NR, 0, 8) == [0, 1, 2, 3, 0, 1, 2, 3]
    assert scrambler.scrambler_indices(scrambler.QAM_4, 0, 6) == [0, 1, 2, 3, 4, 5]
    assert scrambler.scrambler_indices(scrambler.QAM_16, 1, 4) == [4, 5, 6, 7]
    assert scrambler.scrambler_indices(scrambler.QAM_64, 2, 8) == list(range(16, 24))
    expected = {
        0: [0, 1, 2, 3, 4, 5],
        1: [6, 7, 8, 9, 10, 11],
        2: [12, 13, 14, 0, 1, 2],
        3: [3, 4, 5, 6, 7, 8],
        4: [9, 10, 11, 12, 13, 14],
    }
    for index, indices in expected.items():
        assert scrambler.scrambler_indices(scrambler.QAM_32, index, 6) == indices
    assert scrambler.scrambler_indices(scrambler.QAM_32, 2, 4) == [8, 9, 0, 1]
    assert scrambler.scrambler_indices(scrambler.QAM_32, 4, 8) == list(range(12, 20))


# ---------------------------------------------------------------------------
# Output packing
# ---------------------------------------------------------------------------
def test_packing():
    for rate_index, size, beats, last_keep in ((0, 376, 24, 0x00FF), (1, 564, 36, 0x000F), (2, 752, 47, 0xFFFF)):
        count = bch.codewords_per_ldpc(rate_index)
        info = numpy.zeros(count * bch.LENGTH, dtype=numpy.uint8)
        verdicts = output.bch_verdicts([0] * count, 0, rate_index, scrambler.QAM_4, 0)
        failed = [False] * count
        failed[-1] = True
        packet = output.Packet(2, output.packet_bytes(info, verdicts), failed)
        assert len(packet.data) == size
        stream = output.stream_beats(packet)
        assert len(stream) == beats
        assert all(beat.tkeep == 0xFFFF for beat in stream[:-1]) and stream[-1].tkeep == last_keep
        assert [beat.tlast for beat in stream] == [False] * (beats - 1) + [True]
        assert all(beat.tid == 2 for beat in stream)
        first_failed_beat = (size - output.BYTES_PER_CODEWORD) // 16
        assert [beat.tuser for beat in stream] == [number >= first_failed_beat for number in range(beats)]
        assert stream[-1].tdata >> (8 * bin(last_keep).count("1")) == 0

    # first byte is PRBS output for all-zero data, c_0 in bit 7
    assert packet.data[:4] == bytes(PRBS_FIRST_BYTES)
    assert stream[0].tdata & 0xFF == PRBS_FIRST_BYTES[0]


# ---------------------------------------------------------------------------
# Ingest
# ---------------------------------------------------------------------------
def beats_of(channel, rate, qam, frame_start, count=ingest.BEATS):
    llrs = numpy.zeros(codes.CIRCULANT, dtype=int)
    return [ingest.Beat(llrs, channel, rate, qam, frame_start and number == 0) for number in range(count)]


def test_ingest_alignment():
    unit = ingest.Ingest()
    sequence = (beats_of(0, 0, scrambler.QAM_16, False, 10)      # hunted
                + beats_of(0, 0, scrambler.QAM_16, True)         # loaded
                + beats_of(1, 0, scrambler.QAM_16, False)        # position unknown
                + beats_of(0, 0, scrambler.QAM_16, False, 30)    # cut by a channel change
                + beats_of(1, 0, scrambler.QAM_16, False)        # hunted
                + beats_of(1, 3, scrambler.QAM_16, True)         # reserved rate
                + beats_of(2, 0, scrambler.QAM_16, True, 5)      # cut by a frame start
                + beats_of(3, 1, scrambler.QAM_32, True)         # loaded
                + beats_of(3, 1, scrambler.QAM_32, False))       # loaded, index 1
    loaded = []
    for number, beat in enumerate(sequence):
        descriptor = unit.accept(number, beat)
        if descriptor is not None:
            loaded.append((descriptor.first_beat, descriptor.channel, descriptor.index_in_group))
    assert loaded == [(10, 0, 0), (10 + 59 * 4 + 30 + 5, 3, 0), (10 + 59 * 5 + 30 + 5, 3, 1)]
    assert unit.errors == 3


def test_counters_and_reset():
    block = fec.Block()
    block.accept(ingest.Beat(numpy.zeros(codes.CIRCULANT, dtype=int), 0, 0, scrambler.QAM_4, True))
    assert not block.ingest.hunting
    verdict_list = [output.Verdict(1, bch.CORRECTED, 0, "log", 0), output.Verdict(2, bch.FAILED, None, "log", 1)]
    block.counters.corrected[1] = fec.COUNTER_LIMIT
    block.counters.add(1, verdict_list)
    assert block.counters.corrected[1] == fec.COUNTER_LIMIT and block.counters.failed[1] == 1
    block.core_reset()
    assert block.counters.corrected == [0] * 4 and block.ingest.hunting


def test_log_table_rtl():
    # Every entry of the generated RTL table, against powers of alpha formed here by shift and reduction
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "rtl", "generated", "bch_log_table.sv")
    entries = {}
    with open(path) as handle:
        for line in handle:
            fields = line.replace(":", " ").replace(";", " ").split()
            if len(fields) == 4 and fields[0].startswith("10'h") and fields[1] == "exponent":
                entries[int(fields[0][4:], 16)] = int(fields[3][4:])
    assert sorted(entries) == list(range(1024)), "the table must hold all 1,024 syndromes"
    assert entries[0] == 0
    power = 1
    for exponent in range(bch.FIELD_ORDER):
        assert entries[power] == exponent, "syndrome %03x" % power
        power <<= 1
        if power & 0x400:
            power ^= bch.POLYNOMIAL


# ---------------------------------------------------------------------------
# Generated schedule ROM
# ---------------------------------------------------------------------------
def test_schedule_rom_current():
    lanes = schedule.package_lanes()
    expected = "\n".join(schedule.rom_lines(schedule.build(lanes), lanes)) + "\n"
    with open(schedule.TARGET) as handle:
        assert handle.read() == expected, "rerun model/schedule.py for %d lanes" % lanes


# ---------------------------------------------------------------------------
# Committed case files
# ---------------------------------------------------------------------------
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
ITERATIONS = os.path.join(CASES, "iterations")


def case_names():
    names = sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []
    return [name for name in names if os.path.isdir(os.path.join(CASES, name)) and name != "iterations"]


def read_case(name):
    folder = os.path.join(CASES, name)
    beats = []
    for line in output.read_hex(os.path.join(folder, "beats.hex")):
        llrs, channel, rate, qam, frame_start = output.parse_beat_line(line)
        beats.append(ingest.Beat(numpy.array(llrs), channel, rate, qam, frame_start))
    meta = [int(word, 16) for word in output.read_hex(os.path.join(folder, "meta.hex"))]
    return beats, meta


def test_case_files():
    names = case_names()
    assert names, "no case folders"
    for name in names:
        folder = os.path.join(CASES, name)
        lines = output.read_hex(os.path.join(folder, "beats.hex"))
        expected = output.read_hex(os.path.join(folder, "stream.hex"))
        meta = [int(word, 16) for word in output.read_hex(os.path.join(folder, "meta.hex"))]
        assert len(meta) == 32 and meta[0] == len(lines) and meta[1] == len(expected)
        assert all(len(line) == 162 for line in lines) and all(len(line) == 37 for line in expected)
        beats = []
        for line in lines:
            llrs, channel, rate, qam, frame_start = output.parse_beat_line(line)
            beats.append(ingest.Beat(numpy.array(llrs), channel, rate, qam, frame_start))
        assert beats[0].frame_start
        reset_after = None if meta[5] == 0xFFFFFFFF else meta[5]
        block, _ = fec.run(beats, meta[2], meta[3], meta[4], reset_after)
        assert [output.stream_line(beat) for beat in block.stream()] == expected, name
        assert meta[6] == len(block.decoded)
        assert meta[8:12] == block.counters.corrected and meta[12:16] == block.counters.failed
        assert meta[16] == block.counters.ingest_errors


def test_iteration_files():
    names = case_names()
    assert sorted(os.listdir(ITERATIONS)) == sorted([name + ".hex" for name in names] + ["registers.hex"])
    case_beats = {}
    for name in names:
        beats, meta = read_case(name)
        reset_after = None if meta[5] == 0xFFFFFFFF else meta[5]
        words = make_cases.case_iterations(beats, meta[2], meta[3], meta[4], reset_after)
        committed = [int(word, 16) for word in output.read_hex(os.path.join(ITERATIONS, name + ".hex"))]
        assert committed == words, name
        assert all(1 <= word & 0xF <= ldpc.MAX_ITER_LIMIT for word in words), name
        case_beats[name] = beats
    committed = [int(word, 16) for word in output.read_hex(os.path.join(ITERATIONS, "registers.hex"))]
    assert committed == make_cases.registers_iterations(case_beats), "registers"


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print("pass  %s" % name)
        except Exception as error:
            failures += 1
            print("FAIL  %s %s: %s" % (name, type(error).__name__, error))
    print("%d of %d checks passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
