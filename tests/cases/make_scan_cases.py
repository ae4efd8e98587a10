PORTS = """  input clk, rst_n, axi_aclk, axi_aresetn,
  input [127:0] fft_data, input fft_valid, fft_first, fft_last, output fft_ready,
  output [127:0] cube_data, output cube_valid, cube_last, input cube_ready,
  output [11:0] trim_tx0, trim_tx1, output trim_valid,
  input [11:0] axi_awaddr, input axi_awvalid, output axi_awready,
  input [31:0] axi_wdata, input [3:0] axi_wstrb, input axi_wvalid, output axi_wready,
  output [1:0] axi_bresp, output axi_bvalid, input axi_bready,
  input [11:0] axi_araddr, input axi_arvalid, output axi_arready,
  output [31:0] axi_rdata, output [1:0] axi_rresp, output axi_rvalid, input axi_rready,
  input scan_en, test_mode, input [7:0] scan_in, output [7:0] scan_out"""

OUTPUTS = ['fft_ready', 'cube_data', 'cube_valid', 'cube_last', 'trim_tx0', 'trim_tx1', 'trim_valid',
           'axi_awready', 'axi_wready', 'axi_bresp', 'axi_bvalid', 'axi_arready', 'axi_rdata', 'axi_rresp',
           'axi_rvalid']


def netlist(faults, top='glazing_ddm'):
    lines = ['// Written by make_scan_cases.py', 'module %s (' % top, PORTS, ');',
             '  wire low, gated_clk;', '  sg13g2_tielo tie (.L_LO(low));',
             '  sg13g2_slgcp_1 gate (.GCLK(gated_clk), .GATE(low), .CLK(clk), .SCE(scan_en));']
    for name in OUTPUTS:
        lines.append("  assign %s = '0;" % name)
    for chain in range(8):
        length = chain % 3 + 1
        clock = 'axi_aclk' if chain == 7 else ('gated_clk' if chain % 2 else 'clk')
        source = 'scan_in[%d]' % chain
        if chain == 3:
            lines.append('  wire chain3_in;')
            lines.append('  sg13g2_inv_1 invert (.A(scan_in[3]), .Y(chain3_in));')
            source = 'chain3_in'
        for index in range(length):
            flop = 'ff_%d_%d' % (chain, index)
            reset = 'low' if faults and chain == 2 else 'rst_n'
            lines.append('  wire %s_q, %s_qn;' % (flop, flop))
            lines.append('  sg13g2_sdfrbp_1 %s (.CLK(%s), .D(low), .RESET_B(%s), .SCD(%s), .SCE(scan_en), '
                         '.Q(%s_q), .Q_N(%s_qn));' % (flop, clock, reset, source, flop, flop))
            source = '%s_%s' % (flop, 'qn' if chain == 5 and index == length - 1 else 'q')
        lines.append('  sg13g2_buf_1 out%d (.A(%s), .X(scan_out[%d]));' % (chain, source, chain))
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


with open('scan_clean.v', 'w') as handle:
    handle.write(netlist(False))
with open('scan_faults.v', 'w') as handle:
    handle.write(netlist(True))
with open('scan_lr_clean.v', 'w') as handle:
    handle.write(netlist(False, top='glazing_ddm_lr'))
