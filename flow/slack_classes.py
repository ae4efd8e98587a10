#!/usr/bin/env python3
"""Setup ends under a margin, by class, from a sign-off run's timing facts.

    flow/slack_classes.py RUN_DIR [--mode func] [--corner slow_1p08V_125C] [--below 0.333] [--scope u_lane]

RUN_DIR is a sign-off run folder (build/signoff/NAME). The script reads the slack rows of
timing/MODE/CORNER/sta.tsv, sorts each setup, recovery and output end under the margin into one of
the classes of the timing plan, and prints an RST table: the count of ends, the worst slack, and
the start and end units of the worst end. The rows of every class are printed, empty ones too. It
fails on a missing file, on a row it cannot read and on a file without slack rows. --scope names
the instance that holds the units, where a level wraps the base (u_lane in glazing_ddm_lr).
"""
import argparse
import collections
import os
import re
import sys

RESET_PORTS = {'rst_n', 'axi_aresetn'}
SCOPE = ''
CLASSES = [
    ('sram_read', 'SRAM read: SRAM output to register'),
    ('sram_write', 'SRAM write: register to SRAM input'),
    ('estimator', 'residual estimator: shared multiplier and reciprocal'),
    ('correlator', 'correlators: products and accumulators'),
    ('combiner_packer', 'band combiner and output packer'),
    ('reset', 'reset recovery and removal, and paths from the reset pins'),
    ('clock_gate', 'clock-gate enable checks'),
    ('port', 'port paths'),
    ('sync_clk', 'other synchronous clk paths'),
    ('sync_axi', 'other synchronous axi_aclk paths'),
]


def unit(point):
    """The unit of a pin or port: the first level of its hierarchical name."""
    if '/' not in point:
        return 'port ' + re.sub(r'\[\d+\]$', '', point)
    name = point.rsplit('/', 1)[0]
    if SCOPE and name.startswith(SCOPE + '.'):
        name = name[len(SCOPE) + 1:]
    first = name.split('.', 1)[0]
    return first if first.startswith('u_') else 'top'


def classify(kind, end, start, clocks):
    end_inst = end.rsplit('/', 1)[0] if '/' in end else None
    start_inst = start.rsplit('/', 1)[0] if '/' in start else None
    if kind in ('recovery', 'removal') or start in RESET_PORTS:
        return 'reset'
    if end_inst and end.endswith('/GATE') and re.search(r'_gate\.u_cell$', end_inst):
        return 'clock_gate'
    if end_inst is None or start_inst is None or kind.startswith('output'):
        return 'port'
    if start_inst.endswith('u_macro'):
        return 'sram_read'
    if end_inst.endswith('u_macro'):
        return 'sram_write'
    end_unit = unit(end)
    if end_unit == 'u_residual_estimator':
        return 'estimator'
    if end_unit == 'u_leak_correlator':
        return 'correlator'
    if end_unit in ('u_band_combiner', 'u_output_packer'):
        return 'combiner_packer'
    clock = clocks.get(end_inst)
    if clock == 'axi_aclk':
        return 'sync_axi'
    if clock == 'clk':
        return 'sync_clk'
    raise ValueError(f'no clock known for the end {end}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run')
    parser.add_argument('--mode', default='func')
    parser.add_argument('--corner', default='slow_1p08V_125C')
    parser.add_argument('--below', type=float, default=0.333)
    parser.add_argument('--scope', default='')
    args = parser.parse_args()
    global SCOPE
    SCOPE = args.scope
    path = os.path.join(args.run, 'timing', args.mode, args.corner, 'sta.tsv')
    if not os.path.isfile(path):
        sys.exit(f'slack_classes: {path} is missing')
    clocks = {}
    ends = []
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'sink':
                if len(fields) != 4:
                    sys.exit(f'slack_classes: {path}:{number}: unread sink row')
                clocks[fields[2].rsplit('/', 1)[0]] = fields[1]
            elif fields[0] == 'slack':
                if len(fields) != 7:
                    sys.exit(f'slack_classes: {path}:{number}: unread slack row')
                try:
                    value = float(fields[4])
                except ValueError:
                    sys.exit(f'slack_classes: {path}:{number}: unread slack {fields[4]!r}')
                if fields[1] == 'max':
                    ends.append((fields[2], value, fields[5], fields[6]))
    if not ends:
        sys.exit(f'slack_classes: {path} has no setup slack rows')
    found = collections.defaultdict(list)
    for kind, value, end, start in ends:
        if value < args.below:
            try:
                found[classify(kind, end, start, clocks)].append((value, start, end))
            except ValueError as error:
                sys.exit(f'slack_classes: {error}')
    worst_all = min(value for _, value, _, _ in ends)
    print(f'Setup ends under {args.below:+.3f} ns, mode {args.mode}, corner {args.corner}: '
          f'{sum(len(v) for v in found.values())} of {len(ends)} ends; worst end {worst_all:+.3f} ns.')
    print()
    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    print('   * - Class\n     - Ends\n     - Worst slack\n     - Start unit\n     - End unit')
    for key, title in CLASSES:
        rows = sorted(found.get(key, []))
        if rows:
            value, start, end = rows[0]
            cells = [str(len(rows)), f'{value:+.3f} ns', unit(start), unit(end)]
        else:
            cells = ['0', '', '', '']
        print(f'   * - {title}')
        for cell in cells:
            print(f'     - {cell}')


if __name__ == '__main__':
    main()
