import argparse
import json
import os
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.dirname(HERE))

import targets

KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
CELL_MODELS = [os.path.join(KIT, 'sg13g2_stdcell', 'verilog', 'sg13g2_udp.v'),
               os.path.join(KIT, 'sg13g2_stdcell', 'verilog', 'sg13g2_stdcell.v')]


class CheckError(Exception):
    pass


def design_sources(design_json):
    if not os.path.isfile(design_json):
        raise CheckError('not found: %s' % design_json)
    with open(design_json) as handle:
        design = json.load(handle)
    return [os.path.join(ROOT, path) for path in design['files']]


def main():
    parser = argparse.ArgumentParser(description='Four-state check that no control output is X after reset')
    parser.add_argument('--sim', required=True, help='simulator command, as the make variable SIM gives it')
    parser.add_argument('--rtl', action='store_true', help='simulate the RTL that design.json lists')
    parser.add_argument('--netlist', help='simulate this gate-level netlist with the kit\'s cell models')
    parser.add_argument('--files', nargs='*', help='simulate these sources instead')
    parser.add_argument('--design', default=os.path.join(ROOT, 'design.json'), help='design description of the RTL')
    parser.add_argument('--targets', required=True, help='the level\'s names, checks/levels/LEVEL.toml')
    parser.add_argument('--out', default='build/checks/xprop')
    parser.add_argument('--timeout', type=int, default=1800)
    arguments = parser.parse_args()
    try:
        level = targets.load(arguments.targets)
    except targets.TargetError as error:
        raise CheckError(str(error))
    sram_models = [os.path.join(KIT, 'sg13g2_sram', 'verilog', level['sram'] + '.v'),
                   os.path.join(KIT, 'sg13g2_sram', 'verilog', 'RM_IHPSG13_1P_core_behavioral_bm_bist.v')]

    if arguments.files:
        sources, label = arguments.files, 'files'
    elif arguments.netlist:
        sources, label = [arguments.netlist], 'netlist %s' % arguments.netlist
    elif arguments.rtl:
        sources, label = design_sources(arguments.design), 'RTL'
    else:
        raise CheckError('give --rtl, --netlist or --files')
    sources = sources + [os.path.join(HERE, 'xprop_tb.sv')]
    libraries = CELL_MODELS + sram_models
    for path in sources + libraries:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError('not found: %s' % path)

    # Kit cells and SRAMs are libraries, so the RTL's own instances of them resolve too.
    os.makedirs(arguments.out, exist_ok=True)
    file_list = os.path.join(arguments.out, 'sources.f')
    with open(file_list, 'w') as handle:
        handle.write('-D GLZ_TOP=%s\n' % level['top'])
        handle.write(''.join(os.path.abspath(path) + '\n' for path in sources))
        handle.write(''.join('-v %s\n' % os.path.abspath(path) for path in libraries))
    command = shlex.split(arguments.sim) + ['-f', file_list, '--top', 'xprop_tb', '-nospecify']
    log = os.path.join(arguments.out, 'simulation.log')
    with open(log, 'w') as handle:
        handle.write(' '.join(command) + '\n')
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError('simulation timed out after %d s (log %s)' % (arguments.timeout, log))
        except FileNotFoundError:
            raise CheckError('simulator not found: %s' % command[0])
    with open(log) as handle:
        lines = handle.read().splitlines()[1:]
    print('XPROP %s %s' % (level['top'], label))
    for line in lines:
        if line.startswith('X on ') or 'samples of' in line or 'watchdog' in line:
            print(line)
    passed = result.returncode == 0 and 'PASS' in [line.strip() for line in lines]
    if not passed:
        print('simulator exit %d, log %s' % (result.returncode, log))
        for line in lines[-8:]:
            print('  ' + line)
    print('PASS' if passed else 'FAIL')
    return 0 if passed else 1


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
