import hashlib
import json
import os
import shutil

HERE = os.path.dirname(os.path.abspath(__file__))

# CELLS
# instance, cell, internal, switching, leakage (W), sign-off group
CELLS = [
    ('clkbuf_0_clk', 'sg13g2_buf_16', 4.0e-4, 5.0e-4, 1.0e-9, 'clock'),
    ('clkbuf_leaf_0_clk', 'sg13g2_buf_1', 1.0e-4, 1.5e-4, 2.0e-10, 'clock'),
    ('u_alpha.u_gate.u_cell', 'sg13g2_slgcp_1', 2.0e-5, 1.0e-5, 1.0e-10, 'clock'),
    ('u_alpha.u_sram.u_macro', 'RM_IHPSG13_1P_256x64_c2_bm_bist', 3.5e-3, 2.0e-6, 2.0e-7, 'macro'),
    ('u_alpha.count[0]$_DFF_PP0_', 'sg13g2_dfrbpq_1', 6.0e-5, 4.0e-6, 5.0e-10, 'sequential'),
    ('u_alpha.count[1]$_DFF_PP0_', 'sg13g2_dfrbpq_1', 6.0e-5, 3.0e-6, 5.0e-10, 'sequential'),
    ('u_beta.held[0]$_DFFE_PP_', 'sg13g2_dfrbpq_1', 2.0e-6, 1.0e-7, 5.0e-10, 'sequential'),
    ('_100_', 'sg13g2_nand2_1', 3.0e-6, 5.0e-6, 1.0e-10, 'combinational'),
    ('_101_', 'sg13g2_inv_1', 2.0e-6, 3.0e-6, 1.0e-10, 'combinational'),
    ('rebuffer1', 'sg13g2_buf_1', 1.0e-6, 4.0e-6, 1.0e-10, 'combinational'),
    ('hold2', 'sg13g2_dlygate4sd1_1', 5.0e-7, 1.0e-6, 1.0e-10, 'combinational'),
    ('input3', 'sg13g2_buf_1', 1.0e-6, 2.0e-6, 1.0e-10, 'combinational'),
    ('u_beta.tie_low', 'sg13g2_tielo', 0.0, 0.0, 5.0e-11, 'combinational'),
    ('spare_00_flop0', 'sg13g2_sdfrbp_1', 6.0e-6, 0.0, 6.0e-10, 'sequential'),
    ('spare_00_tielo0', 'sg13g2_tielo', 0.0, 0.0, 5.0e-11, 'combinational'),
    ('FILLER_0_0', 'sg13g2_fill_1', 0.0, 0.0, 0.0, 'combinational'),
]

# NETS
# name, USE, connections; PIN is a port of the block
NETS = [
    ('clk', 'CLOCK', [('PIN', 'clk'), ('clkbuf_0_clk', 'A')]),
    ('clknet_0_clk', 'CLOCK', [('clkbuf_0_clk', 'X'), ('clkbuf_leaf_0_clk', 'A'), ('u_alpha.u_gate.u_cell', 'CLK'),
                               ('u_alpha.u_sram.u_macro', 'A_CLK'), ('spare_00_flop0', 'CLK')]),
    ('clknet_leaf_0_clk', 'CLOCK', [('clkbuf_leaf_0_clk', 'X'), ('u_alpha.count[0]$_DFF_PP0_', 'CLK'),
                                    ('u_alpha.count[1]$_DFF_PP0_', 'CLK')]),
    ('gated', 'CLOCK', [('u_alpha.u_gate.u_cell', 'GCLK'), ('u_beta.held[0]$_DFFE_PP_', 'CLK')]),
    ('start', 'SIGNAL', [('PIN', 'start'), ('input3', 'A')]),
    ('start_buffered', 'SIGNAL', [('input3', 'X'), ('u_alpha.u_gate.u_cell', 'GATE'), ('_100_', 'A')]),
    ('count0', 'SIGNAL', [('u_alpha.count[0]$_DFF_PP0_', 'Q'), ('_100_', 'B'), ('rebuffer1', 'A')]),
    ('count0_far', 'SIGNAL', [('rebuffer1', 'X'), ('u_alpha.u_sram.u_macro', 'A_MEN')]),
    ('next0', 'SIGNAL', [('_100_', 'Y'), ('hold2', 'A'), ('_101_', 'A')]),
    ('next0_held', 'SIGNAL', [('hold2', 'X'), ('u_alpha.count[0]$_DFF_PP0_', 'D')]),
    ('next1', 'SIGNAL', [('_101_', 'Y'), ('u_alpha.count[1]$_DFF_PP0_', 'D')]),
    ('count1', 'SIGNAL', [('u_alpha.count[1]$_DFF_PP0_', 'Q'), ('u_alpha.u_sram.u_macro', 'A_WEN')]),
    ('stored', 'SIGNAL', [('u_alpha.u_sram.u_macro', 'A_DOUT[0]'), ('u_beta.held[0]$_DFFE_PP_', 'D')]),
    ('low', 'SIGNAL', [('u_beta.tie_low', 'L_LO'), ('u_alpha.u_gate.u_cell', 'SCE')]),
    ('held', 'SIGNAL', [('u_beta.held[0]$_DFFE_PP_', 'Q'), ('PIN', 'held')]),
    ('spare_00_low0', 'SIGNAL', [('spare_00_tielo0', 'L_LO'), ('spare_00_flop0', 'D')]),
]
PORTS = [('clk', 'INPUT', 'CLOCK'), ('start', 'INPUT', 'SIGNAL'), ('held', 'OUTPUT', 'SIGNAL')]

