#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_banned.py : cells banned by the kit update, by name
# ---------------------------------------------------------------------------

import collections
import os
import re
import sys

from netlist_cells import NetlistError, PHYSICAL, cell_names, fail

FLAVOURS = ('L', 'R', 'SL')
PER_FLAVOUR = 32

if len(sys.argv) != 2:
    sys.exit('usage: check_banned.py NETLIST.v|LAYOUT.def|LAYOUT.gds')
design = sys.argv[1]

# ---------------------------------------------------------------------------
# Banned cells from the installed kit
# ---------------------------------------------------------------------------
# Every xp33 cell, and XOR2xp5 and XNOR2xp5, in each threshold flavour
lef_dir = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7', 'lef')
banned = set()
for flavour in FLAVOURS:
    path = os.path.join(lef_dir, f'asap7sc7p5t_28_{flavour}_1x_220121a.lef')
    try:
        masters = re.findall(r'^MACRO\s+(\S+)', open(path).read(), re.M)
    except OSError as error:
        fail('check_banned', f'{path}: {error.strerror}')
    found = [name for name in masters if re.fullmatch(r'(\w+xp33|X(N)?OR2xp5)_ASAP7_75t_' + flavour, name)]
    if len(found) != PER_FLAVOUR:
        fail('check_banned', f'{len(found)} banned cells in the {flavour} library, the update names {PER_FLAVOUR}')
    banned.update(found)

# ---------------------------------------------------------------------------
# Instances in the design
# ---------------------------------------------------------------------------
# KLayout renames a cell that clashes on a merge with a $N suffix, so the
# suffix is dropped before a GDS name is compared.
def structure_name(name):
    return name.split('$')[0]


defined = None
if design.endswith('.gds'):
    import klayout.db

    layout = klayout.db.Layout()
    try:
        layout.read(design)
    except RuntimeError as error:
        fail('check_banned', f'{design}: {error}')
    # Structures that nothing places are top cells as well, so the design is
    # the one top cell that places others.
    tops = [cell for cell in layout.top_cells() if cell.child_cells() > 0]
    if len(tops) != 1:
        fail('check_banned', f'{design}: {len(tops)} top cells with placements')
    # Placements of each cell, counted through the whole hierarchy
    placements = collections.Counter()
    iterator = tops[0].begin_instances_rec()
    while not iterator.at_end():
        placements[structure_name(layout.cell(iterator.inst_cell().cell_index()).name)] += 1
        iterator.next()
    # A merge that copies a whole library carries structures that no instance
    # uses, so every structure in the file is checked too.
    defined = collections.Counter(structure_name(cell.name) for cell in layout.each_cell())
else:
    try:
        placements = collections.Counter(cell_names(design).values())
    except NetlistError as error:
        fail('check_banned', str(error))

# Tap, filler and decap cells and the macros are not counted.
counts = collections.Counter({name: count for name, count in placements.items() if name in banned})
total = sum(count for name, count in placements.items()
            if re.fullmatch(r'\w+_ASAP7_75t_(L|R|SL)', name) and not PHYSICAL.match(name))

if total == 0:
    fail('check_banned', f'{design}: no standard cells')

if defined is None:
    for cell, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f'{cell:28s} {count:7d}')
    if counts:
        fail('check_banned', f'{sum(counts.values())} banned instances of {len(counts)} cells, among {total} standard cells')
    print(f'check_banned: PASS, no banned cell among {total} standard cells')
else:
    structures = sorted(name for name in defined if name in banned)
    unplaced = [name for name in structures if name not in counts]
    if structures:
        print(f'{"cell":28s} {"placed":>7s} {"defined":>8s}')
    for cell in sorted(structures, key=lambda name: (-counts[name], name)):
        print(f'{cell:28s} {counts[cell]:7d} {defined[cell]:8d}')
    print(f'banned placements {sum(counts.values())} of {len(counts)} cells, '
          f'banned structures defined {len(structures)} ({len(unplaced)} of them not placed), '
          f'among {total} standard cells and {len(defined)} structures')
    if counts or structures:
        fail('check_banned', f'{sum(counts.values())} banned placements and {len(structures)} banned structures')
    print(f'check_banned: PASS, no banned cell placed or defined among {total} standard cells and {len(defined)} structures')
