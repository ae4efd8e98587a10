import argparse
import concurrent.futures
import math
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
SOURCES = [os.path.join(ROOT, 'rtl', 'glz_clock_gate.sv'),
           os.path.join(ROOT, 'rtl', 'glz_residual_estimator.sv'),
           os.path.join(HERE, 'glz_loop_tb.sv')]
CELL_MODELS = [os.path.join(KIT, 'sg13g2_stdcell', 'verilog', 'sg13g2_udp.v'),
               os.path.join(KIT, 'sg13g2_stdcell', 'verilog', 'sg13g2_stdcell.v')]
VECTORS = os.path.join(ROOT, 'tests', 'cases', 'loop_scene.hex')

# Budget and settling window as the bench derives them
START_ERROR = 4096 / 360
BUDGET_MARGIN = 1.25
BUDGET_EXTRA = 20

VECTOR_LINE = re.compile(r'LOOP vectors (\d+) groups in (\d+) cases, (\d+) mismatches$')
GAIN_LINE = re.compile(r'LOOP gain (\d+) budget (\d+) settle (\d+)((?: \| .*)+)$')
RUN_PART = re.compile(r'd ([+-]\d+\.\d) ([+-]\d+\.\d) groups (\d+) trims (\d+) (\d+) '
                      r'ideal (\d+\.\d+) (\d+\.\d+) (converged|missed)$')
CASE_LINE = re.compile(r'// case: .*, (\d+) groups$')
FAIL_LINE = re.compile(r'LOOP FAIL (.+)$')
SUMMARY_LINE = re.compile(r'LOOP (\d+) errors, (\d+) cycles$')


class CheckError(Exception):
    pass


def rate(gain):
    return (math.pi / 8) * 2.0 ** -gain


def budget(gain):
    return math.ceil(BUDGET_MARGIN * math.log(START_ERROR) / rate(gain)) + BUDGET_EXTRA


def settle(gain):
    return max(200, int(0.25 / rate(gain)))


def distance(trim, ideal):
    gap = (trim - ideal) % 4096
    return min(gap, 4096 - gap)


def shards(first, last, jobs):
    """Contiguous gain ranges. A gain costs about twice the one below it, so each job but the
    last takes one gain from the top and the last takes the rest."""
    ranges = []
    top = last
    while len(ranges) < jobs - 1 and top > first:
        ranges.append((top, top))
        top -= 1
    ranges.append((first, top))
    return ranges


def simulate(simulator, out, first, last, plusargs, timeout):
    folder = os.path.join(out, 'gains_%d_%d' % (first, last))
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, 'sources.f')
    with open(file_list, 'w') as handle:
        handle.write(''.join(path + '\n' for path in SOURCES))
        handle.write(''.join('-v %s\n' % path for path in CELL_MODELS))
    command = shlex.split(simulator) + ['-f', file_list, '--top', 'glz_loop_tb', '-nospecify',
                                        '+gain_first=%d' % first, '+gain_last=%d' % last] + plusargs
    log = os.path.join(folder, 'simulation.log')
    start = time.time()
    with open(log, 'w') as handle:
        handle.write(' '.join(command) + '\n')
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError('simulation of gains %d to %d timed out after %d s (log %s)'
                             % (first, last, timeout, log))
        except FileNotFoundError:
            raise CheckError('simulator not found: %s' % command[0])
    with open(log) as handle:
        lines = handle.read().splitlines()[1:]
    return dict(first=first, last=last, code=result.returncode, lines=lines, log=log,
                seconds=time.time() - start)


def read_run(run, first, last, vector_count, gains, problems):
    """Parse one simulation's result lines into gains; note every line that cannot be read."""
    seen_vectors = seen_summary = seen_pass = False
    for line in run['lines']:
        text = line.strip()
        if text == 'PASS':
            seen_pass = True
            continue
        if not text.startswith('LOOP'):
            continue
        match = VECTOR_LINE.match(text)
        if match:
            groups, _, mismatches = (int(value) for value in match.groups())
            seen_vectors = True
            if groups != vector_count or mismatches:
                problems.append('vectors: %d of %d groups read, %d mismatches' % (groups, vector_count, mismatches))
            continue
        match = GAIN_LINE.match(text)
        if match:
            gain = int(match.group(1))
            runs = []
            for part in match.group(4).split(' | ')[1:]:
                found = RUN_PART.match(part)
                if not found:
                    problems.append('unparsed result: %s' % text)
                    break
                degrees0, degrees1, groups, trim0, trim1, ideal0, ideal1, verdict = found.groups()
                runs.append(dict(degrees=(float(degrees0), float(degrees1)), groups=int(groups),
                                 trims=(int(trim0), int(trim1)), ideal=(float(ideal0), float(ideal1)),
                                 verdict=verdict))
            if gain in gains or not first <= gain <= last:
                problems.append('gain %d reported twice or by the wrong simulation' % gain)
            gains[gain] = dict(budget=int(match.group(2)), settle=int(match.group(3)), runs=runs)
            continue
        match = FAIL_LINE.match(text)
        if match:
            # Misses are listed again below from the gain lines.
            if not match.group(1).startswith('miss: '):
                problems.append(match.group(1))
            continue
        if SUMMARY_LINE.match(text):
            seen_summary = True
            continue
        problems.append('unparsed result: %s' % text)
    if run['code'] != 0 or not seen_pass:
        problems.append('simulation of gains %d to %d: exit %d, %s (log %s)'
                        % (first, last, run['code'], 'PASS seen' if seen_pass else 'no PASS', run['log']))
    if not seen_vectors or not seen_summary:
        problems.append('simulation of gains %d to %d ended without its %s line (log %s)'
                        % (first, last, 'vector' if not seen_vectors else 'summary', run['log']))


