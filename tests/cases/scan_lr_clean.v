// Written by make_scan_cases.py
module glazing_ddm_lr (
  input clk, rst_n, axi_aclk, axi_aresetn,
  input [127:0] fft_data, input fft_valid, fft_first, fft_last, output fft_ready,
  output [127:0] cube_data, output cube_valid, cube_last, input cube_ready,
  output [11:0] trim_tx0, trim_tx1, output trim_valid,
  input [11:0] axi_awaddr, input axi_awvalid, output axi_awready,
  input [31:0] axi_wdata, input [3:0] axi_wstrb, input axi_wvalid, output axi_wready,
  output [1:0] axi_bresp, output axi_bvalid, input axi_bready,
  input [11:0] axi_araddr, input axi_arvalid, output axi_arready,
  output [31:0] axi_rdata, output [1:0] axi_rresp, output axi_rvalid, input axi_rready,
  input scan_en, test_mode, input [7:0] scan_in, output [7:0] scan_out
);
  wire low, gated_clk;
  sg13g2_tielo tie (.L_LO(low));
  sg13g2_slgcp_1 gate (.GCLK(gated_clk), .GATE(low), .CLK(clk), .SCE(scan_en));
  assign fft_ready = '0;
  assign cube_data = '0;
  assign cube_valid = '0;
  assign cube_last = '0;
  assign trim_tx0 = '0;
  assign trim_tx1 = '0;
  assign trim_valid = '0;
  assign axi_awready = '0;
  assign axi_wready = '0;
  assign axi_bresp = '0;
  assign axi_bvalid = '0;
  assign axi_arready = '0;
  assign axi_rdata = '0;
  assign axi_rresp = '0;
  assign axi_rvalid = '0;
  wire ff_0_0_q, ff_0_0_qn;
  sg13g2_sdfrbp_1 ff_0_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(ff_0_0_q), .Q_N(ff_0_0_qn));
  sg13g2_buf_1 out0 (.A(ff_0_0_q), .X(scan_out[0]));
  wire ff_1_0_q, ff_1_0_qn;
  sg13g2_sdfrbp_1 ff_1_0 (.CLK(gated_clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(ff_1_0_q), .Q_N(ff_1_0_qn));
  wire ff_1_1_q, ff_1_1_qn;
  sg13g2_sdfrbp_1 ff_1_1 (.CLK(gated_clk), .D(low), .RESET_B(rst_n), .SCD(ff_1_0_q), .SCE(scan_en), .Q(ff_1_1_q), .Q_N(ff_1_1_qn));
  sg13g2_buf_1 out1 (.A(ff_1_1_q), .X(scan_out[1]));
  wire ff_2_0_q, ff_2_0_qn;
  sg13g2_sdfrbp_1 ff_2_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(ff_2_0_q), .Q_N(ff_2_0_qn));
  wire ff_2_1_q, ff_2_1_qn;
  sg13g2_sdfrbp_1 ff_2_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(ff_2_0_q), .SCE(scan_en), .Q(ff_2_1_q), .Q_N(ff_2_1_qn));
  wire ff_2_2_q, ff_2_2_qn;
  sg13g2_sdfrbp_1 ff_2_2 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(ff_2_1_q), .SCE(scan_en), .Q(ff_2_2_q), .Q_N(ff_2_2_qn));
  sg13g2_buf_1 out2 (.A(ff_2_2_q), .X(scan_out[2]));
  wire chain3_in;
  sg13g2_inv_1 invert (.A(scan_in[3]), .Y(chain3_in));
  wire ff_3_0_q, ff_3_0_qn;
  sg13g2_sdfrbp_1 ff_3_0 (.CLK(gated_clk), .D(low), .RESET_B(rst_n), .SCD(chain3_in), .SCE(scan_en), .Q(ff_3_0_q), .Q_N(ff_3_0_qn));
  sg13g2_buf_1 out3 (.A(ff_3_0_q), .X(scan_out[3]));
  wire ff_4_0_q, ff_4_0_qn;
  sg13g2_sdfrbp_1 ff_4_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(ff_4_0_q), .Q_N(ff_4_0_qn));
  wire ff_4_1_q, ff_4_1_qn;
  sg13g2_sdfrbp_1 ff_4_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(ff_4_0_q), .SCE(scan_en), .Q(ff_4_1_q), .Q_N(ff_4_1_qn));
  sg13g2_buf_1 out4 (.A(ff_4_1_q), .X(scan_out[4]));
  wire ff_5_0_q, ff_5_0_qn;
  sg13g2_sdfrbp_1 ff_5_0 (.CLK(gated_clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(ff_5_0_q), .Q_N(ff_5_0_qn));
  wire ff_5_1_q, ff_5_1_qn;
  sg13g2_sdfrbp_1 ff_5_1 (.CLK(gated_clk), .D(low), .RESET_B(rst_n), .SCD(ff_5_0_q), .SCE(scan_en), .Q(ff_5_1_q), .Q_N(ff_5_1_qn));
  wire ff_5_2_q, ff_5_2_qn;
  sg13g2_sdfrbp_1 ff_5_2 (.CLK(gated_clk), .D(low), .RESET_B(rst_n), .SCD(ff_5_1_q), .SCE(scan_en), .Q(ff_5_2_q), .Q_N(ff_5_2_qn));
  sg13g2_buf_1 out5 (.A(ff_5_2_qn), .X(scan_out[5]));
  wire ff_6_0_q, ff_6_0_qn;
  sg13g2_sdfrbp_1 ff_6_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(ff_6_0_q), .Q_N(ff_6_0_qn));
  sg13g2_buf_1 out6 (.A(ff_6_0_q), .X(scan_out[6]));
  wire ff_7_0_q, ff_7_0_qn;
  sg13g2_sdfrbp_1 ff_7_0 (.CLK(axi_aclk), .D(low), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(ff_7_0_q), .Q_N(ff_7_0_qn));
  wire ff_7_1_q, ff_7_1_qn;
  sg13g2_sdfrbp_1 ff_7_1 (.CLK(axi_aclk), .D(low), .RESET_B(rst_n), .SCD(ff_7_0_q), .SCE(scan_en), .Q(ff_7_1_q), .Q_N(ff_7_1_qn));
  sg13g2_buf_1 out7 (.A(ff_7_1_q), .X(scan_out[7]));
endmodule
