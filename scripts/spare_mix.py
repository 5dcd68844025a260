#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_mix.py : cell functions of the control units
# ---------------------------------------------------------------------------

import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cells import NetlistError, PHYSICAL, fail, read_verilog

UNITS = [
    ('register file',   'u_reg_file.'),
    ('ingest context',  'u_ingest.u_context'),
    ('layer scheduler', 'u_decoder.u_scheduler'),
    ('output stage',    'u_output.'),
    ('BCH log',         'u_bch_log'),
]
SHORT = {'register file': 'regfile', 'ingest context': 'context', 'layer scheduler': 'sched',
         'output stage': 'output', 'BCH log': 'bchlog'}
OUTPUT_PINS = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L'}

# Cells that the flow added for timing, slew and the clock tree. Their
# instance names never carry a unit's prefix, and they are not counted.
REPAIR = re.compile(r'(hold|rebuffer|input|output|load_slew|split|wire|max_cap|max_length)\d+$'
                    r'|clkbuf_|clkload|scan_enable_(leaf|branch)_')
TIE = re.compile(r'TIE(HI|LO)')

FAMILIES = [
    ('flip-flop',  r'(SDF|DFF|DHL|DLL)'),
    ('ICG',        r'ICG'),
    ('INV',        r'(CK)?INV'),
    ('BUF',        r'(BUF|HB)'),
    ('NAND',       r'NAND\d'),
    ('NOR',        r'NOR\d'),
    ('AND',        r'AND\d'),
    ('OR',         r'OR\d'),
    ('AOI',        r'AOI\d'),
    ('AO',         r'AO\d'),
    ('OAI',        r'OAI\d'),
    ('OA',         r'OA\d'),
    ('XOR, XNOR',  r'X(N)?OR\d'),
    ('FA, MAJ',    r'(FA|MAJ)'),
    ('other',      r''),
]


def function(cell):
    """Logic function of a cell, without size and threshold voltage."""
    base = re.sub(r'_ASAP7_75t_(L|R|SL)$', '', cell)
    name = re.match(r'(.+?)(x\d+(p\d+)?f?|xp\d+)$', base)
    name = name.group(1) if name else base
    return re.sub(r'^HB\d$', 'HB', name)


def family(name):
    for label, pattern in FAMILIES:
        if re.match(pattern, name):
            return label
    return 'other'


def voltage(cell):
    match = re.search(r'_ASAP7_75t_(L|R|SL)$', cell)
    return match.group(1) if match else '-'


def unit_of(name):
    name = name.lstrip('\\').strip()
    for label, prefix in UNITS:
        if name.startswith(prefix):
            return label, 'prefix'
        if name.startswith('eco2_' + prefix):
            return label, 'ECO copy'
    return None, None


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
netlist = sys.argv[1] if len(sys.argv) > 1 else 'build/eco2/final/dtmb_fec.v'
try:
    instances = read_verilog(netlist)
except NetlistError as error:
    fail('spare_mix', str(error))

members = {}
excluded = Counter()
for name, (cell, _) in instances.items():
    unit, source = unit_of(name)
    if not unit or cell == '=':
        continue
    if TIE.match(cell) or PHYSICAL.match(cell):
        excluded['tie, tap and filler cells in the units'] += 1
        continue
    members[name] = (unit, source)

# Kit-update remapping
# The kit-update ECO gave its replacement cells top-level names (remapN).
# Such a cell belongs to the unit whose prefix its output net carries, or,
# for an inner net of a decomposition, to the one unit that all its loads
# belong to.
loads = defaultdict(list)
outputs = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if isinstance(net, list):
            continue
        if pin in OUTPUT_PINS:
            outputs[name] = net
        else:
            loads[net].append(name)

remapped = [name for name in instances if re.match(r'\\?remap\d+', name)]
unplaced = set(remapped)
changed = True
while changed:
    changed = False
    for name in sorted(unplaced):
        net = outputs.get(name, '')
        unit, _ = unit_of(net)
        if not unit:
            owners = {members[load][0] if load in members else None for load in loads[net]}
            unit = owners.pop() if len(owners) == 1 else None
        if unit:
            members[name] = (unit, 'remapped')
            unplaced.discard(name)
            changed = True
excluded['remapped cells not traced to these units'] = len(unplaced)
for name in instances:
    if REPAIR.match(name.lstrip('\\')):
        excluded['repair and clock-tree cells, whole block'] += 1

# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------
labels = [label for label, _ in UNITS]
functions = defaultdict(Counter)
families = defaultdict(Counter)
voltages = defaultdict(Counter)
sources = defaultdict(Counter)
for name, (unit, source) in members.items():
    cell = instances[name][0]
    functions[function(cell)][unit] += 1
    families[family(function(cell))][unit] += 1
    voltages[unit][voltage(cell)] += 1
    sources[unit][source] += 1
unit_totals = Counter(unit for unit, _ in members.values())
total = sum(unit_totals.values())


def table(title, rows, key_width=12):
    header = f'{"":<{key_width}}' + ''.join(f'{SHORT[label]:>9}' for label in labels)
    print(title)
    print(header + f'{"total":>9}{"share":>8}')
    for key, counts in rows:
        count = sum(counts.values())
        print(f'{key:<{key_width}}' + ''.join(f'{counts[label]:>9}' for label in labels)
              + f'{count:>9}{100.0 * count / total:>7.1f}%')
    print(f'{"all":<{key_width}}' + ''.join(f'{unit_totals[label]:>9}' for label in labels)
          + f'{total:>9}{100.0:>7.1f}%')
    print()


print(f'netlist {netlist}')
print('units: ' + ', '.join(f'{SHORT[label]} = {label} ({prefix}*)' for label, prefix in UNITS))
print()
table('cells by function (size and Vt merged)',
      sorted(functions.items(), key=lambda item: (-sum(item[1].values()), item[0])))
table('cells by family', [(label, families[label]) for label, _ in FAMILIES if label in families])

print('threshold voltage per unit')
print(f'{"":<16}{"L":>8}{"R":>8}{"SL":>8}{"L %":>8}{"R %":>8}{"SL %":>8}')
for label in labels + ['all']:
    counts = voltages[label] if label != 'all' else sum(voltages.values(), Counter())
    count = sum(counts.values())
    print(f'{label:<16}' + ''.join(f'{counts[vt]:>8}' for vt in ('L', 'R', 'SL'))
          + ''.join(f'{100.0 * counts[vt] / count:>8.1f}' for vt in ('L', 'R', 'SL')))
print()

print('cells per unit by origin')
print(f'{"":<16}{"prefix":>9}{"ECO copy":>10}{"remapped":>10}{"all":>8}')
for label in labels:
    counts = sources[label]
    print(f'{label:<16}{counts["prefix"]:>9}{counts["ECO copy"]:>10}{counts["remapped"]:>10}'
          f'{unit_totals[label]:>8}')
print()

print('not counted')
for reason, count in sorted(excluded.items()):
    print(f'  {reason:<44}{count:>7}')
