import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, 'tests', 'cases')
LEVELS = os.path.join(HERE, 'levels')
BASE = os.path.join(LEVELS, 'glazing_ddm.toml')
DERIVATIVE = os.path.join(LEVELS, 'glazing_ddm_lr.toml')
KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
CELL_LEF = os.path.join(KIT, 'sg13g2_stdcell', 'lef', 'sg13g2_stdcell.lef')
SRAM_LEFS = [os.path.join(KIT, 'sg13g2_sram', 'lef', 'RM_IHPSG13_1P_%s_c2_bm_bist.lef' % size)
             for size in ('256x64', '512x64')]


def openroad_python(script, *arguments):
    return [os.environ.get('OPENROAD', 'openroad'), '-no_init', '-no_splash', '-threads', '2',
            '-python', '-exit', os.path.join(HERE, script)] + list(arguments)


def case(name):
    return os.path.join(CASES, name)


# CASES
# Each entry: name, command, whether it must pass (or 'open': end OPEN on a listed miss), and a
# line the report must hold.
def manufacturability():
    run = lambda name: openroad_python('manufacturability.py', '--def', case(name), '--clock', 'clk')
    return [
        ('manufacturability clean', run('mfg_clean.def'), True, 'PASS'),
        ('manufacturability reserved track', run('mfg_reserved.def'), False, 'reserved_track_shapes 1 '),
        ('manufacturability TopMetal2', run('mfg_topmetal2.def'), False, 'topmetal2_shapes 1 '),
        ('manufacturability clock trunk', run('mfg_trunk.def'), False, 'clock_trunk_low_shapes 1 '),
        ('manufacturability padding', run('mfg_padding.def'), False, 'unpadded_cells 2 '),
        ('manufacturability track grid', run('mfg_grid.def'), False, 'grid mismatch'),
        ('manufacturability truncated DEF', run('mfg_truncated.def'), False, None),
        ('manufacturability missing DEF', run('no_such.def'), False, 'DEF not found'),
    ]


def utilization():
    run = lambda name, targets=BASE: openroad_python('utilization.py', '--def', case(name), '--targets', targets)
    listed = ['--pending', case('pending_utilization'), '--key', 'utilization_start']
    return [
        ('utilization at 50 %', run('util_half.def'), True, 'utilization_pct 50.00'),
        ('utilization at 55 %', run('util_over.def'), False, 'utilization_pct 55.00'),
        ('utilization without a notch', run('mfg_grid.def') + ['--notch', '1,2,3'], False, '--notch wants'),
        ('utilization at 55 % listed as pending', run('util_over.def') + listed, 'open', 'OPEN  listed'),
        ('utilization at 50 % listed as pending', run('util_half.def') + listed, False, 'remove the row'),
        ('utilization at 55 % under another key', run('util_over.def') + ['--pending', case('pending_utilization'),
                                                                           '--key', 'other_key'], False,
         'utilization_pct 55.00'),
        ('utilization with a missing pending list', run('util_over.def') + ['--pending', case('no_such_pending'),
                                                                             '--key', 'utilization_start'],
         False, 'pending list not found'),
        ('utilization at 50 % for the derivative', run('util_half.def', DERIVATIVE), True, 'utilization_pct 50.00'),
        ('utilization at 55 % for the derivative', run('util_over.def', DERIVATIVE), False, 'utilization_pct 55.00'),
        ('utilization without level targets', run('util_half.def', case('no_such.toml')), False,
         'level targets not found'),
    ]


