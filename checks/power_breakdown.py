import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
CELL_LEF = os.path.join(KIT, 'sg13g2_stdcell', 'lef', 'sg13g2_stdcell.lef')
SRAM_LEF = os.path.join(KIT, 'sg13g2_sram', 'lef', 'RM_IHPSG13_1P_256x64_c2_bm_bist.lef')

HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
PARTS = ['internal', 'switching', 'leakage', 'total']
TOP = 'top level'
EXAMPLES = 3

# KINDS
KINDS = [('sram', 'SRAM'), ('clock_tree', 'clock tree'), ('clock_gate', 'clock gates'), ('flop', 'flops'),
         ('logic', 'logic'), ('repair', 'hold, repair'), ('spare_tie', 'spares, ties'), ('filler', 'fillers')]
SEQUENTIAL = re.compile(r'^sg13g2_(s?df|dl[hl])')
CLOCK_GATE = re.compile(r'^sg13g2_s?lgcp_')
TIE = re.compile(r'^sg13g2_tie(hi|lo)$')
FILLER = re.compile(r'^sg13g2_(fill|decap)_')
BUFFER = re.compile(r'^sg13g2_(buf|inv|dlygate)')
# Names that the router gives the buffers of its repair. split* and wire* do not appear in every
# layout, and remap* cells are logic that the router rebuilt, so they count as logic.
REPAIR_NAMES = ['rebuffer', 'fanout', 'load_slew', 'hold', 'input', 'output', 'split', 'wire']
REPAIR = re.compile(r'^(%s)\d+$' % '|'.join(REPAIR_NAMES))
REMAP = re.compile(r'^remap\d+$')

# SIGN-OFF GROUPS
# Each figure of the power check with the kinds it holds. Spare flops are sequential cells.
FIGURES = [('macro_power_mw', 'SRAM'), ('clock_power_mw', 'clock tree and clock gates'),
           ('sequential_power_mw', 'flops and spare flops'),
           ('combinational_power_mw', 'logic, hold and repair, ties, other spares, fillers')]


class CheckError(Exception):
    pass


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError('%s not found: %s' % (what, path))
    if os.path.getsize(path) == 0:
        raise CheckError('%s is empty: %s' % (what, path))


