#!/usr/bin/env python3
"""The flow's setup slack at each stage beside sign-off's on the routed layout, end by end.

    flow/slack_correlation.py REPORTS RUN_DIR [--within 1.0]

REPORTS is the flow's reports folder (build/flow/reports), whose STAGE_ends.tsv files hold the
setup slack of every end within 1.5 ns at the slow corner in mode func. RUN_DIR is a sign-off run on
the same layout. For each stage the script takes the ends that sign-off reads within --within ns,
and prints how much the stage read them better than sign-off (its slack less sign-off's): the mean,
the 95th percentile and the largest, and each side's worst end. An end that sign-off reads within
the bound but the stage does not list was above the stage's 1.5 ns and counts as missing. The
script fails on a missing file, an unread row, or a stage that matches no end, and then prints nothing.
"""
import argparse
import os
import sys

STAGES = ['place', 'cts', 'global_route', 'global_route_repaired', 'detailed_route', 'balance', 'final']


def fail(message):
    sys.exit(f'slack_correlation: {message}')


def signoff_ends(run):
    path = os.path.join(run, 'timing', 'func', 'slow_1p08V_125C', 'sta.tsv')
    if not os.path.isfile(path):
        fail(f'{path} is missing')
    ends = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != 'max':
                continue
            if len(fields) != 7:
                fail(f'{path}:{number}: unread slack row')
            try:
                value = float(fields[4])
            except ValueError:
                fail(f'{path}:{number}: unread slack {fields[4]!r}')
            ends[fields[5]] = min(value, ends.get(fields[5], value))
    if not ends:
        fail(f'{path} has no setup slack rows')
    return ends


def stage_ends(path):
    ends = {}
    with open(path) as rows:
        for number, line in enumerate(rows, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                fail(f'{path}:{number}: unread row')
            try:
                value = float(fields[2])
            except ValueError:
                fail(f'{path}:{number}: unread slack {fields[2]!r}')
            ends[fields[0]] = min(value, ends.get(fields[0], value))
    return ends


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reports')
    parser.add_argument('run')
    parser.add_argument('--within', type=float, default=1.0)
    args = parser.parse_args()
    signoff = signoff_ends(args.run)
    near = {end: value for end, value in signoff.items() if value < args.within}
    if not near:
        fail(f'sign-off reads no end within {args.within} ns')
    worst_end = min(near, key=near.get)
    lines = []
    print = lines.append
    print(f'Setup at the slow corner, mode func: {len(near)} ends that sign-off reads within '
          f'{args.within:.1f} ns; sign-off\'s worst end {near[worst_end]:+.3f} ns ({worst_end}).')
    print('')
    print('.. list-table::')
    print('   :header-rows: 1')
    print('')
    print('   * - Stage\n     - Ends matched\n     - Missing\n     - Stage less sign-off, mean'
          '\n     - 95th percentile\n     - Largest\n     - Stage\'s worst end\n     - Sign-off on that end')
    found = 0
    for stage in STAGES:
        path = os.path.join(args.reports, f'{stage}_ends.tsv')
        if not os.path.isfile(path):
            continue
        found += 1
        ends = stage_ends(path)
        matched = [end for end in near if end in ends]
        if not matched:
            fail(f'{path} matches none of sign-off\'s ends')
        differences = [ends[end] - near[end] for end in matched]
        stage_worst = min(ends, key=ends.get)
        cells = [str(len(matched)), str(len(near) - len(matched)),
                 f'{sum(differences) / len(differences):+.3f} ns', f'{percentile(differences, 0.95):+.3f} ns',
                 f'{max(differences):+.3f} ns', f'{ends[stage_worst]:+.3f} ns',
                 f'{signoff[stage_worst]:+.3f} ns' if stage_worst in signoff else 'not timed']
        print(f'   * - {stage}')
        for cell in cells:
            print(f'     - {cell}')
    if found == 0:
        fail(f'{args.reports} holds no STAGE_ends.tsv')
    sys.stdout.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
