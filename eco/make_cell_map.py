#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cell_map.py : map each banned cell to allowed cells
# ---------------------------------------------------------------------------

import argparse
import functools
import gzip
import io
import itertools
import operator
import os
import re
import sys
from bisect import bisect_right
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_update  # noqa: E402

# Operating point of the delay estimate: input slew (ps) and output load (fF) at SS
SLEW = 40.0
LOAD = 2.88
MAX_FIRST_LEVEL = 4
LIBRARY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA")
UPSTREAM_DRIVER = "INVx1"


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
class Table:
    """One NLDM table, slew first. The values are read from their text when first used."""

    def __init__(self, slew_index, load_index, text, transposed):
        self.slew_index = slew_index
        self.load_index = load_index
        self.text = text
        self.transposed = transposed

    @functools.cached_property
    def values(self):
        values = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", self.text)]
        if self.transposed:
            values = [list(column) for column in zip(*values)]
        return values

    def at(self, slew, load):
        return interpolate(self.slew_index, self.load_index, self.values, slew, load)


@dataclass
class Cell:
    name: str
    area: float = 0.0
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    capacitance: dict = field(default_factory=dict)
    function: dict = field(default_factory=dict)
    delay: dict = field(default_factory=dict)        # related pin -> [Table]
    transition: dict = field(default_factory=dict)   # related pin -> [Table]
    sequential: bool = False
    truth: int = 0

    @property
    def base(self):
        return kit_update.split_name(self.name)[0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def interpolate(index_1, index_2, values, x, y):
    def bracket(index, value):
        position = min(max(bisect_right(index, value) - 1, 0), len(index) - 2)
        low, high = index[position], index[position + 1]
        return position, (value - low) / (high - low)
    if len(index_2) == 1:
        row = [line[0] for line in values]
        i, a = bracket(index_1, x)
        return row[i] + a * (row[i + 1] - row[i])
    i, a = bracket(index_1, x)
    j, b = bracket(index_2, y)
    top = values[i][j] + b * (values[i][j + 1] - values[i][j])
    bottom = values[i + 1][j] + b * (values[i + 1][j + 1] - values[i + 1][j])
    return top + a * (bottom - top)


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?\s*$")
COMPLEX = re.compile(r"^\s*(index_1|index_2)\s*\(\s*\"([^\"]*)\"\s*\)\s*;")


CELL_GROUP = re.compile(r"cell[ \t]*\(([^)]*)\)[ \t]*\{")


def liberty_text(path, names=None):
    """The library header and the cells in names, or the whole file."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    if names is None:
        return text
    starts = []
    for match in CELL_GROUP.finditer(text):
        line_start = text.rfind("\n", 0, match.start()) + 1
        if not text[line_start:match.start()].strip():
            starts.append((line_start, match.group(1).strip().strip('"')))
    if not starts:
        return text
    parts = [text[:starts[0][0]]]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        if name in names:
            parts.append(text[start:end])
    return "".join(parts)


def read_liberty(path, cells, names=None):
    """Areas, pins, functions and delay tables of the combinational cells of one Liberty file."""
    templates = {}
    stack = []
    cell = pin = related = table = None
    collecting = None
    with io.StringIO(liberty_text(path, names)) as stream:
        for line in stream:
            if collecting is not None:
                collecting.append(line)
                if ");" in line:
                    table["values"] = "".join(collecting)
                    collecting = None
                continue
            # Table rows outside a delay table match no pattern below, so they are skipped at once for speed.
            if line.lstrip()[:1] in ('"', ")"):
                continue
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "lu_table_template":
                    table = {"template": name, "variables": []}
                    templates[name] = table
                elif kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif kind == "pin" and cell is not None:
                    pin = name
                elif kind == "timing":
                    related = None
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
                elif kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    table = {"kind": kind, "template": name}
                elif len(stack) > 1:
                    table = None
                continue
            if line.strip() == "}":
                kind = stack.pop() if stack else None
                if kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition") and related:
                    finish_table(cell, related, table, templates)
                elif kind == "cell":
                    cell = None
                elif kind == "pin":
                    pin = None
                continue
            simple = SIMPLE.match(line)
            if simple:
                key, value = simple.group(1), simple.group(2).strip()
                if key.startswith("variable_") and stack and stack[-1] == "lu_table_template":
                    table["variables"].append(value)
                elif cell is None:
                    continue
                elif key == "area" and stack[-1] == "cell":
                    cell.area = float(value)
                elif pin and stack[-1] == "pin":
                    if key == "direction":
                        (cell.inputs if value == "input" else cell.outputs).append(pin)
                    elif key == "capacitance":
                        cell.capacitance[pin] = float(value)
                    elif key == "function":
                        cell.function[pin] = value
                elif key == "related_pin" and stack[-1] == "timing":
                    related = value
                continue
            complex_attribute = COMPLEX.match(line)
            if complex_attribute and table is not None:
                table[complex_attribute.group(1)] = numbers(complex_attribute.group(2))
            elif table is not None and re.match(r"^\s*values\s*\(", line):
                collecting = [line]
                if ");" in line:
                    table["values"] = line
                    collecting = None


def finish_table(cell, related, table, templates):
    template = templates.get(table["template"], {})
    index_1 = table.get("index_1", template.get("index_1"))
    index_2 = table.get("index_2", template.get("index_2", [0.0]))
    transposed = template.get("variables", ["input_net_transition"])[0] != "input_net_transition"
    if transposed:
        index_1, index_2 = index_2, index_1
    target = cell.delay if table["kind"].startswith("cell_") else cell.transition
    target.setdefault(related, []).append(Table(index_1, index_2, table["values"], transposed))


# ---------------------------------------------------------------------------
# Boolean functions as truth tables
# ---------------------------------------------------------------------------
# Bit m of a truth table is the value at minterm m, where input i is bit i of m.
def variable_table(position, count):
    return sum(1 << minterm for minterm in range(1 << count) if minterm >> position & 1)


def truth_table(expression, inputs):
    count = len(inputs)
    full = (1 << (1 << count)) - 1
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = full ^ primary()
        elif token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        else:
            value = variable_table(inputs.index(token), count)
        while peek() == "'":
            take()
            value ^= full
        return value

    def conjunction():
        value = primary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return disjunction()


def permuted(truth, count, order):
    """Truth table of a cell whose input order[j] is driven by variable j of the new table."""
    result = 0
    for minterm in range(1 << count):
        cell_minterm = 0
        for variable in range(count):
            if minterm >> variable & 1:
                cell_minterm |= 1 << order[variable]
        if truth >> cell_minterm & 1:
            result |= 1 << minterm
    return result


def signatures(truth, count):
    """A permutation-invariant label of each input: its own and its pairwise cofactor weights."""
    tables = [variable_table(position, count) for position in range(count)]
    weight = [bin(truth & table).count("1") for table in tables]
    return [(weight[position], tuple(sorted(bin(truth & tables[position] & tables[other]).count("1")
                                            for other in range(count) if other != position)))
            for position in range(count)]


def matches(truth, count, cell):
    """Every map of variables to cell inputs under which the cell computes truth."""
    if len(cell.inputs) != count or truth.bit_count() != cell.truth.bit_count():
        return
    wanted = signatures(truth, count)
    offered = signatures(cell.truth, count)
    if sorted(wanted) != sorted(offered):
        return
    groups = sorted(set(wanted))
    variables = [[variable for variable in range(count) if wanted[variable] == label] for label in groups]
    pins = [[pin for pin in range(count) if offered[pin] == label] for label in groups]
    slots = [(variable, group) for group_variables, group in zip(variables, pins) for variable in group_variables]
    tables = [variable_table(position, count) for position in range(count)]
    order = [0] * count
    used = [False] * count

    # Pins are tried group by group in ascending order, as itertools.product over the permutations of each
    # group would, so that the maps come out in the order that the first match and ties in pin assignment
    # rely on. A branch is cut as soon as a cofactor over the variables placed so far holds another count of
    # ones than the cell's. With every variable placed, each cofactor is one minterm, so the last test is
    # equality of the functions.
    def split(truth_parts, cell_parts, truth_high, cell_high):
        new_truth_parts = []
        new_cell_parts = []
        for truth_part, cell_part in zip(truth_parts, cell_parts):
            for truth_half, cell_half in ((truth_part & ~truth_high, cell_part & ~cell_high),
                                          (truth_part & truth_high, cell_part & cell_high)):
                ones = truth_half.bit_count()
                if ones != cell_half.bit_count():
                    return None
                if ones:
                    new_truth_parts.append(truth_half)
                    new_cell_parts.append(cell_half)
        return new_truth_parts, new_cell_parts

    def extend(depth, truth_parts, cell_parts):
        if depth == count:
            yield tuple(order)
            return
        variable, group = slots[depth]
        for pin in group:
            if used[pin]:
                continue
            parts = split(truth_parts, cell_parts, tables[variable], tables[pin])
            if parts is None:
                continue
            used[pin] = True
            order[variable] = pin
            yield from extend(depth + 1, *parts)
            used[pin] = False

    yield from extend(0, [truth], [cell.truth])


def match(truth, count, cell):
    return next(matches(truth, count, cell), None)


ALL_MATCHES = {}


def all_matches(truth, count, cell):
    key = (truth, count, cell.name)
    if key not in ALL_MATCHES:
        ALL_MATCHES[key] = list(matches(truth, count, cell))
    return ALL_MATCHES[key]


# ---------------------------------------------------------------------------
# Library
# ---------------------------------------------------------------------------
def load_library(platform, flavour, bases=None):
    """Usable combinational cells of one flavour at SS by base name, all of them or those in bases."""
    cells = {}
    library = kit_update.FLAVOURS[flavour]
    names = None if bases is None else {f"{base}{kit_update.CELL_SUFFIX}{flavour}" for base in bases}
    for group in LIBRARY_GROUPS:
        for path in sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{library}_SS_nldm_*.lib*")):
            read_liberty(path, cells, names)
    usable = {}
    for name, cell in cells.items():
        if cell.sequential or len(cell.outputs) != 1 or not cell.inputs:
            continue
        output = cell.outputs[0]
        if output not in cell.function:
            continue
        cell.truth = truth_table(cell.function[output], cell.inputs)
        usable[cell.base] = cell
    return usable


ARCS = {}


def arc(cell, pin, slew, load):
    """Worst delay and output transition over the arcs from pin, at one slew and load."""
    key = (cell.name, pin, slew, load)
    if key not in ARCS:
        delay = max(table.at(slew, load) for table in cell.delay[pin])
        transition = max(table.at(slew, load) for table in cell.transition[pin])
        ARCS[key] = (delay, transition)
    return ARCS[key]


# ---------------------------------------------------------------------------
# Decomposition search
# ---------------------------------------------------------------------------
@dataclass
class Stage:
    cell: Cell
    net: str
    truth: int
    signals: list
    order: tuple

    @property
    def pins(self):
        return {self.cell.inputs[self.order[index]]: signal for index, signal in enumerate(self.signals)}

    def variants(self):
        return [Stage(self.cell, self.net, self.truth, self.signals, order)
                for order in all_matches(self.truth, len(self.signals), self.cell)]


def minterm_offsets(positions):
    """Minterm of each value of the variables at positions, in the order of those values."""
    offsets = [0]
    for position in positions:
        offsets += [offset | 1 << position for offset in offsets]
    return offsets


COLUMN_READERS = {}


def column_reader(count, chosen):
    """Reads a truth table as text, reordered so that each value of the remaining variables is one column."""
    key = (count, chosen)
    if key not in COLUMN_READERS:
        rest = [index for index in range(count) if index not in chosen]
        bound = minterm_offsets(chosen)
        order = [base + offset for base in minterm_offsets(rest) for offset in bound]
        COLUMN_READERS[key] = (rest, operator.itemgetter(*order))
    return COLUMN_READERS[key]


def bound_sets(truth, signals, originals):
    """Subsets B of the original pins with f(B, R) = g(h(B), R), as (B, h, columns)."""
    count = len(signals)
    found = []
    positions = [index for index, signal in enumerate(signals) if signal in originals]
    bits = format(truth, f"0{1 << count}b")[::-1]
    for size in range(2, len(positions) + 1):
        width = 1 << size
        full = (1 << width) - 1
        for chosen in itertools.combinations(positions, size):
            rest, reader = column_reader(count, chosen)
            reordered = "".join(reader(bits))
            columns = [int(reordered[start:start + width][::-1], 2) for start in range(0, len(reordered), width)]
            varying = {column for column in columns if column not in (0, full)}
            if len(varying) == 1 or (len(varying) == 2 and len({column ^ full for column in varying} & varying) == 2):
                found.append((chosen, rest, min(varying), columns))
    return found


SMALLEST = {}


def smallest(library, truth, count):
    """The allowed cell of least area, then least input load, that computes truth."""
    key = (id(library), truth, count)
    if key not in SMALLEST:
        SMALLEST[key] = find_smallest(library, truth, count)
    return SMALLEST[key]


def find_smallest(library, truth, count):
    best = None
    for cell in library.values():
        order = match(truth, count, cell)
        if order is None:
            continue
        size = (cell.area, sum(cell.capacitance.values()))
        if best is None or size < best[0]:
            best = (size, cell, order)
    return best and best[1:]


def search(library, truth, signals, originals, stages, results, floor=-1):
    """Collect networks of one allowed top cell fed by pins and by allowed cells on disjoint pin sets."""
    count = len(signals)
    found = smallest(library, truth, count)
    if found is not None:
        cell, order = found
        results.append(stages + [Stage(cell, "", truth, list(signals), order)])
    if len(stages) >= MAX_FIRST_LEVEL:
        return
    # Pin sets are taken in the order of their first pin, so each set of cuts is searched once.
    for chosen, rest, bound, columns in bound_sets(truth, signals, originals):
        first = min(originals.index(signals[index]) for index in chosen)
        if first <= floor:
            continue
        size = len(chosen)
        full = (1 << (1 << size)) - 1
        for inverted in (False, True):
            found = smallest(library, bound ^ full if inverted else bound, size)
            if found is None:
                continue
            cell, order = found
            net = f"n{len(stages) + 1}"
            stage = Stage(cell, net, bound ^ full if inverted else bound, [signals[index] for index in chosen], order)
            new_signals = [signals[index] for index in rest] + [net]
            new_count = len(new_signals)
            new_truth = 0
            for rest_minterm, column in enumerate(columns):
                for output in (0, 1):
                    if column in (0, full):
                        value = column == full
                    else:
                        value = (column == bound) != (output == 1) if inverted else (column == bound) == (output == 1)
                    if value:
                        new_truth |= 1 << (rest_minterm | output << (new_count - 1))
            search(library, new_truth, new_signals, originals, stages + [stage], results, first)


# ---------------------------------------------------------------------------
# Delay estimate
# ---------------------------------------------------------------------------
def pin_delays(stages, library, output_load):
    """Delay from each original pin to the output of a mapped network, at SLEW and the given load."""
    top = stages[-1]
    driven = {stage.net: stage for stage in stages[:-1]}
    delays = {}
    for top_pin, signal in top.pins.items():
        cell = library[top.cell.base]
        if signal in driven:
            first = driven[signal]
            first_cell = library[first.cell.base]
            load = cell.capacitance[top_pin]
            for first_pin, original in first.pins.items():
                delay, transition = arc(first_cell, first_pin, SLEW, load)
                delays[original] = delay + arc(cell, top_pin, transition, output_load)[0]
        else:
            delays[signal] = arc(cell, top_pin, SLEW, output_load)[0]
    return delays


def pin_capacitance(stages, library, originals):
    capacitance = {}
    for stage in stages:
        for pin, signal in stage.pins.items():
            if signal in originals:
                capacitance[signal] = library[stage.cell.base].capacitance[pin]
    return capacitance


def added_delay(banned, stages, library):
    """Worst added delay over the banned cell's inputs, upstream load change included."""
    upstream = library[UPSTREAM_DRIVER]
    slope = (arc(upstream, upstream.inputs[0], SLEW, 2 * LOAD)[0] - arc(upstream, upstream.inputs[0], SLEW, LOAD)[0]) / LOAD
    new_delay = pin_delays(stages, library, LOAD)
    new_capacitance = pin_capacitance(stages, library, banned.inputs)
    added = []
    for pin in banned.inputs:
        old_delay = arc(banned, pin, SLEW, LOAD)[0]
        added.append(new_delay[pin] - old_delay + slope * (new_capacitance[pin] - banned.capacitance[pin]))
    return max(added)


def assign_pins(banned, stages, library):
    """Connect symmetric pins for the least added delay, the top cell first, then each first-level cell."""
    network = list(stages)
    for position in [len(network) - 1] + list(range(len(network) - 1)):
        network[position] = min(network[position].variants(), key=lambda variant: added_delay(
            banned, network[:position] + [variant] + network[position + 1:], library))
    return network


def describe(stages, output):
    parts = []
    for stage in stages:
        net = stage.net or output
        connections = ", ".join(f"{pin}={stage.pins[pin]}" for pin in stage.cell.inputs)
        parts.append(f"{net} = {stage.cell.base}({connections})")
    return "; ".join(parts)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the banned-cell map from the installed Liberty.")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("eco/cell_map.tsv"))
    args = parser.parse_args()

    # The banned names are read from the SS Liberty and the LEF in the background while the R library is
    # parsed. The other corners are left to kit_update.py, which checks them all.
    try:
        with ThreadPoolExecutor(1) as pool:
            names_job = pool.submit(kit_update.banned_cells, args.platform, lambda text: None, ("SS",), 1)
            reference = load_library(args.platform, "R")
            banned_names = names_job.result()
    except (kit_update.KitError, OSError) as error:
        print(f"make_cell_map: {error}", file=sys.stderr)
        return 1
    banned_bases = sorted({kit_update.split_name(name)[0] for name in banned_names})
    allowed_reference = {base: cell for base, cell in reference.items() if base not in banned_bases}

    # Replacement of each banned function, chosen on R
    choices = []
    failures = []
    for base in banned_bases:
        banned = reference.get(base)
        if banned is None:
            failures.append(f"{base}: no function in the R Liberty")
            continue
        count = len(banned.inputs)
        size = smallest(allowed_reference, banned.truth, count)
        if size is not None:
            kind = "size"
            cell, order = size
            # A resized cell keeps its pin names, so that the swap needs no new connection.
            if sorted(cell.inputs) == sorted(banned.inputs):
                by_name = tuple(cell.inputs.index(pin) for pin in banned.inputs)
                if permuted(cell.truth, count, by_name) == banned.truth:
                    order = by_name
            candidates = [[Stage(cell, "", banned.truth, list(banned.inputs), order)]]
        else:
            kind = "decomposition"
            candidates = []
            search(allowed_reference, banned.truth, list(banned.inputs), list(banned.inputs), [], candidates)
        if not candidates:
            failures.append(f"{base}: no allowed cell or decomposition")
            continue

        library = allowed_reference | {base: banned}
        if kind == "decomposition":
            candidates = [assign_pins(banned, stages, library) for stages in candidates]

        def cost(stages):
            delay = added_delay(banned, stages, library)
            return (round(delay, 1), len(stages), sum(stage.cell.area for stage in stages))

        choices.append((base, kind, min(candidates, key=cost)))

    # Other flavours, only the cells that the map names
    needed = {UPSTREAM_DRIVER} | set(banned_bases) | {stage.cell.base for _, _, best in choices for stage in best}
    libraries = {flavour: reference if flavour == "R" else load_library(args.platform, flavour, needed)
                 for flavour in kit_update.FLAVOURS}
    allowed = {flavour: {base: cell for base, cell in library.items() if base not in banned_bases}
               for flavour, library in libraries.items()}

    rows = []
    for base, kind, best in choices:
        banned = reference[base]
        added = {}
        for flavour, library in allowed.items():
            for stage in best:
                cell = library.get(stage.cell.base)
                if cell is None or cell.truth != stage.cell.truth or cell.inputs != stage.cell.inputs:
                    failures.append(f"{base}: {stage.cell.base} differs or is missing in flavour {flavour}")
            if libraries[flavour].get(base) is None:
                failures.append(f"{base}: missing in flavour {flavour}")
                continue
            added[flavour] = added_delay(libraries[flavour][base], best, library | {base: libraries[flavour][base]})
        area = sum(stage.cell.area for stage in best)
        rows.append([base, kind, str(len(best)), describe(best, banned.outputs[0]),
                     f"{banned.area:.5f}", f"{area:.5f}"] + [f"{added.get(flavour, 0.0):.1f}" for flavour in kit_update.FLAVOURS])

    if failures:
        for failure in failures:
            print(f"make_cell_map: {failure}", file=sys.stderr)
        return 1

    header = ["banned", "kind", "cells", "netlist", "area_um2", "new_area_um2"] + \
             [f"added_ps_{flavour}" for flavour in kit_update.FLAVOURS]
    lines = [f"# generated by eco/make_cell_map.py from the installed SS Liberty; do not edit. Cells keep the "
             f"flavour suffix of the cell they replace. added_ps is the worst input-to-output delay change at "
             f"{SLEW:g} ps slew and {LOAD:g} fF load, with the upstream {UPSTREAM_DRIVER} seeing the new input load.",
             "\t".join(header)]
    lines += ["\t".join(row) for row in rows]
    args.out.write_text("\n".join(lines) + "\n")

    decomposed = [row for row in rows if row[1] == "decomposition"]
    print(f"{len(rows)} banned functions: {len(rows) - len(decomposed)} resized, {len(decomposed)} decomposed")
    for row in rows:
        print(f"  {row[0]:<12} {row[1]:<14} {row[3]}   added R/L/SL {row[6]}/{row[7]}/{row[8]} ps")
    print(f"Written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
