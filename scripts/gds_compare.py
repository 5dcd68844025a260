#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_compare.py : two GDS files compared record by record
# ---------------------------------------------------------------------------

import sys

# Library and structure headers carry the dates of writing, which differ
# between two builds of the same layout.
DATED = {0x0102: 'BGNLIB', 0x0502: 'BGNSTR'}


def records(path):
    with open(path, 'rb') as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f'gds_compare: FAIL, {path} ends inside a record header at byte {offset}')
        length = int.from_bytes(data[offset:offset + 2], 'big')
        kind = int.from_bytes(data[offset + 2:offset + 4], 'big')
        if length < 4 or offset + length > len(data):
            sys.exit(f'gds_compare: FAIL, {path} has a record of length {length} at byte {offset}')
        yield offset, kind, data[offset + 4:offset + length]
        offset += length


if len(sys.argv) != 3:
    sys.exit('usage: gds_compare.py FIRST.gds SECOND.gds')

first, second = sys.argv[1:]
count = 0
dated = 0
differing_dates = 0
for (offset, kind, payload), (_, other_kind, other_payload) in zip(records(first), records(second), strict=False):
    count += 1
    if kind != other_kind or (kind not in DATED and payload != other_payload):
        sys.exit(f'gds_compare: FAIL, record {count} at byte {offset} differs (types {kind:#06x} and {other_kind:#06x})')
    if kind in DATED:
        dated += 1
        if payload != other_payload:
            differing_dates += 1
first_count = sum(1 for _ in records(first))
second_count = sum(1 for _ in records(second))
if first_count != second_count:
    sys.exit(f'gds_compare: FAIL, {first_count} records against {second_count}')
print(f'gds_compare: PASS, {count} records equal, {differing_dates} of {dated} dated headers differ in their dates only')
