#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_slvt.py : SLVT share of the standard cells
# ---------------------------------------------------------------------------

import re
import sys

from netlist_cells import NetlistError, PHYSICAL, cell_names, fail

LIMIT = 32.0

if len(sys.argv) != 2:
    sys.exit('usage: check_slvt.py NETLIST.v|LAYOUT.def')

try:
    cells = cell_names(sys.argv[1])
except NetlistError as error:
    fail('check_slvt', str(error))

# Tap, filler and decap cells carry no logic and are not counted.
counts = {'L': 0, 'R': 0, 'SL': 0}
unknown = set()
for cell in cells.values():
    match = re.fullmatch(r'\w+_ASAP7_75t_(L|R|SL)', cell)
    if match:
        if not PHYSICAL.match(cell):
            counts[match.group(1)] += 1
    elif not cell.startswith('fakeram'):
        unknown.add(cell)
if unknown:
    fail('check_slvt', f'cells of no ASAP7 flavour: {" ".join(sorted(unknown)[:10])}')

total = sum(counts.values())
if total == 0:
    fail('check_slvt', 'no standard cells')
share = 100.0 * counts['SL'] / total
print(f'cells   {total:7d}')
for flavour, name in (('L', 'LVT'), ('R', 'RVT'), ('SL', 'SLVT')):
    print(f'{name:6s}  {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%')
if share > LIMIT:
    fail('check_slvt', f'SLVT is {share:.1f}% of the cells, over {LIMIT:.0f}%')
print(f'check_slvt: PASS, SLVT {share:.1f}% of {total} cells, limit {LIMIT:.0f}%')
