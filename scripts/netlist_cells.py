# ---------------------------------------------------------------------------
# netlist_cells.py : cell instances of a flat netlist or DEF
# ---------------------------------------------------------------------------

import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s{}]*)\s*\)')
MEMBER = re.compile(r'\\\S+\s|[^,\s{}]+')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


class NetlistError(Exception):
    pass


def read_verilog(path):
    """Instances of the one module in PATH as {name: (cell, {pin: net or [nets]})}.

    An assignment of one net to another becomes an instance of the cell '=',
    with the driving net on pin A and the driven one on pin Y.
    """
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f'{path}: {error.strerror}')
    modules = re.findall(r'^\s*module\s+(\w+)', text, re.M)
    if len(modules) != 1:
        raise NetlistError(f'{path}: {len(modules)} modules, a flat netlist has one')
    body = text[text.index(');') + 2:text.rindex('endmodule')]

    instances = {}
    end = 0
    for match in INSTANCE.finditer(body):
        read_statements(path, body[end:match.start()], instances)
        end = match.end()
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in PIN.findall(pins):
            if net.startswith('{'):
                connections[pin] = [member.strip() for member in MEMBER.findall(net)]
            else:
                connections[pin] = net.strip()
        if PIN.sub('', pins).replace(',', '').strip():
            raise NetlistError(f'{path}: unread pins of {name}: {pins.strip()[:80]}')
        instances[name.strip()] = (cell, connections)
    read_statements(path, body[end:], instances)
    return instances


def read_statements(path, text, instances):
    """Declarations and net assignments between instances."""
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement or re.match(r'(input|output|inout|wire)\b', statement):
            continue
        match = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)", statement)
        if not match:
            raise NetlistError(f'{path}: unread statement: {statement[:80]}')
        driven, driver = match.groups()
        instances[f'assign {driven}'] = ('=', {'A': driver, 'Y': driven})


def read_def_components(path):
    """Instances of the COMPONENTS section of PATH as {name: cell}."""
    try:
        handle = open(path)
    except OSError as error:
        raise NetlistError(f'{path}: {error.strerror}')
    components = {}
    declared = None
    with handle:
        for line in handle:
            if declared is None:
                match = re.match(r'\s*COMPONENTS\s+(\d+)\s*;', line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r'\s*END\s+COMPONENTS', line):
                break
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
            if match:
                components[match.group(1)] = match.group(2)
            elif not re.match(r'\s*\+', line) and line.strip() not in ('', ';'):
                raise NetlistError(f'{path}: unread line in COMPONENTS: {line.strip()[:80]}')
        else:
            raise NetlistError(f'{path}: no COMPONENTS section' if declared is None
                               else f'{path}: COMPONENTS has no end')
    if len(components) != declared:
        raise NetlistError(f'{path}: COMPONENTS declares {declared} and holds {len(components)}')
    return components


def cell_names(path):
    """Cell of every instance in a netlist (.v) or a DEF (.def)."""
    if path.endswith('.def'):
        return read_def_components(path)
    return {name: cell for name, (cell, _) in read_verilog(path).items() if cell != '='}


def fail(script, text):
    print(f'{script}: FAIL, {text}')
    sys.exit(1)
