#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# region_usage.py : cell area and wire demand by floorplan region
# ---------------------------------------------------------------------------

import argparse
import bisect
import os
import re
import sys
import time
from collections import defaultdict

# Regions of release 1.0's floorplan in die coordinates (um). A region named
# on several lines is the union of its boxes, which must not overlap.
REGIONS = """
name           x0        x1        y0        y1
1_ingest        2.160    22.032     2.160   220.320
2_pm            22.032   57.456     2.160   220.320
3_lanes         57.456  135.216     2.160   220.320
4_cm           135.216  180.880    28.080   197.040
4b_channel     151.936  164.160    28.080   197.040
5_gap          180.880  200.880    28.080   197.040
6_hd           200.880  217.600    28.080   197.040
7_output       217.600  238.032     2.160   220.320
8s_south       135.216  217.600     2.160    28.080
8n_north       135.216  217.600   197.040   220.320
8_rows         135.216  217.600     2.160    28.080
8_rows         135.216  217.600   197.040   220.320
3w_pm_side      57.456   67.456     2.160   220.320
"""

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
PHYSICAL = re.compile(r'(FILLER|TAPCELL|DECAP)')
LEF_DIR = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef')
LEF_FILES = ['asap7_tech_1x_201209.lef',
             'asap7sc7p5t_28_L_1x_220121a.lef',
             'asap7sc7p5t_28_R_1x_220121a.lef',
             'asap7sc7p5t_28_SL_1x_220121a.lef',
             'fakeram7_64x256.lef',
             'fakeram_256x128.lef']

# DEF sections that carry nothing measured here
SKIPPED = {'VIAS', 'NONDEFAULTRULES', 'PINS', 'SPECIALNETS', 'PROPERTYDEFINITIONS'}
HEADER = {'VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'UNITS', 'DIEAREA',
          'ROW', 'TRACKS', 'GCELLGRID', 'HISTORY', 'TECHNOLOGY'}


class UsageError(Exception):
    pass