def floorplan():
    def run(layout, floorplan, config, targets=BASE):
        return openroad_python('floorplan.py', '--def', case(layout), '--floorplan-def', case(floorplan),
                               '--config', case(config), '--scripts', case(config), '--targets', targets,
                               '--lef', CELL_LEF, *[item for path in SRAM_LEFS for item in ('--lef', path)])
    derivative = lambda layout: run(layout, 'util_half.def', 'flow_config_clean.tcl', DERIVATIVE)
    faults = run('floorplan_faults.def', 'util_over.def', 'flow_config_faults.tcl')
    release10 = run('floorplan_release10.def', 'util_half.def', 'flow_config_clean.tcl')
    listed = ['--pending', case('pending_utilization'), '--key', 'utilization_start']
    listed_run = run('floorplan_clean.def', 'util_over.def', 'flow_config_clean.tcl') + listed
    return [
        ('floorplan clean', run('floorplan_clean.def', 'util_half.def', 'flow_config_clean.tcl'), True, 'PASS'),
        ('floorplan utilization', faults, False, '55.00 % outside'),
        ('floorplan utilization listed, other faults', faults + listed, False, 'instance stray lies in the notch'),
        ('floorplan utilization listed as pending', listed_run, 'open', 'OPEN  listed'),
        ('floorplan notch', faults, False, 'instance stray lies in the notch'),
        ('floorplan keep-out', faults, False, 'cell crowding within 10 um'),
        ('floorplan macro orientation', faults, False, 'store_lower2 in the lower chirp store row is R0'),
        ('floorplan pin side', faults, False, 'cube_data[0] at (49.90 0.00) is not on the left edge'),
        ('floorplan broken chain', faults, False, 'chain 5 stops after 1 flops'),
        ('floorplan chain clock', faults, False, 'chain 7 holds 1 flops not clocked by axi_aclk'),
        ('floorplan routing layers', faults, False, 'signal routing ends on TopMetal2'),
        ('floorplan track grid', faults, False, 'Metal5 pitch 0.480 um'),
        ('floorplan release 1.0 die', release10, False, 'the die is a rectangle'),
        ('floorplan release 1.0 notch', release10, False, 'notch height 671.16 um is not the planned 672.00 um'),
        ('floorplan release 1.0 notch width', release10, False, 'notch width 896.16 um is not the planned 896.00 um'),
        ('floorplan release 1.0 row', release10, False, "row row_notch: its cells' wells reach past the notch edge"),
        ('floorplan release 1.0 cell', release10, False, 'instance notch_edge: its wells reach past the notch edge'),
        ('floorplan die off 2:1', run('floorplan_wide.def', 'util_half.def', 'flow_config_clean.tcl'), False,
         'die 2655.84 x 1327.20 um is not exactly 2:1'),
        ('floorplan missing settings', run('floorplan_clean.def', 'util_half.def', 'no_such.tcl'), False,
         'flow settings not found'),
        ('floorplan derivative clean', derivative('floorplan_lr_clean.def'), True, 'PASS'),
        ('floorplan derivative on base SRAMs', derivative('floorplan_clean.def'), False,
         '0 SRAMs RM_IHPSG13_1P_512x64_c2_bm_bist, planned 8'),
        ('floorplan base on derivative SRAMs', run('floorplan_lr_clean.def', 'util_half.def', 'flow_config_clean.tcl'),
         False, '0 SRAMs RM_IHPSG13_1P_256x64_c2_bm_bist, planned 8'),
        ('floorplan derivative height off the rows', derivative('floorplan_lr_rough.def'), False,
         'die height 1530.00 um is not a multiple of 3.36 um'),
    ]


def outline():
    layer_map = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'ihp-sg13g2', 'sg13g2.map')
    run = lambda name, mapping=layer_map: [os.environ.get('PYTHON_EXE', 'python3'), os.path.join(HERE, 'outline.py'),
                                           '--gds', case(name), '--map', mapping]
    release10 = run('outline_release10.gds')
    return [
        ('outline clean', run('outline_clean.gds'), True, 'PASS'),
        ('outline release 1.0 die', release10, False, 'is not the L less the notch'),
        ('outline release 1.0 well', release10, False, '31/0: 1 shapes past the notch edges'),
        ('outline release 1.0 wire', release10, False, '10/0: 1 shapes past the notch edges'),
        ('outline release 1.0 rail', release10, False, '8/0: 1 shapes in the keep-out'),
        ('outline die off 2:1', run('outline_wide.gds'), False, 'die 2655.84 x 1327.20 um is not exactly 2:1'),
        ('outline missing GDS', run('no_such.gds'), False, 'GDS not found'),
        ('outline missing layer map', run('outline_clean.gds', case('no_such.map')), False, 'layer map not found'),
    ]


