import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
SRAM_LIB = os.path.join(KIT, 'sg13g2_sram', 'lib', 'RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib')
TOP = 'top level'
INPUTS = 'input ports'

# CYCLE CLASSES
# Each clk cycle is classed by the ingress word register and the packer's drain mode as they stand
# after the cycle's opening edge.
CLASSES = [
    ('chirps 1-3', 'a word of chirp index 0 to 2, no drain'),
    ('chirps 1-3, drain', 'a word of chirp index 0 to 2 while TX1 drains from the buffer'),
    ('chirp 4', 'a word of chirp index 3'),
    ('no word', 'no word passed on, no drain'),
    ('no word, drain', 'no word passed on while TX1 drains'),
]


class CheckError(Exception):
    pass


# SRAM ENERGY
def group_body(text, start):
    """Text between the brace that follows start and its partner."""
    opening = text.find('{', start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise CheckError('unbalanced braces in the SRAM Liberty')


def clock_energies(path):
    """Energy (pJ) of one A_CLK cycle, rise and fall, for each state of the enables."""
    if not os.path.isfile(path):
        raise CheckError('SRAM Liberty not found: %s' % path)
    text = open(path).read()
    pin = re.search(r'pin\s*\(\s*A_CLK\s*\)', text)
    if not pin:
        raise CheckError('%s has no pin(A_CLK)' % path)
    body = group_body(text, pin.end())
    energies = {}
    for group in re.finditer(r'internal_power\s*\(\s*\)', body):
        power = group_body(body, group.end())
        when = re.search(r'when\s*:\s*"([^"]*)"', power)
        if not when:
            continue
        state = {}
        for term in when.group(1).replace('(', ' ').replace(')', ' ').split('&'):
            term = term.strip()
            state[term.lstrip('!').strip()] = 0 if term.startswith('!') else 1
        values = [float(value) for value in re.findall(r'values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)', power)]
        if set(state) == {'A_MEN', 'A_WEN', 'A_REN'} and values:
            energies[state['A_MEN'], state['A_WEN'], state['A_REN']] = sum(values)
    if (1, 1, 0) not in energies or (1, 0, 1) not in energies:
        raise CheckError('%s: no A_CLK energy for a read or a write' % path)
    return energies


# VALUE DUMP HEADER
UNITS_NS = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}


def read_header(handle, path):
    scopes, declarations = [], defaultdict(list)
    timescale, reading = [], False
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == '$timescale' or reading:
            reading = '$end' not in words
            timescale += [word for word in words if word not in ('$timescale', '$end')]
            continue
        if words[0] == '$scope':
            scopes.append(words[2])
        elif words[0] == '$upscope':
            scopes.pop()
        elif words[0] == '$var':
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            declarations[code].append(('.'.join(scopes), kind, name, width))
        elif words[0] == '$enddefinitions':
            match = re.fullmatch(r'(1|10|100)\s*([munpf]?s)', ''.join(timescale))
            if not match:
                raise CheckError('%s: no $timescale before the definitions end' % path)
            return declarations, int(match.group(1)) * UNITS_NS[match.group(2)]
    raise CheckError('%s: no $enddefinitions, the dump is cut short or empty' % path)


def strip_indices(text):
    return re.sub(r'\[[^\]]*\]', '', text)


