# ---------------------------------------------------------------------------
# check_schedule.py : decoder hazard timing and check-memory fit
# ---------------------------------------------------------------------------

import argparse
import math
import sys

import codes
import schedule

# ---------------------------------------------------------------------------
# Pipeline of the decoder core, in cycles after the issue cycle of a read
# ---------------------------------------------------------------------------
READ_ACCESS = 1        # address at the posterior macros
WRITE_LOAD = 7         # write data register loaded, pending mark and rotation updated
WRITE_ACCESS = 8       # write at the posterior macros
LATENCY_LIMIT = 9      # read-to-write limit of the specification
SWEEP_GAP = 2          # first sweep-B read after the last sweep-A read
ADVANCE = 2            # staged message moves to the lanes, next record load requested
LOAD_FIRST_READ = 3    # first staging read of that load
STORE_START = 7        # first record word captured after the last sweep-A read
LANE_UPDATE = 6        # lane message registers updated by an edge
STAGE_LATENCY = 3      # record word read to staging register
DRAIN = 10             # last sweep-B read to the iteration end pulse
VERDICT_WAIT = 7       # iteration end pulse to the next first read, verdict after four cycles
LOAD_BEATS = 59
ITERATIONS = 12
CODEWORD_LIMIT = 50000


class Request:
    def __init__(self, index, layer, part, sweep, edge, column, degree, last_pass):
        self.index = index
        self.layer = layer
        self.part = part
        self.sweep = sweep
        self.edge = edge
        self.column = column
        self.degree = degree
        self.last_pass = last_pass


def request_stream(rate_schedule, lanes):
    """Reads of one iteration in issue order; part counts the layer passes."""
    stream = []
    part = 0
    for layer_index, layer in enumerate(rate_schedule.layers):
        for lane_pass in range(schedule.passes(lanes)):
            for sweep in "AB":
                for edge, (column, _) in enumerate(layer):
                    stream.append(Request(len(stream), layer_index, part, sweep, edge, column, len(layer),
                                          lane_pass == schedule.passes(lanes) - 1))
            part += 1
    return stream


# ---------------------------------------------------------------------------
# Issue model
# ---------------------------------------------------------------------------
def simulate(rate_schedule, lanes, scoreboard=True):
    """One iteration, cycle by cycle, with the scheduler's issue rules."""
    stream = request_stream(rate_schedule, lanes)
    passes = schedule.passes(lanes)
    part_words = [words for words in rate_schedule.words for _ in range(passes)]
    part_layer = [layer for layer in range(len(rate_schedule.layers)) for _ in range(passes)]

    pending_current = set()
    pending_previous = set()
    current_part = -1
    clear_at = {}
    port = {}
    read_access = [None] * len(stream)
    write_access = [None] * len(stream)
    first_issue = {}
    last_a_issue = -100
    hazard_stalls = 0
    errors = []

    # check-memory port: record stores win over staging loads
    store_cycles = set()
    store_end = {}
    load_remaining = 0
    load_last_read = -100
    staged_ready_at = 0
    staged_at = {}

    cycle = 0
    head = 0
    while head < len(stream):
        for column, part in clear_at.pop(cycle - 1, []):
            if part == current_part:
                pending_current.discard(column)
            else:
                pending_previous.discard(column)

        request = stream[head]
        first_a = request.sweep == "A" and request.edge == 0
        allowed = (cycle + READ_ACCESS) not in port
        if first_a:
            allowed &= cycle >= staged_ready_at
            if request.part:
                allowed &= cycle - last_a_issue >= part_words[request.part - 1]
            if scoreboard:
                allowed &= not pending_previous
        if request.sweep == "B" and request.edge == 0:
            allowed &= cycle >= last_a_issue + SWEEP_GAP
        # a first sweep-A read meets the marks of the pass before it before they move
        marks = pending_current if first_a else pending_previous
        if scoreboard and request.column in marks:
            passing = request.sweep == "A" and request.part > 0 and part_layer[request.part - 1] == request.layer
            if allowed and not passing:
                hazard_stalls += 1
            allowed &= passing

        if allowed:
            if first_a:
                if pending_previous:
                    errors.append("pass %d issued with marks of two passes before it" % request.part)
                pending_previous = pending_current
                pending_current = set()
                current_part = request.part
                first_issue[request.part] = cycle
                staged_at[request.part] = load_last_read + STAGE_LATENCY
                load_remaining = part_words[(request.part + 1) % len(part_words)]
                load_start = cycle + LOAD_FIRST_READ
                staged_ready_at = 1 << 30
            if request.sweep == "A":
                pending_current.add(request.column)
                last_a_issue = cycle
                if request.edge == request.degree - 1:
                    store = range(cycle + STORE_START, cycle + STORE_START + part_words[request.part])
                    store_cycles.update(store)
                    store_end[request.part] = store[-1]
            port[cycle + READ_ACCESS] = ("read", request.index)
            read_access[request.index] = cycle + READ_ACCESS
            if request.sweep == "B":
                if (cycle + WRITE_ACCESS) in port:
                    errors.append("port conflict at cycle %d" % (cycle + WRITE_ACCESS))
                port[cycle + WRITE_ACCESS] = ("write", request.index)
                write_access[request.index] = cycle + WRITE_ACCESS
                clear_at.setdefault(cycle + WRITE_LOAD, []).append((request.column, request.part))
            head += 1

        # staging reads fill the check-memory cycles that stores leave free
        if load_remaining and cycle >= load_start and cycle not in store_cycles:
            load_remaining -= 1
            if not load_remaining:
                load_last_read = cycle
                staged_ready_at = cycle + STAGE_LATENCY + 1
        cycle += 1

    cycles = cycle - 1 + DRAIN + VERDICT_WAIT
    errors += check_dataflow(stream, read_access, write_access)
    errors += check_records(first_issue, store_end, staged_at)
    return cycles, hazard_stalls, errors


