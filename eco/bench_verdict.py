"""Verdict of one testbench run from its log. A run that must pass ends with BENCH PASS and has no
BENCH FAIL. The sequencer test on the release 1.1 RTL must fail, and only because trim_valid is
one cycle wide and the sequencer on axi_aclk missed updates."""
import argparse
import re
import sys

WIDTH = re.compile(r'BENCH FAIL \[\d+\] trim_valid high for 1 cycle\(s\) from edge \d+, expected 2$')
MISSED = re.compile(r'BENCH FAIL \[\d+\] sequencer on axi_aclk missed the (update slot|immediate load) at edge \d+ '
                    r'\(trims \d+ \d+\)$')
ENDING = re.compile(r'BENCH FAIL (too many errors, stopping|\d+ errors)$')


def verdict(lines, status, expect):
    bench = [line for line in lines if line.startswith('BENCH ')]
    if status != 0:
        return 'the simulator ended with exit %d' % status
    if not bench:
        return 'the log has no BENCH line, so the bench did not run'
    if expect == 'pass':
        failed = [line for line in bench if line.startswith('BENCH FAIL')]
        if failed:
            return 'the run failed: %s' % failed[0]
        if lines[-1] != 'BENCH PASS':
            return 'the last line is not BENCH PASS: %s' % lines[-1]
        return None
    if 'BENCH PASS' in bench:
        return 'the run passed, so it does not show the fault'
    if not ENDING.match(bench[-1]):
        return 'the run did not reach its end: %s' % bench[-1]
    other = [line for line in bench if not (WIDTH.match(line) or MISSED.match(line) or ENDING.match(line))]
    if other:
        return 'a failure of another kind: %s' % other[0]
    if not any(WIDTH.match(line) for line in bench):
        return 'no one-cycle trim_valid pulse was reported'
    if not any(MISSED.match(line) for line in bench):
        return 'the sequencer on axi_aclk missed no update'
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('log')
    parser.add_argument('--status', type=int, required=True, help="the simulator's exit code")
    parser.add_argument('--expect', choices=['pass', 'sequencer-fail'], default='pass')
    arguments = parser.parse_args()
    try:
        with open(arguments.log, errors='replace') as handle:
            lines = [line.rstrip() for line in handle if line.strip()]
    except OSError as error:
        print('FAIL: %s' % error)
        return 1

    problem = verdict(lines, arguments.status, arguments.expect)
    if arguments.expect == 'sequencer-fail':
        width = sum(1 for line in lines if WIDTH.match(line))
        missed = [line for line in lines if MISSED.match(line)]
        print('%s: %d one-cycle pulses and %d missed updates reported' % (arguments.log, width, len(missed)))
        for line in missed[:4]:
            print('  ' + line)
        for line in lines:
            if line.startswith('SEQUENCER '):
                print('  ' + line)
    if problem:
        print('FAIL: %s (log %s)' % (problem, arguments.log))
        return 1
    print('PASS: %s %s' % (arguments.log, 'passed' if arguments.expect == 'pass' else 'failed as the release 1.1 RTL must'))
    return 0


if __name__ == '__main__':
    sys.exit(main())
