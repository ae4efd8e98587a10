// Written by make_spare_cases.py
module glazing_ddm (clk, axi_aclk, rst_n, scan_en, scan_in, scan_out);
  input clk, axi_aclk, rst_n, scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low0, low1, high0, se, a_q, s0_q, s1_q, used;
  sg13g2_tielo spare_00_tielo0 (.L_LO(low0));
  sg13g2_tielo spare_00_tielo1 (.L_LO(low1));
  sg13g2_tiehi spare_00_tiehi0 (.L_HI(high0));
  sg13g2_buf_1 se_buffer (.A(scan_en), .X(se));
  sg13g2_sdfrbpq_1 ff_a (.CLK(clk), .D(rst_n), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(se), .Q(a_q));
  sg13g2_sdfrbp_1 spare_00_flop0 (.CLK(clk), .D(low0), .RESET_B(high0), .SCD(a_q), .SCE(se), .Q(s0_q), .Q_N());
  sg13g2_sdfrbp_1 spare_00_flop1 (.CLK(axi_aclk), .D(low0), .RESET_B(high0), .SCD(scan_in[1]), .SCE(se), .Q(s1_q), .Q_N());
  sg13g2_buf_1 out0 (.A(s0_q), .X(scan_out[0]));
  sg13g2_buf_1 out1 (.A(s1_q), .X(scan_out[1]));
  sg13g2_nand2_1 spare_00_nand0 (.A(low0), .B(low0), .Y());
  sg13g2_nor2_1 spare_00_nor0 (.A(low0), .B(low0), .Y());
  sg13g2_inv_2 spare_00_inv0 (.A(low0), .Y());
  sg13g2_mux2_1 spare_00_mux0 (.A0(low0), .A1(low1), .S(low1), .X());
  sg13g2_buf_2 spare_00_buf0 (.A(low1), .X());
endmodule
