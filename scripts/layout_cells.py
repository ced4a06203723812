#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from netlist_cells import is_flop, is_macro, read_areas, read_cells, read_lef_pins, register_of

KINDS = [
    ('clock tree buffers and inverters', lambda name, master: name.startswith(('clkbuf', 'clkload', 'sram_clock_buffer'))),
    ('hold buffers', lambda name, master: name.startswith('hold')),
    ('slew, capacitance and length buffers', lambda name, master: name.startswith(('load_slew', 'wire', 'max_cap', 'max_length', 'split'))),
    ('setup buffers', lambda name, master: name.startswith('rebuffer')),
    ('logic rebuilt by setup repair', lambda name, master: name.startswith(('remap', 'clone'))),
    ('port buffers', lambda name, master: re.match(r'(input|output)[0-9]+$', name) is not None),
    ('scan enable buffers', lambda name, master: name.startswith('scan_enable')),
    ('tie cells', lambda name, master: master.startswith('TIE')),
    ('antenna diodes', lambda name, master: 'DIODE' in master.upper() or name.startswith('ANTENNA')),
]
PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP', 'FILLCELL')


def kind_of(name, master):
    for kind, test in KINDS:
        if test(name, master):
            return kind
    return 'other'


def read_def_cells(path):
    cells = {}
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                words = line.split()
                if len(words) >= 3 and words[0] == '-':
                    cells[words[1].replace('\\', '')] = words[2]
    if not cells:
        sys.exit(f'no components in {path}')
    return cells


def unit_of(name):
    if '.' not in name:
        return 'top'
    first = name.split('.')[0]
    lane = re.fullmatch(r'g_lane\[([0-9]+)\]', first)
    if lane:
        return f'format_lane {lane.group(1)}'
    if first in ('u_reset_sync', 'u_port_reset_sync'):
        return 'reset synchronizers'
    return first[2:] if first.startswith('u_') else first


def group_of(name, master):
    if name == '(port)':
        return name
    if is_macro(master):
        return unit_of(name) + ' SRAM pins'
    return register_of(name)


CAUSES = ('scan links', 'SRAM pins', 'paths from input ports', 'other register paths')


def cause_of(end_group, end_pin, start_group):
    if end_pin == 'scan input':
        return CAUSES[0]
    if end_group.endswith('SRAM pins'):
        return CAUSES[1]
    if start_group == '(port)':
        return CAUSES[2]
    return CAUSES[3]


def pin_kind(pin):
    return {'SI': 'scan input', 'SE': 'scan enable', None: 'port'}.get(pin, 'data or control pin')


class Graph:
    """Connectivity of the routed netlist, walked from an inserted cell to the nearest named cells."""

    def __init__(self, path, outputs):
        self.master = {}
        self.drives = collections.defaultdict(list)
        self.reads = collections.defaultdict(list)
        self.driver = {}
        self.inputs = collections.defaultdict(list)
        for master, name, pins in read_cells(path, pins=True):
            self.master[name] = master
            for pin, net in pins:
                if net.startswith("1'b"):
                    continue
                if pin in outputs.get(master, ()):
                    self.drives[name].append(net)
                    self.driver[net] = name
                else:
                    self.reads[net].append((name, pin))
                    self.inputs[name].append(net)

    def named(self, name, original):
        return name in original and '.' in name

    def forward(self, start, original, limit=400):
        return self._walk(start, original, limit, lambda cell: [(reader, pin) for net in self.drives[cell]
                                                                  for reader, pin in self.reads[net]],
                          lambda cell: any(not self.reads[net] for net in self.drives[cell]))

    def backward(self, start, original, limit=400):
        return self._walk(start, original, limit, lambda cell: [(self.driver[net], None) for net in self.inputs[cell]
                                                                  if net in self.driver],
                          lambda cell: any(net not in self.driver for net in self.inputs[cell]))

    def _walk(self, start, original, limit, step, at_port):
        seen = {start}
        level = [(start, None)]
        while level and len(seen) < limit:
            found = []
            following = []
            for cell, pin in level:
                if cell != start and self.named(cell, original):
                    found.append((cell, pin))
                    continue
                if at_port(cell) and self.master.get(cell, '').startswith(('BUF', 'INV', 'HB')):
                    found.append(('(port)', None))
                for other, other_pin in step(cell):
                    if other not in seen:
                        seen.add(other)
                        following.append((other, other_pin))
            if found:
                return found
            level = following
        return []


