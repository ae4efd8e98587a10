"""Writes the spare cell table's test inputs: a clean netlist and DEF with one cluster, and faulty ones."""
import os

HERE = os.path.dirname(os.path.abspath(__file__))

CELLS = [
    ('spare_00_flop0', 'sg13g2_sdfrbp_1'), ('spare_00_flop1', 'sg13g2_sdfrbp_1'),
    ('spare_00_nand0', 'sg13g2_nand2_1'), ('spare_00_nor0', 'sg13g2_nor2_1'), ('spare_00_inv0', 'sg13g2_inv_2'),
    ('spare_00_mux0', 'sg13g2_mux2_1'), ('spare_00_buf0', 'sg13g2_buf_2'),
    ('spare_00_tielo0', 'sg13g2_tielo'), ('spare_00_tielo1', 'sg13g2_tielo'), ('spare_00_tiehi0', 'sg13g2_tiehi'),
    ('ff_a', 'sg13g2_sdfrbpq_1'), ('se_buffer', 'sg13g2_buf_1'), ('out0', 'sg13g2_buf_1'), ('out1', 'sg13g2_buf_1'),
]
CLOCKS = {'spare_00_flop0': 'clk', 'spare_00_flop1': 'axi_aclk'}


def netlist(faults):
    nor_output = 'used' if faults else ''
    inv_input = 'rst_n' if faults else 'low0'
    buf_master = 'sg13g2_buf_4' if faults else 'sg13g2_buf_2'
    flop1_clock = 'clk' if faults else 'axi_aclk'
    lines = [
        '// Written by make_spare_cases.py',
        'module glazing_ddm (clk, axi_aclk, rst_n, scan_en, scan_in, scan_out);',
        '  input clk, axi_aclk, rst_n, scan_en;',
        '  input [1:0] scan_in;',
        '  output [1:0] scan_out;',
        '  wire low0, low1, high0, se, a_q, s0_q, s1_q, used;',
        '  sg13g2_tielo spare_00_tielo0 (.L_LO(low0));',
        '  sg13g2_tielo spare_00_tielo1 (.L_LO(low1));',
        '  sg13g2_tiehi spare_00_tiehi0 (.L_HI(high0));',
        '  sg13g2_buf_1 se_buffer (.A(scan_en), .X(se));',
        '  sg13g2_sdfrbpq_1 ff_a (.CLK(clk), .D(%s), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(se), .Q(a_q));'
        % ('used' if faults else 'rst_n'),
        '  sg13g2_sdfrbp_1 spare_00_flop0 (.CLK(clk), .D(low0), .RESET_B(high0), .SCD(a_q), .SCE(se), .Q(s0_q), .Q_N());',
        '  sg13g2_sdfrbp_1 spare_00_flop1 (.CLK(%s), .D(low0), .RESET_B(high0), .SCD(scan_in[1]), .SCE(se), '
        '.Q(s1_q), .Q_N());' % flop1_clock,
        '  sg13g2_buf_1 out0 (.A(s0_q), .X(scan_out[0]));',
        '  sg13g2_buf_1 out1 (.A(s1_q), .X(scan_out[1]));',
        '  sg13g2_nand2_1 spare_00_nand0 (.A(low0), .B(low0), .Y());',
        '  sg13g2_nor2_1 spare_00_nor0 (.A(low0), .B(low0), .Y(%s));' % nor_output,
        '  sg13g2_inv_2 spare_00_inv0 (.A(%s), .Y());' % inv_input,
        '  sg13g2_mux2_1 spare_00_mux0 (.A0(low0), .A1(low1), .S(low1), .X());',
        '  %s spare_00_buf0 (.A(low1), .X());' % buf_master,
        'endmodule',
    ]
    return '\n'.join(lines) + '\n'


def layout(faults, truncated=False):
    cells = [(name, 'sg13g2_buf_4' if faults and name == 'spare_00_buf0' else master) for name, master in CELLS
             if not (faults and name == 'spare_00_mux0')]
    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN glazing_ddm ;',
             'UNITS DISTANCE MICRONS 1000 ;', 'DIEAREA ( 0 0 ) ( 200000 50000 ) ;', 'COMPONENTS %d ;' % len(cells)]
    x = 10080
    for name, master in cells:
        lines.append('    - %s %s + PLACED ( %d 11340 ) N ;' % (name, master, x))
        x += 20160
    if truncated:
        return '\n'.join(lines[:-3]) + '\n'
    lines += ['END COMPONENTS', 'END DESIGN']
    return '\n'.join(lines) + '\n'


def placed():
    lines = ['count total 7 in 1 clusters', '', 'name master x_um y_um clock']
    x = 10.08
    for name, master in CELLS:
        if not name.startswith('spare_') or 'tie' in name:
            continue
        lines.append('%s %s %.2f 11.34 %s' % (name, master, x, CLOCKS.get(name, '-')))
        x += 20.16
    return '\n'.join(lines) + '\n'


def main():
    files = {
        'spares_clean.v': netlist(False),
        'spares_faults.v': netlist(True),
        'spares_clean.def': layout(False),
        'spares_faults.def': layout(True),
        'spares_truncated.def': layout(False, truncated=True),
        'spares_placed.txt': placed(),
    }
    for name, text in files.items():
        with open(os.path.join(HERE, name), 'w') as handle:
            handle.write(text)
        print('wrote %s' % name)


if __name__ == '__main__':
    main()