def clocks():
    def run(name, corner, spef='none', targets=BASE):
        return ['env', 'CHECK_TARGETS=' + targets, 'CHECK_DEF=' + case(name), 'CHECK_SDC=' + case('clocks.sdc'),
                'CHECK_CORNER=' + corner,
                'CHECK_SPEF=' + spef, 'CHECK_OUT=' + os.path.join(ROOT, 'build', 'checks', 'selftest'),
                os.environ.get('OPENROAD', 'openroad'), '-no_init', '-no_splash', '-threads', '2', '-exit',
                os.path.join(HERE, 'clock_report.tcl')]
    faults = run('clocks_faults.def', 'slow')
    return [
        ('clock report clean slow', run('clocks_clean.def', 'slow'), True, 'PASS'),
        ('clock report clean fast', run('clocks_clean.def', 'fast'), True, 'PASS'),
        ('clock report mean arrivals', faults, False, 'mean_arrival_difference_late_ns -2.230'),
        ('clock report tie cell loads', faults, False, 'overloaded tie0 9'),
        ('clock report missing SPEF', run('clocks_clean.def', 'slow', case('no_such.spef')), False, None),
        ('clock report derivative clean', run('clocks_lr_clean.def', 'slow', targets=DERIVATIVE), True, 'PASS'),
        ('clock report derivative mean arrivals', run('clocks_lr_faults.def', 'slow', targets=DERIVATIVE), False,
         'mean_arrival_difference_late_ns'),
        ('clock report derivative tie cell loads', run('clocks_lr_faults.def', 'slow', targets=DERIVATIVE), False,
         'overloaded tie0 9'),
        ('clock report without level targets', run('clocks_clean.def', 'slow', targets=case('no_such.toml')), False,
         'level targets not found'),
    ]


def current_density():
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'lef')
    run = lambda folder: ['python3', os.path.join(HERE, 'current_density.py'),
                          '--def', os.path.join(case('current_clean'), 'layout.def'),
                          '--tech-lef', os.path.join(kit, 'sg13g2_tech.lef'),
                          '--lef', os.path.join(kit, 'sg13g2_stdcell.lef'),
                          os.path.join(case(folder), 'VDD.current.csv')]
    return [
        ('current density within limits', run('current_clean'), True, 'PASS'),
        ('current density over on a wire', run('current_over'), False, 'worst 1.1364 mA/um of 1.00'),
        ('current density over on a via', run('current_over'), False, 'worst 0.5000 mA/cut of 0.40'),
        ('current density other columns', run('current_columns'), False, 'columns differ'),
        ('current density off the grid', run('current_unmatched'), False, '1 of 4 segments'),
        ('current density missing file', run('current_missing'), False, 'current file not found'),
    ]


def scan_shift():
    def run(name, simulator=os.environ.get('CHECK_SIM', ''), targets=BASE):
        return ['python3', os.path.join(HERE, 'scan_shift', 'scan_shift.py'), '--sim', simulator, '--netlist', case(name),
                '--targets', targets, '--out', os.path.join(ROOT, 'build', 'checks', 'selftest',
                                                           os.path.basename(targets) + '_' + name.replace('.', '_'))]
    return [
        ('scan shift clean', run('scan_clean.v'), True, 'PASS'),
        ('scan shift chain held in reset', run('scan_faults.v'), False, 'chain 2 length 3: 100 bits compared, 45 wrong'),
        ('scan shift missing netlist', run('no_such.v'), False, 'not found'),
        ('scan shift missing simulator', run('scan_clean.v', 'no_such_simulator'), False, 'not found: no_such_simulator'),
        ('scan shift derivative clean', run('scan_lr_clean.v', targets=DERIVATIVE), True, 'PASS'),
        ('scan shift derivative on a base netlist', run('scan_clean.v', targets=DERIVATIVE), False,
         "Module `glazing_ddm_lr' not found"),
    ]


def xprop():
    # The simulator command comes from make (SIM in tools/tools.mk), so none is named here.
    simulator = os.environ.get('CHECK_SIM', '')
    def run(name, targets=BASE, *more):
        return ['python3', os.path.join(HERE, 'xprop', 'xprop.py'), '--sim', simulator, '--targets', targets,
                '--files', case(name), *[case(item) for item in more],
                '--out', os.path.join(ROOT, 'build', 'checks', 'selftest',
                                      os.path.basename(targets) + '_' + name.replace('.', '_'))]
    return [
        ('four-state clean', run('xprop_clean.sv'), True, 'PASS'),
        ('four-state unreset output', run('xprop_faults.sv'), False, 'X on trim_valid'),
        ('four-state missing source', run('no_such.sv'), False, 'not found'),
        ('four-state derivative clean', run('xprop_clean.sv', DERIVATIVE, 'xprop_lr_top.sv'), True, 'PASS'),
        ('four-state derivative unreset output', run('xprop_faults.sv', DERIVATIVE, 'xprop_lr_top.sv'), False,
         'X on trim_valid'),
        ('four-state derivative without its top', run('xprop_clean.sv', DERIVATIVE), False, 'FAIL'),
    ]