# ACTIVITY
# Toggle rate per second and duty of each net, given to every pin on it. The ties stay still.
RATES = {'clk': (3.0e8, 0.5), 'clknet_0_clk': (3.0e8, 0.5), 'clknet_leaf_0_clk': (3.0e8, 0.5),
         'gated': (1.2e7, 0.48), 'start': (4.0e5, 0.1), 'start_buffered': (4.0e5, 0.1),
         'count0': (2.0e7, 0.5), 'count0_far': (2.0e7, 0.5), 'next0': (1.5e7, 0.4), 'next0_held': (1.5e7, 0.4),
         'next1': (1.0e7, 0.5), 'count1': (1.0e7, 0.5), 'stored': (3.0e6, 0.3), 'low': (0.0, 0.0),
         'held': (2.0e5, 0.6), 'spare_00_low0': (0.0, 0.0), 'clk_loose': (0.0, 0.0),
         'clknet_sram': (3.0e8, 0.5), 'gated_buffered': (1.2e7, 0.48)}


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def layout(cells, nets=NETS):
    lines = ['# Written by tests/cases/make_power_cases.py.', 'VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN small ;', 'UNITS DISTANCE MICRONS 1000 ;',
             'DIEAREA ( 0 0 ) ( 400000 400000 ) ;', 'COMPONENTS %d ;' % len(cells)]
    for index, (name, cell) in enumerate(cells):
        lines.append('    - %s %s + PLACED ( %d %d ) N ;' % (escaped(name), cell, 10000 + 20000 * index, 10000))
    lines += ['END COMPONENTS', 'PINS %d ;' % len(PORTS)]
    for name, direction, use in PORTS:
        lines.append('    - %s + NET %s + DIRECTION %s + USE %s' % (name, name, direction, use))
        lines.append('      + PLACED ( 0 %d ) E ;' % (100000 + 1000 * len(lines)))
    lines += ['END PINS', 'NETS %d ;' % len(nets)]
    for name, use, connections in nets:
        pins = ' '.join('( %s %s )' % (escaped(instance) if instance != 'PIN' else instance, pin)
                        for instance, pin in connections)
        lines.append('    - %s %s + USE %s' % (name, pins, use))
        lines.append('      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;')
    lines += ['END NETS', 'END DESIGN']
    return '\n'.join(lines) + '\n'


def activity(nets, skip=()):
    lines = []
    for name, _, connections in nets:
        rate, duty = RATES[name]
        for instance, pin in connections:
            if instance in skip:
                continue
            key = pin if instance == 'PIN' else '%s.%s' % (instance, pin)
            key = key.replace('$', '\\$').replace('[', '\\[').replace(']', '\\]')
            lines.append('set "::so::activity(%s)" {%g %g}' % (key, rate, duty))
    lines += ['foreach name [array names ::so::activity] {', '    lappend ::so::names $name', '}']
    return '\n'.join(lines) + '\n'


def table(cells):
    lines = ['instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w']
    for name, cell, internal, switching, leakage, _ in cells:
        lines.append('\t'.join([name, cell] + [repr(value) for value in (internal, switching, leakage,
                                                                         internal + switching + leakage)]))
    return '\n'.join(lines) + '\n'


def report(cells, layout_text, power_offset_mw=0.0):
    figures = {'power_mw': 1e3 * sum(sum(cell[2:5]) for cell in cells) + power_offset_mw}
    for index, part in enumerate(('internal', 'switching', 'leakage')):
        figures['%s_power_mw' % part] = 1e3 * sum(cell[2 + index] for cell in cells)
    for group in ('clock', 'sequential', 'combinational', 'macro'):
        figures['%s_power_mw' % group] = 1e3 * sum(sum(cell[2:5]) for cell in cells if cell[5] == group)
    return json.dumps({
        'name': 'small', 'top': 'small', 'verdict': 'PASS',
        'figures': figures,
        'checks': {'power': {'status': 'pass', 'items': [{'name': 'total', 'status': 'pass'}]}},
        'inputs': {'build/flow/final.def': hashlib.sha256(layout_text.encode()).hexdigest()},
    }, indent=1) + '\n'


