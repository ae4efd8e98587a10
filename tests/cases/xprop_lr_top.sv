// A derivative top around the lane of the case it is read with
`timescale 1ns / 1ps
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
  glazing_ddm u_lane (.*);
endmodule