def loop():
    simulator = os.environ.get('CHECK_SIM', '')
    def run(name, *options, bench=os.path.join('tb', 'loop')):
        return ['python3', os.path.join(ROOT, bench, 'run_loop.py'), '--sim', simulator,
                '--out', os.path.join(ROOT, 'build', 'checks', 'selftest', name)] + list(options)
    derivative = os.path.join('tb', 'lr', 'loop')
    return [
        ('trim loop at gains 0 to 3', run('loop_clean', '--gains', '0:3'), True, 'PASS'),
        ('trim loop with the ideal 2 LSB off', run('loop_ideal', '--gains', '0:3', '--plusarg', '+ideal_offset=2'),
         False, 'miss: gain 3, d +1.0 -1.0 deg'),
        ('trim loop at one gain too high', run('loop_gain', '--gains', '4:5', '--plusarg', '+gain_offset=1'),
         False, 'miss: gain 4, d +1.0 -1.0 deg: 204 groups against 144'),
        ('trim loop missing vectors', run('loop_missing', '--vectors', case('no_such.hex')), False, 'not found'),
        ('derivative trim loop at gains 0 to 3', run('loop_lr_clean', '--gains', '0:3', bench=derivative), True, 'PASS'),
        ('derivative trim loop with the ideal 2 LSB off',
         run('loop_lr_ideal', '--gains', '0:3', '--plusarg', '+ideal_offset=2', bench=derivative), False,
         'miss: gain 3, d -1.0 +1.0 deg'),
    ]


def spares():
    out = os.path.join(ROOT, 'build', 'checks', 'selftest')
    os.makedirs(out, exist_ok=True)
    def run(netlist, layout):
        return ['python3', os.path.join(ROOT, 'flow', 'spare_cells.py'), '--netlist', case(netlist), '--def', case(layout),
                '--placed', case('spares_placed.txt'), '--output', os.path.join(out, layout.replace('.', '_') + '.tsv')]
    faults = run('spares_faults.v', 'spares_faults.def')
    return [
        ('spare table clean', run('spares_clean.v', 'spares_clean.def'), True, 'PASS'),
        ('spare table gate in use', faults, False, 'spare_00_nor0/Y drives 1 pins'),
        ('spare table input off its tie', faults, False, 'spare_00_inv0/A is not on a spare sg13g2_tielo'),
        ('spare table resized spare', faults, False, 'spare_00_buf0 is sg13g2_buf_4, placed as sg13g2_buf_2'),
        ('spare table flop on the other clock', faults, False, 'spare_00_flop1 is on clk, placed on axi_aclk'),
        ('spare table spare not in the DEF', faults, False, 'spare_00_mux0 is in the netlist but not in the DEF'),
        ('spare table truncated DEF', run('spares_clean.v', 'spares_truncated.def'), False,
         'no complete COMPONENTS section'),
        ('spare table missing netlist', run('no_such.v', 'spares_clean.def'), False, 'not found or empty'),
    ]


def frozen_wires():
    def run(name, nets='frozen_wires_nets.txt'):
        return ['python3', os.path.join(HERE, 'frozen_wires.py'), '--start', case('frozen_wires_start.def'),
                '--changed', case(name), '--nets', case(nets)]
    faults = run('frozen_wires_faults.def')
    return [
        ('frozen wires listed nets only', run('frozen_wires_clean.def'), True, 'other nets changed 0'),
        ('frozen wires other net rerouted', faults, False, 'net b rerouted or reconnected, and it is not in'),
        ('frozen wires cell moved', faults, False, 'section COMPONENTS differs'),
        ('frozen wires truncated DEF', run('frozen_wires_truncated.def'), False, 'no END DESIGN'),
        ('frozen wires missing list', run('frozen_wires_clean.def', 'no_such.txt'), False, 'net list not found'),
    ]


def equiv_points():
    run = lambda report, expect: ['python3', os.path.join(ROOT, 'eco', 'equiv_points.py'), case(report),
                                  '--expect', case(expect)]
    return [
        ('equivalence points as listed', run('equiv_points_differ.json', 'equiv_points_expect.txt'), True, 'PASS'),
        ('equivalence points one unlisted', run('equiv_points_differ.json', 'equiv_points_short.txt'), False,
         'u_b$_DFF_PP0_ differs and is not listed'),
        ('equivalence points no difference', run('equiv_points_equal.json', 'equiv_points_expect.txt'), False,
         'verdict EQUIVALENT'),
        ('equivalence points missing report', run('no_such.json', 'equiv_points_expect.txt'), False, 'No such file'),
    ]