def table(lines, header, rows):
    lines += ['.. list-table::', '   :header-rows: 1', '']
    lines.append('   * - ' + header[0])
    lines += ['     - ' + item for item in header[1:]]
    for row in rows:
        lines.append(f'   * - {row[0]}')
        lines += [f'     - {item}' for item in row[1:]]
    lines.append('')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--synth', required=True, help='synthesized netlist')
    parser.add_argument('--stages', nargs='+', required=True, metavar='NAME=DEF', help='stage layouts in flow order')
    parser.add_argument('--routed', required=True, help='netlist of the last stage')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--source', required=True, help='run named in the tables')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    synth = {name: master for master, name, _ in read_cells(args.synth)}
    stages = []
    for entry in args.stages:
        stage, path = entry.split('=', 1)
        cells = {name: master for name, master in read_def_cells(path).items() if not master.startswith(PHYSICAL)}
        stages.append((stage, cells))
    final = stages[-1][1]
    missing = {master for master in list(final.values()) + list(synth.values()) if master not in areas}
    if missing:
        sys.exit(f'cells without a Liberty area: {" ".join(sorted(missing))}')

    # CELLS BY KIND
    first_stage = {}
    for stage, cells in stages:
        for name in cells:
            if name not in synth and name not in first_stage:
                first_stage[name] = stage
    added = {name: master for name, master in final.items() if name not in synth}
    kinds = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name, master in added.items():
        entry = kinds[kind_of(name, master)]
        entry[0] += 1
        entry[1] += areas[master]
        entry[2][first_stage[name]] += 1
    removed = {name: master for name, master in synth.items() if name not in final}
    scan = [0, 0.0]
    resized = [0, 0.0, 0]
    for name, master in synth.items():
        now = final.get(name)
        if now is None or now == master:
            continue
        change = areas[now] - areas[master]
        if is_flop(master) and now.startswith('SDF'):
            scan[0] += 1
            scan[1] += change
        else:
            resized[0] += 1
            resized[1] += change
            if re.sub(r'_ASAP7_75t_[A-Z]+$', '', now) == re.sub(r'_ASAP7_75t_[A-Z]+$', '', master):
                resized[2] += 1

    synth_standard = sum(1 for master in synth.values() if not is_macro(master))
    final_standard = sum(1 for master in final.values() if not is_macro(master))
    removed_standard = sum(1 for master in removed.values() if not is_macro(master))
    if synth_standard - removed_standard + len(added) != final_standard:
        sys.exit('the cells of the stages do not add up')
    if 'other' in kinds:
        others = collections.Counter(re.sub(r'[0-9_]+$', '', name) for name, master in added.items()
                                     if kind_of(name, master) == 'other')
        sys.exit(f'inserted cells of no known kind: {others.most_common(10)}')

    stage_names = [stage for stage, _ in stages[1:]]
    lines = [f'.. Generated by scripts/layout_cells.py from {args.source}. Rerun it, never edit.', '',
             'Cells the layout adds', '---------------------', '',
             f'Standard cells: {synth_standard} synthesized, {final_standard} in the last stage, '
             f'{len(added)} inserted and {removed_standard} removed.', '']
    rows = []
    for kind, _ in KINDS:
        count, area, by_stage = kinds.get(kind, [0, 0.0, {}])
        rows.append([kind, str(count), f'{area:.1f}'] + [str(by_stage.get(stage, 0)) for stage in stage_names])
    removed_area = sum(areas[master] for master in removed.values())
    rows.append(['synthesized cells removed', str(-len(removed)), f'{-removed_area:.1f}'] + [''] * len(stage_names))
    rows.append(['flops swapped to scan flops', f'({scan[0]})', f'{scan[1]:.1f}'] + [''] * len(stage_names))
    rows.append([f'cells resized ({resized[2]} in threshold only)', f'({resized[0]})', f'{resized[1]:.1f}']
                + [''] * len(stage_names))
    net = len(added) - len(removed)
    net_area = sum(kinds[kind][1] for kind in kinds) - removed_area + scan[1] + resized[1]
    rows.append(['total', str(net), f'{net_area:.1f}'] + [''] * len(stage_names))
    table(lines, ['kind', 'cells', 'area (um2)'] + [f'first in {stage}' for stage in stage_names], rows)

    # WHERE THE BUFFERS SIT
    outputs = read_lef_pins(args.lef)
    graph = Graph(args.routed, outputs)
    original = set(synth)
    for kind in ('hold buffers', 'slew, capacitance and length buffers', 'setup buffers',
                 'logic rebuilt by setup repair', 'tie cells'):
        names = [name for name, master in added.items() if kind_of(name, master) == kind]
        if not names:
            continue
        by_unit = collections.Counter()
        by_end = collections.Counter()
        by_start = collections.Counter()
        by_pin = collections.Counter()
        by_end_scan = collections.Counter()
        by_cause = collections.Counter()
        for name in names:
            ends = graph.forward(name, original)
            starts = graph.backward(name, original) if kind != 'tie cells' else []
            end = collections.Counter((group_of(cell, graph.master.get(cell, '')),
                                       'port' if cell == '(port)' else unit_of(cell), pin_kind(pin))
                                      for cell, pin in ends)
            start = collections.Counter(group_of(cell, graph.master.get(cell, '')) for cell, _ in starts)
            end_group, end_unit, end_pin = end.most_common(1)[0][0] if end else ('(none)', '(none)', '(none)')
            start_group = start.most_common(1)[0][0] if start else '(none)'
            by_unit[re.sub(r' [0-9]+$', '', end_unit)] += 1
            by_end[end_group] += 1
            if end_pin == 'scan input':
                by_end_scan[end_group] += 1
            by_start[start_group] += 1
            by_pin[end_pin] += 1
            by_cause[cause_of(end_group, end_pin, start_group)] += 1
        title = f'{kind.capitalize()} by unit'
        lines += [title, '~' * len(title), '',
                  'The unit is that of the nearest named cells that the cell drives, through other inserted cells',
                  'and unnamed logic.', '']
        table(lines, ['unit', 'cells'], [[unit, str(count)] for unit, count in by_unit.most_common()])
        if kind != 'tie cells':
            lines += [f'Pins that the {kind} lead to:', '']
            table(lines, ['pin', 'cells'], [[pin, str(count)] for pin, count in by_pin.most_common()])
        if kind == 'hold buffers':
            lines += ['Causes of the hold buffers, taken in this order: a scan input driven, SRAM pins driven, an input',
                      'port as the nearest driver, any other path.', '']
            table(lines, ['cause', 'cells'], [[cause, str(by_cause[cause])] for cause in CAUSES])
        lines += [f'Registers and SRAM pins behind the most {kind} (the nearest named cells driven):', '']
        table(lines, ['driven', 'cells', 'on scan inputs'],
              [[f'``{group}``', str(count), str(by_end_scan[group])] for group, count in by_end.most_common(15)])
        if kind != 'tie cells':
            lines += [f'Registers and ports ahead of the most {kind} (the nearest named drivers):', '']
            table(lines, ['driver', 'cells'],
                  [[f'``{group}``', str(count)] for group, count in by_start.most_common(15)])

    with open(args.output, 'w') as report:
        report.write('\n'.join(lines))
    print(f'{len(added)} inserted, {len(removed)} removed, {final_standard - synth_standard} more standard cells')


if __name__ == '__main__':
    main()