# ---------------------------------------------------------------------------
# Checks on the issued sequence
# ---------------------------------------------------------------------------
def check_dataflow(stream, read_access, write_access):
    """Every read must follow the write of the same column by the latest
    earlier pass that holds it. A sweep-A read may skip earlier passes of its
    own layer, because they change other bits of the word."""
    errors = []
    writes = {}
    for request in stream:
        if request.sweep == "B":
            writes.setdefault(request.column, []).append((request.part, request.layer, request.index))
    for request in stream:
        earlier = [entry for entry in writes.get(request.column, []) if entry[0] < request.part]
        if request.sweep == "A":
            earlier = [entry for entry in earlier if entry[1] != request.layer]
        if earlier:
            part, _, index = earlier[-1]
            if write_access[index] >= read_access[request.index]:
                errors.append("column %d: pass %d sweep %s reads at cycle %d, pass %d writes at %d"
                              % (request.column, request.part, request.sweep, read_access[request.index], part,
                                 write_access[index]))
        if request.sweep == "B":
            latency = write_access[request.index] - read_access[request.index]
            if latency > LATENCY_LIMIT:
                errors.append("read-to-write latency %d" % latency)
    return errors


def check_records(first_issue, store_end, staged_at):
    """A pass's record is stored before the next pass's first sweep-A edge
    updates the lanes, and staged before that pass's message advance."""
    errors = []
    for part, end in store_end.items():
        if part + 1 in first_issue and end > first_issue[part + 1] + LANE_UPDATE:
            errors.append("record of pass %d stored at cycle %d, overwritten at %d"
                          % (part, end, first_issue[part + 1] + LANE_UPDATE))
    for part, staged in staged_at.items():
        if part and staged >= first_issue[part] + ADVANCE:
            errors.append("record of pass %d staged at cycle %d, advanced at %d"
                          % (part, staged, first_issue[part] + ADVANCE))
    return errors


# ---------------------------------------------------------------------------
# Check-memory fit
# ---------------------------------------------------------------------------
def record_fit(lanes, lane_slice):
    """Words per rate of the dense plane-major records, or of lane-major
    records with a fixed slice per lane that never crosses a word."""
    results = []
    for rate_index in range(len(codes.RATE_NAMES)):
        total = 0
        for layer in codes.base_matrix(rate_index):
            if lane_slice:
                bits = max(lane_slice, schedule.FIXED_PLANES + len(layer))
                words = math.ceil(lanes / (schedule.MEMORY_WORD_BITS // bits))
            else:
                words = schedule.record_words(lanes, len(layer))
            total += schedule.passes(lanes) * words
        results.append(total)
    return results


def main():
    parser = argparse.ArgumentParser(description="Check decoder schedule hazards and check-memory fit.")
    parser.add_argument("--lanes", type=int, default=schedule.package_lanes(), choices=schedule.LANE_CHOICES,
                        help="lane count, by default that of the RTL package")
    parser.add_argument("--order", default="reorder", choices=schedule.ORDERS,
                        help="circulant order within each layer")
    parser.add_argument("--no-scoreboard", action="store_true", help="issue without the pending-column rule")
    parser.add_argument("--lane-slice", type=int, default=0, metavar="BITS",
                        help="check lane-major records of one BITS-wide slice per lane instead")
    arguments = parser.parse_args()

    failures = 0
    lanes = arguments.lanes
    passes = schedule.passes(lanes)

    print("Pending-column rule at %d lanes (%d passes)" % (lanes, passes))
    print("%-6s %7s %8s %8s %8s %10s %s" % ("rate", "layers", "stalls", "cycles", "budget", "codeword", "result"))
    for rate_schedule in schedule.build(lanes, arguments.order):
        layers = len(rate_schedule.layers)
        circulants = sum(rate_schedule.degrees)
        budget = 3 * passes * circulants + 5 * passes * layers + 9 * layers
        cycles, stalls, errors = simulate(rate_schedule, lanes, scoreboard=not arguments.no_scoreboard)
        codeword = LOAD_BEATS + ITERATIONS * cycles
        ok = not errors and cycles <= budget and codeword < CODEWORD_LIMIT
        failures += not ok
        print("%-6s %7d %8d %8d %8d %10d %s" % (codes.RATE_NAMES[rate_schedule.rate_index], layers, stalls, cycles,
                                                budget, codeword, "pass" if ok else "FAIL"))
        for message in errors[:5]:
            print("       %s" % message)
        if len(errors) > 5:
            print("       ... %d more" % (len(errors) - 5))

    print()
    print("Check-memory words per rate (limit %d)" % schedule.MEMORY_WORDS)
    print("%-6s %s" % ("lanes", " ".join("%8s" % name for name in codes.RATE_NAMES)), "result")
    for count in schedule.LANE_CHOICES:
        words = record_fit(count, arguments.lane_slice)
        ok = max(words) <= schedule.MEMORY_WORDS
        failures += not ok
        print("%-6d %s %s" % (count, " ".join("%8d" % value for value in words), "pass" if ok else "FAIL"))

    print()
    print("%s" % ("all checks pass" if not failures else "%d checks FAIL" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