def main():
    parser = argparse.ArgumentParser(description='Trim loop of the residual estimator at every LOOP_GAIN')
    parser.add_argument('--sim', required=True, help='simulator command, as the make variable SIM gives it')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'loop'))
    parser.add_argument('--gains', default='0:15', help='first:last LOOP_GAIN')
    parser.add_argument('--jobs', type=int, default=1, help='simulations side by side')
    parser.add_argument('--vectors', default=VECTORS)
    parser.add_argument('--plusarg', action='append', default=[], help='passed to the bench, such as '
                        '+ideal_offset=2 or +gain_offset=1 to see the check fail')
    parser.add_argument('--timeout', type=int, default=1800, help='seconds for each simulation')
    arguments = parser.parse_args()

    try:
        first, last = (int(value) for value in arguments.gains.split(':'))
    except ValueError:
        raise CheckError('--gains wants first:last, not %s' % arguments.gains)
    if not (0 <= first <= last <= 15) or arguments.jobs < 1:
        raise CheckError('gains %s or jobs %d out of range' % (arguments.gains, arguments.jobs))
    for path in SOURCES + CELL_MODELS + [arguments.vectors]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError('not found: %s' % path)
    # The header lists each case with its number of groups, so a cut file is seen.
    with open(arguments.vectors) as handle:
        text = handle.read().splitlines()
    vector_count = sum(1 for line in text if line.strip() and not line.startswith('//'))
    listed = sum(int(match.group(1)) for match in (CASE_LINE.match(line) for line in text) if match)
    if vector_count == 0 or vector_count != listed:
        raise CheckError('%s holds %d groups, its header lists %d' % (arguments.vectors, vector_count, listed))

    plusargs = ['+vectors=%s' % os.path.abspath(arguments.vectors)] + arguments.plusarg
    plan = shards(first, last, arguments.jobs)
    with concurrent.futures.ThreadPoolExecutor(len(plan)) as pool:
        jobs = [pool.submit(simulate, arguments.sim, arguments.out, low, high, plusargs, arguments.timeout)
                for low, high in plan]
        results = [job.result() for job in jobs]

    gains = {}
    problems = []
    print('LOOP residual estimator alone, boresight scene, d = (+1, -1) and (-1, +1) degrees')
    for run in results:
        print('simulation of gains %d to %d: exit %d, %.0f s, log %s'
              % (run['first'], run['last'], run['code'], run['seconds'], run['log']))
        read_run(run, run['first'], run['last'], vector_count, gains, problems)
    print('vectors: %d closed-loop groups of the model, checked in every simulation' % vector_count)
    print('ideal trims: %.2f for +1 degree, %.2f for -1 degree' % (START_ERROR, 4096 - START_ERROR))

    print('%4s %8s %7s   %-32s %s' % ('G', 'budget', 'settle', 'd = +1/-1 deg', 'd = -1/+1 deg'))
    for gain in range(first, last + 1):
        if gain not in gains:
            problems.append('no result for gain %d' % gain)
            continue
        entry = gains[gain]
        if entry['budget'] != budget(gain) or entry['settle'] != settle(gain):
            problems.append('gain %d: budget %d and settle %d, expected %d and %d'
                            % (gain, entry['budget'], entry['settle'], budget(gain), settle(gain)))
        if len(entry['runs']) != 2:
            problems.append('gain %d: %d runs reported, expected 2' % (gain, len(entry['runs'])))
        cells = []
        for run in entry['runs']:
            close = all(distance(run['trims'][t], run['ideal'][t]) <= 1.0 for t in (0, 1))
            good = run['verdict'] == 'converged' and run['groups'] <= entry['budget'] and close
            if not good:
                problems.append('miss: gain %d, d %+.1f %+.1f deg: %d groups against %d, trims %d %d, ideal %.2f %.2f'
                                % (gain, run['degrees'][0], run['degrees'][1], run['groups'], entry['budget'],
                                   run['trims'][0], run['trims'][1], run['ideal'][0], run['ideal'][1]))
            cells.append('%7d groups, trims %4d %4d%s' % (run['groups'], run['trims'][0], run['trims'][1],
                                                           '' if good else ' MISS'))
        print(('%4d %8d %7d   ' % (gain, entry['budget'], entry['settle']) + '   '.join(cells)).rstrip())

    for problem in problems:
        print('ERROR: %s' % problem)
    print('FAIL' if problems else 'PASS')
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
