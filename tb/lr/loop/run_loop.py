import importlib.util
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
TOP = 'glz_lr_loop_tb'

# The base's runner reads and judges the results; only the bench, its vectors and the build
# folder differ here.
spec = importlib.util.spec_from_file_location('base_loop', os.path.join(ROOT, 'tb', 'loop', 'run_loop.py'))
loop = importlib.util.module_from_spec(spec)
spec.loader.exec_module(loop)

loop.SOURCES = [os.path.join(ROOT, 'rtl', 'glz_clock_gate.sv'),
                os.path.join(ROOT, 'rtl', 'glz_residual_estimator.sv'),
                os.path.join(HERE, 'glz_lr_loop_tb.sv')]
loop.VECTORS = os.path.join(ROOT, 'tests', 'cases', 'lr', 'loop_scene.hex')
OUT = os.path.join(ROOT, 'build', 'lr', 'loop')


def simulate(simulator, out, first, last, plusargs, timeout):
    folder = os.path.join(out, 'gains_%d_%d' % (first, last))
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, 'sources.f')
    with open(file_list, 'w') as handle:
        handle.write(''.join(path + '\n' for path in loop.SOURCES))
        handle.write(''.join('-v %s\n' % path for path in loop.CELL_MODELS))
    command = shlex.split(simulator) + ['-f', file_list, '--top', TOP, '-nospecify',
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
            raise loop.CheckError('simulation of gains %d to %d timed out after %d s (log %s)'
                                  % (first, last, timeout, log))
        except FileNotFoundError:
            raise loop.CheckError('simulator not found: %s' % command[0])
    with open(log) as handle:
        lines = handle.read().splitlines()[1:]
    return dict(first=first, last=last, code=result.returncode, lines=lines, log=log,
                seconds=time.time() - start)


loop.simulate = simulate

if __name__ == '__main__':
    if not any(argument == '--out' or argument.startswith('--out=') for argument in sys.argv[1:]):
        sys.argv += ['--out', OUT]
    try:
        sys.exit(loop.main())
    except loop.CheckError as error:
        print('ERROR: %s' % error)
        print('FAIL')
        sys.exit(2)
    except BaseException as error:
        if isinstance(error, SystemExit):
            raise
        print('ERROR: %s: %s' % (type(error).__name__, error))
        print('FAIL')
        sys.exit(2)
