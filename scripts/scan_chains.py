#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py : chain lengths and polarity read from a netlist
# ---------------------------------------------------------------------------

import re
import sys

from netlist_cells import NetlistError, fail, read_verilog

CHAINS = 8
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out'}

if len(sys.argv) != 3:
    sys.exit('usage: scan_chains.py NETLIST PLUSARGS_FILE')
netlist, plusargs_file = sys.argv[1:]

try:
    instances = read_verilog(netlist)
except NetlistError as error:
    fail('scan_chains', str(error))

# Loads of every net
loads = {}
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        if pin in OUTPUT_PINS:
            continue
        for net in nets if isinstance(nets, list) else [nets]:
            loads.setdefault(net, []).append((name, pin))


def reached(net, inverted=0):
    """Scan inputs and scan_out bits behind NET, through buffers and inverters."""
    found = []
    for name, pin in loads.get(net, []):
        cell = instances[name][0]
        if re.match(r'(BUF|HB|=)', cell) and pin == 'A':
            found += reached(instances[name][1]['Y'], inverted)
        elif re.match(r'(INV|CKINVDC)', cell) and pin == 'A':
            found += reached(instances[name][1]['Y'], inverted ^ 1)
        elif re.match(r'SDF', cell) and pin == 'SI':
            found.append((name, inverted))
    port = re.fullmatch(r'scan_out\[(\d)\]', net)
    if port:
        found.append((int(port.group(1)), inverted))
    return found


faults = []
chained = set()
arguments = []
for chain in range(CHAINS):
    net = f'scan_in[{chain}]'
    length = 0
    inverted = 0
    first = last = None
    while True:
        ahead = reached(net)
        flops = [item for item in ahead if isinstance(item[0], str)]
        ports = [item for item in ahead if isinstance(item[0], int)]
        if len(flops) > 1:
            faults.append(f'chain {chain} forks after {last or net} into {len(flops)} scan inputs')
            break
        if not flops:
            if [port for port, _ in ports] != [chain]:
                faults.append(f'chain {chain} ends after {last or net} at scan_out {[p for p, _ in ports]}')
            else:
                inverted ^= ports[0][1]
            break
        name, polarity = flops[0]
        if name in chained:
            faults.append(f'chain {chain} meets {name} a second time')
            break
        chained.add(name)
        first = first or name
        last = name
        length += 1
        inverted ^= polarity ^ 1
        net = instances[name][1]['QN']
    ends = ' .. '.join(name.lstrip('\\') for name in (first, last) if name)
    print(f'chain {chain}  {length:6d} flip-flops  {"inverting" if inverted else "same polarity":13}  {ends}')
    arguments += [f'+length{chain}={length}', f'+invert{chain}={inverted}']

# Spare flip-flops stay out of the chains, with clock, scan enable, scan
# input and data on their group's tie_lo net.
SPARE = re.compile(r'^\\?spare_(\d+)_dff_\d+$')
spares = set()
for name, (cell, pins) in instances.items():
    match = SPARE.match(name)
    if not match or not cell.startswith('SDF'):
        continue
    tie = f'spare_{match.group(1)}_tie_lo'
    if all(pins.get(pin) == tie for pin in ('CLK', 'SE', 'SI', 'D')):
        spares.add(name)
    else:
        faults.append(f'spare flip-flop {name} is not tied to {tie}')
if spares & chained:
    faults.append(f'{len(spares & chained)} spare flip-flops are on a chain')

scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith('SDF')} - spares
if spares:
    print(f'{len(spares)} spare flip-flops, tied and on no chain')
if scan_flops - chained:
    faults.append(f'{len(scan_flops - chained)} scan flip-flops are in no chain, '
                  f'for example {sorted(scan_flops - chained)[0]}')

with open(plusargs_file, 'w') as handle:
    handle.write('\n'.join(arguments) + '\n')

if faults:
    print('\n'.join(faults))
    fail('scan_chains', f'{len(faults)} faults in the chain structure')
print(f'scan_chains: PASS, {len(chained)} scan flip-flops in {CHAINS} chains')