def main():
    parser = argparse.ArgumentParser(description='Toggle activity of the workload run by unit and phase of the group')
    parser.add_argument('--vcd', required=True, help='value dump of the testbench run')
    parser.add_argument('--bench-log', required=True, help="the run's log, which must end the test with BENCH PASS")
    parser.add_argument('--dut', default='glz_tb.dut')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--word-valid', default='u_ingress.word_valid')
    parser.add_argument('--word-chirp', default='u_ingress.word_chirp')
    parser.add_argument('--drain', default='u_output_packer.drain_mode_q')
    parser.add_argument('--models', default='u_macro,u_cell', help='instances of kit models, not counted')
    parser.add_argument('--sram-lib', default=SRAM_LIB)
    parser.add_argument('--banks', type=int, default=20, help='signals listed')
    parser.add_argument('--report')
    arguments = parser.parse_args()

    # BENCH VERDICT
    if not os.path.isfile(arguments.bench_log):
        raise CheckError('bench log not found: %s' % arguments.bench_log)
    log = open(arguments.bench_log).read()
    if 'BENCH PASS' not in log or 'BENCH FAIL' in log:
        raise CheckError('the bench did not pass in %s' % arguments.bench_log)
    summary = re.search(r'test (\S+): (\d+) cycles, (\d+) words in', log)
    energies = clock_energies(arguments.sram_lib)

    if not os.path.isfile(arguments.vcd):
        raise CheckError('value dump not found: %s' % arguments.vcd)
    handle = open(arguments.vcd)
    declarations, tick_ns = read_header(handle, arguments.vcd)

    # OWNER OF EACH SIGNAL
    # A signal counts once, in the unit of its deepest declaration as a variable, which is where it is
    # driven. The design's inputs count apart and the kit models' insides not at all. An input port
    # bound to an expression is a net of its own in the dump, mostly a slice of a signal counted at
    # its source, so nets that no variable declares are left out.
    dut = arguments.dut
    models = set(arguments.models.split(','))
    owner, bank = {}, {}
    named = {}
    gated_clocks, srams = {}, defaultdict(dict)
    for code, entries in declarations.items():
        inside = []
        driven_by_bench = False
        for scope, kind, name, _ in entries:
            if scope == dut.rsplit('.', 1)[0] and kind == 'reg':
                driven_by_bench = True
            if scope != dut and not scope.startswith(dut + '.'):
                continue
            relative = scope[len(dut) + 1:] if scope != dut else ''
            path = relative.split('.') if relative else []
            named['.'.join(path + [name])] = code
            if any(part in models for part in path):
                if path[-1] == 'u_cell' and name == 'GCLK':
                    gated_clocks['.'.join(path[:-1])] = code
                if path[-1] == 'u_macro' and name in ('A_MEN', 'A_WEN', 'A_REN'):
                    srams['.'.join(path[:-1])][name] = code
                continue
            if kind in ('parameter', 'real', 'event', 'integer'):
                continue
            inside.append((kind == 'reg', len(path), path, name))
        if not inside or not (driven_by_bench or any(entry[0] for entry in inside)):
            continue
        if driven_by_bench:
            owner[code] = INPUTS
        else:
            _, _, path, name = max(inside, key=lambda entry: (entry[0], entry[1]))
            owner[code] = path[0] if path else TOP
            bank[code] = strip_indices('.'.join(path + [name]))
    for name in (arguments.clock, arguments.word_valid, arguments.word_chirp, arguments.drain):
        if name not in named:
            raise CheckError('%s: no signal %s.%s' % (arguments.vcd, dut, name))
    clock = named[arguments.clock]
    valid, chirp, drain = named[arguments.word_valid], named[arguments.word_chirp], named[arguments.drain]
    for name, pins in sorted(srams.items()):
        if len(pins) != 3:
            raise CheckError('%s: SRAM %s lacks an enable in the dump' % (arguments.vcd, name))
    for code in list(owner):
        if code == clock or code in gated_clocks.values():
            del owner[code]
    units = sorted({unit for unit in owner.values() if unit not in (TOP, INPUTS)}) + [TOP, INPUTS]

    # VALUES AND TOGGLES
    # A value counts once the time step has settled, so changes within one step make at most one toggle.
    values = {}
    toggles = {name: defaultdict(int) for name, _ in CLASSES}
    bank_toggles = {name: defaultdict(int) for name, _ in CLASSES}
    gated = {name: defaultdict(int) for name, _ in CLASSES}
    accesses = {name: defaultdict(lambda: defaultdict(int)) for name, _ in CLASSES}
    cycles = defaultdict(int)
    words = 0
    current = None
    pending = {}
    last_time = None

    def classify():
        draining = values.get(drain) == 1
        if values.get(valid) == 1 and values.get(chirp) is not None:
            if values.get(chirp) == 3:
                return 'chirp 4'
            return 'chirps 1-3, drain' if draining else 'chirps 1-3'
        return 'no word, drain' if draining else 'no word'

    def settle():
        nonlocal current, words
        rose = clock in pending and values.get(clock) == 0 and pending[clock] == 1
        if rose and current is not None:
            for name, pins in srams.items():
                state = tuple(values.get(pins[pin]) for pin in ('A_MEN', 'A_WEN', 'A_REN'))
                accesses[current][name][state] += 1
        changed = []
        for code, new in pending.items():
            old = values.get(code)
            values[code] = new
            if old is not None and new is not None and old != new:
                changed.append((code, old, new))
        pending.clear()
        if rose:
            current = classify()
            cycles[current] += 1
            words += current in ('chirps 1-3', 'chirps 1-3, drain', 'chirp 4')
        if current is None:
            return
        for code, old, new in changed:
            unit = owner.get(code)
            if unit is not None:
                count = bin(old ^ new).count('1')
                toggles[current][unit] += count
                if code in bank:
                    bank_toggles[current][bank[code]] += count
            elif old == 0 and new == 1:
                for gate, gate_code in gated_clocks.items():
                    if code == gate_code:
                        gated[current][gate] += 1

    wanted = set(owner) | {clock, valid, chirp, drain} | set(gated_clocks.values())
    wanted |= {code for pins in srams.values() for code in pins.values()}
    line = ''
    for line in handle:
        first = line[:1]
        if first == '#':
            if pending:
                settle()
            last_time = int(line[1:])
            continue
        if first == 'b' or first == 'B':
            text, _, code = line[1:].partition(' ')
            code = code.strip()
            if code in wanted:
                pending[code] = None if ('x' in text or 'z' in text or 'X' in text or 'Z' in text) else int(text, 2)
        elif first in '01xzXZ' and first:
            code = line[1:].strip()
            if code in wanted:
                pending[code] = int(first) if first in '01' else None
        elif first == '$':
            if line.startswith('$dumpvars') or line.startswith('$end'):
                continue
        elif line.strip() and first not in 'rR':
            raise CheckError('%s: unparsed line %r' % (arguments.vcd, line.strip()[:60]))
    if pending:
        settle()
    if not line.endswith('\n') or last_time is None:
        raise CheckError('%s: the dump is cut short' % arguments.vcd)
    total_cycles = sum(cycles.values())
    if not total_cycles:
        raise CheckError('%s: no rising edge of %s' % (arguments.vcd, arguments.clock))

    lines = []
    out = lines.append
    run_ns = last_time * tick_ns
    out('value dump %s, %d clk cycles, %.3f us' % (arguments.vcd, total_cycles, run_ns * 1e-3))
    if summary:
        out('bench: test %s, %s cycles, %s words in; the dump has %d cycles with a word'
            % (summary.group(1), summary.group(2), summary.group(3), words))
        if int(summary.group(3)) != words:
            raise CheckError('the bench took %s words, the dump shows %d' % (summary.group(3), words))
    out('')
    out('CYCLE CLASSES')
    for name, meaning in CLASSES:
        out('%-18s %6d %6.1f %%  %s' % (name, cycles[name], 100.0 * cycles[name] / total_cycles, meaning))
    out('')

    out('TOGGLES PER CYCLE BY UNIT (bit changes of the RTL signals)')
    out('%-22s' % 'unit' + ''.join('%19s' % name for name, _ in CLASSES) + '%12s' % 'all')
    for unit in units:
        cells = []
        for name, _ in CLASSES:
            cells.append('%19.1f' % (toggles[name][unit] / cycles[name]) if cycles[name] else '%19s' % '-')
        whole = sum(toggles[name][unit] for name, _ in CLASSES)
        out('%-22s%s%12.1f' % (unit, ''.join(cells), whole / total_cycles))
    sums = [sum(toggles[name][unit] for unit in units if unit != INPUTS) for name, _ in CLASSES]
    out('%-22s%s%12.1f' % ('design, no inputs', ''.join('%19.1f' % (value / cycles[name]) if cycles[name] else
                                                        '%19s' % '-' for value, (name, _) in zip(sums, CLASSES)),
                           sum(sums) / total_cycles))
    out('')
    out('SHARE OF EACH UNIT\'S TOGGLES BY CLASS (%)')
    out('%-22s' % 'unit' + ''.join('%19s' % name for name, _ in CLASSES))
    for unit in units:
        whole = sum(toggles[name][unit] for name, _ in CLASSES)
        out('%-22s%s' % (unit, ''.join('%19.1f' % (100.0 * toggles[name][unit] / whole if whole else 0)
                                       for name, _ in CLASSES)))
    out('')

    # SRAMS
    # An access is counted in the cycle that presents its enables to the rising edge.
    out('SRAM ACCESSES BY CLASS (reads and writes, enables as the edge sees them)')
    out('%-36s' % 'SRAM' + ''.join('%19s' % name for name, _ in CLASSES) + '%18s' % 'all')
    energy_class = defaultdict(float)
    energy_sram = {}
    for sram in sorted(srams):
        cells, reads, writes = [], 0, 0
        energy_sram[sram] = defaultdict(float)
        for name, _ in CLASSES:
            states = accesses[name][sram]
            read = states.get((1, 0, 1), 0)
            write = states.get((1, 1, 0), 0)
            reads += read
            writes += write
            cells.append('%19s' % ('%d r, %d w' % (read, write)))
            for state, count in states.items():
                if None in state:
                    continue
                energy_class[name] += count * energies.get(state, 0.0)
                access = 'write' if state == (1, 1, 0) else 'read' if state == (1, 0, 1) else 'other'
                energy_sram[sram][access] += count * energies.get(state, 0.0)
        out('%-36s%s%18s' % (sram, ''.join(cells), '%d r, %d w' % (reads, writes)))
    unknown = sum(count for name, _ in CLASSES for states in accesses[name].values()
                  for state, count in states.items() if None in state)
    out('cycles with an unknown SRAM enable: %d' % unknown)
    out('SRAM clock energy by class, averaged over the run (mW), from the A_CLK when conditions of %s:'
        % os.path.basename(arguments.sram_lib))
    out('  ' + ', '.join('%s %.3f' % (name, energy_class[name] / run_ns) for name, _ in CLASSES)
        + ', all %.3f' % (sum(energy_class.values()) / run_ns))
    out('  energies (pJ a cycle): write %.2f, read %.2f, disabled %s'
        % (energies[1, 1, 0], energies[1, 0, 1],
           ', '.join('%.2f' % energies[state] for state in sorted(energies) if state[0] == 0)))
    out('%-36s %9s %9s %9s %9s' % ('SRAM clock energy (mW)', 'writes', 'reads', 'other', 'all'))
    for sram in sorted(srams):
        parts = [energy_sram[sram][access] / run_ns for access in ('write', 'read', 'other')]
        out('%-36s %9.3f %9.3f %9.3f %9.3f' % (sram, parts[0], parts[1], parts[2], sum(parts)))
    out('')

    # GATED CLOCKS
    out('GATED CLOCK EDGES PER CYCLE BY CLASS')
    out('%-30s' % 'gate' + ''.join('%19s' % name for name, _ in CLASSES))
    for gate in sorted(gated_clocks):
        out('%-30s%s' % (gate, ''.join('%19.3f' % (gated[name][gate] / cycles[name]) if cycles[name] else
                                       '%19s' % '-' for name, _ in CLASSES)))
    out('')

    # SIGNALS
    totals = defaultdict(int)
    for name, _ in CLASSES:
        for signal, count in bank_toggles[name].items():
            totals[signal] += count
    out('MOST ACTIVE SIGNALS, TOGGLES PER CYCLE BY CLASS (indices removed)')
    out('%-58s' % 'signal' + ''.join('%19s' % name for name, _ in CLASSES))
    for signal in sorted(totals, key=lambda signal: -totals[signal])[:arguments.banks]:
        out('%-58s%s' % (signal, ''.join('%19.2f' % (bank_toggles[name][signal] / cycles[name]) if cycles[name] else
                                          '%19s' % '-' for name, _ in CLASSES)))

    print('\n'.join(lines))
    if arguments.report:
        with open(arguments.report, 'w') as handle:
            handle.write('\n'.join(lines + ['PASS']) + '\n')
    print('PASS')
    return 0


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
