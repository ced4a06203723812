import gzip
import re

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
PIN = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)')
NET = re.compile(r'\\\S+\s|[^\s,{}]+')
LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
LIB_AREA = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
BIT = re.compile(r'\[[0-9]+\]')


def plain(name):
    return name.strip().lstrip('\\').replace('\\', '')


def read_cells(path, pins=False):
    """Yield (master, instance, [(pin, net)]) for every instance of a flat structural netlist."""
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as netlist:
        master = None
        text = []
        for line in netlist:
            if master is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
                    continue
                master, name = match.group(1), plain(match.group(2))
                text = [line[match.end():]]
            else:
                text.append(line)
            if ';' in line:
                connections = []
                if pins:
                    for pin, nets in PIN.findall(''.join(text)):
                        connections += [(pin, plain(net)) for net in NET.findall(nets)]
                yield master, name, connections
                master = None


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        with opener(path, 'rt') as library:
            for line in library:
                match = LIB_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIB_AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_lef_pins(paths):
    """Output pin names of every LEF macro."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin and words[1] == 'OUTPUT':
                    outputs[macro].add(pin)
    return outputs


def is_flop(master):
    return master.startswith(('DFF', 'SDF', 'DHL', 'DLL', 'ASYNC_DFF'))


def is_macro(master):
    return master.startswith('fake')


def register_of(name):
    """Register name of a flop instance: the path with bit indices and the synthesis suffix taken off."""
    name = re.sub(r'\$_[A-Z0-9_]+_$', '', name)
    name = re.sub(r'_reg$', '', name)
    return BIT.sub('', name)