def fail(message):
    print(f'region_usage: FAIL {message}', file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_regions(text):
    regions = {}
    lines = [line.split() for line in text.splitlines() if line.strip() and not line.startswith('#')]
    if not lines or lines[0][0] != 'name':
        raise UsageError('region table has no header line')
    for fields in lines[1:]:
        if len(fields) != 5:
            raise UsageError(f'region line not understood: {" ".join(fields)}')
        name = fields[0]
        x0, x1, y0, y1 = (float(value) for value in fields[1:])
        if x1 <= x0 or y1 <= y0:
            raise UsageError(f'empty box in region {name}')
        regions.setdefault(name, []).append((x0, y0, x1, y1))
    return regions


def read_lef(paths):
    sizes, blocks, directions, sites = {}, set(), {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise UsageError(f'missing LEF {path}')
        kind = name = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ('MACRO', 'LAYER', 'SITE') and len(fields) == 2 and kind is None:
                    kind, name = fields
                elif fields[0] == 'END' and len(fields) == 2 and fields[1] == name:
                    kind = name = None
                elif kind == 'MACRO' and fields[0] == 'SIZE':
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif kind == 'MACRO' and fields[0] == 'CLASS' and fields[1] == 'BLOCK':
                    blocks.add(name)
                elif kind == 'SITE' and fields[0] == 'SIZE':
                    sites[name] = (float(fields[1]), float(fields[3]))
                elif kind == 'LAYER' and fields[0] == 'DIRECTION':
                    directions[name] = fields[1]
    return sizes, blocks, directions, sites


def statements(handle):
    """Yield (line number, tokens) for each ';'-terminated DEF statement."""
    tokens, start = [], None
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if start is None:
            start = number
        for field in fields:
            if field == ';':
                yield start, tokens
                tokens, start = [], None
            elif field.endswith(';') and not field.startswith('\\'):
                tokens.append(field[:-1])
                yield start, tokens
                tokens, start = [], None
            else:
                tokens.append(field)
        if tokens and tokens[0] == 'END':
            yield start, tokens
            tokens, start = [], None
    if tokens:
        raise UsageError(f'statement at line {start} never ends')


# ---------------------------------------------------------------------------
# DEF reader
# ---------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = defaultdict(set)
        self.components = []
        self.blockages = []
        self.segments = []
        self.nets = 0
        self.sections = []


def point_list(tokens, index, previous):
    """Read '( x y [ext] )' groups from index; '*' repeats the last value."""
    points = []
    while index < len(tokens) and tokens[index] == '(':
        close = tokens.index(')', index)
        values = tokens[index + 1:close]
        if len(values) not in (2, 3):
            raise UsageError(f'bad point {" ".join(tokens[index:close + 1])}')
        x = previous[0] if values[0] == '*' else int(values[0])
        y = previous[1] if values[1] == '*' else int(values[1])
        previous = (x, y)
        points.append(previous)
        index = close + 1
    return points, index


def route_segments(tokens, layout, line):
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD', 'NEW'):
            layer = tokens[index + 1]
            index += 2
            while index < len(tokens) and tokens[index] in ('TAPER', 'TAPERRULE', 'STYLE', 'MASK'):
                index += 1 if tokens[index] == 'TAPER' else 2
            points, index = point_list(tokens, index, (None, None))
            if not points:
                raise UsageError(f'route without points at line {line}')
            for first, second in zip(points, points[1:]):
                if first[0] != second[0] and first[1] != second[1]:
                    raise UsageError(f'diagonal wire at line {line}')
                layout.segments.append((layer, first, second))
            if index < len(tokens) and tokens[index] == 'RECT':
                index += 7
            elif index < len(tokens) and tokens[index] == 'VIRTUAL':
                index += 5
            elif index < len(tokens) and tokens[index] not in ('NEW', '+'):
                if tokens[index] == 'MASK':
                    index += 2
                index += 1
                if index < len(tokens) and tokens[index] == '(':
                    raise UsageError(f'wire continues past a via at line {line}')
                while index < len(tokens) and tokens[index] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                    index += 1
            if index < len(tokens) and tokens[index] not in ('NEW', '+'):
                raise UsageError(f'route token {tokens[index]} not understood at line {line}')
        elif word == '+':
            index += 1
            if index < len(tokens) and tokens[index] not in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                while index < len(tokens) and tokens[index] != '+':
                    index += 1
        else:
            raise UsageError(f'net token {word} not understood at line {line}')


def read_def(path, sites):
    if not os.path.isfile(path):
        raise UsageError(f'missing DEF {path}')
    layout = Layout()
    section = None
    ended = False
    with open(path) as handle:
        for line, tokens in statements(handle):
            head = tokens[0]

            # Section ends and starts
            if head == 'END':
                if len(tokens) > 1 and tokens[1] == 'DESIGN':
                    ended = True
                elif section is None or len(tokens) < 2 or tokens[1] != section:
                    raise UsageError(f'unmatched END at line {line}')
                section = None
                continue
            if section is None:
                if head in SKIPPED or head in ('COMPONENTS', 'NETS', 'BLOCKAGES'):
                    section = head
                    layout.sections.append(head)
                elif head == 'UNITS':
                    layout.units = int(tokens[3])
                elif head == 'DIEAREA':
                    layout.die = (int(tokens[2]), int(tokens[3]), int(tokens[6]), int(tokens[7]))
                elif head == 'ROW':
                    width, height = sites[tokens[2]]
                    x, y = int(tokens[3]), int(tokens[4])
                    count_x, count_y = int(tokens[7]), int(tokens[9])
                    step_x, step_y = int(tokens[11]), int(tokens[12])
                    width_dbu = round(width * layout.units)
                    height_dbu = round(height * layout.units)
                    x1 = x + (count_x - 1) * step_x + width_dbu
                    y1 = y + (count_y - 1) * step_y + height_dbu
                    layout.rows.append((x, y, x1, y1))
                elif head == 'TRACKS':
                    axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
                    for layer in tokens[8:]:
                        layout.tracks[(layer, axis)].update(range(start, start + count * step, step))
                elif head in HEADER:
                    pass
                else:
                    raise UsageError(f'DEF section {head} at line {line} not handled')
                continue
            if section in SKIPPED:
                continue
            if head != '-':
                raise UsageError(f'{section} line {line} not understood')

            # Components
            if section == 'COMPONENTS':
                name, master = tokens[1], tokens[2]
                if 'PLACED' in tokens:
                    at = tokens.index('PLACED')
                elif 'FIXED' in tokens:
                    at = tokens.index('FIXED')
                else:
                    raise UsageError(f'component {name} is not placed')
                layout.components.append((name, master, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]))

            # Blockages
            elif section == 'BLOCKAGES':
                kind = tokens[1]
                for index, token in enumerate(tokens):
                    if token == 'RECT':
                        corners = [int(tokens[index + offset]) for offset in (2, 3, 6, 7)]
                        layout.blockages.append((kind, tokens[2] if kind == 'LAYER' else '', corners))
                    elif token == 'POLYGON':
                        raise UsageError(f'polygon blockage at line {line} not handled')

            # Nets
            elif section == 'NETS':
                layout.nets += 1
                use = tokens[tokens.index('USE') + 1] if 'USE' in tokens else 'SIGNAL'
                if use in ('POWER', 'GROUND'):
                    continue
                plus = [index for index, token in enumerate(tokens)
                        if token == '+' and index + 1 < len(tokens)
                        and tokens[index + 1] in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')]
                if plus:
                    route_segments(tokens[plus[0] + 1:], layout, line)
    if not ended:
        raise UsageError('no END DESIGN, the DEF is cut short')
    if section is not None:
        raise UsageError(f'section {section} never ends')
    for required in ('COMPONENTS', 'NETS'):
        if required not in layout.sections:
            raise UsageError(f'no {required} section')
    if layout.units is None or layout.die is None or not layout.rows:
        raise UsageError('no UNITS, DIEAREA or ROW statements')
    return layout


def read_global_segments(path):
    """Wires of a global route written by the router's write_segments."""
    if not os.path.isfile(path):
        raise UsageError(f'missing global route segments {path}')
    segments, nets, inside = [], 0, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields == ['(']:
                inside = True
            elif fields == [')']:
                inside = False
                nets += 1
            elif inside and len(fields) == 6:
                x0, y0, x1, y1 = (int(fields[index]) for index in (0, 1, 3, 4))
                if fields[2] == fields[5] and (x0, y0) != (x1, y1):
                    if x0 != x1 and y0 != y1:
                        raise UsageError(f'{path} line {number} is diagonal')
                    segments.append((fields[2], (x0, y0), (x1, y1)))
            elif inside or len(fields) != 1:
                raise UsageError(f'{path} line {number} not understood')
    if inside or not nets:
        raise UsageError(f'{path} is cut short or empty')
    return segments, nets


def global_route_lines(path, segments, nets, results, regions, scale):
    boxes = {name: [tuple(round(value * scale) for value in box) for box in region]
             for name, region in regions.items()}
    wires = wire_by_region(segments, boxes, scale)
    total = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for _, a, b in segments) / scale
    lines = ['', f'Global route {path}: {nets} nets, {total:.0f} um of wire between gcell centres.',
             'Demand is that wire over the full track capacity, as above; the router itself keeps 25% back.',
             f'{"region":<12}' + ''.join(f'{layer + "%":>6}' for layer in LAYERS)]
    for name in regions:
        capacity = results[name]['capacity']
        lines.append(f'{name:<12}' + ''.join(f'{100.0 * wires[name][layer] / capacity[layer]:6.1f}'
                                            if capacity[layer] else f'{"-":>6}' for layer in LAYERS))
    return lines


def read_congestion(path):
    """Gcells over capacity from a global router's congestion report."""
    if not os.path.isfile(path):
        raise UsageError(f'missing congestion report {path}')
    gcells, entry = [], {}
    bbox = re.compile(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)')
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text or text.startswith('srcs:'):
                continue
            if text.startswith('violation type:'):
                entry = {'direction': text.split()[2]}
            elif text.startswith('comment:'):
                values = dict(field.split(':') for field in text.split()[1:])
                entry.update({key: int(values[key]) for key in ('capacity', 'usage', 'congestion')})
            elif text.startswith('bbox'):
                match = bbox.match(text)
                if not match or 'usage' not in entry:
                    raise UsageError(f'{path} line {number} not understood')
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                entry.update({'x': (x0 + x1) / 2, 'y': (y0 + y1) / 2, 'layer': match.group(5)})
                gcells.append(entry)
                entry = {}
            else:
                raise UsageError(f'{path} line {number} not understood')
    return gcells


# ---------------------------------------------------------------------------
# Measures
# ---------------------------------------------------------------------------
def overlap(low_a, high_a, low_b, high_b):
    return max(0.0, min(high_a, high_b) - max(low_a, low_b))


def box_area(first, second):
    return (overlap(first[0], first[2], second[0], second[2])
            * overlap(first[1], first[3], second[1], second[3]))


def hierarchy(name):
    parts = re.split(r'(?<!\\)\.', name)
    if not parts[0].startswith('u_') or len(parts) == 1:
        return '(top)'
    if len(parts) > 2 and parts[1].startswith('u_') and parts[1] != 'u_macro':
        return f'{parts[0]}.{parts[1]}'
    return parts[0]


def wire_by_region(segments, boxes, scale):
    wires = {region: defaultdict(float) for region in boxes}
    for layer, first, second in segments:
        if layer not in LAYERS:
            continue
        x0, x1 = sorted((first[0], second[0]))
        y0, y1 = sorted((first[1], second[1]))
        for region, region_boxes in boxes.items():
            for box in region_boxes:
                if y0 == y1:
                    if box[1] <= y0 < box[3]:
                        wires[region][layer] += overlap(x0, x1, box[0], box[2]) / scale
                elif box[0] <= x0 < box[2]:
                    wires[region][layer] += overlap(y0, y1, box[1], box[3]) / scale
    return wires


def measure(layout, regions, sizes, blocks, directions):
    scale = float(layout.units)
    results = {}
    boxes = {name: [tuple(round(value * scale) for value in box) for box in region]
             for name, region in regions.items()}
    tracks = {key: sorted(values) for key, values in layout.tracks.items()}
    for name, region in boxes.items():
        results[name] = {'area': 0.0, 'macro': 0.0, 'rows': 0.0, 'blocked': 0.0,
                         'cells': 0.0, 'physical': 0.0, 'count': 0,
                         'groups': defaultdict(float), 'wire': defaultdict(float),
                         'capacity': defaultdict(float)}
        entry = results[name]
        for box in region:
            entry['area'] += (box[2] - box[0]) * (box[3] - box[1]) / scale ** 2
            entry['rows'] += sum(box_area(row, box) for row in layout.rows) / scale ** 2
            for kind, layer, rect in layout.blockages:
                if kind == 'PLACEMENT':
                    entry['blocked'] += box_area(rect, box) / scale ** 2
            for layer in LAYERS:
                if layer not in directions:
                    raise UsageError(f'layer {layer} has no direction in the LEF')
                horizontal = directions[layer] == 'HORIZONTAL'
                axis = 'Y' if horizontal else 'X'
                positions = tracks.get((layer, axis))
                if not positions:
                    raise UsageError(f'no {axis} tracks for {layer}')
                low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
                count = bisect.bisect_left(positions, high) - bisect.bisect_left(positions, low)
                length = (box[2] - box[0]) if horizontal else (box[3] - box[1])
                entry['capacity'][layer] += count * length / scale

    # Cells by centre, macros by overlap
    for name, master, x, y, orient in layout.components:
        if master not in sizes:
            raise UsageError(f'master {master} of {name} not in the LEF')
        if master.startswith('FILLER'):
            continue
        width, height = (round(value * scale) for value in sizes[master])
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        rect = (x, y, x + width, y + height)
        centre_x, centre_y = x + width / 2, y + height / 2
        area = width * height / scale ** 2
        for region, region_boxes in boxes.items():
            entry = results[region]
            for box in region_boxes:
                if master in blocks:
                    entry['macro'] += box_area(rect, box) / scale ** 2
                elif box[0] <= centre_x < box[2] and box[1] <= centre_y < box[3]:
                    if PHYSICAL.match(master):
                        if not master.startswith('FILLER'):
                            entry['physical'] += area
                    else:
                        entry['cells'] += area
                        entry['count'] += 1
                        entry['groups'][hierarchy(name)] += area

    for region, wire in wire_by_region(layout.segments, boxes, scale).items():
        results[region]['wire'] = wire
    return results


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def congestion_lines(path, gcells, regions):
    lines = ['', f'Gcells over capacity in {path}: {len(gcells)} in all, '
             f'{sum(gcell["congestion"] for gcell in gcells)} tracks over',
             f'{"region":<12}{"gcells":>8}{"H":>6}{"V":>6}{"tracks":>8}']
    for name, region in regions.items():
        inside = [gcell for gcell in gcells
                  if any(box[0] <= gcell['x'] < box[2] and box[1] <= gcell['y'] < box[3] for box in region)]
        horizontal = sum(1 for gcell in inside if gcell['direction'] == 'Horizontal')
        lines.append(f'{name:<12}{len(inside):8d}{horizontal:6d}{len(inside) - horizontal:6d}'
                     f'{sum(gcell["congestion"] for gcell in inside):8d}')
    return lines


def report(path, layout, results, elapsed):
    lines = [f'region_usage {path}',
             f'components {len(layout.components)}  nets {layout.nets}  wire segments {len(layout.segments)}'
             f'  placement blockages {sum(1 for b in layout.blockages if b[0] == "PLACEMENT")}'
             f'  read in {elapsed:.1f} s',
             'wire on M2 to M7 (um) ' + '  '.join(
                 f'{layer} {sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for l, a, b in layout.segments if l == layer) / layout.units:.0f}'
                 for layer in LAYERS),
             '',
             'Areas in um2. Density is cell area over row area. Demand is signal and clock wire length on the',
             'layer over its preferred-direction tracks times the region length; blockages are not subtracted.',
             '' if layout.segments else 'The DEF carries no routed wires, so demand is not measured.',
             '']
    header = (f'{"region":<12}{"area":>9}{"macro":>9}{"rows":>9}{"cells":>9}{"count":>7}'
              f'{"phys":>7}{"dens%":>7}' + ''.join(f'{layer + "%":>6}' for layer in LAYERS))
    lines += [header, '-' * len(header)]
    for name, entry in results.items():
        density = 100.0 * entry['cells'] / entry['rows'] if entry['rows'] else float('nan')
        demand = ''.join(f'{100.0 * entry["wire"][layer] / entry["capacity"][layer]:6.1f}'
                         if entry['capacity'][layer] and layout.segments else f'{"-":>6}' for layer in LAYERS)
        lines.append(f'{name:<12}{entry["area"]:9.1f}{entry["macro"]:9.1f}{entry["rows"]:9.1f}'
                     f'{entry["cells"]:9.1f}{entry["count"]:7d}{entry["physical"]:7.1f}{density:7.1f}{demand}')
    lines += ['', 'Largest hierarchies by cell area (um2)']
    for name, entry in results.items():
        top = sorted(entry['groups'].items(), key=lambda item: -item[1])[:3]
        lines.append(f'{name:<12}' + '  '.join(f'{group} {area:.1f}' for group, area in top))
    lines += ['', 'Wire length (um) and capacity (um of track) by layer']
    for name, entry in results.items():
        lines.append(f'{name:<12}' + ''.join(
            f'  {layer} {entry["wire"][layer]:.0f}/{entry["capacity"][layer]:.0f}' for layer in LAYERS))
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='cell area and wire demand by floorplan region')
    parser.add_argument('def_file', help='placed or routed DEF')
    parser.add_argument('--regions', help='region table file, same columns as the built-in one')
    parser.add_argument('--lef', nargs='+', help='LEF files (default: the ASAP7 platform set)')
    parser.add_argument('--congestion', nargs='*', default=[],
                        help="global router congestion reports to count by region")
    parser.add_argument('--segments', help='global route written by write_segments, measured like the wires')
    parser.add_argument('--output', help='write the table here as well as to stdout')
    arguments = parser.parse_args()

    try:
        if arguments.regions:
            if not os.path.isfile(arguments.regions):
                raise UsageError(f'missing region table {arguments.regions}')
            with open(arguments.regions) as handle:
                regions = read_regions(handle.read())
        else:
            regions = read_regions(REGIONS)
        lefs = arguments.lef or [os.path.join(LEF_DIR, name) for name in LEF_FILES]
        sizes, blocks, directions, sites = read_lef(lefs)
        start = time.time()
        layout = read_def(arguments.def_file, sites)
        elapsed = time.time() - start
        results = measure(layout, regions, sizes, blocks, directions)
        extra = []
        if arguments.segments:
            segments, nets = read_global_segments(arguments.segments)
            extra += global_route_lines(arguments.segments, segments, nets, results, regions, layout.units)
        for path in arguments.congestion:
            extra += congestion_lines(path, read_congestion(path), regions)
    except (UsageError, ValueError, IndexError, KeyError) as error:
        fail(f'{arguments.def_file}: {type(error).__name__} {error}')

    text = report(arguments.def_file, layout, results, elapsed) + ''.join(line + '\n' for line in extra)
    print(text, end='')
    if arguments.output:
        with open(arguments.output, 'w') as handle:
            handle.write(text)


if __name__ == '__main__':
    main()