# SIGN-OFF REPORT
def read_report(path):
    require_file(path, 'sign-off report')
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise CheckError('sign-off report %s is not JSON: %s' % (path, error))
    power = (report.get('checks') or {}).get('power')
    if not power:
        raise CheckError('sign-off report %s has no power check' % path)
    if power.get('status') != 'pass':
        raise CheckError('the power check of %s has status %s, so its table is not read' % (path, power.get('status')))
    figures = report.get('figures') or {}
    required = ['power_mw', 'leakage_power_mw'] + [name for name, _ in FIGURES]
    missing = [name for name in required if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CheckError('sign-off report %s lacks the figures %s' % (path, ', '.join(missing)))
    return report


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# INSTANCE TABLE
def read_table(path):
    require_file(path, 'instance table')
    rows = {}
    with open(path, newline='') as handle:
        lines = handle.read().split('\n')
    if lines[-1] != '':
        raise CheckError('%s: line %d is cut off (the file does not end with a line end)' % (path, len(lines)))
    lines.pop()
    if not lines or lines[0].split('\t') != HEADER:
        raise CheckError('%s: header is not "%s"' % (path, ' '.join(HEADER)))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(HEADER):
            raise CheckError('%s: line %d has %d fields, %d expected: %r' % (path, number, len(fields), len(HEADER),
                                                                           line[:80]))
        name, cell = fields[:2]
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise CheckError('%s: line %d: unparsed number in %r' % (path, number, line[:80]))
        if not all(math.isfinite(value) for value in values):
            raise CheckError('%s: line %d: value not finite in %r' % (path, number, line[:80]))
        if not name or not cell:
            raise CheckError('%s: line %d: no instance or cell name' % (path, number))
        # Totals carry single precision, so parts and total agree to about 1e-7 of the total.
        if abs(sum(values[:3]) - values[3]) > 1e-6 * sum(abs(value) for value in values[:3]) + 1e-18:
            raise CheckError('%s: line %d: total %g W is not the sum of its parts %g W' % (path, number, values[3],
                                                                                       sum(values[:3])))
        if name in rows:
            raise CheckError('%s: instance %s appears twice (line %d)' % (path, name, number))
        rows[name] = (cell, values)
    if not rows:
        raise CheckError('%s: no instance rows' % path)
    return rows


# SWITCHING ACTIVITY
# Each setting maps instance.PIN, or a bare port name, to its toggle rate per second and duty. The
# names are Tcl-quoted, so an unescaped $ or [ would be a substitution and is not accepted.
SETTING = re.compile(r'^set "::so::activity\(((?:[^"\\$\[]|\\[^0-9A-Za-z])+)\)" \{(\S+) (\S+)\}$')
BLOCK_LINES = 10
HANDFUL = 5


def read_activity(path):
    require_file(path, 'activity file')
    with open(path, newline='') as handle:
        lines = handle.read().split('\n')
    if lines[-1] != '':
        raise CheckError('%s: line %d is cut off (the file does not end with a line end)' % (path, len(lines)))
    lines.pop()
    activity = {}
    block = depth = None
    blocks = 0

    # The file ends in one foreach block that applies the settings. Its lines are skipped by brace
    # depth, and a second block or one that stays open is an error.
    for number, line in enumerate(lines, 1):
        if block is None and line.startswith('foreach '):
            block, depth = number, 0
            blocks += 1
            if blocks > 1:
                raise CheckError('%s: line %d opens a second foreach block' % (path, number))
        if block is not None:
            bare = re.sub(r'\\.', '', line)
            depth += bare.count('{') - bare.count('}')
            if depth < 0:
                raise CheckError('%s: line %d closes more braces than the block opened' % (path, number))
            if depth == 0:
                block = None
            elif number - block >= BLOCK_LINES:
                raise CheckError('%s: the foreach block of line %d is still open at line %d' % (path, block, number))
            continue
        if not line.strip():
            continue

        match = SETTING.match(line)
        if not match:
            raise CheckError('%s: line %d is not an activity setting: %r' % (path, number, line[:100]))
        name = re.sub(r'\\(.)', r'\1', match.group(1))
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise CheckError('%s: line %d: unparsed number in %r' % (path, number, line[:100]))
        if not (math.isfinite(rate) and math.isfinite(duty) and rate >= 0 and 0 <= duty <= 1):
            raise CheckError('%s: line %d: rate %g or duty %g out of range' % (path, number, rate, duty))
        if name in activity:
            raise CheckError('%s: line %d sets %s a second time' % (path, number, name))
        activity[name] = (rate, duty)
    if block is not None:
        raise CheckError('%s: the foreach block of line %d is not closed' % (path, block))
    if not activity:
        raise CheckError('%s: no activity settings' % path)
    return activity


# CELL PINS
def read_lef(paths):
    directions, classes, areas = {}, {}, {}
    for path in paths:
        require_file(path, 'LEF')
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split('#')[0].split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro, pin = words[1], None
                elif macro and words[0] == 'CLASS' and pin is None:
                    classes[macro] = words[1]
                elif macro and words[0] == 'SIZE' and pin is None:
                    try:
                        areas[macro] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        raise CheckError('%s: unreadable SIZE of %s: %r' % (path, macro, line.strip()))
                elif macro and words[0] == 'PIN':
                    pin = words[1]
                elif macro and pin and words[0] == 'DIRECTION':
                    directions[macro, pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions, classes, areas


# LAYOUT
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def read_def(path):
    """Components, port directions, and each net's connections and USE."""
    require_file(path, 'DEF')
    components, ports, nets, declared = {}, {}, {}, {}
    section = port = net = None
    head, in_head = [], False
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ('COMPONENTS', 'PINS', 'NETS'):
                    section = words[0]
                    declared[section] = int(words[1])
                elif words == ['END', 'DESIGN']:
                    ended = True
                continue
            if words == ['END', section]:
                if net is not None:
                    raise CheckError('%s: net %s is open at END NETS' % (path, net))
                section = None
                continue
            if section == 'COMPONENTS':
                if words[0] == '-':
                    components[words[1].replace('\\', '')] = words[2]
                continue
            if section == 'PINS':
                if words[0] == '-':
                    port = words[1].replace('\\', '')
                    ports[port] = None
                if port and 'DIRECTION' in words:
                    ports[port] = words[words.index('DIRECTION') + 1]
                continue

            # Connections stand before the first '+' of a net statement. The wires after it are skipped.
            if words[0] == '-':
                if net is not None:
                    raise CheckError('%s: net %s has no closing semicolon' % (path, net))
                net = words[1].replace('\\', '')
                nets[net] = [[], 'SIGNAL']
                head, in_head = [], True
            if net is None:
                raise CheckError('%s: unreadable line in NETS: %r' % (path, line.strip()[:80]))
            if in_head:
                text = line.split(' + ')[0].split(';')[0] if '+' in words or ';' in line else line
                head.append(text)
                if '+' in words or ';' in line:
                    in_head = False
                    nets[net][0] = [(instance.replace('\\', ''), pin)
                                    for instance, pin in CONNECTION.findall(' '.join(head))]
            if 'USE' in words and words.index('USE') > 0 and words[words.index('USE') - 1] == '+':
                nets[net][1] = words[words.index('USE') + 1]
            if line.rstrip().endswith(';'):
                net = None
    if not ended:
        raise CheckError('%s: no END DESIGN, the file is cut short' % path)
    for name, found in (('COMPONENTS', components), ('PINS', ports), ('NETS', nets)):
        if declared.get(name) != len(found):
            raise CheckError('%s: %s declares %s items and holds %d' % (path, name, declared.get(name), len(found)))
    return components, ports, nets


class Layout:
    def __init__(self, components, ports, nets, directions):
        self.components = components
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.output_pins = defaultdict(list)
        self.clock_nets = set()
        self.port_nets = {}
        unknown = set()
        for net, (connections, use) in nets.items():
            if use == 'CLOCK':
                self.clock_nets.add(net)
            for instance, pin in connections:
                if instance == 'PIN':
                    self.port_nets[pin] = net
                    if ports.get(pin) == 'INPUT':
                        self.drivers[net].append(('PIN', pin))
                    else:
                        self.loads[net].append(('PIN', pin))
                    continue
                cell = components.get(instance)
                direction = directions.get((cell, pin))
                if cell is None or direction is None:
                    unknown.add('%s/%s (%s)' % (instance, pin, cell))
                    continue
                if direction == 'OUTPUT':
                    self.drivers[net].append((instance, pin))
                    self.outputs[instance].append(net)
                    self.output_pins[instance].append(pin)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)
        if unknown:
            raise CheckError('%d connections name a cell or pin that no LEF gives, e.g. %s'
                             % (len(unknown), ', '.join(sorted(unknown)[:EXAMPLES])))


# KIND OF EACH INSTANCE
def kind_of(name, cell, classes, layout):
    if classes.get(cell) == 'BLOCK':
        return 'sram'
    if FILLER.match(cell):
        return 'filler'
    if name.startswith('spare_') or TIE.match(cell):
        return 'spare_tie'
    if CLOCK_GATE.match(cell):
        return 'clock_gate'
    if SEQUENTIAL.match(cell):
        return 'flop'
    outputs = layout.outputs.get(name)
    if outputs and all(net in layout.clock_nets for net in outputs):
        return 'clock_tree'
    if REPAIR.match(name) and BUFFER.match(cell):
        return 'repair'
    return 'logic'


def signoff_group(kind, cell):
    if kind == 'sram':
        return 'macro_power_mw'
    if kind in ('clock_tree', 'clock_gate'):
        return 'clock_power_mw'
    if SEQUENTIAL.match(cell):
        return 'sequential_power_mw'
    return 'combinational_power_mw'


# UNIT OF EACH INSTANCE
# A cell named after a unit belongs to it. Any other cell takes the unit of the named cells that it
# feeds through cells like itself. Where those lie in several units, it takes the unit of the named
# cells that feed it, and failing that it stays at the top level, as spares and fillers do.
PORT = '<port>'


def cone(layout, named, start, forward, memo):
    """Units (or PORT) of the named cells and ports reached from start through unnamed cells, into memo."""
    stack = [(start, False)]
    while stack:
        instance, done = stack.pop()
        if instance in memo and not done:
            continue
        neighbours = []
        for net in (layout.outputs[instance] if forward else layout.inputs[instance]):
            neighbours += [other for other, _ in (layout.loads[net] if forward else layout.drivers[net])]
        if not done:
            memo[instance] = None
            stack.append((instance, True))
            stack += [(other, False) for other in neighbours
                      if other != 'PIN' and other not in named and other not in memo]
            continue
        found = set()
        for other in neighbours:
            if other == 'PIN':
                found.add(PORT)
            elif other in named:
                if named[other] is not None:
                    found.add(named[other])
            elif memo.get(other):
                found |= memo[other]
        memo[instance] = frozenset(found)


def assign_units(rows, kinds, layout, lane=''):
    # A derivative's lane sits under one instance, whose name is taken off first.
    prefix = lane + '.' if lane else ''
    named = {}
    for name in rows:
        local = name[len(prefix):] if prefix and name.startswith(prefix) else name
        if '.' in local:
            named[name] = local.split('.')[0]
        elif name.startswith('spare_') or kinds[name] == 'filler':
            named[name] = None
    forward, backward = {}, {}
    for name in rows:
        if name not in named and name not in forward:
            cone(layout, named, name, True, forward)
    units, rules = {}, Counter()
    for name in rows:
        if name in named:
            units[name] = named[name] or TOP
            rules['by name' if named[name] else 'spare or filler'] += 1
            continue
        loads = forward[name] - {PORT}
        if len(loads) == 1:
            units[name] = next(iter(loads))
            rules['by the cells it feeds'] += 1
            continue
        if name not in backward:
            cone(layout, named, name, False, backward)
        sources = backward[name] - {PORT}
        if len(sources) == 1:
            units[name] = next(iter(sources))
            rules['by the cells that feed it'] += 1
        else:
            units[name] = TOP
            rules['shared, top level'] += 1
    return units, rules


# CLOCK TREE
def clock_cones(layout, kinds, rows):
    """Per clock root and per clock gate: the clock tree cells and the flops below it."""
    def walk(net):
        cells, flops, seen = [], [], set()
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in layout.loads[current]:
                if instance == 'PIN' or instance in seen:
                    continue
                seen.add(instance)
                kind = kinds.get(instance)
                if kind == 'clock_tree':
                    cells.append(instance)
                    pending.extend(layout.outputs[instance])
                elif kind in ('flop', 'spare_tie') and SEQUENTIAL.match(rows[instance][0]):
                    flops.append(instance)
        return cells, flops

    roots = {}
    for port, net in sorted(layout.port_nets.items()):
        if net in layout.clock_nets and layout.drivers[net] == [('PIN', port)]:
            roots[port] = walk(net)
    gates = {}
    for name, kind in sorted(kinds.items()):
        if kind == 'clock_gate':
            cells, flops = [], []
            for net in layout.outputs[name]:
                more_cells, more_flops = walk(net)
                cells += more_cells
                flops += more_flops
            gates[name] = (cells, flops)
    return roots, gates


def clock_levels(layout, kinds, rows):
    """Per clock port: the level and parent of each tree cell and clock gate, and each one's sinks outside the tree."""
    trees = {}
    for port, net in sorted(layout.port_nets.items()):
        if net not in layout.clock_nets or layout.drivers[net] != [('PIN', port)]:
            continue
        levels, parents, sinks, order = {}, {}, defaultdict(list), []
        pending = [(net, None, 0)]
        while pending:
            current, parent, level = pending.pop(0)
            for instance, pin in layout.loads[current]:
                kind = kinds.get(instance)
                if kind == 'clock_tree' or (kind == 'clock_gate' and pin == 'CLK'):
                    if instance in levels:
                        raise CheckError('clock tree cell %s is reached twice from port %s' % (instance, port))
                    levels[instance], parents[instance] = level + 1, parent
                    order.append(instance)
                    pending += [(output, instance, level + 1) for output in layout.outputs[instance]]
                elif kind == 'sram':
                    sinks[parent].append('sram')
                elif instance != 'PIN' and SEQUENTIAL.match(rows[instance][0]):
                    sinks[parent].append('flop')
                else:
                    sinks[parent].append('other')
        trees[port] = (order, levels, parents, sinks)
    return trees


def clock_branches(order, parents, sinks, kinds):
    """Branch of each tree cell: a clock gate, behind one, feeding SRAMs only, or the free register tree."""
    reach = {name: set(sinks[name]) for name in order}
    for name in reversed(order):
        if parents[name] is not None:
            reach[parents[name]] |= reach[name]
    branches = {}
    for name in order:
        parent = parents[name]
        if kinds[name] == 'clock_gate':
            branches[name] = 'clock gates'
        elif parent is not None and branches[parent] in ('clock gates', 'behind clock gates'):
            branches[name] = 'behind clock gates'
        elif reach[name] == {'sram'}:
            branches[name] = 'SRAM branch'
        elif not reach[name]:
            branches[name] = 'no sinks'
        else:
            branches[name] = 'register tree, free'
    return branches


# REGISTER BANKS
def bank_of(name):
    return re.sub(r'\[[^\]]*\]', '', name.split('$')[0])


# REPORT
def milliwatts(values):
    return [1e3 * value for value in values]


def power_line(label, count, values, width=34):
    internal, switching, leakage, total = milliwatts(values)
    return '%-*s %7d %9.3f %9.3f %9.5f %9.3f' % (width, label, count, internal, switching, leakage, total)


def main():
    parser = argparse.ArgumentParser(description="Sign-off's per-instance power by unit and kind")
    parser.add_argument('--run', required=True, help='sign-off output folder with power/instances.tsv and report.json')
    parser.add_argument('--def', dest='layout', help="routed DEF that sign-off read (default: the run's layout/final.def)")
    parser.add_argument('--lef', action='append', default=None, help='cell and macro LEFs, for pin directions')
    parser.add_argument('--tolerance-mw', type=float, default=0.01)
    parser.add_argument('--banks', type=int, default=15, help='register banks listed')
    parser.add_argument('--report', help='copy of the report')
    parser.add_argument('--tsv', help='unit and kind table as tab-separated values')
    parser.add_argument('--activity', help="switching activity that sign-off's power check read "
                                           "(default: the run's activity/activity.tcl)")
    parser.add_argument('--detail-tsv', help='repair, tie and clock tree tables as tab-separated values')
    parser.add_argument('--lane', default='', help='instance that holds the lane in a derivative (u_lane)')
    arguments = parser.parse_args()

    report = read_report(os.path.join(arguments.run, 'report.json'))
    arguments.layout = arguments.layout or os.path.join(arguments.run, 'layout', 'final.def')
    figures = report['figures']
    rows = read_table(os.path.join(arguments.run, 'power', 'instances.tsv'))
    activity = read_activity(arguments.activity or os.path.join(arguments.run, 'activity', 'activity.tcl'))
    directions, classes, areas = read_lef(arguments.lef or [CELL_LEF, SRAM_LEF])
    components, ports, nets = read_def(arguments.layout)
    lines = []
    problems = []
    out = lines.append

    # LAYOUT AGAINST THE TABLE
    digest = sha256(arguments.layout)
    listed = {path: value for path, value in (report.get('inputs') or {}).items() if path.endswith('.def')}
    if listed and digest not in listed.values():
        problems.append('the DEF %s (sha256 %s...) is none of those sign-off read: %s'
                        % (arguments.layout, digest[:12], ', '.join(sorted(listed))))
    matched = [path for path, value in listed.items() if value == digest]
    out('sign-off run %s (%s), layout %s%s' % (report.get('name'), arguments.run, arguments.layout,
                                              ', read by sign-off as ' + matched[0] if matched else
                                              ', not matched to sign-off inputs' if not listed else ''))
    absent = sorted(set(components) - set(rows))
    extra = sorted(set(rows) - set(components))
    if absent:
        macros = [name for name in absent if classes.get(components[name]) == 'BLOCK']
        problems.append('the table has no row for %d of the %d instances of the layout (SRAM macros among them: %d), '
                        'e.g. %s' % (len(absent), len(components), len(macros), ', '.join((macros or absent)[:EXAMPLES])))
    if extra:
        problems.append('the table has %d instances the layout lacks, e.g. %s' % (len(extra), ', '.join(extra[:EXAMPLES])))
    differ = sorted(name for name in set(rows) & set(components) if rows[name][0] != components[name])
    if differ:
        problems.append('%d instances have another cell in the layout, e.g. %s is %s there'
                        % (len(differ), differ[0], components[differ[0]]))
    if problems:
        for problem in problems:
            print('ERROR: %s' % problem)
        print('FAIL')
        return 1
    layout = Layout(components, ports, nets, directions)

    kinds = {name: kind_of(name, cell, classes, layout) for name, (cell, _) in rows.items()}
    units, rules = assign_units(rows, kinds, layout, arguments.lane)

    # ACTIVITY OF EACH OUTPUT
    # Ties, spares and fillers may lack a setting, and are then taken as not toggling.
    rates, missing = {}, []
    for name in rows:
        found = [activity.get('%s.%s' % (name, pin)) for pin in layout.output_pins[name]]
        if None in found and kinds[name] not in ('filler', 'spare_tie'):
            missing.append(name)
        rates[name] = max([entry[0] for entry in found if entry], default=0.0)
    if len(missing) > HANDFUL:
        problems.append('%d instances have a connected output without an activity setting, e.g. %s'
                        % (len(missing), ', '.join(sorted(missing)[:EXAMPLES])))

    # SUMS
    by_unit_kind = defaultdict(lambda: [0, [0.0] * 4])
    by_unit = defaultdict(lambda: [0, [0.0] * 4])
    by_kind = defaultdict(lambda: [0, [0.0] * 4])
    by_group = defaultdict(lambda: [0, [0.0] * 4])
    total = [0, [0.0] * 4]
    for name, (cell, values) in rows.items():
        for entry in (by_unit_kind[units[name], kinds[name]], by_unit[units[name]], by_kind[kinds[name]],
                      by_group[signoff_group(kinds[name], cell)], total):
            entry[0] += 1
            for index, value in enumerate(values):
                entry[1][index] += value
    unit_order = sorted((unit for unit in by_unit if unit != TOP), key=lambda unit: -by_unit[unit][1][3])
    unit_order += [TOP] if TOP in by_unit else []
    kind_names = dict(KINDS)

    out('instances %d, of which %d fillers; power %.3f mW' % (total[0], by_kind['filler'][0], 1e3 * total[1][3]))
    out('units assigned: %s' % ', '.join('%s %d' % item for item in sorted(rules.items())))
    shown = ' (%s, taken as not toggling)' % ', '.join(sorted(missing)) if 0 < len(missing) <= HANDFUL else ''
    out('activity settings %d; instances other than fillers, ties and spares with an output that has none: %d%s'
        % (len(activity), len(missing), shown))
    out('')
    out('POWER BY UNIT AND KIND (mW, total)')
    header = '%-22s' % 'unit' + ''.join('%15s' % kind_names[kind] for kind, _ in KINDS) + '%10s %6s' % ('total', '%')
    out(header)
    for unit in unit_order:
        cells = ''.join('%15s' % ('%.3f' % (1e3 * by_unit_kind[unit, kind][1][3]) if (unit, kind) in by_unit_kind
                                  else '-') for kind, _ in KINDS)
        out('%-22s%s%10.3f %6.1f' % (unit, cells, 1e3 * by_unit[unit][1][3], 100 * by_unit[unit][1][3] / total[1][3]))
    out('%-22s%s%10.3f %6.1f' % ('total', ''.join('%15.3f' % (1e3 * by_kind[kind][1][3]) for kind, _ in KINDS),
                                 1e3 * total[1][3], 100.0))
    out('')
    out('POWER BY UNIT AND KIND, EACH PART (mW)')
    out('%-34s %7s %9s %9s %9s %9s' % ('unit / kind', 'cells', 'internal', 'switching', 'leakage', 'total'))
    tsv = ['unit\tkind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw']
    for unit in unit_order:
        for kind, label in KINDS:
            if (unit, kind) not in by_unit_kind:
                continue
            count, values = by_unit_kind[unit, kind]
            out(power_line('%s / %s' % (unit, label), count, values))
            tsv.append('\t'.join([unit, label, str(count)] + ['%.6f' % value for value in milliwatts(values)]))
        out(power_line('%s, all kinds' % unit, *by_unit[unit]))
    out(power_line('total', *total))
    out('')

    # AGAINST SIGN-OFF'S FIGURES
    out('KINDS AGAINST THE POWER CHECK (mW)')
    out('%-34s %7s %9s %9s %9s %9s' % ('kind', 'cells', 'internal', 'switching', 'leakage', 'total'))
    for kind, label in KINDS:
        out(power_line(label, *by_kind[kind]))
    out('')
    tolerance = arguments.tolerance_mw
    comparisons = [(name, 'sum of %s' % what, by_group[name][1][3]) for name, what in FIGURES]
    comparisons += [('power_mw', 'sum of every row', total[1][3])]
    for index, part in enumerate(PARTS[:3]):
        name = '%s_power_mw' % part
        if isinstance(figures.get(name), (int, float)) or part == 'leakage':
            comparisons.append((name, 'sum of the %s column' % part, total[1][index]))
    out('%-24s %-60s %10s %10s %9s' % ('figure', 'table', 'table', 'report', 'diff'))
    for name, what, value in comparisons:
        difference = 1e3 * value - figures[name]
        out('%-24s %-60s %10.4f %10.4f %+9.5f%s' % (name, what, 1e3 * value, figures[name], difference,
                                                    '' if abs(difference) <= tolerance else '  MISMATCH'))
        if abs(difference) > tolerance:
            problems.append('%s: the table gives %.4f mW, the report %.4f mW (tolerance %.3f mW)'
                            % (name, 1e3 * value, figures[name], tolerance))
    macros = sum(1 for name in components if classes.get(components[name]) == 'BLOCK')
    out('SRAM macros: %d in the layout, %d in the table' % (macros, by_kind['sram'][0]))
    out('')
    out('LEAKAGE: %.4f mW in all (%.4f %% of the total), of which SRAM %.4f mW, flops %.4f mW, logic %.4f mW'
        % (1e3 * total[1][2], 100 * total[1][2] / total[1][3], 1e3 * by_kind['sram'][1][2],
           1e3 * by_kind['flop'][1][2], 1e3 * by_kind['logic'][1][2]))
    out('')

    # REPAIR NAMES ON OTHER CELLS
    prefixes = Counter()
    for name, (cell, _) in rows.items():
        match = re.match(r'^([a-z_]+?)_?\d+$', name)
        if match and kinds[name] in ('repair', 'logic', 'clock_tree'):
            prefixes[match.group(1), kinds[name], BUFFER.match(cell) is not None] += 1
    out('NAMED INSERTIONS (prefix, kind, buffer or inverter, count)')
    for (prefix, kind, buffer), count in sorted(prefixes.items()):
        out('  %-16s %-14s %-5s %6d' % (prefix, kind_names[kind], 'yes' if buffer else 'no', count))
    out('')

    # CLOCK TREE
    roots, gates = clock_cones(layout, kinds, rows)

    def power_of(names):
        return 1e3 * sum(rows[name][1][3] for name in names)

    out('CLOCK TREE (mW)')
    out('%-44s %6s %10s %6s %10s' % ('root or gate', 'cells', 'tree', 'flops', 'flops'))
    for port, (cells, flops) in roots.items():
        out('%-44s %6d %10.3f %6d %10.3f' % ('port ' + port, len(cells), power_of(cells), len(flops), power_of(flops)))
    gated_cells = set()
    for gate, (cells, flops) in gates.items():
        gated_cells |= set(cells)
        out('%-44s %6d %10.3f %6d %10.3f' % (gate, len(cells), power_of(cells), len(flops), power_of(flops)))
        out('%-44s %6s %10.3f' % ('  the gate itself', '', power_of([gate])))
    clock_tree = [name for name, kind in kinds.items() if kind == 'clock_tree']
    out('clock tree cells %d, %.3f mW; %d of them, %.3f mW, below the %d clock gates'
        % (len(clock_tree), power_of(clock_tree), len(gated_cells), power_of(gated_cells), len(gates)))
    out('')

    # REGISTER BANKS
    banks = defaultdict(list)
    for name, kind in kinds.items():
        if kind == 'flop':
            banks[bank_of(name)].append(name)
    ranked = sorted(banks.items(), key=lambda item: -power_of(item[1]))
    out('LARGEST REGISTER BANKS (mW)')
    out('%-62s %6s %9s %9s %9s' % ('bank', 'flops', 'internal', 'total', 'per flop'))
    for bank, names in ranked[:arguments.banks]:
        internal = 1e3 * sum(rows[name][1][0] for name in names)
        out('%-62s %6d %9.3f %9.3f %9.4f' % (bank, len(names), internal, power_of(names), power_of(names) / len(names)))
    out('%d banks, %d flops, %.3f mW' % (len(banks), sum(len(names) for names in banks.values()),
                                          1e3 * by_kind['flop'][1][3]))
    out('')

    def area_of(names):
        unknown = sorted({rows[name][0] for name in names} - set(areas))
        if unknown:
            raise CheckError('no LEF gives the SIZE of %s' % ', '.join(unknown[:EXAMPLES]))
        return sum(areas[rows[name][0]] for name in names)

    def share(part, whole):
        return '%.1f' % (100 * part / whole) if whole else '-'

    detail = ['section\tgroup\tlevel\tcells\tarea_um2\tpower_mw\ttoggling_cells\ttoggling_area_um2\t'
              'toggling_power_mw\tdetail']

    def detail_row(section, group, level, names, toggling, text):
        detail.append('\t'.join([section, group, str(level), str(len(names)), '%.2f' % area_of(names),
                                 '%.6f' % power_of(names), str(len(toggling)), '%.2f' % area_of(toggling),
                                 '%.6f' % power_of(toggling), text]))

    # REPAIR AND TIE CELLS BY KIND
    groups = defaultdict(list)
    for name, kind in kinds.items():
        if kind == 'repair':
            groups[REPAIR.match(name).group(1)].append(name)
        elif TIE.match(rows[name][0]):
            groups['tie, spare clusters' if name.startswith('spare_') else 'tie, logic'].append(name)
        if REMAP.match(name):
            groups['remap'].append(name)
    order = REPAIR_NAMES + ['tie, logic', 'tie, spare clusters', 'remap']
    renamed = Counter(kinds[name] for name in rows if REPAIR.match(name) and kinds[name] != 'repair')
    repair_power = power_of([name for name, kind in kinds.items() if kind == 'repair'])
    buckets = ['0', '1', '2', '3-7', '8', 'over 8']

    def bucket(count):
        return buckets[count] if count < 3 else '3-7' if count <= 7 else '8' if count == 8 else 'over 8'

    tie_loads = {group: Counter(bucket(sum(len(layout.loads[net]) for net in layout.outputs[name]))
                                for name in groups[group]) for group in order if group.startswith('tie')}

    out('REPAIR AND TIE CELLS BY KIND')
    out('Ties of the logic and of the spare clusters are listed apart. Remap cells are logic that the router')
    out('rebuilt and count as logic above. A cell toggles when one of its outputs has a rate above 0.')
    out('%-22s %7s %11s %9s %8s %7s %7s %11s' % ('kind', 'cells', 'area um2', 'power mW', 'toggling', '% cells',
                                                 '% area', 'toggling mW'))
    toggling_of = {}
    for group in order:
        names = groups[group]
        toggling = [name for name in names if rates[name] > 0]
        toggling_of[group] = toggling
        out('%-22s %7d %11.1f %9.3f %8d %7s %7s %11.3f'
            % (group, len(names), area_of(names), power_of(names), len(toggling), share(len(toggling), len(names)),
               share(area_of(toggling), area_of(names)), power_of(toggling)))
        loads = tie_loads.get(group)
        detail_row('repair_tie', group, '-', names, toggling,
                   ' '.join('%s:%d' % (label, loads[label]) for label in buckets) if loads is not None else '')
    repair = [name for group in REPAIR_NAMES for name in groups[group]]
    toggling = [name for group in REPAIR_NAMES for name in toggling_of[group]]
    out('%-22s %7d %11.1f %9.3f %8d %7s %7s %11.3f'
        % ('hold, repair in all', len(repair), area_of(repair), power_of(repair), len(toggling),
           share(len(toggling), len(repair)), share(area_of(toggling), area_of(repair)), power_of(toggling)))
    out('cells with a repair name in another kind: %d%s' % (sum(renamed.values()), ''.join(
        ', %s %d' % (kind_names[kind], count) for kind, count in sorted(renamed.items()))))
    out('')
    out('%-22s %s' % ('loads per tie cell', ''.join('%8s' % label for label in buckets)))
    for group, loads in tie_loads.items():
        out('%-22s %s' % (group, ''.join('%8d' % loads[label] for label in buckets)))
    out('ties that drive a single pin: %s' % ', '.join('%s %d' % (group.split(', ')[1], loads['1'])
                                                        for group, loads in tie_loads.items()))
    out('')

    # TOGGLING SHARE OF REPAIR POWER
    out('TOGGLING SHARE OF THE HOLD, REPAIR POWER (%.3f mW)' % repair_power)
    for group in order:
        names, toggling = groups[group], toggling_of[group]
        if not names:
            out('%-22s no cells' % group)
            continue
        where = ('%s %% of the hold, repair power' % share(power_of(toggling), repair_power) if group in REPAIR_NAMES
                 else 'not part of the hold, repair power')
        out('%-22s %.3f of %.3f mW on toggling nets (%s %%), %s' % (group, power_of(toggling), power_of(names),
                                                                    share(power_of(toggling), power_of(names)), where))
    out('')

    # CLOCK TREE BY BRANCH AND LEVEL
    trees = clock_levels(layout, kinds, rows)
    if not trees:
        problems.append('no port drives a clock net, so no clock tree was walked')
    placed, direct, others = {}, Counter(), Counter()
    for port, (cells, levels, parents, sinks) in trees.items():
        if 1 not in levels.values():
            problems.append('the clock tree of port %s has no cell at level 1 (sink pins on the port net: %d)'
                            % (port, len(sinks[None])))
        branches = clock_branches(cells, parents, sinks, kinds)
        for name in cells:
            placed[name] = (port, branches[name], levels[name], sum(1 for sink in sinks[name] if sink != 'other'))
        direct[port] = len(sinks[None])
        others[port] = sum(sinks[name].count('other') for name in cells)
    for name, kind in kinds.items():
        if kind in ('clock_tree', 'clock_gate') and name not in placed:
            placed[name] = ('-', 'not reached from a clock port', 0, 0)
    ports = sorted(trees, key=lambda port: -sum(1 for entry in placed.values() if entry[0] == port))
    ports += ['-'] if any(entry[0] == '-' for entry in placed.values()) else []
    branch_order = ['register tree, free', 'clock gates', 'behind clock gates', 'SRAM branch', 'no sinks',
                    'not reached from a clock port']
    by_level, by_branch = defaultdict(list), defaultdict(list)
    for name, (port, branch, level, _) in placed.items():
        by_level[port, branch, level].append(name)
        by_branch[port, branch].append(name)
    still = sorted(name for name in placed if rates[name] <= 0)

    def masters(names):
        counts = Counter(rows[name][0].replace('sg13g2_', '') for name in names)
        return ', '.join('%s x%d' % item for item in sorted(counts.items(), key=lambda item: (-item[1], item[0])))

    def leaf_line(names):
        leaves = [name for name in names if placed[name][3]]
        sinks = sum(placed[name][3] for name in leaves)
        return len(leaves), sinks, '%.1f' % (sinks / len(leaves)) if leaves else '-'

    out('CLOCK TREE BY BRANCH AND LEVEL')
    out('Level 1 is the cell on the net of the clock port. A clock gate takes a level of its own, so the cells')
    out('that it drives are one level below it. Leaves drive flops or SRAMs directly.')
    out('%-32s %5s %6s %9s %9s %6s %6s %6s  %s' % ('branch', 'level', 'cells', 'area um2', 'power mW', 'rate 0',
                                                  'leaves', 'sinks', 'masters'))
    for port in ports:
        for branch in branch_order:
            for level in sorted(level for key_port, key_branch, level in by_level
                                if (key_port, key_branch) == (port, branch)):
                names = by_level[port, branch, level]
                label = '%s / %s' % (port, branch) if port != '-' else branch
                leaves, sinks, _ = leaf_line(names)
                out('%-32s %5d %6d %9.1f %9.3f %6d %6d %6d  %s'
                    % (label, level, len(names), area_of(names), power_of(names),
                       sum(1 for name in names if rates[name] <= 0), leaves, sinks, masters(names)))
                detail_row('clock_tree', label, level, names, [name for name in names if rates[name] > 0],
                           masters(names))
    out('')
    out('%-32s %6s %9s %9s %6s %6s %10s' % ('branch', 'cells', 'area um2', 'power mW', 'rate 0', 'leaves',
                                            'sinks/leaf'))
    for port in ports:
        for branch in branch_order:
            if (port, branch) in by_branch:
                names = by_branch[port, branch]
                leaves, _, mean = leaf_line(names)
                out('%-32s %6d %9.1f %9.3f %6d %6d %10s'
                    % ('%s / %s' % (port, branch) if port != '-' else branch, len(names), area_of(names),
                       power_of(names), sum(1 for name in names if rates[name] <= 0), leaves, mean))
        names = [name for name, entry in placed.items() if entry[0] == port]
        if port != '-':
            leaves, _, mean = leaf_line(names)
            out('%-32s %6d %9.1f %9.3f %6d %6d %10s' % ('%s tree in all' % port, len(names), area_of(names),
                                                        power_of(names), sum(1 for name in names if rates[name] <= 0),
                                                        leaves, mean))
    names = list(placed)
    leaves, sinks, mean = leaf_line(names)
    out('%-32s %6d %9.1f %9.3f %6d %6d %10s' % ('clock trees in all', len(names), area_of(names), power_of(names),
                                                len(still), leaves, mean))
    kind_cells = [name for name, kind in kinds.items() if kind in ('clock_tree', 'clock_gate')]
    out('clock tree and clock gates kinds: %d cells, %.3f mW' % (len(kind_cells), power_of(kind_cells)))
    leaf_levels = Counter(placed[name][2] for name in names if placed[name][3])
    out('leaf cells %d, %d sinks, mean %s sinks per leaf, at levels %s'
        % (leaves, sinks, mean, ', '.join('%d x%d' % item for item in sorted(leaf_levels.items())) or 'none'))
    out('clock cells whose output has rate 0: %d%s'
        % (len(still), ' (%s)' % ', '.join(still[:EXAMPLES]) if still else ''))
    out('pins on a clock port net itself: %s; other sinks (neither flop nor SRAM): %s'
        % (', '.join('%s %d' % (port, direct[port]) for port in sorted(trees)),
           ', '.join('%s %d' % (port, others[port]) for port in sorted(trees))))

    print('\n'.join(lines))
    for problem in problems:
        print('ERROR: %s' % problem)
    verdict = 'FAIL' if problems else 'PASS'
    if arguments.report:
        with open(arguments.report, 'w') as handle:
            handle.write('\n'.join(lines + ['ERROR: %s' % problem for problem in problems] + [verdict]) + '\n')
    if arguments.tsv:
        with open(arguments.tsv, 'w') as handle:
            handle.write('\n'.join(tsv) + '\n')
    if arguments.detail_tsv:
        with open(arguments.detail_tsv, 'w') as handle:
            handle.write('\n'.join(detail) + '\n')
    print(verdict)
    return 1 if problems else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except CheckError as error:
        print('ERROR: %s' % error)
        print('FAIL')
        sys.exit(2)
    except BaseException as error:
        if isinstance(error, SystemExit):
            raise
        print('ERROR: %s: %s' % (type(error).__name__, error))
        print('FAIL')
        sys.exit(2)