def write_case(name, table_text, report_text, layout_text, activity_text):
    folder = os.path.join(HERE, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, 'power'))
    os.makedirs(os.path.join(folder, 'activity'))
    with open(os.path.join(folder, 'activity', 'activity.tcl'), 'w') as handle:
        handle.write(activity_text)
    with open(os.path.join(folder, 'power', 'instances.tsv'), 'w') as handle:
        handle.write(table_text)
    with open(os.path.join(folder, 'report.json'), 'w') as handle:
        handle.write(report_text)
    with open(os.path.join(folder, 'layout.def'), 'w') as handle:
        handle.write(layout_text)


def main():
    layout_text = layout([(cell[0], cell[1]) for cell in CELLS])
    clean = table(CELLS)
    settings = activity(NETS)
    write_case('power_clean', clean, report(CELLS, layout_text), layout_text, settings)

    # FAULTY COPIES
    # The table cut off inside its last line.
    write_case('power_cut', clean[:-20], report(CELLS, layout_text), layout_text, settings)
    # The SRAM row left out, the figures still those of the whole table.
    without_sram = [cell for cell in CELLS if cell[1] != 'RM_IHPSG13_1P_256x64_c2_bm_bist']
    write_case('power_no_sram', table(without_sram), report(CELLS, layout_text), layout_text, settings)
    # The report's total 0.05 mW above the table's sum.
    write_case('power_sum', clean, report(CELLS, layout_text, power_offset_mw=0.05), layout_text, settings)
    # One value that is not a number.
    lines = clean.split('\n')
    lines[5] = '\t'.join(lines[5].split('\t')[:3] + ['-'] + lines[5].split('\t')[4:])
    write_case('power_unparsed', '\n'.join(lines), report(CELLS, layout_text), layout_text, settings)

    # One activity setting cut short after its name.
    lines = settings.split('\n')
    lines[4] = lines[4].split(')')[0]
    write_case('power_activity_garbled', clean, report(CELLS, layout_text), layout_text, '\n'.join(lines))
    # No setting for the pins of six instances.
    unset = ['clkbuf_leaf_0_clk', '_100_', '_101_', 'rebuffer1', 'hold2', 'input3']
    write_case('power_activity_short', clean, report(CELLS, layout_text), layout_text, activity(NETS, unset))
    # The clock port wired straight to the SRAM, the root buffer left on a net of its own.
    loose = [('clk', 'CLOCK', [('PIN', 'clk'), ('u_alpha.u_sram.u_macro', 'A_CLK')]),
             ('clk_loose', 'CLOCK', [('clkbuf_0_clk', 'A')])]
    loose += [(name, use, [pin for pin in connections if pin != ('u_alpha.u_sram.u_macro', 'A_CLK')])
              for name, use, connections in NETS if name != 'clk']
    loose_text = layout([(cell[0], cell[1]) for cell in CELLS], loose)
    write_case('power_no_root', clean, report(CELLS, loose_text), loose_text, activity(loose))

    # BRANCHES OF THE CLOCK TREE
    # A buffer of its own for the SRAM and one behind the clock gate.
    cells = CELLS + [('clkbuf_sram_0', 'sg13g2_buf_8', 2.0e-4, 2.0e-4, 5.0e-10, 'clock'),
                     ('clkbuf_gated_0', 'sg13g2_buf_4', 3.0e-5, 2.0e-5, 3.0e-10, 'clock')]
    moved = [('u_alpha.u_sram.u_macro', 'A_CLK'), ('u_beta.held[0]$_DFFE_PP_', 'CLK')]
    nets = [(name, use, [pin for pin in connections if pin not in moved]) for name, use, connections in NETS]
    nets[1][2].append(('clkbuf_sram_0', 'A'))
    nets[3][2].append(('clkbuf_gated_0', 'A'))
    nets += [('clknet_sram', 'CLOCK', [('clkbuf_sram_0', 'X'), moved[0]]),
             ('gated_buffered', 'CLOCK', [('clkbuf_gated_0', 'X'), moved[1]])]
    branch_text = layout([(cell[0], cell[1]) for cell in cells], nets)
    write_case('power_branches', table(cells), report(cells, branch_text), branch_text, activity(nets))


if __name__ == '__main__':
    main()