def power_breakdown():
    def run(name, layout=None):
        return ['python3', os.path.join(HERE, 'power_breakdown.py'), '--run', case(name),
                '--def', layout or os.path.join(case(name), 'layout.def')]
    return [
        ('power breakdown clean', run('power_clean'), True, 'power_mw                 sum of every row'),
        ('power breakdown cut-off table', run('power_cut'), False, 'line 17 is cut off'),
        ('power breakdown SRAM rows missing', run('power_no_sram'), False, 'SRAM macros among them: 1'),
        ('power breakdown sum off the total', run('power_sum'), False, 'power_mw: the table gives 4.8398 mW'),
        ('power breakdown unparsed value', run('power_unparsed'), False, 'line 6: unparsed number'),
        ('power breakdown missing run', run('no_such', case('power_clean/layout.def')), False,
         'sign-off report not found'),
        ('power breakdown missing DEF', run('power_clean', case('no_such.def')), False, 'DEF not found'),
        ('power breakdown repair kinds', run('power_clean'), True,
         'rebuffer                     1         7.3     0.005        1   100.0   100.0       0.005'),
        ('power breakdown tie loads', run('power_clean'), True,
         'ties that drive a single pin: logic 1, spare clusters 1'),
        ('power breakdown clock levels', run('power_clean'), True, 'leaf cells 3, 5 sinks, mean 1.7 sinks per leaf'),
        ('power breakdown clock branches', run('power_branches'), True,
         'clk / SRAM branch                    2      1      23.6     0.400      0      1      1  buf_8 x1'),
        ('power breakdown behind a clock gate', run('power_branches'), True,
         'clk / behind clock gates             3      1      14.5     0.050      0      1      1  buf_4 x1'),
        ('power breakdown garbled activity', run('power_activity_garbled'), False,
         'line 5 is not an activity setting'),
        ('power breakdown missing activity', run('power_clean') + ['--activity', case('no_such.tcl')], False,
         'activity file not found'),
        ('power breakdown outputs without activity', run('power_activity_short'), False,
         '6 instances have a connected output without an activity setting'),
        ('power breakdown clock tree without a root', run('power_no_root'), False,
         'the clock tree of port clk has no cell at level 1'),
    ]


GROUPS = {
    'power_breakdown': power_breakdown,
    'frozen_wires': frozen_wires,
    'equiv_points': equiv_points,
    'spares': spares,
    'loop': loop,
    'xprop': xprop,
    'scan_shift': scan_shift,
    'current_density': current_density,
    'clocks': clocks,
    'manufacturability': manufacturability,
    'utilization': utilization,
    'floorplan': floorplan,
    'outline': outline,
}


def main():
    parser = argparse.ArgumentParser(description='Run every project check on its small inputs')
    parser.add_argument('groups', nargs='*', default=sorted(GROUPS))
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--log', default=None, help='folder for each run\'s output')
    arguments = parser.parse_args()
    passed = failed = 0
    runs = {}
    for group in arguments.groups:
        if group not in GROUPS:
            print('unknown group %s' % group)
            return 2
        for name, command, must_pass, expected in GROUPS[group]():
            key = tuple(command)
            if key not in runs:
                try:
                    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                            text=True, timeout=arguments.timeout, cwd=ROOT)
                    runs[key] = result.stdout, result.returncode
                except subprocess.TimeoutExpired:
                    runs[key] = 'timed out', None
            output, code = runs[key]
            if arguments.log:
                os.makedirs(arguments.log, exist_ok=True)
                with open(os.path.join(arguments.log, name.replace(' ', '_') + '.log'), 'w') as handle:
                    handle.write(' '.join(command) + '\n' + output)
            lines = output.splitlines()
            if must_pass == 'open':
                good = code == 0 and lines and lines[-1].strip() == 'OPEN'
            elif must_pass:
                good = code == 0 and lines and lines[-1].strip() == 'PASS'
            else:
                good = code not in (0, None) and 'PASS' not in [line.strip() for line in lines]
            if good and expected is not None:
                good = any(line.startswith(expected) or expected in line for line in lines)
            verdict = 'ok' if good else 'WRONG'
            outcome = 'must end open' if must_pass == 'open' else 'must pass' if must_pass else 'must fail'
            print('%-5s %-45s exit %s, %s' % (verdict, name, code, outcome))
            if not good:
                print('      ' + '\n      '.join(lines[-12:]))
            passed += good
            failed += not good
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
