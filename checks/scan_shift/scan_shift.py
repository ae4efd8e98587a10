import argparse
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

import liberty
import targets

KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
CELL_LIB = os.path.join(KIT, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib')
CELL_MODELS = [os.path.join(KIT, 'sg13g2_stdcell', 'verilog', 'sg13g2_udp.v'),
               os.path.join(KIT, 'sg13g2_stdcell', 'verilog', 'sg13g2_stdcell.v')]
CHAINS = 8


def sram_views(sram):
    """The SRAM's typical Liberty and its simulation models."""
    return (os.path.join(KIT, 'sg13g2_sram', 'lib', sram + '_typ_1p20V_25C.lib'),
            [os.path.join(KIT, 'sg13g2_sram', 'verilog', sram + '.v'),
             os.path.join(KIT, 'sg13g2_sram', 'verilog', 'RM_IHPSG13_1P_core_behavioral_bm_bist.v')])
RESULT_LINE = re.compile(r'chain (\d+) length (\d+): (\d+) bits compared, (\d+) wrong$')


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, 'w') as handle:
        handle.write(' '.join(command) + '\n')
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError('%s timed out after %d s (log %s)' % (command[0], timeout, log))
        except FileNotFoundError:
            raise CheckError('not found: %s' % command[0])
    return result.returncode


# CHAIN LENGTHS FROM THE NETLIST

def read_netlist(netlist, top, sram_lib, out, timeout):
    target = os.path.join(out, 'netlist.json')
    script = 'read_liberty -lib %s; read_liberty -lib %s; read_verilog %s; hierarchy -top %s; write_json %s' % (
        CELL_LIB, sram_lib, netlist, top, target)
    log = os.path.join(out, 'yosys_json.log')
    code = run(['yosys', '-q', '-p', script], log, timeout)
    if code != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise CheckError('yosys exited %d (log %s):\n  %s' % (code, log, '\n  '.join(tail)))
    with open(target) as handle:
        design = json.load(handle)
    if top not in design['modules']:
        raise CheckError('netlist has no module %s' % top)
    return design['modules'][top]


def trace_chains(module, cells):
    loads = {}
    for name, cell in module['cells'].items():
        for port, bits in cell['connections'].items():
            if cell.get('port_directions', {}).get(port) == 'input':
                for bit in bits:
                    loads.setdefault(bit, []).append((name, port))
    ports = module['ports']
    for port in ('scan_in', 'scan_out'):
        if port not in ports or len(ports[port]['bits']) != CHAINS:
            raise CheckError('netlist port %s is missing or not %d bits wide' % (port, CHAINS))

    def forward(bit, parity, end_bit, seen):
        """(kind, cell name or None, parity) for each scan input or end port reached from a net."""
        reached = []
        if bit == end_bit:
            reached.append(('end', None, parity))
        for name, port in loads.get(bit, []):
            cell = module['cells'][name]
            info = cells.get(cell['type'])
            if info is None:
                continue
            if info.scan_in == port:
                reached.append(('flop', name, parity))
                continue
            outputs = info.outputs()
            if info.is_sequential or len(outputs) != 1 or len(info.inputs()) != 1 or name in seen:
                continue
            function = info.functions.get(outputs[0], '').replace(' ', '')
            if function not in ('A', '!A', '!(A)', '(A)'):
                continue
            seen.add(name)
            for output_bit in cell['connections'].get(outputs[0], []):
                reached.extend(forward(output_bit, parity ^ function.startswith('!'), end_bit, seen))
        return reached

    chains = []
    for index in range(CHAINS):
        bit = ports['scan_in']['bits'][index]
        end_bit = ports['scan_out']['bits'][index]
        parity = 0
        flops = []
        visited = set()
        reached = forward(bit, parity, end_bit, set())
        while True:
            steps = [item for item in reached if item[0] in ('flop', 'end')]
            if len(steps) != 1:
                raise CheckError('chain %d: %d successors after %d flops (%s)' % (
                    index, len(steps), len(flops), ', '.join(str(item[1]) for item in steps[:4]) or 'none'))
            kind, name, parity = steps[0]
            if kind == 'end':
                break
            if name in visited:
                raise CheckError('chain %d loops at %s' % (index, name))
            visited.add(name)
            flops.append(name)
            cell = module['cells'][name]
            info = cells[cell['type']]
            reached = []
            for pin, inverted in info.scan_outputs.items():
                for output_bit in cell['connections'].get(pin, []):
                    reached.extend(forward(output_bit, parity ^ inverted, end_bit, set()))
        if not flops:
            raise CheckError('chain %d holds no flop' % index)
        chains.append((len(flops), parity))
    return chains


# SIMULATION

def simulate(simulator, netlist, top, sram_models, chains, out, timeout):
    file_list = os.path.join(out, 'sources.f')
    sources = [os.path.join(HERE, 'scan_shift_tb.sv'), os.path.abspath(netlist)]
    with open(file_list, 'w') as handle:
        handle.write('-D GLZ_TOP=%s\n' % top)
        handle.write(''.join(path + '\n' for path in sources))
        handle.write(''.join('-v %s\n' % path for path in CELL_MODELS + sram_models))
    plusargs = ['+length%d=%d' % (index, length) for index, (length, _) in enumerate(chains)]
    plusargs += ['+invert%d=%d' % (index, parity) for index, (_, parity) in enumerate(chains)]
    command = shlex.split(simulator) + ['-f', file_list, '--top', 'scan_shift_tb', '-nospecify'] + plusargs
    log = os.path.join(out, 'simulation.log')
    code = run(command, log, timeout)
    with open(log) as handle:
        lines = handle.read().splitlines()[1:]
    return code, lines, log


def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation through every chain of a netlist')
    parser.add_argument('--sim', required=True, help='simulator command, as the make variable SIM gives it')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--targets', required=True, help='the level\'s names, checks/levels/LEVEL.toml')
    parser.add_argument('--out', default='build/checks/scan_shift')
    parser.add_argument('--timeout', type=int, default=1800)
    arguments = parser.parse_args()
    if not arguments.sim.strip():
        raise CheckError('no simulator given')
    try:
        level = targets.load(arguments.targets)
    except targets.TargetError as error:
        raise CheckError(str(error))
    sram_lib, sram_models = sram_views(level['sram'])
    for path in [arguments.netlist, CELL_LIB, sram_lib] + CELL_MODELS + sram_models:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError('not found: %s' % path)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    cells = liberty.read_cells([CELL_LIB, sram_lib])

    module = read_netlist(arguments.netlist, level['top'], sram_lib, out, arguments.timeout)
    chains = trace_chains(module, cells)
    print('SCAN SHIFT %s' % arguments.netlist)
    for index, (length, parity) in enumerate(chains):
        print('chain %d: %d flops%s' % (index, length, ', inverting' if parity else ''))

    code, lines, log = simulate(arguments.sim, arguments.netlist, level['top'], sram_models, chains, out,
                                arguments.timeout)
    results = {}
    for line in lines:
        match = RESULT_LINE.match(line.strip())
        if match:
            print(line)
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(4)))

    # Besides the bench's verdict, every chain must report its traced length and no wrong bit.
    expected = {index: (length, 0) for index, (length, _) in enumerate(chains)}
    stripped = [line.strip() for line in lines]
    passed = code == 0 and 'PASS' in stripped and 'FAIL' not in stripped and results == expected
    if not passed:
        print('simulator exit %d, log %s' % (code, log))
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
